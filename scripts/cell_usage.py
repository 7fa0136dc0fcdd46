#!/usr/bin/env python3
"""Cell usage of the partition, the top and the whole block, by cell and by the step that placed it."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_cells import KEYWORDS, SRAM, read_liberty, read_netlist, removed_cells
from spare_list import NAME, SpareUseError, read_spare_use, spare_use_problems, taken_spares

DIODE = "sg13g2_antennanp"
FILL = re.compile(r"sg13g2_fill_\d+")

# Steps are told apart by the names that the flow gives the cells it adds,
# taken at the last level of the instance name. Diodes and fill go by cell.
STEPS = [
    ("spares", re.compile(r"spare_\w+")),
    ("clock tree", re.compile(r"clkbuf_\w+|clkload\d+")),
    ("hold buffers", re.compile(r"hold\d+")),
    ("repair buffers", re.compile(r"(wire|fanout|max_cap|load_slew|rebuffer|split)\d+")),
    ("port buffers", re.compile(r"(input|output)\d+")),
]
ROWS = ["logic"] + [name for name, _ in STEPS] + ["antenna diodes"]
INSTANCE = re.compile(r"(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")
PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


class Level:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        text = netlist.read_text()
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
        if len(modules) != 1:
            sys.exit(f"cell_usage: {netlist} holds {len(modules)} modules, one flat level expected")
        self.name = modules[0].lstrip("\\")
        self.unmapped = read_netlist(netlist)[self.name][1]

        # instances by name
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.instances = []
        self.pins = {}
        self.outputs = set()
        for statement in text.split(";"):
            statement = statement.strip()
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS and match.group(1) != "module":
                name = match.group(2).lstrip("\\")
                self.instances.append((name, match.group(1).lstrip("\\")))
                self.pins[name] = {pin: nets(value) for pin, value in PIN.findall(statement[match.end():])}
                continue
            # Output ports and assigns both count as a load of the nets they name.
            port = PORT.match(statement)
            if port:
                for word in re.split(r"[\s,]+", port.group(3).strip()):
                    if port.group(1):
                        low, high = sorted(map(int, port.group(1, 2)))
                        self.outputs.update(f"{word}[{bit}]" for bit in range(low, high + 1))
                    elif word:
                        self.outputs.add(word)
            elif statement.startswith("assign"):
                self.outputs.update(nets(statement[len("assign"):]))
        self.counts = collections.Counter(cell for _, cell in self.instances)

        # the database's list, fill included
        self.database = collections.Counter()
        if not cells.is_file():
            sys.exit(f"cell_usage: no cell list at {cells}")
        for line in cells.read_text().splitlines():
            if line.strip():
                cell, count = line.split()
                self.database[cell] = int(count)
        self.fill = collections.Counter({cell: count for cell, count in self.database.items() if FILL.fullmatch(cell)})

    def spares(self, output_pins):
        """{spare: (master, [load])} of this level, a load being an instance or "port" """
        connections = collections.defaultdict(list)
        for name, pins in self.pins.items():
            for pin, found in pins.items():
                for net in found:
                    connections[net].append((name, pin))
        spares = {}
        for name, cell in self.instances:
            if not NAME.fullmatch(name):
                continue
            loads = []
            for pin in output_pins.get(cell, ()):
                for net in self.pins[name].get(pin, []):
                    loads += [other for other, other_pin in connections[net] if (other, other_pin) != (name, pin)]
                    loads += ["port"] if net in self.outputs else []
            spares[name] = (cell, loads)
        return spares

    def step(self, name, cell):
        if cell == DIODE:
            return "antenna diodes"
        last = name.rsplit("/", 1)[-1]
        for step, pattern in STEPS:
            if pattern.fullmatch(last):
                return step
        return "logic"

    def steps(self, areas):
        """{step: [count, area]} of the standard cells, fill apart"""
        found = {row: [0, 0.0] for row in ROWS + ["fill"]}
        for name, cell in self.instances:
            if cell.startswith("sg13g2_"):
                row = found[self.step(name, cell)]
                row[0] += 1
                row[1] += areas.get(cell, 0.0)
        for cell, count in self.fill.items():
            found["fill"][0] += count
            found["fill"][1] += count * areas.get(cell, 0.0)
        return found


def nets(text):
    text = re.sub(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+", " ", text)
    return [re.sub(r"\s+", "", net) for net in NET.findall(text)]


def output_pins(path):
    """{cell: [output pin]} from a Liberty file"""
    pins = {}
    parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", Path(path).read_text())
    for name, body in zip(parts[1::2], parts[2::2]):
        groups = re.split(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)
        pins[name] = list(dict.fromkeys(pin for pin, group in zip(groups[1::2], groups[2::2])
                                        if re.match(r"[^{}]*?\bdirection\s*:\s*\"?output", group, re.S)))
    return pins


def read_areas(paths):
    """{cell: um2} from the LEF sizes, which the placement and sign-off count"""
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"\bMACRO\s+(\S+).*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), re.S):
            areas[name] = float(width) * float(height)
    if not areas:
        sys.exit(f"cell_usage: no cell size in {', '.join(map(str, paths))}")
    return areas


def check(level, approved, removed, blocks):
    errors = []
    for cell, count in sorted(level.counts.items()):
        if cell not in approved and cell not in blocks:
            reason = "removed from the approved list" if cell in removed else "not an approved cell"
            errors.append(f"{level.name}: {count} x {cell} ({reason})")
    for cell, count in sorted(level.fill.items()):
        if cell not in approved:
            errors.append(f"{level.name}: {count} x {cell} in the database (not an approved cell)")
    for statement in level.unmapped:
        errors.append(f"{level.name}: unmapped logic '{statement}'")

    # The netlist leaves out only the fill.
    for cell in sorted(set(level.counts) | set(level.database) - set(level.fill)):
        if level.counts[cell] != level.database[cell]:
            errors.append(f"{level.name}: {cell}: {level.counts[cell]} in the netlist, "
                          f"{level.database[cell]} in the database")
    return errors


def share(part, whole):
    return f"{100.0 * part / whole:5.1f}%" if whole else "  n/a"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", nargs=2, type=Path, required=True, metavar=("NETLIST", "CELLS"))
    parser.add_argument("--top", nargs=2, type=Path, required=True, metavar=("NETLIST", "CELLS"))
    parser.add_argument("--spare-use", type=Path,
                        help="the Tcl file of a metal change whose spare_use list names the top's spares it takes")
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    removed = removed_cells()
    approved = (read_liberty(kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib").keys() - removed) | {SRAM}
    areas = read_areas([kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / f"sg13g2_sram/lef/{SRAM}.lef"])

    for netlist, _ in (arguments.part, arguments.top):
        if not netlist.is_file():
            sys.exit(f"cell_usage: no netlist at {netlist}")
    part = Level(*arguments.part)
    top = Level(*arguments.top)
    copies = top.counts[part.name]
    if copies == 0:
        sys.exit(f"cell_usage: {top.name} holds no {part.name}")

    errors = check(part, approved, removed, set()) + check(top, approved, removed, {part.name})

    # by cell
    levels = [part.name, top.name, "block"]
    block = collections.Counter()
    for cell, count in (part.counts + part.fill).items():
        block[cell] += copies * count
    for cell, count in (top.counts + top.fill).items():
        if cell != part.name:
            block[cell] += count
    lines = [f"Cell usage of {part.name} ({part.netlist}), {top.name} ({top.netlist}) and the block",
             f"block: {copies} x {part.name} + {top.name}", "",
             f"{'cell':34s} {'area um2':>10s} {part.name:>10s} {top.name:>10s} {'block':>10s} {'block um2':>12s}"]
    for cell in sorted(set(block) | {part.name}):
        area = areas.get(cell)
        counts = [(part.counts + part.fill)[cell], (top.counts + top.fill)[cell], block[cell]]
        area_text = "n/a" if area is None else f"{area:.2f}"
        block_area = "n/a" if area is None else f"{area * block[cell]:.1f}"
        lines.append(f"{cell:34s} {area_text:>10s} {counts[0]:10d} {counts[1]:10d} {counts[2]:10d} {block_area:>12s}")

    # by step
    #
    # Shares are of the standard cells without fill, and the fill's of the
    # standard cells with it.
    steps = {part.name: part.steps(areas), top.name: top.steps(areas)}
    steps["block"] = {row: [copies * steps[part.name][row][0] + steps[top.name][row][0],
                            copies * steps[part.name][row][1] + steps[top.name][row][1]] for row in ROWS + ["fill"]}
    for level in levels:
        rows = steps[level]
        cells = sum(rows[row][0] for row in ROWS)
        area = sum(rows[row][1] for row in ROWS)
        lines += ["", f"{level}: {cells} standard cells, {area:.1f} um2 without fill",
                  f"  {'step':16s} {'cells':>8s} {'share':>6s} {'area um2':>12s} {'share':>6s}"]
        for row in ROWS:
            count, row_area = rows[row]
            lines.append(f"  {row:16s} {count:8d} {share(count, cells)} {row_area:12.1f} {share(row_area, area)}")
        count, row_area = rows["fill"]
        lines.append(f"  {'fill':16s} {count:8d} {share(count, cells + count)} {row_area:12.1f} "
                     f"{share(row_area, area + row_area)}")
    macros = copies * part.counts[SRAM] + top.counts[SRAM]
    lines += ["", f"SRAM macros in the block: {macros}"]

    # Spares that a metal change takes at the top, each confirmed by a load
    # on its output
    if arguments.spare_use:
        kit_lib = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
        spares = top.spares(output_pins(kit_lib))
        taken = taken_spares(spares)
        try:
            entries = read_spare_use(arguments.spare_use)
            errors += spare_use_problems(entries, spares, taken)
        except SpareUseError as error:
            entries = []
            errors.append(str(error))
        listed = [(name, function) for name, function in entries if name in spares]
        clusters = collections.defaultdict(lambda: [0, 0])
        for name in spares:
            cluster = NAME.fullmatch(name).group(1)
            clusters[cluster][0] += 1
            clusters[cluster][1] += name in dict(listed)
        lines += ["", f"{top.name} spares taken by the change ({arguments.spare_use}): {len(listed)} of {len(spares)}, "
                      f"{len(spares) - len(listed)} left",
                  f"  {'spare':24s} {'cell':18s} function"]
        lines += [f"  {name:24s} {spares[name][0]:18s} {function}" for name, function in sorted(listed)]
        lines += ["", f"  {'cluster':24s} {'cells':>5s} {'taken':>5s} {'left':>5s}"]
        lines += [f"  {cluster:24s} {cells:5d} {used:5d} {cells - used:5d}"
                  for cluster, (cells, used) in sorted(clusters.items())]

    lines += ["", "approved cells only" if not errors else f"{len(errors)} violations:"] + errors
    report = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(report)
    print(report, end="")
    if errors:
        print("cell_usage: FAIL", file=sys.stderr)
        sys.exit(1)
    print(f"cell_usage: PASS, {sum(block.values())} cells in the block, fill included")


if __name__ == "__main__":
    main()
