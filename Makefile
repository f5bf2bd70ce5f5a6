SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
BUILD := build

# FOLDERS
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMP_DIR := $(FLOW_DIR)/stamps
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence
ORFS_HOME := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_HOME)/results/asap7/ade/base
PLATFORM_DIR ?= $(abspath $(BUILD)/platform/asap7_m7)

include tools/tools.mk
-include platform/platform.mk
-include model/model.mk

# INPUTS
RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/ade_func.sdc
SHIFT_SDC := constraints/ade_shift.sdc
FLOW_CONFIG := flow/config.mk

# Synthesis also bars the scan flops, which only the swap after the floorplan may use.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

FLOORPLAN_SCRIPTS := $(addprefix flow/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl \
	tapcell.tcl pdn.tcl supply_check.tcl) $(wildcard flow/bump_sources.*) $(FLOORPLAN_EXTRA_SCRIPTS)
PLACE_SCRIPTS := $(addprefix flow/,constraints_check.tcl supply_check.tcl global_place_post.tcl \
	scan_stitch.tcl spare_cells.tcl)
CTS_SCRIPTS := $(addprefix flow/,cts_prepare.tcl cts.tcl scan_restitch.tcl) $(CTS_EXTRA_SCRIPTS)

# A stage's stamp holds the flow's configuration only up to the heading of the first later
# section, so that settings of later stages do not redo it.
config_before = $(shell sed '/^# $(1)$$/,$$d' $(FLOW_CONFIG) | sha256sum | cut -c1-16)

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and settings, and is rewritten only when
# they change, so a stage is redone on new content and never on a new date alone.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

