# TOOLS
GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
YOSYS := $(shell command -v yosys)
TOOL_THREADS := 8

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version)

# A tool's output goes to its log, and only the end of the log is shown when it fails.
define logged
	@mkdir -p $(dir $(2))
	@echo "log: $(2)"
	@( $(1) ) > $(abspath $(2)) 2>&1 || { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }
endef

# LAYOUT FLOW
# The router runs OpenROAD-flow-scripts with the design's own configuration. The flow's
# make is told that the results of earlier stages are up to date, since the stamps of
# this Makefile decide what is redone.
# The router's hold repair pads ends that already meet the margin as well. Each
# repair from the tree on mends only the ends under the margin, and the post-route
# stage takes the rest.
REPAIR_HOLD_ARGS := -hold_missed_only

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) REPAIR_HOLD_ARGS='$(REPAIR_HOLD_ARGS)' \
	OPENROAD_EXE=$(LAYPNR) YOSYS_EXE=$(YOSYS) NUM_CORES=$(TOOL_THREADS) \
	WORK_HOME=$(ORFS_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/ade_synth.v) SDC_FILE=$(abspath $(SDC)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

orfs_value = $$($(ORFS) -s print-$(1) | sed -n 's/^$(1): //p')

ORFS_KEEP_SYNTH = $(foreach file,1_2_yosys.v 1_2_yosys.sdc,-o $(RESULTS)/$(file))
ORFS_KEEP_FLOORPLAN = $(ORFS_KEEP_SYNTH) \
	$(foreach file,1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_1_floorplan.sdc 2_floorplan.odb 2_floorplan.sdc,-o $(RESULTS)/$(file))
ORFS_KEEP_PLACE = $(ORFS_KEEP_FLOORPLAN) $(foreach file,3_place.odb 3_place.sdc,-o $(RESULTS)/$(file))
ORFS_KEEP_CTS = $(ORFS_KEEP_PLACE) $(foreach file,4_cts.odb 4_cts.sdc,-o $(RESULTS)/$(file))
ORFS_KEEP_GLOBAL_ROUTE = $(ORFS_KEEP_CTS) $(foreach file,5_1_grt.odb 5_1_grt.sdc,-o $(RESULTS)/$(file))
ORFS_KEEP_ROUTE = $(ORFS_KEEP_GLOBAL_ROUTE) \
	$(foreach file,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc,-o $(RESULTS)/$(file))

# SYNTHESIS
# The RTL is copied first, so that synthesis and the reference of the equivalence
# check read the same text.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL)))

define run_synthesis
	@rm -rf $(SYNTH_DIR)/rtl
	@mkdir -p $(SYNTH_DIR)/rtl
	@cp $(RTL) $(SYNTH_DIR)/rtl/
	$(call logged,env \
		SYNTH_LIBS="$(call orfs_value,WC_NLDM_LIB_FILES)" \
		SYNTH_MACRO_LIBS="$(call orfs_value,ADDITIONAL_LIBS)" \
		SYNTH_TECH_LEF="$(call orfs_value,TECH_LEF)" \
		SYNTH_LEFS="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
		SYNTH_SET_RC="$(call orfs_value,SET_RC_TCL)" \
		SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
		SYNTH_RTL='$(SYNTH_RTL)' \
		SYNTH_SDC=$(SDC) \
		SYNTH_THREADS=$(TOOL_THREADS) \
		SYNTH_DIR=$(SYNTH_DIR) \
		$(GATESYN) tools/synth.tcl,$(SYNTH_DIR)/ade_synth.log)
	@cat $(SYNTH_DIR)/ade_synth_counts.txt
endef

# FLOORPLAN AND PLACEMENT
define run_floorplan
	$(call logged,$(ORFS) clean_synth clean_floorplan clean_place,$(FLOW_DIR)/logs/clean.log)
	$(call logged,$(ORFS) synth,$(FLOW_DIR)/logs/synth.log)
	$(call logged,$(ORFS) $(ORFS_KEEP_SYNTH) floorplan,$(FLOW_DIR)/logs/floorplan.log)
endef

define run_place
	$(call logged,$(ORFS) clean_place,$(FLOW_DIR)/logs/clean_place.log)
	$(call logged,$(ORFS) $(ORFS_KEEP_FLOORPLAN) place,$(FLOW_DIR)/logs/place.log)
endef

# CLOCK TREE, ROUTING AND FINAL LAYOUT
# Each stage starts from the saved database of the one before, which the flow's make
# is told to keep.
define run_cts
	$(call logged,$(ORFS) clean_cts,$(FLOW_DIR)/logs/clean_cts.log)
	$(call logged,$(ORFS) $(ORFS_KEEP_PLACE) cts,$(FLOW_DIR)/logs/cts.log)
endef

define run_global_route
	$(call logged,$(ORFS) clean_route,$(FLOW_DIR)/logs/clean_route.log)
	$(call logged,$(ORFS) $(ORFS_KEEP_CTS) grt,$(FLOW_DIR)/logs/grt.log)
endef

define run_route
	@rm -f $(addprefix $(RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
	$(call logged,$(ORFS) $(ORFS_KEEP_GLOBAL_ROUTE) route,$(FLOW_DIR)/logs/route.log)
endef

# The repair on the routed layout always runs, and its database takes the place of
# the flow's fill stage, which adds nothing on this platform. The DEF and netlist are
# written from the final database, and the GDS is the one that the flow streamed from
# the same database's DEF.
ECO_HOLD_ARGS := $(REPAIR_HOLD_ARGS)
ORFS_KEEP_ECO = $(ORFS_KEEP_ROUTE) $(foreach file,6_1_fill.odb 6_1_fill.sdc,-o $(RESULTS)/$(file))

define run_final
	$(call logged,$(ORFS) clean_finish,$(FLOW_DIR)/logs/clean_finish.log)
	@rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc
	$(call logged,env \
		ECO_SLOW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
		ECO_FAST_LIBS="$(call orfs_value,FAST_LIB_FILES)" \
		ECO_SET_RC="$(call orfs_value,SET_RC_TCL)" \
		ECO_RCX_RULES="$(call orfs_value,RCX_RULES)" \
		ECO_DONT_USE='$(FLOW_DONT_USE)' \
		ECO_SDC=$(SDC) \
		ECO_INPUT_DB=$(RESULTS)/5_route.odb \
		ECO_OUTPUT_DB=$(RESULTS)/5_4_eco.odb \
		ECO_WORK=$(FLOW_DIR)/eco \
		MIN_ROUTING_LAYER=$(call orfs_value,MIN_ROUTING_LAYER) \
		MIN_CLK_ROUTING_LAYER=$(call orfs_value,MIN_CLK_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
		ECO_HOLD_MARGIN=$(call orfs_value,ECO_HOLD_MARGIN) \
		ECO_SETUP_MARGIN=$(call orfs_value,ECO_SETUP_MARGIN) \
		ECO_ROUNDS=$(call orfs_value,ECO_ROUNDS) \
		ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' \
		LEAKAGE_SETUP_FLOOR=$(call orfs_value,LEAKAGE_SETUP_FLOOR) \
		LEAKAGE_HOLD_FLOOR=$(call orfs_value,LEAKAGE_HOLD_FLOOR) \
		$(LAYPNR) -threads $(TOOL_THREADS) -exit -no_splash flow/eco.tcl,$(FLOW_DIR)/logs/eco.log)
	@grep -E '^eco ' $(FLOW_DIR)/logs/eco.log
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(call logged,$(ORFS) $(ORFS_KEEP_ECO) finish,$(FLOW_DIR)/logs/final.log)
	@mkdir -p $(FINAL_DIR)
	$(call logged,env \
		FINAL_DB=$(RESULTS)/6_final.odb \
		FINAL_DEF=$(FINAL_DIR)/ade.def \
		FINAL_NETLIST=$(FINAL_DIR)/ade.v \
		FINAL_PHYSICAL_CELLS='TAPCELL* FILLER* DECAP*' \
		$(LAYPNR) -exit -no_splash flow/final.tcl,$(FLOW_DIR)/logs/final_export.log)
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/ade.gds
endef

# TIMING AND FIGURES OF A STAGE
# The stage is timed once in each mode, at both corners, with the committed
# constraints read against the built tree.
define run_stage_report
	@mkdir -p $(dir $(3))
	$(call logged,for mode_sdc in $(SDC) $(SHIFT_SDC); do env \
		REPORT_DB=$(1) \
		REPORT_PARASITICS=$(2) \
		REPORT_SDC=$$mode_sdc \
		REPORT_SLOW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
		REPORT_FAST_LIBS="$(call orfs_value,FAST_LIB_FILES)" \
		REPORT_SET_RC="$(call orfs_value,SET_RC_TCL)" \
		REPORT_RCX_RULES="$(call orfs_value,RCX_RULES)" \
		REPORT_SPEF=$(basename $(3)).spef \
		$(LAYPNR) -exit -no_splash flow/report_stage.tcl || exit 1; done,$(3))
	@grep -E '^(mode|setup|hold|tns|skew|latency|cells|vt_|utilization)' $(3)
endef

define run_hold_buffers
	$(call logged,env \
		HOLD_DB=$(RESULTS)/6_final.odb \
		HOLD_REPAIR_CELLS=$(FLOW_DIR)/eco/eco_cells.txt \
		$(LAYPNR) -exit -no_splash flow/hold_buffers.tcl,$@)
	@sed -n '/^kind/,$$p' $@
endef

# DEF, as OpenROAD cannot read the router's database, and the netlists
define run_export
	@mkdir -p $(EQUIVALENCE_DIR)/netlist
	$(call logged,env \
		EXPORT_DB=$(RESULTS)/3_place.odb \
		EXPORT_DEF=$(FLOW_DIR)/ade_placed.def \
		EXPORT_NETLIST=$(FLOW_DIR)/ade_placed.v \
		EXPORT_EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/netlist/ade_placed.v \
		EXPORT_PHYSICAL_CELLS='TAPCELL*' \
		$(LAYPNR) -exit -no_splash flow/export.tcl,$(FLOW_DIR)/logs/export.log)
endef

# TIMING OF A PLACED STAGE AT THE SLOW CORNER
define run_timing_report
	$(call logged,env \
		TIMING_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
		TIMING_DB=$(1) \
		TIMING_SDC=$(RESULTS)/1_2_yosys.sdc \
		TIMING_SET_RC="$(call orfs_value,SET_RC_TCL)" \
		$(LAYPNR) -exit -no_splash flow/report_timing.tcl,$(2))
	@grep -E '^(wns|tns|worst slack|vt_)' $(2)
endef

# PATHS AFTER THE FIRST GLOBAL PLACEMENT
define run_first_paths
	$(call logged,env \
		PATHS_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
		PATHS_DB=$(RESULTS)/3_3_place_gp.odb \
		PATHS_SDC=$(RESULTS)/1_2_yosys.sdc \
		PATHS_SET_RC="$(call orfs_value,SET_RC_TCL)" \
		$(LAYPNR) -exit -no_splash flow/report_paths.tcl,$(FLOW_DIR)/reports/first_paths.txt)
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in
# the resolved folder with every input one level below. The reference has no scan
# outputs and the check holds scan_en low. With two clocks the pulse rule is off, so
# glitches and crossings are left to the crossing check of sign-off.
define run_reference
	@rm -rf $(EQUIVALENCE_DIR)/reference $(EQUIVALENCE_DIR)/stages
	@mkdir -p $(EQUIVALENCE_DIR)/reference
	$(call logged,$(GATESYN) ref --top ade --threads $(TOOL_THREADS) \
		$$(for library in $(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS); do echo --lib $$library; done) \
		--remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/reference/ade_reference.findings \
		-o $(EQUIVALENCE_DIR)/reference/ade_reference.v $(SYNTH_RTL),$(FLOW_DIR)/logs/reference.log)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/stages
endef

define run_equivalence
	@folder=$$(realpath $(EQUIVALENCE_DIR)); \
	libraries=$$(for library in $(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS); do printf "'%s', " $$(realpath $$library); done); \
	{ echo "input_paths:"; \
	  echo "  - ['reference/ade_reference.v', 'reference/ade_reference.v.boxes']"; \
	  echo "  - ['netlist/ade_placed.v', 'reference/ade_reference.v.boxes']"; \
	  echo "verilog_design1_top: 'ade'"; \
	  echo "verilog_design2_top: 'ade'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_cfg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'equivalence.json'"; \
	} > $$folder/job.yaml
	$(call logged,cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQCHECK) --config job.yaml,$(FLOW_DIR)/logs/equivalence.log)
	@tail -n 3 $(FLOW_DIR)/logs/equivalence.log
endef
