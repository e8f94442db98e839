THREADS ?= 8
PYTHON ?= python3

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the flow scripts' folder)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

STAGE = $(PYTHON) flow/scripts/stage.py

.PHONY: all setup
all: gds-top

# kit without the withdrawn macro
KIT_STAMP := build/kit.sha
setup:
	@$(STAGE) --name setup --stamp $(KIT_STAMP) --input flow/setup_kit.sh \
	  --value "$(FLOW_HOME)" -- bash flow/setup_kit.sh

# libraries: every flavor at one corner
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)

# DFFHQx4 has no scan twin; the rest is the platform's own list. Layout may
# size the scan flops that replace the synthesized ones, but no clock gate.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PNR_DONT_USE ?= $(filter-out SDF*,$(DONT_USE))

RTL_PACKAGE := rtl/srsf_pkg.sv
RTL_SOURCES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
# the partition reads its own units only, so that a change at the top keeps it
RU_SOURCES ?= $(filter rtl/%,$(file < tb/srsf_ru_tb.f))
TOP_SOURCES ?= $(RTL_SOURCES)

SYNTH_ENV = SYNTH_THREADS=$(THREADS) \
  SYNTH_LEFS="$(TECH_LEFS) $(MACRO_LEF)" \
  SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L" \
  SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
  SYNTH_SDC_DIR=/opt/signoff

FLOORPLAN_SCRIPTS := flow/scripts/wire_rc.tcl flow/scripts/scan_swap.tcl
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl flow/scripts/ru_global_place.tcl flow/spare_mix.csv flow/scripts/place_repair.tcl flow/scripts/vt_cap.tcl tools/repair_settings.tcl \
  flow/scripts/partition_feeds.py \
  flow/scripts/export.tcl flow/scripts/report_timing.tcl flow/scripts/picture.tcl
CTS_SCRIPTS := flow/scripts/pre_cts.tcl flow/scripts/gate_clones.tcl flow/scripts/memory_clocks.tcl flow/scripts/fence_clock_buffers.tcl flow/scripts/post_cts.tcl flow/scripts/vt_cap.tcl flow/scripts/spare_cells.tcl \
  flow/scripts/corners.tcl flow/scripts/partition_clocks.tcl
GRT_SCRIPTS := flow/scripts/pre_grt.tcl flow/scripts/post_grt.tcl flow/scripts/vt_cap.tcl
ROUTE_SCRIPTS := flow/scripts/check_route.py flow/scripts/export.tcl flow/scripts/report_routed.tcl
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/check_route.py flow/scripts/passthru_bus.tcl flow/scripts/vt_cap.tcl flow/scripts/corners.tcl
GDS_SCRIPTS := flow/scripts/export.tcl flow/scripts/report_routed.tcl flow/scripts/corners.tcl flow/scripts/picture.tcl

# settings that each stage reads; floorplan and placement take the rest
CTS_VARS := PRE_CTS_TCL MEMORY_CLOCK_PINS CLOCK_GATE_MAX_SINKS CLOCK_GATE_MAX_SPAN CTS_BUFFERS CTS_ARGS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL HOLD_SLACK_MARGIN \
  PARTITION_CELL PARTITION_CLOCK_PIN PARTITION_INSERTION PARTITION_CLOCK_BUFFER
GRT_VARS := GLOBAL_ROUTE_ARGS PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR ROUTING_LAYER_ADJUSTMENT
ROUTE_VARS := DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION FILL_CELLS
ECO_VARS := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS
GDS_VARS := PRE_FINAL_REPORT_TCL ADDITIONAL_GDS GDS_ALLOW_EMPTY PWR_NETS_VOLTAGES GND_NETS_VOLTAGES
LATE_VARS := $(CTS_VARS) $(GRT_VARS) $(ROUTE_VARS) $(ECO_VARS) $(GDS_VARS)

# the stock flow on one level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(2) \
  PROJECT_DIR=$(CURDIR) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_PATH) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" $(PNR_FLOW_SETTINGS) $(3)

