# hand-off views of both levels, from each level's final database

VIEWS_OUT ?= build/views
VIEWS_CASES := tests/cases/view_checks
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
# flow corner, and the process corner that names its views
VIEWS_CORNERS := slow:SS typical:TT fast:FF
VIEWS_PROCESSES := SS TT FF
VIEWS_ODB_RU ?= $(RU_RESULTS)/6_final.odb
VIEWS_ODB_TOP ?= $(TOP_RESULTS)/6_final.odb
VIEWS_FINAL_RU ?= $(RU_BUILD)/final
VIEWS_FINAL_TOP ?= $(TOP_BUILD)/final

views_level = $(if $(filter ru,$(1)),RU,TOP)
views_dir = $(VIEWS_OUT)/$($(call views_level,$(1)))
views_files = $(addprefix $(call views_dir,$(1))/$($(call views_level,$(1))),.gds .lef .v _pg.v \
  $(foreach process,$(VIEWS_PROCESSES),_$(process).lib _$(process).spef))
# each sign-off mode's name, then its SDC files in order
views_modes = import sys, tomllib; [print(mode['name'], *([mode['sdc']] if isinstance(mode['sdc'], str) else mode['sdc'])) \
  for mode in tomllib.load(open(sys.argv[1], 'rb'))['mode']]

.PHONY: views handoff-ru handoff-top do-handoff-ru do-handoff-top
views: handoff-ru handoff-top
	@$(MAKE) --no-print-directory check-views

handoff-ru: gds-ru
handoff-top: gds-top
handoff-ru handoff-top: handoff-%:
	@$(STAGE) --name handoff-$* --stamp $(VIEWS_OUT)/stamps/$*.sha --times $(VIEWS_OUT)/stage_times.tsv \
	  --input $(VIEWS_ODB_$(call views_level,$*)) --input $(VIEWS_FINAL_$(call views_level,$*)).gds \
	  $(if $(filter top,$*),$(foreach corner,slow typical fast,--input $(RU_ABSTRACT)/$(RU)_$(corner).lib)) \
	  --input flow/scripts/handoff_views.tcl --input flow/scripts/corners.tcl --input signoff/$($(call views_level,$*)).toml \
	  $(foreach file,$($(call views_level,$*)_SDC_FILES),--input $(file)) --value '$(VIEWS_CORNERS)' \
	  $(foreach file,$(call views_files,$*),--output $(file)) \
	  -- $(MAKE) --no-print-directory do-handoff-$*

