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
	FLOORPLAN_EXTRA_SCRIPTS="flow/pdn_1g.tcl flow/bump_plan_1g.tcl"

grade-%: grade-sources FORCE
	$(GRADE_MAKE) $*
