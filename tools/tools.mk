# Tool commands for the flow. Every other make fragment reaches the tools
# through these variables only.

SYNTH_EXE ?= $(shell command -v gatesyn)
PNR_EXE   ?= $(shell command -v laypnr)
SIM_EXE   ?= $(shell command -v poppy)
EQUIV_EXE ?= $(shell command -v eqcheck)

# synthesis
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# place and route, through OpenROAD-flow-scripts
FLOW_HOME ?= /opt/orfs/flow
# the flow's scripts read it from the environment too
export FLOW_HOME
PNR_THREADS ?= 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
PNR = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)
# procedures for the router's own net rules, which the trunk script calls
export PNR_RULES = $(abspath tools/layout_rules.tcl)

# simulation and equivalence
SIM = $(SIM_EXE)
EQUIV = $(EQUIV_EXE)
EQUIV_THREADS ?= 8
EQUIV_CHECK = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_THREADS=$(EQUIV_THREADS) tools/eqcheck.sh
