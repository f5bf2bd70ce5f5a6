# HAND-OFF VIEWS FROM THE ROUTER'S DATABASE
# OpenROAD cannot read the router's database, so the router itself writes the abstract
# and the timing views.
define run_abstract
	$(call logged,env \
		ABSTRACT_DB=$(1) \
		ABSTRACT_LEF=$(2) \
		$(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_splash flow/abstract.tcl,$(HANDOFF_DIR)/logs/abstract.log)
endef

# Each corner is written in a session with that corner's libraries alone. With both
# loaded, the fast view takes the slow corner's clock-to-output. The router reads the
# parasitics that OpenROAD extracted, since its own extraction differs from sign-off's.
HANDOFF_TIMER_SETTINGS := tools/timing_view_settings.tcl

define run_timing_view
	$(call logged,env \
		VIEW_CORNER=$(1) \
		VIEW_LIBS="$(2)" \
		VIEW_DB=$(HANDOFF_INPUTS)/6_final.odb \
		VIEW_SPEF=$(HANDOFF_DIR)/ade_$(1).spef \
		VIEW_TIMER_SETTINGS=$(HANDOFF_TIMER_SETTINGS) \
		VIEW_SDC=$(HANDOFF_VIEW_SDC) \
		VIEW_LIBERTY=$(HANDOFF_DIR)/ade_$(1).lib \
		$(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_splash flow/timing_view.tcl,$(HANDOFF_DIR)/logs/timing_$(1).log)
endef
