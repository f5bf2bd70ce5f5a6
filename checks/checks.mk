# PROJECT CHECKS
# Each check judges the files as they are and builds nothing, so run it after the
# stage that makes its input. A missing input fails the check.
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 3
FINAL_DIR ?= $(BUILD)/final
CHECKED_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/ade.v $(RESULTS)/6_final.v) $(FINAL_DIR)/ade.v)
CHECKED_DEF ?= $(FINAL_DIR)/ade.def
CHECKED_GDS ?= $(FINAL_DIR)/ade.gds
CHECKED_PLACED_DEF ?= $(FLOW_DIR)/ade_placed.def
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/ade/parasitics
SIGNOFF_OUT ?= $(BUILD)/signoff/ade
CHECKED_SYNTH_NETLIST ?= $(SYNTH_DIR)/ade_synth.v
SPARE_PATCH ?=
POWER_LIMITS ?= signoff/ade.limits.toml
STOCK_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

include tools/checks_tools.mk

check_lefs = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)

# A check passes only on exit 0 with a PASS line and no FAIL line. One that stops
# without a verdict is failed here, so that a crash never reads as a pass.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@( $(2) ) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(SLVT|LVT|RVT|M[0-9]|V[0-9]|parasitics|note|PASS|FAIL)' $(CHECKS_DIR)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): timed out, see $(CHECKS_DIR)/$(1).log"; exit 1; fi; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS_DIR)/$(1).log; then \
		echo "FAIL $(1): cannot run (exit $$status), see $(CHECKS_DIR)/$(1).log"; exit 1; fi; \
	if [ $$status -eq 0 ] && ! grep -q '^PASS' $(CHECKS_DIR)/$(1).log; then \
		echo "FAIL $(1): no verdict, see $(CHECKS_DIR)/$(1).log"; exit 1; fi; \
	[ $$status -eq 0 ] && ! grep -q '^FAIL' $(CHECKS_DIR)/$(1).log
endef

.PHONY: vt-mix gds-layers clock-tree scan-hold floorplan-targets-check own-checks

vt-mix:
	$(call run_check,vt_mix,env CHECK_LEFS="$(check_lefs)" CHECK_DEF=$(CHECKED_DEF) \
		timeout 1800 openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) checks/vt_mix.tcl)

gds-layers:
	$(call run_check,gds_layers,timeout 1800 $(PYTHON_EXE) checks/gds_layers.py $(CHECKED_GDS) $(STOCK_LAYER_MAP))

# CLOCK TREE AT EACH CORNER AND MODE
# Each corner reads its own libraries and its own SPEF from SIGNOFF_PARASITICS, in a
# session of its own for each mode. Every session runs even when one fails. Shift
# reads the shift copies of the sequential libraries, in which a clock gate held open
# by scan_en passes the rising edge, as in sign-off's shift timing.
CHECK_SLOW_LIBS ?= $(call orfs_value,SLOW_LIB_FILES)
CHECK_FAST_LIBS ?= $(call orfs_value,FAST_LIB_FILES)
CHECK_SHIFT_SLOW_LIBS ?= $(call shift_libraries,$(CHECK_SLOW_LIBS))
CHECK_SHIFT_FAST_LIBS ?= $(call shift_libraries,$(CHECK_FAST_LIBS))
CHECK_FUNC_SDC ?= $(SDC)
CHECK_SHIFT_SDC ?= $(SHIFT_SDC)

clock-tree: $(SHIFT_LIB_FILES)
	$(call run_check,clock_tree,failed=0; lefs="$(check_lefs)"; \
		for corner in SS FF; do \
			for mode in func shift; do \
				case $$corner-$$mode in \
					(SS-func) libraries="$(CHECK_SLOW_LIBS)";; \
					(FF-func) libraries="$(CHECK_FAST_LIBS)";; \
					(SS-shift) libraries="$(CHECK_SHIFT_SLOW_LIBS)";; \
					(FF-shift) libraries="$(CHECK_SHIFT_FAST_LIBS)";; \
				esac; \
				if [ $$mode = func ]; then sdc="$(CHECK_FUNC_SDC)"; else sdc="$(CHECK_SHIFT_SDC)"; fi; \
				env CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_LIBS="$$libraries" CHECK_LEFS="$$lefs" \
					CHECK_DEF=$(CHECKED_DEF) CHECK_SDC="$$sdc" CHECK_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
					timeout 1800 openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) checks/clock_tree.tcl; \
				status=$$?; \
				if [ $$status -eq 124 ]; then echo "FAIL clock_tree: $$corner $$mode: timed out"; fi; \
				if [ $$status -ne 0 ]; then failed=1; fi; \
			done; \
		done; \
		exit $$failed)

