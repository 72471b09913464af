#!/usr/bin/env python3
# ============================================================================
# size_by_unit.py     cell counts by unit and by layout stage
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

SLICE_UNITS = [
    ("u_misr", "MISR planes"),
    ("u_xalloc", "unknown allocation"),
    ("u_snapshot", "snapshot buffers"),
    ("u_store", "store agents, drains and read capture"),
    ("u_elim", "eliminator"),
    ("u_accum", "accumulator"),
]

TOP_UNITS = [
    ("u_link_rx", "link receiver"),
    ("u_log", "interval log"),
    ("u_run_ctrl", "run control"),
    ("u_apb_regs", "APB register file"),
    ("u_cdc", "handshake"),
]

CLOCK_CELLS = "clock gates and test clock mux"
SYNCHRONIZERS = "synchronizers"
BUFFERS = "buffers of synthesis"
TIES = "tie cells of synthesis"
PORT_LOGIC = "port logic"

# Equal counts in the walk go to the unit listed first
UNIT_ORDER = [unit for unit, _ in SLICE_UNITS] + [unit for unit, _ in TOP_UNITS] + [CLOCK_CELLS, SYNCHRONIZERS]

SYNCHRONIZER_FLOP = re.compile(r"(^|\.)u_\w*(_sync|_release)\.stage\d")
ANONYMOUS = re.compile(r"^_\d+_$")

STAGE_NAMES = {
    "floorplan": "floorplan",
    "place": "placement",
    "cts": "clock tree",
    "route": "routing",
    "final": "final",
}


class Failure(Exception):
    pass


# ============================================================================
# Liberty and LEF
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.latch = False
        self.clock_gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def kind(self):
        if self.macro:
            return "macro"
        if self.clock_gate:
            return "clock gate"
        if self.latch:
            return "latch"
        if self.sequential:
            return "flop"
        outputs = self.outputs()
        inputs = self.inputs()
        if not outputs:
            return "antenna" if inputs else "fill"
        if not inputs:
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'"):
                return "inverter"
        return "logic"


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, cells, macro):
    stack = []
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip()
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
                cell.macro = macro
            stack.append((kind, name))
            continue
        if line.strip().startswith("}"):
            if stack:
                stack.pop()
            continue
        cell_level = [index for index, (kind, _) in enumerate(stack) if kind == "cell"]
        if not cell_level:
            continue
        cell = cells[stack[cell_level[0]][1]]
        inner = stack[cell_level[0] + 1:]
        if any(kind in ("ff", "ff_bank") for kind, _ in inner):
            cell.sequential = True
        if any(kind in ("latch", "latch_bank") for kind, _ in inner):
            cell.sequential = True
            cell.latch = True
        attribute = ATTRIBUTE.match(line)
        if not attribute:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        if key == "area" and not inner:
            cell.area = float(value)
        elif key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif key in ("direction", "function") and inner and inner[-1][0] in ("pin", "bus"):
            pin = inner[-1][1]
            if inner[-1][0] == "pin" and len(inner) > 1 and inner[-2][0] == "bus":
                pin = inner[-2][1]
            if key == "direction":
                cell.directions[pin] = value
            else:
                cell.functions[pin] = value


def read_lef_sizes(path, cells):
    macro = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            if macro in cells:
                cells[macro].area = float(words[1]) * float(words[3].rstrip(";"))
            macro = None


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{}().,;:\[\]=]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self):
        self.instances = {}
        self.vectors = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    netlist = Netlist()
    stream = list(tokens_of(Path(path).read_text(errors="replace")))
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def peek():
        return stream[position] if position < len(stream) else ""

    def reference():
        name = take()
        if peek() == "[":
            take()
            index = take()
            if peek() == ":":
                take()
                low = int(take())
                take()
                high = int(index)
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take()
            return [f"{name}[{index}]"]
        if name in netlist.vectors:
            return list(netlist.vectors[name])
        return [name]

    def expression():
        if peek() == "{":
            take()
            bits = []
            while peek() != "}":
                bits += expression()
                if peek() == ",":
                    take()
            take()
            return bits
        if re.match(r"\d+'", peek()):
            value = take()
            return ["1'b1" if value.endswith("1") else "1'b0"]
        return reference()

    while position < len(stream):
        token = take()
        if token == "module":
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            bits = None
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
            while True:
                name = take()
                if bits is not None:
                    netlist.vectors[name] = [f"{name}[{bit}]" for bit in bits]
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            for target, source in zip(left, right):
                if target != source:
                    netlist.alias[target] = source
        elif token == "endmodule":
            break
        else:
            master, name = token, take()
            take()
            pins = {}
            while peek() != ")":
                take()
                pin = take()
                take()
                pins[pin] = expression() if peek() != ")" else []
                take()
                if peek() == ",":
                    take()
            take()
            take()
            netlist.instances[name] = (master, pins)
    return netlist


