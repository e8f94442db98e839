# The channels stay free of logic but for the pass-through fences in the
# first and the third: the band's units spread into an open channel under
# its middle, and global routing then overflowed at its mouth. Global
# placement sees soft blockages there, since hard ones drove some of the
# band's registers into the strips and lengthened the clock tree. After it, hard
# blockages over the same boxes keep legalization and repair out. Both lie
# between the tap columns that the tap step has put in each channel.
set hard [expr {[info exists ::channel_blockage] && $::channel_blockage eq "hard"}]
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
