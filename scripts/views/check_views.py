#!/usr/bin/env python3
"""Read every hand-off view back with the tool that takes it, and write an excerpt of what the tools printed."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LEVELS = {"mps_part": "part", "mps_top": "top"}
FOLDERS = ["mps_part", "mps_top"]
MODES = ["func", "shift", "capture"]
# sign-off's name of each corner
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# The flow's extraction and sign-off's differ by a few ps. More than this
# means that the views and the sign-off run saw different layouts.
TOLERANCE_PS = 10.0


class Check:
    def __init__(self, arguments):
        self.arguments = arguments
        self.views = arguments.views
        self.logs = arguments.views / "check"
        self.logs.mkdir(parents=True, exist_ok=True)
        self.lines = []
        self.failures = []
        self.sources = {}
        # {folder: design}, a folder holding one design's views under the
        # design's own file names
        self.folders = {}
        for entry in arguments.levels:
            folder, _, design = entry.partition("=")
            self.folders[folder] = design or folder

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def fail(self, line):
        self.say(f"FAIL {line}")
        self.failures.append(line)

    def run(self, name, command, environment=None):
        """What the tool printed, or None when it stopped"""
        log = self.logs / f"{name}.log"
        try:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **(environment or {})},
                                    capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            self.fail(f"{name}: timed out, log {log}")
            return None
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            tail = (result.stdout + result.stderr).strip().splitlines()[-8:]
            self.fail(f"{name}: exit {result.returncode}, log {log}: {' / '.join(tail)}")
            return None
        return result.stdout


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def signoff_figures(check, folder, source):
    """Sign-off's figures, if its report is of the database that the views came from"""
    design = check.folders[folder]
    report = check.arguments.signoff / folder / "report.json"
    if not report.is_file():
        check.say(f"{folder}: no sign-off report at {report}, nothing to compare")
        return {}
    data = json.loads(report.read_text())
    # A metal change's report also names the database that it started from.
    signed = [value for path, value in data.get("inputs", {}).items() if path.endswith(f"{design}.odb")]
    if source not in signed:
        check.say(f"{folder}: the sign-off report ({data.get('verdict')}) is of another database, nothing to compare")
        return {}
    check.say(f"{folder}: sign-off report {data.get('verdict')} on the same database")
    return data.get("figures", {})


def ports(netlist, design):
    """The module's port bits"""
    text = Path(netlist).read_text()
    body = re.search(rf"\bmodule\s+{design}\b(.*?)\bendmodule\b", text, re.S).group(1)
    found = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", body, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                found[f"{name}[{bit}]"] = direction
        else:
            found[name] = direction
    return found


def lef_pins(path, design):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{design}\b(.*?)^END\s+{design}\b", text, re.S | re.M).group(1)
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", macro, re.S | re.M)
    return {name for name, body in pins}, {name for name, body in pins if re.search(r"USE\s+(POWER|GROUND)", body)}


def liberty_pins(path):
    found = re.findall(r'\b(pg_)?pin\s*\(\s*"?([^")]+?)"?\s*\)', Path(path).read_text())
    return {name for kind, name in found}, {name for kind, name in found if kind}


def check_timing(check):
    platform = str(check.arguments.platform)
    check.say("")
    check.say("Timing in sta: hand-off netlist, SPEF and mode SDC resolved for the corner; sign-off figure and difference")
    width = max(8, *map(len, check.folders))
    for folder, design in check.folders.items():
        figures = signoff_figures(check, folder, check.sources[folder])
        unannotated = set()
        for mode in check.arguments.modes:
            for corner in check.arguments.corners:
                name = f"timing_{folder}_{mode}_{corner}"
                output = check.run(name, ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(check.arguments.threads),
                                          str(ROOT / "scripts/views/timing.tcl")],
                                   {"LEVEL": LEVELS[design], "CORNER": corner, "MODE": mode, "VIEWS": str(check.views / folder),
                                    "PART_VIEWS": str(check.views / "mps_part"), "PLATFORM_DIR": platform})
                if output is None:
                    continue
                slack = re.search(r"^slack \S+ \S+ setup (\S+) hold (\S+)$", output, re.M)
                loose = re.search(r"^Found (\d+) unannotated drivers", output, re.M)
                if not slack:
                    check.fail(f"{name}: no slack printed")
                    continue
                setup, hold = float(slack.group(1)), float(slack.group(2))
                line = f"  {folder:{width}s} {mode:7s} {corner:4s}  setup {setup:+8.3f}  hold {hold:+7.3f} ns"
                signed = [figures.get(f"{kind}_slack_{mode}_{CORNERS[corner]}_ns") for kind in ("setup", "hold")]
                if None not in signed:
                    apart = [round(1000 * (setup - signed[0])), round(1000 * (hold - signed[1]))]
                    line += f"  sign-off {signed[0]:+8.3f} {signed[1]:+7.3f}, {apart[0]:+d} / {apart[1]:+d} ps"
                    if max(abs(value) for value in apart) > TOLERANCE_PS:
                        check.fail(f"{name}: more than {TOLERANCE_PS:.0f} ps from sign-off")
                unannotated.add(loose.group(1) if loose else "an unknown number of")
                check.say(line)
        if unannotated:
            check.say(f"  {folder}: {' or '.join(sorted(unannotated))} drivers without parasitics in each session")


