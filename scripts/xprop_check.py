#!/usr/bin/env python3
# ============================================================================
# xprop_check.py      unknown control outputs after reset
# ============================================================================

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CONTROL_OUTPUTS = ["chan_ready", "apb_pready", "apb_pslverr", "result_pass", "result_fail", "result_done"]
DATA_OUTPUTS = ["apb_prdata", "scan_out"]

SAMPLE_LINE = re.compile(r"^xprop: (control|data) (\w+) samples (\d+) unknown (\d+) first (-?[0-9.]+)$")
END_LINE = re.compile(r"^xprop: end after (\d+) core cycles, (\d+) stimulus faults$")


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def existing(path, what):
    if not path.is_file():
        fail(f"no {what} at {path}")
    return path


def simulate(name, design_files, args, work):
    """Runs the bench on one view of the design and returns its misses."""
    kit = args.kit
    sram = args.sram

    # The kit's own cell models rather than Liberty ones, because their
    # primitives carry unknowns through as the kit means them to
    sources = [
        existing(kit / "sg13g2_stdcell.v", "cell model"),
        existing(kit / "sg13g2_udp.v", "cell primitives"),
        existing(sram / "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "SRAM model"),
        existing(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM core model"),
        *[existing(path, "design file") for path in design_files],
        existing(args.bench, "bench"),
    ]
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    files = folder / "files.f"
    files.write_text("+define+FUNCTIONAL\n" + "".join(f"{path}\n" for path in sources))
    log = folder / "sim.log"
    template = args.simulator
    if "{top}" not in template or "{files}" not in template:
        fail(f"the simulator command '{template}' has no {{top}} and {{files}} to fill in (SIM_RUN)")
    command = shlex.split(template.replace("{top}", "xprop_tb").replace("{files}", str(files)))
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} is not on PATH")
    with log.open("w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=folder)
    if result.returncode != 0:
        fail(f"{name}: the simulator exited with {result.returncode}, see {log}")

    counts = {}
    end = None
    for line in log.read_text().splitlines():
        if not line.startswith("xprop: "):
            continue
        sample = SAMPLE_LINE.match(line)
        finish = END_LINE.match(line)
        if sample:
            kind, port, samples, unknown, first = sample.groups()
            counts[port] = (kind, int(samples), int(unknown), float(first))
        elif finish:
            end = (int(finish.group(1)), int(finish.group(2)))
        elif line.startswith(("xprop: run ended", "xprop: stimulus")):
            print(f"xprop_check: {name}: {line[len('xprop: '):]}")
        else:
            fail(f"{name}: can't parse '{line}' in {log}")
    if end is None:
        fail(f"{name}: the bench gave no end line, see {log}")
    for port in CONTROL_OUTPUTS + DATA_OUTPUTS:
        if port not in counts:
            fail(f"{name}: the bench reported nothing for {port}, see {log}")

    misses = []
    cycles, stimulus_faults = end
    if stimulus_faults:
        misses.append(f"{name}: the bench sequence broke off in {stimulus_faults} places, see {log}")
    for port in CONTROL_OUTPUTS + DATA_OUTPUTS:
        kind, samples, unknown, first = counts[port]
        if samples == 0:
            misses.append(f"{name}: {port} was never sampled")
            continue
        text = f"{name}: {port} unknown in {unknown} of {samples} samples"
        if unknown:
            text += f", first at {first:.1f} ns"
        if kind == "control" and unknown:
            misses.append(text)
        else:
            print(f"xprop_check: {text}{'' if kind == 'control' else ' (data, not judged)'}")
    print(f"xprop_check: {name}: {cycles} core cycles simulated")
    return misses


def main():
    root = Path(__file__).resolve().parent.parent
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    parser = argparse.ArgumentParser(description="Four-state reset run of the RTL and a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--design", type=Path, default=root / "design.json", help="RTL file list")
    parser.add_argument("--bench", type=Path, default=root / "scripts/xprop_tb.sv")
    parser.add_argument("--work", type=Path, default=root / "build/checks/xprop")
    parser.add_argument("--kit", type=Path, default=kit / "sg13g2_stdcell/verilog")
    parser.add_argument("--sram", type=Path, default=kit / "sg13g2_sram/verilog")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN", ""),
                        help="four-state simulator command with {top} and {files}")
    args = parser.parse_args()
    args.bench = args.bench.resolve()

    misses = []
    try:
        design = json.loads(existing(args.design, "design description").read_text())
        top = design.get("top", "")
        if not top.startswith("hollyhock_xmisr") or not design.get("files"):
            fail(f"{args.design} names no RTL of a Hollyhock-XMISR top")
        # A design description names its files from the project's root
        rtl = [(root / path).resolve() for path in design["files"]]
        netlist = existing(args.netlist, "netlist").resolve()
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)

        # The bench names the base's top, and a derivative's takes its place
        bench_text = existing(args.bench, "bench").read_text()
        if "hollyhock_xmisr dut (.*);" not in bench_text:
            fail(f"{args.bench} does not instantiate hollyhock_xmisr as dut")
        args.bench = work / args.bench.name
        args.bench.write_text(bench_text.replace("hollyhock_xmisr dut (.*);", f"{top} dut (.*);"))
        print(f"xprop_check: RTL of {args.design} and {netlist}, top {top}")
        misses += simulate("rtl", rtl, args, work)
        misses += simulate("netlist", [netlist], args, work)
    except Failure as error:
        print(f"FAIL  xprop_check: {error}")
        return 1

    for miss in misses:
        print(f"FAIL  {miss}")
    if misses:
        print(f"xprop_check: {len(misses)} misses")
        return 1
    print("xprop_check: no control output is unknown after reset, in the RTL or the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
