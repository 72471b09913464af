#!/usr/bin/env bash
# ============================================================================
# layout_digest_bad.sh  digest comparison fails on changed layouts
# ============================================================================

# Usage: tests/layout_digest_bad.sh [BASE_FOLDER]
# Copies of the base's final DEF and GDS are changed in one byte each, and
# the comparison with runs/layout_digests.txt must fail on each. A copy whose
# GDS differs only in its dates must pass.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:-$root/build/flow}
digest="python3 $root/scripts/layout_digest.py"
expected=$root/runs/layout_digests.txt

for name in 6_final.def 6_final.gds; do
  if [[ ! -s $folder/$name ]]; then
    echo "layout_digest_bad: no $name in $folder (run make layout first)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

expect() {
  local want=$1 what=$2 log=$work/$3.log
  shift 3
  $digest "$@" > "$log" 2>&1
  local status=$?
  if [[ $want == pass && $status -eq 0 ]] || [[ $want == fail && $status -ne 0 ]]; then
    passed=$((passed + 1))
    echo "pass  $what"
  else
    failed=$((failed + 1))
    echo "FAIL  $what (exit $status)"
    tail -n 3 "$log"
  fi
}

# Undamaged copy, with the GDS's first date moved by a year
mkdir -p "$work/dated"
cp "$folder/6_final.def" "$folder/6_final.gds" "$work/dated/"
python3 - "$work/dated/6_final.gds" <<'PY'
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
if data[2:4] != b"\x00\x02" or data[8:10] != b"\x01\x02":
    sys.exit("GDS does not start with HEADER and BGNLIB")
data[11] ^= 0x01
open(path, "wb").write(bytes(data))
PY
[[ $? -eq 0 ]] || { echo "layout_digest_bad: the date of the copy was not changed"; failed=$((failed + 1)); }
expect pass "copy with another date" dated base="$work/dated" --expect "$expected"

# One byte of the DEF changed
mkdir -p "$work/def"
cp "$folder/6_final.gds" "$work/def/"
sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' "$folder/6_final.def" > "$work/def/6_final.def"
if cmp -s "$folder/6_final.def" "$work/def/6_final.def"; then
  echo "layout_digest_bad: the DEF's DIEAREA line was not found"
  failed=$((failed + 1))
else
  expect fail "DEF with a moved die corner" def base="$work/def" --expect "$expected"
fi

# One byte of the GDS changed past the dates
mkdir -p "$work/gds"
cp "$folder/6_final.def" "$folder/6_final.gds" "$work/gds/"
python3 - "$work/gds/6_final.gds" <<'PY'
import sys
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
middle = len(data) // 2
data[middle] ^= 0x01
open(path, "wb").write(bytes(data))
PY
expect fail "GDS with one byte changed" gds base="$work/gds" --expect "$expected"

# A GDS cut short
mkdir -p "$work/cut"
cp "$folder/6_final.def" "$work/cut/"
head -c 100000 "$folder/6_final.gds" > "$work/cut/6_final.gds"
expect fail "GDS cut short" cut base="$work/cut" --expect "$expected"

echo "$passed passed, $failed failed"
test $failed -eq 0
