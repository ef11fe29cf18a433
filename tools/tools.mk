# Tool commands and fixed options; the Makefile includes this file

THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl, which reads the SYNTH_* variables
SYNTH_TOOL := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?=
SYNTH_RUN = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl

# Layout: laypnr takes OpenROAD's command line and Tcl
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Simulation
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim
SIM_FOUR_STATE_OPTIONS := --seed 1 --threads 2 --build-threads 2

# Equivalence
EQUIV_TOOL := eqcheck
EQUIV_RUN = $(EQUIV_TOOL) --config
