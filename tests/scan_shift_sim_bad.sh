#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim_bad.sh  scan shift check fails on damaged chains
# ============================================================================

# Usage: tests/scan_shift_sim_bad.sh [NETLIST [CHAIN_ORDER]]
# The placed netlist and the chain order of the flow are the defaults. The
# undamaged copy must pass, and each damage must fail with its own line.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/3_place.v}
chains=${2:-$root/build/flow/orfs/results/ihp-sg13g2/hollyhock_xmisr/base/scan_chains.txt}

for input in "$netlist" "$chains"; do
  if [[ ! -s $input ]]; then
    echo "scan_shift_sim_bad: $input is missing (run make place first)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# run NAME NETLIST CHAINS: the make rule, with its work in a folder of its own
run() {
  make -s --no-print-directory -C "$root" scan-sim CHECK_NETLIST="$2" CHECK_CHAINS="$3" \
    CHECKS="$work/$1" >"$work/$1.log" 2>&1
}

# ----------------------------------------------------------------------------
# Undamaged copy
# ----------------------------------------------------------------------------

if run good "$netlist" "$chains"; then
  echo "PASS  good: $(grep -m1 "all 8 chains" "$work/good.log")"
  passed=$((passed + 1))
else
  echo "FAIL  good: the undamaged netlist does not pass"
  grep '^FAIL' "$work/good.log" | head -5
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Damages
# ----------------------------------------------------------------------------

# name_at CHAIN POSITION: the instance at a place of the chain order
name_at() {
  awk -F'\t' -v chain="$1" -v position="$2" '$1 == chain && $2 == position { print $3 }' "$chains"
}

# Chain 3 broken at position 700: the flop's scan input tied low
broken=$(name_at 3 700 | sed 's/\\//g')
awk -v name="\\\\$broken " '
  index($0, name) && /^ sg13g2_sdf/ { inside = 1 }
  inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); inside = 0 }
  { print }' "$netlist" >"$work/broken.v"

# Chain 5 listed with positions 100 and 101 swapped, against the netlist
awk -F'\t' -v OFS='\t' '
  $1 == 5 && $2 == 100 { held = $0; next }
  $1 == 5 && $2 == 101 { $2 = 100; print; split(held, fields, "\t"); fields[2] = 101
                         print fields[1], fields[2], fields[3], fields[4], fields[5]; next }
  { print }' "$chains" >"$work/swapped.txt"

expect_failure() {
  local name=$1 design=$2 order=$3 source=$4 copy=$5 pattern=$6
  if cmp -s "$source" "$copy"; then
    echo "FAIL  $name: the damage did not change $(basename "$source")"
    failed=$((failed + 1))
    return
  fi
  run "$name" "$design" "$order"
  local status=$?
  if [[ $status -eq 0 ]]; then
    echo "FAIL  $name: the check exited 0"
    failed=$((failed + 1))
  elif ! grep -q "^FAIL  $pattern" "$work/$name.log"; then
    echo "FAIL  $name: no failure line for '$pattern'"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  else
    echo "PASS  $name: $(grep -m1 "^FAIL  $pattern" "$work/$name.log")"
    passed=$((passed + 1))
  fi
}

expect_failure broken  "$work/broken.v" "$chains"            "$netlist" "$work/broken.v"      'chain 3: .* unloaded bits wrong'
expect_failure swapped "$netlist"       "$work/swapped.txt"  "$chains"  "$work/swapped.txt"   'chain 5: position 100 '

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
