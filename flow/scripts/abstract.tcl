define_corners $::env(CORNER_NAME)
foreach lib $::env(LIBS) {
  read_liberty -corner $::env(CORNER_NAME) $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source [file dirname [info script]]/wire_rc.tcl
estimate_parasitics -placement

# one corner a session, so that each view keeps its own clock-to-output
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $::env(CORNER_NAME) $::env(OUT)/$::env(LEVEL)_$::env(CORNER_NAME).lib
if { $::env(CORNER_NAME) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(LEVEL).lef
}