platform_files = $(shell find -L $(PLATFORM_DIR) -maxdepth 1 -type f 2>/dev/null | sort) \
	$(wildcard $(PLATFORM_DIR)/lef/*.lef)

.PHONY: FORCE
FORCE:

# PLATFORM
.PHONY: platform
platform:

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_DIR)/ade_synth.v

$(STAMP_DIR)/synth.sum: platform FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(platform_files),$(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(SYNTH_DIR)/ade_synth.v: $(STAMP_DIR)/synth.sum
	$(run_synthesis)

# FLOORPLAN
.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMP_DIR)/floorplan.sum: $(SYNTH_DIR)/ade_synth.v FORCE
	$(call stamp,$(SYNTH_DIR)/ade_synth.v $(SDC) $(FLOORPLAN_SCRIPTS) tools/tools.mk $(platform_files),$(FLOW_DONT_USE) $(TOOL_VERSIONS) $(call config_before,TIMING REPAIR))

$(RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(run_floorplan)

# PLACEMENT
.PHONY: place
place: $(RESULTS)/3_place.odb

$(STAMP_DIR)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(STAMP_DIR)/floorplan.sum $(PLACE_SCRIPTS),$(call config_before,TIMING REPAIR))

$(RESULTS)/3_place.odb: $(STAMP_DIR)/place.sum
	$(run_place)

# CLOCK TREE
.PHONY: cts
cts: $(RESULTS)/4_cts.odb

$(STAMP_DIR)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(STAMP_DIR)/place.sum $(CTS_SCRIPTS) $(SDC),$(call config_before,POST-ROUTE REPAIR))

$(RESULTS)/4_cts.odb: $(STAMP_DIR)/cts.sum
	$(run_cts)

# GLOBAL ROUTE
.PHONY: grt
grt: $(RESULTS)/5_1_grt.odb

$(STAMP_DIR)/grt.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(STAMP_DIR)/cts.sum flow/grt_prepare.tcl,$(call config_before,POST-ROUTE REPAIR))

$(RESULTS)/5_1_grt.odb: $(STAMP_DIR)/grt.sum
	$(run_global_route)

# DETAILED ROUTE AND FILL
.PHONY: route
route: $(RESULTS)/5_route.odb

$(STAMP_DIR)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(STAMP_DIR)/grt.sum,$(call config_before,POST-ROUTE REPAIR))

$(RESULTS)/5_route.odb: $(STAMP_DIR)/route.sum
	$(run_route)

# FINAL LAYOUT
FINAL_DIR := $(BUILD)/final
FINAL_FILES := $(addprefix $(FINAL_DIR)/ade.,def gds v)

.PHONY: final
final: $(FINAL_FILES) $(FINAL_DIR)/ade.png $(FLOW_DIR)/scan_chains.txt

$(STAMP_DIR)/final.sum: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(STAMP_DIR)/route.sum flow/eco.tcl flow/leakage_recovery.tcl flow/final.tcl $(FLOW_CONFIG) $(SDC),)

$(FINAL_FILES) &: $(STAMP_DIR)/final.sum
	$(run_final)

$(FINAL_DIR)/ade.png: $(FINAL_DIR)/ade.def flow/picture.tcl
	$(call logged,env QT_QPA_PLATFORM=offscreen \
		PICTURE_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
		PICTURE_DEF=$< PICTURE=$@ openroad -exit -no_init -no_splash flow/picture.tcl,$(FLOW_DIR)/logs/final_picture.log)

# Chain order for the scan shift simulation, as stitched in placement and again
# along the tree
$(FLOW_DIR)/scan_chains_placed.txt: $(RESULTS)/3_place.odb
	cp $(RESULTS)/scan_chains.txt $@

$(FLOW_DIR)/scan_chains.txt: $(RESULTS)/4_cts.odb
	cp $(RESULTS)/scan_chains_tree.txt $@

# STAGE REPORTS
# Setup and hold at both corners in both modes, with the constraints as sign-off
# reads them, and the cell, clock and Vt figures of the stage.
STAGE_REPORTS := $(addprefix $(FLOW_DIR)/reports/,cts.txt grt.txt route.txt final.txt hold_buffers.txt \
	scan_links.txt)

.PHONY: reports
reports: $(STAGE_REPORTS)

# Shift is timed with the shift copies of the sequential libraries.
STAGE_TIMING_REPORTS := $(addprefix $(FLOW_DIR)/reports/,cts.txt grt.txt route.txt final.txt)
$(STAGE_TIMING_REPORTS): export REPORT_SHIFT_LIB_DIR = $(SHIFT_LIB_DIR)
$(STAGE_TIMING_REPORTS): $(SHIFT_LIB_FILES)

$(FLOW_DIR)/reports/cts.txt: $(RESULTS)/4_cts.odb flow/report_stage.tcl
	$(call run_stage_report,$(RESULTS)/4_cts.odb,placement,$@)

$(FLOW_DIR)/reports/grt.txt: $(RESULTS)/5_1_grt.odb flow/report_stage.tcl
	$(call run_stage_report,$(RESULTS)/5_1_grt.odb,global_routing,$@)

$(FLOW_DIR)/reports/route.txt: $(RESULTS)/5_route.odb flow/report_stage.tcl
	$(call run_stage_report,$(RESULTS)/5_route.odb,extraction,$@)

$(FLOW_DIR)/reports/final.txt: $(RESULTS)/6_final.odb flow/report_stage.tcl
	$(call run_stage_report,$(RESULTS)/6_final.odb,extraction,$@)

# Hold buffers by the pins that their chains end on, and those that the post-route
# repair added
$(FLOW_DIR)/reports/hold_buffers.txt: $(RESULTS)/6_final.odb flow/hold_buffers.tcl
	$(run_hold_buffers)

# Scan links by how far the clock paths of their two flops differ, and their length
$(FLOW_DIR)/reports/scan_links.txt: $(FINAL_DIR)/ade.def flow/scan_links.tcl
	$(call logged,env SCAN_LINKS_DEF=$< \
		SCAN_LINKS_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
		openroad -exit -no_init -no_splash flow/scan_links.tcl,$@)
	@grep '^links' $@

# PORT TIMING
# The block's own worst slack at each group of ports, with sign-off's parasitics of
# the slow and the fast corner, one corner in each session. Run it after sign-off.
PORT_PARASITICS ?= $(SIGNOFF_DIR)/ade/parasitics

.PHONY: port-timing
port-timing:
	$(call logged,for corner in SS FF; do \
		if [ $$corner = SS ]; then libraries="$(call orfs_value,SLOW_LIB_FILES)"; \
		else libraries="$(call orfs_value,FAST_LIB_FILES)"; fi; \
		env PORT_CORNER=$$corner PORT_LIBS="$$libraries" \
			PORT_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
			PORT_DEF=$(FINAL_DIR)/ade.def PORT_SPEF=$(PORT_PARASITICS)/$$corner.spef PORT_SDC=$(SDC) \
			openroad -threads 4 -exit -no_init -no_splash flow/report_ports.tcl || exit 1; done,$(FLOW_DIR)/reports/ports.txt)
	@grep '^port' $(FLOW_DIR)/reports/ports.txt

# PLACED DESIGN
$(FLOW_DIR)/ade_placed.def $(FLOW_DIR)/ade_placed.v $(EQUIVALENCE_DIR)/netlist/ade_placed.v &: $(RESULTS)/3_place.odb flow/export.tcl
	$(run_export)

$(FLOW_DIR)/ade_placed.png: $(FLOW_DIR)/ade_placed.def flow/picture.tcl
	$(call logged,env QT_QPA_PLATFORM=offscreen \
		PICTURE_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
		PICTURE_DEF=$< PICTURE=$@ openroad -exit -no_init -no_splash flow/picture.tcl,$(FLOW_DIR)/logs/picture.log)

$(FLOW_DIR)/ade_timing_global_place.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl
	$(call run_timing_report,$(RESULTS)/3_3_place_gp.odb,$@)

$(FLOW_DIR)/ade_timing_placed.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl
	$(call run_timing_report,$(RESULTS)/3_place.odb,$@)

.PHONY: timing
timing: $(FLOW_DIR)/ade_timing_global_place.txt $(FLOW_DIR)/ade_timing_placed.txt

# CHECKS OF THE PLACED DESIGN
.PHONY: floorplan-targets
floorplan-targets: $(FLOW_DIR)/floorplan_targets.txt

$(FLOW_DIR)/floorplan_targets.txt: $(FLOW_DIR)/ade_placed.def checks/floorplan_targets.tcl $(FLOW_CONFIG)
	$(call logged,env \
		CHECK_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
		CHECK_DEF=$< CHECK_CONFIG=$(FLOW_CONFIG) CHECK_SYNTH_COUNTS=$(SYNTH_DIR)/ade_synth_counts.txt \
		openroad -exit -no_init -no_splash checks/floorplan_targets.tcl,$@)
	@grep -E '^(PASS|FAIL)' $@

$(EQUIVALENCE_DIR)/reference/ade_reference.v: $(STAMP_DIR)/synth.sum $(SYNTH_DIR)/ade_synth.v
	$(run_reference)

.PHONY: equivalence
equivalence: $(EQUIVALENCE_DIR)/equivalence.json

$(EQUIVALENCE_DIR)/equivalence.json: $(EQUIVALENCE_DIR)/reference/ade_reference.v $(EQUIVALENCE_DIR)/netlist/ade_placed.v
	$(run_equivalence)

include checks/checks.mk

# BUMP PLAN
# Release 1.1's sources are written from its DEF, and the check makes them again and
# compares. Every configuration's bumps, of either rail, stand at least 30 um apart.
BUMPS := signoff/ade_bumps.toml
ALL_BUMPS := $(BUMPS) signoff/ade_1g_bumps.toml signoff/ade_wide_bumps.toml signoff/ade_mem_bumps.toml

.PHONY: bumps bumps-check bump-pitch
bumps:
	tclsh flow/bump_sources.tcl $(FINAL_DIR)/ade.def $(BUMPS)

bumps-check:
	@mkdir -p $(CHECKS_DIR)
	@tclsh flow/bump_sources.tcl $(FINAL_DIR)/ade.def $(CHECKS_DIR)/bumps.toml > /dev/null
	@if cmp -s $(CHECKS_DIR)/bumps.toml $(BUMPS); then \
		echo "PASS bumps: $(BUMPS) is the plan of $(FINAL_DIR)/ade.def"; \
	else echo "FAIL bumps: $(BUMPS) differs from the plan of $(FINAL_DIR)/ade.def, run make bumps"; exit 1; fi

bump-pitch:
	@python3 checks/bump_pitch.py $(ALL_BUMPS)

# GRID TRIALS
# OpenROAD's static IR analysis of this configuration's routed layout with its grid
# built again by TRIAL_PDN under the GRID_ settings of the environment, fed at the
# points of TRIAL_PLAN, with each instance's power from a sign-off power output
# (TRIAL_POWER, its power/instances.tsv). It compares grids before a layout is made.
# Run another configuration's as, for example, make grade-grid-trial.
TRIAL ?= trial
TRIAL_DEF ?= $(FINAL_DIR)/ade.def
TRIAL_PDN ?= flow/pdn.tcl
TRIAL_PLAN ?= flow/bump_sources.tcl
TRIAL_MACRO_MW ?= fakeram_256x64 3.5 fakeregfile_64x64 2.5

# A setting comes from the environment or else from the configuration's flow settings.
TRIAL_SETTINGS := GRID_M6_PITCH GRID_SPINE_STRAPS GRID_SPINE_OUTER_STRAPS GRID_SPINE_INNER_STRAPS GRID_CROSS_STRAPS GRID_COLUMN_STRAPS \
	GRID_BUNDLE_STRAPS GRID_M6_ROW_STRAPS MACRO_ROWS_HALO_Y
trial_setting = $(or $($(1)),$(shell sed -n 's/^export $(1) ?\?= //p' $(FLOW_CONFIG)))
trial_env = $(foreach setting,$(TRIAL_SETTINGS),$(if $(call trial_setting,$(setting)),$(setting)="$(call trial_setting,$(setting))"))

.PHONY: grid-trial
grid-trial:
	@test -n "$(TRIAL_POWER)" || { echo "FAIL grid_trial: set TRIAL_POWER to a sign-off power/instances.tsv"; exit 1; }
	@mkdir -p $(BUILD)/grid_trials
	@env $(trial_env) TRIAL_LEFS="$(check_lefs)" TRIAL_DEF=$(TRIAL_DEF) TRIAL_PDN=$(TRIAL_PDN) TRIAL_PLAN=$(TRIAL_PLAN) \
		TRIAL_POWER=$(TRIAL_POWER) TRIAL_MACRO_MW="$(TRIAL_MACRO_MW)" TRIAL_OUT=$(BUILD)/grid_trials/$(TRIAL) \
		openroad -threads 4 -exit -no_init -no_splash flow/grid_trial.tcl > $(BUILD)/grid_trials/$(TRIAL).log 2>&1 || \
		{ echo "FAIL grid_trial: see $(BUILD)/grid_trials/$(TRIAL).log"; exit 1; }
	@cat $(BUILD)/grid_trials/$(TRIAL).txt

# CLOCK TRIALS
# The mean clock arrival at the port registers of this configuration's routed layout,
# timed with sign-off's parasitics of each corner (CLOCK_TRIAL_PARASITICS, the
# parasitics folder of a signoff run --only parasitics on that layout). It compares
# root cells and trims of trial layouts; only the differences between two layouts
# count (flow/clock_trial.tcl). Run another configuration's as make grade-clock-trial.
CLOCK_TRIAL_PARASITICS ?= $(SIGNOFF_DIR)/ade/parasitics

.PHONY: clock-trial
clock-trial:
	@for corner in SS FF; do \
		if [ $$corner = SS ]; then libraries="$(call orfs_value,SLOW_LIB_FILES)"; \
		else libraries="$(call orfs_value,FAST_LIB_FILES)"; fi; \
		env TRIAL_CORNER=$$corner TRIAL_LIBS="$$libraries" TRIAL_LEFS="$(check_lefs)" TRIAL_DEF=$(FINAL_DIR)/ade.def \
			TRIAL_SDC=$(SDC) TRIAL_SPEF=$(CLOCK_TRIAL_PARASITICS)/$$corner.spef \
			openroad -threads 4 -exit -no_init -no_splash flow/clock_trial.tcl > $(FLOW_DIR)/clock_trial_$$corner.log 2>&1; \
		grep -E '^(clock_trial|FAIL)' $(FLOW_DIR)/clock_trial_$$corner.log || { echo "FAIL clock_trial: see $(FLOW_DIR)/clock_trial_$$corner.log"; exit 1; }; \
		if grep -q '^FAIL' $(FLOW_DIR)/clock_trial_$$corner.log; then exit 1; fi; \
	done

include flow/revb.mk
include flow/grade.mk
include flow/wide.mk
include flow/mem.mk
include flow/handoff.mk

# SIGN-OFF
# Only the whole run signs off; the partial runs of CI print SIGNOFF PARTIAL. The
# whole run applies the release bars, so every fault is planted, nothing may be
# pending and the figures must agree with runs/signoff.csv. A release run cannot
# write that record, so signoff-record is a whole run of its own that does.
# Release 1.1 and revision B each have a configuration here; the grade's, W's and M's
# are set in their own make files.
SIGNOFF_CONFIG := signoff/ade.toml
REVB_SIGNOFF_CONFIG := signoff/ade_revb.toml
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_CORES := 8
REVB_INPUTS := revb-sources revb-final revb-placed-def

.PHONY: signoff-function signoff-function-revb signoff-early signoff-run signoff-run-revb
.PHONY: signoff-record signoff own-checks-revb
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

signoff-function-revb: revb-sources
	signoff run $(REVB_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/function_revb

signoff-early: $(FLOW_DIR)/ade_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# The placed DEF is built too, since a planted fault checks the floorplan targets on it.
signoff-run: final $(FLOW_DIR)/ade_placed.def
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/ade

signoff-run-revb: $(REVB_INPUTS)
	signoff run $(REVB_SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/ade_revb

signoff-record: final $(FLOW_DIR)/ade_placed.def $(REVB_INPUTS) grade-final grade-placed-def $(WIDE_INPUTS) $(MEM_INPUTS)
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/record
	signoff run $(REVB_SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/record_revb
	signoff run $(GRADE_SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/record_1g
	signoff run $(WIDE_SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/record_wide
	signoff run $(MEM_SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/record_mem

# DRC WINDOWS OF THE PATCH
# Sign-off's drc draws a fifth of the die's windows, so a run of revision B sees
# only some of the patch. Runs with other seeds draw other windows, and the window
# report lists which windows hold the patch and which clean run drew each.
# These seeds together draw every grid window that holds the patch. Like the patch
# itself, these targets run at commit 60fa6fb.
REVB_DRC_SEEDS ?= 2 3 5 6 7 10 47
REVB_DRC_CORES ?= 3

.PHONY: revb-drc-seeds revb-drc-windows
revb-drc-seeds: $(REVB_INPUTS)
	@for seed in $(REVB_DRC_SEEDS); do \
		signoff run $(REVB_SIGNOFF_CONFIG) --only drc --seed $$seed -j $(REVB_DRC_CORES) \
			--out $(SIGNOFF_DIR)/ade_revb_drc_$$seed | grep -E '^(PASS|FAIL|ERROR) +drc'; \
	done

# Run folders only: the trailing slash keeps the logs beside them out.
REVB_DRC_RUNS ?= $(wildcard $(SIGNOFF_DIR)/ade_revb/ $(SIGNOFF_DIR)/ade_revb_drc_*/ $(SIGNOFF_DIR)/drc_*/)

