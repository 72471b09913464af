#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py   scan shift through every chain of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 8
EXTRA_CYCLES = 64
SHOWN_FLOPS = 10

# The pattern is a maximal-length sequence of x^12 + x^6 + x^4 + x + 1. Its
# windows of 12 bits are all different, so the chain contents taken after
# each of the last 12 shifts give every flop a word of its own, and a flop
# out of its listed place can't hold the expected word by chance
SEQUENCE_BITS = 12
SEQUENCE_TAPS = (12, 6, 4, 1)

# Liberty leaves out the clock gate, whose function is a state table. The
# enable latch is open while CLK is low, and SCE forces it open in shift
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  reg    enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

TOP_PORTS = {
    "core_clk": 1, "core_rst_n": 1, "chan_valid": 1, "chan_ready": 1,
    "chan_data": 128, "chan_xflag": 128, "chan_pattern_end": 1,
    "apb_pclk": 1, "apb_presetn": 1, "apb_psel": 1, "apb_penable": 1,
    "apb_pwrite": 1, "apb_paddr": 12, "apb_pwdata": 32, "apb_prdata": 32,
    "apb_pready": 1, "apb_pslverr": 1, "result_pass": 1, "result_fail": 1,
    "result_done": 1, "scan_mode": 1, "scan_en": 1, "scan_in": 8, "scan_out": 8,
}


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


# ============================================================================
# Inputs
# ============================================================================

def read_chains(path):
    """Chain order as {chain: [(position, instance, cell, domain)]}."""
    if not path.is_file():
        fail(f"no chain order at {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: can't parse '{line}'")
        chain, position, instance, cell, domain = fields
        if domain not in ("core", "apb", "lockup"):
            fail(f"{path}:{number}: unknown domain '{domain}'")
        chains.setdefault(int(chain), []).append((int(position), instance, cell, domain))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for chain, entries in chains.items():
        entries.sort()
        positions = [entry[0] for entry in entries]
        if positions != list(range(len(entries))):
            fail(f"{path}: chain {chain} has gaps or repeats in its positions")
    return chains


def netlist_instances(path):
    """Instance names of the netlist, with their cells."""
    if not path.is_file():
        fail(f"no netlist at {path}")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with path.open() as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        fail(f"{path} instantiates no cells")
    return instances


# ============================================================================
# Pattern
# ============================================================================

def netlist_top(path):
    """The one module of the flat netlist, which the bench instantiates."""
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", path.read_text(), re.MULTILINE)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not the one flat top")
    return modules[0]


def sequence(length, start):
    state = start
    bits = []
    for _ in range(length):
        bits.append(str(state & 1))
        feedback = 0
        for tap in SEQUENCE_TAPS:
            feedback ^= state >> (SEQUENCE_BITS - tap) & 1
        state = state >> 1 | feedback << (SEQUENCE_BITS - 1)
    return bits


def patterns(cycles, seed):
    """One bit stream a chain, each a different phase of the sequence."""
    sent = {}
    for chain in range(CHAIN_COUNT):
        start = (seed * 977 + chain * 509) % (2 ** SEQUENCE_BITS - 1) + 1
        bits = sequence(cycles, start)
        windows = {"".join(bits[offset:offset + SEQUENCE_BITS])
                   for offset in range(cycles - SEQUENCE_BITS + 1)}
        if len(windows) != cycles - SEQUENCE_BITS + 1:
            fail(f"{cycles} shift cycles exceed the period of the pattern sequence")
        sent[chain] = bits
    return sent


# ============================================================================
# Models
# ============================================================================

def make_models(work, liberty, cells, sram_dir):
    models = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not models.is_file():
        fail(f"yosys could not write cell models from {liberty}: {result.stderr.strip()[-300:]}")
    modelled = set(re.findall(r"^module\s+(\w+)\s*\(", models.read_text(), re.M))

    sources = [models]
    if "sg13g2_slgcp_1" in cells and "sg13g2_slgcp_1" not in modelled:
        gate = work / "clock_gate.v"
        gate.write_text(CLOCK_GATE_MODEL)
        sources.append(gate)
        modelled.add("sg13g2_slgcp_1")

    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13_"))
    for macro in macros:
        view = sram_dir / f"{macro}.v"
        if not view.is_file():
            fail(f"no model of {macro} at {view}")
        sources.append(view)
        modelled.add(macro)
    if macros:
        core = sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        if not core.is_file():
            fail(f"no SRAM core model at {core}")
        sources.append(core)

    missing = sorted(cells - modelled)
    if missing:
        fail(f"no model for the cells {', '.join(missing)}")
    return sources


