export PLATFORM = asap7
export DESIGN_NAME = srsf_ru
export DESIGN_NICKNAME = srsf_ru

# netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/$(RU_SDC)
export FLOW_SDC = $(SDC_FILE)
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/wire_rc.tcl

# floorplan
export DIE_AREA = 0 0 113.886 191.16
export CORE_AREA = 1.08 1.08 112.806 190.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 2 1
export PRE_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/ru_macros.tcl
export BANK_GAP = 0.54
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/scripts/fixed_pins.tcl
export PIN_FILE = $(PROJECT_DIR)/flow/srsf_ru/pins.csv
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/ru_pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
# The stock floorplan step repairs timing without wires, which swapped half
# the cells to RVT; buffers are rebuilt at placement instead.
export REMOVE_ABC_BUFFERS = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/ru_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export MAX_WIRE_LENGTH = 150

# spare clusters: name, box in um, columns and rows; points on the banks are
# skipped, which leaves four columns between them and a cluster at each
# corner above and below them
export SPARE_MIX = $(PROJECT_DIR)/flow/spare_mix.csv
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SPARE_REGIONS = {core 1.08 1.08 112.806 190.08 6 12}
export PORT_BUFFER_INPUTS = ru_axis_tlast
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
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
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_grt.tcl

# timing left after routing is repaired by the ECO stage
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 5
export ECO_ROUNDS = 3

# scan chains on scan_in[7:0] and scan_out[7:0]
export SCAN_CHAINS = 8
export SCAN_FIRST_BIT = 0
