"""Vt mix of a routed database or its GDS: instances counted by threshold voltage.

Usage: openroad -python -exit scripts/check_vt_mix.py final.odb
       $PYTHON_EXE scripts/check_vt_mix.py final.gds
Any SLVT cell fails, and so does a file in which no standard cell is found.
"""

import re
import sys
from collections import Counter
from pathlib import Path

flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def flavour(name):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
    return flavours[match.group(1)] if match else "other"


def database_masters(path):
    """Instance count of each master, and the libraries read."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError("no block")
    masters = Counter(inst.getMaster().getName() for inst in chip.getBlock().getInsts())
    return masters, [lib.getName() for lib in db.getLibs()]


def layout_masters(path):
    """Reference count of each cell name under the top cells of a GDS."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    masters = Counter()
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            name = layout.cell(instance.cell_index).name
            if not re.match(r"(?i)via", name):
                masters[name] += instance.size()
    return masters, [cell.name for cell in layout.top_cells()]


path = Path(sys.argv[1]) if len(sys.argv) > 1 else None
if path is None or not path.is_file():
    print(f"FAIL vt_mix: no file {path}")
    sys.exit(1)
try:
    masters, containers = (layout_masters if path.suffix == ".gds" else database_masters)(path)
except Exception as error:
    print(f"FAIL vt_mix {path}: not read ({error})")
    sys.exit(1)

counts = Counter()
for name, count in masters.items():
    counts[flavour(name)] += count
slvt = sorted(name for name in masters if flavour(name) == "SLVT")
slvt_libraries = [name for name in containers if re.search(r"_SL_|SLVT", name)]
cells = counts["RVT"] + counts["LVT"] + counts["SLVT"]
passed = cells > 0 and not slvt and not slvt_libraries
unit = "references" if path.suffix == ".gds" else "instances"
print(f"{'PASS' if passed else 'FAIL'} vt_mix {path}: {counts['RVT']} RVT, {counts['LVT']} LVT, {counts['SLVT']} SLVT, "
      f"{counts['other']} other {unit}; {len(slvt)} SLVT cells" + (f" ({', '.join(slvt[:5])})" if slvt else "")
      + (f", SLVT libraries {', '.join(slvt_libraries)}" if slvt_libraries else ""))
others = sorted(name for name in masters if flavour(name) == "other")
print(f"note vt_mix {path}: other cells {', '.join(others[:12])}" + (" ..." if len(others) > 12 else ""))
sys.exit(0 if passed else 1)
