source $::env(PROJECT_DIR)/flow/scripts/fence_clock_buffers.tcl
fence_clock_buffers

source $::env(PROJECT_DIR)/flow/scripts/memory_clocks.tcl
attach_memory_clocks

source $::env(PROJECT_DIR)/flow/scripts/spare_cells.tcl
hold_spare_flops

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(PARTITION_CELL)] } {
  source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
  source $::env(PROJECT_DIR)/flow/scripts/partition_clocks.tcl
  balance_partition_clocks
}
estimate_parasitics -placement
repair_timing_helper

# vt mix
source $::env(PROJECT_DIR)/flow/scripts/vt_cap.tcl
cap_slvt $::env(SLVT_SHARE) $::env(SLVT_SWAP_MARGIN)

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