# partition
RU := srsf_ru
RU_BUILD ?= build/srsf_ru
RU_SDC ?= constraints/srsf_ru_flow.sdc
RU_FUNC_SDC ?= constraints/srsf_ru_func.sdc
RU_SDC_FILES = $(RU_SDC) $(wildcard constraints/srsf_ru_*.sdc) constraints/variation.sdc
RU_BLACKBOXES := none
RU_SYNTH_LIBS := $(SLOW_LIBS) $(MACRO_LIB)
RU_LEFS := $(TECH_LEFS) $(MACRO_LEF)
RU_ORFS_ARGS = RU_SDC=$(RU_SDC)
RU_FLOORPLAN_SCRIPTS := flow/scripts/ru_macros.tcl flow/scripts/fixed_pins.tcl flow/srsf_ru/pins.csv flow/scripts/ru_pdn.tcl
RU_INPUTS :=
RU_DEPENDS :=
RU_TOP_LAYER := M5
RU_TOP_SUPPLY_LAYER := M5
# four withdrawn fakeram_256x128 of 16.72 x 84.0 um
RU_OLD_MACRO_AREA := 5618
RU_CHECK_ARGS = --counts $(RU_BUILD)/synth/counts.txt --old-macro-area $(RU_OLD_MACRO_AREA)
RU_SPARE_REGIONS := core
RU_SPARE_DISTANCE := 25

# top, with the finished partition's views
TOP := srsf_top
TOP_BUILD ?= build/srsf_top
TOP_SDC ?= constraints/srsf_top_flow.sdc
TOP_FUNC_SDC ?= constraints/srsf_top_func.sdc
TOP_SDC_FILES = $(TOP_SDC) $(wildcard constraints/srsf_top_*.sdc) constraints/variation.sdc
RU_ABSTRACT = $(RU_BUILD)/abstract
TOP_BLACKBOXES := $(RU)
TOP_SYNTH_LIBS = $(SLOW_LIBS) $(MACRO_LIB) $(RU_ABSTRACT)/$(RU)_slow.lib
TOP_LEFS = $(TECH_LEFS) $(MACRO_LEF) $(RU_ABSTRACT)/$(RU).lef
TOP_ORFS_ARGS = TOP_SDC=$(TOP_SDC) RU_ABSTRACT=$(RU_ABSTRACT) RU_BUILD=$(RU_BUILD)
TOP_FLOORPLAN_SCRIPTS := flow/scripts/top_macros.tcl flow/scripts/fixed_pins.tcl flow/srsf_top/pins.csv flow/scripts/top_channels.tcl flow/scripts/top_pdn.tcl
TOP_PLACE_SCRIPTS := flow/scripts/passthru_bus.tcl tools/passthru_routing.tcl flow/scripts/bump_feeds.py flow/scripts/top_channels.tcl flow/scripts/top_global_place.tcl flow/scripts/top_channels_open.tcl
TOP_INPUTS = $(RU_BUILD)/stamps/views.sha
TOP_DEPENDS := views-ru
TOP_GDS_INPUTS = $(RU_STAMPS)/gds.sha
TOP_TOP_LAYER := M7
TOP_TOP_SUPPLY_LAYER := M9
TOP_OLD_MACRO_AREA := 0
TOP_CHECK_ARGS :=
TOP_SPARE_REGIONS := band south west east channel
TOP_SPARE_DISTANCE := 40
# feed points of the partition's own IR-drop run, where the mesh lands on it
TOP_AFTER_PLACE = $(PYTHON) flow/scripts/partition_feeds.py --top-def $(TOP_BUILD)/placed.def \
  --partition-def $(RU_BUILD)/final.def --instance u_ru0 > $(TOP_BUILD)/reports/partition_feeds.toml && \
  $(PYTHON) flow/scripts/bump_feeds.py --top-def $(TOP_BUILD)/placed.def > $(TOP_BUILD)/reports/bump_feeds.toml

