#!/usr/bin/env bash
# ============================================================================
# clock_report_bad.sh  clock report fails on an SRAM cut off its clock
# ============================================================================

# Usage: tests/clock_report_bad.sh [DEF [SPEF]]
# The placed DEF is the default. A copy in which the log macro's clock pin
# has left the core_clk net must fail the line on SRAM clock pins at every
# corner, which the undamaged layout passes.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/flow/3_place.def}
spef=${2:-}
check=$root/scripts/clock_report.tcl

if [[ ! -s $design ]]; then
  echo "clock_report_bad: no layout at $design (run make place first)"
  echo "0 passed, 1 failed"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run_check() {
  CHECK_DEF=$1 CHECK_SPEF=$spef CHECK_SDC=$root/constraints/func.sdc CHECK_REPORTS=$work/reports \
    openroad -exit -no_init -threads 4 "$check" >"$2" 2>&1
}

# The log macro's clock pin taken off whichever net reaches it
sed 's/ ( u_log\.u_log_macro\.u_macro A_CLK )//' "$design" >"$work/cut.def"

pattern='slow: a clock reaches every one of [0-9]* SRAM clock pins'
run_check "$design" "$work/good.log"
run_check "$work/cut.def" "$work/cut.log"
status=$?

if cmp -s "$design" "$work/cut.def"; then
  echo "FAIL  cut: the damage did not change the DEF"
elif ! grep -q "^PASS  $pattern" "$work/good.log"; then
  echo "FAIL  cut: the undamaged layout does not pass '$pattern'"
  grep -E '^(PASS|FAIL)' "$work/good.log"
elif [[ $status -eq 0 ]]; then
  echo "FAIL  cut: the check exited 0"
elif ! grep -q "^FAIL  $pattern (u_log.u_log_macro.u_macro/A_CLK)" "$work/cut.log"; then
  echo "FAIL  cut: no failure line for '$pattern' naming the log macro"
  tail -5 "$work/cut.log"
else
  echo "PASS  cut: $(grep -m1 "^FAIL  $pattern" "$work/cut.log")"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
