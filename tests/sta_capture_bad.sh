#!/usr/bin/env bash
# ============================================================================
# sta_capture_bad.sh  capture timing fails on a scan clock too fast
# ============================================================================

# Usage: tests/sta_capture_bad.sh [DEF [SPEF]]
# The placed DEF is the default. The capture constraints with a 12 ns scan
# clock instead of 40 ns must fail setup at the slow corner, which the
# constraints as written pass.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/flow/3_place.def}
spef=${2:-}
check=$root/scripts/sta_capture.tcl
constraints=$root/constraints/capture.sdc

if [[ ! -s $design ]]; then
  echo "sta_capture_bad: no layout at $design (run make place first)"
  echo "0 passed, 1 failed"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run_check() {
  CHECK_DEF=$design CHECK_SPEF=$spef CHECK_SDC=$1 CHECK_REPORTS=$work/reports \
    openroad -exit -no_init -threads 4 "$check" >"$2" 2>&1
}

sed 's/^set scan_period 40\.0$/set scan_period 12.0/' "$constraints" >"$work/fast_scan.sdc"

pattern='slow setup'
run_check "$constraints" "$work/good.log"
run_check "$work/fast_scan.sdc" "$work/fast_scan.log"
status=$?

if cmp -s "$constraints" "$work/fast_scan.sdc"; then
  echo "FAIL  fast_scan: the damage did not change the constraints"
elif ! grep -q "^PASS  $pattern" "$work/good.log"; then
  echo "FAIL  fast_scan: the constraints as written do not pass '$pattern'"
  grep -E '^(PASS|FAIL)' "$work/good.log"
elif [[ $status -eq 0 ]]; then
  echo "FAIL  fast_scan: the check exited 0"
elif ! grep -q "^FAIL  $pattern" "$work/fast_scan.log"; then
  echo "FAIL  fast_scan: no failure line for '$pattern'"
  tail -5 "$work/fast_scan.log"
else
  echo "PASS  fast_scan: $(grep -m1 "^FAIL  $pattern" "$work/fast_scan.log")"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
