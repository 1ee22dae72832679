"""Partition starting utilization on the floorplan database.

Usage: openroad -python -exit scripts/check_utilization.py DATABASE
Utilization is the standard-cell area (scan flops included, tap cells left out) over the core
area less the macro footprints. The specification asks for 52%. A tolerance of one point is
allowed because the floorplan rounds the core to whole rows and sites and places tap cells
(about 0.7 point on the slice), neither of which is a sizing decision.
"""

import sys
from pathlib import Path

import odb

target, tolerance = 52.0, 1.0

database = sys.argv[1] if len(sys.argv) > 1 else ""
if not Path(database).is_file():
    print(f"FAIL utilization: no database {database}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    print(f"FAIL utilization: {database} holds no block")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()


def area(width, height):
    return width / dbu * height / dbu


core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()
         and not inst.getMaster().getName().startswith("TAPCELL")]
taps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL")]

core_area = area(core.dx(), core.dy())


def inside_core(box):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return area(max(width, 0), max(height, 0))


macro_area = sum(inside_core(inst.getBBox()) for inst in macros)
cell_area = sum(area(inst.getMaster().getWidth(), inst.getMaster().getHeight()) for inst in cells)
tap_area = sum(area(inst.getMaster().getWidth(), inst.getMaster().getHeight()) for inst in taps)
free = core_area - macro_area

if not cells or free <= 0:
    print(f"FAIL utilization: {len(cells)} standard cells, {free:.1f} um2 of core left beside {len(macros)} macros")
    sys.exit(1)

utilization = 100 * cell_area / free
passed = abs(utilization - target) <= tolerance
print(f"{'PASS' if passed else 'FAIL'} utilization: {utilization:.1f}% "
      f"({cell_area:.0f} um2 in {len(cells)} cells over {core_area:.0f} um2 core less {macro_area:.0f} um2 "
      f"in {len(macros)} macros), target {target:.0f}% within {tolerance:.0f} point")
print(f"note taps: {len(taps)} tap cells, {tap_area:.0f} um2 ({100 * (cell_area + tap_area) / free:.1f}% with them)")
sys.exit(0 if passed else 1)