# The sign-off configurations list the feed points that the placed top
# gives; make feeds copies them there and check-feeds compares.
FEEDS := signoff/$(RU).toml:$(TOP_BUILD)/reports/partition_feeds.toml signoff/$(TOP).toml:$(TOP_BUILD)/reports/bump_feeds.toml
.PHONY: feeds check-feeds
feeds check-feeds:
	@for pair in $(FEEDS); do \
	  $(PYTHON) flow/scripts/set_feeds.py --config $${pair%%:*} --feeds $${pair#*:} $(if $(filter check-feeds,$@),--check) || exit 1; \
	done

# stages of one level: synthesis, floorplan, placement, clock tree, routing, GDS
define level
$(1)_RESULTS = $$($(1)_BUILD)/results/asap7/$$($(1))/base
$(1)_STAMPS = $$($(1)_BUILD)/stamps
$(1)_ORFS = $$(call orfs,$$($(1)),$$($(1)_BUILD),$$($(1)_ORFS_ARGS) $$(1))
$(1)_TIMES = $$($(1)_BUILD)/reports/stage_times.tsv

.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) grt-$(2) route-$(2) eco-$(2) gds-$(2)
.PHONY: do-synth-$(2) do-place-$(2) do-route-$(2) do-eco-$(2) do-gds-$(2)
synth-$(2): setup $$($(1)_DEPENDS)
	@$$(STAGE) --name synth-$(2) --stamp $$($(1)_STAMPS)/synth.sha --times $$($(1)_TIMES) \
	  --input $$(KIT_STAMP) --input $$(SYNTH_SCRIPT) --input tools/tools.mk $$(foreach f,$$($(1)_SDC_FILES),--input $$(f)) $$(foreach f,$$($(1)_SOURCES) $$($(1)_INPUTS),--input $$(f)) \
	  --input flow/scripts/count_cells.py \
	  --value '$$($(1)_SOURCES) $$($(1)_SYNTH_LIBS) $$($(1)_BLACKBOXES) $$(DONT_USE)' \
	  --output $$($(1)_BUILD)/synth.v --output $$($(1)_RESULTS)/1_synth.odb \
	  -- $$(MAKE) --no-print-directory do-synth-$(2)

do-synth-$(2):
	mkdir -p $$($(1)_BUILD)/synth $$($(1)_RESULTS)
	$$(SYNTH_ENV) SYNTH_TOP=$$($(1)) SYNTH_OUT=$$($(1)_BUILD)/synth SYNTH_SDC=$$($(1)_SDC) \
	  SYNTH_LIBS="$$($(1)_SYNTH_LIBS)" SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $$(SYNTH_CMD) > $$($(1)_BUILD)/synth/synth.log 2>&1 || (tail -20 $$($(1)_BUILD)/synth/synth.log; exit 1)
	cp $$($(1)_BUILD)/synth/synth.v $$($(1)_BUILD)/synth.v
	cp $$($(1)_BUILD)/synth/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(PYTHON) flow/scripts/count_cells.py --top $$($(1)) $$(foreach f,$$(SLOW_LIBS),--lib $$(f)) --block $$(RU) \
	  --macro-area $$($(1)_OLD_MACRO_AREA) $$($(1)_BUILD)/synth.v > $$($(1)_BUILD)/synth/counts.txt
	$$(call $(1)_ORFS,do-1_synth)

floorplan-$(2): synth-$(2)
	@$$(STAGE) --name floorplan-$(2) --stamp $$($(1)_STAMPS)/floorplan.sha --times $$($(1)_TIMES) \
	  --input $$($(1)_STAMPS)/synth.sha --config flow/$$($(1))/config.mk --skip-vars '$$(LATE_VARS)' --input tools/tools.mk \
	  $$(foreach f,$$(FLOORPLAN_SCRIPTS) $$($(1)_FLOORPLAN_SCRIPTS),--input $$(f)) \
	  --value '$$(PNR_DONT_USE) $$(THREADS)' --output $$($(1)_RESULTS)/2_floorplan.odb \
	  -- $$(call $(1)_ORFS,do-floorplan)

