# The tree builder balances the top's registers against the latest register
# in each partition (its view's max_clock_tree_path), so the partitions'
# registers came out about 65 ps ahead of the top's on average, and every
# path into a partition lost that much. Buffers in front of each partition's
# clock pin move its registers' mean arrival onto the top's.

proc mean_of { values } {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Late arrivals alone: with both corners loaded the early one is the fast
# corner's.
proc partition_clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc delay_partition_clock { iterm master index } {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set feed [$iterm getNet]
  set name "[$inst getName]_clock_delay_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc balance_partition_clocks { } {
  set handle [open $::env(PARTITION_INSERTION)]
  set insertion [string trim [read $handle]]
  close $handle
  set master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)]

  estimate_parasitics -placement
  set target [expr {[mean_of [register_arrivals late]] - $insertion}]
  utl::info FLW 975 [format "top registers at a mean of %.1f ps, partitions' own insertion %.1f ps, so their clock pins aim at %.1f ps" \
    [expr {$target + $insertion}] $insertion $target]

  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::env(PARTITION_CELL) } { continue }
    set iterm [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
    set pin [get_pins [$inst getName]/$::env(PARTITION_CLOCK_PIN)]
    set before [partition_clock_arrival $pin]
    # a buffer goes in while the pin is early by more than half of one
    set step 30.0
    set count 0
    while { $count < 12 } {
      set arrival [partition_clock_arrival $pin]
      if { $target - $arrival <= $step / 2 } { break }
      delay_partition_clock $iterm $master $count
      incr count
      estimate_parasitics -placement
      set step [expr {[partition_clock_arrival $pin] - $arrival}]
    }
    utl::info FLW 976 [format "%s: clock pin from %.1f to %.1f ps with %d buffers" \
      [$inst getName] $before [partition_clock_arrival $pin] $count]
  }
  detailed_placement
}
