SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

EQUIV = tools/equiv.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

PNR = laypnr
SIM = poppy sim
SIM_VERILATE = poppy verilate
SIGNOFF = signoff
OPENROAD = openroad
KLAYOUT = klayout
