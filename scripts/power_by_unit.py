#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py    sign-off power by design unit and kind
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import size_by_unit
from size_by_unit import Failure

SLICE_UNITS = [unit for unit, _ in size_by_unit.SLICE_UNITS]
TOP_UNITS = [unit for unit, _ in size_by_unit.TOP_UNITS]
CLOCK_ROOT = "clock root"
OTHER = "other"
SPARE_FLOP = re.compile(r"^spare_i\d+_flop_\d+$")
SPARE_TIE = re.compile(r"^spare_i\d+_low_\d+$")
ROWS = SLICE_UNITS + TOP_UNITS + ["synchronizers", CLOCK_ROOT, OTHER]
KINDS = ["clock tree", "flop clock pins", "flop data", "combinational", "macros"]

SYNCHRONIZER = re.compile(r"(^|\.)u_\w*(_sync|_release)\.")
TABLE_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}\n')
GROUP = re.compile(r"(\w+)\s*\((.*)\)\s*\{")
SIMPLE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?')
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;?")


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    stack = [Group("file", [])]
    for line in re.sub(r"\\[ \t]*\n", " ", text).splitlines():
        line = line.strip()
        if not line:
            continue
        if re.fullmatch(r"\}\s*;?", line):
            if len(stack) == 1:
                raise Failure(f"{path} closes more groups than it opens")
            stack.pop()
        elif match := GROUP.fullmatch(line):
            stack[-1].groups.append(Group(match[1], [name.strip(' "') for name in match[2].split(",")]))
            stack.append(stack[-1].groups[-1])
        elif match := SIMPLE.fullmatch(line) or COMPLEX.fullmatch(line):
            value = match[2] if match.re is SIMPLE else [word.strip(' "') for word in match[2].split(",")]
            stack[-1].attributes[match[1]] = value
        else:
            raise Failure(f"{path}: cannot read '{line[:80]}'")
    if len(stack) != 1:
        raise Failure(f"{path} ends inside the group {stack[-1].kind} (cut short?)")
    return stack[0]


class Cell(size_by_unit.Cell):
    def __init__(self, name):
        super().__init__(name)
        self.clock_pins = []
        self.gate_clock_pin = None


def read_cells(path, macro, cells):
    for library in parse_liberty(path).all("library"):
        for group in library.all("cell"):
            cell = cells[group.names[0]] = Cell(group.names[0])
            cell.macro = macro
            cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
            states = [state for state in group.groups if state.kind in ("ff", "latch", "ff_bank", "latch_bank")]
            cell.sequential = bool(states) and not cell.clock_gate
            for pin in group.all("pin") + group.all("bus"):
                attributes = dict(pin.attributes, **(pin.all("pin") or [Group("", [])])[0].attributes)
                for name in pin.names:
                    cell.directions[name] = attributes.get("direction", "")
                    if "function" in attributes:
                        cell.functions[name] = attributes["function"]
                    if attributes.get("clock") == "true":
                        cell.clock_pins.append(name)
                    if attributes.get("clock_gate_clock_pin") == "true":
                        cell.gate_clock_pin = name


# ============================================================================
# Power table and activity
# ============================================================================