# ============================================================================
# Units of the synthesized netlist
# ============================================================================

def unit_of_name(name):
    parts = name.split(".")
    if parts[0].startswith("g_slice[") and len(parts) > 2:
        return int(parts[0][8:-1]), parts[2]
    return None, parts[0]


def row_of_named(name, cell):
    slice_index, unit = unit_of_name(name)
    if cell.clock_gate or name.endswith(".u_cell"):
        return None, CLOCK_CELLS
    if cell.sequential and SYNCHRONIZER_FLOP.search(name):
        return None, SYNCHRONIZERS
    return slice_index, unit


# The enable logic of a clock gate belongs to the unit whose registers it gates
def owner_of_endpoint(name, cell):
    if name.startswith("u_apb_clk_mux."):
        return None, CLOCK_CELLS
    if cell.clock_gate or name.endswith(".u_cell"):
        return unit_of_name(name)
    return row_of_named(name, cell)


def sort_key(owner):
    slice_index, unit = owner
    order = UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER)
    return (slice_index if slice_index is not None else 99, order)


def attribute_units(netlist, cells):
    rows = {}
    endpoints = {}
    walkers = []
    for name, (master, _) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            raise Failure(f"{master} ({name}) is in no Liberty file")
        kind = cell.kind()
        if not ANONYMOUS.match(name) or cell.macro or cell.sequential or cell.clock_gate:
            rows[name] = row_of_named(name, cell)
            endpoints[name] = owner_of_endpoint(name, cell)
        elif kind == "buffer":
            rows[name] = (None, BUFFERS)
            walkers.append(name)
        elif kind == "tie":
            rows[name] = (None, TIES)
        else:
            walkers.append(name)

    # Drivers and loads
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        outputs = set(cells[master].outputs())
        for pin, bits in pins.items():
            for bit in bits:
                net = netlist.net(bit)
                if pin in outputs:
                    drivers[name].append(net)
                else:
                    loads[net].append(name)

    fanout = {}
    for name in walkers:
        fanout[name] = sorted({load for net in drivers[name] for load in loads[net] if load != name})

    # Shortest walk forward to the first endpoints, in reverse topological order
    walking = set(walkers)
    pending = {name: sum(1 for load in fanout[name] if load in walking) for name in walkers}
    fanin = defaultdict(list)
    for name in walkers:
        for load in fanout[name]:
            if load in walking:
                fanin[load].append(name)
    ready = [name for name in walkers if pending[name] == 0]
    depth = {}
    reached = {}
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        direct = {load for load in fanout[name] if load in endpoints}
        if direct:
            depth[name], reached[name] = 1, frozenset(direct)
        else:
            candidates = [depth[load] for load in fanout[name] if load in walking and depth.get(load) is not None]
            if candidates:
                best = min(candidates)
                depth[name] = best + 1
                reached[name] = frozenset().union(*(reached[load] for load in fanout[name]
                                                    if load in walking and depth.get(load) == best))
            else:
                depth[name], reached[name] = None, frozenset()
        for driver in fanin[name]:
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    if done != len(walkers):
        raise Failure(f"{len(walkers) - done} combinational cells lie on loops")

    for name in walkers:
        if name in rows:
            continue
        owners = Counter(endpoints[endpoint] for endpoint in reached[name])
        if not owners:
            rows[name] = (None, PORT_LOGIC)
            continue
        most = max(owners.values())
        rows[name] = min((owner for owner, count in owners.items() if count == most), key=sort_key)
    return rows


