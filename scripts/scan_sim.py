#!/usr/bin/env python3
"""Scan shift and capture simulation of the placed top and partition netlists."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
PART_CHAINS = 2
SCAN_CELLS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
LATE_NET = "scan_en_late"
SPARE_PREFIX = "spare_"
FLOP_CELL = re.compile(r"sg13g2_s?df\w+")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
UDP_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
SRAM_CORE = "i_SRAM_2P_behavioral_bm_bist"
BENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_tb.sv"


class Failure(Exception):
    pass


# Netlist

NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + NET + r")\s*=\s*(" + NET + r")\s*$", re.S)


def net_name(token):
    return token.strip()


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.assigns = []
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            match = ASSIGN.match(statement)
            if match:
                self.assigns.append((net_name(match.group(1)), net_name(match.group(2))))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "module"):
                continue
            cell, name, pins_text = match.groups()
            pins = {}
            for pin, value in PIN.findall(pins_text):
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net_name(value)
            self.cells[name.strip()] = (cell, pins)

        # Loads of each net, and the nets that buffers and assigns pass it on to
        self.loads = {}
        self.forward = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
            if cell.startswith("sg13g2_buf_") and "A" in pins and "X" in pins:
                self.forward.setdefault(pins["A"], []).append(pins["X"])
        for target, source in self.assigns:
            self.forward.setdefault(source, []).append(target)

    def reached(self, net):
        nets = [net]
        for current in nets:
            for following in self.forward.get(current, []):
                if following not in nets:
                    nets.append(following)
        return nets

    def scan_flops(self):
        """Scan flops that belong on a chain. Spare flops have their scan pins tied and stay off the chains."""
        return sorted(name for name, (cell, _) in self.cells.items()
                      if cell in SCAN_CELLS and not name.startswith(SPARE_PREFIX))

    def spare_flops(self):
        """Spare scan flops: {name: (whether Q or Q_N drives a load, whether SCE is on a tie cell)}"""
        ties = {pins[pin] for cell, pins in self.cells.values() if cell in TIE_CELLS
                for pin in ("L_LO", "L_HI") if pins.get(pin)}
        spares = {}
        for name, (cell, pins) in self.cells.items():
            if cell in SCAN_CELLS and name.startswith(SPARE_PREFIX):
                nets = [pins[pin] for pin in ("Q", "Q_N") if pins.get(pin)]
                used = any(net in self.forward or any(load[0] != name for load in self.loads.get(net, []))
                           for net in nets)
                spares[name] = (used, pins.get("SCE") in ties or pins.get("SCE") in ("1'b0", "1'b1"))
        return spares

    def plain_flops(self):
        """Flops of a kind that has no scan input"""
        return sorted(name for name, (cell, _) in self.cells.items()
                      if FLOP_CELL.fullmatch(cell) and cell not in SCAN_CELLS)

    def instances_of(self, master):
        return sorted(name for name, (cell, _) in self.cells.items() if cell == master)

    def trace(self, index):
        """Segments of chain index: flop names, and (block, bit) where it enters a block."""
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        segments = []
        flops = []
        seen = set()
        while True:
            nets = self.reached(net)
            if end in nets:
                break
            loads = [(name, pin) for current in nets for name, pin in self.loads.get(current, [])
                     if pin == "SCD" or pin.startswith("scan_in[")]
            if len(loads) != 1:
                raise Failure(f"chain {index} breaks after {len(flops)} flops at {net} ({len(loads)} scan loads)")
            name, pin = loads[0]
            cell, pins = self.cells[name]
            if pin == "SCD":
                if name in seen:
                    raise Failure(f"chain {index} loops at {name}")
                seen.add(name)
                flops.append(name)
                net = pins["Q"]
            else:
                segments.append(("flops", flops))
                flops = []
                bit = int(pin[len("scan_in["):-1])
                segments.append((name, bit))
                net = pins[f"scan_out[{bit}]"]
        segments.append(("flops", flops))
        return segments


def escaped(name):
    return name + " " if name.startswith("\\") else name


def full_chains(top, part):
    """Every top chain as a list of (instance path, flop name), scan_in first."""
    part_chains = [part.trace(index) for index in range(PART_CHAINS)]
    for index, segments in enumerate(part_chains):
        if len(segments) != 1:
            raise Failure(f"partition chain {index} passes through a block")
    chains = []
    spine_lengths = []
    edges = []
    for index in range(CHAINS):
        chain = []
        spine = 0
        crossings = []
        for segment in top.trace(index):
            if segment[0] == "flops":
                chain += [("u_top", flop) for flop in segment[1]]
                spine += len(segment[1])
            else:
                block, bit = segment
                if top.cells[block][0] != "mps_part":
                    raise Failure(f"chain {index} enters {block}, not a partition")
                crossings.append(len(chain))
                chain += [(f"u_top.{escaped(block)}", flop) for flop in part_chains[bit][0][1]]
                crossings.append(len(chain))
        chains.append(chain)
        spine_lengths.append(spine)
        edges.append([position for position in crossings if 0 < position < len(chain)])

    # Every scan flop on exactly one chain
    on_chain = {}
    for chain in chains:
        for path, flop in chain:
            on_chain[(path, flop)] = on_chain.get((path, flop), 0) + 1
    blocks = top.instances_of("mps_part")
    expected = [("u_top", flop) for flop in top.scan_flops()]
    expected += [(f"u_top.{escaped(block)}", flop) for block in blocks for flop in part.scan_flops()]
    missing = [key for key in expected if on_chain.get(key, 0) != 1]
    if missing or len(on_chain) != len(expected):
        raise Failure(f"{len(missing)} scan flops are not on exactly one chain, first {missing[:1]}")
    return chains, spine_lengths, edges, blocks


# Simulation inputs

def cell_models(path):
    """Run-time copy of the kit's cell models, changed for speed and in two places."""
    text = CELL_MODELS.read_text()

    # Icarus skips the specify blocks anyway and keeps a copy of every input
    # for the timing checks' delayed signals, so both go.
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", text, flags=re.S)
    text = re.sub(r"^\s*wire delayed_[^;]*;\n", "", text, flags=re.M)
    text = text.replace("delayed_", "")

    # Q and Q_N change 0.1 ns after the clock. With zero delay a flop behind
    # the AXI clock gate, or an SRAM read at the same edge, would take the
    # value its neighbour has just clocked in.
    text, outputs = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);",
                            r"\1buf #(0.1) (\2, \3);", text, flags=re.M)

    # SCE passes a buffer of its own inside each scan flop. Icarus merges a
    # port with the net outside, so a force on the pin would reach every
    # flop on that net. The reference run forces the buffer's output.
    text, scan_inputs = re.subn(
        r"^(\s*)ihp_mux2 \(int_fwire_d, D, SCD, SCE\);",
        r"\1wire scan_enable_pin;\n\1buf (scan_enable_pin, SCE);\n"
        r"\1ihp_mux2 (int_fwire_d, D, SCD, scan_enable_pin);", text, flags=re.M)
    if outputs < 10 or scan_inputs < 4:
        raise Failure(f"the cell models changed shape ({outputs} outputs, {scan_inputs} scan inputs matched)")
    path.write_text(text)


