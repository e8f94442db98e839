set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_uy [expr {[$core yMax] / double($dbu)}]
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
# The partition's pins lie on its own M5 tracks, so each partition starts on
# a multiple of the M5 pitch, or the router finds no way into its pins.
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
set x $strip
foreach name $partitions {
  set x_dbu [expr {round(round($x * $dbu) / double($m5_step)) * $m5_step}]
  place_macro -macro_name $name -location [list [expr {$x_dbu / double($dbu)}] $strip] -orientation R0 -exact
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

# The band macros' pins lie along one edge on M4, every sixth track, and the
# router reaches none of them off the tracks, so the band's row moves down
# until the clock pin is on a track.
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set pin_box [[$bank_master findMTerm clk] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_step [expr {round($row_height * $dbu)}]
set bank_y_dbu [expr {round($bank_y * $dbu)}]
for { set tries 0 } { ($bank_y_dbu + $pin_centre - $track_origin) % $track_step != 0 } { incr tries } {
  if { $tries > 16 } {
    utl::error FLW 934 "no row of the band puts the macros' pins on M4 tracks"
  }
  incr bank_y_dbu -$row_step
}
set bank_y [expr {$bank_y_dbu / double($dbu)}]

# Pairs back to back abut exactly: snapped to the site grid, their
# obstructions stood 20 nm apart, under the M4 spacing.
proc place_group { block names x y bank_width pin_channel site_width } {
  set abut 0
  foreach name $names orientation {MY R0 MY R0} gap [list $pin_channel 0 $pin_channel 0] {
    set left [expr {$abut ? $x : ceil($x / $site_width - 1e-6) * $site_width}]
    place_macro -macro_name $name -location [list $left $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$left + $bank_width + $gap}]
    set abut [expr {$gap == 0}]
  }
}

# base-sequence table at the west end of the band, egress buffer east of the
# centre with the egress logic beyond it under the DU pins, and the
# registers, sequencer, sorter and energy sum between the two groups
set west [instances_of $block fakeram_256x64 $::env(TOP_WEST_MACROS)]
set east [instances_of $block fakeram_256x64 $::env(TOP_EAST_MACROS)]
if { [llength $west] != 4 || [llength $east] != 4 } {
  utl::error FLW 931 "expected 4 and 4 band macros, found [llength $west] and [llength $east]"
}
set west_left [expr {max($core_lx, $::env(TOP_WEST_GROUP_X))}]
set east_left $::env(TOP_EAST_GROUP_X)
place_group $block $west $west_left $bank_y $bank_width $pin_channel $site_width
place_group $block $east $east_left $bank_y $bank_width $pin_channel $site_width

# The channel under each group carries the partitions' north pins, the
# macros' nets and the traffic around the group. Placed cells there left the
# detailed route 2,906 violations that it could not close, so the placer
# keeps out of it.
foreach left [list $west_left $east_left] {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round(($left + $group_width) * $dbu)}] [expr {round($bank_y * $dbu)}]]
  $blockage setSoft
}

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
