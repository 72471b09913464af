# ============================================================================
# views.mk            hand-off views of every configuration
# ============================================================================

VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

VIEWS_SOURCE_base        ?= build/flow
VIEWS_SOURCE_parity      ?= build/parity
VIEWS_SOURCE_base_b      ?= build/revb
VIEWS_SOURCE_parity_b    ?= build/parity_b
VIEWS_SOURCE_deep        ?= $(DEEP)
VIEWS_SOURCE_deep_parity ?= $(DEEP_PARITY)

VIEWS_TOP_base           ?= hollyhock_xmisr
VIEWS_TOP_parity         ?= hollyhock_xmisr
VIEWS_TOP_base_b         ?= hollyhock_xmisr
VIEWS_TOP_parity_b       ?= hollyhock_xmisr
VIEWS_TOP_deep           ?= $(DEEP_TOP)
VIEWS_TOP_deep_parity    ?= $(DEEP_TOP)

# core_clk period in ns, passed to every session as CORE_PERIOD so that a
# value exported for a layout run never reaches another configuration
VIEWS_PERIOD_base        ?= 6.45
VIEWS_PERIOD_parity      ?= 6.45
VIEWS_PERIOD_base_b      ?= 6.45
VIEWS_PERIOD_parity_b    ?= 6.45
VIEWS_PERIOD_deep        ?= $(DEEP_PERIOD)
VIEWS_PERIOD_deep_parity ?= $(DEEP_PERIOD)

VIEWS_ALL = base parity base_b parity_b deep deep_parity

# Every revision whose final layout exists, unless the revisions are named
VIEWS_REVISIONS ?= $(strip $(foreach revision,$(VIEWS_ALL),$(if $(wildcard $(VIEWS_SOURCE_$(revision))/6_final.odb),$(revision))))

VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   = func shift capture
VIEWS_RC      = nom max min

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

VIEWS_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_MACRO     = RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_RULES     = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
VIEWS_TECH_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
VIEWS_SRAM_slow_1p08V_125C = slow_1p08V_125C
VIEWS_SRAM_typ_1p20V_25C   = typ_1p20V_25C
VIEWS_SRAM_fast_1p32V_m40C = fast_1p32V_m55C

VIEWS_RC_slow_1p08V_125C = max
VIEWS_RC_typ_1p20V_25C   = nom
VIEWS_RC_fast_1p32V_m40C = min

views_libs = $(VIEWS_CELL_LIBS)/sg13g2_stdcell_$(1).lib $(VIEWS_SRAM_LIBS)/$(VIEWS_MACRO)_$(VIEWS_SRAM_$(1)).lib

# Clocks and periods of each mode, called with the revision
VIEWS_CLOCKS_func    = apb_clk 20.00 core_clk $(VIEWS_PERIOD_$(1))
VIEWS_CLOCKS_shift   = scan_clk 40.00
VIEWS_CLOCKS_capture = scan_clk 40.00

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# view_run REVISION SCRIPT LOG VARIABLES: a router session on the revision's
# final database, its log kept and shown on failure
define view_run
@mkdir -p $(VIEWS_DIR)/$(1)/logs
@echo "views $(1): $(2), log $(VIEWS_DIR)/$(1)/logs/$(3).log"
@VIEW_ODB=$(VIEWS_SOURCE_$(1))/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_LOG_DIR=$(VIEWS_DIR)/$(1)/logs \
  VIEW_TOP=$(VIEWS_TOP_$(1)) CORE_PERIOD=$(VIEWS_PERIOD_$(1)) $(4) \
  $(PNR_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(2) > $(VIEWS_DIR)/$(1)/logs/$(3).log 2>&1 || \
  { tail -n 20 $(VIEWS_DIR)/$(1)/logs/$(3).log; echo "views $(1): $(2) failed"; exit 1; }
endef

# view_check REVISION CHECK LOG VARIABLES
define view_check
$(call view_run,$(1),flow/handoff_check.tcl,$(3),VIEW_CHECK=$(2) $(4))
@grep -E '^(PASS|FAIL|$(2):)' $(VIEWS_DIR)/$(1)/logs/$(3).log
endef

VIEWS_CORNER_VARIABLES = VIEW_CORNERS='$(VIEWS_CORNERS)' \
  $(foreach corner,$(VIEWS_CORNERS),VIEW_LIBS_$(corner)='$(call views_libs,$(corner))')

# ----------------------------------------------------------------------------
# Stages of a revision
# ----------------------------------------------------------------------------

# A stamp changes only with the content of its inputs, as the flow's stamps
# do, so a stage is redone for new content and never for a new date.
define views_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define views_revision
VIEWS_FILES_$(1) = $(addprefix $(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1)),.gds .lef .v _pg.v _pins.txt \
  $(VIEWS_RC:%=_%.spef) $(VIEWS_MODES:%=_%.sdc) $(VIEWS_CORNERS:%=_%.lib)) $(VIEWS_DIR)/$(1)/checks/corners