place-$(2): floorplan-$(2)
	@$$(STAGE) --name place-$(2) --stamp $$($(1)_STAMPS)/place.sha --times $$($(1)_TIMES) \
	  --input $$($(1)_STAMPS)/floorplan.sha --config flow/$$($(1))/config.mk --skip-vars '$$(LATE_VARS)' \
	  $$(foreach f,$$(PLACE_SCRIPTS) $$($(1)_PLACE_SCRIPTS),--input $$(f)) \
	  --output $$($(1)_RESULTS)/3_place.odb --output $$($(1)_BUILD)/placed.def \
	  -- $$(MAKE) --no-print-directory do-place-$(2)

do-place-$(2):
	$$(call $(1)_ORFS,do-place)
	$$(MAKE) --no-print-directory LEVEL=$(1) STAGE_ODB=3_place VIEW=placed export-level
	$$(PYTHON) scripts/pin_file.py check --def $$($(1)_BUILD)/placed.def --pins flow/$$($(1))/pins.csv
	$$($(1)_AFTER_PLACE)

cts-$(2): place-$(2)
	@$$(STAGE) --name cts-$(2) --stamp $$($(1)_STAMPS)/cts.sha --times $$($(1)_TIMES) \
	  --input $$($(1)_STAMPS)/place.sha --config flow/$$($(1))/config.mk --vars '$$(CTS_VARS)' \
	  $$(foreach f,$$(CTS_SCRIPTS),--input $$(f)) \
	  --output $$($(1)_RESULTS)/4_cts.odb \
	  -- $$(call $(1)_ORFS,do-cts)

# global routing fails on overflow, so detailed routing starts only from a clean one
grt-$(2): cts-$(2)
	@$$(STAGE) --name grt-$(2) --stamp $$($(1)_STAMPS)/grt.sha --times $$($(1)_TIMES) \
	  --input $$($(1)_STAMPS)/cts.sha --config flow/$$($(1))/config.mk --vars '$$(GRT_VARS)' \
	  $$(foreach f,$$(GRT_SCRIPTS),--input $$(f)) \
	  --output $$($(1)_RESULTS)/5_1_grt.odb \
	  -- $$(call $(1)_ORFS,do-5_1_grt)

route-$(2): grt-$(2)
	@$$(STAGE) --name route-$(2) --stamp $$($(1)_STAMPS)/route.sha --times $$($(1)_TIMES) \
	  --input $$($(1)_STAMPS)/grt.sha --config flow/$$($(1))/config.mk --vars '$$(ROUTE_VARS)' \
	  $$(foreach f,$$(ROUTE_SCRIPTS),--input $$(f)) \
	  --output $$($(1)_RESULTS)/5_3_fillcell.odb --output $$($(1)_BUILD)/routed.def \
	  -- $$(MAKE) --no-print-directory do-route-$(2)

