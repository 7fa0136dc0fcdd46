#!/usr/bin/env python3
"""Write the run-time copy of the ORFS ihp-sg13g2 platform with the approved cells only."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

REMOVED = """
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_slgcp_1
    sg13g2_and4_1 sg13g2_and4_2 sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_nor4_2
    sg13g2_or4_1 sg13g2_or4_2 sg13g2_a22oi_1 sg13g2_a221oi_1 sg13g2_mux4_1
    sg13g2_buf_16 sg13g2_inv_16
""".split()

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_VIEWS = [
    f"lef/{SRAM}.lef",
    f"lib/{SRAM}_slow_1p08V_125C.lib",
    f"lib/{SRAM}_typ_1p20V_25C.lib",
    f"lib/{SRAM}_fast_1p32V_m55C.lib",
    f"gds/{SRAM}.gds",
    f"cdl/{SRAM}.cdl",
]

# Yosys maps inferred latches with this file. No latch is approved, so the copy
# maps none, and synthesis then stops at its 'check -mapped' on any latch.
LATCH_MAP = "// No latch cell is approved: inferred latches stay unmapped\n"

GDS_FILTER = """
import klayout.db as db
layout = db.Layout()
layout.read(source)
for name in names.split():
    cell = layout.cell(name)
    if cell is None:
        raise RuntimeError("cell " + name + " is not in " + source)
    layout.delete_cell(cell.cell_index())
layout.write(target)
"""


def digest(paths, root):
    total = hashlib.sha256()
    for path in sorted(paths):
        total.update(str(path.relative_to(root)).encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def tree(root):
    return [path for path in root.rglob("*") if path.is_file() and not path.is_symlink()]


def drop_blocks(text, names, start, end_of):
    """Remove each block that 'start' opens for one of the names; end_of finds its end."""
    found = set()
    pieces, position = [], 0
    for match in re.finditer(start, text, re.M):
        name = match.group("name")
        if name not in names or match.start() < position:
            continue
        pieces.append(text[position:match.start()])
        position = end_of(text, match, name)
        found.add(name)
    pieces.append(text[position:])
    return "".join(pieces), found


def liberty_end(text, match, name):
    depth = 0
    index = text.index("{", match.start())
    while True:
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1)
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text.index("\n", index) + 1
        index += 1


def lef_end(text, match, name):
    end = re.compile(rf"^END {re.escape(name)}\s*\n", re.M).search(text, match.end())
    return end.end()


def verilog_end(text, match, name):
    end = re.compile(r"^`endcelldefine\s*\n", re.M).search(text, match.end())
    return end.end()


def cdl_end(text, match, name):
    end = re.compile(r"^\.ENDS\b.*\n", re.M | re.I).search(text, match.end())
    return end.end()


FORMATS = {
    ".lib": (r"^\s*cell\s*\(\s*\"?(?P<name>\w+)\"?\s*\)", liberty_end),
    ".lef": (r"^MACRO (?P<name>\w+)", lef_end),
    ".v": (r"^`celldefine\s*\nmodule (?P<name>\w+)", verilog_end),
    ".cdl": (r"^\.SUBCKT (?P<name>\w+)", cdl_end),
}


def filter_text(path, names):
    start, end_of = FORMATS[path.suffix]
    text, found = drop_blocks(path.read_text(), names, start, end_of)
    missing = sorted(set(names) - found)
    if missing:
        sys.exit(f"platform: {path.name} has no {', '.join(missing)}")
    path.write_text(text)
    left = {match.group("name") for match in re.finditer(start, text, re.M)} & set(names)
    if left:
        sys.exit(f"platform: {path.name} still holds {', '.join(sorted(left))}")


def filter_gds(path, names):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(GDS_FILTER)
    target = path.with_suffix(".filtered.gds")
    try:
        subprocess.run(["klayout", "-b", "-r", script.name, "-rd", f"source={path}",
                        "-rd", f"target={target}", "-rd", f"names={' '.join(names)}"],
                       check=True, stdout=subprocess.DEVNULL)
    finally:
        os.unlink(script.name)
    target.replace(path)


def build(source, sram, output):
    staging = output.with_name(output.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    shutil.copytree(source, staging, symlinks=True)
    for path in staging.rglob("*"):
        path.chmod(path.stat().st_mode | 0o200)

    # standard cells, every view
    for path in sorted(staging.glob("lib/sg13g2_stdcell_*.lib")):
        filter_text(path, REMOVED)
    filter_text(staging / "lef/sg13g2_stdcell.lef", REMOVED)
    filter_text(staging / "verilog/sg13g2_stdcell.v", REMOVED)
    filter_text(staging / "cdl/sg13g2_stdcell.cdl", REMOVED)
    filter_gds(staging / "gds/sg13g2_stdcell.gds", REMOVED)

    # flow settings that named removed cells
    (staging / "cells_latch.v").write_text(LATCH_MAP)
    config = staging / "config.mk"
    text = config.read_text()
    for name in REMOVED:
        text = re.sub(rf"^{name} \\\n", "", text, flags=re.M)
    config.write_text(text)

    # the SRAM macro
    for view in SRAM_VIEWS:
        shutil.copyfile(sram / view, staging / view)

    shutil.rmtree(output, ignore_errors=True)
    staging.rename(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    source = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    output = arguments.output.resolve()
    stamp = output.with_name(output.name + ".sha256")

    # Rebuild when the script, the installed platform, the SRAM views or the
    # copy itself differ from the last build, whatever their dates say.
    inputs = digest([Path(__file__).resolve()], Path(__file__).resolve().parent)
    inputs += digest(tree(source), source)
    inputs += digest([sram / view for view in SRAM_VIEWS], sram)
    if output.is_dir() and stamp.is_file():
        recorded = stamp.read_text().split()
        if recorded == [inputs, digest(tree(output), output)]:
            print(f"platform: {output} is up to date")
            return

    print(f"platform: writing {output}")
    output.parent.mkdir(parents=True, exist_ok=True)
    build(source, sram, output)
    stamp.write_text(f"{inputs}\n{digest(tree(output), output)}\n")
    print(f"platform: removed {len(REMOVED)} cells, added {SRAM}")


if __name__ == "__main__":
    main()
