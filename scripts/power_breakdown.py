#!/usr/bin/env python3
"""Split the sign-off power of both levels by class of cell, by unit and by register group."""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = [
    "flops",
    "clock tree",
    "clock gates",
    "SRAMs",
    "hold, repair and port buffers",
    "other logic",
    "fill, diodes and ties",
]

# Buffers that the flow inserts, by the prefix of the instance name
REPAIR_PREFIX = re.compile(r"^(hold|wire|fanout|rebuffer|load_slew|split|input|output|max_length|max_cap)\d+")
CLOCK_PREFIX = re.compile(r"^(clkbuf|clkload)")

# Liberty energies are in pJ (1 V times 1 pF).
PICOJOULE = 1e-12
CLOCK_SLEW_NS = 0.1

# Synthesis named some flops after the output port that the register drives,
# not after the register.
ALIASES = {
    "u_bank.drain_data": "u_bank.read_word",
    "u_xbar.candidate_bank": "u_xbar.head_bank",
}


class Failure(Exception):
    pass


def read_instances(path):
    """Rows of a sign-off instances.tsv, with the powers in watts."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}, line 1: header {header} is not {HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}, line {number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}, line {number}: unparsed power in {line.strip()!r}")
            if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}, line {number}: total_w is not the sum of its parts")
            rows.append({
                "name": fields[0], "cell": fields[1], "internal": internal,
                "switching": switching, "leakage": leakage, "total": total,
            })
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power_mw figure ({error})")


def read_activity(path):
    """Toggle density (transitions per second) and duty of each pin, from sign-off's activity.tcl."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    density = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            # The loop that applies the values closes the file.
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                raise Failure(f"{path}, line {number}: unparsed line {line!r}")
            try:
                density[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}, line {number}: unparsed density in {line!r}")
    if not density:
        raise Failure(f"{path} holds no activity")
    return density


