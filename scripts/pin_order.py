"""Pin order of a placed or routed database: every signal port with its edge, layer, position and
rank along the edge.

Usage: openroad -python -exit scripts/pin_order.py final.odb pins.txt
A port without a placed pin, a pin that touches no die edge and two pins of one layer that
overlap each fail; the table is written all the same.
"""

import sys
from pathlib import Path

import odb

if len(sys.argv) != 3 or not Path(sys.argv[1]).is_file():
    print(f"FAIL pin_order: usage pin_order.py DATABASE TABLE, database {sys.argv[1:2]} not found")
    sys.exit(1)
path = Path(sys.argv[1])
db = odb.dbDatabase.create()
try:
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
except Exception as error:
    print(f"FAIL pin_order {path}: not read ({error})")
    sys.exit(1)
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
failures = []

# pins and their edges
pins = []
supplies = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        supplies.append(bterm)
        continue
    placed = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() not in ("NONE", "UNPLACED")]
    if not placed or not placed[0].getBoxes():
        failures.append(f"unplaced {bterm.getName()}: no placed pin")
        continue
    for pin in placed:
        box = pin.getBoxes()[0]
        gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        touching = [edge for edge, gap in gaps.items() if gap <= 0]
        if not touching:
            failures.append(f"off_edge {bterm.getName()}: pin {min(gaps.values()) / micron:.3f} um inside the die")
        pins.append({"port": bterm.getName(), "direction": bterm.getIoType().lower(),
                     "edge": touching[0] if touching else "none", "layer": box.getTechLayer().getName(),
                     "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                     "x": (box.xMin() + box.xMax()) / 2, "y": (box.yMin() + box.yMax()) / 2})

# rank: south to north on the west and east edges, west to east on the south and north edges
edges = ("west", "north", "east", "south", "none")
for edge in edges:
    along = "y" if edge in ("west", "east") else "x"
    ranked = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin[along], pin["port"]))
    for order, pin in enumerate(ranked, 1):
        pin["order"] = order

# overlaps within one layer, swept along x
for layer in sorted({pin["layer"] for pin in pins}):
    active = []
    for pin in sorted((pin for pin in pins if pin["layer"] == layer), key=lambda pin: pin["box"][0]):
        left, bottom, right, top = pin["box"]
        active = [other for other in active if other["box"][2] > left]
        for other in active:
            if other["box"][1] < top and bottom < other["box"][3]:
                failures.append(f"overlap {other['port']} {pin['port']}: {layer} at "
                                f"({pin['x'] / micron:.3f}, {pin['y'] / micron:.3f}) um")
        active.append(pin)

with open(sys.argv[2], "w") as table:
    table.write(f"# {block.getName()} pin order from {path.name}, die {die.dx() / micron:.3f} x {die.dy() / micron:.3f} um; "
                "order runs south to north on west and east, west to east on south and north\n")
    table.write(f"{'port':<28} {'direction':<9} {'edge':<5} {'layer':<5} {'x_um':>9} {'y_um':>9} {'order':>5}\n")
    for pin in sorted(pins, key=lambda pin: (edges.index(pin["edge"]), pin["order"])):
        table.write(f"{pin['port']:<28} {pin['direction']:<9} {pin['edge']:<5} {pin['layer']:<5} "
                    f"{pin['x'] / micron:>9.3f} {pin['y'] / micron:>9.3f} {pin['order']:>5}\n")
    for bterm in supplies:
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        table.write(f"# supply {bterm.getName()}: {len(boxes)} pin shapes on {' '.join(layers)}, not edge pins\n")

for failure in failures:
    print(f"FAIL pin_order {failure}")
counts = ", ".join(f"{sum(pin['edge'] == edge for pin in pins)} {edge}" for edge in edges[:4])
print(f"{'FAIL' if failures or not pins else 'PASS'} pin_order {path}: {len(pins)} pins ({counts}), "
      f"{len(failures)} faults, table {sys.argv[2]}")
sys.exit(1 if failures or not pins else 0)
