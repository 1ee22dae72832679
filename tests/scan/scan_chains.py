"""Trace every scan chain of a netlist from scan_out back to scan_in and write the shift expectations.

Usage: python3 tests/scan/scan_chains.py OUT NETLIST:REPORT[:FIRST] [NETLIST:REPORT[:FIRST] ...]
The first netlist is the level simulated; a later one (zrb_slice) stands for the instances of its module.
A chain report gives the flop count of each chain, numbered from FIRST (default 0). OUT gets one line a
chain: port, flops from the report, flops traced, inversions traced. Exits 1 if a chain is broken or
its traced length differs from the report, after writing OUT.
"""

import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[().,{};=\[\]:]")


def net_name(token):
    return token.rstrip() if token.startswith("\\") else token


def expression(tokens, position):
    """A connection, as a list of bits (MSB first), and the position after it."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] != ",":
                bits.append(net_name(tokens[position]))
            position += 1
        return bits, position + 1
    if tokens[position] == ")":
        return [], position
    return [net_name(tokens[position])], position + 1


def parse(path):
    """Modules of a structural netlist: ports with widths, and instances as (cell, name, {pin: bits})."""
    modules = {}
    text = Path(path).read_text()
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule", text, re.S):
        module = {"ports": {}, "instances": [], "assigns": {}}
        modules[body.group(1)] = module
        for statement in body.group(2).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output"):
                if tokens[1] == "[":
                    high, low = int(tokens[2]), int(tokens[4])
                    for name in tokens[6:]:
                        if name != ",":
                            module["ports"][name] = (tokens[0], high, low)
                else:
                    for name in tokens[1:]:
                        if name != ",":
                            module["ports"][net_name(name)] = (tokens[0], None, None)
            elif tokens[0] == "assign":
                module["assigns"][net_name(tokens[1])] = net_name(tokens[3])
            elif tokens[0] not in ("wire", "inout") and len(tokens) > 2 and tokens[2] == "(":
                pins = {}
                position = 3
                while position < len(tokens):
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        bits, position = expression(tokens, position + 3)
                        pins[pin] = bits
                    position += 1
                module["instances"].append((tokens[0], net_name(tokens[1]), pins))
    return modules


def port_bits(module, name):
    direction, high, low = module["ports"][name]
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def pin_bit(pins, pin, index, width):
    """Bit `index` of a bus pin of `width` bits, connected MSB first."""
    bits = pins.get(pin, [])
    return bits[width - 1 - index] if len(bits) == width else None


def trace_module(modules, name, chains_below):
    """Each scan_out bit of a module traced back: (start scan_in bit or None, flops, inversions, stop)."""
    module = modules[name]
    drivers = {}

    # nets with two drivers (cell outputs and assigns), which a simulator resolves at random
    driven = {}
    for cell, instance, pins in module["instances"]:
        for pin in OUTPUTS.intersection(pins):
            for bit in pins[pin]:
                driven[bit] = driven.get(bit, 0) + 1
    for bit in module["assigns"]:
        driven[bit] = driven.get(bit, 0) + 1
    for cell, instance, pins in module["instances"]:
        if cell.startswith("SDFH"):
            drivers[pins["QN"][0]] = ("flop", instance, pins["SI"][0])
        elif re.match(r"(BUF|HB\d)", cell):
            drivers[pins["Y"][0]] = ("buffer", instance, pins["A"][0])
        elif cell.startswith("INV"):
            drivers[pins["Y"][0]] = ("inverter", instance, pins["A"][0])
        elif cell in chains_below:
            width = len(chains_below[cell])
            for chain, (start, flops, inversions, stop) in enumerate(chains_below[cell]):
                out = pin_bit(pins, "scan_out", chain, width)
                into = pin_bit(pins, "scan_in", start, width) if start is not None else None
                if out is not None:
                    drivers[out] = ("block", f"{instance}/{chain}", into, flops, inversions, stop)
        else:
            for pin, bits in pins.items():
                for bit in bits:
                    drivers.setdefault(bit, ("other", f"{instance}/{pin} ({cell})", None))

    inputs = {bit: index for index, bit in enumerate(reversed(port_bits(module, "scan_in")))}
    results = []
    for out in reversed(port_bits(module, "scan_out")):
        net, flops, inversions, stop, seen = out, 0, 0, None, set()
        while stop is None:
            if net in inputs:
                break
            if net in seen:
                stop = f"loop at {net}"
                break
            seen.add(net)
            if driven.get(net, 0) > 1:
                stop = f"net {net} has {driven[net]} drivers"
                break
            if net in module["assigns"]:
                net = module["assigns"][net]
                continue
            driver = drivers.get(net)
            if driver is None:
                stop = f"undriven net {net}"
            elif driver[0] == "flop":
                flops += 1
                inversions += 1
                net = driver[2]
            elif driver[0] == "buffer":
                net = driver[2]
            elif driver[0] == "inverter":
                inversions += 1
                net = driver[2]
            elif driver[0] == "block":
                flops += driver[3]
                inversions += driver[4]
                if driver[5] is not None or driver[2] is None:
                    stop = f"inside {driver[1]}: {driver[5]}"
                net = driver[2]
            else:
                stop = f"driven by {driver[1]}"
        results.append((inputs.get(net) if stop is None else None, flops, inversions, stop))
    return results


def report_lengths(path, first):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) .*?flops (\d+)", line)
        if match:
            lengths[int(match.group(1)) + first] = int(match.group(2))
    if not lengths:
        sys.exit(f"no chain lines in {path}")
    return lengths


def main():
    out = sys.argv[1]
    levels = []
    for argument in sys.argv[2:]:
        netlist, report, *first = argument.split(":")
        levels.append((netlist, report, int(first[0]) if first else 0))

    # lowest level first, so that each level sees the chains of the blocks it instantiates
    chains_below, reports = {}, {}
    for netlist, report, first in reversed(levels):
        modules = parse(netlist)
        top = next(name for name, module in modules.items() if "scan_out" in module["ports"]
                   and not any(cell == name for other in modules.values() for cell, _, _ in other["instances"]))
        chains_below[top] = trace_module(modules, top, chains_below)
        reports[top] = report_lengths(report, first)
        print(f"{netlist}: module {top}, {len(chains_below[top])} chains")

    # expected length: the chains of the top itself from its report, the others through the blocks
    top_lengths = reports[top]
    lower = [name for name in reports if name != top]
    failed = 0
    lines = []
    for port, (start, flops, inversions, stop) in enumerate(chains_below[top]):
        if port in top_lengths:
            expected = top_lengths[port]
        elif lower:
            per_block = len(chains_below[lower[0]])
            expected = reports[lower[0]].get(port % per_block)
        else:
            expected = None
        problem = None
        if expected is None:
            problem = "no report line"
        elif stop is not None:
            problem = f"broken: {stop}"
        elif start != port:
            problem = f"starts at scan_in[{start}]"
        elif flops != expected:
            problem = f"traced {flops} flops, report {expected}"
        if problem:
            failed += 1
            print(f"FAIL chain {port}: {problem}")
        # a broken chain keeps its report length and one inversion a flop, so the simulation still
        # runs and shows what the break does
        if stop is not None:
            inversions = expected or 0
        lines.append(f"{port} {expected or 0} {flops} {inversions}")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"chain trace: {len(lines) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
