THREADS ?= 4
PYTHON ?= python3

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the flow scripts' folder)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

STAGE = $(PYTHON) flow/scripts/stage.py

.PHONY: all setup
all: place-top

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

SYNTH_ENV = SYNTH_THREADS=$(THREADS) \
  SYNTH_LEFS="$(TECH_LEFS) $(MACRO_LEF)" \
  SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L" \
  SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
  SYNTH_SDC_DIR=/opt/signoff

FLOORPLAN_SCRIPTS := flow/scripts/wire_rc.tcl flow/scripts/scan_swap.tcl
PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/vt_cap.tcl \
  flow/scripts/partition_feeds.py \
  flow/scripts/export.tcl flow/scripts/report_timing.tcl flow/scripts/picture.tcl
CTS_SCRIPTS := flow/scripts/post_cts.tcl flow/scripts/vt_cap.tcl

# the stock flow on one level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(2) \
  PROJECT_DIR=$(CURDIR) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_PATH) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" $(3)

# partition
RU := srsf_ru
RU_BUILD ?= build/srsf_ru
RU_SDC ?= constraints/srsf_ru_flow.sdc
RU_FUNC_SDC ?= constraints/srsf_ru_func.sdc
RU_BLACKBOXES := none
RU_SYNTH_LIBS := $(SLOW_LIBS) $(MACRO_LIB)
RU_LEFS := $(TECH_LEFS) $(MACRO_LEF)
RU_ORFS_ARGS = RU_SDC=$(RU_SDC)
RU_FLOORPLAN_SCRIPTS := flow/scripts/ru_macros.tcl flow/scripts/ru_pins.tcl flow/scripts/ru_pdn.tcl
RU_INPUTS :=
RU_DEPENDS :=
RU_TOP_LAYER := M5
RU_TOP_SUPPLY_LAYER := M5
# four withdrawn fakeram_256x128 of 16.72 x 84.0 um
RU_OLD_MACRO_AREA := 5618
RU_CHECK_ARGS = --counts $(RU_BUILD)/synth/counts.txt --old-macro-area $(RU_OLD_MACRO_AREA)

# top, with the placed partition's abstract
TOP := srsf_top
TOP_BUILD ?= build/srsf_top
TOP_SDC ?= constraints/srsf_top_flow.sdc
TOP_FUNC_SDC ?= constraints/srsf_top_func.sdc
RU_ABSTRACT = $(RU_BUILD)/abstract
TOP_BLACKBOXES := $(RU)
TOP_SYNTH_LIBS = $(SLOW_LIBS) $(MACRO_LIB) $(RU_ABSTRACT)/$(RU)_slow.lib
TOP_LEFS = $(TECH_LEFS) $(MACRO_LEF) $(RU_ABSTRACT)/$(RU).lef
TOP_ORFS_ARGS = TOP_SDC=$(TOP_SDC) RU_ABSTRACT=$(RU_ABSTRACT)
TOP_FLOORPLAN_SCRIPTS := flow/scripts/top_macros.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl
TOP_PLACE_SCRIPTS := tools/passthru_routing.tcl
TOP_INPUTS = $(RU_BUILD)/stamps/abstract.sha
TOP_DEPENDS := abstract-ru
TOP_TOP_LAYER := M7
TOP_TOP_SUPPLY_LAYER := M9
TOP_OLD_MACRO_AREA := 0
TOP_CHECK_ARGS :=
# feed points of the partition's own IR-drop run, where the mesh lands on it
TOP_AFTER_PLACE = $(PYTHON) flow/scripts/partition_feeds.py --top-def $(TOP_BUILD)/placed.def \
  --partition-def $(RU_BUILD)/placed.def --instance u_ru0 > $(TOP_BUILD)/reports/partition_feeds.toml

