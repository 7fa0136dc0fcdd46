#!/usr/bin/env python3
"""Check that no flop whose output crosses between two units is cleared asynchronously.

An asynchronous clear that lands near the capturing edge of the other side can
leave a word half cleared there, so every such flop must have its RESET_B tied
high and be cleared through its D input instead.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
TIE_HIGH = re.compile(r"sg13g2_tiehi")
FLOP = re.compile(r"sg13g2_s?df")


def fail(message):
    print(f"check_crossing_resets: FAIL {message}")
    sys.exit(1)


def bits(text, ranges=None):
    """Net names of one connection, bit by bit, msb first."""
    text = text.strip()
    if text.startswith("{"):
        return [name for part in split_top(text[1:-1]) for name in bits(part, ranges)]
    name = normal(text)
    sliced = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if sliced:
        high, low = int(sliced[2]), int(sliced[3])
        step = -1 if high >= low else 1
        return [f"{sliced[1]}[{index}]" for index in range(high, low + step, step)]
    if ranges and name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def normal(name):
    """One spelling for a net: no escape, no space before a bit select."""
    return re.sub(r"\\(\S+)\s*(\[\d+\])?", lambda match: match[1] + (match[2] or ""), name).replace(" ", "")


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char in "{("
        depth -= char in "})"
        current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


def parse(path):
    """{module: {"ports": {name: direction}, "cells": [(type, name, {pin: net})], "assigns": {target: source}}}"""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match[1].lstrip("\\"), match[3]
        module = {"ports": {}, "cells": [], "assigns": {}}
        module["ranges"] = {}
        for direction, width, names in re.findall(r"\b(input|output|inout|wire)\s+(\[[^\]]*\])?\s*([^;]+);", body):
            for port in names.split(","):
                port = normal(port.strip())
                if direction != "wire":
                    module["ports"][port] = direction
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    module["ranges"][port] = (high, low)
        for target, source in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?);", body, re.S):
            for one, two in zip(bits(target), bits(source)):
                module["assigns"][one] = two
        for cell, instance, pins in re.findall(r"^\s*(\\?[\w$.]+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S | re.M):
            if cell in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                connections[pin] = net.strip()
            module["cells"].append((cell.lstrip("\\"), instance, connections))
        modules[name] = module
    return modules


def drivers(module):
    """{net: (cell type, instance, connections)} for every driven net."""
    found = {}
    for cell in module["cells"]:
        for pin, net in cell[2].items():
            if pin in OUTPUT_PINS:
                for bit in bits(net):
                    found[bit] = cell
    return found


def source_flops(module, start, driven, leaf):
    """Flops whose outputs reach the net start through combinational cells."""
    flops, seen, pending = {}, set(), [start]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in module["assigns"]:
            pending.append(module["assigns"][net])
            continue
        if net not in driven:
            continue
        cell_type, instance, connections = driven[net]
        if not leaf(cell_type):
            fail(f"{start} is driven through instance {instance} of {cell_type}, which this check does not descend into")
        if FLOP.match(cell_type):
            flops[instance] = connections
            continue
        for pin, other in connections.items():
            if pin not in OUTPUT_PINS:
                pending.extend(bits(other))
    return flops


def is_tied_high(module, net, driven):
    for _ in range(8):
        if re.fullmatch(r"1'h1|1'b1", net):
            return True
        if net in module["assigns"]:
            net = module["assigns"][net]
            continue
        cell = driven.get(net)
        return bool(cell and TIE_HIGH.match(cell[0]))
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mps_top")
    parser.add_argument("--between", nargs=2, default=["u_axil", "u_regs"], metavar="INSTANCE")
    arguments = parser.parse_args()

    modules = parse(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    top = modules[arguments.top]
    instances = {cell[1].lstrip("\\"): cell for cell in top["cells"]}
    for name in arguments.between:
        if name not in instances:
            fail(f"no instance {name} in {arguments.top}")

    def leaf(cell_type):
        return cell_type not in modules

    checked = 0
    counts = []
    for source, sink in (arguments.between, arguments.between[::-1]):
        source_type, _, source_pins = instances[source]
        sink_type, _, sink_pins = instances[sink]
        source_module, sink_module = modules[source_type.lstrip("\\")], modules[sink_type.lstrip("\\")]
        sink_nets = {bit for pin, net in sink_pins.items()
                     if sink_module["ports"].get(pin) == "input" for bit in bits(net, top["ranges"])}
        driven = drivers(source_module)
        for port, net in source_pins.items():
            if source_module["ports"].get(port) != "output":
                continue
            outer = bits(net, top["ranges"])
            if not sink_nets.intersection(outer):
                continue
            if port in source_module["ranges"]:
                high, low = source_module["ranges"][port]
                step = -1 if high >= low else 1
                inner = [f"{port}[{index}]" for index in range(high, low + step, step)]
            else:
                inner = [port]
            if len(inner) != len(outer):
                fail(f"{source}.{port} has {len(inner)} bits inside and {len(outer)} connected")
            for outer_bit, inner_bit in zip(outer, inner):
                if outer_bit not in sink_nets:
                    continue
                flops = source_flops(source_module, inner_bit, driven, leaf)
                if not flops:
                    fail(f"{source}.{inner_bit} reaches {sink} from no flop of {source}")
                for flop, connections in flops.items():
                    checked += 1
                    counts.append(source)
                    reset = connections.get("RESET_B")
                    if reset is not None and not is_tied_high(source_module, reset, driven):
                        fail(f"{source}/{flop} drives {sink} through {inner_bit} and is cleared asynchronously by {reset}")
    if checked == 0:
        fail(f"no flop of {arguments.between[0]} or {arguments.between[1]} feeds the other")
    first, second = arguments.between
    print(f"check_crossing_resets: PASS, {counts.count(first)} paths from {first} to {second} and "
          f"{counts.count(second)} from {second} to {first}, none from a flop cleared asynchronously")


if __name__ == "__main__":
    main()