def unit_table(netlist, cells, rows):
    totals = defaultdict(lambda: [0, 0, 0, 0.0])
    slices = defaultdict(lambda: defaultdict(int))
    for name, (master, _) in netlist.instances.items():
        cell = cells[master]
        slice_index, unit = rows[name]
        key = "macros" if cell.macro else unit
        entry = totals[key]
        entry[0] += 1
        register = cell.kind() in ("flop", "latch")
        entry[1] += 1 if register else 0
        entry[2] += 0 if register or cell.macro else 1
        entry[3] += cell.area
        if slice_index is not None and not cell.macro:
            slices[unit][slice_index] += 1

    table = []
    for unit, title in SLICE_UNITS:
        spread = slices[unit]
        note = f"{min(spread.values()):,} to {max(spread.values()):,}" if spread else ""
        table.append((f"{title} (``{unit}``), 4 slices", *totals[unit], note))
    for unit, title in TOP_UNITS:
        table.append((f"{title} (``{unit}``)", *totals[unit], ""))
    for unit in (CLOCK_CELLS, SYNCHRONIZERS, BUFFERS, TIES, PORT_LOGIC):
        table.append((unit, *totals[unit], ""))
    known = {unit for unit, _ in SLICE_UNITS + TOP_UNITS} | {CLOCK_CELLS, SYNCHRONIZERS, BUFFERS, TIES, PORT_LOGIC, "macros"}
    for unit in sorted(set(totals) - known):
        table.append((f"other (``{unit}``)", *totals[unit], ""))

    standard = [sum(entry[column] for key, entry in totals.items() if key != "macros") for column in range(4)]
    table.append(("standard cells", *standard, ""))
    table.append(("SRAM macros", *totals["macros"], ""))
    table.append(("total", *[standard[column] + totals["macros"][column] for column in range(4)], ""))
    return table


# ============================================================================
# Layout stages
# ============================================================================

def read_def_components(path):
    instances = {}
    inside = False
    statement = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" in line:
                words = statement.split()
                if words and words[0] == "-":
                    instances[words[1].replace("\\", "")] = words[2]
                statement = ""
    if not instances:
        raise Failure(f"{path} has no components")
    return instances


ROUTER_SCRIPT = """read_db {path}
foreach inst [[ord::get_db_block] getInsts] {{
  puts "INSTANCE [$inst getName] [[$inst getMaster] getName]"
}}
exit
"""


def read_database(path, router):
    if not router:
        raise Failure(f"{path} needs the router: give --router or set PNR_EXE")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "instances.tcl"
        script.write_text(ROUTER_SCRIPT.format(path=os.path.abspath(path)))
        result = subprocess.run([router, "-no_init", "-exit", str(script)], capture_output=True,
                                text=True, cwd=folder)
    instances = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "INSTANCE":
            instances[words[1].replace("\\", "")] = words[2]
    if result.returncode != 0 or not instances:
        raise Failure(f"the router could not list the instances of {path}: {result.stderr.strip()[-400:]}")
    return instances


def read_stage(path, router):
    if path.endswith(".def"):
        return read_def_components(path)
    if path.endswith(".odb"):
        return read_database(path, router)
    netlist = read_netlist(path)
    return {name: master for name, (master, _) in netlist.instances.items()}


FILL = "fill and decap, not counted"