def check_links(check):
    platform = check.arguments.platform
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef"]
    check.say("")
    check.say("Abstracts and Liberty in openroad, pins against the netlists")
    for name, design in check.folders.items():
        folder = check.views / name
        netlist = ports(folder / f"{design}.v", design)
        pins, supplies = lef_pins(folder / f"{design}.lef", design)
        problems = []
        if pins - supplies != set(netlist):
            problems.append(f"LEF and netlist differ in {sorted(pins - supplies ^ set(netlist))[:4]}")
        for corner in CORNERS:
            library, library_supplies = liberty_pins(folder / f"{design}_{corner}.lib")
            if library != pins:
                problems.append(f"{corner} Liberty and LEF differ in {sorted(library ^ pins)[:4]}")
            if library_supplies != supplies:
                problems.append(f"{corner} Liberty's pg_pin groups and LEF's supplies differ in "
                                f"{sorted(library_supplies ^ supplies)[:4]}")
        for problem in problems:
            check.fail(f"pins {name}: {problem}")
        if not problems:
            check.say(f"  {name}: LEF {len(pins)} pins ({len(supplies)} supply), Liberty the same with supplies as pg_pin at "
                      f"{', '.join(CORNERS)}, netlist {len(netlist)} ports")

    # Each top's netlist with the partition's views, as the top's flow reads
    # them, and the top's views under a one-instance chip, as an integrator
    # reads them.
    part = check.views / "mps_part"
    for folder, design in check.folders.items():
        if design == "mps_top":
            link_top(check, folder, lefs, part)


def link_top(check, folder, lefs, part):
    platform = check.arguments.platform
    top = check.views / folder
    suffix = folder[len("mps_top"):] if folder.startswith("mps_top") else f"_{folder}"
    output = check.run(f"link_{folder}", ["openroad", "-exit", "-no_init", "-threads", str(check.arguments.threads),
                                         str(ROOT / "scripts/views/link.tcl")],
                       {"DESIGN": "mps_top", "NETLIST": str(top / "mps_top.v"),
                        "LEFS": " ".join(map(str, lefs + [part / "mps_part.lef"])),
                        "LIBS": f"{platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib {part}/mps_part_slow.lib"})
    if output is not None:
        check.say("  " + output.strip().splitlines()[-1] + (f" ({folder})" if suffix else ""))

    chip = check.logs / f"mps_chip{suffix}.v"
    top_ports = ports(top / "mps_top.v", "mps_top")
    buses = {}
    for bit in top_ports:
        match = re.fullmatch(r"(\S+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        buses.setdefault(name, [top_ports[bit], []])[1].append(index)
    declarations = [f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits[0] is not None else ''}{name};"
                    for name, (direction, bits) in sorted(buses.items())]
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(buses))
    chip.write_text(f"module mps_chip ({', '.join(sorted(buses))});\n" + "\n".join(declarations)
                    + f"\n  mps_top u_mps_top (\n{connections});\nendmodule\n")
    for corner in CORNERS:
        output = check.run(f"link_mps_chip{suffix}_{corner}", ["openroad", "-exit", "-no_init", "-threads", str(check.arguments.threads),
                                                              str(ROOT / "scripts/views/link.tcl")],
                           {"DESIGN": "mps_chip", "NETLIST": str(chip),
                            "LEFS": " ".join(map(str, lefs[:1] + [top / "mps_top.lef"])),
                            "LIBS": str(top / f"mps_top_{corner}.lib")})
        if output is not None:
            check.say(f"  {output.strip().splitlines()[-1]} ({corner} Liberty{f', {folder}' if suffix else ''})")


def check_layouts(check):
    check.say("")
    check.say("GDS in klayout")
    for name, design in check.folders.items():
        blocks = SRAM if design == "mps_part" else "mps_part"
        folder = check.views / name
        cells = [line.split()[0] for line in (folder / f"{design}.cells").read_text().splitlines() if line.strip()]
        output = check.run(f"gds_{name}", ["klayout", "-zz", "-rd", f"gds={folder / f'{design}.gds'}", "-rd", f"design={design}",
                                          "-rd", f"label={name}",
                                            "-rd", f"masters={' '.join(cells)}", "-rd", f"sram={SRAM}",
                                            "-rd", f"blocks={blocks}", "-r", str(ROOT / "scripts/views/gds.py")])
        if output is not None:
            for line in output.strip().splitlines():
                check.say(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", default=FOLDERS, metavar="FOLDER[=DESIGN]",
                        help="folders under --views, each with one design's views; mps_part must be one")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output, a folder for each of --levels")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--excerpt", type=Path, required=True)
    arguments = parser.parse_args()

    # The netlist stage notes the database that the views come from. A
    # database that changed since then makes every comparison meaningless.
    check = Check(arguments)
    if "mps_part" not in check.folders or any(design not in LEVELS for design in check.folders.values()):
        parser.error(f"--levels must name mps_part, and each design must be one of {', '.join(LEVELS)}")
    for folder, design in check.folders.items():
        record = arguments.views / folder / f"{design}.source"
        if not record.is_file():
            check.fail(f"{folder}: no {record}")
            continue
        source, odb = record.read_text().split()
        check.sources[folder] = source
        check.say(f"{folder}: views from {odb} (sha256 {source[:12]})")
        if not (ROOT / odb).is_file() or digest(ROOT / odb) != source:
            check.fail(f"{folder}: {odb} has changed since the views were written")
    if not check.failures:
        check_timing(check)
        check_links(check)
        check_layouts(check)

    check.say("")
    check.say(f"views-check: FAIL, {len(check.failures)} problems" if check.failures else "views-check: PASS")
    arguments.excerpt.write_text("\n".join(check.lines) + "\n")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
