source $::env(SCRIPTS_DIR)/load.tcl

# A view must not count the port driver into its arcs (about 25 ps on each),
# so set_driving_cell is skipped while the constraints are read.
rename set_driving_cell set_driving_cell_of_the_constraints
proc set_driving_cell { args } {}

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
load_stage 6_final.odb
extract_and_constrain
report_stage

set corner $::env(CORNERS)

# The top balances its registers against this mean insertion. It is the
# late arrival, as the top reads it with both corners loaded.
set insertion [open $::env(VIEWS_OUT)/$::env(DESIGN_NAME)_${corner}_insertion.txt w]
puts $insertion [format %.1f [report_register_arrivals late]]
close $insertion

set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(VIEWS_OUT)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/$::env(DESIGN_NAME).lef
}
