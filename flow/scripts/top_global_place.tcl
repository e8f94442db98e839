set ::channel_blockage hard
source $::env(PROJECT_DIR)/flow/scripts/top_channels.tcl

# The top's chains are stitched by location after its global placement, not
# after the placement without pins: chained from that one, the energy sum's
# input registers stood along the south strip, 190 um from their data.
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
