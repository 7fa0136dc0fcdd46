#!/usr/bin/env python3
"""Four-state reset simulation of the placed top and partition netlists."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import scan_sim
from scan_sim import Failure

BENCH = Path(__file__).resolve().parent.parent / "tests" / "reset" / "reset_tb.sv"
# In the order of the record, lane_ready most significant bit first
OUTPUTS = [f"lane_ready[{bit}]" for bit in reversed(range(8))] + [
    "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready", "s_axil_arready",
    "s_axil_bvalid", "s_axil_rvalid", "axil_phase"]

# The synchronizers release the core and the AXI side within three clocks.
SETTLE = 4

# The divider flop behind axil_phase is held synchronously, through two
# synchronizer stages without a reset, so it is first defined after the
# third rising edge in reset. Every other output is reset asynchronously and
# is checked from before the first edge.
HELD = {"axil_phase": 3}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def edited_netlist(text, case):
    """Netlist with the pins that the case names reconnected on its instances."""
    changes = INSTANCE.findall(re.sub(r"//[^\n]*", "", case.read_text()))
    if not changes:
        raise Failure(f"no instance in {case}")
    for cell, name, pins_text in changes:
        start = text.find(f" {cell} {name} ")
        if start < 0:
            raise Failure(f"no {cell} {name} in the netlist")
        close = text.index(";", start)
        statement = text[start:close]
        for pin, value in PIN.findall(pins_text):
            statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value.strip()})", statement)
            if count != 1:
                raise Failure(f"no pin {pin} on {name}")
            print(f"reset-sim: negative case, {name} {pin} tied to {value.strip()}")
        text = text[:start] + statement + text[close:]
    return text


def read_record(path):
    samples = []
    for line in path.read_text().split("\n"):
        if not line:
            continue
        phase, cycle, *fields = line.split()
        bits = "".join(fields)
        if len(bits) != len(OUTPUTS):
            raise Failure(f"record line has {len(bits)} output bits, not {len(OUTPUTS)}: {line}")
        samples.append((phase, int(cycle), bits))
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--part", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--edit", type=Path, help="case applied to the top netlist for the negative check")
    args = parser.parse_args()
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    models = [scan_sim.CELL_MODELS, scan_sim.UDP_MODELS] + scan_sim.SRAM_MODELS
    for model in models + [args.top, args.part, BENCH] + ([args.edit] if args.edit else []):
        if not model.is_file():
            raise Failure(f"missing {model}")

    work = args.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    top_file = args.top
    if args.edit:
        top_file = work / "mps_top_edited.v"
        top_file.write_text(edited_netlist(args.top.read_text(), args.edit))
    scan_sim.cell_models(work / "sg13g2_stdcell.v")

    compiled = work / "reset_tb.vvp"
    command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "reset_tb",
               "-o", str(compiled), str(BENCH), str(work / "sg13g2_stdcell.v"), str(scan_sim.UDP_MODELS)]
    command += [str(model) for model in scan_sim.SRAM_MODELS] + [str(args.part), str(top_file)]
    with open(work / "iverilog.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not compiled.is_file():
        raise Failure(f"iverilog failed, log {work / 'iverilog.log'}")

    record = work / "outputs.txt"
    with open(work / "vvp.log", "w") as log:
        result = subprocess.run(["vvp", "-n", str(compiled), f"+reset_cycles={args.reset_cycles}",
                                 f"+cycles={args.cycles}", f"+record={record}"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not record.is_file():
        raise Failure(f"vvp failed, log {work / 'vvp.log'}")
    samples = read_record(record)
    expected = args.reset_cycles + 1 + args.cycles
    if len(samples) != expected:
        raise Failure(f"{len(samples)} samples recorded, not {expected}, log {work / 'vvp.log'}")

    # Checked in reset as well as from SETTLE clocks after the release to the
    # end. A flop without a reset whose D is held at 0 in reset is defined
    # from the first rising edge on, so only the samples in reset show it.
    print(f"reset-sim: {args.reset_cycles} clocks in reset, {args.cycles} after the release")
    failures = 0
    for index, name in enumerate(OUTPUTS):
        first = HELD.get(name, 0)
        unknown = [(phase, cycle, bits[index]) for phase, cycle, bits in samples
                   if ((phase == "reset" and cycle >= first) or (phase == "run" and cycle >= SETTLE))
                   and bits[index] not in "01"]
        rising = next((cycle for phase, cycle, bits in samples if phase == "run" and bits[index] == "1"), None)
        note = "never 1" if rising is None else f"first 1 at clock {rising} after the release"
        if unknown:
            failures += 1
            phase, cycle, value = unknown[0]
            print(f"{name}: FAIL, {value} in {len(unknown)} samples, first at {phase} clock {cycle}")
        else:
            print(f"{name}: PASS, {note}")

    print(f"reset-sim: {time.time() - started:.0f} s, record in {record}")
    if failures:
        print(f"reset-sim: FAIL, {failures} outputs unknown")
        return 1
    print("reset-sim: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"reset-sim: FAIL {failure}")
        sys.exit(1)
