export PLATFORM = asap7
export DESIGN_NAME = srsf_top
export DESIGN_NICKNAME = srsf_top

# netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/$(TOP_SDC)
export FLOW_SDC = $(SDC_FILE)
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# libraries, with the finished partition's views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PROJECT_DIR)/$(RU_ABSTRACT)/srsf_ru.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PROJECT_DIR)/$(RU_ABSTRACT)/srsf_ru_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PROJECT_DIR)/$(RU_ABSTRACT)/srsf_ru_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PROJECT_DIR)/$(RU_ABSTRACT)/srsf_ru_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PROJECT_DIR)/$(RU_ABSTRACT)/srsf_ru_typical.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/wire_rc.tcl

# floorplan: 2:1 die, partitions in a row on the south edge
export DIE_AREA = 0 0 504.414 252.207
export CORE_AREA = 1.08 1.08 503.334 251.127
export TOP_STRIP = 6.48
export TOP_CHANNEL = 11.970
export TOP_MACRO_CHANNEL = 20
# west edge of each macro pair, um; a pair that starts where the one before
# it ends abuts it
export TOP_WEST_PAIRS_X = 1.08 54.52
export TOP_EAST_PAIRS_X = 396.414 449.854
export TOP_WEST_MACROS = *bseq*
export TOP_EAST_MACROS = *egress*
# stage flops fenced above each partition's north pins: names, x span from
# the partition's west edge and height above it, um
export TOP_STAGE_PATTERN = ^(to_|ru_(ready|ready_bank|ready_tag|fill_valid|fill_sym|hdr_valid|hdr_latest|bank_busy|event)[^a-z_])
export TOP_STAGE_SPAN = 20 64
export TOP_STAGE_HEIGHT = 8.64
export TOP_PASSTHRU = u_passthru
# bus nets longer than this get a repeater halfway after placement; sign-off
# read 349 ps of slew at the end of a 245 um one that the flow read at 12 ps
export PASSTHRU_MAX_SPAN = 200
export PASSTHRU_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
# port buffers of the bus whose net spans more than this, um, get the larger cell
export PASSTHRU_INPUTS = upb_in_*
export PASSTHRU_INPUT_SPAN = 60
export PASSTHRU_INPUT_BUFFER = BUFx6f_ASAP7_75t_L
# rows of the pass-through fences in the channels, um: the bus pins stand at
# y = 160.7 to 193.6 um on the west and east edges
export TOP_PASSTHRU_ROWS = 150.12 195.48
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 2 1
export PRE_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/scripts/fixed_pins.tcl
export PIN_FILE = $(PROJECT_DIR)/flow/srsf_top/pins.csv
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/top_channels.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
# The stock floorplan step repairs timing without wires, which swapped half
# the cells to RVT; buffers are rebuilt at placement instead.
export REMOVE_ABC_BUFFERS = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M6
export IO_PLACER_V = M7

# placement
# The band's units need 17,939 um2 of its 19,168 um2 for logic at 0.60, and
# spilled through the channels into the south strip; 0.68 leaves them room.
export PLACE_DENSITY = 0.68
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/tools/passthru_routing.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_global_place.tcl
# the band's units, whose cells global placement may leave over a partition
export TOP_BAND_UNITS = ^(u_sorter|u_energy_sum|u_regs|u_corr_seq|u_bseq_table|u_egress)\.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_channels_open.tcl
export MAX_WIRE_LENGTH = 150

# spare clusters: name, box in um, columns, rows and the fence that they
# join; points on macros, their halos and other fences are skipped. The
# band's grid misses two of the macro groups' pin channels, which get
# columns of their own. The channels get theirs below the bus rows, and each
# pass-through stage one in its fence.
export SPARE_MIX = $(PROJECT_DIR)/flow/spare_mix.csv
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SPARE_REGIONS = {band 1.08 197.64 503.334 251.127 21 4} {band 17.80 207.36 37.80 249.36 1 3} \
  {band 466.574 207.36 486.574 249.36 1 3} \
  {south 1.08 1.08 503.334 6.48 13 1} {west 1.08 6.48 6.48 197.64 1 5} {east 497.934 6.48 503.334 197.64 1 5} \
  {channel 120.366 150.12 132.336 195.48 1 1 passthru_stage1} {channel 372.078 150.12 384.048 195.48 1 1 passthru_stage2}
export SPARE_CHANNEL_REGIONS = {channel 120.366 6.48 132.336 150.12 1 4} {channel 246.222 6.48 258.192 150.12 1 4} \
  {channel 372.078 6.48 384.048 150.12 1 4}
export SLVT_SHARE = 0.24
# ps of setup slack that a cell swapped back to LVT must keep
export SLVT_SWAP_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export MEMORY_CLOCK_PINS = fakeram_256x64/clk
export CLOCK_GATE_MAX_SINKS = 48
export CLOCK_GATE_MAX_SPAN = 40
# The tree builder spends skew on setup unless bounded, and port registers
# must stay within 35.7 ps of the mean arrival. SLVT buffers take the
# partition's insertion at SS from 247 ps in LVT to 204 ps, and 5% of
# variation on each side of a path between the levels grows with it.
export CTS_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -max_skew 25 -buf_list {$(CTS_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
# partitions' registers onto the top's mean arrival
export PARTITION_CELL = srsf_ru
export PARTITION_CLOCK_PIN = core_clk
export PARTITION_INSERTION = $(PROJECT_DIR)/$(RU_ABSTRACT)/srsf_ru_slow_insertion.txt
export PARTITION_CLOCK_BUFFER = BUFx4f_ASAP7_75t_SL
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pre_grt.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_grt.tcl

# timing left after routing is repaired by the ECO stage
# Sign-off read the band's long-wire paths up to 16 ps worse than the flow's
# own extraction after the ECO (run record 023), so the ECO repairs setup to
# that margin.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 5
export ECO_ROUNDS = 3

# layout of the partitions in the GDS; the final report needs a resistance on
# the mesh layers, which the platform leaves at zero
export ADDITIONAL_GDS = $(PROJECT_DIR)/$(RU_BUILD)/final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/mesh_rc.tcl

# scan chains on scan_in[47:32] and scan_out[47:32]; the rest are the partitions'
export SCAN_CHAINS = 16
export SCAN_FIRST_BIT = 32
export SCAN_ASYNC_PORTS = core_rst_n

# power mesh
export TOP_M8_PITCH = 5.4
export TOP_M8_WIDTH = 1.6
export TOP_M9_PITCH = 7.2
export TOP_M9_WIDTH = 2.0
export TOP_STACK_ROWS = 5
