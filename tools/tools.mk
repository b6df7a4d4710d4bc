SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# the cones of a metal-only change, on the spare functions
CONE_SYNTH = gatesyn tools/cone_synth.tcl

EQUIV = tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

PNR = laypnr
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
SIM = poppy sim
SIM_VERILATE = poppy verilate
SIGNOFF = signoff
OPENROAD = openroad
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
KLAYOUT = klayout

# commands that CI needs on the machine
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck signoff verilator openroad klayout

.PHONY: print-tools
print-tools:
	@echo $(TOOL_COMMANDS)

# own checks: cell models from Liberty, and a simulation by top and file list
CELL_MODELS = tools/cell_models.sh
SIM_RUN = tools/sim_run.sh
