# Tools of the flow, included by the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1; $(PNR_EXE) -version 2>&1; $(EQUIV_EXE) --version 2>&1)

# The flow scripts run the router in place of openroad
export OPENROAD_EXE := $(shell command -v $(PNR_EXE))

# Synthesis of one level; the SYNTH_* variables name its inputs
SYNTHESIZE = $(SYNTH_EXE) tools/synth.tcl

# A script of OpenROAD commands, run in the router
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence of a netlist with the RTL
PROVE = tools/prove.sh

# Simulation of a testbench or netlist, four-state
SIMULATE = $(SIM_EXE) sim --threads $(THREADS) -nospecify

# A testbench compiled to a program, two-state from random register values.
# The event-driven simulation of the whole top stops at time 0 on processes
# that wake each other, so the top's benches are compiled.
COMPILE_BENCH = $(SIM_EXE) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j $(THREADS)
RUN_BENCH_ARGS = +verilator+rand+reset+2
