set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set centre [expr {$die_ux / 2.0}]
set strip $::env(TOP_STRIP)
set channel $::env(TOP_CHANNEL)
set partition_master [[ord::get_db] findMaster srsf_ru]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# RU ingress straight under each partition's own pins, in their order, so
# that the wires cross the strip without running along it. The partitions
# are placed after this, at the same places as the macro script gives them.
set partition_terms {}
foreach mterm [$partition_master getMTerms] {
  if { [string match ru_axis_* [$mterm getName]] } {
    set box [$mterm getBBox]
    lappend partition_terms [list [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set partition_terms [lsort -integer -index 1 $partition_terms]
# The pin placer takes every second M7 track (0.128 um), a little wider than
# the partition's M5 pins, so the span is widened about their middle.
set terms_middle [expr {([lindex $partition_terms 0 1] + [lindex $partition_terms end 1]) / 2.0 / $dbu}]
set terms_half [expr {max(([lindex $partition_terms end 1] - [lindex $partition_terms 0 1]) / 2.0 / $dbu,
                          [llength $partition_terms] * 0.128 / 2) + 1}]
for { set ru 0 } { $ru < 4 } { incr ru } {
  set origin [expr {$strip + $ru * ($partition_width + $channel)}]
  set names {}
  foreach term $partition_terms {
    lappend names [string map [list ru_axis_ ru${ru}_axis_] [lindex $term 0]]
  }
  set_io_pin_constraint -region bottom:[expr {$origin + $terms_middle - $terms_half}]-[expr {$origin + $terms_middle + $terms_half}] \
    -pin_names [get_ports $names] -group -order
}

# u-plane bus across the partition row, in on the west, out on the east
set low [expr {$strip + 4}]
set high [expr {$strip + $partition_height - 4}]
set_io_pin_constraint -region left:$low-$high -pin_names [get_ports upb_in_*] -group -order
set_io_pin_constraint -region right:$low-$high -pin_names [get_ports upb_out_*] -group -order

# north edge: AHB west, clocks, resets and scan at the centre, DU egress east
# The AHB and DU pins stand east of the band's macro groups, over the logic
# that they serve. Over the macros only M6 runs east and west, and pins above
# them overflowed the global route there.
set group_width [expr {4 * 16.72 + 2 * $::env(TOP_MACRO_CHANNEL)}]
set ahb_left [expr {$::env(TOP_WEST_GROUP_X) + $group_width + 4}]
set_io_pin_constraint -region top:$ahb_left-[expr {$centre - 62}] -pin_names [get_ports ahb_*]
set_io_pin_constraint -region top:[expr {$centre - 60}]-[expr {$centre + 20}] \
  -pin_names [get_ports {core_clk fabric_clk core_rst_n fabric_rst_n scan_*}]
set_io_pin_constraint -region top:[expr {$::env(TOP_EAST_GROUP_X) + $group_width + 4}]-[expr {$die_ux - 10}] \
  -pin_names [get_ports du_axis_*]
