set ::channel_blockage open
source $::env(PROJECT_DIR)/flow/scripts/top_channels.tcl

# The channels' spares below the bus rows come once the channels are open,
# since legalization takes no fixed cell under a hard blockage.
source $::env(PROJECT_DIR)/flow/scripts/spare_cells.tcl
insert_spare_cells $::env(SPARE_CHANNEL_REGIONS)
source $::env(PROJECT_DIR)/flow/scripts/place_repair.tcl

# the placement repair rebuffers the bus, so its long nets are split after it
source $::env(PROJECT_DIR)/flow/scripts/passthru_bus.tcl
split_long_bus_nets [long_bus_nets [passthru_bus_nets]]
upsize_bus_input_buffers
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
