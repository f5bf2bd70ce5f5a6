# DERIVATIVE M
# Derivative M is revision B's block with each bank's operand memory in two 256x32
# macros, a drop-in for the 850 MHz product: release 1.1's outline, signal pins, bump
# points and clock arrival. Its RTL is revision B's patched copy with one more patch,
# eco/mem_rtl.patch, to the operand_ram wrapper alone, and the model of the new macro
# from eco/mem_model. It synthesizes with release 1.1's script and constraints and
# builds in a folder of its own with its own floorplan scripts and flow settings.
MEM_DIR := $(BUILD)/mem
MEM_CONFIG := flow/config_mem.mk
MEM_PATCHES := eco/mem_rtl.patch
MEM_MODELS := $(wildcard eco/mem_model/*.sv)
MEM_FLOORPLAN_SCRIPTS := flow/mem_plan.tcl flow/pins_mem.tcl flow/pins_release_1_1.tsv flow/macros_mem.tcl \
	flow/pdn_1g.tcl flow/bump_plan_1g.tcl

# The copy is made again on every call from revision B's, and each part is replaced
# only when its content changes. The bench reads the new macro's model in place of
# the 256x64 one.
.PHONY: mem-sources
mem-sources: revb-sources
	@rm -rf $(MEM_DIR).new
	@mkdir -p $(MEM_DIR).new $(MEM_DIR)
	@cp -r $(REVB_DIR)/rtl $(REVB_DIR)/tb $(REVB_DIR)/model $(MEM_DIR).new/
	@for patch in $(MEM_PATCHES); do patch -s -p1 -d $(MEM_DIR).new < $$patch || exit 1; done
	@find $(MEM_DIR).new -name '*.orig' -delete
	@cp $(MEM_MODELS) $(MEM_DIR).new/model/macros/
	@sed -e 's#"$(REVB_DIR)/#"$(MEM_DIR)/#' -e 's#/model/macros/fakeram_256x64\.sv"#/model/macros/fakeram7_256x32.sv"#' \
		-e 's#"macros": \["fakeram_256x64", #"macros": ["fakeram7_256x32", #' -e 's#"config": "flow/config.mk"#"config": "$(MEM_CONFIG)"#' \
		$(REVB_DIR)/design.json > $(MEM_DIR).new/design.json
	@if grep -q 256x64 $(MEM_DIR).new/design.json || ! grep -q '"$(MEM_CONFIG)"' $(MEM_DIR).new/design.json; then \
		echo "the 256x64 macro, its model or the flow settings remain in $(MEM_DIR)/design.json"; exit 1; fi
	@for item in rtl tb model design.json; do \
		if ! diff -r -q $(MEM_DIR).new/$$item $(MEM_DIR)/$$item > /dev/null 2>&1; then \
			rm -rf $(MEM_DIR)/$$item; mv $(MEM_DIR).new/$$item $(MEM_DIR)/; echo "derivative M $$item made"; fi; \
	done
	@rm -rf $(MEM_DIR).new

MEM_RTL = $(wildcard $(MEM_DIR)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(MEM_DIR)/rtl/*.sv)))

# Every stage of M is the same target of this Makefile, run with M's folder,
# settings and RTL: make mem-final, mem-reports, mem-floorplan-targets.
MEM_MAKE = $(MAKE) --no-print-directory BUILD=$(MEM_DIR) FLOW_CONFIG=$(MEM_CONFIG) \
	RTL="$(MEM_RTL)" PLATFORM_DIR=$(PLATFORM_DIR) FLOORPLAN_EXTRA_SCRIPTS="$(MEM_FLOORPLAN_SCRIPTS)" \
	MACRO_MODELS="$(MEM_DIR)/model/macros/fakeram7_256x32.sv $(MEM_DIR)/model/macros/fakeregfile_64x64.sv" \
	CTS_EXTRA_SCRIPTS=flow/cts_1g.tcl

mem-%: mem-sources FORCE
	$(MEM_MAKE) $*

MEM_FINAL_DIR := $(MEM_DIR)/final

# The layout signed off in run Z5, which make mem-final must build again byte for byte
MEM_DEF_SHA256 := 6265ec8fc8e2c4974a72d0e87d086f9b1750c34b4215f896d6cdeca4f44e2b98

.PHONY: mem-check
mem-check: mem-sources
	$(MEM_MAKE) final
	@sum=$$(sha256sum $(MEM_FINAL_DIR)/ade.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(MEM_DEF_SHA256)" ]; then \
		echo "PASS mem_def: $(MEM_FINAL_DIR)/ade.def equals the DEF signed off in run Z5 ($$sum)"; \
	else echo "FAIL mem_def: $(MEM_FINAL_DIR)/ade.def has $$sum, the DEF signed off in run Z5 has $(MEM_DEF_SHA256)"; exit 1; fi
MEM_PLACED_DEF := $(MEM_DIR)/flow/ade_placed.def

.PHONY: mem-placed-def mem-file mem-first-paths mem-placed-picture
mem-placed-def: mem-sources
	$(MEM_MAKE) $(MEM_PLACED_DEF)

# Any file of M's build, by its path: make mem-file FILE=build/mem/flow/reports/grt.txt
mem-file: mem-sources
	$(MEM_MAKE) $(FILE)

# M's paths after the first global placement, before any repair, at the slow corner
mem-first-paths: mem-sources
	$(MEM_MAKE) first-paths

mem-placed-picture: mem-sources
	$(MEM_MAKE) $(MEM_DIR)/flow/ade_placed.png

# SIGNAL PINS
# The pin table is written from release 1.1's final DEF, and the check writes it
# again and compares.
MEM_PIN_TABLE := flow/pins_release_1_1.tsv

.PHONY: mem-pins mem-pins-check
mem-pins: $(FINAL_DIR)/ade.def
	python3 flow/pin_table.py $< $(MEM_PIN_TABLE)

mem-pins-check: $(FINAL_DIR)/ade.def
	@mkdir -p $(MEM_DIR)/checks
	@python3 flow/pin_table.py $< $(MEM_DIR)/checks/pins.tsv > /dev/null
	@if cmp -s $(MEM_DIR)/checks/pins.tsv $(MEM_PIN_TABLE); then \
		echo "PASS mem_pins: $(MEM_PIN_TABLE) is the pin table of $<"; \
	else echo "FAIL mem_pins: $(MEM_PIN_TABLE) differs from the pin table of $<, run make mem-pins"; exit 1; fi

# BUMP SOURCES
# M feeds its grid at release 1.1's bumps. The file is written from M's DEF with the
# grid settings of its flow configuration, and the check makes it again, compares,
# and holds the bumps to release 1.1's. The source points differ with M's bundles.
MEM_BUMPS := signoff/ade_mem_bumps.toml
mem_grid_setting = $(shell sed -n 's/^export $(1) ?= //p' $(MEM_CONFIG))
MEM_BUMP_PLAN = env GRID_SPINE_STRAPS=$(call mem_grid_setting,GRID_SPINE_STRAPS) \
	GRID_SPINE_OUTER_STRAPS=$(call mem_grid_setting,GRID_SPINE_OUTER_STRAPS) \
	GRID_SPINE_INNER_STRAPS=$(or $(call mem_grid_setting,GRID_SPINE_INNER_STRAPS),0) \
	GRID_CROSS_STRAPS=$(call mem_grid_setting,GRID_CROSS_STRAPS) tclsh flow/bump_plan_1g.tcl

.PHONY: mem-bumps mem-bumps-check
mem-bumps:
	$(MEM_BUMP_PLAN) $(MEM_FINAL_DIR)/ade.def $(MEM_BUMPS)
	@sed -i 's#^\# Generated by flow/bump_plan_1g.tcl (make grade-bumps)#\# Generated by flow/bump_plan_1g.tcl (make mem-bumps)#' $(MEM_BUMPS)

mem-bumps-check:
	@mkdir -p $(MEM_DIR)/checks
	@$(MEM_BUMP_PLAN) $(MEM_FINAL_DIR)/ade.def $(MEM_DIR)/checks/bumps.toml > /dev/null
	@sed -i 's#^\# Generated by flow/bump_plan_1g.tcl (make grade-bumps)#\# Generated by flow/bump_plan_1g.tcl (make mem-bumps)#' $(MEM_DIR)/checks/bumps.toml
	@if ! cmp -s $(MEM_DIR)/checks/bumps.toml $(MEM_BUMPS); then \
		echo "FAIL mem_bumps: $(MEM_BUMPS) differs from the plan of $(MEM_FINAL_DIR)/ade.def, run make mem-bumps"; exit 1; fi
	@if ! grep -q '^# bump ' $(MEM_BUMPS) || ! diff <(grep '^# bump ' $(MEM_BUMPS)) <(grep '^# bump ' signoff/ade_bumps.toml) > /dev/null; then \
		echo "FAIL mem_bumps: the bumps of $(MEM_BUMPS) are not release 1.1's (signoff/ade_bumps.toml)"; exit 1; fi
	@echo "PASS mem_bumps: $(MEM_BUMPS) is the plan of $(MEM_FINAL_DIR)/ade.def, with release 1.1's bumps"

# SIGN-OFF OF M
MEM_SIGNOFF_CONFIG := signoff/ade_mem.toml
MEM_INPUTS := mem-sources mem-final mem-placed-def

.PHONY: signoff-function-mem signoff-early-mem signoff-run-mem own-checks-mem power-groups-mem mem-clock-arrival
signoff-function-mem: mem-sources
	signoff run $(MEM_SIGNOFF_CONFIG) --only lock,design --out $(SIGNOFF_DIR)/function_mem

signoff-early-mem: mem-placed-def
	signoff run $(MEM_SIGNOFF_CONFIG) --early $(MEM_PLACED_DEF) --out $(SIGNOFF_DIR)/early_mem

signoff-run-mem: $(MEM_INPUTS)
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(MEM_SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/ade_mem

own-checks-mem:
	$(MEM_MAKE) own-checks SIGNOFF_PARASITICS=$(abspath $(SIGNOFF_DIR))/ade_mem/parasitics

power-groups-mem:
	$(MEM_MAKE) power-groups SIGNOFF_OUT=$(abspath $(SIGNOFF_DIR))/ade_mem POWER_LIMITS=signoff/ade_mem.limits.toml

# The chip balances its tree to the product's, revision B's, arrival at the port registers.
mem-clock-arrival:
	$(call run_check,clock_arrival_mem,$(PYTHON_EXE) checks/clock_arrival.py \
		$(SIGNOFF_DIR)/ade_mem/report.json $(SIGNOFF_DIR)/ade_revb/report.json)

# HAND-OFF VIEWS OF M
# The same views and checks as revision B's, from M's layout. M keeps release 1.1's
# footprint, so its abstract must equal revision B's in outline and signal pins. The
# views read M's libraries and abstracts, those of its flow settings.
MEM_HANDOFF_DIR := $(BUILD)/handoff_mem
MEM_RESULTS := $(MEM_DIR)/orfs/results/asap7/ade/base

.PHONY: handoff-mem
handoff-mem:
	@cmp -s $(MEM_RESULTS)/6_final.odb $(MEM_FINAL_DIR)/6_final.odb || cp $(MEM_RESULTS)/6_final.odb $(MEM_FINAL_DIR)/6_final.odb
	$(MAKE) handoff FLOW_CONFIG=$(MEM_CONFIG) HANDOFF_DIR=$(MEM_HANDOFF_DIR) HANDOFF_FINAL_DIR=$(MEM_FINAL_DIR) \
		HANDOFF_SIGNOFF_PARASITICS=$(SIGNOFF_DIR)/ade_mem/parasitics HANDOFF_SIGNOFF_TIMING=$(SIGNOFF_DIR)/ade_mem/timing
	$(MAKE) abstract-compare HANDOFF_DIR=$(MEM_HANDOFF_DIR)

.PHONY: four-state-rtl-mem
four-state-rtl-mem: mem-sources
	$(MEM_MAKE) four-state-rtl
