# ============================================================================
# deep.mk             sources and layout of the deep-store derivative
# ============================================================================

# The derivative is the block with four store macros a slice, built from
# rtl/ with revision B's patches and the files of rtl/deep/ laid over
DEEP_TOP          = hollyhock_xmisr_deep
DEEP              = build/deep
DEEP_PARITY       = build/deep_parity
DEEP_PERIOD       = 7.14
DEEP_CONFIG       = flow/deep/config.mk
DEEP_FILES        = $(sort $(wildcard rtl/deep/*.sv))
DEEP_TB_PATCH     = $(wildcard eco/deep_tb.patch)
DEEP_EXTRA        = tests/extra/hollyhock_xmisr_extra_tb.sv
DEEP_PARITY_PATCH = $(wildcard eco/deep_parity_rtl.patch)
DEEP_PARITY_TB_PATCH = $(wildcard eco/deep_parity_tb.patch)

PATCHES_deep        = $(REVB_PATCH)
PATCHES_deep_parity = $(PARITY_PATCH) $(REVB_PATCH) $(DEEP_PARITY_PATCH)

# Bench patches that follow the rename, since they name the derivative's top
TB_PATCHES_deep        = $(DEEP_TB_PATCH)
TB_PATCHES_deep_parity = $(DEEP_TB_PATCH) $(DEEP_PARITY_TB_PATCH)

DEEP_ARGS = TOP=$(DEEP_TOP) FLOW_CONFIG=$(DEEP_CONFIG) CORE_PERIOD=$(DEEP_PERIOD)

.PHONY: deep-sources deep-parity-sources

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

deep-sources: $(DEEP)/stamps/sources
deep-parity-sources: $(DEEP_PARITY)/stamps/sources

# deep_sources NAME: build/NAME/src from rtl/, rtl/deep/, tb/ and the patches
# of NAME. The patches see rtl/deep/ in place, the derivative's files then
# replace the base's, and the top takes the derivative's name, in the extra
# bench too.
define deep_sources
build/$(1)/stamps/sources: FORCE
	@mkdir -p $$(@D)
	@sha256sum rtl/*.sv $$(DEEP_FILES) tb/* $$(DEEP_EXTRA) $$(PATCHES_$(1)) $$(TB_PATCHES_$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@ && test -d build/$(1)/src; then rm $$@.new; else \
	  rm -rf build/$(1)/src && mkdir -p build/$(1)/src/rtl/deep && \
	  cp rtl/*.sv build/$(1)/src/rtl/ && cp $$(DEEP_FILES) build/$(1)/src/rtl/deep/ && cp -r tb build/$(1)/src/ && \
	  for patch in $$(PATCHES_$(1)); do patch -s -p1 -d build/$(1)/src < $$$$patch || exit 1; done && \
	  mv build/$(1)/src/rtl/deep/*.sv build/$(1)/src/rtl/ && rmdir build/$(1)/src/rtl/deep && \
	  sed -e 's/^module hollyhock_xmisr$$$$/module $(DEEP_TOP)/' \
	      -e '2s|.*|// $(DEEP_TOP).sv  top level of the deep-store derivative|' \
	      build/$(1)/src/rtl/hollyhock_xmisr.sv > build/$(1)/src/rtl/$(DEEP_TOP).sv && \
	  rm build/$(1)/src/rtl/hollyhock_xmisr.sv && \
	  grep -q '^module $(DEEP_TOP)$$$$' build/$(1)/src/rtl/$(DEEP_TOP).sv && \
	  mkdir -p build/$(1)/src/tests/extra && \
	  sed 's/^  hollyhock_xmisr dut (/  $(DEEP_TOP) dut (/' $$(DEEP_EXTRA) > build/$(1)/src/tests/extra/$$(notdir $$(DEEP_EXTRA)) && \
	  grep -q '$(DEEP_TOP) dut (' build/$(1)/src/tests/extra/$$(notdir $$(DEEP_EXTRA)) && \
	  for patch in $$(TB_PATCHES_$(1)); do patch -s -p1 -d build/$(1)/src < $$$$patch || exit 1; done && \
	  mv $$@.new $$@ && echo "derivative sources in build/$(1)/src"; fi
endef

$(eval $(call deep_sources,deep))
$(eval $(call deep_sources,deep_parity))

deep_rtl = build/$(1)/src/rtl/xmisr_pkg.sv \
           $(filter-out %/xmisr_pkg.sv,$(sort $(wildcard build/$(1)/src/rtl/*.sv)))

# ----------------------------------------------------------------------------
# Synthesis, outline and layout
# ----------------------------------------------------------------------------

.PHONY: deep-synth deep-parity-synth deep-outline deep-floorplan deep-place deep-layout deep-equiv \
        deep-floorplan-check
deep-synth: deep-sources
	$(MAKE) --no-print-directory synth BUILD=$(DEEP) $(DEEP_ARGS) RTL_FILES="$(call deep_rtl,deep)"

deep-parity-synth: deep-parity-sources
	$(MAKE) --no-print-directory synth BUILD=$(DEEP_PARITY) $(DEEP_ARGS) RTL_FILES="$(call deep_rtl,deep_parity)"

deep-outline: deep-synth
	$(MAKE) --no-print-directory outline BUILD=$(DEEP) $(DEEP_ARGS) RTL_FILES="$(call deep_rtl,deep)"

deep-floorplan deep-place deep-layout deep-equiv deep-floorplan-check: deep-%: deep-synth
	$(MAKE) --no-print-directory $* BUILD=$(DEEP) $(DEEP_ARGS) RTL_FILES="$(call deep_rtl,deep)"

# ----------------------------------------------------------------------------
# Parity ECO on the derivative
# ----------------------------------------------------------------------------

# The ECO stage of parity.mk, run on the derivative's routed database. The
# equivalence target passes the same settings, so that it finds the ECO's
# stamp current instead of running the ECO again on the base.
DEEP_ECO_ARGS = ECO_BASE=$(abspath $(DEEP)) \
                ECO_CHAINS=$(abspath $(DEEP))/orfs/results/ihp-sg13g2/$(DEEP_TOP)/base/scan_chains.txt \
                ECO_FROZEN=$(abspath signoff/$(DEEP_TOP)_parity.frozen.toml)

.PHONY: deep-parity-layout deep-parity-equiv
deep-parity-layout: $(DEEP)/6_final.odb deep-parity-synth
	$(MAKE) --no-print-directory eco-layout BUILD=$(DEEP_PARITY) $(DEEP_ARGS) $(DEEP_ECO_ARGS) \
	  RTL_FILES="$(call deep_rtl,deep_parity)"

deep-parity-equiv:
	$(MAKE) --no-print-directory eco-equiv BUILD=$(DEEP_PARITY) $(DEEP_ARGS) $(DEEP_ECO_ARGS) \
	  RTL_FILES="$(call deep_rtl,deep_parity)" EQUIV_NETLIST=$(DEEP_PARITY)/6_final.v
