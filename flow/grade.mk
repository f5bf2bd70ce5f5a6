# 1.0 GHZ GRADE
# The grade is a new layout of revision B's function at 1.0 GHz in release 1.1's
# outline and pins. It reads the patched copy under build/revb and builds in a folder
# of its own with its own constraints and flow settings. Release 1.1's flow is left as
# it is.
GRADE_DIR := $(BUILD)/ade_1g
GRADE_CONFIG := flow/config_1g.mk
GRADE_SDC := constraints/ade_1g_func.sdc
GRADE_SHIFT_SDC := constraints/ade_1g_shift.sdc
GRADE_PERIOD_NS := 1.0

# The bench and sign-off's power check take the clock from the design file, so the
# grade's copy gives clk_core the grade's period.
.PHONY: grade-sources
grade-sources: revb-sources
	@mkdir -p $(GRADE_DIR)
	@sed 's#"port": "clk_core", "period_ns": [0-9.]*, "target_ns": [0-9.]*#"port": "clk_core", "period_ns": $(GRADE_PERIOD_NS), "target_ns": $(GRADE_PERIOD_NS)#' \
		$(REVB_DIR)/design.json > $(GRADE_DIR)/design.json.new
	@grep -q '"port": "clk_core", "period_ns": $(GRADE_PERIOD_NS),' $(GRADE_DIR)/design.json.new || \
		{ echo "no clk_core period in $(REVB_DIR)/design.json"; exit 1; }
	@if cmp -s $(GRADE_DIR)/design.json.new $(GRADE_DIR)/design.json; then rm $(GRADE_DIR)/design.json.new; \
	else mv $(GRADE_DIR)/design.json.new $(GRADE_DIR)/design.json; echo "grade design.json made"; fi

# Every stage of the grade is the same target of this Makefile, run with the grade's
# folder, settings and RTL: make grade-final, grade-reports, grade-floorplan-targets.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) FLOW_CONFIG=$(GRADE_CONFIG) \
	SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) RTL="$(REVB_RTL)" PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOORPLAN_EXTRA_SCRIPTS="flow/pdn_1g.tcl flow/bump_plan_1g.tcl" CTS_EXTRA_SCRIPTS=flow/cts_1g.tcl

grade-%: grade-sources FORCE
	$(GRADE_MAKE) $*

GRADE_FINAL_DIR := $(GRADE_DIR)/final

# SIGNED-OFF LAYOUT
# make grade-final must build the grade's DEF again byte for byte, the one signed off in run Z6
GRADE_DEF_SHA256 := 759a651f2fd95d6d1bf33de0cc948f980eeb258198091a90d88bfa9267bb0c20

