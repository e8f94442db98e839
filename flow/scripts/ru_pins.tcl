# RU ingress on the south edge: data in bus order, the handshake beside it
# because tready follows tlast through a few gates of the ingress
set_io_pin_constraint -region bottom:* -pin_names [get_ports {ru_axis_tvalid ru_axis_tlast ru_axis_tready}] -group
set_io_pin_constraint -region bottom:* -pin_names [get_ports ru_axis_tdata*] -group -order

# spine, held slices, energies, symbols, configuration, clock, reset and scan on the north edge
set north {}
foreach port [get_ports *] {
  if { ![string match ru_axis_* [get_name $port]] } { lappend north $port }
}
set_io_pin_constraint -region top:* -pin_names $north
