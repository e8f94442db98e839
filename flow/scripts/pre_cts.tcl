source $::env(PROJECT_DIR)/flow/scripts/memory_clocks.tcl
detach_memory_clocks

# clock gates split by the registers they drive
if { [info exists ::env(CLOCK_GATE_MAX_SINKS)] } {
  source $::env(PROJECT_DIR)/flow/scripts/gate_clones.tcl
  clone_clock_gates $::env(CLOCK_GATE_MAX_SINKS) $::env(CLOCK_GATE_MAX_SPAN)
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