# stages of one level: synthesis, floorplan, placement, clock tree, routing, GDS
define level
$(1)_RESULTS = $$($(1)_BUILD)/results/asap7/$$($(1))/base
$(1)_STAMPS = $$($(1)_BUILD)/stamps
$(1)_ORFS = $$(call orfs,$$($(1)),$$($(1)_BUILD),$$($(1)_ORFS_ARGS) $$(1))

.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) route-$(2) gds-$(2) do-synth-$(2) do-place-$(2)
synth-$(2): setup $$($(1)_DEPENDS)
	@$$(STAGE) --name synth-$(2) --stamp $$($(1)_STAMPS)/synth.sha \
	  --input $$(KIT_STAMP) --input $$(SYNTH_SCRIPT) --input tools/tools.mk --input $$($(1)_SDC) $$(foreach f,$$(RTL_SOURCES) $$($(1)_INPUTS),--input $$(f)) \
	  --input flow/scripts/count_cells.py \
	  --value '$$(RTL_SOURCES) $$($(1)_SYNTH_LIBS) $$($(1)_BLACKBOXES) $$(DONT_USE)' \
	  --output $$($(1)_BUILD)/synth.v --output $$($(1)_RESULTS)/1_synth.odb \
	  -- $$(MAKE) --no-print-directory do-synth-$(2)

do-synth-$(2):
	mkdir -p $$($(1)_BUILD)/synth $$($(1)_RESULTS)
	$$(SYNTH_ENV) SYNTH_TOP=$$($(1)) SYNTH_OUT=$$($(1)_BUILD)/synth SYNTH_SDC=$$($(1)_SDC) \
	  SYNTH_LIBS="$$($(1)_SYNTH_LIBS)" SYNTH_SOURCES="$$(RTL_SOURCES)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $$(SYNTH_CMD) > $$($(1)_BUILD)/synth/synth.log 2>&1 || (tail -20 $$($(1)_BUILD)/synth/synth.log; exit 1)
	cp $$($(1)_BUILD)/synth/synth.v $$($(1)_BUILD)/synth.v
	cp $$($(1)_BUILD)/synth/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(PYTHON) flow/scripts/count_cells.py --top $$($(1)) $$(foreach f,$$(SLOW_LIBS),--lib $$(f)) --block $$(RU) \
	  --macro-area $$($(1)_OLD_MACRO_AREA) $$($(1)_BUILD)/synth.v > $$($(1)_BUILD)/synth/counts.txt
	$$(call $(1)_ORFS,do-1_synth)

floorplan-$(2): synth-$(2)
	@$$(STAGE) --name floorplan-$(2) --stamp $$($(1)_STAMPS)/floorplan.sha \
	  --input $$($(1)_STAMPS)/synth.sha --input flow/$$($(1))/config.mk --input tools/tools.mk \
	  $$(foreach f,$$(FLOORPLAN_SCRIPTS) $$($(1)_FLOORPLAN_SCRIPTS),--input $$(f)) \
	  --value '$$(PNR_DONT_USE) $$(THREADS)' --output $$($(1)_RESULTS)/2_floorplan.odb \
	  -- $$(call $(1)_ORFS,do-floorplan)

place-$(2): floorplan-$(2)
	@$$(STAGE) --name place-$(2) --stamp $$($(1)_STAMPS)/place.sha \
	  --input $$($(1)_STAMPS)/floorplan.sha --input flow/$$($(1))/config.mk \
	  $$(foreach f,$$(PLACE_SCRIPTS) $$($(1)_PLACE_SCRIPTS),--input $$(f)) \
	  --output $$($(1)_RESULTS)/3_place.odb --output $$($(1)_BUILD)/placed.def \
	  -- $$(MAKE) --no-print-directory do-place-$(2)

do-place-$(2):
	$$(call $(1)_ORFS,do-place)
	$$(MAKE) --no-print-directory LEVEL=$(1) STAGE_ODB=3_place VIEW=placed export-level
	$$($(1)_AFTER_PLACE)

