#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh  floorplan check fails on damaged layouts
# ============================================================================

# Usage: tests/check_floorplan_bad.sh [PLACED.def]
# The placed DEF of the flow is the default. Each damaged copy must make the
# check exit non-zero with the line that names the damage, which the
# undamaged copy passes.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/flow/3_place.def}
check=$root/scripts/check_floorplan.tcl

if [[ ! -s $design ]]; then
  echo "check_floorplan_bad: no placed DEF at $design (run make place first)"
  echo "0 passed, 1 failed"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

run_check() {
  (cd "$root" && CHECK_DESIGN=$1 openroad -exit -no_init "$check" >"$2" 2>&1)
}

# ----------------------------------------------------------------------------
# Undamaged copy
# ----------------------------------------------------------------------------

cp "$design" "$work/good.def"
run_check "$work/good.def" "$work/good.log"
if ! grep -q '^check_floorplan: ' "$work/good.log"; then
  echo "check_floorplan_bad: the check did not run on the undamaged copy"
  tail -5 "$work/good.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Damages
# ----------------------------------------------------------------------------

die_width=$(awk '/^DIEAREA/ { print $7; exit }' "$design")
die_height=$(awk '/^DIEAREA/ { print $8; exit }' "$design")

# core_rst_n moved from the west edge to the east edge
awk -v x="$die_width" '
  /^    - core_rst_n / { pin = 1 }
  pin && /\+ (FIXED|PLACED) \(/ { sub(/\( -?[0-9]+ /, "( " x - 360 " "); pin = 0 }
  { print }' "$design" >"$work/pin_east.def"

# The first store macro of slice 0 turned to R90
awk '
  !done && /RM_IHPSG13_1P_256x32_c2_bm_bist \+ (FIXED|PLACED|FIRM)/ && /slice.*0/ {
    sub(/ (N|FS|S|FN) ;$/, " W ;"); done = 1 }
  { print }' "$design" >"$work/macro_r90.def"

# A placed flop moved 100 um inside the keep-out's corner
awk -v x="$die_width" -v y="$die_height" '
  !done && / sg13g2_sdfrbpq_1 \+ PLACED \(/ {
    sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x - 100000 " " y - 100000 " )"); done = 1 }
  { print }' "$design" >"$work/cell_in_keepout.def"

# Parity read-capture flop of slice 2, macro 1, renamed
sed 's/g_slice\\\[2\\\]\.u_slice\.u_store\.read_parity\\\[1\\\]\$_DFF_P_ /g_slice\\[2\\].u_slice.u_store.read_spare\\[1\\]$_DFF_P_ /g' \
  "$design" >"$work/parity_missing.def"

# An inverter put between a parity read macro pin and its capture flop
python3 - "$design" "$work/parity_inverted.def" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:3]
flop = r"g_slice\[3\].u_slice.u_store.read_parity\[1\]$_DFF_P_"
lines = open(source).read().split("\n")
out = []
section = ""
for line in lines:
    if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
        section = line.split()[0]
        line = re.sub(r"\d+", lambda count: str(int(count.group()) + 1), line, count=1)
    elif line.startswith("END COMPONENTS"):
        out.append(place)
    elif line.startswith("END NETS"):
        out.append(f"    - damage_net ( damage_inverter Y ) ( {flop} D ) + USE SIGNAL ;")
    elif section == "COMPONENTS" and line.startswith(f"    - {flop} "):
        at = re.search(r"\+ PLACED \( -?\d+ -?\d+ \) \S+", line).group()
        place = f"    - damage_inverter sg13g2_inv_1 {at} ;"
    elif section == "NETS" and f"( {flop} D )" in line:
        line = line.replace(f"( {flop} D )", "( damage_inverter A )")
    out.append(line)
open(target, "w").write("\n".join(out))
PYTHON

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
    failed=$((failed + 1))
  else
    echo "PASS  $name: $(grep -m1 "^FAIL  $pattern" "$work/$name.log")"
    passed=$((passed + 1))
  fi
}

# The pending list: an open item fails without its row, and a row whose
# check passes fails too
: >"$work/no_rows"
echo "floorplan-utilization  listed by the test" >"$work/utilization_row"
if grep -q '^OPEN  utilization' "$work/good.log"; then
  pending_case=no_rows
  pending_line='^FAIL  utilization'
else
  pending_case=utilization_row
  pending_line='^FAIL  utilization.*still in signoff/pending'
fi
(cd "$root" && CHECK_PENDING=$work/$pending_case CHECK_DESIGN=$work/good.def \
  openroad -exit -no_init "$check" >"$work/pending.log" 2>&1)
status=$?
if [[ $status -ne 0 ]] && grep -q "$pending_line" "$work/pending.log"; then
  echo "PASS  pending ($pending_case): $(grep -m1 "$pending_line" "$work/pending.log")"
  passed=$((passed + 1))
else
  echo "FAIL  pending ($pending_case): exit $status, no line matching '$pending_line'"
  failed=$((failed + 1))
fi

expect_failure pin_east  'chan_\* pins on the south edge'
expect_failure macro_r90 '[0-9]* macros in R0 or MX'
expect_failure parity_missing 'parity write and read flops of bit K+1'
expect_failure cell_in_keepout 'no cell in the keep-out'
expect_failure parity_inverted 'parity flops wired to bit'

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