do-route-$(2):
	$$(call $(1)_ORFS,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$$(PYTHON) flow/scripts/check_route.py $$($(1)_BUILD)/reports/asap7/$$($(1))/base/5_route_drc.rpt
	$$(MAKE) --no-print-directory LEVEL=$(1) STAGE_ODB=5_route VIEW=routed export-routed

# The ECO starts from the router's own database every time and leaves the
# database that the GDS stage reads (5_route.odb), so that it can be rerun.
eco-$(2): route-$(2)
	@$$(STAGE) --name eco-$(2) --stamp $$($(1)_STAMPS)/eco.sha --times $$($(1)_TIMES) \
	  --input $$($(1)_STAMPS)/route.sha --config flow/$$($(1))/config.mk --vars '$$(ECO_VARS)' \
	  $$(foreach f,$$(ECO_SCRIPTS),--input $$(f)) --input $$($(1)_SDC) \
	  --output $$($(1)_RESULTS)/5_route.odb --output $$($(1)_BUILD)/reports/eco.log \
	  -- $$(MAKE) --no-print-directory do-eco-$(2)

do-eco-$(2):
	rm -f $$($(1)_BUILD)/reports/asap7/$$($(1))/base/5_4_eco_drc.rpt
	$$(call $(1)_ORFS,run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) \
	  > $$($(1)_BUILD)/reports/eco.log 2>&1 || (tail -20 $$($(1)_BUILD)/reports/eco.log; exit 1)
	$$(PYTHON) flow/scripts/check_route.py $$($(1)_BUILD)/reports/asap7/$$($(1))/base/5_4_eco_drc.rpt \
	  --eco-log $$($(1)_BUILD)/reports/eco.log
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/5_route.odb

gds-$(2): eco-$(2)
	@$$(STAGE) --name gds-$(2) --stamp $$($(1)_STAMPS)/gds.sha --times $$($(1)_TIMES) \
	  --input $$($(1)_STAMPS)/eco.sha --config flow/$$($(1))/config.mk --vars '$$(GDS_VARS)' \
	  $$(foreach f,$$(GDS_SCRIPTS) $$($(1)_GDS_INPUTS),--input $$(f)) \
	  --output $$($(1)_BUILD)/final.gds --output $$($(1)_BUILD)/final.def --output $$($(1)_BUILD)/final.v \
	  -- $$(MAKE) --no-print-directory do-gds-$(2)

do-gds-$(2):
	rm -f $$($(1)_RESULTS)/6_*
	$$(call $(1)_ORFS,do-finish do-gds)
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/final.gds
	$$(MAKE) --no-print-directory LEVEL=$(1) STAGE_ODB=6_final VIEW=final export-routed
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_BUILD)/final.def
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_BUILD)/final.v
	$$(PYTHON) scripts/check_withdrawn.py $$($(1)_BUILD)
	$$(PYTHON) scripts/check_vt.py $$($(1)_BUILD)/final.def
	$$(PYTHON) scripts/pin_file.py check --def $$($(1)_BUILD)/final.def --pins flow/$$($(1))/pins.csv

.PHONY: check-floorplan-$(2) check-vt-$(2) check-pins-$(2) check-spares-$(2) band-units
# every pin of the final layout where the level's pin file puts it
check-pins-$(2):
	$$(PYTHON) scripts/pin_file.py check --def $$($(1)_BUILD)/final.def --pins flow/$$($(1))/pins.csv

# a full spare cluster in each region, every spare input tied and every output open
check-spares-$(2):
	$$(PYTHON) scripts/spare_report.py --def $$($(1)_BUILD)/final.def --mix flow/spare_mix.csv \
	  $$(foreach f,$$(CELL_LEFS) $$(MACRO_LEF) $$(filter %/$$(RU).lef,$$($(1)_LEFS)),--lef $$(f)) \
	  --regions "$$($(1)_SPARE_REGIONS)" --max-distance $$($(1)_SPARE_DISTANCE) --out $$($(1)_BUILD)/reports/spares.txt

check-floorplan-$(2):
	$$(PYTHON) scripts/check_floorplan.py --level $$($(1)) --def $$($(1)_BUILD)/placed.def \
	  --config flow/$$($(1))/config.mk $$(foreach f,$$(CELL_LEFS) $$(MACRO_LEF) $$(filter %/$$(RU).lef,$$($(1)_LEFS)),--lef $$(f)) \
	  $$($(1)_CHECK_ARGS) \
	  --top-layer $$($(1)_TOP_LAYER) --top-supply-layer $$($(1)_TOP_SUPPLY_LAYER) --async-port core_rst_n

check-vt-$(2):
	$$(PYTHON) scripts/check_vt.py $$($(1)_BUILD)/placed.def
endef

$(eval $(call level,RU,ru))
$(eval $(call level,TOP,top))

