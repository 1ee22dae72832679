#!/usr/bin/env python3
import argparse
import json
import re
from collections import Counter

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+|\\\S+\s)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
VT = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--json")
    args = parser.parse_args()

    text = open(args.netlist).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("wire", "input", "output", "assign", "inout", "module", "endmodule"):
            continue
        instances.append((master, name.strip(), dict(CONNECTION.findall(pins))))

    areas = lef_areas(args.lef)
    macros = [m for m, n, p in instances if not m.endswith(tuple(VT))]
    cells = [(m, n, p) for m, n, p in instances if m.endswith(tuple(VT))]
    flops = [(m, n, p) for m, n, p in cells if m.startswith(("DFF", "SDF", "ASYNC_DFF"))]
    gates = [(m, n, p) for m, n, p in cells if m.startswith("ICG")]
    gated_clocks = {p.get("GCLK") for m, n, p in gates}
    gated = [f for f in flops if f[2].get("CLK") in gated_clocks]
    by_vt = Counter(next(v for s, v in VT.items() if m.endswith(s)) for m, n, p in cells)
    by_master = Counter(m for m, n, p in instances)

    report = {
        "cells": len(cells),
        "flops": len(flops),
        "clock_gates": len(gates),
        "gated_flops": len(gated),
        "gated_flops_pct": round(100.0 * len(gated) / max(len(flops), 1), 1),
        "macros": len(macros),
        "cells_by_vt": dict(sorted(by_vt.items())),
        "cell_area_um2": round(sum(areas.get(m, 0.0) for m, n, p in cells), 1),
        "flop_area_um2": round(sum(areas.get(m, 0.0) for m, n, p in flops), 1),
        "macro_area_um2": round(sum(areas.get(m, 0.0) for m in macros), 1),
        "masters": dict(by_master.most_common()),
    }
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=2)
    width = max(len(k) for k in report)
    for key, value in report.items():
        if key != "masters":
            print(f"{key:<{width}}  {value}")
    print()
    for master, count in by_master.most_common():
        print(f"{master:<{width + 16}}  {count}")


if __name__ == "__main__":
    main()
