# ============================================================================
# ci.mk               continuous integration steps
# ============================================================================

CI_OUT   = build/ci
CI_CORES ?= 8

# Each step runs even when an earlier one failed, and the summary line
# counts them, so one run shows every miss.
CI_STEPS = \
  "function|signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/function" \
  "model|python3 model/run_models.py --jobs 4" \
  "unit|tests/unit/run.sh" \
  "place|$(MAKE) --no-print-directory place NUM_CORES=$(CI_CORES)" \
  "floorplan-check|$(MAKE) --no-print-directory floorplan-check" \
  "floorplan-check-fails|tests/check_floorplan_bad.sh $(BUILD)/3_place.def" \
  "equivalence|$(MAKE) --no-print-directory equiv NUM_CORES=$(CI_CORES)" \
  "early|signoff run signoff/$(TOP).toml --early $(BUILD)/3_place.def -j $(CI_CORES) --out $(CI_OUT)/early"

.PHONY: ci floorplan-check
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  name=$${step%%|*}; command=$${step#*|}; \
	  echo "=== $$name: $$command"; \
	  if bash -o pipefail -c "$$command" > $(CI_OUT)/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); echo "=== $$name: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$name: FAIL"; tail -n 30 $(CI_OUT)/$$name.log; \
	  fi; \
	  grep -E '^(SIGNOFF|BENCH|FIGURE)|EQUIVALENT|passed, .* failed' $(CI_OUT)/$$name.log | tail -n 5 || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The placed design held to the floorplan and scan targets
floorplan-check: $(BUILD)/3_place.odb
	CHECK_DESIGN=$(BUILD)/3_place.def openroad -exit -no_init scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The layout from the sources, the own checks, then the whole sign-off run.
# The own checks run first and the command's verdict decides the target.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory layout NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) --no-print-directory floorplan-check
	$(MAKE) --no-print-directory own-checks
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --out build/signoff/$(TOP) $(SIGNOFF_ARGS)
