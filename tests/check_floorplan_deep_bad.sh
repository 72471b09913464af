#!/usr/bin/env bash
# ============================================================================
# check_floorplan_deep_bad.sh  derivative floorplan check fails on damage
# ============================================================================

# Usage: tests/check_floorplan_deep_bad.sh [PLACED.def [CONFIG]]
# The derivative's placed DEF and flow/deep/config.mk are the defaults. The
# undamaged copy must pass, and each damaged copy must make the check exit
# non-zero with the line that names the damage.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/deep/3_place.def}
config=${2:-$root/flow/deep/config.mk}
check=$root/scripts/check_floorplan.tcl

if [[ ! -s $design ]]; then
  echo "check_floorplan_deep_bad: no placed DEF at $design (run make deep-place first)"
  echo "0 passed, 1 failed"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

run_check() {
  (cd "$root" && CHECK_DESIGN=$1 CHECK_CONFIG=${3:-$config} openroad -exit -no_init "$check" >"$2" 2>&1)
}

# ----------------------------------------------------------------------------
# Undamaged copy
# ----------------------------------------------------------------------------

cp "$design" "$work/good.def"
if ! run_check "$work/good.def" "$work/good.log"; then
  echo "check_floorplan_deep_bad: the undamaged copy does not pass"
  grep -E '^FAIL|Error' "$work/good.log" | head -5
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Damages
# ----------------------------------------------------------------------------

die_height=$(awk '/^DIEAREA/ { print $8; exit }' "$design")

# Slice 3's store macro of the fourth column turned to R90
awk '
  index($0, "    - g_slice\\[3\\].u_slice.u_store.g_macro\\[3\\].u_macro.u_macro ") == 1 {
    sub(/ (N|FS|S|FN) ;$/, " W ;") }
  { print }' "$design" >"$work/column4_r90.def"

# Slice 1's store macro of the fourth column moved 20 um south of its row
awk '
  index($0, "    - g_slice\\[1\\].u_slice.u_store.g_macro\\[3\\].u_macro.u_macro ") == 1 {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
    split(substr($0, RSTART + 2, RLENGTH - 4), at, " ")
    $0 = substr($0, 1, RSTART - 1) "( " at[1] " " (at[2] - 20000) " )" substr($0, RSTART + RLENGTH) }
  { print }' "$design" >"$work/column4_off_row.def"

# Log macro moved to the base's site, under the keep-out with its pins down
awk -v y="$die_height" '
  index($0, "    - u_log.u_log_macro.u_macro ") == 1 {
    match($0, /\( -?[0-9]+ -?[0-9]+ \)/)
    split(substr($0, RSTART + 2, RLENGTH - 4), at, " ")
    $0 = substr($0, 1, RSTART - 1) "( " at[1] " " (y - 260000 - 130000) " )" substr($0, RSTART + RLENGTH)
    sub(/ (N|FS|S|FN) ;$/, " N ;") }
  { print }' "$design" >"$work/log_under_keepout.def"

# Parity read-capture flop of slice 0, fourth column, renamed
sed 's/g_slice\\\[0\\\]\.u_slice\.u_store\.read_parity\\\[3\\\]\$_DFF_P_ /g_slice\\[0\\].u_slice.u_store.read_spare\\[3\\]$_DFF_P_ /g' \
  "$design" >"$work/column4_parity_missing.def"

expect_failure() {
  local name=$1 pattern=$2
  if cmp -s "$design" "$work/$name.def"; then
    echo "FAIL  $name: the damage did not change the DEF"
    failed=$((failed + 1))
    return
  fi
  run_check "$work/$name.def" "$work/$name.log"
  local status=$?
  if ! grep -q "^PASS  $pattern" "$work/good.log"; then
    echo "FAIL  $name: the undamaged copy does not pass '$pattern'"
    failed=$((failed + 1))
  elif [[ $status -eq 0 ]]; then
    echo "FAIL  $name: the check exited 0"
    failed=$((failed + 1))
  elif ! grep -q "^FAIL  $pattern" "$work/$name.log"; then
    echo "FAIL  $name: no failure line for '$pattern'"
    grep '^FAIL' "$work/$name.log" | head -3
    failed=$((failed + 1))
  else
    echo "PASS  $name: $(grep -m1 "^FAIL  $pattern" "$work/$name.log")"
    passed=$((passed + 1))
  fi
}

expect_failure column4_r90 '17 macros in R0 or MX'
expect_failure column4_off_row "slice 1's store macros share one row"
expect_failure log_under_keepout 'log macro .* in the south band, flush east'
expect_failure column4_parity_missing 'parity write and read flops of bit K+1 of the 16 store macros'

# The base's settings must be refused for the derivative's top
run_check "$work/good.def" "$work/base_settings.log" "$root/flow/config.mk"
status=$?
line=$(grep -m1 'holds hollyhock_xmisr_deep, but .* is for hollyhock_xmisr ' "$work/base_settings.log")
if [[ $status -ne 0 && -n $line ]]; then
  echo "PASS  base_settings: ${line#*check_floorplan: }"
  passed=$((passed + 1))
else
  echo "FAIL  base_settings: exit $status, the top was not compared with DESIGN_NAME"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
