# METAL-ONLY CHANGE OF REVISION B
# The router applies the patch table to release 1.1's final DEF, routes the patch's
# nets below M6 in a scratch copy in which every other net is fixed, and reads the
# spliced DEF back for the database and netlist. The GDS is streamed from that DEF by
# the flow's stream step, in a flow variant of its own.
REVB_ECO_THREADS := 8
REVB_ROUTING_LAYERS := M2-M5
REVB_VARIANT_RESULTS := $(ORFS_HOME)/results/asap7/ade/revb

revb_lefs = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)

define run_revb_eco
	@rm -rf $(REVB_ECO_DIR) $(REVB_FINAL_DIR)
	@mkdir -p $(REVB_ECO_DIR) $(REVB_FINAL_DIR)
	$(call logged,python3 flow/revb_route.py layers $(FINAL_DIR)/ade.def eco/revb_patch.tsv,$(REVB_ECO_DIR)/layers.log)
	@grep -E '^(PASS|FAIL)' $(REVB_ECO_DIR)/layers.log
	$(call logged,env ECO_LEFS="$(revb_lefs)" ECO_START_DEF=$(FINAL_DIR)/ade.def ECO_PATCH=eco/revb_patch.tsv \
		ECO_ROUTE_PLAN=$(REVB_ECO_DIR)/route_plan.tsv ECO_PATCHED_DEF=$(REVB_ECO_DIR)/patched.def \
		$(LAYPNR) -exit -no_init -no_splash flow/revb_eco.tcl,$(REVB_ECO_DIR)/patch.log)
	@grep '^eco patch' $(REVB_ECO_DIR)/patch.log
	$(call logged,python3 flow/revb_route.py scratch $(REVB_ECO_DIR)/patched.def $(REVB_ECO_DIR)/route_plan.tsv \
		$(REVB_ECO_DIR)/scratch.def,$(REVB_ECO_DIR)/scratch.log)
	$(call logged,env ECO_LEFS="$(revb_lefs)" ECO_SCRATCH_DEF=$(REVB_ECO_DIR)/scratch.def \
		ECO_THREADS=$(REVB_ECO_THREADS) ECO_LAYERS=$(REVB_ROUTING_LAYERS) \
		ECO_ROUTE_DRC=$(REVB_ECO_DIR)/route_drc.rpt ECO_ROUTED_DEF=$(REVB_ECO_DIR)/routed.def \
		$(LAYPNR) -exit -no_init -no_splash flow/revb_route.tcl,$(REVB_ECO_DIR)/route.log)
	$(call logged,python3 flow/revb_route.py splice $(REVB_ECO_DIR)/patched.def $(REVB_ECO_DIR)/route_plan.tsv \
		$(REVB_ECO_DIR)/routed.def $(REVB_FINAL_DIR)/ade.def,$(REVB_ECO_DIR)/splice.log)
	@cat $(REVB_ECO_DIR)/splice.log
	$(call logged,env ECO_LEFS="$(revb_lefs)" ECO_FINAL_DEF=$(REVB_FINAL_DIR)/ade.def \
		ECO_FINAL_DB=$(REVB_FINAL_DIR)/6_final.odb ECO_FINAL_NETLIST=$(REVB_FINAL_DIR)/ade.v \
		ECO_PHYSICAL_CELLS='TAPCELL* FILLER* DECAP*' \
		$(LAYPNR) -exit -no_init -no_splash flow/revb_final.tcl,$(REVB_ECO_DIR)/final.log)
	@rm -rf $(REVB_VARIANT_RESULTS) $(ORFS_HOME)/logs/asap7/ade/revb $(ORFS_HOME)/objects/asap7/ade/revb
	@mkdir -p $(REVB_VARIANT_RESULTS) $(ORFS_HOME)/logs/asap7/ade/revb
	cp $(REVB_FINAL_DIR)/ade.def $(REVB_VARIANT_RESULTS)/6_final.def
	$(call logged,$(ORFS) FLOW_VARIANT=revb do-klayout_tech do-klayout do-gds-merged,$(REVB_ECO_DIR)/gds.log)
	cp $(REVB_VARIANT_RESULTS)/6_1_merged.gds $(REVB_FINAL_DIR)/ade.gds
endef
