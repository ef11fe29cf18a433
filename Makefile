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

.PHONY: kit measure-capacitance check-kit-bad eco-synth eco eco-gds eco-layout check-banned check-frozen check-frozen-bad check-replace-cases check-eco-routed eco-check-targets eco-scan-sim eco-equiv eco-views signoff-eco
.PHONY: check-model all flow synth floorplan scan place cts route gds layout picture check-floorplan check-placed ci bench early bench-mutants check-routed four-state signoff check-targets check-targets-bad views scan-sim equiv equiv-synth picture-routed clean-flow FORCE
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

# Detailed routing and fill, into $(ROUTED_DIR)
ROUTED_DIR := $(FLOW_DIR)/routed
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/6_global_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_global_route.def $(SDC_FILES) $(FLOW_COMMON) flow/clocks.tcl flow/route.tcl,$(ROUTED_DIR))
$(ROUTED_DIR)/final.odb: $(FLOW_DIR)/route.sum
	LAYOUT_DIR=$(ROUTED_DIR) $(LAYOUT_RUN) -log $(FLOW_DIR)/route.log flow/route.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/route.log; exit 1; }

# Routed repair: the scan chain ends' clocks balanced, then the ECO's repair
# and route stages on the routed database, on the original kit, mend the
# last setup and hold misses that detailed routing left. Its database is the
# layout's: final.odb and final.def.
FIX_DIR := $(FLOW_DIR)/fix
FIX_RUN = FLOW_DIR=$(FIX_DIR) LAYOUT_DIR=$(LAYOUT_DIR) $(LAYOUT_RUN)
$(FIX_DIR)/fix.sum: $(ROUTED_DIR)/final.odb FORCE
	$(call stamp,$(ROUTED_DIR)/final.def $(SDC_FILES) $(FLOW_COMMON) flow/clocks.tcl eco/common.tcl eco/settings.tcl \
	  flow/balance_ports.tcl eco/repair.tcl eco/changed_cells.py eco/route.tcl flow/final_report.tcl,$(LAYOUT_DIR))
$(LAYOUT_DIR)/final.odb: $(FIX_DIR)/fix.sum
	@mkdir -p $(FIX_DIR)/reports
	cp $(ROUTED_DIR)/final.odb $(FIX_DIR)/1_replace.odb
	cp $(ROUTED_DIR)/final.def $(FIX_DIR)/0_start.def
	$(FIX_RUN) -log $(FIX_DIR)/balance.log flow/balance_ports.tcl > /dev/null \
	  || { tail -20 $(FIX_DIR)/balance.log; exit 1; }
	@cat $(FIX_DIR)/reports/balance.rpt
	$(FIX_RUN) -log $(FIX_DIR)/repair.log eco/repair.tcl > /dev/null \
	  || { tail -20 $(FIX_DIR)/repair.log; exit 1; }
	@cat $(FIX_DIR)/reports/repair.rpt | head -12
	python3 eco/changed_cells.py $(FIX_DIR)/0_start.def $(FIX_DIR)/2_repair.def --output $(FIX_DIR)/reports/changed_cells.txt
	$(FIX_RUN) -log $(FIX_DIR)/route.log eco/route.tcl > /dev/null \
	  || { tail -20 $(FIX_DIR)/route.log; exit 1; }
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

# The ECO build's views, by the same rules: its layout, the updated kit's
# Liberty and extraction rules
ECO_VIEWS_DIR := $(BUILD)/eco_views
eco-views: eco-layout
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) PLATFORM_DIR=$(KIT_DIR) \
	  -o $(ECO_LAYOUT_DIR)/final.odb -o $(ECO_LAYOUT_DIR)/final.gds

# ---------------------------------------------------------------- targets
# The specification's targets that sign-off does not measure, on the routed
# layout: each corner and mode in a session of its own, then the layout's
# own figures and the summary of all
TARGETS_DIR := $(BUILD)/targets
TARGET_SCENES := slow:func slow:shift typical:func typical:shift fast:func fast:shift