# ============================================================================
# Bench
# ============================================================================

def verilog_name(instance):
    """The netlist's escaped identifier for an instance of the chain order."""
    return "\\" + instance.replace("\\", "") + " "


def write_bench(work, top, chains, cycles, sent):
    words = ("".join(sent[chain][cycle] for chain in reversed(range(CHAIN_COUNT)))
             for cycle in range(cycles))
    (work / "scan_in.mem").write_text("".join(f"{word}\n" for word in words))

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int  CYCLES = {cycles};",
        "  localparam real HALF   = 20.0;",
        "",
    ]
    for name, width in TOP_PORTS.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines += [
        "  logic [7:0] pattern [CYCLES];",
        "  integer     record;",
        "",
        f"  {top} dut (.*);",
        "",
        "  task automatic record_chains(int cycle);",
    ]
    for chain in range(CHAIN_COUNT):
        flop = 0
        for position, instance, cell, domain in chains[chain]:
            if domain == "lockup":
                continue
            lines.append(f'    $fwrite(record, "%0d {chain} {flop} %b\\n", cycle, '
                         f'dut.{verilog_name(instance)}.Q);')
            flop += 1
    lines += [
        "  endtask",
        "",
        "  initial begin",
        "    core_clk = 0; apb_pclk = 0;",
        "    core_rst_n = 1; apb_presetn = 1;",
        "    scan_mode = 1; scan_en = 1; scan_in = '0;",
        "    chan_valid = 0; chan_data = '0; chan_xflag = '0; chan_pattern_end = 0;",
        "    apb_psel = 0; apb_penable = 0; apb_pwrite = 0; apb_paddr = '0; apb_pwdata = '0;",
        f'    $readmemb("{work / "scan_in.mem"}", pattern);',
        f'    record = $fopen("{work / "scan_out.txt"}", "w");',
        "",
        "    // Shift",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #(HALF);",
        '      $fwrite(record, "%b\\n", scan_out);',
        "      core_clk = 1;",
        "      #(HALF);",
        "      core_clk = 0;",
        f"      if (cycle >= CYCLES - {SEQUENCE_BITS}) record_chains(cycle);",
        "    end",
        '    $fwrite(record, "end\\n");',
        "    $fclose(record);",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    bench = work / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines))
    return bench


# ============================================================================
# Simulation
# ============================================================================

def simulator_command(template, top, files):
    """The simulator's command line, with the bench's top and file list."""
    if "{top}" not in template or "{files}" not in template:
        fail(f"the simulator command '{template}' has no {{top}} and {{files}} to fill in (SIM_RUN)")
    command = shlex.split(template.replace("{top}", top).replace("{files}", str(files)))
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} is not on PATH")
    return command


def simulate(work, sources, netlist, bench, template):
    (work / "scan_out.txt").unlink(missing_ok=True)
    files = work / "files.f"
    files.write_text("+define+FUNCTIONAL\n" + "".join(f"{path}\n" for path in [*sources, netlist, bench]))
    command = simulator_command(template, "scan_shift_tb", files)
    log = work / "sim.log"
    with log.open("w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        fail(f"the simulator exited with {result.returncode}, see {log}")
    return log


def read_record(work, cycles, chains):
    path = work / "scan_out.txt"
    if not path.is_file():
        fail(f"the simulation wrote no record at {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} ends early")
    outputs = []
    contents = {chain: {} for chain in range(CHAIN_COUNT)}
    for number, line in enumerate(lines[:-1], 1):
        if re.fullmatch(r"[01xzXZ]{8}", line):
            outputs.append(line[::-1].lower())
            continue
        match = re.fullmatch(r"(\d+) (\d+) (\d+) ([01xzXZ])", line)
        if not match or int(match.group(2)) not in contents:
            fail(f"{path}:{number}: can't parse '{line}'")
        cycle, chain, index = (int(field) for field in match.groups()[:3])
        contents[chain].setdefault(index, {})[cycle] = match.group(4).lower()
    if len(outputs) != cycles:
        fail(f"{path} holds {len(outputs)} cycles, not {cycles}")
    return outputs, contents


# ============================================================================
# Checks
# ============================================================================

def measured_length(sent, seen, limit):
    """The delay after which scan_out repeats scan_in, if any."""
    for delay in range(limit + 1):
        if all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, len(sent))):
            return delay
    return None