# views of the finished partition for the top: its LEF and one timing view
# for each corner, each written in a session of its own so that every view
# keeps its own clock-to-output
.PHONY: views-ru do-views-ru
views-ru: gds-ru
	@$(STAGE) --name views-ru --stamp $(RU_STAMPS)/views.sha --times $(RU_TIMES) \
	  --input $(RU_STAMPS)/gds.sha --input flow/scripts/views.tcl --input flow/scripts/corners.tcl --input $(RU_SDC) \
	  --output $(RU_ABSTRACT)/$(RU).lef $(foreach corner,slow typical fast,--output $(RU_ABSTRACT)/$(RU)_$(corner).lib --output $(RU_ABSTRACT)/$(RU)_$(corner)_insertion.txt) \
	  -- $(MAKE) --no-print-directory do-views-ru

do-views-ru:
	mkdir -p $(RU_ABSTRACT)
	for corner in slow typical fast; do \
	  $(call RU_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    CORNERS=$$corner VIEWS_OUT=$(CURDIR)/$(RU_ABSTRACT)) > $(RU_ABSTRACT)/$$corner.log 2>&1 \
	    || { tail -20 $(RU_ABSTRACT)/$$corner.log; exit 1; }; \
	done

# views of a stage: DEF and netlist for sign-off, slow-corner timing and a picture
.PHONY: export-level
export-level:
	mkdir -p $($(LEVEL)_BUILD)/reports
	ODB=$($(LEVEL)_RESULTS)/$(STAGE_ODB).odb DEF=$($(LEVEL)_BUILD)/$(VIEW).def NETLIST=$($(LEVEL)_BUILD)/$(VIEW).v \
	  $(PNR_CMD) flow/scripts/export.tcl > $($(LEVEL)_BUILD)/reports/$(STAGE_ODB)_export.log 2>&1
	for sdc in $($(LEVEL)_SDC) $(wildcard $($(LEVEL)_FUNC_SDC)); do \
	  LIBS="$(filter-out %_fast.lib,$($(LEVEL)_SYNTH_LIBS))" ODB=$($(LEVEL)_RESULTS)/$(STAGE_ODB).odb \
	    SDC=$$sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_CMD) flow/scripts/report_timing.tcl > $($(LEVEL)_BUILD)/reports/$(STAGE_ODB)_timing_$$(basename $$sdc .sdc).txt 2>&1 || exit 1; \
	done
	DEF=$($(LEVEL)_BUILD)/$(VIEW).def LEFS="$($(LEVEL)_LEFS)" IMAGE=$(CURDIR)/$($(LEVEL)_BUILD)/reports/$(STAGE_ODB).png \
	  $(PICTURE_CMD) flow/scripts/picture.tcl > $($(LEVEL)_BUILD)/reports/$(STAGE_ODB)_picture.log 2>&1

# views of a routed stage: DEF and netlist, and timing on extracted
# parasitics at each corner, one session a corner
.PHONY: export-routed
export-routed:
	mkdir -p $($(LEVEL)_BUILD)/reports
	ODB=$($(LEVEL)_RESULTS)/$(STAGE_ODB).odb DEF=$($(LEVEL)_BUILD)/$(VIEW).def NETLIST=$($(LEVEL)_BUILD)/$(VIEW).v \
	  $(PNR_CMD) flow/scripts/export.tcl > $($(LEVEL)_BUILD)/reports/$(STAGE_ODB)_export.log 2>&1
	for corner in slow typical fast; do \
	  $(call $(LEVEL)_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_routed.tcl RUN_LOG_NAME_STEM=$(STAGE_ODB)_timing_$$corner \
	    CORNERS=$$corner STAGE_ODB=$(STAGE_ODB)) > $($(LEVEL)_BUILD)/reports/$(STAGE_ODB)_timing_$$corner.txt 2>&1 \
	    || { tail -20 $($(LEVEL)_BUILD)/reports/$(STAGE_ODB)_timing_$$corner.txt; exit 1; }; \
	done
	DEF=$($(LEVEL)_BUILD)/$(VIEW).def LEFS="$($(LEVEL)_LEFS)" IMAGE=$(CURDIR)/$($(LEVEL)_BUILD)/reports/$(VIEW).png \
	  ROUTED=1 $(PICTURE_CMD) flow/scripts/picture.tcl > $($(LEVEL)_BUILD)/reports/$(STAGE_ODB)_picture.log 2>&1