# SCAN HOLD IN SHIFT
# Every scan input must have a hold check in shift at SS and at FF, one session per
# corner on sign-off's SPEF of that corner.
scan-hold: $(SHIFT_LIB_FILES)
	$(call run_check,scan_hold,failed=0; lefs="$(check_lefs)"; \
		for corner in SS FF; do \
			if [ $$corner = SS ]; then libraries="$(CHECK_SHIFT_SLOW_LIBS)"; else libraries="$(CHECK_SHIFT_FAST_LIBS)"; fi; \
			env CHECK_CORNER=$$corner CHECK_LIBS="$$libraries" CHECK_LEFS="$$lefs" CHECK_DEF=$(CHECKED_DEF) \
				CHECK_SDC=$(CHECK_SHIFT_SDC) CHECK_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
				timeout 1800 openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) checks/scan_hold.tcl; \
			status=$$?; \
			if [ $$status -eq 124 ]; then echo "FAIL scan_hold: $$corner shift: timed out"; fi; \
			if [ $$status -ne 0 ]; then failed=1; fi; \
		done; \
		exit $$failed)

# The floorplan targets of a placed DEF as it is. Unlike floorplan-targets, this
# remakes nothing, so it can judge a copy of the DEF.
floorplan-targets-check:
	$(call run_check,floorplan_targets,env CHECK_LEFS="$(check_lefs)" CHECK_DEF=$(CHECKED_PLACED_DEF) \
		CHECK_CONFIG=$(FLOW_CONFIG) CHECK_SYNTH_COUNTS=$(SYNTH_DIR)/ade_synth_counts.txt \
		timeout 1800 openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) checks/floorplan_targets.tcl)

.PHONY: spare-cells
spare-cells:
	$(call run_check,spare_cells,env CHECK_LEFS="$(check_lefs)" CHECK_DEF=$(CHECKED_DEF) CHECK_SPARE_PATCH=$(SPARE_PATCH) \
		timeout 1800 openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) checks/spare_cells.tcl)

# LAYERS OF A METAL-ONLY CHANGE
# The changed GDS against its start: cells, and each layer's wires and vias.
START_GDS ?= $(FINAL_DIR)/ade.gds

.PHONY: gds-compare
gds-compare:
	$(call run_check,gds_compare,timeout 1800 $(PYTHON_EXE) checks/gds_compare.py $(START_GDS) $(CHECKED_GDS) $(STOCK_LAYER_MAP))

# WORKLOAD POWER BY GROUP
# This is a report and not a check. It passes whenever it runs through, and fails only
# on an input that is missing or does not fit the layout. It reads the power and the
# activity of the sign-off run in SIGNOFF_OUT, which must have judged CHECKED_DEF.
.PHONY: power-groups
power-groups:
	$(call run_check,power_groups,env CHECK_LEFS="$(check_lefs)" CHECK_DEF=$(CHECKED_DEF) \
		CHECK_LIBS="$(call orfs_value,SLOW_LIB_FILES)" CHECK_SDC=$(SDC) \
		CHECK_SYNTH_NETLIST=$(CHECKED_SYNTH_NETLIST) CHECK_SIGNOFF_OUT=$(SIGNOFF_OUT) \
		CHECK_POWER_LIMITS=$(POWER_LIMITS) \
		timeout 1800 openroad -exit -no_init -no_splash -threads 4 flow/power_groups.tcl)
	@sed -n '/^group /,/^$$/p' $(CHECKS_DIR)/power_groups.log

# ALL CHECKS
OWN_CHECKS := scan-shift four-state-rtl four-state-synth four-state-final vt-mix gds-layers clock-tree scan-hold spare-cells

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(CHECKS_DIR)/$$check.out 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		detail=$$(grep -E "^$$verdict " $(CHECKS_DIR)/$$check.out | head -n 1 | sed -E 's/^[A-Z]+ [a-z_]+: //'); \
		echo "$$verdict $$check: $${detail:-see $(CHECKS_DIR)/$$check.out}"; \
	done; \
	exit $$failed
