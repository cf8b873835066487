# Team tools: the command and options of each step, for the project's Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# synthesis of one level: $(SYNTH_RUN) TOP OUT_DIR SDC SDC_DIR LIBS.. -- RTL..
# RTL_DEFINES holds a variant's macros (NAME=VALUE ..).
SYNTH_RUN = THREADS=$(THREADS) SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTH) tools/synth.tcl
SYNTH_SCRIPT := tools/synth.tcl

# one layout stage: $(PNR_RUN) SCRIPT, with the stage's files in FLOW_* variables
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# equivalence of a layout netlist with the RTL:
#   $(EQUIV_RUN) FOLDER TOP NETLIST STAGES "REMOVED_PORTS" "CONSTANTS" LIBS.. -- RTL..
EQUIV_RUN = THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_DEFINES="$(RTL_DEFINES)" tools/equiv.sh
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_BUDGET_S ?= 1800

# simulation: $(SIM_RUN) FILES.. --top TB --seed N
SIM_RUN = $(SIM) sim $(addprefix -D ,$(RTL_DEFINES))

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION) $(SIM_VERSION) $(EQUIV_VERSION)

# detailed routing of an ECO's nets alone, sourced by the layout's ECO stages
PNR_ECO_ROUTE := tools/eco_route.tcl
