source $::env(PROJECT_DIR)/flow/scripts/spare_cells.tcl
insert_spare_cells $::env(SPARE_REGIONS)
