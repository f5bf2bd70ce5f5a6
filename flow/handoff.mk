# HAND-OFF VIEWS
# Another layout's views are made with the same names in a folder of their own, from
# that layout's final files, constraints and sign-off parasitics.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_INPUTS := $(HANDOFF_DIR)/inputs
HANDOFF_THREADS := 4
HANDOFF_FUNC_SDC ?= constraints/ade_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/ade_shift.sdc
HANDOFF_SIGNOFF_PARASITICS ?= $(SIGNOFF_DIR)/ade_revb/parasitics
HANDOFF_SIGNOFF_TIMING ?= $(SIGNOFF_DIR)/ade_revb/timing
# The pin sides that the abstract is held to: release 1.1's, or W's
HANDOFF_PIN_PLAN ?= release
FINAL_DIR ?= $(BUILD)/final

include tools/handoff_tools.mk

HANDOFF_SHIFT_LIB_DIR := $(HANDOFF_DIR)/shift_lib
HANDOFF_SHIFT_LIBS := $(addprefix $(HANDOFF_SHIFT_LIB_DIR)/,$(filter %_SS_nldm_220123.lib %_FF_nldm_220123.lib,$(SHIFT_SEQ_LIBS)))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,ade.gds ade.lef ade.v ade_ss.lib ade_ff.lib \
	ade_ss.spef ade_ff.spef ade_func.sdc ade_shift.sdc) $(HANDOFF_SHIFT_LIBS)

.PHONY: handoff handoff-views handoff-check
handoff: handoff-views
	$(check_handoff_views)

handoff-views: $(HANDOFF_VIEWS)

handoff-check:
	$(check_handoff_views)

# INPUTS
# The views are built from copies of the final layout, so that a new run of the flow
# cannot change the source of one view under another. Handing off builds no layout:
# run make final first.
# The views are those of revision B's layout, laid out from its RTL in build/revb.
HANDOFF_FINAL_DIR ?= $(REVB_FINAL_DIR)
HANDOFF_SOURCES := $(addprefix $(HANDOFF_FINAL_DIR)/,ade.gds ade.v ade.def 6_final.odb)
HANDOFF_COPIES := $(addprefix $(HANDOFF_INPUTS)/,$(notdir $(HANDOFF_SOURCES)))

$(HANDOFF_INPUTS)/sources.sum: FORCE
	@mkdir -p $(HANDOFF_INPUTS)
	@sha256sum $(HANDOFF_SOURCES) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hand-off sources changed"; fi

# A copy whose sum differs from the one taken before was written by the flow meanwhile.
$(HANDOFF_COPIES) &: $(HANDOFF_INPUTS)/sources.sum
	cp $(HANDOFF_SOURCES) $(HANDOFF_INPUTS)/
	@sha256sum $(HANDOFF_COPIES) | cut -d' ' -f1 | cmp -s - $< || { echo "the final layout changed during the copy, run make handoff again"; rm -f $<; exit 1; }

# LAYOUT AND NETLIST
$(HANDOFF_DIR)/ade.gds: $(HANDOFF_INPUTS)/ade.gds
	cp $< $@

$(HANDOFF_DIR)/ade.v: $(HANDOFF_INPUTS)/ade.v
	cp $< $@

# ABSTRACT
$(HANDOFF_DIR)/work/ade_abstract.lef: $(HANDOFF_INPUTS)/6_final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	$(call run_abstract,$<,$@)

# The writer also blocks the Vt implant layers over the die. Those are dropped, so that
# the view holds M1 to M7 alone.
$(HANDOFF_DIR)/ade.lef: $(HANDOFF_DIR)/work/ade_abstract.lef
	awk '/^  OBS/ {obstruction = 1; print; next} \
	     obstruction && /^  END/ {obstruction = 0} \
	     obstruction && /^ +LAYER/ {keep = ($$2 ~ /^M[1-7]$$/)} \
	     !obstruction || keep' $< > $@

# PARASITICS
# OpenROAD extracts the DEF with the platform's rules and layer values, as sign-off
# does, and gives the same file. The router's own extraction reads some 14% more
# capacitance, which put the views' arcs several ps off sign-off's. The rules hold a
# single RC model, so both corners take the same file.
handoff_lefs = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)

$(HANDOFF_DIR)/ade_ss.spef $(HANDOFF_DIR)/ade_ff.spef &: $(HANDOFF_INPUTS)/ade.def flow/view_parasitics.tcl
	$(call logged,env \
		VIEW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
		VIEW_LEFS="$(handoff_lefs)" \
		VIEW_DEF=$(HANDOFF_INPUTS)/ade.def \
		VIEW_SET_RC=$(call orfs_value,SET_RC_TCL) \
		VIEW_RCX_RULES=$(call orfs_value,RCX_RULES) \
		VIEW_SPEFS="$(HANDOFF_DIR)/ade_ss.spef $(HANDOFF_DIR)/ade_ff.spef" \
		openroad -threads $(HANDOFF_THREADS) -exit -no_init -no_splash flow/view_parasitics.tcl,$(HANDOFF_DIR)/logs/parasitics.log)

