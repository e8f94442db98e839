source $::env(PROJECT_DIR)/flow/scripts/memory_clocks.tcl
detach_memory_clocks
