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

.PHONY: kit measure-capacitance check-kit-bad eco eco-gds eco-layout check-banned check-frozen check-frozen-bad check-replace-cases check-eco-routed eco-check-targets eco-scan-sim eco-equiv eco-views signoff-eco
.PHONY: mlo-sources mlo-synth mlo-check-model mlo-four-state mlo-patch mlo mlo-gds mlo-layout check-mlo-routed mlo-check-banned mlo-check-frozen
.PHONY: spare spare-gds spare-layout check-spare-routed check-spares check-spares-bad spare-check-banned spare-check-frozen
.PHONY: spare-check-targets spare-scan-sim spare-equiv spare-equiv-check spare-views signoff-spare
.PHONY: check-release-1-1 check-release-1-1-bad layout-gds-all
.PHONY: metal-layer-changes metal-sources metal-check-model metal-four-state metal-bench metal metal-gds metal-layout metal-synth
.PHONY: check-metal-routed metal-check-banned metal-check-frozen metal-check-targets metal-scan-sim metal-equiv metal-equiv-check metal-views signoff-metal
.PHONY: mlo-check-targets mlo-scan-sim mlo-equiv mlo-equiv-check mlo-views mlo-bench spare-bench bench-chain-start mlo-bench-wait spare-bench-wait metal-bench-wait signoff-mlo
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

