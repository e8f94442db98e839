# synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# place and route, also as the stock flow's OPENROAD_EXE
PNR_EXE := laypnr
PNR_PATH := $(shell command -v $(PNR_EXE))
PNR_CMD = $(PNR_PATH) -no_init -threads $(THREADS) -exit

# repair settings of the router's own, sourced by the placement hook
PNR_FLOW_SETTINGS = PNR_SETTINGS_TCL=$(CURDIR)/tools/repair_settings.tcl

# pictures, which the router draws none of
PICTURE_EXE := openroad
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -threads $(THREADS) -exit

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(SIM_EXE) --version; eqcheck --version

# simulation of netlists and of the project's own checks
SIM_EXE := poppy
SIM_RUN = $(SIM_EXE) sim --threads $(THREADS) -nospecify -f {files} --top {top}
