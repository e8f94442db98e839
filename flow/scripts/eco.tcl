source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
load_stage 5_3_fillcell.odb
source $::env(PROJECT_DIR)/flow/scripts/vt_cap.tcl
set_dont_use $::env(DONT_USE_CELLS)
extract_and_constrain

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
utl::info FLW 970 "routed: setup [format %.1f $setup], hold [format %.1f $hold], $slews slew violations"

if { $setup < 0 || $hold < 0 || $slews > 0 } {
  remove_fillers
  global_route -start_incremental
  # detours in detailed routing leave long nets with slow edges
  repair_design
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  cap_slvt $::env(SLVT_SHARE) $::env(SLVT_SWAP_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_and_constrain
  utl::info FLW 971 "after the ECO: setup [format %.1f [sta::worst_slack -max]], hold [format %.1f [sta::worst_slack -min]]"
} else {
  utl::info FLW 972 "no timing violation, the routed database is kept"
}

report_stage
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
