# own checks beside sign-off

OWN := build/own
OWN_THREADS := 3
OWN_TIMEOUT := 1800
OWN_STAGE ?= placed
OWN_CASES := tests/cases/own_checks
OWN_SIM = $(or $(SIM_RUN),$(error SIM_RUN must give the simulator's command, with {files} and {top}))

OWN_TARGETS := own-checks own-scan-ru own-scan-top own-xcheck-ru own-xcheck-top own-xcheck-ru-netlist \
  own-xcheck-top-netlist own-flat own-flat-spef own-skew-ru own-skew-top own-equiv-ru own-equiv-top \
  own-fail own-flat-case own-skew-case own-ir-top own-ir-case
.PHONY: $(OWN_TARGETS)
$(OWN_TARGETS) own-flat-run-% own-skew-run-%: THREADS = $(OWN_THREADS)

# the kit's RVT cell models and the project's own; dff.v repeats the kit's flops
SIM_MODELS = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)) $(wildcard sim/*.v)
RU_RTL = $(filter rtl/%,$(file < tb/srsf_ru_tb.f))
TOP_RTL = $(filter rtl/%,$(file < tb/srsf_tb.f))
own_word = $(word $(1),$(subst -, ,$(2)))

# one check at a time, to keep to OWN_THREADS cores
.NOTPARALLEL: own-checks
own-checks: own-scan-ru own-scan-top own-xcheck-ru own-xcheck-top own-xcheck-ru-netlist own-xcheck-top-netlist \
  own-flat own-skew-ru own-skew-top own-equiv-ru own-equiv-top own-ir-top

# scan shift through every chain of a level, on its placed or final netlist
own_scan = $(PYTHON) scripts/scan_shift.py --netlist build/$(1)/$(OWN_STAGE).v --top $(1) \
  --config flow/$(1)/config.mk $(foreach file,$(SIM_MODELS),--model $(file)) \
  --clock core_clk --clock fabric_clk --sim '$(OWN_SIM)' --timeout $(OWN_TIMEOUT) --out $(OWN)/scan_$(1)
own-scan-ru:
	$(call own_scan,$(RU))
own-scan-top:
	$(call own_scan,$(TOP))

# control outputs after the specification's shortest reset, on RTL and netlist
XCHECK_RU := --top $(RU) --clock core_clk=0.714 --reset rst_n
XCHECK_TOP := --top $(TOP) --clock core_clk=0.714 --clock fabric_clk=1.42857 --reset core_rst_n --reset fabric_rst_n \
  --high ahb_hready --high du_axis_tready
XCHECK_VIEW ?= synth
own_xcheck = $(PYTHON) scripts/reset_xcheck.py --sim '$(OWN_SIM)' --timeout $(OWN_TIMEOUT)
own_xcheck_netlist = $(own_xcheck) --label $(XCHECK_VIEW) --netlist $(foreach file,$(SIM_MODELS),--model $(file))
own-xcheck-ru:
	$(own_xcheck) $(XCHECK_RU) --header rtl/$(RU).sv $(foreach file,$(RU_RTL) $(wildcard sim/*.v),--source $(file)) \
	  --gate-module srsf_clock_gate --out $(OWN)/xcheck_ru_rtl
own-xcheck-top:
	$(own_xcheck) $(XCHECK_TOP) --header rtl/$(TOP).sv $(foreach file,$(TOP_RTL) $(wildcard sim/*.v),--source $(file)) \
	  --gate-module srsf_clock_gate --out $(OWN)/xcheck_top_rtl
own-xcheck-ru-netlist:
	$(own_xcheck_netlist) $(XCHECK_RU) --source build/$(RU)/$(XCHECK_VIEW).v --out $(OWN)/xcheck_ru_$(XCHECK_VIEW)
own-xcheck-top-netlist:
	$(own_xcheck_netlist) $(XCHECK_TOP) --source build/$(TOP)/$(XCHECK_VIEW).v --source build/$(RU)/$(XCHECK_VIEW).v \
	  --out $(OWN)/xcheck_top_$(XCHECK_VIEW)

# flat timing of the top with every partition copy, one corner a session
FLAT_STAGE ?= $(OWN_STAGE)
FLAT_OUT ?= $(OWN)/flat
FLAT_RUNS ?= func/SS func/FF shift/SS shift/FF
FLAT_TOP ?= $(TOP)
FLAT_INSTANCES ?= u_ru0 u_ru1 u_ru2 u_ru3
FLAT_NETLISTS ?= build/$(TOP)/$(FLAT_STAGE).v build/$(RU)/$(FLAT_STAGE).v
FLAT_SDC_func ?= constraints/$(TOP)_func.sdc
FLAT_SDC_shift ?= constraints/$(TOP)_shift.sdc
FLAT_LIBS_SS ?= $(SLOW_LIBS) $(MACRO_LIB)
FLAT_LIBS_FF ?= $(FAST_LIBS) $(MACRO_LIB)
ifeq ($(FLAT_STAGE),placed)
# Placed levels have no extraction, so the placement estimate of each level
# stands in for it at both corners, with ideal clocks.
FLAT_PREPARE := own-flat-spef
FLAT_TOP_SPEF_SS ?= $(FLAT_OUT)/$(TOP)_placed.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_OUT)/$(TOP)_placed.spef
FLAT_PARTITION_SPEF_SS ?= $(FLAT_OUT)/$(RU)_placed.spef
FLAT_PARTITION_SPEF_FF ?= $(FLAT_OUT)/$(RU)_placed.spef
FLAT_CLOCK_TREE ?= 0
else
FLAT_PREPARE :=
FLAT_TOP_SPEF_SS ?= $(TOP_RESULTS)/extracted_slow.spef
FLAT_TOP_SPEF_FF ?= $(TOP_RESULTS)/extracted_fast.spef
FLAT_PARTITION_SPEF_SS ?= $(RU_RESULTS)/extracted_slow.spef
FLAT_PARTITION_SPEF_FF ?= $(RU_RESULTS)/extracted_fast.spef
FLAT_CLOCK_TREE ?= 1
endif

own-flat-spef:
	mkdir -p $(FLAT_OUT)
	LIBS="$(SLOW_LIBS) $(MACRO_LIB)" ODB=$(RU_RESULTS)/3_place.odb WIRE_RC=flow/scripts/wire_rc.tcl \
	  PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(FLAT_OUT)/$(RU)_placed.spef \
	  $(PNR_CMD) scripts/placed_spef.tcl > $(FLAT_OUT)/$(RU)_spef.log 2>&1 || { tail -5 $(FLAT_OUT)/$(RU)_spef.log; exit 1; }
	LIBS="$(SLOW_LIBS) $(MACRO_LIB) $(RU_ABSTRACT)/$(RU)_slow.lib" ODB=$(TOP_RESULTS)/3_place.odb \
	  WIRE_RC=flow/scripts/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(FLAT_OUT)/$(TOP)_placed.spef \
	  $(PNR_CMD) scripts/placed_spef.tcl > $(FLAT_OUT)/$(TOP)_spef.log 2>&1 || { tail -5 $(FLAT_OUT)/$(TOP)_spef.log; exit 1; }

own-flat-run-%:
	@mkdir -p $(FLAT_OUT)
	@MODE=$(call own_word,1,$*) CORNER=$(call own_word,2,$*) TOP=$(FLAT_TOP) \
	  LIBS="$(FLAT_LIBS_$(call own_word,2,$*))" NETLISTS="$(FLAT_NETLISTS)" PARTITION_INSTANCES="$(FLAT_INSTANCES)" \
	  TOP_SPEF=$(FLAT_TOP_SPEF_$(call own_word,2,$*)) PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(call own_word,2,$*)) \
	  SDC=$(FLAT_SDC_$(call own_word,1,$*)) CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	  timeout $(OWN_TIMEOUT) $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 || tail -3 $(FLAT_OUT)/$*.log

own-flat: $(FLAT_PREPARE)
	@for run in $(subst /,-,$(FLAT_RUNS)); do $(MAKE) --no-print-directory own-flat-run-$$run; done
	$(PYTHON) scripts/timing_verdict.py flat_timing --label $(FLAT_TOP)-$(FLAT_STAGE) \
	  $(foreach run,$(FLAT_RUNS),$(run)=$(FLAT_OUT)/$(subst /,-,$(run)).log)

# port registers against the mean clock arrival, once the tree is built
SKEW_STAGE ?= 4_cts
SKEW_OUT ?= $(OWN)/skew
SKEW_RUNS ?= func/SS func/FF
SKEW_LIBS_$(RU)_SS = $(SLOW_LIBS) $(MACRO_LIB)
SKEW_LIBS_$(RU)_FF = $(FAST_LIBS) $(MACRO_LIB)
SKEW_LIBS_$(TOP)_SS = $(SLOW_LIBS) $(MACRO_LIB) $(RU_ABSTRACT)/$(RU)_slow.lib
SKEW_LIBS_$(TOP)_FF = $(FAST_LIBS) $(MACRO_LIB) $(RU_ABSTRACT)/$(RU)_fast.lib
# extracted parasitics once the stage is routed, else the placement estimate
SKEW_SPEF_$(RU)_SS ?=
SKEW_SPEF_$(RU)_FF ?=
SKEW_SPEF_$(TOP)_SS ?=
SKEW_SPEF_$(TOP)_FF ?=
SKEW_INPUT_$(RU) ?= ODB=$(RU_RESULTS)/$(SKEW_STAGE).odb
SKEW_INPUT_$(TOP) ?= ODB=$(TOP_RESULTS)/$(SKEW_STAGE).odb
own_skew_sdc = $(or $(SKEW_SDC_$(call own_word,1,$(1))),constraints/$(call own_word,1,$(1))_$(call own_word,2,$(1)).sdc)

own-skew-run-%:
	@mkdir -p $(SKEW_OUT)
	@$(SKEW_INPUT_$(call own_word,1,$*)) MODE=$(call own_word,2,$*) CORNER=$(call own_word,3,$*) \
	  LIBS="$(SKEW_LIBS_$(call own_word,1,$*)_$(call own_word,3,$*))" SDC=$(call own_skew_sdc,$*) \
	  SPEF=$(SKEW_SPEF_$(call own_word,1,$*)_$(call own_word,3,$*)) WIRE_RC=flow/scripts/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(OWN_TIMEOUT) $(PNR_CMD) scripts/port_skew.tcl > $(SKEW_OUT)/$*.log 2>&1 || tail -3 $(SKEW_OUT)/$*.log

own_skew = for run in $(subst /,-,$(SKEW_RUNS)); do $(MAKE) --no-print-directory own-skew-run-$(1)-$$run; done; \
  $(PYTHON) scripts/timing_verdict.py port_skew --label $(1)-$(SKEW_STAGE) \
  $(foreach run,$(SKEW_RUNS),$(run)=$(SKEW_OUT)/$(1)-$(subst /,-,$(run)).log)
own-skew-ru:
	@$(call own_skew,$(RU))
own-skew-top:
	@$(call own_skew,$(TOP))

# Equivalence of each level's netlist with its RTL, scan held off. The
# layout splits clock gates into copies, which the checker cannot pair with
# the RTL's one gate, so each copy is first merged back into its original,
# once it is shown to take the same clock, enable and test enable. Where
# repair rebuilt a copy's enable, the two enables' cones are compared for
# every value of the nets where they meet.
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIB)
own_equiv = mkdir -p $(OWN) && $(PYTHON) scripts/merge_gate_copies.py build/$(1)/$(OWN_STAGE).v $(OWN)/$(1)_merged.v \
  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) && \
  bash tools/equiv.sh --top $(1) --netlist $(OWN)/$(1)_merged.v --out $(OWN)/equiv_$(1) \
  --label $(OWN_STAGE) --threads $(OWN_THREADS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib))
own-equiv-ru:
	@$(call own_equiv,$(RU)) --clock core_clk -- $(RU_RTL)
own-equiv-top:
	@$(call own_equiv,$(TOP)) --clock core_clk --clock fabric_clk --blackbox $(RU) -- $(TOP_RTL)

# static drop at the top, each partition drawing its power over its feed stacks
IR_OUT ?= $(OWN)/ir
IR_LABEL ?= $(TOP)
IR_ODB ?= $(TOP_RESULTS)/6_final.odb
IR_FEEDS ?= $(TOP_BUILD)/reports/bump_feeds.toml
IR_POWER ?= build/signoff/$(TOP)-final/power/instances.tsv
IR_PARTITION_POWER ?= build/signoff/$(RU)-final/power/instances.tsv
IR_NETS ?= VDD VSS
# the top's share of the supply, as ir_drop_pct in signoff/srsf_top.limits.toml
IR_LIMIT_PCT ?= 2.0
IR_UNMATCHED_PCT ?= 1.0
# as [power] macro_mw in signoff/srsf_top.limits.toml
IR_MACRO_MW ?= fakeram_256x64 1.1

# The inputs are copied first, so that a flow run that rewrites the build
# meanwhile cannot change them under the solver.
own-ir-top:
	@mkdir -p $(IR_OUT)/inputs
	@cp $(IR_ODB) $(IR_OUT)/inputs/top.odb && cp $(IR_FEEDS) $(IR_OUT)/inputs/bump_feeds.toml && \
	  cp $(IR_POWER) $(IR_OUT)/inputs/top_power.tsv && cp $(IR_PARTITION_POWER) $(IR_OUT)/inputs/partition_power.tsv
	@ODB=$(IR_OUT)/inputs/top.odb FEEDS=$(IR_OUT)/inputs/bump_feeds.toml POWER=$(IR_OUT)/inputs/top_power.tsv \
	  PARTITION_POWER=$(IR_OUT)/inputs/partition_power.tsv OUT=$(IR_OUT) LABEL=$(IR_LABEL) NETS="$(IR_NETS)" \
	  MACRO_MW="$(IR_MACRO_MW)" LIMIT_PCT=$(IR_LIMIT_PCT) UNMATCHED_PCT=$(IR_UNMATCHED_PCT) PARTITION_MASTER=$(RU) \
	  timeout $(OWN_TIMEOUT) $(PNR_CMD) scripts/top_ir.tcl > $(IR_OUT)/top_ir.log 2>&1; status=$$?; \
	  grep 'top_ir' $(IR_OUT)/top_ir.log || tail -3 $(IR_OUT)/top_ir.log; \
	  [ $$status -eq 0 ] && grep -q '^top_ir $(IR_LABEL): PASS' $(IR_OUT)/top_ir.log

# each check fails on its short bad input, with the reason given
own_expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -3; \
  if [ $$status -eq 0 ] || ! echo "$$out" | grep -q "$(2)"; then echo "own-fail: $(3) did not fail as expected"; exit 1; fi

# A register path that misses a 60 ps clock, and a feedthrough that misses what
# its port budgets leave. The target fails only when every case fails setup.
FLAT_CASES := flat flat_feedthrough
own-flat-case:
	@failed=0; for input in $(FLAT_CASES); do \
	  verdict=$$($(MAKE) --no-print-directory own-flat FLAT_STAGE=case FLAT_OUT=$(OWN)/cases/$$input FLAT_RUNS=func/SS \
	    FLAT_TOP=own_flat_top FLAT_INSTANCES="u_part_a u_part_b" \
	    FLAT_NETLISTS="$(OWN_CASES)/flat_top.v $(OWN_CASES)/flat_part.v" FLAT_SDC_func=$(OWN_CASES)/$$input.sdc \
	    FLAT_TOP_SPEF_SS=$(OWN_CASES)/flat_top.spef FLAT_PARTITION_SPEF_SS=$(OWN_CASES)/flat_part.spef \
	    FLAT_CLOCK_TREE=1 2>&1 | grep '^flat_timing '); \
	  echo "$$verdict, $$input.sdc"; \
	  case "$$verdict" in *"FAIL, worst setup -"*) failed=$$((failed + 1));; esac; \
	done; [ $$failed -lt $(words $(FLAT_CASES)) ]

own-skew-case:
	@$(MAKE) --no-print-directory own-skew-run-own_skew_case-func-SS SKEW_OUT=$(OWN)/cases/skew \
	  SKEW_INPUT_own_skew_case="DEF=$(OWN_CASES)/skew_bad.def LEFS='$(TECH_LEFS)'" \
	  SKEW_LIBS_own_skew_case_SS="$(SLOW_LIBS)" SKEW_SDC_own_skew_case=$(OWN_CASES)/skew.sdc \
	  && $(PYTHON) scripts/timing_verdict.py port_skew --label own_skew_case func/SS=$(OWN)/cases/skew/own_skew_case-func-SS.log

# The top fed from a single bump of each net. The limit is one that the
# whole bump array meets by far, so that only the lost bumps can fail it.
# It needs the routed top and a whole sign-off run's power tables, and its
# bumps sit on the straps of the mesh of runs/015, so it stands outside own-fail.
own-ir-case:
	@$(MAKE) --no-print-directory own-ir-top IR_OUT=$(OWN)/cases/ir IR_LABEL=own_ir_case \
	  IR_FEEDS=$(OWN_CASES)/top_ir_one_bump.toml IR_LIMIT_PCT=10

# where the sign-off IR run feeds each partition's current into the top's grid
IR_FEED_DIR ?= build/signoff/$(TOP)-final/ir
IR_FEED_DEF ?= build/$(TOP)/final.def
IR_FEED_PARTITION_DEF ?= build/$(RU)/final.def
IR_FEED_CASES := tests/cases/ir_feed_share
.PHONY: ir-feed-share ir-feed-share-case
ir-feed-share:
	@$(PYTHON) scripts/ir_feed_share.py $(IR_FEED_DIR) $(IR_FEED_DEF) --partition-def $(IR_FEED_PARTITION_DEF) \
	  --master $(RU) --limit-pct $(IR_LIMIT_PCT)
# a current file without its Current column
ir-feed-share-case:
	@$(call own_expect_fail,$(PYTHON) scripts/ir_feed_share.py $(IR_FEED_CASES)/ir $(IR_FEED_CASES)/top.def \
	  --partition-def $(IR_FEED_CASES)/partition.def --rails VDD,no column Current,ir_feed_share)
	@echo "ir-feed-share-case: the script failed on its bad input, as expected"

own-fail:
	@$(call own_expect_fail,$(PYTHON) scripts/scan_shift.py --netlist $(OWN_CASES)/scan_bad.v --top own_scan_bad \
	  --config $(OWN_CASES)/scan.mk $(foreach file,$(SIM_MODELS),--model $(file)) --clock clk \
	  --sim '$(OWN_SIM)' --out $(OWN)/cases/scan,FAIL. the simulation failed,scan_shift)
	@$(call own_expect_fail,$(PYTHON) scripts/scan_shift.py --netlist $(OWN_CASES)/scan_spare_bad.v --top own_scan_spare_bad \
	  --config $(OWN_CASES)/scan.mk $(foreach file,$(SIM_MODELS),--model $(file)) --clock clk \
	  --sim '$(OWN_SIM)' --out $(OWN)/cases/scan_spare,FAIL. 1 flop named spare_. is not wired as a spare,scan_shift on its spare case)
	@$(call own_expect_fail,$(PYTHON) scripts/reset_xcheck.py --top own_xcheck_bad --header $(OWN_CASES)/xcheck_bad.sv \
	  --source $(OWN_CASES)/xcheck_bad.sv --clock clk=1 --reset rst_n --sim '$(OWN_SIM)' \
	  --out $(OWN)/cases/xcheck,out_valid unknown at,reset_xcheck)
	@$(call own_expect_fail,$(MAKE) --no-print-directory own-flat-case,flat_timing own_flat_top-case: FAIL. worst setup -,flat_timing)
	@$(call own_expect_fail,$(MAKE) --no-print-directory own-skew-case,port_skew own_skew_case: FAIL,port_skew)
	@$(call own_expect_fail,bash tools/equiv.sh --top own_equiv_bad --netlist $(OWN_CASES)/equiv_bad.v \
	  --out $(OWN)/cases/equiv --label case --clock clk $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  -- $(OWN_CASES)/equiv_bad.sv,FAIL. not equivalent,equivalence)
	@$(call own_expect_fail,$(PYTHON) scripts/merge_gate_copies.py $(OWN_CASES)/gate_copy_bad.v $(OWN)/cases/gate_copy_bad.v,\
	  pin ENA comes from,merge_gate_copies)
	@$(call own_expect_fail,$(PYTHON) scripts/merge_gate_copies.py $(OWN_CASES)/gate_copy_function_bad.v \
	  $(OWN)/cases/gate_copy_function_bad.v $(foreach lib,$(SLOW_LIBS),--lib $(lib)),pin ENA comes from,merge_gate_copies)
	@echo "own-fail: every own check failed on its bad input, as expected"

# sign-off power by unit, with register load and clock gate open shares
POWER_UNITS_BUILD ?= build
POWER_UNITS_OUT ?= $(OWN)/power_units
POWER_UNITS_CASES := tests/cases/power_units
.PHONY: power-units power-units-case
power-units:
	@for level in $(RU) $(TOP); do \
	  $(PYTHON) scripts/power_units.py --level $$level --signoff $(POWER_UNITS_BUILD)/signoff/$$level-final \
	    --netlist $(POWER_UNITS_BUILD)/$$level/final.v --out $(POWER_UNITS_OUT)/$$level.txt || exit 1; \
	done
power-units-case:
	@$(call own_expect_fail,$(PYTHON) scripts/power_units.py --level srsf_bad --signoff $(POWER_UNITS_CASES)/srsf_bad-final \
	  --netlist $(POWER_UNITS_CASES)/srsf_bad.v,no activity for state,power_units)
	@echo "power-units-case: the script failed on its bad input, as expected"
