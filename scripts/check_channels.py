"""Plain channel widths around the partitions of the top's placed or routed database.

Usage: openroad -python -exit scripts/check_channels.py DATABASE
Every channel between neighbouring partitions of a row is at most 12 um wide. Strips between a
partition and the die edge hold ports and edge logic, so they are reported as notes and not
judged. The spine between the rows holds the top's logic and is left to scripts/check_floorplan.py.
"""

import re
import sys
from pathlib import Path

import odb

limit = 12.0

database = sys.argv[1] if len(sys.argv) > 1 else ""
if not Path(database).is_file():
    print(f"FAIL channels: no database {database}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    print(f"FAIL channels: {database} holds no block")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def cells_within(x_low, y_low, x_high, y_high):
    """Standard cells other than taps and fill that lie wholly inside the box."""
    found = 0
    for inst in block.getInsts():
        if not inst.getMaster().isCore() or re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName()):
            continue
        box = inst.getBBox()
        found += x_low <= box.xMin() and box.xMax() <= x_high and y_low <= box.yMin() and box.yMax() <= y_high
    return found


def gap(name, x_low, y_low, x_high, y_high, across, judged=True):
    width = (across[1] - across[0]) / dbu
    cells = cells_within(x_low, y_low, x_high, y_high) if width > 0 else 0
    if judged:
        check(name, 0 < width <= limit, f"{width:.3f} um (at most {limit:.0f}), {cells} logic cells in it")
    else:
        print(f"note {name}: {width:.3f} um, {cells} logic cells in it")


slices = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "zrb_slice":
        slices[int(re.search(r"\d+", inst.getName()).group())] = inst.getBBox()
check("partitions", sorted(slices) == list(range(8)), f"{len(slices)} zrb_slice instances in {database}")
if sorted(slices) != list(range(8)):
    sys.exit(1)

# rows of four, west to east
for row, outer in ((range(4), "north"), (range(4, 8), "south")):
    order = sorted(row, key=lambda index: slices[index].xMin())
    for left, right in zip(order, order[1:]):
        a, b = slices[left], slices[right]
        low, high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
        if high <= low:
            check(f"channel u_slice{left}-u_slice{right}", False, "the partitions do not face each other")
            continue
        gap(f"channel u_slice{left}-u_slice{right}", a.xMax(), low, b.xMin(), high, (a.xMax(), b.xMin()))

    # strips to the die edge
    west, east = slices[order[0]], slices[order[-1]]
    gap(f"edge west of u_slice{order[0]}", die.xMin(), west.yMin(), west.xMin(), west.yMax(), (die.xMin(), west.xMin()), False)
    gap(f"edge east of u_slice{order[-1]}", east.xMax(), east.yMin(), die.xMax(), east.yMax(), (east.xMax(), die.xMax()), False)
    for index in order:
        box = slices[index]
        if outer == "north":
            gap(f"edge north of u_slice{index}", box.xMin(), box.yMax(), box.xMax(), die.yMax(), (box.yMax(), die.yMax()), False)
        else:
            gap(f"edge south of u_slice{index}", box.xMin(), die.yMin(), box.xMax(), box.yMin(), (die.yMin(), box.yMin()), False)

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if all(results) else 1)
