#!/usr/bin/env bash
# ============================================================================
# xprop_check_bad.sh  unknown check fails on a flop without its reset
# ============================================================================

# Usage: tests/xprop_check_bad.sh [NETLIST]
# The placed netlist is the default. The undamaged copy must pass, and a copy
# whose result_done flop has lost its reset must fail on result_done.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/3_place.v}

if [[ ! -s $netlist ]]; then
  echo "xprop_check_bad: no netlist at $netlist (run make place first)"
  echo "0 passed, 1 failed"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# run NAME NETLIST: the make rule, with its work in a folder of its own
run() {
  make -s --no-print-directory -C "$root" xprop CHECK_NETLIST="$2" CHECKS="$work/$1" >"$work/$1.log" 2>&1
}

passed=0
failed=0

# ----------------------------------------------------------------------------
# Undamaged copy
# ----------------------------------------------------------------------------

if run good "$netlist"; then
  echo "PASS  good: $(grep -m1 "no control output" "$work/good.log")"
  passed=$((passed + 1))
else
  echo "FAIL  good: the undamaged netlist does not pass"
  grep '^FAIL' "$work/good.log" | head -5
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

# The result_done flop with its reset pin tied inactive, so that it leaves
# reset unknown
awk '
  /^ sg13g2_sdf[a-z0-9_]* \\u_run_ctrl\.result_done\$/ { inside = 1 }
  inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0 }
  { print }' "$netlist" >"$work/no_reset.v"

pattern='netlist: result_done unknown'
if cmp -s "$netlist" "$work/no_reset.v"; then
  echo "FAIL  no_reset: the damage did not change the netlist"
  failed=$((failed + 1))
elif run no_reset "$work/no_reset.v"; then
  echo "FAIL  no_reset: the check exited 0"
  failed=$((failed + 1))
elif ! grep -q "^FAIL  $pattern" "$work/no_reset.log"; then
  echo "FAIL  no_reset: no failure line for '$pattern'"
  tail -5 "$work/no_reset.log"
  failed=$((failed + 1))
else
  echo "PASS  no_reset: $(grep -m1 "^FAIL  $pattern" "$work/no_reset.log")"
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
