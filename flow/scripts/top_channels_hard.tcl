set ::channel_blockage hard
source $::env(PROJECT_DIR)/flow/scripts/top_channels.tcl
