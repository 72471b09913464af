# ============================================================================
# Makefile            synthesis and layout of hollyhock_xmisr
# ============================================================================

TOP         = hollyhock_xmisr
NUM_CORES  ?= 4
SCAN       ?= 1
FLOW_SDC   ?= constraints/flow.sdc
FLOW_CONFIG ?= flow/config.mk

# A core period other than the constraints' own 6.45 ns (the derivative's)
CORE_PERIOD ?=
PERIOD_ARG   = $(if $(CORE_PERIOD), CORE_PERIOD=$(CORE_PERIOD))
ifneq ($(CORE_PERIOD),)
export CORE_PERIOD
endif
RTL_FILES ?= rtl/xmisr_pkg.sv $(filter-out rtl/xmisr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

BUILD    ?= build/flow
SYNTH_DIR = $(BUILD)/synth
STAMPS    = $(BUILD)/stamps
NETLIST   = $(SYNTH_DIR)/$(TOP).v

# Synthesis and the equivalence reference read one copy of the sources, so
# an edit during a run cannot set them apart.
SYNTH_SOURCES = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

include tools/tools.mk

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -c

.PHONY: all synth outline floorplan place cts route final layout equiv early clean-flow FORCE
all: layout

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs or settings
# changes, so a stage is redone for new content and never for a new date.
FLOORPLAN_SCRIPTS = flow/keep_parity.tcl flow/plan.tcl flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl \
                    flow/macros.tcl flow/regions.tcl flow/rows.tcl flow/pdn.tcl
PLACE_SCRIPTS     = flow/stitch.tcl flow/spares.tcl flow/tie_share.tcl flow/views.tcl flow/check_place.tcl flow/report_place.tcl \
                    flow/ir.tcl flow/image.tcl
CTS_SCRIPTS       = flow/pre_cts.tcl flow/clock_detach.tcl flow/gate_place.tcl flow/clock_tree.tcl flow/macro_clock.tcl
ROUTE_SCRIPTS     = flow/route_layers.tcl
FINAL_SCRIPTS     = flow/views.tcl flow/report_final.tcl flow/macro_clock.tcl flow/image.tcl
ifeq ($(SCAN),1)
FLOORPLAN_SCRIPTS += flow/scan_replace.tcl
PLACE_SCRIPTS     += flow/scan_stitch.tcl flow/scan_ports.tcl
endif

STAMP_synth     = $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
STAMP_floorplan = $(STAMPS)/synth $(sort flow/config.mk $(FLOW_CONFIG)) $(FLOORPLAN_SCRIPTS)
STAMP_place     = $(STAMPS)/floorplan $(PLACE_SCRIPTS)
STAMP_cts       = $(STAMPS)/place $(CTS_SCRIPTS)
STAMP_route     = $(STAMPS)/cts $(ROUTE_SCRIPTS)
STAMP_final     = $(STAMPS)/route $(FINAL_SCRIPTS)

# The command lines count as settings, thread counts included
SETTINGS_synth     = $(SYNTH_RUN)$(PERIOD_ARG)
SETTINGS_floorplan = $(ORFS_ARGS)
SETTINGS_place     = $(ORFS_ARGS)
SETTINGS_cts       = $(ORFS_ARGS)
SETTINGS_route     = $(ORFS_ARGS)
SETTINGS_final     = $(ORFS_ARGS)

$(STAMPS)/floorplan: $(STAMPS)/synth
$(STAMPS)/place: $(STAMPS)/floorplan
$(STAMPS)/cts: $(STAMPS)/place
$(STAMPS)/route: $(STAMPS)/cts
$(STAMPS)/final: $(STAMPS)/route

# Quotes are dropped from the settings so that the shell echoes them whole
quote := '

$(STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_$*) && echo '$(subst $(quote),,$(SETTINGS_$*))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ORFS_HOME    = $(abspath $(BUILD)/orfs)
ORFS_RESULTS = $(ORFS_HOME)/results/ihp-sg13g2/$(TOP)/base
ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_HOME) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) SCAN=$(SCAN) \
  FLOW_BUILD=$(abspath $(BUILD)) FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) $(PNR_FLOW_ARGS)$(PERIOD_ARG)
ORFS = $(MAKE) --no-print-directory $(ORFS_ARGS)

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))

# Die size for the netlist, to be copied into the flow settings
outline: $(NETLIST)
	$(call ORFS_RUN,flow/outline.tcl)

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan $(NETLIST)
	rm -rf $(ORFS_HOME)
	$(ORFS) do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc $(BUILD)/

# Placement runs through detailed placement, with the chains stitched after
# global placement, and is held to the checks before it counts as done.
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(STAMPS)/place $(BUILD)/2_floorplan.odb
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-place
	$(call ORFS_RUN,flow/views.tcl) VIEW_STAGE=3_place
	$(call ORFS_RUN,flow/check_place.tcl)
	$(call ORFS_RUN,flow/report_place.tcl)
	$(call ORFS_RUN,flow/ir.tcl)
	QT_QPA_PLATFORM=offscreen $(call ORFS_RUN,flow/image.tcl) VIEW_STAGE=3_place OPENROAD_EXE=$$(command -v openroad)
	cp $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc $(BUILD)/

# The clock tree is built with the macros off it, and setup and hold are
# repaired against the constraints read again for the built tree.
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(STAMPS)/cts $(BUILD)/3_place.odb
	rm -f $(ORFS_RESULTS)/4_*
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc $(BUILD)/

# Global routing with repair and antenna diodes, detailed routing and fill
route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(STAMPS)/route $(BUILD)/4_cts.odb
	rm -f $(ORFS_RESULTS)/5_*
	$(ORFS) do-route
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc $(BUILD)/

# Final database, DEF, netlist and extraction, the GDS merged with the
# macros, the summary and the pictures. The small picture has 32 colours,
# which keeps it near 150 kB.
FINAL_FILES = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds

final: $(BUILD)/6_final.gds
layout: final

$(BUILD)/6_final.gds: $(STAMPS)/final $(BUILD)/5_route.odb
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(addprefix $(ORFS_RESULTS)/,$(filter-out 6_final.gds,$(FINAL_FILES))) $(BUILD)/
	$(call ORFS_RUN,flow/report_final.tcl)
	QT_QPA_PLATFORM=offscreen $(call ORFS_RUN,flow/image.tcl) VIEW_STAGE=6_final OPENROAD_EXE=$$(command -v openroad)
	convert $(BUILD)/6_final.png -resize 800x -colors 32 -strip $(BUILD)/6_final_small.png
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

# The placed netlist against the RTL, with scan_en held low and the scan
# outputs taken off both sides
EQUIV_DIR     = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equiv
EQUIV_NETLIST = $(BUILD)/3_place.v

equiv: $(BUILD)/3_place.odb
	$(EQUIV_RECIPE)

# Constraints and taps of the placed design, with ideal clocks
SIGNOFF_CONFIG = signoff/$(TOP).toml

early: $(BUILD)/3_place.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "early: $(SIGNOFF_CONFIG) does not exist yet"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

clean-flow:
	rm -rf $(BUILD)

# Integration and own checks
include ci.mk
-include checks.mk
include parity.mk
include revb.mk
include deep.mk
include size.mk
include views.mk
include paths.mk