# checks
.PHONY: check-withdrawn check-fail versions
check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py build

versions:
	@$(TOOL_VERSIONS)

# The band's units by cell area and by where their cells stand; the units
# kept out of the channels fail the check with a cell there, and so does an
# overflowing gcell edge of the final global route in a channel.
BAND_UNITS_KEPT := sorter,energy sum,threshold registers,sequencer
BAND_UNITS_DEF ?= $(TOP_BUILD)/final.def
BAND_UNITS_UTILIZATION ?= 0.60
band-units:
	@mkdir -p $(TOP_BUILD)/reports
	$(PYTHON) scripts/band_units.py --def $(BAND_UNITS_DEF) $(foreach f,$(CELL_LEFS) $(MACRO_LEF) $(RU_ABSTRACT)/$(RU).lef,--lef $(f)) \
	  --utilization $(BAND_UNITS_UTILIZATION) --forbid "$(BAND_UNITS_KEPT)" \
	  --congestion $(TOP_BUILD)/reports/asap7/$(TOP)/base/congestion_final.rpt --out $(TOP_BUILD)/reports/band_units.txt

# the band's estimated routing demand and cell density over a placed top
CONGESTION_DEF ?= $(TOP_BUILD)/placed.def
CONGESTION_OUT ?= $(TOP_BUILD)/reports
.PHONY: congestion-map
congestion-map:
	mkdir -p $(CONGESTION_OUT)
	DEF=$(CONGESTION_DEF) LEFS="$(TOP_LEFS)" IMAGE_RUDY=$(abspath $(CONGESTION_OUT))/rudy.png \
	  IMAGE_DENSITY=$(abspath $(CONGESTION_OUT))/density.png \
	  $(PICTURE_CMD) flow/scripts/congestion_map.tcl > $(CONGESTION_OUT)/congestion_map.log 2>&1

# each check must fail on its short bad input, for the reason given
FAIL_CASES := tests/cases/flow_checks
expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -4; \
  if [ $$status -ne 1 ] || ! echo "$$out" | grep -q "$(2)"; then echo "check-fail: $(3) did not fail as expected"; exit 1; fi