# $(1) the routed database, $(2) the folder of the reports, $(3) the kit,
# $(4) the build's name in pending keys (none for dfs)
define check_targets
	@mkdir -p $(2)
	@rm -f $(2)/clock_*.sum $(2)/summary.rpt
	@for scene in $(TARGET_SCENES); do \
	  corner=$${scene%:*}; mode=$${scene#*:}; \
	  PLATFORM_DIR=$(3) LAYOUT_DB=$(1) CORNER=$$corner MODE=$$mode TARGETS_DIR=$(2) TARGETS_BUILD=$(4) timeout 300 $(LAYOUT_RUN) \
	    -log $(2)/clock_$${corner}_$$mode.log flow/clock_report.tcl > /dev/null; \
	done; \
	PLATFORM_DIR=$(3) LAYOUT_DB=$(1) TARGETS_DIR=$(2) CLOCK_SCENES="$(TARGET_SCENES)" timeout 300 $(LAYOUT_RUN) \
	  -log $(2)/check_targets.log flow/check_targets.tcl > /dev/null; \
	status=$$?; \
	if [ -f $(2)/summary.rpt ]; then grep -E '^(PASS|FAIL|OPEN|INFO)' $(2)/summary.rpt; \
	else grep -E '^FAIL' $(2)/check_targets.log || echo "FAIL targets: no summary, see $(2)/check_targets.log"; fi; \
	exit $$status
endef

check-targets: THREADS := 4
check-targets: $(LAYOUT_DIR)/final.odb
	$(call check_targets,$(LAYOUT_DIR)/final.odb,$(TARGETS_DIR),$(PLATFORM_DIR))

# The same checks on inputs made bad on purpose; each must fail
check-targets-bad: THREADS := 4
check-targets-bad: $(LAYOUT_DIR)/final.odb
	LAYOUT_RUN="$(LAYOUT_RUN)" TARGETS_DIR=$(TARGETS_DIR) sh tests/cases/targets/run_bad_inputs.sh

# The routed layout's signal wiring, for the README
picture-routed: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=runs/routed.png PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_ROUTED=1 \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture_routed.log; exit 1; }

# ---------------------------------------------------------------- kit update
# The updated kit is a platform folder written by script from the installed
# one. Its path is absolute, since the GDS merge reads LEF paths from the
# DEF's folder.
KIT_DIR := $(abspath $(BUILD))/kit

$(BUILD)/kit.sum: FORCE
	$(call stamp,eco/update_kit.py,$(PLATFORM_DIR))
$(KIT_DIR)/banned_cells.txt: $(BUILD)/kit.sum
	python3 eco/update_kit.py --platform $(PLATFORM_DIR) --out $(KIT_DIR) > $(BUILD)/kit.log 2>&1 \
	  || { tail -5 $(BUILD)/kit.log; exit 1; }
	@grep -E '^(lef|rules|layer rc|ban list)' $(BUILD)/kit.log

kit: $(KIT_DIR)/banned_cells.txt

# Net capacitance on the updated rules over the original, by layer, on the
# frozen routed layout and on a set of test wires
CAPACITANCE_DIR := $(BUILD)/capacitance
measure-capacitance: THREADS := 4
measure-capacitance: $(LAYOUT_DIR)/final.odb $(KIT_DIR)/banned_cells.txt
	@mkdir -p $(CAPACITANCE_DIR)
	@for set in lines design; do \
	  CAPACITANCE_SET=$$set CAPACITANCE_DIR=$(CAPACITANCE_DIR) FLOW_DIR=$(CAPACITANCE_DIR) \
	  OLD_RULES=$(PLATFORM_DIR)/rcx_patterns.rules NEW_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  $(LAYOUT_RUN) -log $(CAPACITANCE_DIR)/$$set.log eco/measure_capacitance.tcl > /dev/null \
	    || { grep '^FAIL' $(CAPACITANCE_DIR)/$$set.log || tail -20 $(CAPACITANCE_DIR)/$$set.log; exit 1; }; \
	  cat $(CAPACITANCE_DIR)/$$set.rpt; \
	done


# ---------------------------------------------------------------- ECO
# The frozen routed database taken onto the updated kit. Each stage is one
# script on the database of the stage before, under $(ECO_DIR); the frozen
# build's scripts and database stay as they are.
ECO_DIR := $(BUILD)/eco
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_COMMON := $(FLOW_COMMON) flow/clocks.tcl eco/common.tcl eco/settings.tcl $(BUILD)/kit.sum
ECO_RUN = PLATFORM_DIR=$(KIT_DIR) FLOW_DIR=$(ECO_DIR) LAYOUT_DIR=$(ECO_LAYOUT_DIR) FROZEN_DB=$(LAYOUT_DIR)/final.odb \
	$(LAYOUT_RUN)

