# setup repair at placement, with ideal clocks
if { [info exists ::env(PNR_SETTINGS_TCL)] } {
  source $::env(PNR_SETTINGS_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# long wires get repeaters, so that ports keep a sharp slew at the next level
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing_helper -setup

# vt mix
source $::env(PROJECT_DIR)/flow/scripts/vt_cap.tcl
cap_slvt $::env(SLVT_SHARE) $::env(SLVT_SWAP_MARGIN)

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