def check_chain(chain, entries, sent, seen, contents, cycles):
    misses = []
    flops = [entry for entry in entries if entry[3] != "lockup"]
    length = len(flops)
    found = measured_length(sent, seen, cycles - EXTRA_CYCLES)
    shown = "at no fixed delay" if found is None else f"after {found} cycles"
    print(f"scan_shift_sim: chain {chain}  {length} flops in the chain order, "
          f"scan_out follows scan_in {shown}")

    # Unload stream
    wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != sent[cycle - length]]
    if found != length:
        if found is None:
            misses.append(f"chain {chain}: scan_out does not repeat scan_in at any fixed delay")
        else:
            misses.append(f"chain {chain}: scan_out repeats scan_in after {found} cycles, "
                          f"but the chain order lists {length} flops")
    if wrong:
        first = wrong[0]
        misses.append(f"chain {chain}: {len(wrong)} of {cycles - length} unloaded bits wrong, "
                      f"first at cycle {first} ({seen[first]} where {sent[first - length]} was sent)")

    # Contents after each of the last shifts, flop by flop. After the shift
    # of a cycle, the flop at index i holds the bit sent i cycles before
    snapshots = range(cycles - SEQUENCE_BITS, cycles)
    wrong_flops = []
    for index, (position, instance, cell, domain) in enumerate(flops):
        values = contents[chain].get(index, {})
        if sorted(values) != list(snapshots):
            fail(f"the record has no full set of values for chain {chain} flop {index}")
        held = "".join(values[cycle] for cycle in snapshots)
        expected = "".join(sent[cycle - index] for cycle in snapshots)
        if held != expected:
            wrong_flops.append(f"chain {chain}: position {position} {instance} holds {held}, "
                               f"expected {expected}")
    misses += wrong_flops[:SHOWN_FLOPS]
    if len(wrong_flops) > SHOWN_FLOPS:
        misses.append(f"chain {chain}: {len(wrong_flops) - SHOWN_FLOPS} more flops hold the wrong bit")
    return misses


# ============================================================================
# Main
# ============================================================================

def main():
    root = Path(__file__).resolve().parent.parent
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, required=True, help="chain order of the stitch")
    parser.add_argument("--work", type=Path, default=root / "build/checks/scan")
    parser.add_argument("--liberty", type=Path,
                        default=platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--sram", type=Path, default=kit / "sg13g2_sram/verilog")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""),
                        help="four-state simulator command with {top} and {files}")
    args = parser.parse_args()

    try:
        if shutil.which("yosys") is None:
            fail("yosys is not on PATH")
        if not args.liberty.is_file():
            fail(f"no Liberty at {args.liberty}")
        netlist = args.netlist.resolve()
        chains = read_chains(args.chains)
        instances = netlist_instances(netlist)
        cells = set(instances.values())
        listed = [entry[1].replace("\\", "") for entries in chains.values() for entry in entries]
        absent = [name for name in listed if name not in instances]
        if absent:
            fail(f"the netlist lacks {len(absent)} of the {len(listed)} instances in the chain order "
                 f"({', '.join(absent[:3])}), so the two are of different layouts")
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)

        longest = max(sum(entry[3] != "lockup" for entry in entries) for entries in chains.values())
        cycles = 2 * longest + EXTRA_CYCLES
        sent = patterns(cycles, args.seed)

        print(f"scan_shift_sim: {netlist}, chain order {args.chains}, {cycles} shift cycles, seed {args.seed}")
        sources = make_models(work, args.liberty, cells, args.sram)
        bench = write_bench(work, netlist_top(netlist), chains, cycles, sent)
        simulate(work, sources, netlist, bench, args.simulator)
        outputs, contents = read_record(work, cycles, chains)

        misses = []
        for chain in range(CHAIN_COUNT):
            seen = [word[chain] for word in outputs]
            misses += check_chain(chain, chains[chain], sent[chain], seen, contents, cycles)
    except Failure as error:
        print(f"FAIL  scan_shift_sim: {error}")
        return 1

    for miss in misses:
        print(f"FAIL  {miss}")
    if misses:
        print(f"scan_shift_sim: {len(misses)} misses")
        return 1
    print(f"scan_shift_sim: all {CHAIN_COUNT} chains shift every bit in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