def pin_tasks(path, top, part, blocks, chains):
    flops = [f"u_top.{escaped(flop)}" for flop in top.scan_flops()]
    flops += [f"u_top.{escaped(block)}.{escaped(flop)}" for block in blocks for flop in part.scan_flops()]
    memories = [f"u_top.{escaped(block)}.{escaped(sram)}.{SRAM_CORE}.mem_arr"
                for block in blocks for sram in part.instances_of("RM_IHPSG13_2P_512x32_c2_bm_bist")]
    memories += [f"u_top.{escaped(sram)}.{SRAM_CORE}.mem_arr"
                 for sram in top.instances_of("RM_IHPSG13_2P_512x32_c2_bm_bist")]
    lines = ["task automatic force_enable_pins();"]
    lines += [f"  force {flop}.scan_enable_pin = 1'b0;" for flop in flops]
    lines += ["endtask", "", "task automatic release_enable_pins();"]
    lines += [f"  release {flop}.scan_enable_pin;" for flop in flops]
    lines += ["endtask", "", "task automatic clear_memories();", "  for (int i = 0; i < 512; i++) begin"]
    lines += [f"    {memory}[i] = '0;" for memory in memories]
    lines += ["  end", "endtask", "", "task automatic record_state();", '  $fwrite(record, "state ");']
    lines += [f'  $fwrite(record, "%b", {path}.{escaped(flop)}.Q);' for chain in chains for path, flop in chain]
    lines += ['  $fwrite(record, "\\n");', "endtask", ""]
    path.write_text("\n".join(lines))
    return len(flops), len(memories)


def late_enable(part_text, part, case):
    """Partition netlist with the first flop of chain 0 on a registered scan enable."""
    flop = part.trace(0)[0][1][0]
    cell, pins = part.cells[flop]
    start = part_text.index(f" {cell} {escaped(flop)}")
    close = part_text.index(";", start)
    statement = part_text[start:close]
    changed = re.sub(r"\.SCE\([^)]*\)", f".SCE({LATE_NET})", statement)
    if changed == statement:
        raise Failure(f"no SCE pin on {flop}")
    return part_text[:start] + case.read_text() + changed + part_text[close:], flop