def read_power(path):
    power = {}
    with open(path) as handle:
        if handle.readline() != TABLE_HEADER:
            raise Failure(f"{path} does not start with the header of an instance table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if not line.endswith("\n") or len(fields) != 6 or len(values) != 4 or not all(map(math.isfinite, values)):
                raise Failure(f"{path}:{number}: cannot read the line '{line.strip()[:100]}'")
            if fields[0] in power or abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice or its parts miss its total")
            power[fields[0]] = (fields[1], *values)
    return power


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("foreach "):
                return rates
            match = ACTIVITY.fullmatch(line)
            try:
                rate, duty = float(match[2]), float(match[3])
            except (TypeError, ValueError):
                raise Failure(f"{path}:{number}: cannot read the line '{line.strip()[:100]}'")
            rates[re.sub(r"\\(.)", r"\1", match[1])] = rate
    raise Failure(f"{path} ends before the block that applies the activity (cut short?)")


# ============================================================================
# Units and the clock tree
# ============================================================================

def row_of_name(name):
    slice_index, unit = size_by_unit.unit_of_name(name)
    if SYNCHRONIZER.search(name):
        return "synchronizers"
    return unit if unit in (SLICE_UNITS if slice_index is not None else TOP_UNITS) else OTHER


class Connections:
    def __init__(self, netlist, cells):
        self.loads, self.inputs, self.outputs, self.driver = defaultdict(list), defaultdict(list), defaultdict(list), {}
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                direction = cells[master].directions.get(pin)
                if direction is None:
                    raise Failure(f"{master} has no pin {pin} in its Liberty ({name})")
                for net in {netlist.net(bit) for bit in bits} - {"1'b0", "1'b1"}:
                    if direction == "output":
                        self.outputs[name].append(net)
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append(net)


# Forward from the clock ports through logic and the clock pins of clock gates, up to register clock pins
def clock_tree(clocks, netlist, cells, links):
    entered, sinks, behind = defaultdict(set), defaultdict(list), defaultdict(list)
    front, seen = [(net, None) for net in clocks], set(clocks)
    while front:
        net, gate = front.pop()
        for name, pin in links.loads[net]:
            cell = cells[netlist.instances[name][0]]
            if (cell.sequential or cell.macro) and pin in cell.clock_pins:
                sinks[net].append(name)
                behind[gate].append(name)
            elif pin == cell.gate_clock_pin or not (cell.sequential or cell.macro or cell.clock_gate):
                entered[name].add(net)
                inner = name if cell.clock_gate else gate
                front += [(output, inner) for output in links.outputs[name] if output not in seen]
                seen.update(links.outputs[name])

    below = defaultdict(set)
    for sink_net, names in sinks.items():
        for row in {row_of_name(name) for name in names}:
            stack = [sink_net]
            while stack:
                parent = links.driver.get(stack.pop())
                if parent in entered and row not in below[parent]:
                    below[parent].add(row)
                    stack += entered[parent]

    # Scan lockup latches sit on unit clocks, so they do not make a tree cell shared
    tree = {}
    for name, rows in below.items():
        rows = rows - {OTHER} or rows
        tree[name] = rows.pop() if len(rows) == 1 else CLOCK_ROOT

    # Dummy loads drive nothing and go with the cell that drives them
    for name, nets in entered.items():
        if name not in tree and not any(links.loads[net] for net in links.outputs[name]):
            parents = {tree.get(links.driver.get(net), CLOCK_ROOT) for net in nets}
            tree[name] = parents.pop() if len(parents) == 1 else CLOCK_ROOT
    return tree, sinks, behind


# Flat-named logic and buffers go to the row of most of their nearest endpoints
def walk_to_endpoints(walkers, rows, links):
    reached = {}
    for name in walkers:
        direct = {load for net in links.outputs[name] for load, _ in links.loads[net] if load in rows}
        if direct:
            reached[name] = direct
    front = list(reached)
    while front:
        found = defaultdict(set)
        for name in front:
            for source in {links.driver.get(net) for net in links.inputs[name]} & walkers:
                if source not in reached:
                    found[source] |= reached[name]
        reached.update(found)
        front = list(found)

    owners = {}
    for name in walkers:
        counts = Counter(rows[endpoint] for endpoint in reached.get(name, ()))
        most = max(counts.values(), default=0)
        owners[name] = min((row for row, count in counts.items() if count == most), key=ROWS.index, default=OTHER)
    return owners


# ============================================================================
# Report
# ============================================================================

def aligned(lines, left=(0,)):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    return "\n".join("  ".join(text.ljust(width) if column in left else text.rjust(width)
                               for column, (text, width) in enumerate(zip(line, widths))) for line in lines)


def pattern_of(names):
    shapes = sorted({re.sub(r"\[\d+\](?=[^.]*$)", "[*]", name.split("$")[0]) for name in names})
    return ", ".join(shapes[:2]) + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by design unit and kind")
    parser.add_argument("--instances", required=True, help="instance table of the power check")
    parser.add_argument("--activity", required=True, help="activity the power was computed with")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "apb_pclk"], help="clock ports, core clock first")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty + arguments.macro_liberty:
            read_cells(path, path in arguments.macro_liberty, cells)
        try:
            netlist = size_by_unit.read_netlist(arguments.netlist)
        except (IndexError, ValueError):
            raise Failure(f"{arguments.netlist} cannot be read as a netlist (cut short?)")
        power = read_power(arguments.instances)
        rates = read_activity(arguments.activity)

        def rate(pin):
            if pin not in rates:
                raise Failure(f"{arguments.activity} has no activity for {pin}")
            return rates[pin]

        # Netlist against the table
        for name, (master, *_) in list(power.items()) + list(netlist.instances.items()):
            if master not in cells:
                raise Failure(f"{master} ({name}) is in no Liberty file")
            if name not in netlist.instances and cells[master].outputs():
                raise Failure(f"{name} ({master}) of the instance table is not in the netlist")
            if name not in power:
                raise Failure(f"{name} of the netlist is not in the instance table (cut short?)")
            if power[name][0] != master:
                raise Failure(f"{name} is a {master} in the netlist and a {power[name][0]} in the table")

        # Rows of the cells
        links = Connections(netlist, cells)
        tree, sinks, behind = clock_tree(arguments.clocks, netlist, cells, links)
        clocked = {name for names in sinks.values() for name in names}
        rows, walkers, spares = dict(tree), set(), set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            if cell.sequential and not cell.macro and name not in clocked:
                # A spare flop that no change has used has its clock on its island's tie
                clock = [netlist.net(bit) for bit in pins.get(cell.clock_pins[0], [])]
                if not (SPARE_FLOP.match(name) and clock and SPARE_TIE.match(clock[0])):
                    raise Failure(f"no clock port of {' '.join(arguments.clocks)} reaches {name}")
                spares.add(name)
            if name not in tree and ("." in name or cell.sequential or cell.macro or cell.clock_gate):
                rows[name] = row_of_name(name)
            elif name not in tree:
                walkers.add(name)
        rows.update(walk_to_endpoints(walkers, rows, links))

        # Internal energy of a clock toggle, from the flops of each cell whose other pins never toggle
        samples = defaultdict(list)
        for name, (master, internal, *_) in power.items():
            cell = cells[master]
            if cell.sequential and not cell.macro:
                clock = rate(f"{name}.{cell.clock_pins[0]}")
                others = [pin for pin in netlist.instances[name][1] if pin != cell.clock_pins[0]]
                if clock > 0 and all(rate(f"{name}.{pin}") == 0 for pin in others):
                    samples[master].append(internal / clock)
        energy = {master: sorted(values)[len(values) // 2] for master, values in samples.items()}
        pooled = sorted(value for values in samples.values() for value in values)
        if not pooled:
            raise Failure("no flop keeps its other pins still, so the clock energy is unknown")

        # A cell without such a flop, such as a lockup latch, takes the median of all
        for master, *_ in power.values():
            if cells[master].sequential and not cells[master].macro and master not in energy:
                energy[master] = pooled[len(pooled) // 2]

        # Power by row and kind
        table = {row: [0.0] * len(KINDS) for row in ROWS}
        fractions = defaultdict(list)
        other = [0, 0.0, 0]
        for name, (master, internal, switching, leakage, total) in power.items():
            cell, row = cells[master], rows.get(name, OTHER)
            if name in tree or cell.macro or not cell.sequential:
                table[row][0 if name in tree else 4 if cell.macro else 3] += total
            else:
                clock = min(internal, energy[master] * rate(f"{name}.{cell.clock_pins[0]}"))
                table[row][1] += clock
                table[row][2] += internal - clock + switching + leakage
                if name not in spares:
                    fractions[row].append(rate(f"{name}.{cell.clock_pins[0]}") / rate(arguments.clocks[0]))
            if row == OTHER:
                other = [other[0] + 1, other[1] + total, other[2] + (name not in rows)]
        expected, summed = sum(entry[4] for entry in power.values()), sum(map(sum, table.values()))
        if abs(summed - expected) > 1e-5:
            raise Failure(f"the table sums to {summed * 1e3:.3f} mW, the instance table to {expected * 1e3:.3f} mW")

        gates = []
        for name in sorted(name for name in tree if cells[netlist.instances[name][0]].clock_gate):
            cell = cells[netlist.instances[name][0]]
            opened = rate(f"{name}.{cell.outputs()[0]}") / rate(f"{name}.{cell.gate_clock_pin}")
            gates.append([name, f"{len(behind[name]):,}", pattern_of(behind[name]), f"{opened:.3f}"])
    except (Failure, OSError) as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        return 1

    def label(row):
        return f"{row} (4 slices)" if row in SLICE_UNITS else row

    lines = [["unit"] + KINDS + ["total"]]
    lines += [[label(row)] + [f"{value * 1e3:.2f}" for value in table[row] + [sum(table[row])]] for row in ROWS]
    columns = [sum(table[row][kind] for row in ROWS) for kind in range(len(KINDS))]
    lines.append(["total"] + [f"{value * 1e3:.2f}" for value in columns + [sum(columns)]])
    energies = sorted(energy.items())
    print(f"Power by unit and kind (mW) from {arguments.instances}\n")
    print(aligned(lines) + "\n")
    print(f"Other holds {other[0]:,} cells and {other[1] * 1e3:.2f} mW, of which {other[2]:,} are "
          "physical cells (fill, antenna) that the netlist leaves out.")
    print("Internal energy per clock toggle, median over the flops whose other pins never toggle: "
          + ", ".join(f"{master} {value * 1e15:.2f} fJ ({len(samples[master]):,} flops)" if samples[master]
                   else f"{master} {value * 1e15:.2f} fJ (median of all)" for master, value in energies) + ".\n")

    lines = [["unit", "flops", "clocked"]]
    lines += [[label(row), f"{len(fractions[row]):,}", f"{sum(fractions[row]) / len(fractions[row]):.3f}"]
              for row in ROWS if fractions[row]]
    print(aligned(lines) + "\n")
    print(aligned([["clock gate", "registers", "names", "open"]] + gates, left=(0, 2)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
