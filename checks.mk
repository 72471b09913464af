# ============================================================================
# checks.mk           the project's own sign-off checks
# ============================================================================

CHECKS        = build/checks
CHECK_THREADS ?= 4
CHECK_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# The final views once the layout flow has written them, else the placed
# design. The timing scripts say which they were given.
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/6_final.v) $(BUILD)/3_place.v)
CHECK_DEF     ?= $(firstword $(wildcard $(BUILD)/6_final.def) $(BUILD)/3_place.def)
CHECK_SPEF    ?= $(if $(wildcard $(BUILD)/6_final.def),$(BUILD)/6_final.spef)
CHECK_GDS     ?= $(BUILD)/6_final.gds
CHECK_RTL     ?= design.json
CHECK_CHAINS  ?= $(firstword $(wildcard $(BUILD)/scan_chains.txt) \
                   $(BUILD)/orfs/results/ihp-sg13g2/$(TOP)/base/scan_chains.txt)

OWN_CHECKS = scan-sim xprop tm2 clock-report
OWN_TESTS  = tests/scan_shift_sim_bad.sh tests/xprop_check_bad.sh tests/check_tm2_bad.sh \
             tests/clock_report_bad.sh

.PHONY: own-checks own-checks-tests $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# SIM_RUN, the simulator's command line, comes from the tool include
scan-sim:
	python3 scripts/scan_shift_sim.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --work $(CHECKS)/scan --simulator '$(SIM_RUN)'

xprop:
	python3 scripts/xprop_check.py $(CHECK_NETLIST) --design $(CHECK_RTL) --work $(CHECKS)/xprop --simulator '$(SIM_RUN)'

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

tm2:
	$(CHECK_PYTHON) scripts/check_tm2.py $(CHECK_GDS)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# check_timing NAME SDC: an OpenROAD script of scripts/ on the layout, with its
# log kept and its verdict lines shown
define check_timing
@mkdir -p $(CHECKS)/$(1)
@echo "openroad scripts/$(1).tcl on $(CHECK_DEF), log in $(CHECKS)/$(1)/$(1).log"
@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(2) CHECK_REPORTS=$(CHECKS)/$(1) \
  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/$(1).tcl > $(CHECKS)/$(1)/$(1).log 2>&1; \
  status=$$?; \
  grep -E '^(PASS|FAIL|$(1):)' $(CHECKS)/$(1)/$(1).log; \
  test $$status -eq 0 || { echo "$(1): exit $$status, see $(CHECKS)/$(1)/$(1).log"; exit 1; }
endef

clock-report:
	$(call check_timing,clock_report,constraints/func.sdc)

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------

# Every check runs even after a miss in an earlier one
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Each check fails on a damaged copy of its input
own-checks-tests:
	@failed=0; \
	for test in $(OWN_TESTS); do \
	  echo "=== $$test"; \
	  $$test || failed=$$((failed + 1)); \
	done; \
	echo "own check tests: $$(( $(words $(OWN_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
