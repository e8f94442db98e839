source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
load_stage $::env(STAGE_ODB).odb
extract_and_constrain
report_stage
