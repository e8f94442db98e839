# The band's units stay out of the channels: they had spread into an open
# channel under the band's middle, and global routing then overflowed at its
# mouth. Global placement sees soft blockages over the channels but for the
# pass-through fences in the first and the third, and legalization sees hard
# ones over the same boxes, which move out the few cells that global
# placement had left there. After detailed placement the hard ones keep only
# the channels' top rows, so that repair can put repeaters lower in the
# channels, for the bus and for the nets to the south strip. Each blockage
# lies between the tap columns that the tap step puts in a channel.
set mode [expr {[info exists ::channel_blockage] ? $::channel_blockage : "soft"}]
set hard [expr {$mode ne "soft"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TOP_PASSTHRU_ROWS) rows_low rows_high
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PARTITION_CELL) } { lappend partitions $inst }
}
set partitions [lsort -command { apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }} } $partitions]
if { [llength $partitions] != 4 } {
  utl::error FLW 936 "expected 4 partitions, found [llength $partitions]"
}

# After detailed placement the hard blockages shrink to the channels' top
# rows, so that later repairs can put repeaters lower in the channels.
if { $mode eq "open" } {
  set top_rows [expr {round($rows_high * $dbu)}]
  set opened 0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    set inside 0
    foreach index {0 1 2} {
      set west [[lindex $partitions $index] getBBox]
      set east [[lindex $partitions [expr {$index + 1}]] getBBox]
      if { [$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] && [$box yMax] <= [$west yMax] } { set inside 1 }
    }
    if { !$inside || [$box yMin] >= $top_rows } { continue }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbBlockage_destroy $blockage
    if { $y2 > $top_rows } { odb::dbBlockage_create $block $x1 $top_rows $x2 $y2 }
    incr opened
  }
  utl::info FLW 944 "$opened channel blockages opened below y = $rows_high um"
  return
}

for { set channel 1 } { $channel <= 3 } { incr channel } {
  set west [[lindex $partitions [expr {$channel - 1}]] getBBox]
  set east [[lindex $partitions $channel] getBBox]
  set columns {}
  foreach inst [$block getInsts] {
    if { ![string match TAPCELL* [[$inst getMaster] getName]] } { continue }
    set box [$inst getBBox]
    if { [$box xMax] <= [$west xMax] || [$box xMin] >= [$east xMin] || [$box yMin] >= [$west yMax] } { continue }
    dict set columns [$box xMin] [$box xMax]
  }
  set gaps {}
  set left [$west xMax]
  foreach start [lsort -integer [dict keys $columns]] {
    if { $start > $left } { lappend gaps [list $left $start] }
    set left [expr {max($left, [dict get $columns $start])}]
  }
  if { [$east xMin] > $left } { lappend gaps [list $left [$east xMin]] }
  if { $channel == 2 } {
    set spans [list [list [$west yMin] [$west yMax]]]
  } else {
    set spans [list [list [$west yMin] [expr {round($rows_low * $dbu)}]] [list [expr {round($rows_high * $dbu)}] [$west yMax]]]
  }
  foreach span $spans {
    foreach gap $gaps {
      set blockage [odb::dbBlockage_create $block [lindex $gap 0] [lindex $span 0] [lindex $gap 1] [lindex $span 1]]
      if { !$hard } { $blockage setSoft }
    }
  }
  utl::info FLW 937 "channel $channel closed to logic, [llength $gaps] [expr {$hard ? "hard" : "soft"}] blockages between [dict size $columns] tap columns"
}