$(ECO_DIR)/start.sum: $(LAYOUT_DIR)/final.odb $(KIT_DIR)/banned_cells.txt FORCE
	$(call stamp,$(LAYOUT_DIR)/final.def $(SDC_FILES) $(ECO_COMMON) eco/start.tcl,)
$(ECO_DIR)/0_start.odb: $(ECO_DIR)/start.sum
	$(ECO_RUN) -log $(ECO_DIR)/start.log eco/start.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/start.log; exit 1; }
	@cat $(ECO_DIR)/reports/start.rpt

$(ECO_DIR)/replace.sum: $(ECO_DIR)/0_start.odb FORCE
	$(call stamp,$(ECO_DIR)/0_start.def $(ECO_COMMON) eco/replacements.py eco/replace.tcl,)
$(ECO_DIR)/1_replace.odb: $(ECO_DIR)/replace.sum
	python3 eco/replacements.py --banned $(KIT_DIR)/banned_cells.txt --out $(ECO_DIR)/replacements.tcl \
	  > $(ECO_DIR)/replacements.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/replacements.log; exit 1; }
	$(ECO_RUN) -log $(ECO_DIR)/replace.log eco/replace.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/replace.log; exit 1; }
	@cat $(ECO_DIR)/reports/replace.rpt

$(ECO_DIR)/repair.sum: $(ECO_DIR)/1_replace.odb FORCE
	$(call stamp,$(ECO_DIR)/1_replace.def $(SDC_FILES) $(ECO_COMMON) eco/repair.tcl,)
$(ECO_DIR)/2_repair.odb: $(ECO_DIR)/repair.sum
	$(ECO_RUN) -log $(ECO_DIR)/repair.log eco/repair.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/repair.log; exit 1; }
	@cat $(ECO_DIR)/reports/repair.rpt

# The nets of the cells that the ECO changed are routed again
$(ECO_DIR)/route.sum: $(ECO_DIR)/2_repair.odb FORCE
	$(call stamp,$(ECO_DIR)/2_repair.def $(SDC_FILES) $(ECO_COMMON) eco/changed_cells.py eco/route.tcl flow/final_report.tcl,)
# $(1) the stage folder, $(2) the layout command with its environment
define eco_route
	python3 eco/changed_cells.py $(1)/0_start.def $(1)/2_repair.def --output $(1)/reports/changed_cells.txt
	$(2) -log $(1)/route.log eco/route.tcl > /dev/null \
	  || { tail -20 $(1)/route.log; exit 1; }
	$(2) -log $(1)/final_report.log flow/final_report.tcl > /dev/null \
	  || { tail -20 $(1)/final_report.log; exit 1; }
	@head -12 $(1)/reports/final.rpt
endef

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_DIR)/route.sum
	$(call eco_route,$(ECO_DIR),$(ECO_RUN))

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.odb flow/gds.py
	PLATFORM_DIR=$(KIT_DIR) klayout -zz -r flow/gds.py -rd layout_def=$(ECO_LAYOUT_DIR)/final.def -rd layout_gds=$@ \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@tail -3 $(ECO_DIR)/gds.log | cut -c 1-200

# The RTL synthesized on the updated kit, by the frozen build's rule: the
# netlist that the ECO's sign-off compares the ECO layout with, since the
# frozen netlist holds cells that the updated kit bans
ECO_SYNTH_DIR := $(ECO_DIR)/synth
eco-synth: $(KIT_DIR)/banned_cells.txt
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) PLATFORM_DIR=$(KIT_DIR)

eco: $(ECO_LAYOUT_DIR)/final.odb
eco-gds: $(ECO_LAYOUT_DIR)/final.gds
eco-layout: eco eco-gds

# ---------------------------------------------------------------- ECO checks
check-eco-routed: eco
	python3 flow/check_routed.py $(ECO_DIR) signoff/pending --eco

