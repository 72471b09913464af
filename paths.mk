# ============================================================================
# paths.mk            worst timing paths of a sign-off run
# ============================================================================

WORST_PATHS_RUN  ?= build/signoff/$(TOP)
WORST_PATHS_OUT  ?= build/checks/worst_paths.rst
WORST_PATHS_WORK ?= build/checks/worst_paths
WORST_PATHS_JOBS ?= 3

.PHONY: worst-paths

# The setup and hold paths of the run's layout and parasitics, timed again
# with the committed constraints and held to the run's own reports
worst-paths:
	WORST_PATHS_RUN=$(WORST_PATHS_RUN) WORST_PATHS_OUT=$(WORST_PATHS_OUT) WORST_PATHS_TOP=$(TOP) \
	  WORST_PATHS_WORK=$(WORST_PATHS_WORK) WORST_PATHS_JOBS=$(WORST_PATHS_JOBS) \
	  openroad -exit -no_init -threads 1 scripts/worst_paths.tcl

# The func setup slack of a sign-off run's layout at another core period,
# such as the 7.14 ns that the requirements ask for
SLACK_RUN       ?= build/signoff/$(TOP)
SLACK_PERIOD_NS ?= 7.14

.PHONY: slack-at-period
slack-at-period:
	SLACK_RUN=$(SLACK_RUN) SLACK_PERIOD_NS=$(SLACK_PERIOD_NS) \
	  openroad -exit -no_init -threads 4 scripts/slack_at_period.tcl

# Picture of the spare islands of a layout, with the islands whose spares
# a metal-only change took marked from its spare map
SPARE_MAP_DEF  ?= build/revb/6_final.def
SPARE_MAP_USED ?= build/revb/reports/eco_revb_map.txt
SPARE_MAP_OUT  ?= runs/spare_islands.svg

.PHONY: spare-map
spare-map:
	python3 scripts/spare_map.py $(SPARE_MAP_DEF) $(SPARE_MAP_OUT) $(if $(SPARE_MAP_USED),--used $(SPARE_MAP_USED))

# Nets across each channel between macro rows, at cuts along it
CHANNEL_ODB  ?= $(abspath $(DEEP))/6_final.odb
CHANNEL_CUTS ?= 450 900 1350 1790

.PHONY: channel-load
channel-load:
	CHANNEL_ODB=$(CHANNEL_ODB) CHANNEL_CUTS='$(CHANNEL_CUTS)' $(PNR_EXE) -exit -no_init -threads 1 scripts/channel_load.tcl

# Setup and hold slack at the register inputs on a metal change's nets, in
# every mode at both corners, one session each
ECO_ENDPOINTS_RUN  ?= build/signoff/$(TOP)_b
ECO_ENDPOINTS_NETS ?= revb_*
ECO_ENDPOINTS_OUT  ?= build/checks/eco_endpoints.txt

.PHONY: eco-endpoints
eco-endpoints:
	@mkdir -p $(dir $(ECO_ENDPOINTS_OUT))
	@printf '%-40s %-8s %-18s %-5s %s\n' endpoint mode corner check slack_ns > $(ECO_ENDPOINTS_OUT)
	@for mode in func shift capture; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  ECO_ENDPOINTS_RUN=$(ECO_ENDPOINTS_RUN) ECO_ENDPOINTS_MODE=$$mode ECO_ENDPOINTS_CORNER=$$corner \
	  ECO_ENDPOINTS_NETS='$(ECO_ENDPOINTS_NETS)' FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 4 scripts/eco_endpoints.tcl > $(ECO_ENDPOINTS_OUT).log 2>&1 || \
	  { tail -5 $(ECO_ENDPOINTS_OUT).log; exit 1; }; \
	  grep -E '^[^ ]+ +(func|shift|capture) ' $(ECO_ENDPOINTS_OUT).log >> $(ECO_ENDPOINTS_OUT) || \
	  { echo "eco-endpoints: no figures for $$mode $$corner"; exit 1; }; \
	done; done
	@cat $(ECO_ENDPOINTS_OUT)
