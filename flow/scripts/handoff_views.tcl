source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl

# The timing views must not count the port driver into their arcs, so
# set_driving_cell is skipped while the constraints are read, as for the
# partition's views at the top.
rename set_driving_cell set_driving_cell_of_the_constraints
proc set_driving_cell { args } {}

# final database at this session's one corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics
set spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEWS_CORNER).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner $::env(CORNERS) $spef

# The constraints are read again on the extracted wires, so that the port
# budgets count from this layout's own mean clock arrival.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage

# timing view
# The constraints run at global scope and loop over a variable named corner,
# so the names below are set only once they have been read.
set corner $::env(CORNERS)
set stem $::env(VIEWS_DIR)/$::env(DESIGN_NAME)
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner ${stem}_$::env(VIEWS_CORNER).lib

# abstract and netlists, from the slow session only
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $stem.lef
  write_verilog -remove_cells [find_physical_only_masters] $stem.v
  # Taps, fill and decaps stay in this one, so that it holds every supply
  # connection of the layout.
  write_verilog -include_pwr_gnd ${stem}_pg.v
}