# The update script and the banned-cell scan on inputs made bad on purpose,
# and the scan on the ECO layout
check-kit-bad: $(ECO_LAYOUT_DIR)/final.odb
	sh tests/cases/eco/kit_bad_inputs.sh $(BUILD)/kit_cases

# No banned cell in the ECO's netlist and DEF
check-banned: $(ECO_LAYOUT_DIR)/final.odb
	python3 eco/check_banned.py --ban-list $(KIT_DIR)/banned_cells.txt $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.def

# Outline, macros, pins and power grid of the ECO as the frozen layout's,
# then the same comparison on copies with a macro, a pin or a strap moved
check-frozen: $(ECO_LAYOUT_DIR)/final.odb
	python3 flow/floorplan_record.py compare $(LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def

check-frozen-bad: $(ECO_LAYOUT_DIR)/final.odb
	sh tests/cases/eco/frozen_bad_inputs.sh $(LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def $(BUILD)/frozen_cases

# The replacement stage on a copy of the frozen database with more banned
# cells planted in it, of kinds that the frozen database lacks: the planted
# copy must show them, the stage must leave none, and a banned cell without
# a replacement must stop it
ECO_CASES_DIR := $(BUILD)/eco_cases
check-replace-cases: THREADS := 4
check-replace-cases: $(LAYOUT_DIR)/final.odb $(KIT_DIR)/banned_cells.txt
	@mkdir -p $(ECO_CASES_DIR)
	python3 eco/replacements.py --banned $(KIT_DIR)/banned_cells.txt --out $(ECO_CASES_DIR)/replacements.tcl \
	  > $(ECO_CASES_DIR)/replacements.txt
	@export PLATFORM_DIR=$(KIT_DIR) FLOW_DIR=$(ECO_CASES_DIR); \
	$(LAYOUT_RUN) -log $(ECO_CASES_DIR)/plant.log tests/cases/eco/plant_banned.tcl > /dev/null || exit 1; \
	CHECK_DB=$(ECO_CASES_DIR)/0_start.odb $(LAYOUT_RUN) tests/cases/eco/count_banned.tcl > $(ECO_CASES_DIR)/count_planted.log \
	  && { echo "FAIL replace cases: no banned instance found in the planted database"; exit 1; }; \
	grep '^FAIL' $(ECO_CASES_DIR)/count_planted.log; \
	$(LAYOUT_RUN) -log $(ECO_CASES_DIR)/replace.log eco/replace.tcl > /dev/null \
	  || { grep -E '^(FAIL|Error)' $(ECO_CASES_DIR)/replace.log; exit 1; }; \
	$(LAYOUT_RUN) tests/cases/eco/count_banned.tcl > $(ECO_CASES_DIR)/count_replaced.log \
	  || { grep '^FAIL' $(ECO_CASES_DIR)/count_replaced.log; exit 1; }; \
	grep '^PASS' $(ECO_CASES_DIR)/count_replaced.log; \
	export FLOW_DIR=$(ECO_CASES_DIR)/unmapped REPLACEMENTS=$(ECO_CASES_DIR)/replacements.tcl; \
	PLANT_CASE=unmapped $(LAYOUT_RUN) -log $(ECO_CASES_DIR)/plant_unmapped.log tests/cases/eco/plant_banned.tcl > /dev/null || exit 1; \
	$(LAYOUT_RUN) -log $(ECO_CASES_DIR)/replace_unmapped.log eco/replace.tcl > /dev/null \
	  && { echo "FAIL replace cases: a banned cell without a replacement went through"; exit 1; }; \
	grep '^FAIL replace' $(ECO_CASES_DIR)/replace_unmapped.log || exit 1; \
	echo "PASS replace cases: planted cells found and replaced, an unmapped one stopped the stage"

eco-check-targets: THREADS := 4
eco-check-targets: $(ECO_LAYOUT_DIR)/final.odb
	$(call check_targets,$(ECO_LAYOUT_DIR)/final.odb,$(BUILD)/eco_targets,$(KIT_DIR),eco)

# The chains are the frozen layout's, which the ECO keeps
eco-scan-sim: $(ECO_LAYOUT_DIR)/final.odb
	PLATFORM_DIR=$(KIT_DIR) SIM_GATE_RUN='$(SIM_GATE_RUN)' python3 tb/scan_shift.py --netlist $(ECO_LAYOUT_DIR)/final.v \
	  --chains $(FLOW_DIR)/reports/scan_chains.rpt --work $(BUILD)/eco_scan_sim

eco-equiv: $(ECO_LAYOUT_DIR)/final.odb
	PLATFORM_DIR=$(KIT_DIR) $(EQUIV_CHECK) $(ECO_LAYOUT_DIR)/final.v eco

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

check-model:
	python3 model/check_model.py

# The whole sign-off of both builds, with the project's own checks: the
# layout on the original kit and the kit ECO on the updated kit. Every check
# runs, and the target fails at the end if any one failed.
# SIGNOFF_RECORD=--record renews runs/signoff.csv, and SIGNOFF_RELEASE=1
# runs the sign-offs with the release bars, where no item may stay open (a
# release run cannot record). SIGNOFF_BUILDS picks the builds whose sign-off
# runs; both builds are still built and their own checks run. The sign-offs
# run one after the other, or side by side with SIGNOFF_SIDE_BY_SIDE=1. One
# sign-off takes about 13 GB at its peak, and three together ran out of
# memory on a 47 GB machine.
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORD ?=
SIGNOFF_SIDE_BY_SIDE ?= 0
SIGNOFF_RELEASE ?= 0
SIGNOFF_OPTIONS = $(SIGNOFF_RECORD) $(if $(filter 1,$(SIGNOFF_RELEASE)),--release)
ECO_SIGNOFF_CONFIG := signoff/dfs_eco.toml
OWN_CHECKS := check-model four-state check-floorplan check-placed check-routed scan-sim equiv check-targets views
ECO_OWN_CHECKS := check-eco-routed check-kit-bad check-banned check-frozen check-frozen-bad check-replace-cases eco-check-targets eco-scan-sim eco-equiv eco-views
SIGNOFF_FROZEN = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/full
SIGNOFF_ECO = signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/eco

SIGNOFF_BUILDS ?= frozen eco
SIGNOFF_RUN_frozen = $(SIGNOFF_FROZEN)
SIGNOFF_RUN_eco = $(SIGNOFF_ECO)

signoff: layout eco-layout eco-synth
	@failed=""; \
	for check in $(OWN_CHECKS) $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	set -- $(SIGNOFF_BUILDS); \
	while [ $$# -gt 0 ]; do \
	  first=$$1; shift; second=""; \
	  if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ] && [ $$# -gt 0 ]; then second=$$1; shift; fi; \
	  for build in $$first $$second; do \
	    case $$build in \
	      frozen|eco) ;; \
	      *) echo "FAIL make signoff: no build $$build"; exit 1 ;; \
	    esac; \
	  done; \
	  pids=""; \
	  for build in $$first $$second; do \
	    case $$build in \
	      frozen) $(SIGNOFF_RUN_frozen) > $(BUILD)/signoff/frozen.log 2>&1 & ;; \
	      eco) $(SIGNOFF_RUN_eco) > $(BUILD)/signoff/eco.log 2>&1 & ;; \
	    esac; \
	    pids="$$pids $$build:$$!"; \
	  done; \
	  for entry in $$pids; do \
	    wait $${entry#*:} || failed="$$failed $${entry%%:*}-sign-off"; \
	    cat $(BUILD)/signoff/$${entry%%:*}.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff:$$failed"; exit 1; fi; \
	echo "PASS make signoff"

# The ECO build alone, with its own checks
signoff-eco: eco-layout eco-synth
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF_ECO) || failed="$$failed eco-sign-off"; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff-eco:$$failed"; exit 1; fi; \
	echo "PASS make signoff-eco"

# ---------------------------------------------------------------- CI
# Steps run in order and the first failure ends the run. Each prints its
# verdict, its time and the verdict lines of its log.
CI_STEPS := model kit four-state bench-mutants synth check-floorplan place check-placed early route check-routed scan-sim equiv \
	eco check-eco-routed check-banned check-kit-bad check-frozen check-frozen-bad check-replace-cases eco-equiv
CI_model := python3 model/check_model.py
$(foreach step,$(filter-out model,$(CI_STEPS)),$(eval CI_$(step) := $$(MAKE) --no-print-directory $(step)))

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
