#!/usr/bin/env bash
# ============================================================================
# check_tm2_bad.sh    TopMetal2 check fails on close wide lines
# ============================================================================

# Usage: tests/check_tm2_bad.sh
# Two lines 10 um wide and 100 um long, 3 um apart on TopMetal2, must fail
# TM2.bR. The same lines 6 um apart fail only the layer rule, and a block
# without TopMetal2 passes.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check=$root/scripts/check_tm2.py
python=${PYTHON_EXE:-python3}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

if ! "$python" - "$work" <<'PYTHON'
import sys
import klayout.db as db

def write(path, layer, gap):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_lines")
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(0, 0, 10, 100))
    top.shapes(index).insert(db.DBox(10 + gap, 0, 20 + gap, 100))
    layout.write(path)

folder = sys.argv[1]
write(f"{folder}/close.gds", 134, 3.0)
write(f"{folder}/spaced.gds", 134, 6.0)
write(f"{folder}/clean.gds", 8, 3.0)
PYTHON
then
  echo "check_tm2_bad: could not write the test layouts"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# expect NAME STATUS PRESENT ABSENT: exit status zero or not, a line that must
# appear and one that must not
expect() {
  local name=$1 want=$2 present=$3 absent=$4
  "$python" "$check" "$work/$name.gds" >"$work/$name.log" 2>&1
  local status=$?
  local got=$([[ $status -eq 0 ]] && echo pass || echo fail)
  if [[ $got != "$want" ]]; then
    echo "FAIL  $name: the check ended in $got (exit $status), expected $want"
    sed 's/^/      /' "$work/$name.log"
    failed=$((failed + 1))
  elif ! grep -q -- "$present" "$work/$name.log"; then
    echo "FAIL  $name: no line matching '$present'"
    failed=$((failed + 1))
  elif [[ -n $absent ]] && grep -q -- "$absent" "$work/$name.log"; then
    echo "FAIL  $name: a line matches '$absent'"
    failed=$((failed + 1))
  else
    echo "PASS  $name: $(grep -m1 -- "$present" "$work/$name.log")"
    passed=$((passed + 1))
  fi
}

expect close  fail '^FAIL  TM2.bR: 3.000 um'  ''
expect spaced fail '^FAIL  TopMetal2 belongs' '^FAIL  TM2.bR'
expect clean  pass 'no TopMetal2 shape at all' ''

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
