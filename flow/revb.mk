# REVISION B
# Revision B is release 1.1's function changed by the patches in eco/. The RTL, bench
# and model of release 1.1 stay as they are: the patches are applied to a copy under
# build/revb, which revision B's synthesis, layout, sign-off and bench read.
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
# one that revision B's layout starts from and that its own checks read.
.PHONY: revb-synth
revb-synth: $(REVB_SYNTH_DIR)/ade_synth.v

$(REVB_DIR)/stamps/synth.sum: private STAMP_DIR = $(REVB_DIR)/stamps
$(REVB_DIR)/stamps/synth.sum: revb-sources FORCE
	$(call stamp,$(REVB_RTL) $(SDC) tools/synth.tcl tools/tools.mk $(platform_files),$(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(REVB_SYNTH_DIR)/ade_synth.v: private SYNTH_DIR = $(REVB_SYNTH_DIR)
$(REVB_SYNTH_DIR)/ade_synth.v: private RTL = $(REVB_RTL)
$(REVB_SYNTH_DIR)/ade_synth.v: $(REVB_DIR)/stamps/synth.sum
	$(run_synthesis)

# LAYOUT OF REVISION B
# Revision B is laid out from its own RTL with release 1.1's flow, settings and
# constraints, in build/revb. Its metal-only patch of release 1.1's layout (revb-eco
# below) served the earlier grid and is kept, but no other target reads it.
REVB_MAKE = $(MAKE) --no-print-directory BUILD=$(REVB_DIR) RTL="$(REVB_RTL)" PLATFORM_DIR=$(PLATFORM_DIR)
REVB_PLACED_DEF := $(REVB_DIR)/flow/ade_placed.def

.PHONY: revb-final revb-placed-def
revb-final: revb-sources
	$(REVB_MAKE) final
	@cmp -s $(REVB_DIR)/orfs/results/asap7/ade/base/6_final.odb $(REVB_DIR)/final/6_final.odb || \
		cp $(REVB_DIR)/orfs/results/asap7/ade/base/6_final.odb $(REVB_DIR)/final/6_final.odb

revb-placed-def: revb-sources
	$(REVB_MAKE) $(REVB_PLACED_DEF)

# RELEASE 1.1
# make final must build release 1.1's DEF again byte for byte, the one signed off in
# run Z4.
RELEASE_1_1_DEF_SHA256 := 8d9a90d5df276f384b3e7ff8fa0fc2e7f93e9498954ae385fe64dabaa9c1da85

.PHONY: release-1.1-check
release-1.1-check: $(FINAL_DIR)/ade.def
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_1_1_DEF_SHA256)" ]; then \
		echo "PASS release_1_1_def: $< equals the DEF signed off in run Z4 ($$sum)"; \
	else echo "FAIL release_1_1_def: $< has $$sum, the DEF signed off in run Z4 has $(RELEASE_1_1_DEF_SHA256)"; exit 1; fi

# METAL-ONLY CHANGE
# Revision B's patch of release 1.1's routed layout on the spare gates, eco/revb_patch.tsv,
# matches the layout of commit 60fa6fb and runs there. Its output goes to build/revb/patch,
# and no other target reads it.
REVB_FINAL_DIR := $(REVB_DIR)/final
REVB_PATCH_DIR := $(REVB_DIR)/patch
REVB_ECO_DIR := $(REVB_PATCH_DIR)/eco
REVB_PATCH_FILES := $(addprefix $(REVB_PATCH_DIR)/final/ade.,def gds v) $(REVB_PATCH_DIR)/final/6_final.odb

include tools/revb_tools.mk

.PHONY: revb-eco
revb-eco: $(REVB_PATCH_FILES)

$(REVB_DIR)/stamps/eco.sum: private STAMP_DIR = $(REVB_DIR)/stamps
$(REVB_DIR)/stamps/eco.sum: $(FINAL_DIR)/ade.def FORCE
	$(call stamp,$(FINAL_DIR)/ade.def eco/revb_patch.tsv flow/revb_eco.tcl flow/revb_route.py \
		flow/revb_route.tcl flow/revb_final.tcl tools/revb_tools.mk,$(REVB_ROUTING_LAYERS) $(TOOL_VERSIONS))

$(REVB_PATCH_FILES): private REVB_FINAL_DIR = $(REVB_PATCH_DIR)/final
$(REVB_PATCH_FILES) &: $(REVB_DIR)/stamps/eco.sum
	$(run_revb_eco)

# make revb-final must build revision B's DEF again byte for byte, the one signed off
# in run Z4.
REVB_DEF_SHA256 := 30051b58aaf40334b12095e44a787d35e010a3b02b14e16435b7245b9ad6257b

.PHONY: revb-check
revb-check: revb-final
	@sum=$$(sha256sum $(REVB_FINAL_DIR)/ade.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(REVB_DEF_SHA256)" ]; then \
		echo "PASS revb_def: $(REVB_FINAL_DIR)/ade.def equals the DEF signed off in run Z4 ($$sum)"; \
	else echo "FAIL revb_def: $(REVB_FINAL_DIR)/ade.def has $$sum, the DEF signed off in run Z4 has $(REVB_DEF_SHA256)"; exit 1; fi
