#!/usr/bin/env python3
"""Point the design.json of a patched source copy at the copy's own files."""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl", "model", "tb")


def moved(path, copy):
    if Path(path).parts[0] in COPIED:
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="copy of rtl/, model/ and tb/ with its design.json, from the project root")
    parser.add_argument("--flow-config", help="synthesis settings of the copy")
    args = parser.parse_args()

    copy = Path(args.copy).as_posix().rstrip("/")
    target = Path(copy) / "design.json"
    design = json.loads(target.read_text())

    bench = design["bench"]
    named = []
    for entry in (design, bench):
        for key in ("files", "inc", "data", "verilog"):
            if entry.get(key):
                entry[key] = [moved(path, copy) for path in entry[key]]
                named += entry[key]
    design["model"] = moved(design["model"], copy)
    if args.flow_config:
        design["flow"]["config"] = args.flow_config

    # every named file must exist before the copy is used
    named += [design["model"], design["spec"], design["flow"]["config"]] + design["flow"]["sdc"]
    missing = [path for path in named if not Path(path).exists()]
    for path in missing:
        print(f"eco_design: {path} named in {target} does not exist", file=sys.stderr)
    if missing:
        return 1

    target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
