"""SAIF for one window from the pin counts of two runs that stop at its two ends.

Usage: python3 tests/power/activity_saif.py START.txt END.txt FROM_NS TO_NS OUT.saif
Each input has a line "INSTANCE PIN TOGGLES HIGH_PS" for every counted pin, with INSTANCE as %m
prints it (power_tb.bench.dut.u_slice3.NAME, or power_tb.bench.dut.NAME for the top's cells).
"""

import re
import sys
from pathlib import Path

start_file, end_file, from_ns, to_ns, out_file = sys.argv[1:]
PREFIX = "power_tb.bench.dut."
duration = round((float(to_ns) - float(from_ns)) * 1000)
if duration <= 0:
    sys.exit("the window is empty")


def counts(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.rsplit(" ", 3)
        if len(fields) != 4 or not fields[0].startswith(PREFIX):
            sys.exit(f"{path}:{number}: unparsed line {line!r}")
        table[(fields[0][len(PREFIX):], fields[1])] = (int(fields[2]), int(fields[3]))
    if not table:
        sys.exit(f"{path}: no counts")
    return table


start = counts(start_file)
end = counts(end_file)
if start.keys() != end.keys():
    sys.exit("the two runs counted different pins")

# nested as the netlists are: the top's own cells, and the cells of each slice instance
tree = {}
for (instance, pin), (toggles, high) in end.items():
    toggles -= start[(instance, pin)][0]
    high -= start[(instance, pin)][1]
    if toggles < 0 or not 0 <= high <= duration + 1:
        sys.exit(f"{instance}/{pin}: counts of {toggles} toggles and {high} ps high do not fit the window")
    high = min(high, duration)
    match = re.match(r"(u_slice\d+)\.(.+)$", instance)
    block, cell = (match.group(1), match.group(2)) if match else ("", instance)
    tree.setdefault(block, {}).setdefault(cell, []).append((pin, toggles, high))


def instance_lines(cells, indent):
    for cell in sorted(cells):
        yield f"{indent}(INSTANCE {cell}"
        yield f"{indent} (NET"
        for pin, toggles, high in cells[cell]:
            yield f"{indent}  ({pin} (T0 {duration - high}) (T1 {high}) (TC {toggles}))"
        yield f"{indent} )"
        yield f"{indent})"


lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
         f"(DURATION {duration})", "(INSTANCE power_tb", " (INSTANCE bench", "  (INSTANCE dut"]
lines += instance_lines(tree.get("", {}), "   ")
for block in sorted(name for name in tree if name):
    lines.append(f"   (INSTANCE {block}")
    lines += instance_lines(tree[block], "    ")
    lines.append("   )")
lines += ["  )", " )", ")", ")"]
Path(out_file).write_text("\n".join(lines) + "\n")
print(f"activity: {len(end)} pins over {duration} ps, {len(tree) - 1} blocks, written to {out_file}")
