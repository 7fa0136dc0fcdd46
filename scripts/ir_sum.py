#!/usr/bin/env python3
"""Add the static IR drop of each rail over the levels of the hierarchy and hold the sum to its limit."""

import argparse
import csv
import json
import sys
from pathlib import Path

GROUNDS = {"VSS"}


class Failure(Exception):
    pass


def worst_drop(path, rail, supply):
    """The worst drop in volts on one rail, and the instance where it is."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or not {"Instance", "Voltage"} <= set(reader.fieldnames):
            raise Failure(f"{path} has no Instance and Voltage columns")
        worst = None
        for number, row in enumerate(reader, start=2):
            if not row["Instance"]:
                continue
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise Failure(f"{path}, line {number}: no voltage in {row}")
            # The ground rail rises where the supply rail falls.
            drop = volts if rail in GROUNDS else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""))
    if worst is None:
        raise Failure(f"{path} holds no instance")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="NAME=FOLDER", help="a level and its sign-off output")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="volts of the power analysis corner")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, levels together")
    arguments = parser.parse_args()

    totals = {rail: 0.0 for rail in arguments.rails}
    try:
        for level in arguments.levels:
            name, _, folder = level.partition("=")
            if not folder:
                raise Failure(f"'{level}' is not NAME=FOLDER")
            folder = Path(folder)
            report = folder / "report.json"
            if not report.is_file():
                raise Failure(f"missing {report}")
            try:
                figures = json.loads(report.read_text()).get("figures", {})
            except ValueError as error:
                raise Failure(f"{report} is not JSON ({error})")
            if "ir_drop_pct" not in figures:
                raise Failure(f"{report} has no ir_drop_pct, so the IR check did not run there")
            for rail in arguments.rails:
                drop, where = worst_drop(folder / "ir" / f"{rail}.voltage.csv", rail, arguments.supply)
                percent = 100 * drop / arguments.supply
                totals[rail] += percent
                print(f"{name} {rail}: {percent:.3f}% ({1e3 * drop:.2f} mV at {where})")
            print(f"{name}: sign-off figure ir_drop_pct {figures['ir_drop_pct']:.3f}%")
    except Failure as failure:
        print(f"FAIL ir sum: {failure}")
        sys.exit(1)

    over = [rail for rail, total in totals.items() if total > arguments.limit]
    summary = ", ".join(f"{rail} {total:.3f}%" for rail, total in totals.items())
    if over:
        print(f"FAIL ir sum: {summary} over the levels, limit {arguments.limit:g}% ({', '.join(over)} over)")
        sys.exit(1)
    print(f"PASS ir sum: {summary} over the levels, limit {arguments.limit:g}%")


if __name__ == "__main__":
    main()
