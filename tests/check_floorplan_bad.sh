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

# Spare islands. The island that alone serves the most registers is taken
# out, and a second island is moved into the south halo of the first store
# macro in the DEF.
reach=$(awk '$2 == "SPARE_REACH" { print $4 }' "$root/flow/config.mk")
python3 - "$design" "$work" "$reach" <<'PYTHON'
import re
import sys

source, work, reach = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
lines = text.split("\n")
unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

# Cells, registers and islands
placed = re.compile(r"^    - (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")
registers = []
islands = {}
macro = None
section = ""
for line in lines:
    if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
        section = line.split()[0]
    match = placed.match(line) if section == "COMPONENTS" else None
    if not match:
        continue
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    island = re.match(r"spare_i(\d+)_", name)
    if island:
        islands.setdefault(island.group(1), []).append((x, y))
    elif master.startswith("sg13g2_sdf"):
        registers.append((x, y))
    elif master.startswith("RM_IHPSG13_") and macro is None:
        macro = (x, y)

# Reference points, from the cell origins alone, so a margin is kept below
margin = 20 * unit
points = {}
for number, cells in islands.items():
    xs = [x for x, y in cells]
    ys = sorted({y for x, y in cells})
    points[number] = ((min(xs) + max(xs)) / 2, ys[-1] if len(ys) > 1 else ys[0])

alone = {}
for x, y in registers:
    gaps = sorted((abs(px - x) + abs(py - y), number) for number, (px, py) in points.items())
    if len(gaps) > 1 and gaps[1][0] > reach * unit + margin:
        alone[gaps[0][1]] = alone.get(gaps[0][1], 0) + 1
if not alone:
    sys.exit("check_floorplan_bad: no island serves a register alone")
removed = max(alone, key=alone.get)
moved = next(number for number in sorted(islands) if number != removed)

# Every statement of COMPONENTS and NETS passes through edit, which gives
# back its lines, or None to drop it
def rewrite(path, edit):
    out = []
    counts = {}
    section = ""
    statement = []
    for line in lines:
        header = re.match(r"^(COMPONENTS|NETS) \d+ ;", line)
        if header:
            section = header.group(1)
            counts[section] = 0
        elif line.startswith("END "):
            section = ""
        elif section and (statement or line.startswith("    - ")):
            statement.append(line)
            if line.rstrip().endswith(";"):
                kept = edit(section, statement)
                statement = []
                if kept is not None:
                    out += kept
                    counts[section] += 1
            continue
        out.append(line)
    for index, line in enumerate(out):
        header = re.match(r"^(COMPONENTS|NETS) \d+ ;", line)
        if header:
            out[index] = f"{header.group(1)} {counts[header.group(1)]} ;"
    open(path, "w").write("\n".join(out))

def remove(section, statement):
    return None if statement[0].startswith(f"    - spare_i{removed}_") else statement

x0 = min(x for x, y in islands[moved])
y0 = min(y for x, y in islands[moved])
dx = macro[0] + 100 * unit - x0
dy = macro[1] - 9 * unit - y0

def move(section, statement):
    if section == "COMPONENTS" and statement[0].startswith(f"    - spare_i{moved}_"):
        at = lambda point: f"( {int(point.group(1)) + dx} {int(point.group(2)) + dy} )"
        statement[0] = re.sub(r"\( (-?\d+) (-?\d+) \)", at, statement[0], count=1)
    return statement

rewrite(f"{work}/island_removed.def", remove)
rewrite(f"{work}/island_in_halo.def", move)
PYTHON

# A spare buffer's output put on the first net of the design
awk '
  /^NETS / { nets = 1 }
  nets && !done && /^    - / && !/^    - spare_/ { sub(/^    - [^ ]+ /, "&( spare_i000_buf_0 X ) "); done = 1 }
  { print }' "$design" >"$work/spare_output_used.def"

# A spare inverter left movable
awk '
  !done && /^    - spare_i[0-9]+_inv_0 .*\+ FIXED/ { sub(/\+ FIXED/, "+ PLACED"); done = 1 }
  { print }' "$design" >"$work/spare_not_fixed.def"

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
expect_failure island_removed 'every register within [0-9]* um of an island'
expect_failure island_in_halo 'no spare cell in a macro or its'
expect_failure spare_output_used 'no spare output is connected'
expect_failure spare_not_fixed 'every spare cell is FIRM or FIXED'

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