CAUSES = [
    (re.compile(r"^clkbuf_|^macro_clock_buffer_"), "clock tree buffers"),
    (re.compile(r"^hold\d"), "hold repair"),
    (re.compile(r"^(input|output)\d"), "port buffers"),
    (re.compile(r"^scan_en_tree_"), "scan enable tree"),
    (re.compile(r"^scan_(in|out)_buffer_|^scan_lockup_"), "scan ports and lockup latches"),
    (re.compile(r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|clone)\d"), "timing and electrical repair"),
    (re.compile(r"^remap\d"), "logic remapped by repair"),
]

CAUSE_ORDER = ["scan swap", "buffers and inverters of synthesis", "logic of synthesis", "tie cells",
               "port buffers", "scan enable tree", "scan ports and lockup latches",
               "timing and electrical repair", "logic remapped by repair", "clock tree buffers",
               "hold repair", "antenna diodes", "resizing", FILL]


def cause_of(name, kind, synthesized):
    if kind == "fill":
        return FILL
    if kind == "tie":
        return "tie cells"
    if kind == "antenna":
        return "antenna diodes"
    for pattern, cause in CAUSES:
        if pattern.search(name):
            return cause
    origin = "of synthesis" if name in synthesized else "of unknown origin"
    if kind in ("buffer", "inverter"):
        return f"buffers and inverters {origin}"
    return f"{kind} {origin}"


def stage_table(stages, cells):
    def area(master):
        return cells[master].area if master in cells else 0.0

    def kind(master):
        if master not in cells:
            raise Failure(f"{master} is in no Liberty file")
        return cells[master].kind()

    def counted(instances):
        standard = [master for master in instances.values() if kind(master) not in ("macro", "fill")]
        return len(standard), sum(area(master) for master in standard)

    synthesized = set(stages[0][1])
    table = []
    count, total = counted(stages[0][1])
    table.append((stages[0][0], "standard cells", count, total))
    for (_, previous), (title, current) in zip(stages, stages[1:]):
        changes = defaultdict(lambda: [0, 0.0])
        touched = Counter()
        for name, master in current.items():
            old = previous.get(name)
            if old is None:
                entry = changes[cause_of(name, kind(master), synthesized)]
                entry[0] += 1
                entry[1] += area(master)
            elif old != master:
                swapped = kind(old) == "flop" and kind(master) == "flop"
                if swapped and len(cells[master].inputs()) > len(cells[old].inputs()):
                    cause = "scan swap"
                else:
                    cause = "resizing"
                changes[cause][1] += area(master) - area(old)
                touched[cause] += 1
        for name, master in previous.items():
            if name not in current:
                entry = changes[cause_of(name, kind(master), synthesized)]
                entry[0] -= 1
                entry[1] -= area(master)

        order = CAUSE_ORDER + sorted(set(changes) - set(CAUSE_ORDER))
        for cause in order:
            if cause not in changes:
                continue
            number, delta = changes[cause]
            if cause in touched:
                table.append((title, f"{cause} of {touched[cause]:,} cells", 0, delta))
            elif number or delta:
                table.append((title, cause, number, delta))
        count, total = counted(current)
        table.append((title, "standard cells", count, total))
    return table


# ============================================================================
# reStructuredText
# ============================================================================

def grid(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def signed(value, always):
    text = f"{value:,.0f}" if isinstance(value, float) else f"{value:,}"
    if always and value > 0:
        text = "+" + text
    return text


def shown_path(path):
    path = str(path)
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        root = os.environ.get(variable)
        if root and path.startswith(root.rstrip("/") + "/"):
            return f"${variable}{path[len(root.rstrip('/')):]}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Cell counts by unit and by layout stage")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro")
    parser.add_argument("--lef", action="append", default=[], help="LEF that gives macro sizes")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="layout stage and its DEF, netlist or database, in flow order")
    parser.add_argument("--router", default=os.environ.get("PNR_EXE"), help="router that reads the databases")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells, macro=False)
        for path in arguments.macro_liberty:
            read_liberty(path, cells, macro=True)
        for path in arguments.lef:
            read_lef_sizes(path, cells)

        netlist = read_netlist(arguments.netlist)
        if not netlist.instances:
            raise Failure(f"{arguments.netlist} holds no instances")
        rows = attribute_units(netlist, cells)
        units = unit_table(netlist, cells, rows)

        stages = [("synthesis", {name: master for name, (master, _) in netlist.instances.items()})]
        for entry in arguments.stage:
            name, _, path = entry.partition("=")
            stages.append((STAGE_NAMES.get(name, name), read_stage(path, arguments.router)))
        layout = stage_table(stages, cells)
    except (Failure, OSError, IndexError, ValueError) as error:
        print(f"size_by_unit: {error}", file=sys.stderr)
        return 1

    inputs = [arguments.netlist] + [entry.partition("=")[2] for entry in arguments.stage]
    inputs += arguments.liberty + arguments.macro_liberty + arguments.lef
    lines = [f".. Generated by scripts/size_by_unit.py from {', '.join(shown_path(path) for path in inputs)}", ""]

    lines.append(".. units")
    lines.append("")
    header = ("Unit", "Cells", "Flops", "Combinational", "Cell area (um2)", "A slice")
    body = [(title, signed(count, False), signed(flops, False), signed(logic, False), signed(area, False), spread)
            for title, count, flops, logic, area, spread in units]
    lines += grid(header, body)
    lines += ["", ".. stages", ""]

    header = ("Stage", "Change", "Cells", "Cell area (um2)")
    body = []
    for stage, change, count, area in layout:
        total = change == "standard cells"
        body.append((stage, change, signed(count, not total), signed(area, not total)))
    lines += grid(header, body)
    lines += ["", ".. end", ""]

    Path(arguments.output).write_text("\n".join(lines))
    print(f"size_by_unit: {len(netlist.instances):,} instances by unit and {len(stages)} stages in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