.PHONY: grade-check
grade-check: grade-final
	@sum=$$(sha256sum $(GRADE_FINAL_DIR)/ade.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(GRADE_DEF_SHA256)" ]; then \
		echo "PASS grade_def: $(GRADE_FINAL_DIR)/ade.def equals the DEF signed off in run Z6 ($$sum)"; \
	else echo "FAIL grade_def: $(GRADE_FINAL_DIR)/ade.def has $$sum, the DEF signed off in run Z6 has $(GRADE_DEF_SHA256)"; exit 1; fi
GRADE_PLACED_DEF := $(GRADE_DIR)/flow/ade_placed.def

.PHONY: grade-placed-def
grade-placed-def: grade-sources
	$(GRADE_MAKE) $(GRADE_PLACED_DEF)

# BUMP SOURCES
# Sign-off feeds the grid at the bump points that the grade's plan puts on its M7
# straps. The file is generated from the grade's DEF with the grid settings of its
# flow configuration, and the check makes it again, compares, and holds the bumps
# to release 1.1's.
GRADE_BUMPS := signoff/ade_1g_bumps.toml
grid_setting = $(shell sed -n 's/^export $(1) ?= //p' $(GRADE_CONFIG))
GRADE_BUMP_PLAN = env GRID_SPINE_STRAPS=$(call grid_setting,GRID_SPINE_STRAPS) \
	GRID_SPINE_OUTER_STRAPS=$(call grid_setting,GRID_SPINE_OUTER_STRAPS) \
	GRID_SPINE_INNER_STRAPS=$(or $(call grid_setting,GRID_SPINE_INNER_STRAPS),0) \
	GRID_CROSS_STRAPS=$(call grid_setting,GRID_CROSS_STRAPS) tclsh flow/bump_plan_1g.tcl

.PHONY: grade-bumps grade-bumps-check
grade-bumps:
	$(GRADE_BUMP_PLAN) $(GRADE_FINAL_DIR)/ade.def $(GRADE_BUMPS)

grade-bumps-check:
	@mkdir -p $(GRADE_DIR)/checks
	@$(GRADE_BUMP_PLAN) $(GRADE_FINAL_DIR)/ade.def $(GRADE_DIR)/checks/bumps.toml > /dev/null
	@if ! cmp -s $(GRADE_DIR)/checks/bumps.toml $(GRADE_BUMPS); then \
		echo "FAIL grade_bumps: $(GRADE_BUMPS) differs from the plan of $(GRADE_FINAL_DIR)/ade.def, run make grade-bumps"; exit 1; fi
	@if ! grep -q '^# bump ' $(GRADE_BUMPS) || ! diff <(grep '^# bump ' $(GRADE_BUMPS)) <(grep '^# bump ' signoff/ade_bumps.toml) > /dev/null; then \
		echo "FAIL grade_bumps: the bumps of $(GRADE_BUMPS) are not release 1.1's (signoff/ade_bumps.toml)"; exit 1; fi
	@echo "PASS grade_bumps: $(GRADE_BUMPS) is the plan of $(GRADE_FINAL_DIR)/ade.def, with release 1.1's bumps"

# SIGN-OFF OF THE GRADE
# The grade is judged without the release bars while its pending rows stand, so the
# run passes on SIGNOFF PASS or on SIGNOFF OPEN, in which every failure is a listed
# pending row.
GRADE_SIGNOFF_CONFIG := signoff/ade_1g.toml

.PHONY: signoff-function-1g signoff-early-1g signoff-run-1g own-checks-1g power-groups-1g grade-clock-arrival
signoff-function-1g: grade-sources
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design --out $(SIGNOFF_DIR)/function_1g

signoff-early-1g: grade-synth
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_DIR)/synth/ade_synth.v --out $(SIGNOFF_DIR)/early_1g

signoff-run-1g: grade-final grade-placed-def
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/ade_1g | tee $(SIGNOFF_DIR)/ade_1g.log
	@grep -qE '^SIGNOFF (PASS|OPEN) ' $(SIGNOFF_DIR)/ade_1g.log

own-checks-1g:
	$(GRADE_MAKE) own-checks SIGNOFF_PARASITICS=$(abspath $(SIGNOFF_DIR))/ade_1g/parasitics

power-groups-1g:
	$(GRADE_MAKE) power-groups SIGNOFF_OUT=$(abspath $(SIGNOFF_DIR))/ade_1g POWER_LIMITS=signoff/ade_1g.limits.toml

# The chip balances its tree to the product's, revision B's, arrival at the port registers.
grade-clock-arrival:
	$(call run_check,clock_arrival,$(PYTHON_EXE) checks/clock_arrival.py \
		$(SIGNOFF_DIR)/ade_1g/report.json $(SIGNOFF_DIR)/ade_revb/report.json)

# FIRST PLACEMENT
# The grade's paths after the first global placement, before any repair, timed at
# the slow corner with the grade's constraints.
.PHONY: grade-first-paths
grade-first-paths: grade-sources
	$(GRADE_MAKE) first-paths

# HAND-OFF VIEWS OF THE GRADE
# The same views and checks as revision B's, from the grade's layout and constraints.
# The grade's abstract must equal revision B's in its outline and signal pins.
GRADE_HANDOFF_DIR := $(BUILD)/handoff_1g
GRADE_RESULTS := $(GRADE_DIR)/orfs/results/asap7/ade/base

.PHONY: handoff-1g
handoff-1g:
	@cmp -s $(GRADE_RESULTS)/6_final.odb $(GRADE_FINAL_DIR)/6_final.odb || cp $(GRADE_RESULTS)/6_final.odb $(GRADE_FINAL_DIR)/6_final.odb
	$(MAKE) handoff HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_FINAL_DIR=$(GRADE_FINAL_DIR) \
		HANDOFF_FUNC_SDC=$(GRADE_SDC) HANDOFF_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
		HANDOFF_SIGNOFF_PARASITICS=$(SIGNOFF_DIR)/ade_1g/parasitics HANDOFF_SIGNOFF_TIMING=$(SIGNOFF_DIR)/ade_1g/timing
	$(MAKE) abstract-compare HANDOFF_DIR=$(GRADE_HANDOFF_DIR)
