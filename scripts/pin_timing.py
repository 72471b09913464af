#!/usr/bin/env python3
# ============================================================================
# pin_timing.py       pin timing of a block timing model
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]+);|values\s*\(\s*"([^"]*)"')
SKIPPED = ("hold_", "removal_", "non_seq_")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def fail(message):
    print(f"FAIL  pin_timing: {message}")
    sys.exit(1)


def read_arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # The first value of the delay or constraint tables of an arc, the larger
    # of rise and fall; transition tables are left out
    arcs = defaultdict(list)
    stack = []
    timing = None
    for match in TOKEN.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if match.group(1) == "timing":
                timing = {"values": []}
        elif match.group(0) == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "timing" and timing is not None:
                pins = [name for group, name in stack if group == "pin"]
                if pins and timing["values"]:
                    key = (pins[-1], timing.get("timing_type", "combinational"), timing.get("related_pin", ""))
                    arcs[key].append(max(timing["values"]))
                timing = None
        elif match.group(3) and timing is not None and stack[-1][0] == "timing":
            timing[match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5) is not None and timing is not None and stack[-1][0] in TABLES:
            timing["values"].append(float(match.group(5).split(",")[0]))
    if stack:
        fail(f"{path}: unbalanced braces")
    if not arcs:
        fail(f"{path}: no timing arc found")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Pin timing at the smallest index of each table")
    parser.add_argument("liberty")
    arguments = parser.parse_args()

    # Bits of a bus as one line with their range
    ports = defaultdict(list)
    for (pin, kind, related), values in read_arcs(arguments.liberty).items():
        if kind.startswith(SKIPPED):
            continue
        ports[(re.sub(r"\[\d+\]$", "", pin), kind, related)].append(max(values))

    for (port, kind, related), values in sorted(ports.items()):
        low = min(values)
        high = max(values)
        span = f"{low:.3f}" if high - low < 0.0005 else f"{low:.3f} to {high:.3f}"
        print(f"{port:20s} {kind:20s} {related:10s} {span}")


if __name__ == "__main__":
    main()
