#!/usr/bin/env bash
# ============================================================================
# power_by_unit_bad.sh  power by unit fails on damaged inputs
# ============================================================================

# Usage: tests/power_by_unit_bad.sh [SIGNOFF_FOLDER [NETLIST]]
# The sign-off run in build/signoff and the final netlist in build/flow are
# the defaults. The undamaged inputs must pass. An instance table cut short,
# one with a line missing or a number spoiled, and an activity file without
# the core clock or a flop's clock pin must each fail with their message.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
signoff=${1:-$root/build/signoff/hollyhock_xmisr}
netlist=${2:-$root/build/flow/6_final.v}
script=$root/scripts/power_by_unit.py
python=${PYTHON_EXE:-python3}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
table=$signoff/power/instances.tsv
activity=$signoff/activity/activity.tcl

for file in "$table" "$activity" "$netlist" "$liberty" "$sram"; do
  if [[ ! -s $file ]]; then
    echo "power_by_unit_bad: no $file (run make signoff first)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------

flop='g_slice[1].u_slice.u_misr.plane[5]$_DFF_P_'
head -c $(( $(stat -c %s "$table") - 30 )) "$table" >"$work/cut.tsv"
grep -v -F "$flop"$'\t' "$table" >"$work/short.tsv"
awk -F '\t' -v OFS='\t' -v name="$flop" '$1 == name { sub(/e-/, "x-", $6) } { print }' "$table" >"$work/spoiled.tsv"
grep -v '^set "::so::activity(core_clk)"' "$activity" >"$work/no_clock.tcl"
grep -v -F 'set "::so::activity(g_slice\[1\].u_slice.u_misr.plane\[5\]\$_DFF_P_.CLK)"' "$activity" >"$work/no_pin.tcl"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# expect NAME STATUS PATTERN TABLE ACTIVITY: exit status zero or not, and a
# line of the output that must match
expect() {
  local name=$1 want=$2 pattern=$3
  if { [[ $4 != "$table" ]] && cmp -s "$4" "$table"; } || { [[ $5 != "$activity" ]] && cmp -s "$5" "$activity"; }; then
    echo "FAIL  $name: the damage did not change the input"
    failed=$((failed + 1))
    return
  fi
  "$python" "$script" --instances "$4" --activity "$5" --netlist "$netlist" \
    --liberty "$liberty" --macro-liberty "$sram" >"$work/$name.log" 2>&1
  local status=$?
  local got=$([[ $status -eq 0 ]] && echo pass || echo fail)
  if [[ $got != "$want" ]]; then
    echo "FAIL  $name: the script ended in $got (exit $status), expected $want"
    tail -n 3 "$work/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  elif ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "FAIL  $name: no line matching '$pattern'"
    tail -n 3 "$work/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  else
    echo "PASS  $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
    passed=$((passed + 1))
  fi
}

expect good     pass '^total  '                       "$table"            "$activity"
if [[ $failed -ne 0 ]]; then
  echo "power_by_unit_bad: the undamaged inputs do not pass, so the damaged ones prove nothing"
  echo "0 passed, 1 failed"
  exit 1
fi
expect cut      fail 'cannot read the line'           "$work/cut.tsv"     "$activity"
expect short    fail 'not in the instance table'      "$work/short.tsv"   "$activity"
expect spoiled  fail 'spoiled.tsv:.*cannot read the'  "$work/spoiled.tsv" "$activity"
expect no_clock fail 'no activity for core_clk$'      "$table"            "$work/no_clock.tcl"
expect no_pin   fail 'no activity for .*plane.5.*CLK' "$table"            "$work/no_pin.tcl"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
