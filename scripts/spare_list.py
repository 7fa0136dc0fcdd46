#!/usr/bin/env python3
"""Spare cell clusters of both levels, read from the placed databases, as tables for the integration notes."""

import argparse
import collections
import csv
import io
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DUMP = r"""
if {[info exists ::env(SPARE_LEFS)]} {
  foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
  }
  read_def $::env(SPARE_DB)
} else {
  read_db $::env(SPARE_DB)
}
set block [ord::get_db_block]
puts "UNITS [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts "SPARE [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
 [$inst getOrient] [$inst getPlacementStatus] [join $inputs ,]"

  # loads of the outputs, by instance, and ports
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    foreach other [[$iterm getNet] getITerms] {
      if {[[$other getInst] getName] ne [$inst getName] || [[$other getMTerm] getName] ne $pin} {
        lappend loads [[$other getInst] getName]
      }
    }
    foreach port [[$iterm getNet] getBTerms] {
      lappend loads port:[$port getName]
    }
  }
  puts "LOADS [$inst getName] [join $loads ,]"
}
"""

NAME = re.compile(r"(spare_c\d+)_(\w+)")
LEVELS = [("mps_part", "partition"), ("mps_top", "top")]
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
KIT_LEFS = ["sg13g2_stdcell/lef/sg13g2_tech.lef", "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]


class SpareUseError(Exception):
    pass


def tcl_words(text):
    """Words of a Tcl list, braces and quotes taken off"""
    text = text.replace("\\\n", " ")
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return words
        if text[index] == "{":
            depth, end = 1, index + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] in "{}":
                    depth += 1 if text[end] == "{" else -1
                end += 1
            if depth:
                raise SpareUseError("a brace is not closed")
            words.append(text[index + 1:end - 1])
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise SpareUseError("a quote is not closed")
            words.append(text[index + 1:end])
            end += 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
        index = end


def read_spare_use(path):
    """[(cell, function)] from the spare_use list that the change's Tcl file sets"""
    if not path.is_file():
        raise SpareUseError(f"no file at {path}")
    text = path.read_text()
    match = re.search(r"^\s*set\s+spare_use\s+([{\[])", text, re.M)
    if not match:
        raise SpareUseError(f"{path} sets no spare_use list")
    # the list's braced word, or the words of [list ...]
    opening = match.group(1)
    closing = "}" if opening == "{" else "]"
    depth, end = 0, match.start(1)
    while end < len(text):
        if text[end] == "\\":
            end += 2
            continue
        depth += (text[end] == opening) - (text[end] == closing)
        end += 1
        if depth == 0:
            break
    if depth:
        raise SpareUseError(f"spare_use in {path} is not closed")
    body = text[match.start(1) + 1:end - 1]
    if opening == "[":
        words = tcl_words(body)
        if words[:1] != ["list"]:
            raise SpareUseError(f"spare_use in {path} is neither a braced list nor [list ...]")
        elements = words[1:]
    else:
        elements = tcl_words(body)
    entries = []
    for element in elements:
        words = tcl_words(element)
        if len(words) != 2 or not NAME.fullmatch(words[0]) or not words[1].strip():
            raise SpareUseError(f"spare_use element '{element}' is not {{spare_cNN_kind function}}")
        if words[0] in (name for name, _ in entries):
            raise SpareUseError(f"{words[0]} is listed twice in spare_use")
        entries.append((words[0], " ".join(words[1].split())))
    if not entries:
        raise SpareUseError(f"spare_use in {path} is empty")
    return entries


def taken_spares(spares):
    """Names of the spares whose outputs drive a load, from {name: (master, [load])}.
    A tie cell counts only where it drives more than spares left open."""
    open_logic = {name for name, (master, loads) in spares.items() if master not in TIES and not loads}
    return {name for name, (master, loads) in spares.items()
            if [load for load in loads if master not in TIES or load not in open_logic]}


def spare_use_problems(entries, spares, taken):
    """The list against the changed top: every listed spare must be there and
    taken, and every taken spare but a tie cell listed"""
    problems = []
    for name, _ in entries:
        if name not in spares:
            problems.append(f"{name}: listed in spare_use but not in the changed top")
        elif name not in taken:
            problems.append(f"{name}: listed in spare_use but its outputs drive nothing" if spares[name][0] not in TIES
                            else f"{name}: listed in spare_use but it ties only spares left open")
    listed = {name for name, _ in entries}
    for name in sorted(taken - listed):
        if spares[name][0] not in TIES:
            problems.append(f"{name}: drives a load in the changed top but is not in spare_use")
    return problems