revb-drc-windows:
	@mkdir -p $(REVB_DIR)/reports
	$(PYTHON_EXE) flow/revb_drc_windows.py $(REVB_ECO_DIR)/routed.def $(REVB_PATCH_DIR)/final/ade.def \
		$(REVB_PATCH_DIR)/final/ade.gds eco/revb_patch.tsv $(REVB_DRC_RUNS) | tee $(REVB_DIR)/reports/drc_windows.txt

.PHONY: four-state-rtl-revb
four-state-rtl-revb: revb-sources
	$(MAKE) four-state-rtl RTL="$(REVB_RTL)"

# The own checks of revision B read its netlist, layout, RTL and parasitics.
own-checks-revb:
	$(MAKE) own-checks CHECKS_DIR=$(BUILD)/checks_revb CHECKED_NETLIST=$(REVB_FINAL_DIR)/ade.v \
		CHECKED_DEF=$(REVB_FINAL_DIR)/ade.def CHECKED_GDS=$(REVB_FINAL_DIR)/ade.gds \
		SIGNOFF_PARASITICS=$(SIGNOFF_DIR)/ade_revb/parasitics SCAN_CHAINS=$(REVB_DIR)/flow/scan_chains.txt \
		RTL="$(REVB_RTL)" SYNTH_DIR=$(REVB_SYNTH_DIR)

