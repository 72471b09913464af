#!/usr/bin/env bash
# ============================================================================
# def_splice_bad.sh   splice of a metal change fails on bad wires
# ============================================================================

# Usage: tests/def_splice_bad.sh
# The small DEFs of tests/cases/def_splice hold a net on Metal4 with a new
# branch from its upper via, a neighbour that the router moved on Metal2, and
# a new net. The splice must pass on them, and fail where the neighbour moved
# onto a held mask and where the branch does not end on the via.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/def_splice
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if [[ ! -s $lef ]]; then
  echo "def_splice_bad: no technology LEF at $lef"
  echo "0 passed, 1 failed"
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

expect() {
  local want=$1 what=$2 message=$3 routed=$4 branches=$5 log=$work/splice.log
  python3 "$root/flow/def_splice.py" --lef "$lef" --base "$cases/base.def" \
    --frozen "$cases/frozen.toml" --patched "$cases/patched.def" --routed "$cases/$routed" \
    --branches "$cases/$branches" --plan "$cases/plan.txt" --output "$work/spliced.def" > "$log" 2>&1
  local status=$?
  if [[ $want == pass && $status -eq 0 ]] ||
     [[ $want == fail && $status -ne 0 ]] && grep -q "$message" "$log"; then
    passed=$((passed + 1))
    echo "pass  $what"
  else
    failed=$((failed + 1))
    echo "FAIL  $what (exit $status)"
    tail -n 3 "$log"
  fi
}

# Good wires
expect pass "branch from the via, neighbour moved on Metal2" "equals the base" routed.def branches.txt
if ! grep -q "NEW Metal3 ( 1000 9000 ) ( 4000 \* )" "$work/spliced.def"; then
  failed=$((failed + 1))
  echo "FAIL  the branch is not in the spliced DEF"
fi

# Bad wires
expect fail "neighbour moved onto Metal4" "differ from the base on" routed_held_moved.def branches.txt
expect fail "branch that does not end on its via" "do not end at" routed.def branches_off_via.txt

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
