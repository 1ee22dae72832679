import sys

import klayout.db as db

path, top_name, allowed = sys.argv[1], sys.argv[2], sys.argv[3:]
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{path}: no cell {top_name}")

# the top cell's own wiring: pins on M4 to M7, and vias V1 to V6, which the DEF reader
# places as VIA_* cells or as shapes of the top cell
def count(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return 0 if index is None else top.shapes(index).size()

def placed_vias(layer):
    index = layout.find_layer(layer, 0)
    if index is None:
        return 0
    total = top.shapes(index).size()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA") and not cell.shapes(index).is_empty():
            total += instance.size()
    return total

vias = {name: placed_vias(number) for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65))}
pins = {name: count(number, 251) for name, number in (("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70))}
print("vias", vias)
print("pins", pins)

failures = []
if sum(vias.values()) == 0:
    failures.append("no vias in the top cell")
if sum(pins.values()) == 0:
    failures.append("no pins in the top cell")
if vias["V6"]:
    failures.append("V6 shapes: wiring above M6")

# every child cell has a layout, except the macros that ship none
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
slvt = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name.endswith("_SL")})
print("cells without layout", empty)
failures += [f"{name} has no layout" for name in empty if not any(name.startswith(prefix) for prefix in allowed)]
failures += [f"{name} is an SLVT cell" for name in slvt]
print("child cells", len(list(top.each_child_cell())))
for failure in failures:
    print("FAIL", failure)
sys.exit(1 if failures else 0)
