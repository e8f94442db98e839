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

# A pair is an MY and an R0 macro whose pins face a pin channel between
# them. Pairs back to back abut exactly: snapped to the site grid, their
# obstructions stood 20 nm apart, under the M4 spacing.
proc place_pair { block names x y bank_width pin_channel site_width abut } {
  set left [expr {$abut ? $x : ceil($x / $site_width - 1e-6) * $site_width}]
  foreach name $names orientation {MY R0} gap [list $pin_channel 0] {
    place_macro -macro_name $name -location [list $left $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set left [expr {$left + $bank_width + $gap}]
  }
  return $left
}

# Each group is two pairs, one a bank of the macros in dictionary order. The
# settings give each pair's west edge; a pair that starts where the one
# before it ends abuts it. The base-sequence table stands at the west end.
# The egress buffer's pairs stand at the settings' places around the DU pins,
# so that the logic between the two groups holds the band's data flow.
set pair_width [expr {2 * $bank_width + $pin_channel}]
set pairs {}
foreach pattern [list $::env(TOP_WEST_MACROS) $::env(TOP_EAST_MACROS)] \
        places [list $::env(TOP_WEST_PAIRS_X) $::env(TOP_EAST_PAIRS_X)] {
  set names [instances_of $block fakeram_256x64 $pattern]
  if { [llength $names] != 4 || [llength $places] != 2 } {
    utl::error FLW 931 "expected 4 macros of $pattern in 2 pairs, found [llength $names] and [llength $places] places"
  }
  set end -1
  foreach pair {0 1} x $places {
    set x [expr {max($core_lx, $x)}]
    set abut [expr {abs($x - $end) < 0.06}]
    if { $abut } { set x $end }
    set end [place_pair $block [lrange $names [expr {2 * $pair}] [expr {2 * $pair + 1}]] $x $bank_y \
      $bank_width $pin_channel $site_width $abut]
    lappend pairs [expr {$end - $pair_width}]
  }
}

# Each partition's spine, symbol, configuration and output stages stand in
# a fence just above its north pins. Without one they found no room in the
# band there, and global placement drove them through the partitions into
# the strips, which lengthened the clock tree.
proc partition_of { net partitions depth } {
  if { $net eq "NULL" || $depth > 3 } { return -1 }
  foreach iterm [$net getITerms] {
    set index [lsearch -exact $partitions [[$iterm getInst] getName]]
    if { $index >= 0 } { return $index }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } { continue }
    foreach other [$inst getITerms] {
      if { $other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" } {
        set index [partition_of [$other getNet] $partitions [expr {$depth + 1}]]
        if { $index >= 0 } { return $index }
      }
    }
  }
  return -1
}
set stage_pattern $::env(TOP_STAGE_PATTERN)
foreach index {0 1 2 3} { set stage_members($index) {} }
foreach inst [$block getInsts] {
  if { ![regexp $stage_pattern [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set index -1
  foreach pin {QN D} {
    if { $index < 0 } { set index [partition_of [[$inst findITerm $pin] getNet] $partitions 0] }
  }
  if { $index >= 0 } { lappend stage_members($index) $inst }
}
lassign $::env(TOP_STAGE_SPAN) span_low span_high
set stage_top [expr {$band_bottom + $::env(TOP_STAGE_HEIGHT)}]
set stage_spans {}
foreach name $partitions index {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  set low [expr {[$box xMin] + round($span_low * $dbu)}]
  set high [expr {[$box xMin] + round($span_high * $dbu)}]
  set region [odb::dbRegion_create $block partition_stages$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $low [expr {round($band_bottom * $dbu)}] $high [expr {round($stage_top * $dbu)}]
  set group [odb::dbGroup_create $region partition_stages$index]
  foreach inst $stage_members($index) { $group addInst $inst }
  lappend stage_spans [list $low $high]
  utl::info FLW 939 "[llength $stage_members($index)] stage flops of $name fenced above its north pins"
}

# The channel under each pair carries the partitions' north pins, the
# macros' nets and the traffic around the pair. Placed cells there left the
# detailed route 2,906 violations that it could not close, so the placer
# keeps out of it, but for the partitions' stage fences.
foreach left $pairs {
  set low [expr {round($left * $dbu)}]
  set high [expr {round(($left + $pair_width) * $dbu)}]
  set pieces [list [list $low $high]]
  foreach span $stage_spans {
    set cut {}
    foreach piece $pieces {
      lassign $piece a b
      lassign $span c d
      if { $d <= $a || $c >= $b } { lappend cut $piece; continue }
      if { $c > $a } { lappend cut [list $a $c] }
      if { $d < $b } { lappend cut [list $d $b] }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    set blockage [odb::dbBlockage_create $block [lindex $piece 0] [expr {round($band_bottom * $dbu)}] \
      [lindex $piece 1] [expr {round($bank_y * $dbu)}]]
    $blockage setSoft
  }
}

lassign $::env(TOP_PASSTHRU_ROWS) rows_low rows_high

# pass-through stages fenced into the first and the third channel, in the
# rows of the bus, with the inverters that feed each flop's D from the stage
# before
proc stage_of { inst ports } {
  set net [[$inst findITerm D] getNet]
  set drivers {}
  for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [string match $ports [$bterm getName]] } { return [list 1 $drivers] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } { break }
    lappend drivers $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list 2 $drivers]
}
set members(1) {}
set members(2) {}
set flops(1) 0
set flops(2) 0
foreach inst [$block getInsts] {
  if { [string match "$::env(TOP_PASSTHRU).*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [stage_of $inst upb_in_*] stage drivers
    lappend members($stage) $inst {*}$drivers
    incr flops($stage)
  }
}
if { $flops(1) == 0 || $flops(1) != $flops(2) } {
  utl::error FLW 932 "pass-through stages of $flops(1) and $flops(2) flops"
}
foreach stage {1 2} after [list [lindex $partitions 0] [lindex $partitions 2]] {
  set box [[$block findInst $after] getBBox]
  set region [odb::dbRegion_create $block passthru_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMax] [expr {round($rows_low * $dbu)}] \
    [expr {[$box xMax] + round($channel * $dbu)}] [expr {round($rows_high * $dbu)}]
  set group [odb::dbGroup_create $region passthru_stage$stage]
  foreach inst [lsort -unique $members($stage)] { $group addInst $inst }
  utl::info FLW 933 "[llength [lsort -unique $members($stage)]] pass-through cells of stage $stage ($flops($stage) flops) fenced east of $after"
}