cts-$(2): place-$(2)
	@$$(STAGE) --name cts-$(2) --stamp $$($(1)_STAMPS)/cts.sha \
	  --input $$($(1)_STAMPS)/place.sha --input flow/$$($(1))/config.mk $$(foreach f,$$(CTS_SCRIPTS),--input $$(f)) \
	  --output $$($(1)_RESULTS)/4_cts.odb \
	  -- $$(call $(1)_ORFS,do-cts)

route-$(2): cts-$(2)
	@$$(STAGE) --name route-$(2) --stamp $$($(1)_STAMPS)/route.sha \
	  --input $$($(1)_STAMPS)/cts.sha --input flow/$$($(1))/config.mk \
	  --output $$($(1)_RESULTS)/5_route.odb \
	  -- $$(call $(1)_ORFS,do-route)

gds-$(2): route-$(2)
	@$$(STAGE) --name gds-$(2) --stamp $$($(1)_STAMPS)/gds.sha \
	  --input $$($(1)_STAMPS)/route.sha --input flow/$$($(1))/config.mk \
	  --output $$($(1)_RESULTS)/6_final.gds \
	  -- $$(call $(1)_ORFS,do-finish do-gds)

.PHONY: check-floorplan-$(2) check-vt-$(2)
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

# abstract of the placed partition, one corner a session so that each view
# keeps its own clock-to-output
.PHONY: abstract-ru do-abstract-ru
abstract-ru: place-ru
	@$(STAGE) --name abstract-ru --stamp $(RU_STAMPS)/abstract.sha \
	  --input $(RU_STAMPS)/place.sha --input flow/scripts/abstract.tcl \
	  --output $(RU_ABSTRACT)/$(RU).lef --output $(RU_ABSTRACT)/$(RU)_slow.lib --output $(RU_ABSTRACT)/$(RU)_fast.lib \
	  -- $(MAKE) --no-print-directory do-abstract-ru

abstract_env = LEVEL=$(RU) ODB=$(RU_RESULTS)/3_place.odb SDC=$(RU_SDC) OUT=$(RU_ABSTRACT) PLATFORM_DIR=$(PLATFORM_DIR)
do-abstract-ru:
	mkdir -p $(RU_ABSTRACT)
	$(abstract_env) CORNER_NAME=slow LIBS="$(SLOW_LIBS) $(MACRO_LIB)" \
	  $(PNR_CMD) flow/scripts/abstract.tcl > $(RU_ABSTRACT)/slow.log 2>&1
	$(abstract_env) CORNER_NAME=fast LIBS="$(FAST_LIBS) $(MACRO_LIB)" \
	  $(PNR_CMD) flow/scripts/abstract.tcl > $(RU_ABSTRACT)/fast.log 2>&1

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

# checks
.PHONY: check-withdrawn check-fail versions
check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py build

versions:
	@$(TOOL_VERSIONS)

# each check must fail on its short bad input, for the reason given
FAIL_CASES := tests/cases/flow_checks
expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -4; \
  if [ $$status -ne 1 ] || ! echo "$$out" | grep -q "$(2)"; then echo "check-fail: $(3) did not fail as expected"; exit 1; fi
check-fail:
	@$(call expect_fail,$(PYTHON) scripts/check_withdrawn.py $(FAIL_CASES),withdrawn.v names fakeram_256x128,check_withdrawn)
	@$(call expect_fail,$(PYTHON) scripts/check_vt.py $(FAIL_CASES)/slvt_heavy.def,FAIL. SLVT 60.0%,check_vt)
	@$(call expect_fail,$(PYTHON) scripts/check_floorplan.py --level $(RU) --def $(FAIL_CASES)/floorplan_bad.def \
	  --config $(FAIL_CASES)/floorplan.mk $(foreach f,$(CELL_LEFS) $(MACRO_LEF),--lef $(f)) --top-layer M5 --top-supply-layer M5,FAIL. 13 checks. 3 failed,check_floorplan)
	@echo "check-fail: every check failed on its bad input, as expected"
include ci.mk
