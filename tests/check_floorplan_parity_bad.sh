#!/usr/bin/env bash
# ============================================================================
# check_floorplan_parity_bad.sh  parity targets fail on damaged layouts
# ============================================================================

# Usage: tests/check_floorplan_parity_bad.sh [FINAL.def]
# The parity revision's final DEF is the default. Each damaged copy must make
# the check exit non-zero with the line that names the damage.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/parity/6_final.def}
check=$root/scripts/check_floorplan.tcl

if [[ ! -s $design ]]; then
  echo "check_floorplan_parity_bad: no final DEF at $design (run make parity-layout first)"
  echo "0 passed, 1 failed"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

run_check() {
  (cd "$root" && CHECK_DESIGN=$1 CHECK_REVISION=parity openroad -exit -no_init "$check" >"$2" 2>&1)
}

# Undamaged copy
cp "$design" "$work/good.def"
if ! run_check "$work/good.def" "$work/good.log"; then
  echo "check_floorplan_parity_bad: the undamaged copy does not pass"
  grep '^FAIL' "$work/good.log" | head -5
  echo "0 passed, 1 failed"
  exit 1
fi

# Slice 3's error flag renamed, so that only three remain
sed 's/g_slice\\\[3\\\]\.u_slice\.u_store\.parity_error\$_DFFE_PP0P_/g_slice\\[3\\].u_slice.u_store.parity_spare$_DFFE_PP0P_/g' \
  "$design" >"$work/flag_missing.def"

expect_failure() {
  local name=$1 pattern=$2
  if cmp -s "$design" "$work/$name.def"; then
    echo "FAIL  $name: the damage did not change the design"
    failed=$((failed + 1))
    return
  fi
  if run_check "$work/$name.def" "$work/$name.log"; then
    echo "FAIL  $name: the check passed"
    failed=$((failed + 1))
  elif grep -q "^FAIL  .*$pattern" "$work/$name.log"; then
    echo "PASS  $name: $(grep -m1 "^FAIL  .*$pattern" "$work/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: the check failed for another reason"
    grep '^FAIL' "$work/$name.log" | head -3
    failed=$((failed + 1))
  fi
}

expect_failure flag_missing 'four parity error flags'

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
