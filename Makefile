# DFS radar detector: build targets. The tools and their options are in tools/.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOLS_DIR := $(ROOT)/tools
include $(TOOLS_DIR)/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SIGNOFF_SDC_DIR ?= /opt/signoff

TOP := dfs
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
LAYOUT_DIR := $(BUILD)/layout

# Sources: those of design.json in its order, then any other rtl/*.sv;
# without design.json the package comes first
ifneq ($(wildcard design.json),)
LISTED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
LISTED_RTL := rtl/dfs_pkg.sv
endif
RTL_FILES ?= $(LISTED_RTL) $(filter-out $(LISTED_RTL),$(sort $(wildcard rtl/*.sv)))

MACROS := fakeram_256x64 fakeram_256x128 fakeram7_128x64
FLOW_SDC := constraints/dfs_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all flow synth floorplan scan place cts route gds layout picture check-floorplan check-placed ci bench early bench-mutants check-routed four-state signoff check-targets check-targets-bad views scan-sim equiv equiv-synth picture-routed clean-flow FORCE
all: flow

flow: synth check-floorplan floorplan place picture check-placed

# Content stamps: a stamp file changes only when the sha256 of its inputs
# does, so that a stage reruns when what it reads has changed, not when a
# file was merely written again.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# ---------------------------------------------------------------- synthesis
$(SYNTH_DIR)/inputs.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(RTL_FILES) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sum
	@mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_MACROS="$(MACROS)" $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(LAYOUT_RUN) flow/cell_report.tcl > $(SYNTH_DIR)/cell_report.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/cell_report.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.rpt

synth: $(SYNTH_DIR)/$(TOP).v

# ---------------------------------------------------------------- layout
# Each stage is one script; it reads the checkpoint of the stage before and
# writes its own (ODB and DEF) under $(FLOW_DIR).
export FLOW_DIR SYNTH_DIR LAYOUT_DIR TOP FLOW_SDC
export NETLIST := $(SYNTH_DIR)/$(TOP).v

FLOW_COMMON := flow/settings.tcl flow/common.tcl

$(FLOW_DIR)/floorplan.sum: FORCE
	$(call stamp,$(NETLIST) $(SDC_FILES) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl,)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sum $(FLOW_DIR)/plan.ok
	$(LAYOUT_RUN) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/1_floorplan.def $(FLOW_COMMON) flow/scan.tcl,)
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/scan.sum
	$(LAYOUT_RUN) -log $(FLOW_DIR)/scan.log flow/scan.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/scan.log; exit 1; }

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/2_scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_scan.def $(SDC_FILES) $(FLOW_COMMON) flow/place.tcl flow/stitch.tcl flow/timing.tcl,)
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sum
	$(LAYOUT_RUN) -log $(FLOW_DIR)/place.log flow/place.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	$(LAYOUT_RUN) -log $(FLOW_DIR)/timing.log flow/timing.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/timing.log; exit 1; }
	@cat $(FLOW_DIR)/reports/place_timing.rpt

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_place.def $(SDC_FILES) $(FLOW_COMMON) flow/clocks.tcl flow/cts.tcl,)
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sum
	$(LAYOUT_RUN) -log $(FLOW_DIR)/cts.log flow/cts.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@head -8 $(FLOW_DIR)/reports/cts.rpt

$(FLOW_DIR)/cts_repair.sum: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_cts.def $(SDC_FILES) $(FLOW_COMMON) flow/cts_repair.tcl,)
$(FLOW_DIR)/5_cts_repair.odb: $(FLOW_DIR)/cts_repair.sum
	$(LAYOUT_RUN) -log $(FLOW_DIR)/cts_repair.log flow/cts_repair.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/cts_repair.log; exit 1; }
	@cat $(FLOW_DIR)/reports/cts_repair.rpt

$(FLOW_DIR)/global_route.sum: $(FLOW_DIR)/5_cts_repair.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_cts_repair.def $(SDC_FILES) $(FLOW_COMMON) flow/clocks.tcl flow/global_route.tcl,)
$(FLOW_DIR)/6_global_route.odb: $(FLOW_DIR)/global_route.sum
	$(LAYOUT_RUN) -log $(FLOW_DIR)/global_route.log flow/global_route.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/global_route.log; exit 1; }
	@cat $(FLOW_DIR)/reports/global_route.rpt

# The routed and filled database is the layout's: final.odb and final.def
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/6_global_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_global_route.def $(SDC_FILES) $(FLOW_COMMON) flow/clocks.tcl flow/route.tcl flow/final_report.tcl,$(LAYOUT_DIR))
$(LAYOUT_DIR)/final.odb: $(FLOW_DIR)/route.sum
	$(LAYOUT_RUN) -log $(FLOW_DIR)/route.log flow/route.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	$(LAYOUT_RUN) -log $(FLOW_DIR)/final_report.log flow/final_report.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/final_report.log; exit 1; }
	@cat $(FLOW_DIR)/reports/final.rpt

# The cells' layouts are merged into the routed DEF by KLayout
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$(LAYOUT_DIR)/final.def -rd layout_gds=$@ \
	  > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/gds.log

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
layout: flow gds

# ---------------------------------------------------------------- checks
# The plan is checked on the netlist before the outline is frozen
$(FLOW_DIR)/plan.ok: $(NETLIST) $(FLOW_COMMON) flow/check_floorplan.tcl
	@mkdir -p $(FLOW_DIR)
	@rm -f $@
	$(LAYOUT_RUN) -log $(FLOW_DIR)/check_floorplan.log flow/check_floorplan.tcl > /dev/null \
	  || { grep -E '^(FAIL|ERROR|Error)' $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(FLOW_DIR)/check_floorplan.log
	@touch $@

check-floorplan: $(FLOW_DIR)/plan.ok

check-placed: $(FLOW_DIR)/3_place.odb
	$(LAYOUT_RUN) -log $(FLOW_DIR)/check_placed.log flow/check_placed.tcl > /dev/null \
	  || { grep -E '^(FAIL|ERROR|Error)' $(FLOW_DIR)/check_placed.log; exit 1; }
	@grep -E '^(PASS|OPEN)' $(FLOW_DIR)/check_placed.log

# ---------------------------------------------------------------- picture
picture: runs/placed.png
runs/placed.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# ---------------------------------------------------------------- equivalence
# The routed netlist against the RTL, and equiv-synth the synthesized one
equiv: $(LAYOUT_DIR)/final.odb
	$(EQUIV_CHECK) $(LAYOUT_DIR)/final.v layout

equiv-synth: $(SYNTH_DIR)/$(TOP).v
	$(EQUIV_CHECK) $(SYNTH_DIR)/$(TOP).v synth

# ---------------------------------------------------------------- scan
# Scan shift of the routed netlist through every chain
scan-sim: $(LAYOUT_DIR)/final.odb
	SIM_GATE_RUN='$(SIM_GATE_RUN)' python3 tb/scan_shift.py --netlist $(LAYOUT_DIR)/final.v \
	  --chains $(FLOW_DIR)/reports/scan_chains.rpt --work $(BUILD)/scan_sim

# ---------------------------------------------------------------- hand-off views
# Views for the chip, from the routed layout. Each timing model is written
# in a session of its own, with one corner loaded.
VIEWS_DIR := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_COMMON := $(FLOW_COMMON) flow/views_common.tcl
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
export VIEWS_DIR

$(VIEWS_DIR)/$(TOP).lef: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds $(VIEW_COMMON) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(LAYOUT_RUN) -log $(VIEWS_DIR)/logs/block.log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/logs/block.log; exit 1; }
	sha256sum $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds > $(VIEWS_DIR)/layout.sha256

$(VIEWS_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/final.odb $(SDC_FILES) $(VIEW_COMMON) flow/views_sdc.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_MODE=$* $(LAYOUT_RUN) -log $(VIEWS_DIR)/logs/sdc_$*.log flow/views_sdc.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }

# The func session of each corner also writes the corner's SPEF
$(VIEWS_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/final.odb $(SDC_FILES) $(VIEW_COMMON) flow/views_timing.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(LAYOUT_RUN) -log $(VIEWS_DIR)/logs/$*.log flow/views_timing.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1; }

views: THREADS := 4
views: $(VIEWS_DIR)/$(TOP).lef $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc) $(VIEW_MODELS)
	python3 flow/check_views.py $(VIEWS_DIR) --layout $(LAYOUT_DIR)

# ---------------------------------------------------------------- targets
# The specification's targets that sign-off does not measure, on the routed
# layout: each corner and mode in a session of its own, then the layout's
# own figures and the summary of all
TARGETS_DIR := $(BUILD)/targets
TARGET_SCENES := slow:func slow:shift typical:func typical:shift fast:func fast:shift

check-targets: THREADS := 4
check-targets: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/clock_*.sum $(TARGETS_DIR)/summary.rpt
	@for scene in $(TARGET_SCENES); do \
	  corner=$${scene%:*}; mode=$${scene#*:}; \
	  CORNER=$$corner MODE=$$mode TARGETS_DIR=$(TARGETS_DIR) timeout 300 $(LAYOUT_RUN) \
	    -log $(TARGETS_DIR)/clock_$${corner}_$$mode.log flow/clock_report.tcl > /dev/null; \
	done; \
	TARGETS_DIR=$(TARGETS_DIR) CLOCK_SCENES="$(TARGET_SCENES)" timeout 300 $(LAYOUT_RUN) \
	  -log $(TARGETS_DIR)/check_targets.log flow/check_targets.tcl > /dev/null; \
	status=$$?; \
	if [ -f $(TARGETS_DIR)/summary.rpt ]; then grep -E '^(PASS|FAIL|INFO)' $(TARGETS_DIR)/summary.rpt; \
	else grep -E '^FAIL' $(TARGETS_DIR)/check_targets.log || echo "FAIL targets: no summary, see $(TARGETS_DIR)/check_targets.log"; fi; \
	exit $$status

# The same checks on inputs made bad on purpose; each must fail
check-targets-bad: THREADS := 4
check-targets-bad: $(LAYOUT_DIR)/final.odb
	LAYOUT_RUN="$(LAYOUT_RUN)" TARGETS_DIR=$(TARGETS_DIR) sh tests/cases/targets/run_bad_inputs.sh

# The routed layout's signal wiring, for the README
picture-routed: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=runs/routed.png PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_ROUTED=1 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture_routed.log; exit 1; }

# ---------------------------------------------------------------- sign-off
SIGNOFF_CONFIG := signoff/dfs.toml

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/early

# Mutants and coverage need the bench only, so CI runs them beside it
bench-mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

check-routed: route
	python3 flow/check_routed.py $(FLOW_DIR) signoff/pending

four-state:
	sh tb/run_four_state.sh

# The whole sign-off on the routed layout, with the project's own checks.
# Every check runs, and the target fails at the end if any one failed.
# SIGNOFF_RECORD=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORD ?=
OWN_CHECKS := four-state check-routed scan-sim equiv check-targets views
signoff: layout
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/full || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi; \
	echo "PASS make signoff"

# ---------------------------------------------------------------- CI
# Steps run in order and the first failure ends the run. Each prints its
# verdict, its time and the verdict lines of its log.
CI_STEPS := model four-state bench-mutants synth check-floorplan place check-placed early route check-routed scan-sim equiv
CI_model := python3 model/check_model.py
CI_four-state := $(MAKE) --no-print-directory four-state
CI_bench-mutants := $(MAKE) --no-print-directory bench-mutants
CI_route := $(MAKE) --no-print-directory route
CI_check-routed := $(MAKE) --no-print-directory check-routed
CI_scan-sim := $(MAKE) --no-print-directory scan-sim
CI_equiv := $(MAKE) --no-print-directory equiv
CI_synth := $(MAKE) --no-print-directory synth
CI_check-floorplan := $(MAKE) --no-print-directory check-floorplan
CI_place := $(MAKE) --no-print-directory place
CI_check-placed := $(MAKE) --no-print-directory check-placed
CI_early := $(MAKE) --no-print-directory early

ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; \
	$(foreach step,$(CI_STEPS),\
	if [ $$failed -eq 0 ]; then \
	  start=$$(date +%s); \
	  if $(CI_$(step)) > $(BUILD)/ci/$(step).log 2>&1; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$verdict $(step) ($$(($$(date +%s) - start)) s)"; \
	  grep -E '^(SIGNOFF|FAIL|OPEN|setup WNS)' $(BUILD)/ci/$(step).log | sed 's/^/    /'; \
	  if [ $$verdict = FAIL ]; then tail -15 $(BUILD)/ci/$(step).log | sed 's/^/    | /'; fi; \
	fi; ) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------
clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sum $(FLOW_DIR)/plan.ok $(LAYOUT_DIR)

FORCE:
