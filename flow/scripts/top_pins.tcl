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

# ru ingress under each partition, in partition order
for { set ru 0 } { $ru < 4 } { incr ru } {
  set left [expr {$strip + $ru * ($partition_width + $channel) + 4}]
  set right [expr {$left + $partition_width - 8}]
  set_io_pin_constraint -region bottom:$left-$right -pin_names [get_ports ru${ru}_axis_*] -group -order
}

# u-plane bus across the partition row, in on the west, out on the east
set low [expr {$strip + 4}]
set high [expr {$strip + $partition_height - 4}]
set_io_pin_constraint -region left:$low-$high -pin_names [get_ports upb_in_*] -group -order
set_io_pin_constraint -region right:$low-$high -pin_names [get_ports upb_out_*] -group -order

# north edge: AHB west, clocks, resets and scan at the centre, DU egress east
# The DU pins stand over the egress logic, east of the egress buffer's
# macros. Over the macros only M6 runs east and west, and pins above them
# overflowed the global route there.
set_io_pin_constraint -region top:40-[expr {$centre - 80}] -pin_names [get_ports ahb_*]
set_io_pin_constraint -region top:[expr {$centre - 60}]-[expr {$centre + 20}] \
  -pin_names [get_ports {core_clk fabric_clk core_rst_n fabric_rst_n scan_*}]
set_io_pin_constraint -region top:[expr {$centre + 125}]-[expr {$die_ux - 20}] -pin_names [get_ports du_axis_*]
