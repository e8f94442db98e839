# RU ingress on the south edge: data in bus order, the handshake beside it
# because tready follows tlast through a few gates of the ingress
set_io_pin_constraint -region bottom:* -pin_names [get_ports {ru_axis_tvalid ru_axis_tlast ru_axis_tready}] -group
set_io_pin_constraint -region bottom:* -pin_names [get_ports ru_axis_tdata*] -group -order

# North edge, west to east in the order of the top's units that each group
# serves across the band: the registers and the sequencer, then clock, reset
# and scan, the energy sum, and the combiner. Spread over the whole edge, the
# groups leave the band's channel along the partitions without crossings.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set north_groups {
  {cfg_* sym_*}
  {seq_*}
  {core_clk rst_n scan_*}
  {energy_*}
  {hold_*}
}
set north_shares {0.31 0.22 0.06 0.09 0.32}
set left 2.0
foreach patterns $north_groups share $north_shares {
  set right [expr {$left + $share * ($width - 4.0)}]
  set_io_pin_constraint -region top:$left-$right -pin_names [get_ports $patterns]
  set left $right
}
