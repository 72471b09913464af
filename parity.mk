# ============================================================================
# parity.mk           sources and layout of the parity revision
# ============================================================================

PARITY       = build/parity
PARITY_SRC   = $(PARITY)/src
PARITY_PATCH = $(sort $(wildcard eco/parity_*.patch))

.PHONY: parity-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen rtl/ and tb/ are copied and patched, so that the base still
# builds from them unchanged
parity-sources: $(PARITY)/stamps/sources

$(PARITY)/stamps/sources: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv tb/* $(PARITY_PATCH) | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -d $(PARITY_SRC); then rm $@.new; else \
	  rm -rf $(PARITY_SRC) && mkdir -p $(PARITY_SRC)/rtl && cp rtl/*.sv $(PARITY_SRC)/rtl/ && cp -r tb $(PARITY_SRC)/ && \
	  for patch in $(PARITY_PATCH); do patch -s -p1 -d $(PARITY_SRC) < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "parity sources patched in $(PARITY_SRC)"; fi

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The netlist that equivalence holds the ECO's result to. It is made with the
# base's synthesis script and settings, from the patched copy.
PARITY_RTL = $(PARITY_SRC)/rtl/xmisr_pkg.sv \
             $(filter-out %/xmisr_pkg.sv,$(sort $(wildcard $(PARITY_SRC)/rtl/*.sv)))

.PHONY: parity-synth
parity-synth: parity-sources
	$(MAKE) --no-print-directory synth BUILD=$(PARITY) RTL_FILES="$(PARITY_RTL)"

# ----------------------------------------------------------------------------
# ECO on the routed base
# ----------------------------------------------------------------------------

# The ECO stage runs in a build folder of its own (BUILD=$(PARITY)), from the
# base's final database, chains and constraints
ECO_BASE     ?= $(abspath build/flow)
ECO_CHAINS   ?= $(ECO_BASE)/orfs/results/ihp-sg13g2/$(TOP)/base/scan_chains.txt
ECO_SCRIPTS   = flow/eco_parity.tcl flow/report_final.tcl flow/image.tcl
ECO_FROZEN   ?= $(abspath signoff/hollyhock_xmisr_parity.frozen.toml)
STAMP_eco     = $(ECO_BASE)/6_final.odb $(ECO_CHAINS) $(ECO_SCRIPTS) $(sort flow/config.mk $(FLOW_CONFIG))
SETTINGS_eco  = $(ORFS_ARGS)

.PHONY: parity-layout eco-layout

parity-layout: parity-synth
	$(MAKE) --no-print-directory eco-layout BUILD=$(PARITY) RTL_FILES="$(PARITY_RTL)"

# The make file's own rule for 6_final.gds builds the base, so this stage
# ends in a marker of its own
eco-layout: $(STAMPS)/eco.done

$(STAMPS)/eco: $(STAMPS)/synth

$(STAMPS)/eco.done: $(STAMPS)/eco
	rm -rf $(ORFS_HOME) && mkdir -p $(ORFS_RESULTS) $(BUILD)/reports
	cp $(ECO_BASE)/6_final.sdc $(ORFS_RESULTS)/5_route.sdc
	cp $(ECO_BASE)/6_final.sdc $(ORFS_RESULTS)/6_1_fill.sdc
	$(call ORFS_RUN,flow/eco_parity.tcl) ECO_BASE_DB=$(ECO_BASE)/6_final.odb \
	  ECO_BASE_CHAINS=$(ECO_CHAINS) ECO_REPORTS=$(abspath $(BUILD))/reports
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds
	cp $(addprefix $(ORFS_RESULTS)/,$(filter-out 6_final.gds,$(FINAL_FILES)) scan_chains.txt) $(BUILD)/
	$(call ORFS_RUN,flow/report_final.tcl)
	QT_QPA_PLATFORM=offscreen $(call ORFS_RUN,flow/image.tcl) VIEW_STAGE=6_final OPENROAD_EXE=$$(command -v openroad)
	convert $(BUILD)/6_final.png -resize 800x -colors 32 -strip $(BUILD)/6_final_small.png
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/
	@cmp -s $(BUILD)/reports/eco_frozen.toml $(ECO_FROZEN) || { echo "eco: $(ECO_FROZEN) differs from the ECO's list in $(BUILD)/reports/eco_frozen.toml"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Equivalence of the ECO's netlist
# ----------------------------------------------------------------------------

# The ECO's final netlist against the patched RTL, as the base's placed
# netlist is checked against the frozen RTL
.PHONY: parity-equiv
parity-equiv:
	$(MAKE) --no-print-directory eco-equiv BUILD=$(PARITY) RTL_FILES="$(PARITY_RTL)" \
	  EQUIV_NETLIST=$(PARITY)/6_final.v

eco-equiv: $(STAMPS)/eco.done
	$(EQUIV_RECIPE)
