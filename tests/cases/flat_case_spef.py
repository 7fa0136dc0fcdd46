#!/usr/bin/env python3
"""Write the parasitics of the flat-timing cases (tests/cases/flat_case.v) into a folder."""
import sys
from pathlib import Path

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER |
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
rst_n I
in I
out O
"""


def net(name, connections, caps, resistors):
    """connections: (kind, pin, direction); caps: (node, pF); resistors: (from, to, ohm)"""
    lines = [f"*D_NET {name} {sum(c for _, c in caps):g}", "*CONN"]
    lines += [f"*{kind} {pin} {direction}" for kind, pin, direction in connections]
    lines.append("*CAP")
    lines += [f"{i} {node} {cap:g}" for i, (node, cap) in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{i} {a} {b} {ohm:g}" for i, (a, b, ohm) in enumerate(resistors, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def two_pin(name, driver, load, cap=0.002, ohm=10):
    kind_driver = "P" if ":" not in driver else "I"
    kind_load = "P" if ":" not in load else "I"
    return net(name, [(kind_driver, driver, "I" if kind_driver == "P" else "O"),
                      (kind_load, load, "O" if kind_load == "P" else "I")],
               [(f"{name}:1", cap)], [(driver, f"{name}:1", ohm), (f"{name}:1", load, ohm)])


def partition():
    return (HEADER.format(design="flat_case_part")
            + "\n" + two_pin("clk", "clk", "first:CLK")
            + "\n" + two_pin("rst_n", "rst_n", "first:RESET_B")
            + "\n" + two_pin("in", "in", "first:D")
            + "\n" + two_pin("q", "first:Q", "drive:A")
            + "\n" + two_pin("out", "drive:X", "out"))


def top(clock_far_cap=0.002, clock_far_ohm=10, link=(0.004, 20), with_link=True):
    clock = net("clk", [("P", "clk", "I"), ("I", "u_part0:clk", "I"), ("I", "u_part1:clk", "I")],
                [("clk:1", 0.002), ("clk:2", 0.002), ("clk:3", clock_far_cap)],
                [("clk", "clk:1", 10), ("clk:1", "u_part0:clk", 10), ("clk:1", "clk:2", 10),
                 ("clk:2", "clk:3", clock_far_ohm), ("clk:3", "u_part1:clk", 10)])
    reset = net("rst_n", [("P", "rst_n", "I"), ("I", "u_part0:rst_n", "I"), ("I", "u_part1:rst_n", "I")],
                [("rst_n:1", 0.004)],
                [("rst_n", "rst_n:1", 10), ("rst_n:1", "u_part0:rst_n", 10), ("rst_n:1", "u_part1:rst_n", 10)])
    text = HEADER.format(design="flat_case_top") + "\n" + clock + "\n" + reset
    text += "\n" + two_pin("in", "in", "u_part0:in")
    if with_link:
        cap, ohm = link
        text += "\n" + net("link", [("I", "u_part0:out", "O"), ("I", "u_part1:in", "I")],
                           [("link:1", cap)], [("u_part0:out", "link:1", ohm), ("link:1", "u_part1:in", 10)])
    text += "\n" + two_pin("out", "u_part1:out", "out")
    return text


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases = {
        "flat_case_part.spef": partition(),
        "flat_case_top.spef": top(),
        # a long wire between the partitions
        "flat_case_top_long_link.spef": top(link=(0.8, 2000)),
        # the clock reaches u_part1 late
        "flat_case_top_late_clock.spef": top(clock_far_cap=0.3, clock_far_ohm=3000),
        # the net between the partitions left out
        "flat_case_top_no_link.spef": top(with_link=False),
    }
    for name, text in cases.items():
        (folder / name).write_text(text)


if __name__ == "__main__":
    main()