# The five configurations are judged even when one fails. One after another their
# sign-offs would take about five hours, so they run three at a time and then two,
# each on its share of the cores, and each one's output is printed when its group
# has ended. The groups call sign-off alone: their inputs are built before, and two
# makes at once would make revision B's patched copy at the same time.
SIGNOFF_GROUP_CORES := 5
SIGNOFF_RUN_R11 = signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_GROUP_CORES) --out $(SIGNOFF_DIR)/ade
SIGNOFF_RUN_REVB = signoff run $(REVB_SIGNOFF_CONFIG) --release -j $(SIGNOFF_GROUP_CORES) --out $(SIGNOFF_DIR)/ade_revb
SIGNOFF_RUN_1G = signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_GROUP_CORES) --out $(SIGNOFF_DIR)/ade_1g
SIGNOFF_RUN_WIDE = signoff run $(WIDE_SIGNOFF_CONFIG) --release -j $(SIGNOFF_GROUP_CORES) --out $(SIGNOFF_DIR)/ade_wide
SIGNOFF_RUN_MEM = signoff run $(MEM_SIGNOFF_CONFIG) --release -j $(SIGNOFF_GROUP_CORES) --out $(SIGNOFF_DIR)/ade_mem

# $(call signoff_group,COMMAND NAME ...): the commands at once, then their outputs
define signoff_group
	$(foreach entry,$(1),echo "$(SIGNOFF_RUN_$(entry))";) \
	pids=""; $(foreach entry,$(1),$(SIGNOFF_RUN_$(entry)) > $(SIGNOFF_DIR)/$(entry).out 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	$(foreach entry,$(1),cat $(SIGNOFF_DIR)/$(entry).out;)
endef

signoff: final $(FLOW_DIR)/ade_placed.def $(REVB_INPUTS) grade-final grade-placed-def $(WIDE_INPUTS) $(MEM_INPUTS)
	@mkdir -p $(SIGNOFF_DIR)
	@failed=0; \
	$(MAKE) release-1.1-check || failed=1; \
	$(MAKE) revb-check || failed=1; \
	$(MAKE) grade-check || failed=1; \
	$(MAKE) wide-check || failed=1; \
	$(MAKE) mem-check || failed=1; \
	$(MAKE) bumps-check || failed=1; \
	$(MAKE) bump-pitch || failed=1; \
	$(MAKE) grade-bumps-check || failed=1; \
	$(MAKE) wide-bumps-check || failed=1; \
	$(MAKE) mem-bumps-check || failed=1; \
	$(MAKE) mem-pins-check || failed=1; \
	$(call signoff_group,R11 REVB 1G) \
	$(call signoff_group,WIDE MEM) \
	$(MAKE) reset-probe || failed=1; \
	$(MAKE) own-checks SIGNOFF_PARASITICS=$(SIGNOFF_DIR)/ade/parasitics || failed=1; \
	$(MAKE) own-checks-revb || failed=1; \
	$(MAKE) own-checks-1g || failed=1; \
	$(MAKE) own-checks-wide || failed=1; \
	$(MAKE) own-checks-mem || failed=1; \
	$(MAKE) grade-clock-arrival || failed=1; \
	$(MAKE) mem-clock-arrival || failed=1; \
	$(MAKE) power-groups SIGNOFF_OUT=$(SIGNOFF_DIR)/ade || failed=1; \
	$(MAKE) power-groups CHECKS_DIR=$(BUILD)/checks_revb SIGNOFF_OUT=$(SIGNOFF_DIR)/ade_revb \
		CHECKED_DEF=$(REVB_FINAL_DIR)/ade.def CHECKED_SYNTH_NETLIST=$(REVB_SYNTH_DIR)/ade_synth.v || failed=1; \
	$(MAKE) power-groups-1g || failed=1; \
	$(MAKE) power-groups-wide || failed=1; \
	$(MAKE) power-groups-mem || failed=1; \
	$(MAKE) handoff || failed=1; \
	$(MAKE) handoff-1g || failed=1; \
	$(MAKE) handoff-wide || failed=1; \
	$(MAKE) handoff-mem || failed=1; \
	exit $$failed

# CI
.PHONY: ci ci-flow
ci: signoff-function signoff-function-revb signoff-function-1g signoff-function-wide signoff-function-mem ci-flow \
	signoff-early signoff-early-1g wide-floorplan-targets signoff-early-wide mem-floorplan-targets signoff-early-mem \
	four-state-rtl four-state-rtl-mem four-state-synth reset-probe bump-pitch

ci-flow: place floorplan-targets equivalence timing $(FLOW_DIR)/ade_placed.png

.PHONY: clean-flow
clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(ORFS_HOME) $(FINAL_DIR)

# PATHS AFTER THE FIRST GLOBAL PLACEMENT
.PHONY: first-paths
first-paths: $(RESULTS)/3_place.odb flow/report_paths.tcl
	$(run_first_paths)
	@grep -E '^(ends_under_zero|unit|worst|class|wns|tns)' $(FLOW_DIR)/reports/first_paths.txt

# DENSITY AND CONGESTION MAPS
# Cell cover of the placed design and the gcells that the first global route left
# over their adjusted capacity, as one picture.
$(FLOW_DIR)/maps.png: $(FLOW_DIR)/ade_placed.def $(RESULTS)/5_1_grt.odb flow/maps.py
	python3 flow/maps.py $< $(ORFS_HOME)/reports/asap7/ade/base/congestion_post_repair_timing.rpt $@ \
		$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
