# setup repair at placement, with ideal clocks
if { [info exists ::env(PNR_SETTINGS_TCL)] } {
  source $::env(PNR_SETTINGS_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# long wires get repeaters, so that ports keep a sharp slew at the next level
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing_helper -setup

# Sign-off wants a buffer on every input that switches, and the placer's
# port buffering passes these by.
if { [info exists ::env(PORT_BUFFER_INPUTS)] } {
  foreach port $::env(PORT_BUFFER_INPUTS) {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
  estimate_parasitics -placement
  repair_timing_helper -setup
}

# vt mix
source $::env(PROJECT_DIR)/flow/scripts/vt_cap.tcl
cap_slvt $::env(SLVT_SHARE) $::env(SLVT_SWAP_MARGIN)

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