# $(1) the routed database, $(2) the folder of the reports, $(3) the kit
define check_targets
	@mkdir -p $(2)
	@rm -f $(2)/clock_*.sum $(2)/summary.rpt
	@for scene in $(TARGET_SCENES); do \
	  corner=$${scene%:*}; mode=$${scene#*:}; \
	  PLATFORM_DIR=$(3) LAYOUT_DB=$(1) CORNER=$$corner MODE=$$mode TARGETS_DIR=$(2) timeout 300 $(LAYOUT_RUN) \
	    -log $(2)/clock_$${corner}_$$mode.log flow/clock_report.tcl > /dev/null; \
	done; \
	PLATFORM_DIR=$(3) LAYOUT_DB=$(1) TARGETS_DIR=$(2) CLOCK_SCENES="$(TARGET_SCENES)" timeout 300 $(LAYOUT_RUN) \
	  -log $(2)/check_targets.log flow/check_targets.tcl > /dev/null; \
	status=$$?; \
	if [ -f $(2)/summary.rpt ]; then grep -E '^(PASS|FAIL|INFO)' $(2)/summary.rpt; \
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

# The update script and the banned-cell scan on inputs made bad on purpose
check-kit-bad: $(LAYOUT_DIR)/final.odb
	sh tests/cases/eco/kit_bad_inputs.sh $(BUILD)/kit_cases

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

eco: $(ECO_LAYOUT_DIR)/final.odb
eco-gds: $(ECO_LAYOUT_DIR)/final.gds
eco-layout: eco eco-gds

# ---------------------------------------------------------------- ECO checks
check-eco-routed: eco
	python3 flow/check_routed.py $(ECO_DIR) signoff/pending --eco

# No banned cell in the ECO's netlist and DEF
check-banned: $(ECO_LAYOUT_DIR)/final.odb
	python3 eco/check_banned.py --ban-list $(KIT_DIR)/banned_cells.txt $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.def

# Outline, macros, pins and power grid of the ECO as the frozen layout's,
# then the same comparison on copies with a macro, a pin or a strap moved
check-frozen: $(ECO_LAYOUT_DIR)/final.odb
	python3 flow/floorplan_record.py compare $(LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def

check-frozen-bad: $(ECO_LAYOUT_DIR)/final.odb
	sh tests/cases/eco/frozen_bad_inputs.sh $(LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def $(BUILD)/frozen_cases

# The replacement stage on a copy of the frozen database with banned cells
# planted in it, since the frozen database has none: the planted copy must
# show them, the stage must leave none, and a banned cell without a
# replacement must stop it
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
	$(call check_targets,$(ECO_LAYOUT_DIR)/final.odb,$(BUILD)/eco_targets,$(KIT_DIR))

# The chains are the frozen layout's, which the ECO keeps
eco-scan-sim: $(ECO_LAYOUT_DIR)/final.odb
	PLATFORM_DIR=$(KIT_DIR) SIM_GATE_RUN='$(SIM_GATE_RUN)' python3 tb/scan_shift.py --netlist $(ECO_LAYOUT_DIR)/final.v \
	  --chains $(FLOW_DIR)/reports/scan_chains.rpt --work $(BUILD)/eco_scan_sim

eco-equiv: $(ECO_LAYOUT_DIR)/final.odb
	PLATFORM_DIR=$(KIT_DIR) $(EQUIV_CHECK) $(ECO_LAYOUT_DIR)/final.v eco

# ---------------------------------------------------------------- second channel
# Release 1.1 adds a second channel range to the confirmer, as a functional
# ECO on the kit-ECO database. Its RTL, model and bench are the frozen
# files with the patches of eco/mlo applied, in a copy under build/mlo.
MLO_DIR := $(BUILD)/mlo
MLO_SOURCES := $(MLO_DIR)/src
MLO_PATCHES := $(wildcard eco/mlo/rtl.patch eco/mlo/model.patch eco/mlo/tb.patch)
MLO_BENCH_RUNS ?=
MLO_RTL_FILES := $(patsubst rtl/%,$(MLO_SOURCES)/rtl/%,$(RTL_FILES))

$(MLO_DIR)/sources.sum: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/*.sh tb/*.py tb/macros/*) $(wildcard model/*.py) $(MLO_PATCHES) design.json eco/mlo/design_file.py,$(MLO_PATCHES) $(MLO_BENCH_RUNS))

$(MLO_DIR)/design.json: $(MLO_DIR)/sources.sum
	rm -rf $(MLO_SOURCES)
	mkdir -p $(MLO_SOURCES)
	cp -R rtl tb model $(MLO_SOURCES)/
	for patch in $(MLO_PATCHES); do \
	  patch -d $(MLO_SOURCES) -p1 --quiet --forward --no-backup-if-mismatch < $$patch \
	    || { echo "FAIL mlo sources: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/mlo/design_file.py design.json $@ --sources $(MLO_SOURCES) --runs "$(MLO_BENCH_RUNS)"

mlo-sources: $(MLO_DIR)/design.json

mlo-check-model: mlo-sources
	python3 $(MLO_SOURCES)/model/check_model.py

mlo-four-state: mlo-sources
	DFS_RTL="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MLO_DIR)/design.json)" \
	  sh tb/run_four_state.sh

# The register block's side of the patch, synthesized alone on the updated kit
MLO_GLUE_DIR := $(MLO_DIR)/glue
$(MLO_GLUE_DIR)/inputs.sum: $(MLO_DIR)/design.json FORCE
	$(call stamp,$(MLO_SOURCES)/rtl/dfs_pkg.sv eco/mlo/glue.sv eco/mlo/glue.sdc $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(KIT_DIR))
$(MLO_GLUE_DIR)/mlo_glue.v: SYNTH_DIR := $(MLO_GLUE_DIR)
$(MLO_GLUE_DIR)/mlo_glue.v: $(MLO_GLUE_DIR)/inputs.sum $(KIT_DIR)/banned_cells.txt
	SYNTH_TOP=mlo_glue SYNTH_OUT=$(MLO_GLUE_DIR) SYNTH_SOURCES="$(MLO_SOURCES)/rtl/dfs_pkg.sv eco/mlo/glue.sv" \
	SYNTH_SDC=eco/mlo/glue.sdc SYNTH_MACROS= PLATFORM_DIR=$(KIT_DIR) $(SYNTH_RUN) > $(MLO_GLUE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(MLO_GLUE_DIR)/synth.log; exit 1; }

# The patched RTL synthesized whole on the updated kit, by the frozen
# build's rule: the netlist that sign-off compares the ECO with, and the
# register names that the ECO uses
MLO_SYNTH_DIR := $(MLO_DIR)/synth
mlo-synth: mlo-sources $(KIT_DIR)/banned_cells.txt
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(MLO_SYNTH_DIR) RTL_FILES="$(MLO_RTL_FILES)" PLATFORM_DIR=$(KIT_DIR)

# The second channel's ECO on the kit-ECO database. The start stage is the
# kit ECO's, on that database. The patch stage is the second channel's own.
# Its database is routed by the kit ECO's route stage, then repaired by its
# own repair stage, which leaves the kit ECO's cells as they are, and routed
# again, in build/mlo/fix with the first layout as the start: repair before
# routing would see the new nets without wires.
MLO_LAYOUT_DIR := $(MLO_DIR)/layout
MLO_FIRST_DIR := $(MLO_DIR)/first
MLO_FIX_DIR := $(MLO_DIR)/fix
MLO_RUN = PLATFORM_DIR=$(KIT_DIR) FLOW_DIR=$(MLO_DIR) LAYOUT_DIR=$(MLO_FIRST_DIR) FROZEN_DB=$(ECO_LAYOUT_DIR)/final.odb \
	$(LAYOUT_RUN)
MLO_FIX_RUN = PLATFORM_DIR=$(KIT_DIR) FLOW_DIR=$(MLO_FIX_DIR) LAYOUT_DIR=$(MLO_LAYOUT_DIR) MLO_START_CELLS=$(MLO_DIR)/start_cells.txt \
	$(LAYOUT_RUN)
MLO_CELL_LEFS = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(MACROS:%=$(KIT_DIR)/lef/%.lef)

$(MLO_DIR)/start.sum: $(ECO_LAYOUT_DIR)/final.odb FORCE
	$(call stamp,$(ECO_LAYOUT_DIR)/final.def $(SDC_FILES) $(ECO_COMMON) eco/start.tcl,)
$(MLO_DIR)/0_start.odb: $(MLO_DIR)/start.sum
	$(MLO_RUN) -log $(MLO_DIR)/start.log eco/start.tcl > /dev/null \
	  || { tail -20 $(MLO_DIR)/start.log; exit 1; }
	@cat $(MLO_DIR)/reports/start.rpt

$(MLO_DIR)/patch.sum: $(MLO_DIR)/0_start.odb $(MLO_GLUE_DIR)/mlo_glue.v FORCE
	$(call stamp,$(MLO_DIR)/0_start.def $(ECO_LAYOUT_DIR)/final.v $(MLO_GLUE_DIR)/mlo_glue.v $(FLOW_DIR)/reports/scan_chains.rpt $(ECO_COMMON) eco/mlo/patch_netlist.py eco/mlo/patch.tcl,)
$(MLO_DIR)/2_repair.odb: $(MLO_DIR)/patch.sum
	@mkdir -p $(MLO_DIR)/reports
	@rm -f $(MLO_DIR)/reports/patch.rpt
	python3 eco/mlo/patch_netlist.py --netlist $(ECO_LAYOUT_DIR)/final.v --def $(MLO_DIR)/0_start.def \
	  --lef $(MLO_CELL_LEFS) --lib $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*) \
	  --glue $(MLO_GLUE_DIR)/mlo_glue.v --chains $(FLOW_DIR)/reports/scan_chains.rpt \
	  --out $(MLO_DIR)/patch_cells.tcl --chains-out $(MLO_DIR)/reports/scan_chains.rpt --report $(MLO_DIR)/reports/patch.rpt \
	  --start-cells $(MLO_DIR)/start_cells.txt
	$(MLO_RUN) -log $(MLO_DIR)/patch.log eco/mlo/patch.tcl > /dev/null \
	  || { tail -20 $(MLO_DIR)/patch.log; exit 1; }

# First layout: the patch routed
$(MLO_DIR)/route.sum: $(MLO_DIR)/2_repair.odb FORCE
	$(call stamp,$(MLO_DIR)/2_repair.def $(SDC_FILES) $(ECO_COMMON) eco/changed_cells.py eco/route.tcl flow/final_report.tcl,)
$(MLO_FIRST_DIR)/final.odb: $(MLO_DIR)/route.sum
	$(call eco_route,$(MLO_DIR),$(MLO_RUN))

# Second round: repair on the routed and extracted first round, then route
$(MLO_FIX_DIR)/start.sum: $(MLO_FIRST_DIR)/final.odb FORCE
	$(call stamp,$(MLO_FIRST_DIR)/final.def,)
$(MLO_FIX_DIR)/1_replace.odb: $(MLO_FIX_DIR)/start.sum
	@mkdir -p $(MLO_FIX_DIR)/reports
	cp $(MLO_FIRST_DIR)/final.def $(MLO_FIX_DIR)/0_start.def
	cp $(MLO_FIRST_DIR)/final.def $(MLO_FIX_DIR)/1_replace.def
	cp $(MLO_FIRST_DIR)/final.odb $@

$(MLO_FIX_DIR)/repair.sum: $(MLO_FIX_DIR)/1_replace.odb FORCE
	$(call stamp,$(MLO_FIX_DIR)/1_replace.def $(MLO_DIR)/start_cells.txt $(SDC_FILES) $(ECO_COMMON) eco/mlo/repair.tcl,)
$(MLO_FIX_DIR)/2_repair.odb: $(MLO_FIX_DIR)/repair.sum
	$(MLO_FIX_RUN) -log $(MLO_FIX_DIR)/repair.log eco/mlo/repair.tcl > /dev/null \
	  || { tail -20 $(MLO_FIX_DIR)/repair.log; exit 1; }

$(MLO_FIX_DIR)/route.sum: $(MLO_FIX_DIR)/2_repair.odb FORCE
	$(call stamp,$(MLO_FIX_DIR)/2_repair.def $(SDC_FILES) $(ECO_COMMON) eco/changed_cells.py eco/route.tcl flow/final_report.tcl,$(MLO_LAYOUT_DIR))
$(MLO_LAYOUT_DIR)/final.odb: $(MLO_FIX_DIR)/route.sum
	$(call eco_route,$(MLO_FIX_DIR),$(MLO_FIX_RUN))

$(MLO_LAYOUT_DIR)/final.gds: $(MLO_LAYOUT_DIR)/final.odb flow/gds.py
	PLATFORM_DIR=$(KIT_DIR) klayout -zz -r flow/gds.py -rd layout_def=$(MLO_LAYOUT_DIR)/final.def -rd layout_gds=$@ \
	  > $(MLO_DIR)/gds.log 2>&1 || { tail -20 $(MLO_DIR)/gds.log; exit 1; }
	@tail -3 $(MLO_DIR)/gds.log | cut -c 1-200

mlo-patch: $(MLO_DIR)/2_repair.odb
mlo: $(MLO_LAYOUT_DIR)/final.odb
mlo-gds: $(MLO_LAYOUT_DIR)/final.gds
mlo-layout: mlo mlo-gds

# ---------------------------------------------------------------- second channel checks
# The same checks as the kit ECO's, on the second channel's build: its chain
# lists are the patch's, and its RTL the patched copy
check-mlo-routed: mlo
	python3 flow/check_routed.py $(MLO_FIX_DIR) signoff/pending --eco mlo

mlo-check-banned: mlo
	python3 eco/check_banned.py --ban-list $(KIT_DIR)/banned_cells.txt $(MLO_LAYOUT_DIR)/final.v $(MLO_LAYOUT_DIR)/final.def

mlo-check-frozen: mlo
	python3 flow/floorplan_record.py compare $(LAYOUT_DIR)/final.def $(MLO_LAYOUT_DIR)/final.def

mlo-check-targets: THREADS := 4
mlo-check-targets: mlo
	$(call check_targets,$(MLO_LAYOUT_DIR)/final.odb,$(BUILD)/mlo_targets,$(KIT_DIR))

mlo-scan-sim: mlo
	PLATFORM_DIR=$(KIT_DIR) SIM_GATE_RUN='$(SIM_GATE_RUN)' python3 tb/scan_shift.py --netlist $(MLO_LAYOUT_DIR)/final.v \
	  --chains $(MLO_DIR)/reports/scan_chains.rpt --work $(BUILD)/mlo_scan_sim

# The check runs in a make of its own, so that the patched sources reach
# it alone and not the rules that build the layouts
mlo-equiv: mlo mlo-synth
	$(MAKE) --no-print-directory mlo-equiv-check RTL_FILES="$(MLO_RTL_FILES)" SYNTH_DIR=$(MLO_SYNTH_DIR)

mlo-equiv-check:
	PLATFORM_DIR=$(KIT_DIR) $(EQUIV_CHECK) $(MLO_LAYOUT_DIR)/final.v mlo

MLO_VIEWS_DIR := $(BUILD)/mlo_views
mlo-views: mlo-layout
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(MLO_LAYOUT_DIR) VIEWS_DIR=$(MLO_VIEWS_DIR) PLATFORM_DIR=$(KIT_DIR) \
	  -o $(MLO_LAYOUT_DIR)/final.odb -o $(MLO_LAYOUT_DIR)/final.gds

mlo-bench: mlo-sources
	signoff run $(MLO_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/mlo_bench

spare-bench: mlo-sources
	signoff run $(SPARE_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/spare_bench

# CI's background runs of the benches of the three second-channel builds,
# beside the flow, and their collection. Each bench spends about 20 minutes
# compiling its simulation model, and one after the other the three were
# CI's longest path, so they run in two lanes.
BENCH_LANES := mlo,spare metal
BENCH_CHAIN := mlo spare metal
bench-chain-start: mlo-sources metal-sources
	mkdir -p $(BUILD)/ci
	rm -f $(BENCH_CHAIN:%=$(BUILD)/ci/%-bench-run.status)
	for build in $(BENCH_CHAIN); do : > $(BUILD)/ci/$$build-bench-run.log; done
	for lane in $(BENCH_LANES); do \
	  { for build in $$(echo $$lane | tr , ' '); do \
	      $(MAKE) --no-print-directory $$build-bench THREADS=4 > $(BUILD)/ci/$$build-bench-run.log 2>&1; \
	      echo $$? > $(BUILD)/ci/$$build-bench-run.status; \
	    done; } & \
	done

$(BENCH_CHAIN:%=%-bench-wait): %-bench-wait:
	@test -f $(BUILD)/ci/$*-bench-run.log || { echo "FAIL $*-bench: the background run was never started"; exit 1; }
	@waited=0; while [ ! -s $(BUILD)/ci/$*-bench-run.status ]; do \
	  [ $$waited -lt 3600 ] || { echo "FAIL $*-bench: no result after an hour"; exit 1; }; \
	  sleep 10; waited=$$((waited + 10)); \
	done
	@cat $(BUILD)/ci/$*-bench-run.log
	@test "$$(cat $(BUILD)/ci/$*-bench-run.status)" = 0 || { echo "FAIL $*-bench: exit status $$(cat $(BUILD)/ci/$*-bench-run.status)"; exit 1; }

# ---------------------------------------------------------------- spare cells
# Release 1.2 adds spare groups to the second channel's routed database, in
# free sites, tied off and with nothing else changed. The start stage is the
# kit ECO's, on the second channel's layout, and the route stage is the kit
# ECO's, on the spares' tie nets, then fill.
SPARE_DIR := $(BUILD)/spare
SPARE_LAYOUT_DIR := $(SPARE_DIR)/layout
SPARE_RUN = PLATFORM_DIR=$(KIT_DIR) FLOW_DIR=$(SPARE_DIR) LAYOUT_DIR=$(SPARE_LAYOUT_DIR) FROZEN_DB=$(MLO_LAYOUT_DIR)/final.odb \
	$(LAYOUT_RUN)
SPARE_CELL_LEFS = $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(MACROS:%=$(KIT_DIR)/lef/%.lef)

$(SPARE_DIR)/start.sum: $(MLO_LAYOUT_DIR)/final.odb FORCE
	$(call stamp,$(MLO_LAYOUT_DIR)/final.def $(SDC_FILES) $(ECO_COMMON) eco/start.tcl,)
$(SPARE_DIR)/0_start.odb: $(SPARE_DIR)/start.sum
	$(SPARE_RUN) -log $(SPARE_DIR)/start.log eco/start.tcl > /dev/null \
	  || { tail -20 $(SPARE_DIR)/start.log; exit 1; }
	@cat $(SPARE_DIR)/reports/start.rpt

$(SPARE_DIR)/insert.sum: $(SPARE_DIR)/0_start.odb FORCE
	$(call stamp,$(SPARE_DIR)/0_start.def eco/spare/group.tsv eco/spare/plan_spares.py eco/spare/insert.tcl $(ECO_COMMON),)
$(SPARE_DIR)/2_repair.odb: $(SPARE_DIR)/insert.sum
	@mkdir -p $(SPARE_DIR)/reports
	python3 eco/spare/plan_spares.py --def $(SPARE_DIR)/0_start.def --lef $(SPARE_CELL_LEFS) --group eco/spare/group.tsv \
	  --out $(SPARE_DIR)/spare_cells.tcl --report $(SPARE_DIR)/reports/plan.rpt
	$(SPARE_RUN) -log $(SPARE_DIR)/insert.log eco/spare/insert.tcl > /dev/null \
	  || { tail -20 $(SPARE_DIR)/insert.log; exit 1; }

$(SPARE_DIR)/route.sum: $(SPARE_DIR)/2_repair.odb FORCE
	$(call stamp,$(SPARE_DIR)/2_repair.def $(SDC_FILES) $(ECO_COMMON) eco/changed_cells.py eco/route.tcl flow/final_report.tcl,$(SPARE_LAYOUT_DIR))
$(SPARE_LAYOUT_DIR)/final.odb: $(SPARE_DIR)/route.sum
	$(call eco_route,$(SPARE_DIR),$(SPARE_RUN))

$(SPARE_LAYOUT_DIR)/final.gds: $(SPARE_LAYOUT_DIR)/final.odb flow/gds.py
	PLATFORM_DIR=$(KIT_DIR) klayout -zz -r flow/gds.py -rd layout_def=$(SPARE_LAYOUT_DIR)/final.def -rd layout_gds=$@ \
	  > $(SPARE_DIR)/gds.log 2>&1 || { tail -20 $(SPARE_DIR)/gds.log; exit 1; }
	@tail -3 $(SPARE_DIR)/gds.log | cut -c 1-200

spare: $(SPARE_LAYOUT_DIR)/final.odb
spare-gds: $(SPARE_LAYOUT_DIR)/final.gds
spare-layout: spare spare-gds

# ---------------------------------------------------------------- spare checks
# The second channel's checks on the spare build, and the spares' own count
# and reach. Its function, chains and RTL are the second channel's.
SPARE_CHECK = python3 eco/spare/check_spares.py --group eco/spare/group.tsv --ban-list $(KIT_DIR)/banned_cells.txt \
	--lef $(SPARE_CELL_LEFS)

check-spare-routed: spare
	python3 flow/check_routed.py $(SPARE_DIR) signoff/pending --eco spare

check-spares: spare
	$(SPARE_CHECK) --def $(SPARE_LAYOUT_DIR)/final.def --report $(SPARE_DIR)/reports/spares.rpt

# The same check on bad copies of the spare DEF; each must fail
check-spares-bad: spare
	sh tests/cases/spare/bad_inputs.sh $(SPARE_LAYOUT_DIR)/final.def eco/spare/group.tsv $(KIT_DIR)/banned_cells.txt \
	  $(BUILD)/spare_cases $(SPARE_CELL_LEFS)

spare-check-banned: spare
	python3 eco/check_banned.py --ban-list $(KIT_DIR)/banned_cells.txt $(SPARE_LAYOUT_DIR)/final.v $(SPARE_LAYOUT_DIR)/final.def

spare-check-frozen: spare
	python3 flow/floorplan_record.py compare $(LAYOUT_DIR)/final.def $(SPARE_LAYOUT_DIR)/final.def

spare-check-targets: THREADS := 4
spare-check-targets: spare
	$(call check_targets,$(SPARE_LAYOUT_DIR)/final.odb,$(BUILD)/spare_targets,$(KIT_DIR))

spare-scan-sim: spare
	PLATFORM_DIR=$(KIT_DIR) SIM_GATE_RUN='$(SIM_GATE_RUN)' python3 tb/scan_shift.py --netlist $(SPARE_LAYOUT_DIR)/final.v \
	  --chains $(MLO_DIR)/reports/scan_chains.rpt --work $(BUILD)/spare_scan_sim

spare-equiv: spare mlo-synth
	$(MAKE) --no-print-directory spare-equiv-check RTL_FILES="$(MLO_RTL_FILES)" SYNTH_DIR=$(MLO_SYNTH_DIR)

spare-equiv-check:
	PLATFORM_DIR=$(KIT_DIR) $(EQUIV_CHECK) $(SPARE_LAYOUT_DIR)/final.v spare

SPARE_VIEWS_DIR := $(BUILD)/spare_views
spare-views: spare-layout
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(SPARE_LAYOUT_DIR) VIEWS_DIR=$(SPARE_VIEWS_DIR) PLATFORM_DIR=$(KIT_DIR) \
	  -o $(SPARE_LAYOUT_DIR)/final.odb -o $(SPARE_LAYOUT_DIR)/final.gds

# ---------------------------------------------------------------- metal-only ECO
# The counts held at 0 and revision 3, made in metal on the spare build. Its
# RTL, model and bench are the second channel's with the patches of
# eco/metal applied after those of eco/mlo, in a copy under build/metal.
# METAL_PATCHES without the RTL patch gives the bench with the second
# channel's RTL, on which the new case must fail.
METAL_DIR := $(BUILD)/metal
METAL_SOURCES = $(METAL_DIR)/src
METAL_PATCHES ?= $(wildcard eco/metal/rtl.patch eco/metal/model.patch eco/metal/tb.patch)
METAL_RTL_FILES = $(patsubst rtl/%,$(METAL_SOURCES)/rtl/%,$(RTL_FILES))

$(METAL_DIR)/sources.sum: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/*.sh tb/*.py tb/macros/*) $(wildcard model/*.py) $(MLO_PATCHES) $(METAL_PATCHES) design.json eco/mlo/design_file.py,$(MLO_PATCHES) $(METAL_PATCHES))

$(METAL_DIR)/design.json: $(METAL_DIR)/sources.sum
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -R rtl tb model $(METAL_SOURCES)/
	for patch in $(MLO_PATCHES) $(METAL_PATCHES); do \
	  patch -d $(METAL_SOURCES) -p1 --quiet --forward --no-backup-if-mismatch < $$patch \
	    || { echo "FAIL metal sources: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/mlo/design_file.py design.json $@ --sources $(METAL_SOURCES)

metal-sources: $(METAL_DIR)/design.json

metal-check-model: metal-sources
	python3 $(METAL_SOURCES)/model/check_model.py

metal-four-state: metal-sources
	DFS_RTL="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_DIR)/design.json)" \
	  sh tb/run_four_state.sh

# The patched RTL synthesized whole on the updated kit, which sign-off's
# equivalence compares the layout with
METAL_SYNTH_DIR = $(METAL_DIR)/synth
metal-synth: metal-sources $(KIT_DIR)/banned_cells.txt
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)" PLATFORM_DIR=$(KIT_DIR)

METAL_SIGNOFF_CONFIG := signoff/dfs_metal.toml
metal-bench: metal-sources
	signoff run $(METAL_SIGNOFF_CONFIG) -D sources=$(METAL_DIR) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/$(notdir $(METAL_DIR))_bench

# The metal patch on the spare build's database. The start stage is the kit
# ECO's, on the spare layout. The patch stage rewires spares and routes the
# changed nets; no cell is placed and fill stays as it is.
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
METAL_RUN = PLATFORM_DIR=$(KIT_DIR) FLOW_DIR=$(METAL_DIR) LAYOUT_DIR=$(METAL_LAYOUT_DIR) FROZEN_DB=$(SPARE_LAYOUT_DIR)/final.odb \
	$(LAYOUT_RUN)
METAL_COMMON := $(ECO_COMMON) eco/metal/settings.tcl
# The patch is written in two passes: the nets that it may load, then, with
# their slack from the start's timing, the patch itself
METAL_PATCH_NETLIST = python3 eco/metal/patch_netlist.py --netlist $(SPARE_LAYOUT_DIR)/final.v --def $(METAL_DIR)/0_start.def \
	--lef $(SPARE_CELL_LEFS) --lib $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*)

$(METAL_DIR)/start.sum: $(SPARE_LAYOUT_DIR)/final.odb FORCE
	$(call stamp,$(SPARE_LAYOUT_DIR)/final.def $(SDC_FILES) $(ECO_COMMON) eco/start.tcl,)
$(METAL_DIR)/0_start.odb: $(METAL_DIR)/start.sum
	$(METAL_RUN) -log $(METAL_DIR)/start.log eco/start.tcl > /dev/null \
	  || { tail -20 $(METAL_DIR)/start.log; exit 1; }
	@cat $(METAL_DIR)/reports/start.rpt

$(METAL_DIR)/patch.sum: $(METAL_DIR)/0_start.odb FORCE
	$(call stamp,$(METAL_DIR)/0_start.def $(SPARE_LAYOUT_DIR)/final.v $(SDC_FILES) $(METAL_COMMON) eco/mlo/patch_netlist.py eco/metal/patch_netlist.py eco/metal/slacks.tcl eco/metal/patch.tcl flow/final_report.tcl,$(METAL_LAYOUT_DIR))
$(METAL_LAYOUT_DIR)/final.odb: $(METAL_DIR)/patch.sum
	@mkdir -p $(METAL_DIR)/reports
	$(METAL_PATCH_NETLIST) --candidates $(METAL_DIR)/candidates.txt
	$(METAL_RUN) -log $(METAL_DIR)/slacks.log eco/metal/slacks.tcl > /dev/null \
	  || { tail -20 $(METAL_DIR)/slacks.log; exit 1; }
	$(METAL_PATCH_NETLIST) --slacks $(METAL_DIR)/slacks.txt \
	  --out $(METAL_DIR)/metal_cells.tcl --nets-out $(METAL_DIR)/reports/patch_nets.txt --report $(METAL_DIR)/reports/patch.rpt
	$(METAL_RUN) -log $(METAL_DIR)/patch.log eco/metal/patch.tcl > /dev/null \
	  || { tail -20 $(METAL_DIR)/patch.log; exit 1; }
	$(METAL_RUN) -log $(METAL_DIR)/final_report.log flow/final_report.tcl > /dev/null \
	  || { tail -20 $(METAL_DIR)/final_report.log; exit 1; }
	@head -12 $(METAL_DIR)/reports/final.rpt

$(METAL_LAYOUT_DIR)/final.gds: $(METAL_LAYOUT_DIR)/final.odb flow/gds.py
	PLATFORM_DIR=$(KIT_DIR) klayout -zz -r flow/gds.py -rd layout_def=$(METAL_LAYOUT_DIR)/final.def -rd layout_gds=$@ \
	  > $(METAL_DIR)/gds.log 2>&1 || { tail -20 $(METAL_DIR)/gds.log; exit 1; }
	@tail -3 $(METAL_DIR)/gds.log | cut -c 1-200

metal: $(METAL_LAYOUT_DIR)/final.odb
metal-gds: $(METAL_LAYOUT_DIR)/final.gds
metal-layout: metal metal-gds

# Which wiring layers the metal change touched, net by net (a report)
metal-layer-changes: metal
	python3 eco/metal/layer_changes.py $(METAL_DIR)/0_start.def $(METAL_LAYOUT_DIR)/final.def --list M5 M6 M7 \
	  | tee $(METAL_DIR)/reports/layer_changes.rpt

# ---------------------------------------------------------------- metal checks
# The second channel's checks on the metal build: its chains are the second
# channel's, which the spares leave as they are, and its RTL the metal copy
check-metal-routed: metal
	python3 flow/check_routed.py $(METAL_DIR) signoff/pending --eco metal

metal-check-banned: metal
	python3 eco/check_banned.py --ban-list $(KIT_DIR)/banned_cells.txt $(METAL_LAYOUT_DIR)/final.v $(METAL_LAYOUT_DIR)/final.def

metal-check-frozen: metal
	python3 flow/floorplan_record.py compare $(LAYOUT_DIR)/final.def $(METAL_LAYOUT_DIR)/final.def

metal-check-targets: THREADS := 4
metal-check-targets: metal
	$(call check_targets,$(METAL_LAYOUT_DIR)/final.odb,$(BUILD)/metal_targets,$(KIT_DIR))

metal-scan-sim: metal
	PLATFORM_DIR=$(KIT_DIR) SIM_GATE_RUN='$(SIM_GATE_RUN)' python3 tb/scan_shift.py --netlist $(METAL_LAYOUT_DIR)/final.v \
	  --chains $(MLO_DIR)/reports/scan_chains.rpt --work $(BUILD)/metal_scan_sim

metal-equiv: metal metal-synth
	$(MAKE) --no-print-directory metal-equiv-check RTL_FILES="$(METAL_RTL_FILES)" SYNTH_DIR=$(METAL_SYNTH_DIR)

metal-equiv-check:
	PLATFORM_DIR=$(KIT_DIR) $(EQUIV_CHECK) $(METAL_LAYOUT_DIR)/final.v metal

METAL_VIEWS_DIR := $(BUILD)/metal_views
metal-views: metal-layout
	$(MAKE) --no-print-directory views LAYOUT_DIR=$(METAL_LAYOUT_DIR) VIEWS_DIR=$(METAL_VIEWS_DIR) PLATFORM_DIR=$(KIT_DIR) \
	  -o $(METAL_LAYOUT_DIR)/final.odb -o $(METAL_LAYOUT_DIR)/final.gds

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

# The whole sign-off of the five builds, with the project's own checks: the
# frozen build on the original kit, the kit ECO on the updated kit, the
# second channel's ECO on the kit ECO, the spare build on the second
# channel's and its metal revision. Every check runs, and the target fails
# at the end if any one failed. SIGNOFF_RECORD=--record renews
# runs/signoff.csv, and SIGNOFF_RELEASE=1 runs the sign-offs with the release
# bars, where no item may stay open (a release run cannot record).
# SIGNOFF_BUILDS picks the builds whose sign-off runs; every build is still
# built and its own checks run, and the release 1.1 builds are compared with
# that release's record. The sign-offs run one after the other, or two at a
# time with SIGNOFF_SIDE_BY_SIDE=1. One sign-off takes about 13 GB at its
# peak, and three together ran out of memory on a 47 GB machine.
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORD ?=
SIGNOFF_SIDE_BY_SIDE ?= 0
SIGNOFF_RELEASE ?= 0
SIGNOFF_OPTIONS = $(SIGNOFF_RECORD) $(if $(filter 1,$(SIGNOFF_RELEASE)),--release)
ECO_SIGNOFF_CONFIG := signoff/dfs_eco.toml
MLO_SIGNOFF_CONFIG := signoff/dfs_mlo.toml
OWN_CHECKS := check-model four-state check-floorplan check-placed check-routed scan-sim equiv check-targets views
ECO_OWN_CHECKS := check-eco-routed check-kit-bad check-banned check-frozen check-frozen-bad check-replace-cases eco-check-targets eco-scan-sim eco-equiv eco-views
MLO_OWN_CHECKS := mlo-check-model mlo-four-state check-mlo-routed mlo-check-banned mlo-check-frozen mlo-check-targets mlo-scan-sim mlo-equiv mlo-views
SIGNOFF_FROZEN = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/full
SIGNOFF_ECO = signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/eco
SIGNOFF_MLO = signoff run $(MLO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/mlo
SPARE_SIGNOFF_CONFIG := signoff/dfs_spare.toml
SPARE_OWN_CHECKS := check-spare-routed check-spares check-spares-bad spare-check-banned spare-check-frozen spare-check-targets \
	spare-scan-sim spare-equiv spare-views
SIGNOFF_SPARE = signoff run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/spare
METAL_OWN_CHECKS := metal-check-model metal-four-state check-metal-routed metal-check-banned metal-check-frozen metal-check-targets \
	metal-scan-sim metal-equiv metal-views
SIGNOFF_METAL = signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/metal

SIGNOFF_BUILDS ?= frozen eco mlo spare metal
SIGNOFF_RUN_frozen = $(SIGNOFF_FROZEN)
SIGNOFF_RUN_eco = $(SIGNOFF_ECO)
SIGNOFF_RUN_mlo = $(SIGNOFF_MLO)
SIGNOFF_RUN_spare = $(SIGNOFF_SPARE)
SIGNOFF_RUN_metal = $(SIGNOFF_METAL)

signoff: layout eco-layout mlo-layout mlo-synth spare-layout metal-layout metal-synth metal-sources
	@failed=""; \
	for check in $(OWN_CHECKS) $(ECO_OWN_CHECKS) $(MLO_OWN_CHECKS) $(SPARE_OWN_CHECKS) $(METAL_OWN_CHECKS) \
	    check-release-1-1 check-release-1-1-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	set -- $(SIGNOFF_BUILDS); \
	while [ $$# -gt 0 ]; do \
	  first=$$1; shift; second=""; \
	  if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ] && [ $$# -gt 0 ]; then second=$$1; shift; fi; \
	  for build in $$first $$second; do \
	    case $$build in \
	      frozen|eco|mlo|spare|metal) ;; \
	      *) echo "FAIL make signoff: no build $$build"; exit 1 ;; \
	    esac; \
	  done; \
	  pids=""; \
	  for build in $$first $$second; do \
	    case $$build in \
	      frozen) $(SIGNOFF_RUN_frozen) > $(BUILD)/signoff/frozen.log 2>&1 & ;; \
	      eco) $(SIGNOFF_RUN_eco) > $(BUILD)/signoff/eco.log 2>&1 & ;; \
	      mlo) $(SIGNOFF_RUN_mlo) > $(BUILD)/signoff/mlo.log 2>&1 & ;; \
	      spare) $(SIGNOFF_RUN_spare) > $(BUILD)/signoff/spare.log 2>&1 & ;; \
	      metal) $(SIGNOFF_RUN_metal) > $(BUILD)/signoff/metal.log 2>&1 & ;; \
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

# One ECO build alone, with its own checks
signoff-eco: eco-layout
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF_ECO) || failed="$$failed eco-sign-off"; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff-eco:$$failed"; exit 1; fi; \
	echo "PASS make signoff-eco"

signoff-mlo: mlo-layout mlo-synth
	@failed=""; \
	for check in $(MLO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF_MLO) || failed="$$failed mlo-sign-off"; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff-mlo:$$failed"; exit 1; fi; \
	echo "PASS make signoff-mlo"

signoff-spare: spare-layout mlo-synth mlo-sources
	@failed=""; \
	for check in $(SPARE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF_SPARE) || failed="$$failed spare-sign-off"; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff-spare:$$failed"; exit 1; fi; \
	echo "PASS make signoff-spare"

signoff-metal: metal-layout metal-synth metal-sources
	@failed=""; \
	for check in $(METAL_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF_METAL) || failed="$$failed metal-sign-off"; \
	if [ -n "$$failed" ]; then echo "FAIL make signoff-metal:$$failed"; exit 1; fi; \
	echo "PASS make signoff-metal"

# The three builds of release 1.1, rebuilt, against that release's record of
# their final DEF, netlist and GDS (the GDS without its write dates)
check-release-1-1: layout-gds-all
	python3 flow/layout_hash.py runs/release_1_1.sha256 dfs=$(LAYOUT_DIR) dfs_eco=$(ECO_LAYOUT_DIR) dfs_mlo=$(MLO_LAYOUT_DIR)

check-release-1-1-bad:
	sh tests/cases/layout_hash/run_bad_inputs.sh $(BUILD)/layout_hash_cases

layout-gds-all: gds eco-gds mlo-gds

# ---------------------------------------------------------------- CI
# Steps run in order and the first failure ends the run. Each prints its
# verdict, its time and the verdict lines of its log.
# The second-channel builds' benches need only the kit and the patched
# sources, so they start in the background, one after the other with four
# threads, right after the kit step, and each is collected at its place in
# the list. That takes about 36 minutes of benches off CI's critical path.
CI_STEPS := model kit bench-chain-start four-state bench-mutants synth check-floorplan place check-placed early route check-routed scan-sim equiv \
	check-kit-bad eco check-eco-routed check-banned check-frozen check-frozen-bad check-replace-cases eco-equiv \
	mlo-check-model mlo-four-state mlo-bench mlo-synth mlo check-mlo-routed mlo-check-banned mlo-check-frozen mlo-scan-sim mlo-equiv \
	spare check-spare-routed check-spares check-spares-bad spare-check-banned spare-check-frozen spare-scan-sim spare-equiv spare-bench \
	metal-check-model metal-four-state metal-synth metal check-metal-routed metal-check-banned metal-check-frozen metal-scan-sim metal-equiv \
	metal-bench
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
CI_kit := $(MAKE) --no-print-directory kit
CI_check-kit-bad := $(MAKE) --no-print-directory check-kit-bad
CI_eco := $(MAKE) --no-print-directory eco
CI_check-eco-routed := $(MAKE) --no-print-directory check-eco-routed
CI_check-banned := $(MAKE) --no-print-directory check-banned
CI_check-frozen := $(MAKE) --no-print-directory check-frozen
CI_check-frozen-bad := $(MAKE) --no-print-directory check-frozen-bad
CI_check-replace-cases := $(MAKE) --no-print-directory check-replace-cases
CI_eco-equiv := $(MAKE) --no-print-directory eco-equiv
CI_mlo-check-model := $(MAKE) --no-print-directory mlo-check-model
CI_mlo-four-state := $(MAKE) --no-print-directory mlo-four-state
CI_bench-chain-start := $(MAKE) --no-print-directory bench-chain-start
CI_mlo-bench := $(MAKE) --no-print-directory mlo-bench-wait
CI_mlo-synth := $(MAKE) --no-print-directory mlo-synth
CI_mlo := $(MAKE) --no-print-directory mlo
CI_check-mlo-routed := $(MAKE) --no-print-directory check-mlo-routed
CI_mlo-check-banned := $(MAKE) --no-print-directory mlo-check-banned
CI_mlo-check-frozen := $(MAKE) --no-print-directory mlo-check-frozen
CI_mlo-scan-sim := $(MAKE) --no-print-directory mlo-scan-sim
CI_mlo-equiv := $(MAKE) --no-print-directory mlo-equiv
CI_spare-bench := $(MAKE) --no-print-directory spare-bench-wait
CI_metal-bench := $(MAKE) --no-print-directory metal-bench-wait
$(foreach step,spare check-spare-routed check-spares check-spares-bad spare-check-banned spare-check-frozen spare-scan-sim spare-equiv \
	metal-check-model metal-four-state metal-synth metal check-metal-routed metal-check-banned metal-check-frozen metal-scan-sim metal-equiv,\
	$(eval CI_$(step) := $$(MAKE) --no-print-directory $(step)))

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