check-fail:
	@$(call expect_fail,$(PYTHON) scripts/check_withdrawn.py $(FAIL_CASES),withdrawn.v names fakeram_256x128,check_withdrawn)
	@$(call expect_fail,$(PYTHON) scripts/check_vt.py $(FAIL_CASES)/slvt_heavy.def,FAIL. SLVT 60.0%,check_vt)
	@$(call expect_fail,$(PYTHON) scripts/check_floorplan.py --level $(RU) --def $(FAIL_CASES)/floorplan_bad.def \
	  --config $(FAIL_CASES)/floorplan.mk $(foreach f,$(CELL_LEFS) $(MACRO_LEF),--lef $(f)) --top-layer M5 --top-supply-layer M5,FAIL. 13 checks. 4 failed,check_floorplan)
	@$(call expect_fail,$(PYTHON) flow/scripts/set_feeds.py --check --feeds $(FAIL_CASES)/feeds.toml \
	  --config $(FAIL_CASES)/feeds_stale.toml,lists other feed points,set_feeds)
	@$(call expect_fail,$(PYTHON) scripts/band_units.py --def $(FAIL_CASES)/band_bad.def --lef $(FAIL_CASES)/band_case.lef \
	  $(foreach f,$(CELL_LEFS),--lef $(f)) --forbid "$(BAND_UNITS_KEPT)",FAIL. sorter. 1 cells in the channels,band_units)
	@$(call expect_fail,$(PYTHON) scripts/pin_file.py check --def $(FAIL_CASES)/pins_moved.def \
	  --pins $(FAIL_CASES)/pins.csv,FAIL. 1 of 3 pins differ,pin_file)
	@$(PYTHON) scripts/spare_report.py --def $(FAIL_CASES)/spares_good.def --lef $(FAIL_CASES)/band_case.lef \
	  $(foreach f,$(CELL_LEFS),--lef $(f)) --mix flow/spare_mix.csv --regions "band channel" | grep -q '^PASS:' \
	  || { echo "check-fail: spare_report did not pass its good case"; exit 1; }
	@$(call expect_fail,$(PYTHON) scripts/spare_report.py --def $(FAIL_CASES)/spares_bad.def --lef $(FAIL_CASES)/band_case.lef \
	  $(foreach f,$(CELL_LEFS),--lef $(f)) --mix flow/spare_mix.csv --regions "band channel",FAIL. 4 problems,spare_report)
	@$(call expect_fail,$(PYTHON) flow/scripts/check_route.py $(FAIL_CASES)/route_drc_bad.rpt,FAIL. 2 violations,check_route)
	@$(call expect_fail,$(PYTHON) flow/scripts/check_route.py $(FAIL_CASES)/route_drc_bad.rpt \
	  --eco-log $(FAIL_CASES)/eco_round.log,FAIL. 2 violations,check_route after an ECO round)
	@$(call expect_fail,$(PYTHON) flow/scripts/check_route.py $(FAIL_CASES)/eco_drc_absent.rpt \
	  --eco-log $(FAIL_CASES)/eco_round.log,No such file,check_route without the ECO's report)
	@$(call expect_fail,$(PYTHON) flow/scripts/check_route.py $(FAIL_CASES)/eco_drc_absent.rpt \
	  --eco-log $(FAIL_CASES)/eco_cut.log,neither ECO rounds,check_route on a cut ECO log)
	@$(PYTHON) flow/scripts/check_route.py $(FAIL_CASES)/eco_drc_absent.rpt --eco-log $(FAIL_CASES)/eco_kept.log \
	  | grep -q 'PASS, the ECO ran no round' || { echo "check-fail: check_route did not pass its good case"; exit 1; }
	@echo "check-fail: every check failed on its bad input, as expected"
include scripts.mk
include ci.mk
include views.mk

# every level from a clean checkout to GDS, then sign-off and the own checks
SIGNOFF_CMD ?= signoff
SIGNOFF_JOBS ?= 4
FINAL_CHECKS := OWN_STAGE=final XCHECK_VIEW=final FLAT_STAGE=final SKEW_STAGE=6_final \
  SKEW_SPEF_$(RU)_SS=$(RU_RESULTS)/extracted_slow.spef SKEW_SPEF_$(RU)_FF=$(RU_RESULTS)/extracted_fast.spef \
  SKEW_SPEF_$(TOP)_SS=$(TOP_RESULTS)/extracted_slow.spef SKEW_SPEF_$(TOP)_FF=$(TOP_RESULTS)/extracted_fast.spef
.PHONY: signoff
signoff: gds-top
	@failed=""; \
	$(SIGNOFF_CMD) run signoff/$(RU).toml -j $(SIGNOFF_JOBS) || failed="$$failed $(RU)"; \
	$(SIGNOFF_CMD) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) || failed="$$failed $(TOP)"; \
	$(MAKE) --no-print-directory -k own-checks $(FINAL_CHECKS) || failed="$$failed own-checks"; \
	verdicts=$$($(PYTHON) -c 'import json, sys; print(" ".join(name + " " + json.load(open(f"build/signoff/{name}-final/report.json"))["verdict"] for name in sys.argv[1:]))' $(RU) $(TOP)) \
	  || failed="$$failed verdicts"; \
	echo "signoff: verdicts $$verdicts"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	case " $$verdicts " in \
	  *" OPEN "*) echo "signoff: every own check passed; not signed off, with the open items of signoff/pending";; \
	  *) echo "signoff: every level signed off and every own check passed";; \
	esac
