# command lines of the team's tools; versions and steps in tools/README.rst

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck
TOOL_THREADS ?= 4
TOOL_COMMANDS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

# synthesis: tools/synth.tcl OUT_DIR PERIOD_PS SOURCES..
SYNTH = $(GATESYN) tools/synth.tcl
SYNTH_VERSION = $(GATESYN) --version

# the router: runs one OpenROAD Tcl script and exits, non-zero on an error
PNR_EXE := $(shell command -v $(LAYPNR))
PNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(TOOL_THREADS) -exit
PNR_VERSION = $(LAYPNR) -version

# the router's own commands at the flow's hook points
ROUTER_HOOKS := tools/router_hooks.tcl

# the stock flow's make, run on the router
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# the simulator: compiles and runs at once, four states, exit 1 on $error
SIM = $(POPPY) sim --threads $(TOOL_THREADS)
SIM_VERILATE = $(POPPY) verilate
# gate-level runs without the cells' timing blocks
SIM_NETLIST = $(SIM) -nospecify
# the top module, and a file of cell models taken only for the cells used
SIM_TOP = --top-module
SIM_LIBRARY = -v
SIM_VERSION = $(POPPY) --version

# equivalence: tools/eqcheck.sh NETLIST WORK_DIR [scan]
EQUIV = $(EQCHECK) --config
EQUIV_RUN = bash tools/eqcheck.sh
EQUIV_VERSION = $(EQCHECK) --version