# Records

def read_record(path, chains):
    kinds = []
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    states = []
    for line in path.read_text().split("\n"):
        if line.startswith("state "):
            states.append(line.split()[1])
            continue
        if not line:
            continue
        kind, bits_in, bits_out = line.split()
        kinds.append(kind)
        for chain in range(chains):
            inputs[chain].append(bits_in[chains - 1 - chain])
            outputs[chain].append(bits_out[chains - 1 - chain])
    return kinds, inputs, outputs, states


def measured_length(bits_in, bits_out, cycles, longest):
    """Delay from scan_in to scan_out over the flush, or None."""
    for delay in range(1, longest + 1):
        if all(bits_out[k] == bits_in[k - delay] for k in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--part", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--patterns", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=32)
    parser.add_argument("--seed", type=int, default=20260)
    parser.add_argument("--late-enable", type=Path,
                        help="case inserted into the partition for the negative check")
    args = parser.parse_args()
    started = time.time()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    for model in [CELL_MODELS, UDP_MODELS] + SRAM_MODELS + [args.top, args.part, BENCH]:
        if not model.is_file():
            raise Failure(f"missing {model}")

    top = Netlist(args.top.read_text())
    part_text = args.part.read_text()
    part = Netlist(part_text)
    chains, spine_lengths, edges, blocks = full_chains(top, part)
    if len(blocks) != 4:
        raise Failure(f"{len(blocks)} partitions in the top netlist, not 4")
    longest = max(len(chain) for chain in chains)

    work = args.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    part_file = args.part
    if args.late_enable:
        text, late_flop = late_enable(part_text, part, args.late_enable)
        part_file = work / "mps_part_late_enable.v"
        part_file.write_text(text)
        print(f"scan-sim: negative case, mps_part {late_flop} takes SCE from a register of scan_en")
    cell_models(work / "sg13g2_stdcell.v")
    flop_count, memory_count = pin_tasks(work / "scan_pins.svh", top, part, blocks, chains)

    compiled = work / "scan_tb.vvp"
    command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "scan_tb", "-I", str(work),
               "-o", str(compiled), str(BENCH), str(work / "sg13g2_stdcell.v"), str(UDP_MODELS)]
    command += [str(model) for model in SRAM_MODELS] + [str(part_file), str(args.top)]
    with open(work / "iverilog.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not compiled.is_file():
        raise Failure(f"iverilog failed, log {work / 'iverilog.log'}")

    # Both runs at once, identical up to the first capture clock
    runs = {}
    for capture in ("port", "pin"):
        record = work / f"{capture}.txt"
        log = open(work / f"{capture}.log", "w")
        process = subprocess.Popen(
            ["vvp", "-n", str(compiled), f"+length={longest}", f"+patterns={args.patterns}",
             f"+bursts={args.bursts}", f"+seed={args.seed}", f"+capture={capture}", f"+record={record}"],
            stdout=log, stderr=subprocess.STDOUT)
        runs[capture] = (process, record, log)
    for capture, (process, record, log) in runs.items():
        process.wait()
        log.close()
        if process.returncode != 0 or not record.is_file():
            raise Failure(f"vvp failed in the {capture} run, log {work / (capture + '.log')}")

    kinds, inputs, outputs, states = read_record(runs["port"][1], CHAINS)
    pin_kinds, pin_inputs, pin_outputs, pin_states = read_record(runs["pin"][1], CHAINS)
    captures = [k for k, kind in enumerate(kinds) if kind == "capture"]
    expected_lines = 2 * longest + args.patterns * (longest + 1) + args.bursts
    if kinds != pin_kinds or inputs != pin_inputs or len(kinds) != expected_lines or len(captures) != args.patterns:
        raise Failure(f"the records differ in shape ({len(kinds)} and {len(pin_kinds)} lines, {expected_lines} expected)")
    total = sum(len(chain) for chain in chains)
    if len(states) != args.bursts or len(pin_states) != args.bursts or \
            any(len(state) != total for state in states + pin_states):
        raise Failure(f"{len(states)} and {len(pin_states)} flop states recorded, {args.bursts} of {total} bits expected")
    offsets = [sum(len(chain) for chain in chains[:index]) for index in range(CHAINS)]

    # Once a burst differs, the runs' states part through the logic, so
    # only the first burst that differs is compared.
    diverged = next((burst for burst in range(args.bursts) if states[burst] != pin_states[burst]), None)

    # Flush
    # A chain of n flops gives back at scan_out the bit shifted in n clocks
    # before, over all 2L clocks. Before that it gives X, because no flop is
    # reset, so the delay is exactly the chain length.
    flush = 2 * longest
    failures = 0
    print(f"scan-sim: {flop_count} scan flops on {CHAINS} chains, {memory_count} SRAMs, "
          f"{args.patterns} capture patterns, longest chain {longest}")

    # Spare flops keep their scan pins tied, so they are on no chain, and
    # neither is a spare flop that a metal change has taken for a register.
    top_spares = top.spare_flops()
    part_spares = part.spare_flops()
    spare_count = len(top_spares) + len(blocks) * len(part_spares)
    taken = sorted(name for name, (used, _) in top_spares.items() if used)
    taken += sorted(f"{block}/{name}" for block in blocks for name, (used, _) in part_spares.items() if used)
    tied = sum(tie for _, tie in top_spares.values()) + len(blocks) * sum(tie for _, tie in part_spares.values())
    plain = len(top.plain_flops()) + len(blocks) * len(part.plain_flops())
    print(f"scan-sim: {spare_count + plain} flops on no chain: {spare_count} spare flops "
          f"({len(top_spares)} in the top, {len(part_spares)} in each partition, {tied} with scan enable on a tie cell), "
          f"{len(taken)} of which drive a load" + (f" ({', '.join(taken)})" if taken else "")
          + f", and {plain} flops without a scan input")
    for index, chain in enumerate(chains):
        problems = []
        length = measured_length(inputs[index], outputs[index], flush, longest)
        if length is None:
            problems.append("the flushed bits do not come back")
        elif length != len(chain):
            problems.append(f"{length} clocks from scan_in to scan_out, {len(chain)} flops traced")

        # Capture
        # Both runs must unload the same bits. A flop that shifts when it
        # should capture, or captures one clock late, unloads its neighbour's
        # bit or a later capture instead.
        n = len(chain)
        mismatches = []
        sensitive = set()
        unknown = 0
        for capture in captures:
            for position in range(n):
                line = capture + n - position
                port_bit = outputs[index][line]
                pin_bit = pin_outputs[index][line]
                if port_bit != pin_bit:
                    mismatches.append((capture, position, port_bit, pin_bit))
                shifted = inputs[index][capture - position]
                if pin_bit in "01" and pin_bit != shifted:
                    sensitive.add(position)
                unknown += pin_bit not in "01"
        if mismatches:
            capture, position, port_bit, pin_bit = mismatches[0]
            path, flop = chain[position]
            problems.append(f"{len(mismatches)} captured bits differ, first pattern {captures.index(capture) + 1} "
                            f"at {path}.{flop} (position {position}): {port_bit}, reference {pin_bit}")
        if outputs[index] != pin_outputs[index] and not mismatches:
            problems.append("the unloaded streams differ outside the captured bits")

        # Bursts
        # Before burst b the flop at position q holds what position q - 2
        # captured in burst b - 1, shifted once.
        first = offsets[index]
        port_bursts = [state[first:first + n] for state in states]
        pin_bursts = [state[first:first + n] for state in pin_states]
        burst_mismatches = []
        if diverged is not None:
            burst_mismatches = [(diverged, position) for position in range(n)
                                if port_bursts[diverged][position] != pin_bursts[diverged][position]]
        for burst in range(1, args.bursts):
            for position in range(2, n):
                if pin_bursts[burst][position] in "01" and \
                        pin_bursts[burst][position] != pin_bursts[burst - 1][position - 2]:
                    sensitive.add(position)
        if burst_mismatches:
            burst, position = burst_mismatches[0]
            path, flop = chain[position]
            problems.append(f"{len(burst_mismatches)} flop states differ after burst {burst + 1}, first "
                            f"at {path}.{flop} (position {position}): {port_bursts[burst][position]}, "
                            f"reference {pin_bursts[burst][position]}")

        # The flops on either side of each partition boundary must each have
        # captured a bit that differs from the one a shift would give.
        spine = spine_lengths[index]
        boundary = [position for edge in edges[index] for position in (edge - 1, edge)
                    if 0 <= position < n and position not in sensitive]
        boundary_note = "boundary flops tested" if not boundary else \
            f"boundary flop at position {boundary[0]} never captured a bit unlike its shifted one"

        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        measured = "?" if length is None else length
        print(f"chain {index}: {measured} flops ({spine} spine, {n - spine} partition), "
              f"{len(sensitive)} captured unlike a shift, {unknown} unknown, {boundary_note}: {verdict}")
        for problem in problems:
            print(f"  {problem}")

    if diverged is not None:
        print(f"scan-sim: the runs part at burst {diverged + 1} of {args.bursts}, later bursts are not compared")
    print(f"scan-sim: {time.time() - started:.0f} s, records in {work}")
    if failures:
        print(f"scan-sim: {failures} chains failed")
        return 1
    print("scan-sim: all chains PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"scan-sim: FAIL {failure}")
        sys.exit(1)
