CI_OUT ?= build/ci
CI_JOBS ?= 8
SIGNOFF ?= signoff

comma := ,

CI_LEVELS := srsf_ru srsf_top

# how far each level's flow goes, and the database that it leaves
CI_FLOW_srsf_ru ?= views-ru
CI_FLOW_srsf_top ?= gds-top
CI_STAGE_srsf_ru ?= final
CI_STAGE_srsf_top ?= final
CI_FLOORPLAN_srsf_ru ?= check-floorplan-ru
CI_FLOORPLAN_srsf_top ?= check-floorplan-top check-feeds

# sign-off checks of a stage's database
CI_LAYOUT_placed := placement,macros,grid
CI_LAYOUT_routed := placement,macros,grid,routing
CI_LAYOUT_final := placement,macros,grid,routing

# stage slack, mode/corner: setup from placement on, hold once the tree is built
CI_TIMING_placed := func/SS shift/SS
CI_TIMING_routed := func/SS shift/SS func/FF shift/FF
CI_TIMING_final := func/SS shift/SS func/FF shift/FF

# extracted parasitics of a routed stage; a placed one takes the placement estimate
CI_SPEF_final_srsf_ru_SS = build/srsf_ru/results/asap7/srsf_ru/base/extracted_slow.spef
CI_SPEF_final_srsf_ru_FF = build/srsf_ru/results/asap7/srsf_ru/base/extracted_fast.spef
CI_SPEF_final_srsf_top_SS = build/srsf_top/results/asap7/srsf_top/base/extracted_slow.spef
CI_SPEF_final_srsf_top_FF = build/srsf_top/results/asap7/srsf_top/base/extracted_fast.spef
CI_CLOCK_TREE_placed := 0
CI_CLOCK_TREE_final := 1

# The slack step times the partition with OpenSTA in openroad, as sign-off
# does. At the top, on a placed stage with ideal clocks, that timer adds the
# partition view's clock-tree path to the capture edge (-1,759.8 ps at its
# pins), so the top is timed by the router's own timer, as the flow's reports are.
CI_STA_srsf_ru = openroad -no_init -threads $(CI_JOBS) -exit
CI_STA_srsf_top = $(PNR_CMD)

# the partition's views at the top
CI_VIEWS_LEF_srsf_top = build/srsf_ru/abstract/srsf_ru.lef
CI_VIEWS_SS_srsf_top = build/srsf_ru/abstract/srsf_ru_slow.lib
CI_VIEWS_FF_srsf_top = build/srsf_ru/abstract/srsf_ru_fast.lib

# mutants run once the bench passes, that is once no row lists the bench as open
bench_open = $(shell grep -qs '^$(1):bench\b' signoff/pending && echo yes)
function_checks = lock,design,bench$(if $(call bench_open,$(1)),,$(comma)coverage$(comma)mutants)

CI_STEPS := $(foreach level,$(CI_LEVELS),function-$(level) flow-$(level) early-$(level) layout-$(level) timing-$(level) floorplan-$(level)) \
  own-srsf_ru own-srsf_top own-fail
MARKS = $(CI_OUT)/marks

# Every step runs even when an earlier one failed, and leaves a mark only when
# it passes, so that the tally also counts the steps that could not run.
.PHONY: ci ci-steps
ci:
	@rm -rf $(MARKS)
	@mkdir -p $(MARKS)
	@$(MAKE) --no-print-directory -k ci-steps; $(PYTHON) scripts/ci_summary.py tally $(MARKS) $(CI_STEPS)

ci-steps: $(CI_STEPS:%=ci-%)

# lock, design and bench, then mutants
ci-function-%:
	@echo "ci: function of $*"
	$(SIGNOFF) run signoff/$*.toml --only $(call function_checks,$*) -j $(CI_JOBS) --out $(CI_OUT)/$*/function
	$(PYTHON) scripts/ci_summary.py report $(CI_OUT)/$*/function/report.json $(subst $(comma), ,$(call function_checks,$*))
	@touch $(MARKS)/function-$*.pass

# the flow at full size, as far as it goes
ci-flow-srsf_top: ci-flow-srsf_ru
ci-flow-%:
	@echo "ci: flow of $* to $(CI_FLOW_$*)"
	$(MAKE) --no-print-directory $(CI_FLOW_$*)
	@touch $(MARKS)/flow-$*.pass