def read_spares(database):
    """{cluster: [cell]} with each cell a dict, and microns a database unit"""
    if not database.is_file():
        sys.exit(f"spare_list: no database at {database}")
    # A DEF, as the cases are, is read with the kit's cells.
    environment = {"SPARE_DB": str(database), "PATH": "/usr/local/bin:/usr/bin:/bin"}
    if database.suffix == ".def":
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
        environment["SPARE_LEFS"] = " ".join(str(kit / lef) for lef in KIT_LEFS)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(DUMP)
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"spare_list: openroad failed on {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    units = None
    clusters = collections.defaultdict(list)
    loads = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["UNITS"]:
            units = int(fields[1])
        elif fields[:1] == ["SPARE"]:
            name, master, x0, y0, x1, y1, orient, status = fields[1:9]
            match = NAME.fullmatch(name)
            if not match:
                sys.exit(f"spare_list: {name} does not follow spare_cNN_kind")
            inputs = dict(pin.split("=", 1) for pin in fields[9].split(",")) if len(fields) > 9 else {}
            clusters[match.group(1)].append({
                "name": name, "kind": match.group(2), "master": master, "orient": orient, "status": status,
                "box": [int(value) for value in (x0, y0, x1, y1)], "inputs": inputs})
        elif fields[:1] == ["LOADS"]:
            loads[fields[1]] = fields[2].split(",") if len(fields) > 2 else []
    if units is None or not clusters:
        sys.exit(f"spare_list: no spare cells in {database}")
    for cells in clusters.values():
        for cell in cells:
            cell["loads"] = loads.get(cell["name"], [])
    return clusters, units


def tie_level(cell, cluster):
    nets = set(cell["inputs"].values())
    if not nets:
        return ""
    if nets == {f"{cluster}_high"}:
        return "high"
    if all(net.startswith(f"{cluster}_low") for net in nets):
        return "low"
    sys.exit(f"spare_list: {cell['name']} has inputs on {sorted(nets)}")


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header[k]:{widths[k]}s}" for k in range(len(header))).rstrip(), rule]
    lines += ["  ".join(f"{str(row[k]):{widths[k]}s}" for k in range(len(header))).rstrip() for row in rows]
    return lines + [rule]


