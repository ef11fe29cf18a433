# Tool commands and fixed options; the Makefile includes this file

THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl, which reads the SYNTH_* variables
SYNTH_TOOL := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?=
SYNTH_RUN = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl

# Layout: laypnr takes OpenROAD's command line and Tcl
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Simulation
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim
SIM_FOUR_STATE_OPTIONS := --seed 1 --threads 2 --build-threads 2

# Gate-level scan shift: tb/scan_shift.py fills in {files}, {top} and {plusargs}
SIM_GATE_OPTIONS := -nospecify --seed 1 --threads 4 --build-threads 4
SIM_GATE_RUN = $(SIM_RUN) $(SIM_GATE_OPTIONS) -f {files} --top {top} {plusargs}

# Equivalence: eqcheck proves a netlist against gatesyn's reference of the
# RTL, guided by the synthesis stages. tools/equiv.sh writes the job.
EQUIV_TOOL := eqcheck
EQUIV_RUN = $(EQUIV_TOOL) --config
EQUIV_REF_RUN = $(SYNTH_TOOL) ref
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 240
EQUIV_CLOCKS := clk reg_clk
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED_PORTS := scan_out
EQUIV_FAULT ?=
EQUIV_CHECK = EQUIV_TOP=$(TOP) EQUIV_SOURCES="$(RTL_FILES)" EQUIV_MACROS="$(MACROS)" \
	EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_DIR=$(BUILD)/equiv \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
	EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_FAULT=$(EQUIV_FAULT) \
	EQUIV_RUN="$(EQUIV_RUN)" EQUIV_REF_RUN="$(EQUIV_REF_RUN)" \
	sh $(TOOLS_DIR)/equiv.sh