# constraints and taps on the stage's database
ci-early-%: ci-flow-%
	@echo "ci: early run of $* on build/$*/$(CI_STAGE_$*).def"
	$(SIGNOFF) run signoff/$*.toml --early build/$*/$(CI_STAGE_$*).def -j $(CI_JOBS) --out $(CI_OUT)/$*/early
	$(PYTHON) scripts/ci_summary.py report $(CI_OUT)/$*/early/report.json lock placement sdc constrained exceptions
	@touch $(MARKS)/early-$*.pass

# placement, macros, supplies and, once routed, the wiring
ci-layout-%: ci-flow-%
	@echo "ci: layout of $* at $(CI_STAGE_$*)"
	$(SIGNOFF) run signoff/$*.toml --only $(CI_LAYOUT_$(CI_STAGE_$*)) -D stage=$(CI_STAGE_$*) -j $(CI_JOBS) --out $(CI_OUT)/$*/layout
	$(PYTHON) scripts/ci_summary.py report $(CI_OUT)/$*/layout/report.json $(subst $(comma), ,$(CI_LAYOUT_$(CI_STAGE_$*)))
	@touch $(MARKS)/layout-$*.pass

# slack of the stage's database in the sign-off modes, with placement parasitics
ci-timing-%: ci-flow-%
	@echo "ci: slack of $* at $(CI_STAGE_$*)"
	@rm -rf $(CI_OUT)/$*/timing
	@mkdir -p $(CI_OUT)/$*/timing
	@for run in $(CI_TIMING_$(CI_STAGE_$*)); do \
	  mode=$${run%/*}; corner=$${run#*/}; log=$(CI_OUT)/$*/timing/$${mode}_$${corner}.log; \
	  if [ $$corner = FF ]; then side=hold; libs="$(FAST_LIBS) $(MACRO_LIB) $(CI_VIEWS_FF_$*)"; spef=$(CI_SPEF_$(CI_STAGE_$*)_$*_FF); \
	  else side=setup; libs="$(SLOW_LIBS) $(MACRO_LIB) $(CI_VIEWS_SS_$*)"; spef=$(CI_SPEF_$(CI_STAGE_$*)_$*_SS); fi; \
	  LEFS="$(TECH_LEFS) $(MACRO_LEF) $(CI_VIEWS_LEF_$*)" LIBS="$$libs" DEF=build/$*/$(CI_STAGE_$*).def \
	  SDC=constraints/$*_$$mode.sdc WIRE_RC=flow/scripts/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  MODE=$$mode CORNER=$$corner SIDE=$$side SPEF=$$spef CLOCK_TREE=$(CI_CLOCK_TREE_$(CI_STAGE_$*)) \
	  $(CI_STA_$*) scripts/stage_timing.tcl > $$log 2>&1 \
	  || { tail -20 $$log; echo "ci: timing of $* in $$mode at $$corner did not run"; exit 1; }; \
	done
	$(PYTHON) scripts/ci_summary.py slack $*-$(CI_STAGE_$*) $(CI_OUT)/$*/timing/*.log
	@touch $(MARKS)/timing-$*.pass

# the flow's floorplan and scan targets
ci-floorplan-%: ci-flow-%
	@echo "ci: floorplan of $*"
	$(MAKE) --no-print-directory $(CI_FLOORPLAN_$*)
	@touch $(MARKS)/floorplan-$*.pass

# equivalence and scan shift of the partition's final netlist
ci-own-srsf_ru: ci-flow-srsf_ru
	@echo "ci: own checks of srsf_ru's final netlist"
	$(MAKE) --no-print-directory own-equiv-ru own-scan-ru OWN_STAGE=final OWN=$(CI_OUT)/own
	@touch $(MARKS)/own-srsf_ru.pass

# equivalence and scan shift of the top's final netlist, with the partition's
ci-own-srsf_top: ci-flow-srsf_top
	@echo "ci: own checks of srsf_top's final netlist"
	$(MAKE) --no-print-directory own-equiv-top own-scan-top OWN_STAGE=final OWN=$(CI_OUT)/own
	@touch $(MARKS)/own-srsf_top.pass

# every own check fails on its bad input
ci-own-fail:
	@echo "ci: own checks on their bad inputs"
	$(MAKE) --no-print-directory own-fail check-fail check-fail-views ir-feed-share-case power-units-case OWN=$(CI_OUT)/own
	@touch $(MARKS)/own-fail.pass