def csv_row(fields):
    text = io.StringIO()
    csv.writer(text, lineterminator="").writerow(fields)
    return text.getvalue()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", type=Path, required=True, help="placed partition database")
    parser.add_argument("--top", type=Path, required=True, help="placed top database")
    parser.add_argument("--eco", type=Path, help="changed top database of design revision 2")
    parser.add_argument("--use", type=Path, help="the change's Tcl file that sets spare_use")
    parser.add_argument("--rst", type=Path, required=True, help="cluster tables")
    parser.add_argument("--csv", type=Path, required=True, help="every spare cell")
    arguments = parser.parse_args()
    if (arguments.eco is None) != (arguments.use is None):
        parser.error("--eco and --use go together")

    command = (f"python3 scripts/spare_list.py --part {arguments.part} --top {arguments.top} "
               + (f"--eco {arguments.eco} --use {arguments.use} " if arguments.eco else "")
               + f"--rst {arguments.rst} --csv {arguments.csv}")
    levels = {design: read_spares(database) for (design, _), database in zip(LEVELS, (arguments.part, arguments.top))}

    # Every cluster must hold the same kinds on the same cells.
    mix = None
    for design, (clusters, _) in levels.items():
        for cluster, cells in clusters.items():
            kinds = sorted((cell["kind"], cell["master"], tie_level(cell, cluster)) for cell in cells)
            if mix is None:
                mix = kinds
            elif kinds != mix:
                sys.exit(f"spare_list: {design} {cluster} differs from the other clusters")
            for cell in cells:
                if cell["status"] not in ("FIRM", "LOCKED", "FIXED"):
                    sys.exit(f"spare_list: {design} {cell['name']} is {cell['status']}, not fixed")

    # Spares that design revision 2 takes in the changed top, each with the
    # function that spare_use gives it
    functions = {}
    if arguments.eco:
        try:
            entries = read_spare_use(arguments.use)
        except SpareUseError as error:
            sys.exit(f"spare_list: FAIL {error}")
        changed = {cell["name"]: (cell["master"], cell["loads"])
                   for cells in read_spares(arguments.eco)[0].values() for cell in cells}
        taken = taken_spares(changed)
        problems = spare_use_problems(entries, changed, taken)
        placed = {cell["name"] for cells in levels["mps_top"][0].values() for cell in cells}
        problems += [f"{name}: in the placed top but not in the changed top" for name in sorted(placed - set(changed))]
        for problem in problems:
            print(problem)
        if problems:
            sys.exit(f"spare_list: FAIL, {len(problems)} problems with spare_use in {arguments.use}")
        functions = dict(entries)

    lines = [f".. Generated by scripts/spare_list.py from the placed databases; do not edit.",
             f".. {command}", "",
             "Each cluster holds the cells below, named ``spare_cNN_`` and the kind. Inputs are",
             "tied to the cluster's own tie cells at the level given, and outputs are open.", ""]
    lines += table(["Kind", "Cell", "Inputs"], [[f"``{kind}``", f"``{master}``", level or "none (tie cell)"]
                                               for kind, master, level in mix])
    cells_out = [f"# Generated by scripts/spare_list.py from the placed databases; do not edit.",
                 "level,name,cell,x_um,y_um,orient,inputs" + (",use" if arguments.eco else "")]
    for design, title in LEVELS:
        clusters, units = levels[design]
        changed_level = arguments.eco and design == "mps_top"
        rows = []
        for cluster in sorted(clusters):
            cells = clusters[cluster]
            x0 = min(cell["box"][0] for cell in cells) / units
            y0 = min(cell["box"][1] for cell in cells) / units
            x1 = max(cell["box"][2] for cell in cells) / units
            y1 = max(cell["box"][3] for cell in cells) / units
            rows.append([f"``{cluster}``", f"{(x0 + x1) / 2:,.1f}", f"{(y0 + y1) / 2:,.1f}",
                         f"({x0:,.2f}, {y0:,.2f}) to ({x1:,.2f}, {y1:,.2f})", len(cells)])
            if changed_level:
                used = sum(cell["name"] in functions for cell in cells)
                rows[-1] += [used, len(cells) - used]
            for cell in sorted(cells, key=lambda cell: cell["name"]):
                fields = [design, cell["name"], cell["master"], f"{cell['box'][0] / units:.2f}",
                          f"{cell['box'][1] / units:.2f}", cell["orient"], tie_level(cell, cluster)]
                if arguments.eco:
                    fields.append(functions.get(cell["name"], "") if design == "mps_top" else "")
                cells_out.append(csv_row(fields))
        count = sum(len(cells) for cells in clusters.values())
        heading = f"{title.capitalize()} ({design}), {len(clusters)} clusters, {count} cells"
        frame = "the partition's own frame" if design == "mps_part" else "die coordinates"
        lines += ["", heading, "~" * len(heading), "",
                  f"Positions are in um, in {frame}: the centre and the corners of the box",
                  "around the cluster's cells."]
        if changed_level:
            lines += [f"Design revision 2 takes {len(functions)} of them, and the last two columns give",
                      "each cluster's cells taken and left."]
        lines += [""]
        lines += table(["Cluster", "Centre x", "Centre y", "Extent", "Cells"]
                       + (["Taken", "Left"] if changed_level else []), rows)

    if arguments.eco:
        heading = "Spare cells taken by design revision 2"
        lines += ["", heading, "~" * len(heading), "",
                  "Each of these top-level spares drives a load in the changed top. Its function",
                  "is the one that the change's ``spare_use`` list gives it.", ""]
        kinds = {cell["name"]: cell for cells in levels["mps_top"][0].values() for cell in cells}
        lines += table(["Spare", "Cell", "Function"],
                       [[f"``{name}``", f"``{kinds[name]['master']}``", function]
                        for name, function in sorted(functions.items())])

    arguments.rst.parent.mkdir(parents=True, exist_ok=True)
    arguments.rst.write_text("\n".join(lines) + "\n")
    arguments.csv.write_text("\n".join(cells_out) + "\n")
    print(f"spare_list: wrote {arguments.rst} and {arguments.csv}")


if __name__ == "__main__":
    main()