# one session a corner, as for the partition's views at the top
do-handoff-ru do-handoff-top: do-handoff-%:
	mkdir -p $(call views_dir,$*)/logs
	cp $(VIEWS_FINAL_$(call views_level,$*)).gds $(call views_dir,$*)/$($(call views_level,$*)).gds
	for pair in $(VIEWS_CORNERS); do corner=$${pair%%:*}; \
	  $(call $(call views_level,$*)_ORFS,run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=$$corner \
	    CORNERS=$$corner VIEWS_CORNER=$${pair#*:} VIEWS_ODB=$(abspath $(VIEWS_ODB_$(call views_level,$*))) \
	    VIEWS_DIR=$(abspath $(call views_dir,$*)) LOG_DIR=$(abspath $(call views_dir,$*))/logs/flow \
	    REPORTS_DIR=$(abspath $(call views_dir,$*))/logs/flow OBJECTS_DIR=$(abspath $(call views_dir,$*))/logs/flow) \
	    > $(call views_dir,$*)/logs/$$corner.log 2>&1 || { tail -20 $(call views_dir,$*)/logs/$$corner.log; exit 1; }; \
	done
	$(PYTHON) -c "$(views_modes)" signoff/$($(call views_level,$*)).toml > $(call views_dir,$*)/logs/modes.txt
	test -s $(call views_dir,$*)/logs/modes.txt
	while read mode files; do cat $$files > $(call views_dir,$*)/$($(call views_level,$*))_$$mode.sdc || exit 1; \
	  done < $(call views_dir,$*)/logs/modes.txt
	ls $(call views_files,$*) > /dev/null

# checks on the views
VIEWS_TOLERANCE ?= 1.0
views_arcs = $(foreach pair,$(VIEWS_CORNERS),--arcs \
  $(RU_ABSTRACT)/$(RU)_$(firstword $(subst :, ,$(pair))).lib=$(VIEWS_OUT)/$(RU)/$(RU)_$(lastword $(subst :, ,$(pair))).lib)

.PHONY: check-views check-fail-views
check-views:
	$(VIEWS_PYTHON) scripts/check_withdrawn.py $(VIEWS_OUT)
	$(PYTHON) scripts/pin_file.py check --def $(VIEWS_FINAL_RU).def --pins flow/$(RU)/pins.csv
	$(PYTHON) scripts/pin_file.py check --def $(VIEWS_FINAL_TOP).def --pins flow/$(TOP)/pins.csv
	$(MAKE) --no-print-directory check-spares-ru check-spares-top RU_BUILD=$(dir $(VIEWS_FINAL_RU)) TOP_BUILD=$(dir $(VIEWS_FINAL_TOP))
	$(PYTHON) scripts/check_views.py --top $(RU) --def $(VIEWS_FINAL_RU).def --netlist $(VIEWS_FINAL_RU).v \
	  --lef $(RU_ABSTRACT)/$(RU).lef --lef $(VIEWS_OUT)/$(RU)/$(RU).lef \
	  $(foreach corner,slow typical fast,--lib $(RU_ABSTRACT)/$(RU)_$(corner).lib) \
	  $(foreach process,$(VIEWS_PROCESSES),--lib $(VIEWS_OUT)/$(RU)/$(RU)_$(process).lib) \
	  $(views_arcs) --tolerance $(VIEWS_TOLERANCE)
	$(PYTHON) scripts/check_views.py --top $(TOP) --def $(VIEWS_FINAL_TOP).def --netlist $(VIEWS_FINAL_TOP).v \
	  --lef $(VIEWS_OUT)/$(TOP)/$(TOP).lef $(foreach process,$(VIEWS_PROCESSES),--lib $(VIEWS_OUT)/$(TOP)/$(TOP)_$(process).lib)

# A withdrawn macro's structure in a GDS made here, and one in a LEF, must
# each fail the check, as must views of an older layout than the routed one.
views_withdrawn_gds = import sys, klayout.db as db; layout = db.Layout(); top = layout.create_cell('view_case'); \
  macro = layout.create_cell('fakeram_256x128'); macro.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 16720, 84000)); \
  top.insert(db.CellInstArray(macro.cell_index(), db.Trans())); layout.write(sys.argv[1])
check-fail-views:
	@case=$$(mktemp -d) && trap 'rm -rf $$case' EXIT && $(VIEWS_PYTHON) -c "$(views_withdrawn_gds)" $$case/withdrawn.gds && \
	  $(call expect_fail,$(VIEWS_PYTHON) scripts/check_withdrawn.py $$case,withdrawn.gds names fakeram_256x128,check_withdrawn on a GDS)
	@$(call expect_fail,$(VIEWS_PYTHON) scripts/check_withdrawn.py $(VIEWS_CASES)/withdrawn,withdrawn.lef names fakeram_256x128,check_withdrawn on a LEF)
	@$(call expect_fail,$(PYTHON) scripts/check_views.py --top view_case --def $(VIEWS_CASES)/view_case.def \
	  --netlist $(VIEWS_CASES)/view_case.v --lef $(VIEWS_CASES)/stale.lef --lef $(VIEWS_CASES)/handoff.lef \
	  --lib $(VIEWS_CASES)/stale.lib --lib $(VIEWS_CASES)/handoff.lib --arcs $(VIEWS_CASES)/stale.lib=$(VIEWS_CASES)/handoff.lib \
	  --tolerance $(VIEWS_TOLERANCE),FAIL. 5 of 8 checks failed,check_views)
	@echo "check-fail-views: every view check failed on its bad input, as expected"
