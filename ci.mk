# ============================================================================
# ci.mk               continuous integration steps
# ============================================================================

CI_OUT   = build/ci
CI_CORES ?= 8

# Each step runs even when an earlier one failed, and the summary line
# counts them, so one run shows every miss. The function checks and the
# placement checks run side by side in two lanes. The derivative's sources
# are made first in the function lane, long before the layout lane's
# derivative placement reads them, so the two never make them at once.
CI_FUNCTION_STEPS = \
  "deep-function|$(MAKE) --no-print-directory deep-sources && signoff run signoff/$(DEEP_TOP).toml --only lock,design,bench -j $(CI_CORES) --out $(CI_OUT)/deep" \
  "deep-parity-function|$(MAKE) --no-print-directory deep-parity-sources && signoff run signoff/$(DEEP_TOP)_parity.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_OUT)/deep_parity" \
  "function|signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/function" \
  "parity-function|$(MAKE) --no-print-directory parity-sources && signoff run signoff/$(TOP)_parity.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_OUT)/parity" \
  "revb-function|$(MAKE) --no-print-directory revb-sources && signoff run signoff/$(TOP)_b.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_OUT)/revb" \
  "parity-b-function|$(MAKE) --no-print-directory parity-b-sources && signoff run signoff/$(TOP)_parity_b.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_OUT)/parity_b" \
  "model|python3 model/run_models.py --jobs 4" \
  "unit|tests/unit/run.sh" \
  "def-splice-fails|tests/def_splice_bad.sh"

CI_LAYOUT_STEPS = \
  "place|$(MAKE) --no-print-directory place NUM_CORES=$(CI_CORES)" \
  "floorplan-check|$(MAKE) --no-print-directory floorplan-check NUM_CORES=$(CI_CORES)" \
  "floorplan-check-fails|tests/check_floorplan_bad.sh $(BUILD)/3_place.def" \
  "equivalence|$(MAKE) --no-print-directory equiv NUM_CORES=$(CI_CORES)" \
  "early|signoff run signoff/$(TOP).toml --early $(BUILD)/3_place.def -j $(CI_CORES) --out $(CI_OUT)/early" \
  "deep-place|$(MAKE) --no-print-directory deep-place NUM_CORES=$(CI_CORES)" \
  "deep-floorplan-check|$(MAKE) --no-print-directory deep-floorplan-check NUM_CORES=$(CI_CORES)" \
  "deep-floorplan-check-fails|tests/check_floorplan_deep_bad.sh $(DEEP)/3_place.def" \
  "deep-equivalence|$(MAKE) --no-print-directory deep-equiv NUM_CORES=$(CI_CORES)" \
  "deep-early|signoff run signoff/$(DEEP_TOP).toml --early $(DEEP)/3_place.def -j $(CI_CORES) --out $(CI_OUT)/deep_early"

