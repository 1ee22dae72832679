"""Vt mix of a routed database or its GDS: instances counted by threshold voltage.

Usage: openroad -python -exit scripts/check_vt_mix.py final.odb
       $PYTHON_EXE scripts/check_vt_mix.py final.gds
Any SLVT cell fails, and so does a file in which no standard cell is found.
A table of counts and cell areas by threshold voltage follows the verdict, one block of rows for
each cell that places standard cells (the database's block, or each level's cell in a GDS).
"""

import os
import re
import sys
from collections import Counter
from pathlib import Path

flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def flavour(name):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
    return flavours[match.group(1)] if match else "other"


def database_masters(path):
    """Instance count of each master under the block, the libraries read, and master areas."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError("no block")
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    masters = Counter()
    areas = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        masters[(block.getName(), master.getName())] += 1
        areas[master.getName()] = master.getWidth() * master.getHeight() / micron**2
    return masters, [lib.getName() for lib in db.getLibs()], areas


def kit_areas():
    """Footprint of each kit cell from its LEF, since a cell's GDS extent is not its footprint."""
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    areas = {}
    for vt in ("R", "L", "SL"):
        text = (lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef").read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def layout_masters(path):
    """Reference count of each cell name in each cell of a GDS, and the top cells."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    masters = Counter()
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            if not re.match(r"(?i)via", name):
                masters[(cell.name, name)] += instance.size()
    return masters, [cell.name for cell in layout.top_cells()], kit_areas()


path = Path(sys.argv[1]) if len(sys.argv) > 1 else None
if path is None or not path.is_file():
    print(f"FAIL vt_mix: no file {path}")
    sys.exit(1)
try:
    placed, containers, areas = (layout_masters if path.suffix == ".gds" else database_masters)(path)
except Exception as error:
    print(f"FAIL vt_mix {path}: not read ({error})")
    sys.exit(1)

masters = Counter()
for (holder, name), count in placed.items():
    masters[name] += count
counts = Counter()
for name, count in masters.items():
    counts[flavour(name)] += count
slvt = sorted(name for name in masters if flavour(name) == "SLVT")
slvt_libraries = [name for name in containers if re.search(r"_SL_|SLVT", name)]
cells = counts["RVT"] + counts["LVT"] + counts["SLVT"]
unsized = sorted(name for name in masters if flavour(name) != "other" and name not in areas)
passed = cells > 0 and not slvt and not slvt_libraries and not unsized
unit = "references" if path.suffix == ".gds" else "instances"
print(f"{'PASS' if passed else 'FAIL'} vt_mix {path}: {counts['RVT']} RVT, {counts['LVT']} LVT, {counts['SLVT']} SLVT, "
      f"{counts['other']} other {unit}; {len(slvt)} SLVT cells" + (f" ({', '.join(slvt[:5])})" if slvt else "")
      + (f", SLVT libraries {', '.join(slvt_libraries)}" if slvt_libraries else "")
      + (f", no footprint for {', '.join(unsized[:5])}" if unsized else ""))
others = sorted(name for name in masters if flavour(name) == "other")
print(f"note vt_mix {path}: other cells {', '.join(others[:12])}" + (" ..." if len(others) > 12 else ""))

# table by containing cell; area shares are of the RVT, LVT and SLVT area
rows = Counter()
row_areas = Counter()
for (holder, name), count in placed.items():
    kind = "physical" if re.match(r"(TAPCELL|FILLER|DECAP)", name) else "logic"
    for key in ((holder, flavour(name), "all"), (holder, flavour(name), kind)):
        rows[key] += count
        row_areas[key] += count * areas.get(name, 0.0)
holders = sorted({holder for holder, vt, kind in rows if vt != "other"})
print()
print(f"{'cell':<12} {'vt':<6} {unit:>11} {'area_um2':>12} {'area_share':>10} {'fill_tap_decap':>14} {'its_area_um2':>12}")
for holder in holders:
    total = sum(row_areas[(holder, vt, "all")] for vt in ("RVT", "LVT", "SLVT"))
    for vt in ("RVT", "LVT", "SLVT", "other"):
        area = row_areas[(holder, vt, "all")]
        share = f"{100 * area / total:.1f}%" if vt != "other" and total else "-"
        shown = f"{area:.2f}" if vt != "other" or path.suffix != ".gds" else "-"
        print(f"{holder:<12} {vt:<6} {rows[(holder, vt, 'all')]:>11} {shown:>12} {share:>10} "
              f"{rows[(holder, vt, 'physical')]:>14} {row_areas[(holder, vt, 'physical')]:>12.2f}")
sys.exit(0 if passed else 1)
