set ::channel_blockage open
source $::env(PROJECT_DIR)/flow/scripts/top_channels.tcl
source $::env(PROJECT_DIR)/flow/scripts/place_repair.tcl