# A step's log goes to build/ci/NAME.log and its verdict to NAME.status,
# and each lane keeps its own transcript, shown whole at the end
.PHONY: ci floorplan-check
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.status $(CI_OUT)/lane_*.txt
	@run_lane() { \
	  lane=$$1; shift; \
	  for step in "$$@"; do \
	    name=$${step%%|*}; command=$${step#*|}; \
	    echo "=== $$name: $$command"; \
	    if bash -o pipefail -c "$$command" > $(CI_OUT)/$$name.log 2>&1; then \
	      echo pass > $(CI_OUT)/$$name.status; echo "=== $$name: pass"; \
	    else \
	      echo FAIL > $(CI_OUT)/$$name.status; echo "=== $$name: FAIL"; tail -n 30 $(CI_OUT)/$$name.log; \
	    fi; \
	    grep -E '^(SIGNOFF|BENCH|FIGURE)|EQUIVALENT|passed, .* failed' $(CI_OUT)/$$name.log | tail -n 5 || true; \
	  done > $(CI_OUT)/lane_$$lane.txt 2>&1; \
	}; \
	run_lane function $(CI_FUNCTION_STEPS) & \
	run_lane layout $(CI_LAYOUT_STEPS) & \
	wait; \
	cat $(CI_OUT)/lane_function.txt $(CI_OUT)/lane_layout.txt; \
	passed=$$(grep -l '^pass$$' $(CI_OUT)/*.status | wc -l); \
	failed=$$(grep -l '^FAIL$$' $(CI_OUT)/*.status | wc -l); \
	echo "$$passed passed, $$failed failed"; \
	steps=$$(printf '%s\n' $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS) | wc -l); \
	test $$((passed + failed)) -eq $$steps || echo "ci: $$((passed + failed)) of $$steps steps gave a verdict"; \
	test $$failed -eq 0 && test $$((passed + failed)) -eq $$steps

# The placed design held to the floorplan and scan targets
floorplan-check: $(BUILD)/3_place.odb
	CHECK_DESIGN=$(BUILD)/3_place.def CHECK_CONFIG=$(FLOW_CONFIG) openroad -exit -no_init scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The six configurations from the sources: the base's layout first, the
# parity ECO on it, revision B in metal on each, the derivative's layout and
# its parity ECO, the own checks on every layout and the views, then the
# whole sign-off run of each. Every step runs even after a miss in an
# earlier one, and the summary decides the target.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=

# Sign-off runs side by side, one for every 20 GB of memory: four at once
# ran a 47 GB machine out of memory in release 1.4
SIGNOFF_JOBS ?= $(shell awk '/^MemTotal:/ { jobs = int($$2 / 20000000); print (jobs < 1 ? 1 : jobs) }' /proc/meminfo)

PARITY_CHECKS  = BUILD=build/parity CHECKS=build/checks/parity CHECK_RTL=eco/design.json \
                 CHECK_CHAINS=build/parity/scan_chains.txt
REVB_CHECKS    = BUILD=build/revb CHECKS=build/checks/revb CHECK_RTL=eco/design_b.json \
                 CHECK_CHAINS=build/revb/scan_chains.txt
PARITY_B_CHECKS = BUILD=build/parity_b CHECKS=build/checks/parity_b CHECK_RTL=eco/design_parity_b.json \
                  CHECK_CHAINS=build/parity_b/scan_chains.txt
DEEP_CHECKS    = BUILD=$(DEEP) CHECKS=build/checks/deep CHECK_RTL=eco/design_deep.json \
                 TOP=$(DEEP_TOP) CORE_PERIOD=$(DEEP_PERIOD)
DEEP_PARITY_CHECKS = BUILD=$(DEEP_PARITY) CHECKS=build/checks/deep_parity CHECK_RTL=eco/design_deep_parity.json \
                     CHECK_CHAINS=$(DEEP_PARITY)/scan_chains.txt TOP=$(DEEP_TOP) CORE_PERIOD=$(DEEP_PERIOD)

SIGNOFF_STEPS = \
  "layout|$(MAKE) --no-print-directory layout NUM_CORES=$(SIGNOFF_CORES)" \
  "floorplan-check|$(MAKE) --no-print-directory floorplan-check NUM_CORES=$(SIGNOFF_CORES)" \
  "own-checks|$(MAKE) --no-print-directory own-checks NUM_CORES=$(SIGNOFF_CORES)" \
  "parity-layout|$(MAKE) --no-print-directory parity-layout NUM_CORES=$(SIGNOFF_CORES)" \
  "revb-layout|$(MAKE) --no-print-directory revb-layout NUM_CORES=$(SIGNOFF_CORES)" \
  "parity-b-layout|$(MAKE) --no-print-directory parity-b-layout NUM_CORES=$(SIGNOFF_CORES)" \
  "revb-held-masks|$(MAKE) --no-print-directory revb-held-masks" \
  "deep-layout|$(MAKE) --no-print-directory deep-layout NUM_CORES=$(SIGNOFF_CORES)" \
  "deep-floorplan-check|$(MAKE) --no-print-directory deep-floorplan-check NUM_CORES=$(SIGNOFF_CORES)" \
  "deep-floorplan-check-fails|tests/check_floorplan_deep_bad.sh $(DEEP)/3_place.def $(DEEP_CONFIG)" \
  "deep-own-checks|$(MAKE) --no-print-directory own-checks NUM_CORES=$(SIGNOFF_CORES) $(DEEP_CHECKS)" \
  "deep-parity-layout|$(MAKE) --no-print-directory deep-parity-layout NUM_CORES=$(SIGNOFF_CORES)" \
  "layout-digests|$(MAKE) --no-print-directory layout-digests NUM_CORES=$(SIGNOFF_CORES) && tests/layout_digest_bad.sh" \
  "parity-floorplan-check|CHECK_DESIGN=build/parity/6_final.def CHECK_REVISION=parity openroad -exit -no_init scripts/check_floorplan.tcl" \
  "parity-floorplan-check-fails|tests/check_floorplan_parity_bad.sh build/parity/6_final.def" \
  "parity-own-checks|$(MAKE) --no-print-directory own-checks NUM_CORES=$(SIGNOFF_CORES) $(PARITY_CHECKS)" \
  "parity-equiv|$(MAKE) --no-print-directory parity-equiv NUM_CORES=$(SIGNOFF_CORES)" \
  "revb-own-checks|$(MAKE) --no-print-directory own-checks NUM_CORES=$(SIGNOFF_CORES) $(REVB_CHECKS)" \
  "revb-equiv|$(MAKE) --no-print-directory revb-equiv NUM_CORES=$(SIGNOFF_CORES)" \
  "parity-b-own-checks|$(MAKE) --no-print-directory own-checks NUM_CORES=$(SIGNOFF_CORES) $(PARITY_B_CHECKS)" \
  "parity-b-equiv|$(MAKE) --no-print-directory parity-b-equiv NUM_CORES=$(SIGNOFF_CORES)" \
  "deep-parity-floorplan-check|CHECK_DESIGN=$(DEEP_PARITY)/6_final.def CHECK_CONFIG=$(DEEP_CONFIG) CHECK_REVISION=parity openroad -exit -no_init scripts/check_floorplan.tcl" \
  "deep-parity-own-checks|$(MAKE) --no-print-directory own-checks NUM_CORES=$(SIGNOFF_CORES) $(DEEP_PARITY_CHECKS)" \
  "deep-parity-equiv|$(MAKE) --no-print-directory deep-parity-equiv NUM_CORES=$(SIGNOFF_CORES)" \
  "views|$(MAKE) --no-print-directory views NUM_CORES=$(SIGNOFF_CORES)"

SIGNOFF_RUNS = \
  "signoff|signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --out build/signoff/$(TOP) $(SIGNOFF_ARGS)" \
  "signoff-parity|signoff run signoff/$(TOP)_parity.toml -j $(SIGNOFF_CORES) --out build/signoff/$(TOP)_parity $(SIGNOFF_ARGS)" \
  "signoff-b|signoff run signoff/$(TOP)_b.toml -j $(SIGNOFF_CORES) --out build/signoff/$(TOP)_b $(SIGNOFF_ARGS)" \
  "signoff-parity-b|signoff run signoff/$(TOP)_parity_b.toml -j $(SIGNOFF_CORES) --out build/signoff/$(TOP)_parity_b $(SIGNOFF_ARGS)" \
  "signoff-deep|signoff run signoff/$(DEEP_TOP).toml -j $(SIGNOFF_CORES) --out build/signoff/$(DEEP_TOP) $(SIGNOFF_ARGS)" \
  "signoff-deep-parity|signoff run signoff/$(DEEP_TOP)_parity.toml -j $(SIGNOFF_CORES) --out build/signoff/$(DEEP_TOP)_parity $(SIGNOFF_ARGS)"

SIGNOFF_AFTER = \
  "power-table|$(MAKE) --no-print-directory power-table NUM_CORES=$(SIGNOFF_CORES) && tests/power_by_unit_bad.sh" \
  "revb-endpoints|$(MAKE) --no-print-directory eco-endpoints ECO_ENDPOINTS_RUN=build/signoff/$(TOP)_b ECO_ENDPOINTS_OUT=build/checks/eco_endpoints_b.txt" \
  "parity-b-endpoints|$(MAKE) --no-print-directory eco-endpoints ECO_ENDPOINTS_RUN=build/signoff/$(TOP)_parity_b ECO_ENDPOINTS_OUT=build/checks/eco_endpoints_parity_b.txt"

# The six final layouts against the digests of the signed-off build
.PHONY: layout-digests
layout-digests:
	python3 scripts/layout_digest.py base=$(BUILD) parity=build/parity base_b=build/revb parity_b=build/parity_b \
	  deep=$(DEEP) deep_parity=$(DEEP_PARITY) --expect runs/layout_digests.txt

# A step's log goes to build/signoff/NAME.log and its verdict to NAME.status.
# The build steps run in order, the sign-off runs SIGNOFF_JOBS at a time,
# and the steps after them in order again.
.PHONY: signoff
signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/*.status
	@run_step() { \
	  name=$${1%%|*}; command=$${1#*|}; \
	  echo "=== $$name: $$command"; \
	  if bash -o pipefail -c "$$command" > build/signoff/$$name.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  echo $$verdict > build/signoff/$$name.status; \
	  echo "=== $$name: $$verdict"; \
	  grep -E '^(SIGNOFF|own checks|check_floorplan|views:)' build/signoff/$$name.log | tail -n 3 || true; \
	}; \
	for step in $(SIGNOFF_STEPS); do run_step "$$step"; done; \
	running=0; \
	for step in $(SIGNOFF_RUNS); do \
	  run_step "$$step" & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(SIGNOFF_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	done; \
	wait; \
	for step in $(SIGNOFF_AFTER); do run_step "$$step"; done; \
	passed=$$(grep -l '^pass$$' build/signoff/*.status | wc -l); \
	failed=$$(grep -l '^FAIL$$' build/signoff/*.status | wc -l); \
	for status in $$(grep -l '^FAIL$$' build/signoff/*.status); do \
	  echo "=== $$(basename $$status .status): FAIL"; tail -n 30 $${status%.status}.log; \
	done; \
	echo "make signoff: $$passed passed, $$failed failed ($(SIGNOFF_JOBS) sign-off runs at a time)"; \
	test $$failed -eq 0
