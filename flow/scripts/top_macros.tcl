set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_uy [expr {[$core yMax] / double($dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set strip $::env(TOP_STRIP)
set channel $::env(TOP_CHANNEL)
set site_width 0.054
set row_height 0.27
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

proc instances_of { block master pattern } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

# partitions: a row along the south edge, ru0 to ru3 west to east, all R0
set partitions [instances_of $block srsf_ru *]
if { [llength $partitions] != 4 } {
  utl::error FLW 930 "expected 4 partitions, found [llength $partitions]"
}
set partition_master [$db findMaster srsf_ru]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set x $strip
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $strip] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $channel}]
}
set band_bottom [expr {$strip + $partition_height}]

# band macros along the north edge, in pairs whose pins face a shared channel
set bank_master [$db findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pin_channel $::env(TOP_MACRO_CHANNEL)
set group_width [expr {4 * $bank_width + 2 * $pin_channel}]
set bank_y [expr {$core_ly + floor(($core_uy - $bank_height - $core_ly) / $row_height) * $row_height}]

proc place_group { block names x y bank_width pin_channel site_width } {
  foreach name $names orientation {MY R0 MY R0} gap [list $pin_channel 0 $pin_channel 0] {
    set left [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    place_macro -macro_name $name -location [list $left $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$left + $bank_width + $gap}]
  }
}

# base-sequence table west of the centre, where the spine starts
set west [instances_of $block fakeram_256x64 $::env(TOP_WEST_MACROS)]
# egress buffer east of the centre, under the DU pins
set east [instances_of $block fakeram_256x64 $::env(TOP_EAST_MACROS)]
if { [llength $west] != 4 || [llength $east] != 4 } {
  utl::error FLW 931 "expected 4 and 4 band macros, found [llength $west] and [llength $east]"
}
set gap $::env(TOP_CENTRE_GAP)
place_group $block $west [expr {$centre - $gap / 2.0 - $group_width}] $bank_y $bank_width $pin_channel $site_width
place_group $block $east [expr {$centre + $gap / 2.0}] $bank_y $bank_width $pin_channel $site_width

# pass-through stages fenced into the first and the third channel
proc stage_of { inst ports } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [string match $ports [$bterm getName]] } { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } { break }
    set net [[$driver findITerm A] getNet]
  }
  return 2
}
set first {}
set second {}
foreach inst [$block getInsts] {
  if { [string match "$::env(TOP_PASSTHRU).*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    if { [stage_of $inst upb_in_*] == 1 } { lappend first $inst } else { lappend second $inst }
  }
}
if { [llength $first] == 0 || [llength $first] != [llength $second] } {
  utl::error FLW 932 "pass-through stages of [llength $first] and [llength $second] flops"
}
foreach stage {1 2} members [list $first $second] after [list [lindex $partitions 0] [lindex $partitions 2]] {
  set box [[$block findInst $after] getBBox]
  set region [odb::dbRegion_create $block passthru_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMax] [$box yMin] [expr {[$box xMax] + round($channel * $dbu)}] [$box yMax]
  set group [odb::dbGroup_create $region passthru_stage$stage]
  foreach inst $members { $group addInst $inst }
  utl::info FLW 933 "[llength $members] pass-through flops of stage $stage fenced east of $after"
}
