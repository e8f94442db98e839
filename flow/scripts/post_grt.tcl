# the repair at global route may take SLVT over its share again; flavours
# share footprints, so the routes stay
source $::env(PROJECT_DIR)/flow/scripts/vt_cap.tcl
cap_slvt $::env(SLVT_SHARE) $::env(SLVT_SWAP_MARGIN)

# The incremental routes after each repair may leave a few gcells over
# capacity, so the nets are routed once more as a whole. Overflow then stops
# the stage, and detailed routing starts only from a clean global route.
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# worst endpoints and the worst path on global-route wires, for the run records
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group core_clk -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -format end
