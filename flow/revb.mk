# REVISION B
# Revision B is a metal-only change of the release 1.1 layout. The RTL, bench and model
# of release 1.1 stay as they are. The patches in eco/ are applied to a copy under
# build/revb, which revision B's synthesis, sign-off and bench read.
REVB_DIR := $(BUILD)/revb
REVB_PATCHES := eco/revb_rtl.patch $(wildcard eco/revb_bench.patch)
REVB_SOURCES := $(REVB_DIR)/design.json
REVB_SYNTH_DIR := $(REVB_DIR)/synth

# The copy is made again on every call, and each part is replaced only when its
# content changes, so that a planted fault in rtl/ reaches it and an unchanged copy
# redoes nothing.
.PHONY: revb-sources
revb-sources:
	@rm -rf $(REVB_DIR).new
	@mkdir -p $(REVB_DIR).new $(REVB_DIR)
	@cp -r rtl tb model $(REVB_DIR).new/
	@for patch in $(REVB_PATCHES); do patch -s -p1 -d $(REVB_DIR).new < $$patch || exit 1; done
	@find $(REVB_DIR).new -name '*.orig' -delete
	@sed -e 's#"\(rtl\|tb\|model\)/#"$(REVB_DIR)/\1/#' -e 's#"inc": \["tb"\]#"inc": ["$(REVB_DIR)/tb"]#' \
		design.json > $(REVB_DIR).new/design.json
	@for item in rtl tb model design.json; do \
		if ! diff -r -q $(REVB_DIR).new/$$item $(REVB_DIR)/$$item > /dev/null 2>&1; then \
			rm -rf $(REVB_DIR)/$$item; mv $(REVB_DIR).new/$$item $(REVB_DIR)/; echo "revision B $$item made"; fi; \
	done
	@rm -rf $(REVB_DIR).new

REVB_RTL = $(wildcard $(REVB_DIR)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(REVB_DIR)/rtl/*.sv)))

# SYNTHESIS OF REVISION B
# The same script and settings as release 1.1, on the patched RTL. Its netlist is the
# reference of the equivalence check of the metal-only change.
.PHONY: revb-synth
revb-synth: $(REVB_SYNTH_DIR)/ade_synth.v

$(REVB_DIR)/stamps/synth.sum: private STAMP_DIR = $(REVB_DIR)/stamps
$(REVB_DIR)/stamps/synth.sum: revb-sources FORCE
	$(call stamp,$(REVB_RTL) $(SDC) tools/synth.tcl tools/tools.mk $(platform_files),$(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(REVB_SYNTH_DIR)/ade_synth.v: private SYNTH_DIR = $(REVB_SYNTH_DIR)
$(REVB_SYNTH_DIR)/ade_synth.v: private RTL = $(REVB_RTL)
$(REVB_SYNTH_DIR)/ade_synth.v: $(REVB_DIR)/stamps/synth.sum
	$(run_synthesis)

# RELEASE 1.1
# Revision B starts from release 1.1's final DEF, which make final must build again
# byte for byte. The checksum is that of the release run's DEF.
RELEASE_1_1_DEF_SHA256 := 485af0d504b4ae62656ecbc1aeab0d156a9fa58e28de884d9741105c1f379247

.PHONY: release-1.1-check
release-1.1-check: $(FINAL_DIR)/ade.def
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_1_DEF_SHA256)" ]; then \
		echo "PASS release_1_1_def: $< equals release 1.1's DEF ($$sum)"; \
	else echo "FAIL release_1_1_def: $< has $$sum, release 1.1's DEF has $(RELEASE_1_1_DEF_SHA256)"; exit 1; fi

# METAL-ONLY CHANGE
REVB_ECO_DIR := $(REVB_DIR)/eco
REVB_FINAL_DIR := $(REVB_DIR)/final
REVB_FINAL_FILES := $(addprefix $(REVB_FINAL_DIR)/ade.,def gds v) $(REVB_FINAL_DIR)/6_final.odb

include tools/revb_tools.mk

.PHONY: revb-eco
revb-eco: $(REVB_FINAL_FILES) $(REVB_FINAL_DIR)/ade.png

$(REVB_DIR)/stamps/eco.sum: private STAMP_DIR = $(REVB_DIR)/stamps
$(REVB_DIR)/stamps/eco.sum: $(FINAL_DIR)/ade.def FORCE
	$(call stamp,$(FINAL_DIR)/ade.def eco/revb_patch.tsv flow/revb_eco.tcl flow/revb_route.py \
		flow/revb_route.tcl flow/revb_final.tcl tools/revb_tools.mk,$(REVB_ROUTING_LAYERS) $(TOOL_VERSIONS))

$(REVB_FINAL_FILES) &: $(REVB_DIR)/stamps/eco.sum
	$(run_revb_eco)

$(REVB_FINAL_DIR)/ade.png: $(REVB_FINAL_DIR)/ade.def flow/picture.tcl
	$(call logged,env QT_QPA_PLATFORM=offscreen \
		PICTURE_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
		PICTURE_DEF=$< PICTURE=$@ openroad -exit -no_init -no_splash flow/picture.tcl,$(REVB_ECO_DIR)/picture.log)

# Revision B's DEF must come out of the ECO stage byte for byte as in release 1.2.
# The checksum is that of run T's DEF.
REVB_DEF_SHA256 := 28f81769924e7e1465ea5c2c86384ead4c710c04f1f5a155bce90ae76192f6be

.PHONY: revb-check
revb-check: $(REVB_FINAL_DIR)/ade.def
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" = "$(REVB_DEF_SHA256)" ]; then \
		echo "PASS revb_def: $< equals release 1.2's DEF ($$sum)"; \
	else echo "FAIL revb_def: $< has $$sum, release 1.2's DEF has $(REVB_DEF_SHA256)"; exit 1; fi
