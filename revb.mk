# ============================================================================
# revb.mk             sources and metal-only change of revision B
# ============================================================================

# Revision B is made on both revisions: build/revb on the base, and
# build/parity_b on the parity revision, whose patches come first
REVB_PATCH     = $(sort $(wildcard eco/revb_*.patch))
REVB           = build/revb
PARITY_B       = build/parity_b
PATCHES_revb     = $(REVB_PATCH)
PATCHES_parity_b = $(PARITY_PATCH) $(REVB_PATCH)

.PHONY: revb-sources parity-b-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

revb-sources: $(REVB)/stamps/sources
parity-b-sources: $(PARITY_B)/stamps/sources

# patched_sources NAME: build/NAME/src from rtl/, tb/ and the patches of NAME
define patched_sources
build/$(1)/stamps/sources: FORCE
	@mkdir -p $$(@D)
	@sha256sum rtl/*.sv tb/* $$(PATCHES_$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@ && test -d build/$(1)/src; then rm $$@.new; else \
	  rm -rf build/$(1)/src && mkdir -p build/$(1)/src/rtl && cp rtl/*.sv build/$(1)/src/rtl/ && cp -r tb build/$(1)/src/ && \
	  for patch in $$(PATCHES_$(1)); do patch -s -p1 -d build/$(1)/src < $$$$patch || exit 1; done && \
	  mv $$@.new $$@ && echo "revision sources patched in build/$(1)/src"; fi
endef

$(eval $(call patched_sources,revb))
$(eval $(call patched_sources,parity_b))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

revb_rtl = build/$(1)/src/rtl/xmisr_pkg.sv \
           $(filter-out %/xmisr_pkg.sv,$(sort $(wildcard build/$(1)/src/rtl/*.sv)))

.PHONY: revb-synth parity-b-synth
revb-synth: revb-sources
	$(MAKE) --no-print-directory synth BUILD=$(REVB) RTL_FILES="$(call revb_rtl,revb)"

parity-b-synth: parity-b-sources
	$(MAKE) --no-print-directory synth BUILD=$(PARITY_B) RTL_FILES="$(call revb_rtl,parity_b)"

# ----------------------------------------------------------------------------
# Metal-only change on a routed revision
# ----------------------------------------------------------------------------

# METAL_BASE is the routed revision that the change starts from; its cells,
# clock tree and chains are kept as they are
METAL_BASE      ?= $(abspath build/flow)
METAL_CHAINS    ?= $(firstword $(wildcard $(METAL_BASE)/scan_chains.txt) \
                     $(METAL_BASE)/orfs/results/ihp-sg13g2/$(TOP)/base/scan_chains.txt)
METAL_SCRIPTS    = flow/eco_revb.tcl flow/eco_revb_route.tcl flow/def_splice.py flow/eco_revb_final.tcl \
                   flow/report_final.tcl flow/image.tcl $(PNR_WIRING_CHECK)
METAL_FROZEN    ?= $(abspath signoff/hollyhock_xmisr_b.frozen.toml)
STAMP_metal      = $(METAL_BASE)/6_final.odb $(METAL_BASE)/6_final.def $(METAL_CHAINS) $(METAL_SCRIPTS) flow/config.mk
SETTINGS_metal   = $(ORFS_ARGS) $(METAL_ARGS)

# The masks that a change made with spares may use (specification, 12.3):
# Metal1 to Metal3 and the cuts between them. Every other mask is held.
METAL_LAYERS     = Metal1-Metal3
METAL_RESULTS    = $(abspath $(ORFS_RESULTS))
METAL_ARGS       = ECO_LAYERS=$(METAL_LAYERS) ECO_REPORTS=$(abspath $(BUILD))/reports

.PHONY: revb-layout parity-b-layout metal-layout

revb-layout: revb-synth
	$(MAKE) --no-print-directory metal-layout BUILD=$(REVB) RTL_FILES="$(call revb_rtl,revb)"

parity-b-layout: parity-b-synth parity-layout
	$(MAKE) --no-print-directory metal-layout BUILD=$(PARITY_B) RTL_FILES="$(call revb_rtl,parity_b)" \
	  METAL_BASE=$(abspath $(PARITY)) METAL_FROZEN=$(abspath signoff/hollyhock_xmisr_parity_b.frozen.toml)

metal-layout: $(STAMPS)/metal.done

$(STAMPS)/metal: $(STAMPS)/synth

$(STAMPS)/metal.done: $(STAMPS)/metal
	rm -rf $(ORFS_HOME) $(BUILD)/reports && mkdir -p $(ORFS_RESULTS) $(BUILD)/reports
	cp $(METAL_BASE)/6_final.sdc $(ORFS_RESULTS)/5_route.sdc
	cp $(METAL_BASE)/6_final.sdc $(ORFS_RESULTS)/6_1_fill.sdc
	$(call ORFS_RUN,flow/eco_revb.tcl) ECO_BASE_DB=$(METAL_BASE)/6_final.odb \
	  ECO_BASE_CHAINS=$(METAL_CHAINS) $(METAL_ARGS)
	$(call ORFS_RUN,flow/eco_revb_route.tcl) $(METAL_ARGS)
	python3 flow/def_splice.py --lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef \
	  --base $(METAL_BASE)/6_final.def --frozen $(BUILD)/reports/eco_revb_frozen.toml \
	  --patched $(METAL_RESULTS)/eco_revb_patched.def --routed $(METAL_RESULTS)/eco_revb_branches.def \
	  --branches $(METAL_RESULTS)/eco_revb_branches.txt --plan $(METAL_RESULTS)/eco_revb_nets.txt \
	  --output $(METAL_RESULTS)/eco_revb_spliced.def \
	  > $(BUILD)/reports/eco_revb_splice.txt || { cat $(BUILD)/reports/eco_revb_splice.txt; exit 1; }
	$(call ORFS_RUN,flow/eco_revb_final.tcl) $(METAL_ARGS) ECO_WIRING_CHECK=$(PNR_WIRING_CHECK)
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds
	cp $(addprefix $(ORFS_RESULTS)/,$(filter-out 6_final.gds,$(FINAL_FILES))) $(BUILD)/
	cp $(ORFS_RESULTS)/scan_chains.txt $(BUILD)/
	$(call ORFS_RUN,flow/report_final.tcl)
	QT_QPA_PLATFORM=offscreen $(call ORFS_RUN,flow/image.tcl) VIEW_STAGE=6_final OPENROAD_EXE=$$(command -v openroad)
	convert $(BUILD)/6_final.png -resize 800x -colors 32 -strip $(BUILD)/6_final_small.png
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/
	@cmp -s $(BUILD)/reports/eco_revb_frozen.toml $(METAL_FROZEN) || { echo "metal: $(METAL_FROZEN) differs from the change's list in $(BUILD)/reports/eco_revb_frozen.toml"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Equivalence of the changed netlists
# ----------------------------------------------------------------------------

.PHONY: revb-equiv parity-b-equiv metal-equiv
revb-equiv:
	$(MAKE) --no-print-directory metal-equiv BUILD=$(REVB) RTL_FILES="$(call revb_rtl,revb)" \
	  EQUIV_NETLIST=$(REVB)/6_final.v

parity-b-equiv:
	$(MAKE) --no-print-directory metal-equiv BUILD=$(PARITY_B) RTL_FILES="$(call revb_rtl,parity_b)" \
	  EQUIV_NETLIST=$(PARITY_B)/6_final.v METAL_BASE=$(abspath $(PARITY)) \
	  METAL_FROZEN=$(abspath signoff/hollyhock_xmisr_parity_b.frozen.toml)

metal-equiv: $(STAMPS)/metal.done
	$(EQUIV_RECIPE)

# ----------------------------------------------------------------------------
# Held masks of the final layouts
# ----------------------------------------------------------------------------

# Every net of each revision B's final DEF against its revision's on the
# masks that the [frozen] table holds
SPLICE_CHECK = python3 flow/def_splice.py --lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef

.PHONY: revb-held-masks
revb-held-masks:
	$(SPLICE_CHECK) --base build/flow/6_final.def --frozen signoff/$(TOP)_b.frozen.toml --check $(REVB)/6_final.def
	$(SPLICE_CHECK) --base $(PARITY)/6_final.def --frozen signoff/$(TOP)_parity_b.frozen.toml --check $(PARITY_B)/6_final.def