def liberty_files(folder):
    """The Liberty files that sign-off's power session read."""
    path = folder / "power" / "power.tcl"
    if not path.is_file():
        raise Failure(f"missing {path}")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.M)
    if not match:
        raise Failure(f"{path}: no ::so::libs line")
    return [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


def braced(text, start):
    """End of the group whose opening brace is just before start."""
    depth = 1
    index = start
    while depth:
        index = text.find("{", index), text.find("}", index)
        opening, closing = index
        if closing < 0:
            raise Failure("unbalanced braces in a Liberty group")
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return index


def read_table(group, kind, path, cell):
    match = re.search(kind + r"\s*\(\s*\w*\s*\)\s*\{", group)
    if not match:
        raise Failure(f"{path}: {cell} CLK has an internal_power group without {kind}")
    body = group[match.end():braced(group, match.end())]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    try:
        numbers = [float(value) for value in re.findall(r"[-+\d.eE]+", values.group(1).replace("\\", ""))]
        slews = [float(value) for value in index.group(1).split(",")] if index else [0.0]
    except (AttributeError, ValueError):
        raise Failure(f"{path}: unparsed {kind} table of {cell} CLK")
    if len(numbers) != len(slews):
        raise Failure(f"{path}: {kind} table of {cell} CLK is not one row")
    return slews, numbers


def read_cells(paths):
    """For each cell: its pins' directions, whether it is a flop, a latch or a
    clock gate, and for a flop the internal power groups of its CLK pin."""
    cells = {}
    for number, path in enumerate(paths):
        if not path.is_file():
            raise Failure(f"missing {path}")
        text = path.read_text(errors="replace")
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        if not starts:
            raise Failure(f"{path}: no cell")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            block = text[match.end():end]
            pins = {}
            clock_groups = []
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', block):
                direction = re.search(r'direction\s*:\s*"?(\w+)', block[pin.end():])
                pins[pin.group(1)] = direction.group(1) if direction else "unknown"
            flop = re.search(r"\bff\s*\(", block) is not None
            if flop:
                pin = re.search(r'\bpin\s*\(\s*"?CLK"?\s*\)\s*\{', block)
                if not pin:
                    raise Failure(f"{path}: flop {match.group(1)} has no CLK pin")
                body = block[pin.end():braced(block, pin.end())]
                for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
                    content = body[group.end():braced(body, group.end())]
                    when = re.search(r'when\s*:\s*"([^"]*)"', content)
                    clock_groups.append({
                        "when": parse_when(when.group(1), path, match.group(1)) if when else [],
                        "rise": read_table(content, "rise_power", path, match.group(1)),
                        "fall": read_table(content, "fall_power", path, match.group(1)),
                    })
            cells[match.group(1)] = {
                "pins": pins,
                "standard": number == 0,
                "flop": flop,
                "latch": re.search(r"\blatch\s*\(", block) is not None,
                "gate": "clock_gating_integrated_cell" in block,
                "clock_groups": clock_groups,
            }
    return cells


def parse_when(text, path, cell):
    """A when condition that is a product of pins, as (pin, level) pairs."""
    literals = []
    for literal in text.strip().strip("()").split("*"):
        match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", literal)
        if not match:
            raise Failure(f"{path}: when condition {text!r} of {cell} is not a product of pins")
        literals.append((match.group(2), match.group(1) != "!"))
    return literals


def interpolate(table, slew):
    slews, values = table
    if len(slews) == 1 or slew <= slews[0]:
        return values[0]
    for index in range(1, len(slews)):
        if slew <= slews[index]:
            fraction = (slew - slews[index - 1]) / (slews[index] - slews[index - 1])
            return values[index - 1] + fraction * (values[index] - values[index - 1])
    return values[-1]


def clock_pin_energy(cell, duty, slew):
    """Internal energy per CLK transition as the power tool weighs it: each
    group's mean of rise and fall, times the chance of its when condition from
    the pins' duties taken as independent, and an unconditional group in full."""
    energy = 0.0
    for group in cell["clock_groups"]:
        weight = 1.0
        for pin, level in group["when"]:
            weight *= duty[pin] if level else 1.0 - duty[pin]
        energy += weight * (interpolate(group["rise"], slew) + interpolate(group["fall"], slew)) / 2
    return energy


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Instances of a flat netlist: name, cell and the net on each pin."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    module = re.search(r"^module\s+\w+\s*\(", text, re.M)
    if not module:
        raise Failure(f"{path}: no module")
    body = text[module.start():]
    instances = {}
    statement = []
    # Escaped names end at white space and may hold any other character.
    for token in re.finditer(r"\\\S+|[^\\;]+|;|\\", body):
        if token.group(0) != ";":
            statement.append(token.group(0))
            continue
        line = "".join(statement).strip()
        statement = []
        if line.startswith("module ") or re.match(r"^(input|output|inout|wire)\b", line):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", line, re.S)
        if not match:
            raise Failure(f"{path}: unparsed statement {line[:120]!r}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", match.group(3)):
            pins[pin.group(1)] = net_name(pin.group(2))
        instances[net_name(match.group(2))] = {"cell": match.group(1), "pins": pins}
    if "".join(statement).strip() != "endmodule":
        raise Failure(f"{path}: unparsed text at the end")
    if not instances:
        raise Failure(f"{path} holds no instance")
    return instances


def trace_clock(instances, cells, port):
    """Cells reached from the clock port through buffers, inverters and clock gates."""
    loads = defaultdict(list)
    for name, instance in instances.items():
        cell = cells.get(instance["cell"])
        if cell is None:
            continue
        for pin, net in instance["pins"].items():
            if cell["pins"].get(pin) == "input":
                loads[net].append(name)
    reached = set()
    nets = [port]
    seen = {port}
    while nets:
        net = nets.pop()
        for name in loads.get(net, []):
            instance = instances[name]
            cell = cells[instance["cell"]]
            if name in reached:
                continue
            # Flops, latches and macros end the tree.
            if cell["flop"] or cell["latch"] or not cell["standard"]:
                continue
            reached.add(name)
            for pin, out in instance["pins"].items():
                if cell["pins"].get(pin) == "output" and out and out not in seen:
                    seen.add(out)
                    nets.append(out)
    return reached


def classify(row, cells, clock_cells):
    cell = row["cell"]
    leaf = re.split(r"[/.]", row["name"])[-1]
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "fill, diodes and ties"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    info = cells.get(cell)
    if info is None:
        raise Failure(f"no Liberty cell {cell} for {row['name']}")
    if info["flop"]:
        return "flops"
    if info["gate"]:
        return "clock gates"
    if row["name"] in clock_cells:
        return "clock tree"
    if REPAIR_PREFIX.match(leaf):
        return "hold, repair and port buffers"
    return "other logic"


def unit_of(row, level):
    parts = row["name"].split("/")
    # The tree builder names the buffers of a gated branch after the branch's
    # net, behind its own prefix (clkbuf_0_u_xbar/g_slot[9].slot_clk), so
    # such a name holds a slash but no unit.
    if len(parts) > 1 and not parts[0].startswith(("clkbuf_", "clkload", "clknet_")):
        return re.sub(r"\[\d+\]", "[*]", parts[0])
    if row["class"] == "flops":
        return f"({level} level) registers"
    return f"({level} level) other"


def group_of(name, level):
    """Register group of a flop, from its instance name: path without generate scopes and indices."""
    base = name.split("$")[0]
    components = [part for part in re.split(r"[/.]", base) if part and not part.startswith("g_")]
    components = [re.sub(r"(\[\d+\])+$", "", part) for part in components]
    if len(components) == 1:
        components.insert(0, level)
    group = ".".join(components)
    return ALIASES.get(group, group)


def register_of(name):
    return re.split(r"[/.]", name.split("$")[0])[-1]


def q_check(instances, flops):
    """How the net on each flop's Q pin names the flop's register."""
    counts = defaultdict(int)
    for name in flops:
        net = instances[name]["pins"].get("Q", "")
        register = register_of(name)
        last = re.split(r"[/.]", net)[-1]
        if last == register:
            counts["names the register"] += 1
        elif re.fullmatch(r"_\d+_|net\d+", last):
            counts["anonymous (port buffer or inverted output)"] += 1
        else:
            counts["another net (an alias or an output port)"] += 1
    return counts


def read_probe(path):
    """Per-group load activity from scripts/power/activity.sh."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    table = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        need = ["group", "kind", "entries", "enable_avg", "enable_min", "enable_max",
                "change_avg", "change_min", "change_max"]
        if not set(need) <= set(header):
            raise Failure(f"{path}, line 1: columns {need} expected")
        for number, line in enumerate(stream, start=2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                raise Failure(f"{path}, line {number}: unparsed line {line.strip()!r}")
            fields = dict(zip(header, values))
            try:
                table[fields["group"]] = {
                    "kind": fields["kind"], "entries": int(fields["entries"]),
                    **{key: float(fields[key]) for key in need[3:]},
                }
            except ValueError:
                raise Failure(f"{path}, line {number}: unparsed line {line.strip()!r}")
    return table


def milli(watts):
    return watts * 1e3


def mw(watts, digits=3):
    """Milliwatts as text, with no minus sign on a value that rounds to zero."""
    return f"{round(watts * 1e3, digits) + 0.0:.{digits}f}"


def print_table(title, columns, rows):
    print(f"\n{title}")
    widths = [max(len(str(column)), *(len(str(row[index])) for row in rows))
              for index, column in enumerate(columns)]
    line = "  ".join(f"{column:<{widths[0]}}" if index == 0 else f"{column:>{widths[index]}}"
                     for index, column in enumerate(columns))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{value:<{widths[0]}}" if index == 0 else f"{value:>{widths[index]}}"
                        for index, value in enumerate(row)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", nargs="?", type=Path, default=Path("build/signoff/mps_top/power/instances.tsv"))
    parser.add_argument("part", nargs="?", type=Path, default=Path("build/signoff/mps_part/power/instances.tsv"))
    parser.add_argument("--top-netlist", type=Path, help="default: layout/final.v of the top's sign-off folder")
    parser.add_argument("--part-netlist", type=Path,
                        help="default: layout/final.v of the partition's sign-off folder")
    parser.add_argument("--clock", default="clk", help="clock port of both levels")
    parser.add_argument("--probe", type=Path, help="activity.tsv of scripts/power/activity.sh")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent against report.json")
    parser.add_argument("--groups", type=int, default=40, help="register groups to print")
    arguments = parser.parse_args()

    levels = {}
    for level, tsv, netlist in (("part", arguments.part, arguments.part_netlist),
                                ("top", arguments.top, arguments.top_netlist)):
        folder = tsv.absolute().parent.parent
        rows = read_instances(tsv)
        levels[level] = {
            "rows": rows,
            "report_mw": read_report(folder),
            "density": read_activity(folder / "activity" / "activity.tcl"),
            "cells": read_cells(liberty_files(folder)),
            "netlist": read_netlist(netlist or folder / "layout" / "final.v"),
        }

    # totals against report.json
    part = levels["part"]
    top = levels["top"]
    part_total = sum(row["total"] for row in part["rows"])
    copies = sum(1 for row in top["rows"] if row["cell"] == "mps_part")
    if copies == 0:
        raise Failure(f"{arguments.top} holds no mps_part instance")
    top_rows = [row for row in top["rows"] if row["cell"] != "mps_part"]
    top_own = sum(row["total"] for row in top_rows)
    block_total = top_own + copies * part_total
    print("Totals against report.json")
    for name, measured, reported in (("partition", part_total, part["report_mw"] / 1e3),
                                     (f"block (top + {copies} x partition)", block_total, top["report_mw"] / 1e3)):
        difference = 100.0 * (measured - reported) / reported
        print(f"  {name}: {milli(measured):.3f} mW from the instances, {milli(reported):.3f} mW in report.json, "
              f"{difference:+.3f}%")
        if abs(difference) > arguments.tolerance:
            raise Failure(f"{name}: {milli(measured):.3f} mW is {difference:+.3f}% off report.json's "
                          f"{milli(reported):.3f} mW, more than {arguments.tolerance}%")
    top["rows"] = top_rows

    # classes, with the clock tree traced from the clock port
    print("\nClock tree traced from port", arguments.clock)
    for level in ("top", "part"):
        data = levels[level]
        if data["netlist"].keys() - {row["name"] for row in data["rows"]} - {
                name for name, instance in data["netlist"].items() if instance["cell"] == "mps_part"}:
            raise Failure(f"{level}: the netlist holds instances that instances.tsv does not")
        traced = trace_clock(data["netlist"], data["cells"], arguments.clock)
        if not traced:
            raise Failure(f"{level}: nothing reached from port {arguments.clock}")
        named = {row["name"] for row in data["rows"] if CLOCK_PREFIX.match(re.split(r"[/.]", row["name"])[-1])}
        cells = defaultdict(int)
        for name in traced:
            cells[data["netlist"][name]["cell"]] += 1
        reached = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
        print(f"  {level}: {len(traced)} cells reached ({reached}); "
              f"{len(named)} named clkbuf/clkload, {len(named - traced)} of them not reached, "
              f"{len(traced - named)} reached cells named otherwise")
        others = sorted(traced - named)
        if len(others) <= 10:
            for name in others:
                print(f"    {name} ({data['netlist'][name]['cell']})")
        for row in data["rows"]:
            row["class"] = classify(row, data["cells"], traced)

    # clock-pin share of flop internal power
    # The table gives a flop's power as one figure. Its clock pin's share is
    # worked out from the Liberty as the power tool does it, with the pins'
    # duties of the workload run. The tables are read at one slew, and each
    # level is scaled so that flops whose D and Q never toggle, which have
    # nothing but the clock pin, come out at their measured internal power.
    # It is an estimate, since the slews differ from flop to flop.
    print(f"\nClock-pin internal power of the flops, Liberty tables at {CLOCK_SLEW_NS} ns (estimate)")
    for level in ("top", "part"):
        data = levels[level]
        ratios = []
        for row in data["rows"]:
            if row["class"] != "flops":
                continue
            key = row["name"].replace("/", ".")
            cell = data["cells"][row["cell"]]
            pins = {pin for group in cell["clock_groups"] for pin, _ in group["when"]} | {"CLK", "D", "Q"}
            try:
                activity = {pin: data["density"][f"{key}.{pin}"] for pin in pins}
            except KeyError as missing:
                raise Failure(f"{level}: no activity for {missing}")
            duty = {pin: value[1] for pin, value in activity.items()}
            row["clock_pin"] = clock_pin_energy(cell, duty, CLOCK_SLEW_NS) * PICOJOULE * activity["CLK"][0]
            if activity["D"][0] == 0 and activity["Q"][0] == 0 and row["clock_pin"] > 0:
                ratios.append(row["internal"] / row["clock_pin"])
        if not ratios:
            raise Failure(f"{level}: no flop has idle D and Q, so the clock-pin figure cannot be scaled")
        scale = statistics.median(ratios)
        for row in data["rows"]:
            if row["class"] == "flops":
                row["clock_pin"] *= scale
        print(f"  {level}: scale {scale:.4f}, median of {len(ratios)} flops with idle D and Q "
              f"({min(ratios):.4f} to {max(ratios):.4f})")

    # by level and class
    sums = {level: defaultdict(lambda: defaultdict(float)) for level in levels}
    for level, data in levels.items():
        for row in data["rows"]:
            entry = sums[level][row["class"]]
            entry["count"] += 1
            for key in ("internal", "switching", "leakage", "total"):
                entry[key] += row[key]
            entry["clock_pin"] += row.get("clock_pin", 0.0)
    rows = []
    for name in CLASSES:
        top_entry, part_entry = sums["top"][name], sums["part"][name]
        block = top_entry["total"] + copies * part_entry["total"]
        rows.append([name, f"{int(top_entry['count']):,}", mw(top_entry['total']),
                     f"{int(part_entry['count']):,}", mw(part_entry['total']),
                     mw(block), f"{100 * block / block_total:.1f}"])
    rows.append(["total", f"{len(top['rows']):,}", mw(top_own), f"{len(part['rows']):,}",
                 mw(part_total), mw(block_total), "100.0"])
    print_table(f"By level and class (mW; block = top + {copies} x partition)",
                ["class", "top cells", "top mW", "part cells", "part mW", "block mW", "block %"], rows)

    rows = []
    for name in CLASSES:
        block = {key: sums["top"][name][key] + copies * sums["part"][name][key]
                 for key in ("internal", "switching", "leakage", "clock_pin")}
        rows.append([name, mw(block['internal']), mw(block['clock_pin']) if name == "flops" else "",
                     mw(block['switching']), mw(block['leakage'], 4)])
    print_table("Block by class and kind (mW; a net's switching power is counted at its driver)",
                ["class", "internal", "of it clock pin (est.)", "switching", "leakage"], rows)

    # by unit
    rows = []
    for level in ("top", "part"):
        units = defaultdict(lambda: defaultdict(float))
        total = top_own if level == "top" else part_total
        for row in levels[level]["rows"]:
            unit = units[unit_of(row, level)]
            unit["cells"] += 1
            unit["total"] += row["total"]
            if row["class"] == "flops":
                unit["flops"] += 1
                unit["flop_mw"] += row["total"]
        for name, unit in sorted(units.items(), key=lambda item: -item[1]["total"]):
            rows.append([f"{level} {name}", f"{int(unit['cells']):,}", f"{int(unit['flops']):,}",
                         mw(unit['flop_mw']), mw(unit['total']), f"{100 * unit['total'] / total:.1f}"])
    print_table("By unit (one copy of each level; cells include fill)",
                ["unit", "cells", "flops", "flops mW", "mW", "% of level"], rows)

    # by register group
    groups = defaultdict(lambda: defaultdict(float))
    for level in ("top", "part"):
        data = levels[level]
        flops = [row for row in data["rows"] if row["class"] == "flops"]
        for row in flops:
            group = groups[(level, group_of(row["name"], level))]
            group["flops"] += 1
            group["total"] += row["total"]
            group["clock_pin"] += row["clock_pin"]
        data["q_check"] = q_check(data["netlist"], [row["name"] for row in flops])

    print("\nFlops mapped to registers by instance name; the net on Q")
    for level in ("top", "part"):
        counts = sorted(levels[level]["q_check"].items())
        print(f"  {level}: " + ", ".join(f"{count} {name}" for name, count in counts))

    probe = read_probe(arguments.probe) if arguments.probe else {}
    unknown = set(probe) - {name for _, name in groups}
    if unknown:
        raise Failure(f"{arguments.probe}: groups with no flop in the netlists: {', '.join(sorted(unknown))}")
    ordered = sorted(groups.items(), key=lambda item: -item[1]["total"] * (copies if item[0][0] == "part" else 1))
    rows = []
    saving_total = 0.0
    for (level, name), group in ordered[:arguments.groups]:
        scale = copies if level == "part" else 1
        row = [name, level, f"{int(group['flops'] * scale):,}", mw(group['total'] * scale),
               mw(group['clock_pin'] * scale)]
        if probe:
            activity = probe.get(name)
            if activity:
                saving = 0.0
                if activity["kind"] != "none":
                    saving = group["clock_pin"] * scale * (1 - activity["enable_avg"])
                saving_total += saving
                row += [activity["kind"], f"{100 * activity['enable_avg']:.1f}",
                        f"{100 * activity['enable_min']:.1f}-{100 * activity['enable_max']:.1f}",
                        f"{100 * activity['change_avg']:.1f}",
                        f"{100 * activity['change_min']:.1f}-{100 * activity['change_max']:.1f}",
                        mw(saving) if activity["kind"] != "none" else ""]
            else:
                row += ["not probed", "", "", "", "", ""]
        rows.append(row)
    columns = ["group", "level", "flops", "mW", "clock pin mW"]
    if probe:
        columns += ["enable", "enable %", "entries", "change %", "entries", "saving mW"]
    print_table(f"Register groups in the block, first {min(arguments.groups, len(ordered))} of {len(ordered)} "
                f"(partition groups x {copies}; clock pin and saving are estimates)", columns, rows)
    flop_block = sum(group["total"] * (copies if level == "part" else 1) for (level, _), group in groups.items())
    shown = sum(group["total"] * (copies if level == "part" else 1)
                for (level, _), group in ordered[:arguments.groups])
    print(f"  groups shown: {milli(shown):.3f} of {milli(flop_block):.3f} mW of flops")
    if probe:
        print(f"  saving of the groups shown with an enable or qualifier: {milli(saving_total):.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
