# REDUCED METAL STACK
# The platform copy is rewritten only when the kit's files or these scripts change.
PLATFORM_KIT ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR ?= $(CURDIR)/build/platform/asap7_m7
PLATFORM_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209_m7.lef
PLATFORM_REDUCED_FILES = $(PLATFORM_TECH_LEF) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
                         $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: platform platform-check
platform:
	tclsh platform/setup_m7.tcl $(PLATFORM_KIT) $(PLATFORM_DIR)

platform-check: platform
	tclsh platform/check_m7.tcl $(PLATFORM_REDUCED_FILES)

# SEQUENTIAL LIBRARIES FOR SHIFT MODE
# The kit's clock gates carry their CLK to GCLK arc only when "(ENA) + (!ENA * SE)".
# OpenSTA drops a conditional arc under case analysis, so with scan_en held at 1 no
# clock passes a gate and every register behind one goes untimed in shift. The copies
# here drop that condition alone, as sign-off's own copies do. They lie beside the
# platform and not in it, so that no flow input changes.
SHIFT_LIB_DIR ?= $(PLATFORM_DIR)_shift/lib
SHIFT_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF TT,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
SHIFT_LIB_FILES := $(addprefix $(SHIFT_LIB_DIR)/,$(SHIFT_SEQ_LIBS))

.PHONY: shift-libs
shift-libs: $(SHIFT_LIB_FILES)

$(SHIFT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib platform/shift_libs.awk
	@mkdir -p $(dir $@)
	awk -f platform/shift_libs.awk $< > $@.new
	@gates=$$(grep -c '^ *cell (ICG' $<); dropped=$$(diff $< $@.new | grep -c '^< *when : "(ENA) + (!ENA \* SE)";'); \
	changed=$$(diff $< $@.new | grep -c '^[<>]'); \
	if [ "$$gates" -gt 0 ] && [ "$$dropped" -eq "$$gates" ] && [ "$$changed" -eq $$((2 * gates)) ]; then mv $@.new $@; \
	else echo "FAIL shift_libs: $(notdir $@): $$dropped conditions dropped for $$gates clock gates, $$changed lines changed"; \
		rm -f $@.new; exit 1; fi

# A library list of the flow with the sequential files swapped for the shift copies,
# for a shell that expands the flow's own list (orfs_value)
shift_libraries = $$(echo $(1) | sed 's\#[^ ]*/lib/NLDM/\(asap7sc7p5t_SEQ_[A-Z]*_[A-Z]*_nldm_220123\.lib\)\#$(SHIFT_LIB_DIR)/\1\#g')