$(VIEWS_DIR)/$(1)/stamps/layout: FORCE
	@test -s $(VIEWS_SOURCE_$(1))/6_final.odb && test -s $(VIEWS_SOURCE_$(1))/6_final.gds || \
	  { echo "views $(1): no final layout in $(VIEWS_SOURCE_$(1))"; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum $(VIEWS_SOURCE_$(1))/6_final.odb $(VIEWS_SOURCE_$(1))/6_final.gds | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call views_stamp,$(VIEWS_DIR)/$(1)/stamps/lef,$(VIEWS_DIR)/$(1)/stamps/layout flow/handoff_lef.tcl flow/handoff_check.tcl,$(PNR_EXE))
$(call views_stamp,$(VIEWS_DIR)/$(1)/stamps/netlist,$(VIEWS_DIR)/$(1)/stamps/layout flow/handoff_netlist.tcl flow/handoff_check.tcl,$(PNR_EXE))
$(call views_stamp,$(VIEWS_DIR)/$(1)/stamps/pins,$(VIEWS_DIR)/$(1)/stamps/layout flow/handoff_pins.tcl flow/handoff_check.tcl,$(PNR_EXE))
$(call views_stamp,$(VIEWS_DIR)/$(1)/stamps/spef,$(VIEWS_DIR)/$(1)/stamps/layout flow/handoff_spef.tcl flow/handoff_check.tcl \
  $(VIEWS_RULES) $(VIEWS_TECH_LEF),$(PNR_EXE))
$(foreach mode,$(VIEWS_MODES),$(call views_stamp,$(VIEWS_DIR)/$(1)/stamps/sdc_$(mode),$(VIEWS_DIR)/$(1)/stamps/spef \
  flow/handoff_sdc.tcl flow/handoff_check.tcl constraints/$(mode).sdc /opt/signoff/sdc.tcl \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_libs,$(corner))),$(PNR_EXE) $(VIEWS_CORNERS) $(VIEWS_PERIOD_$(1)))
)
$(foreach corner,$(VIEWS_CORNERS),$(call views_stamp,$(VIEWS_DIR)/$(1)/stamps/lib_$(corner),$(VIEWS_DIR)/$(1)/stamps/spef \
  $(VIEWS_DIR)/$(1)/stamps/sdc_func flow/handoff_liberty.tcl flow/handoff_check.tcl $(call views_libs,$(corner)),$(PNR_EXE) $(VIEWS_PERIOD_$(1)))
)

# GDS
$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1)).gds: $(VIEWS_DIR)/$(1)/stamps/layout
	cp $(VIEWS_SOURCE_$(1))/6_final.gds $$@
	cmp $(VIEWS_SOURCE_$(1))/6_final.gds $$@

# Abstract
$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1)).lef: $(VIEWS_DIR)/$(1)/stamps/lef
	rm -f $$@
	$$(call view_run,$(1),flow/handoff_lef.tcl,lef)
	$$(call view_check,$(1),lef,check_lef)

# Netlists
$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1)).v: $(VIEWS_DIR)/$(1)/stamps/netlist
	rm -f $$@ $(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_pg.v
	$$(call view_run,$(1),flow/handoff_netlist.tcl,netlist)
	$$(call view_check,$(1),netlist,check_netlist)

$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_pg.v: $(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1)).v
	test -s $$@

# Pin order
$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_pins.txt: $(VIEWS_DIR)/$(1)/stamps/pins
	rm -f $$@
	$$(call view_run,$(1),flow/handoff_pins.tcl,pins)
	$$(call view_check,$(1),pins,check_pins)

# Parasitics, extracted once at nominal RC
$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_nom.spef: $(VIEWS_DIR)/$(1)/stamps/spef
	rm -f $(VIEWS_RC:%=$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_%.spef)
	$$(call view_run,$(1),flow/handoff_spef.tcl,spef,VIEW_RULES=$(VIEWS_RULES) VIEW_TECH_LEF=$(VIEWS_TECH_LEF))
	$$(call view_check,$(1),spef,check_spef)