# TIMING VIEWS
# The views are written from the function mode without the drivers of the inputs,
# which the chip's own timing adds. A driver left in would count into every arc.
HANDOFF_VIEW_SDC := $(HANDOFF_DIR)/work/ade_views.sdc

$(HANDOFF_VIEW_SDC): $(HANDOFF_FUNC_SDC)
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

$(HANDOFF_DIR)/ade_ss.lib: $(HANDOFF_INPUTS)/6_final.odb $(HANDOFF_DIR)/ade_ss.spef $(HANDOFF_VIEW_SDC) flow/timing_view.tcl \
		$(HANDOFF_TIMER_SETTINGS)
	$(call run_timing_view,ss,$(call orfs_value,SLOW_LIB_FILES))

$(HANDOFF_DIR)/ade_ff.lib: $(HANDOFF_INPUTS)/6_final.odb $(HANDOFF_DIR)/ade_ff.spef $(HANDOFF_VIEW_SDC) flow/timing_view.tcl \
		$(HANDOFF_TIMER_SETTINGS)
	$(call run_timing_view,ff,$(call orfs_value,FAST_LIB_FILES))

# SEQUENTIAL LIBRARIES FOR SHIFT MODE
# The shift constraints are resolved and must be timed with the sequential libraries
# whose clock gates keep their CLK to GCLK arc under scan_en, so these copies go with
# the views. The chip reads them in place of the kit's SEQ files at SS and FF.
$(HANDOFF_SHIFT_LIB_DIR)/%.lib: $(SHIFT_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# The flow's library list of a corner with the SEQ files taken from the hand-off
handoff_libraries = $(subst $(SHIFT_LIB_DIR)/,$(HANDOFF_SHIFT_LIB_DIR)/,$(call shift_libraries,$(call orfs_value,$(1))))

# CONSTRAINTS BY MODE
# OpenROAD resolves the constraints on the slow corner's parasitics, as sign-off does,
# so that each port delay refers to the register that sign-off picks at SS. The
# router's timer picked another one for revision B.
# Both modes are resolved with the shift-mode SEQ libraries, as sign-off times them.
# With the kit's own files no register behind a clock gate has a clock in shift, and
# the shift file refers its ports to another register. Function mode is the same
# with either.
HANDOFF_SLOW_SHIFT_LIBS := $(filter %_SS_nldm_220123.lib,$(SHIFT_LIB_FILES))

define run_mode_sdc
	$(call logged,env \
		MODE_LIBS="$(call shift_libraries,$(call orfs_value,SLOW_LIB_FILES))" \
		MODE_LEFS="$(handoff_lefs)" \
		MODE_DEF=$(HANDOFF_INPUTS)/ade.def \
		MODE_SPEF=$(HANDOFF_DIR)/ade_ss.spef \
		MODE_SDC=$(1) \
		MODE_SDC_OUT=$(2) \
		openroad -threads $(HANDOFF_THREADS) -exit -no_init -no_splash flow/mode_sdc.tcl,$(HANDOFF_DIR)/logs/$(notdir $(basename $(2))).log)
endef

$(HANDOFF_DIR)/ade_func.sdc: $(HANDOFF_FUNC_SDC) $(HANDOFF_INPUTS)/ade.def $(HANDOFF_DIR)/ade_ss.spef flow/mode_sdc.tcl \
		$(HANDOFF_SLOW_SHIFT_LIBS)
	$(call run_mode_sdc,$<,$@)

$(HANDOFF_DIR)/ade_shift.sdc: $(HANDOFF_SHIFT_SDC) $(HANDOFF_INPUTS)/ade.def $(HANDOFF_DIR)/ade_ss.spef flow/mode_sdc.tcl \
		$(HANDOFF_SLOW_SHIFT_LIBS)
	$(call run_mode_sdc,$<,$@)

# CHECK OF THE VIEWS
handoff handoff-check: CHECKS_DIR := $(HANDOFF_DIR)

define check_handoff_views
	$(call run_check,handoff_views,env \
		CHECK_LEF=$(HANDOFF_DIR)/ade.lef \
		CHECK_DEF=$(HANDOFF_INPUTS)/ade.def \
		CHECK_PIN_PLAN=$(HANDOFF_PIN_PLAN) \
		CHECK_SLOW_LIBERTY=$(HANDOFF_DIR)/ade_ss.lib \
		CHECK_FAST_LIBERTY=$(HANDOFF_DIR)/ade_ff.lib \
		CHECK_WORK=$(HANDOFF_DIR)/work \
		timeout 600 sta -no_splash -exit checks/handoff_views.tcl)
	$(call check_view_ports,ss,SS,SLOW_LIB_FILES)
	$(call check_view_ports,ff,FF,FAST_LIB_FILES)
	$(call check_mode_references,func)
	$(call check_mode_references,shift)
	$(call check_shift_constraints,ss,SLOW_LIB_FILES)
	$(call check_shift_constraints,ff,FAST_LIB_FILES)
	$(call report_reference_budget,func)
	$(call report_reference_budget,shift)
endef

# REFERENCE REGISTERS OF THE MODES
# Every port delay of a mode must refer to the same register and clock as sign-off's
# constraints of that mode at SS.
define check_mode_references
	$(call run_check,mode_references_$(1),timeout 600 python3 checks/mode_references.py $(1) \
		$(HANDOFF_DIR)/ade_$(1).sdc $(HANDOFF_SIGNOFF_TIMING)/$(1)/SS/effective.sdc)
endef

# SHIFT CONSTRAINTS AS THE CHIP READS THEM
# The hand-off netlist, parasitics and shift constraints, with the SEQ libraries of
# the hand-off, at each corner. Every reference pin must see its clock's rising edge
# and every port must be timed.
define check_shift_constraints
	$(call run_check,shift_constraints_$(1),env \
		CHECK_CORNER=$(1) \
		CHECK_LIBS="$(call handoff_libraries,$(2))" \
		CHECK_NETLIST=$(HANDOFF_DIR)/ade.v \
		CHECK_SPEF=$(HANDOFF_DIR)/ade_$(1).spef \
		CHECK_SDC=$(HANDOFF_DIR)/ade_shift.sdc \
		timeout 1800 sta -no_splash -exit checks/shift_constraints.tcl)
endef

# REFERENCE REGISTERS AT FF
# Sign-off picks the register nearest the mean arrival again at FF. The hand-off keeps
# the SS register, and the difference of the two arrivals at FF is reported.
define report_reference_budget
	$(call logged,env \
		CHECK_CORNER=ff \
		CHECK_MODE=$(1) \
		CHECK_LIBS="$(call handoff_libraries,FAST_LIB_FILES)" \
		CHECK_NETLIST=$(HANDOFF_DIR)/ade.v \
		CHECK_SPEF=$(HANDOFF_DIR)/ade_ff.spef \
		CHECK_SDC=$(HANDOFF_DIR)/ade_$(1).sdc \
		CHECK_SIGNOFF_SDC=$(HANDOFF_SIGNOFF_TIMING)/$(1)/FF/effective.sdc \
		CHECK_REPORT=$(HANDOFF_DIR)/work/reference_budget_ff_$(1).txt \
		timeout 1800 sta -no_splash -exit checks/reference_budget.tcl,$(HANDOFF_DIR)/logs/reference_budget_ff_$(1).log)
	@cat $(HANDOFF_DIR)/work/reference_budget_ff_$(1).txt
endef

# PORT TIMING OF THE VIEWS
# Each view is timed as the chip will time it, with the block's derates on its arcs,
# and held to the flat block on sign-off's parasitics of the same corner. Both sides
# put every port at 0 ps from its clock port.
define check_view_ports
	$(call logged,env \
		CHECK_LIBS="$(call orfs_value,$(3))" \
		CHECK_LEFS="$(handoff_lefs)" \
		CHECK_DEF=$(HANDOFF_INPUTS)/ade.def \
		CHECK_SPEF=$(HANDOFF_SIGNOFF_PARASITICS)/$(2).spef \
		CHECK_SDC=$(HANDOFF_VIEW_SDC) \
		CHECK_FIGURES=$(HANDOFF_DIR)/work/block_ports_$(1).txt \
		timeout 1800 openroad -threads $(HANDOFF_THREADS) -exit -no_init -no_splash checks/block_ports.tcl,$(HANDOFF_DIR)/logs/block_ports_$(1).log)
	$(call run_check,view_ports_$(1),env \
		CHECK_CORNER=$(1) \
		CHECK_LIBERTY=$(HANDOFF_DIR)/ade_$(1).lib \
		CHECK_SDC=$(HANDOFF_VIEW_SDC) \
		CHECK_FIGURES=$(HANDOFF_DIR)/work/block_ports_$(1).txt \
		CHECK_WORK=$(HANDOFF_DIR)/work \
		timeout 600 sta -no_splash -exit checks/view_ports.tcl)
endef

# ABSTRACTS OF TWO LAYOUTS
# Another grade of the block takes the same place in the chip, so its abstract must
# equal revision B's in outline and in every signal pin. Supply pins and straps may
# differ.
ABSTRACT_REFERENCE ?= $(BUILD)/handoff/ade.lef
ABSTRACT_CHECKED ?= $(HANDOFF_DIR)/ade.lef

.PHONY: abstract-compare
abstract-compare:
	$(call run_check,abstract_compare,timeout 600 python3 checks/abstract_compare.py $(ABSTRACT_REFERENCE) $(ABSTRACT_CHECKED))
