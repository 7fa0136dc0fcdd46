#!/usr/bin/env python3
"""Fail on any instance off the approved cell list, and write the cell-usage report of one level."""

import argparse
import collections
import importlib.util
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "parameter", "localparam", "supply0", "supply1", "tri", "wand", "wor",
    "always", "initial", "function", "task", "generate", "genvar", "specify",
}
# An assign may only connect: names, constant bit selects, literals and
# concatenations. Anything else is logic that synthesis left unmapped.
WORD = re.compile(r"\\\S+|\d*'[bhdo][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$.]*")
CONNECTION = re.compile(r"(\s*(\d+|w|w\s*\[\s*\d+\s*(:\s*\d+\s*)?\]|[{},])\s*)*")


def connection(expression):
    return CONNECTION.fullmatch(WORD.sub("w", expression)) is not None


def removed_cells():
    spec = importlib.util.spec_from_file_location("restricted_platform", ROOT / "flow/platform.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return set(module.REMOVED)


def read_liberty(path):
    """{cell: (area, kind)} with kind one of flop, latch, gate, buffer, inverter, tie or other."""
    text = Path(path).read_text()
    cells = {}
    parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
    for name, body in zip(parts[1::2], parts[2::2]):
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        functions = [re.sub(r"[\s()]", "", one) for one in re.findall(r"\bfunction\s*:\s*\"([^\"]*)\"", body)]
        if re.search(r"\bff\s*\(", body):
            kind = "flop"
        elif "clock_gating_integrated_cell" in body:
            kind = "clock gate"
        elif re.search(r"\blatch\s*\(", body):
            kind = "latch"
        elif name.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            kind = "tie"
        elif functions == ["A"]:
            kind = "buffer"
        elif functions == ["!A"]:
            kind = "inverter"
        elif functions:
            kind = "gate"
        else:
            kind = "other"
        cells[name] = (float(area.group(1)) if area else None, kind)
    if not cells:
        sys.exit(f"check_cells: no cell found in {path}")
    return cells


def read_netlist(path):
    """{module: (Counter of instance types, list of unmapped statements)}"""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1).lstrip("\\"), match.group(2)
        instances, unmapped = collections.Counter(), []
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            words = statement.split()
            if not words:
                continue
            if words[0] in ("always", "initial") or words[0].startswith(("always@", "always_")):
                unmapped.append(" ".join(words[:6]))
            elif words[0] == "assign" and not connection(statement.split("=", 1)[-1]):
                unmapped.append(" ".join(words[:8]))
            elif words[0] not in KEYWORDS and re.match(r"(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", statement, re.S):
                instances[words[0].lstrip("\\")] += 1
        modules[name] = (instances, unmapped)
    if not modules:
        sys.exit(f"check_cells: no module found in {path}")
    return modules


def flatten(modules, name, into, multiplier=1):
    instances, _ = modules[name]
    for cell, count in instances.items():
        if cell in modules:
            flatten(modules, cell, into, multiplier * count)
        else:
            into[cell] += multiplier * count
    return into


def table(counts, library, title):
    lines = [title, "", f"{'cell':32s} {'kind':10s} {'count':>8s} {'area um2':>12s}"]
    total_area = 0.0
    for cell in sorted(counts):
        area, kind = library.get(cell, (None, "block"))
        area_text = "n/a" if area is None else f"{area * counts[cell]:.1f}"
        total_area += (area or 0.0) * counts[cell]
        lines.append(f"{cell:32s} {kind:10s} {counts[cell]:8d} {area_text:>12s}")
    lines.append(f"{'total':32s} {'':10s} {sum(counts.values()):8d} {total_area:12.1f}")
    return lines


def summary(counts, library):
    kinds = collections.Counter()
    for cell, count in counts.items():
        kinds[library.get(cell, (None, "block"))[1]] += count
    standard = sum(count for cell, count in counts.items() if cell.startswith("sg13g2_"))
    logic = standard - kinds["buffer"] - kinds["tie"]
    return [
        f"standard cells                {standard}",
        f"logic without buffers, ties   {logic}",
        f"flops                         {kinds['flop']}",
        f"buffers                       {kinds['buffer']}",
        f"inverters                     {kinds['inverter']}",
        f"ties                          {kinds['tie']}",
        f"clock gates                   {kinds['clock gate']}",
        f"SRAM macros                   {counts.get(SRAM, 0)}",
    ]


def module_line(name, modules, library):
    own, below = collections.Counter(), []
    for cell, count in sorted(modules[name][0].items()):
        if cell in modules:
            below.append(f"{count} x {cell}")
        else:
            own[library.get(cell, (None, "block"))[1]] += count
    line = (f"module {name}: {sum(own.values())} own cells, "
            f"{sum(own.values()) - own['buffer'] - own['tie']} without buffers and ties, {own['flop']} flops")
    return line + (", holds " + ", ".join(below) if below else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="*", default=[], help="black boxes approved at this level")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    library = read_liberty(kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    removed = removed_cells()
    missing = removed - library.keys()
    if missing:
        sys.exit(f"check_cells: removed cells not in the kit: {', '.join(sorted(missing))}")
    approved = (library.keys() - removed) | {SRAM} | set(arguments.allow)
    library.update({cell: (area, "macro") for cell, (area, _) in read_liberty(kit / f"sg13g2_sram/lib/{SRAM}_typ_1p20V_25C.lib").items()})

    if not arguments.netlist.is_file():
        sys.exit(f"check_cells: no netlist at {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"check_cells: {arguments.netlist} has no module {arguments.top}")

    # every module under the top, own cells first
    order, pending = [], [arguments.top]
    while pending:
        name = pending.pop(0)
        if name not in order:
            order.append(name)
            pending += sorted(cell for cell in modules[name][0] if cell in modules)

    errors = []
    for name in order:
        instances, unmapped = modules[name]
        for cell, count in sorted(instances.items()):
            if cell not in modules and cell not in approved:
                reason = "removed from the approved list" if cell in removed else "not an approved cell"
                errors.append(f"{name}: {count} x {cell} ({reason})")
        for statement in unmapped:
            errors.append(f"{name}: unmapped logic '{statement}'")

    counts = flatten(modules, arguments.top, collections.Counter())
    lines = table(counts, library, f"Cell usage of {arguments.top} ({arguments.netlist.name})")
    lines += [""] + summary(counts, library)
    if len(order) > 1:
        for name in order:
            lines += ["", module_line(name, modules, library)]
    lines += ["", "approved cells only" if not errors else f"{len(errors)} violations:"] + errors
    report = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(report)
    print(report, end="")
    if errors:
        print(f"check_cells: FAIL, {arguments.netlist} holds cells off the approved list", file=sys.stderr)
        sys.exit(1)
    print(f"check_cells: PASS, {sum(counts.values())} instances in {arguments.top}")


if __name__ == "__main__":
    main()