$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_max.spef $(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_min.spef: $(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_nom.spef
	test -s $$@

# Constraints of each mode, read with every corner loaded
$(foreach mode,$(VIEWS_MODES),
$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_$(mode).sdc: $(VIEWS_DIR)/$(1)/stamps/sdc_$(mode) $(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_nom.spef
	rm -f $$@
	$$(call view_run,$(1),flow/handoff_sdc.tcl,sdc_$(mode),VIEW_MODE=$(mode) VIEW_CONSTRAINTS=constraints/$(mode).sdc \
	  $$(VIEWS_CORNER_VARIABLES) $$(foreach corner,$$(VIEWS_CORNERS),VIEW_SPEF_$$(corner)=$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_$$(VIEWS_RC_$$(corner)).spef))
	$$(call view_check,$(1),sdc,check_sdc_$(mode),VIEW_MODE=$(mode) VIEW_CORNER=typ_1p20V_25C VIEW_CLOCKS='$(call VIEWS_CLOCKS_$(mode),$(1))' \
	  $$(VIEWS_CORNER_VARIABLES) VIEW_SPEF_typ_1p20V_25C=$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_nom.spef)
)

# Timing models, one session a corner
$(foreach corner,$(VIEWS_CORNERS),
$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_$(corner).lib: $(VIEWS_DIR)/$(1)/stamps/lib_$(corner) $(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_func.sdc
	rm -f $$@
	$$(call view_run,$(1),flow/handoff_liberty.tcl,lib_$(corner),VIEW_CORNER=$(corner) VIEW_LIBS='$(call views_libs,$(corner))' \
	  VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_$(VIEWS_RC_$(corner)).spef VIEW_SDC=$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_func.sdc \
	  VIEW_MACRO_CLOCK_PIN=A_CLK)
	$$(call view_check,$(1),liberty,check_lib_$(corner),VIEW_CORNER=$(corner))
	cat $(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_$(corner)_clocks.txt
)

# The fast model must be faster than the typical one, and that faster than the slow one
$(VIEWS_DIR)/$(1)/checks/corners: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_%.lib)
	@mkdir -p $$(@D)
	$$(call view_check,$(1),corners,check_corners,VIEW_CORNERS='$(VIEWS_CORNERS)')
	cp $(VIEWS_DIR)/$(1)/logs/check_corners.log $$@
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision))))

# ----------------------------------------------------------------------------
# All revisions
# ----------------------------------------------------------------------------

.PHONY: views
views: $(foreach revision,$(VIEWS_REVISIONS),$(VIEWS_FILES_$(revision)))
	@test -n "$(VIEWS_REVISIONS)" || { echo "views: no revision has a final layout"; exit 1; }
	@for file in $^; do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@echo "views: $(VIEWS_REVISIONS) in $(VIEWS_DIR)"

# ----------------------------------------------------------------------------
# Figures of the integration notes
# ----------------------------------------------------------------------------

# Worst slack read from one revision's views in OpenSTA at the slow and fast
# corners, then the slow model's pin timing
define views_figures
	rm -f $(VIEWS_DIR)/$(1)/figures.txt
	$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(foreach mode,func shift,
	VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_TOP=$(VIEWS_TOP_$(1)) VIEW_CORNER=$(corner) VIEW_SRAM_CORNER=$(VIEWS_SRAM_$(corner)) \
	  VIEW_RC=$(VIEWS_RC_$(corner)) VIEW_MODE=$(mode) sta -no_init -exit scripts/views_slack.tcl \
	  > $(VIEWS_DIR)/$(1)/logs/views_slack.log 2>&1 || { cat $(VIEWS_DIR)/$(1)/logs/views_slack.log; exit 1; }
	grep '^views_slack ' $(VIEWS_DIR)/$(1)/logs/views_slack.log >> $(VIEWS_DIR)/$(1)/figures.txt))
	python3 scripts/pin_timing.py $(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1))_slow_1p08V_125C.lib >> $(VIEWS_DIR)/$(1)/figures.txt
	cat $(VIEWS_DIR)/$(1)/figures.txt

endef

.PHONY: views-figures
views-figures: views
	$(foreach revision,$(VIEWS_REVISIONS),$(call views_figures,$(revision)))
