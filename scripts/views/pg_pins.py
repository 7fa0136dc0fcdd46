#!/usr/bin/env python3
"""Turn the supply pins of a write_timing_model Liberty into pg_pin groups."""
import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def convert(text):
    voltage = re.search(r"^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;\s*$", text, re.M)
    if not voltage:
        raise ValueError("no nom_voltage in the library header")
    indent, volts = voltage.group(1), voltage.group(2)
    maps = f"\n{indent}voltage_map (VDD, {volts});\n{indent}voltage_map (VSS, 0.0);"
    text = text[:voltage.end()] + maps + text[voltage.end():]

    # write_timing_model gives each supply as a plain input without arcs
    for name, kind in SUPPLIES.items():
        pattern = re.compile(
            r'^(\s*)pin\("?' + name + r'"?\)\s*\{\s*direction\s*:\s*input\s*;\s*'
            r'capacitance\s*:\s*[0-9.]+\s*;\s*\}', re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            raise ValueError(f"expected one plain input pin {name}, found {len(found)}")
        text = pattern.sub(
            lambda match: f'{match.group(1)}pg_pin("{name}") {{\n'
                          f'{match.group(1)}  voltage_name : {name};\n'
                          f'{match.group(1)}  pg_type : {kind};\n'
                          f'{match.group(1)}}}', text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    arguments = parser.parse_args()
    try:
        text = convert(arguments.liberty.read_text())
    except (OSError, ValueError) as error:
        print(f"pg_pins: {arguments.liberty}: {error}", file=sys.stderr)
        return 1
    arguments.liberty.write_text(text)
    print(f"pg_pins: {arguments.liberty}: VDD and VSS written as pg_pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
