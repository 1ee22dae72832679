import json
import math
import re
import sys

import odb
from openroad import Design, Tech

netlist, target, summary = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/top/setup.tcl")
design.evalTclString("read_top_lef")
design.evalTclString("read_top_liberty")
design.evalTclString(f"read_verilog {netlist}")
design.evalTclString("link_design zrb_top")
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


ROW_HEIGHT = 0.270
CHANNEL = 9.0
SPINE = 70.0
EDGE_Y = 4.05
HALO = 1.08
EDGE_X_MIN = 4.0
CORE_X = 0.216

# outline: two rows of four partitions either side of the spine, 2:1
master = db.findMaster("zrb_slice")
slice_width = master.getWidth() / dbu
slice_height = master.getHeight() / dbu
die_height = math.ceil((2 * slice_height + SPINE + 2 * EDGE_Y) / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
die_width = 2 * die_height
edge_x = (die_width - 4 * slice_width - 3 * CHANNEL) / 2
spine = die_height - 2 * slice_height - 2 * EDGE_Y
if edge_x < EDGE_X_MIN or not 65 <= spine <= 75:
    sys.exit(f"floorplan: slice {slice_width} x {slice_height} leaves edge {edge_x:.2f} um and spine {spine:.2f} um")

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{CORE_X} {ROW_HEIGHT} {die_width - CORE_X:.3f} {die_height - ROW_HEIGHT:.3f}}}")
design.evalTclString("source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")

# partitions 0 to 3 north, 4 to 7 south mirrored, west to east
south_y = EDGE_Y
north_y = EDGE_Y + slice_height + spine
columns = [edge_x + column * (slice_width + CHANNEL) for column in range(4)]
for index in range(8):
    x = columns[index % 4]
    y, orientation = (north_y, "R0") if index < 4 else (south_y, "MX")
    design.evalTclString(f"place_macro -macro_name u_slice{index} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")

design.evalTclString(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")

# The M5 straps end on the outer rail of the rows along the core's north and south edges and of
# the spine's rows along the partitions' halos, so that rail gets no via (T21: VSS 22.2 mV at the
# core's edges, VDD 16.0 mV at root gate 0 on the spine's edge). Those rows are removed, and the
# rows beside them draw from rails that the straps reach. A placement blockage would leave the
# tap cells in them, which legal placement then rejects (T23).
core = block.getCoreArea()
edges = {core.yMin(), to_dbu(south_y + slice_height + HALO)}
tops = {core.yMax(), to_dbu(north_y - HALO)}
removed = 0
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMin() in edges or box.yMax() in tops:
        odb.dbRow_destroy(row)
        removed += 1
print(f"floorplan: {removed} edge rows removed")

# pins
edge_layers = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
PIN_DEPTH = 0.2
PIN_PITCH = 0.096


def track_grid(layer_name, vertical):
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer_name))
    origin, count, step = (grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0))
    return origin / dbu, step / dbu


def slots(layer_name, vertical, low, high):
    origin, step = track_grid(layer_name, vertical)
    stride = max(1, round(PIN_PITCH / step))
    first = math.ceil((low - origin) / step)
    return [origin + index * step for index in range(first, int((high - origin) / step) + 1, stride)]


def place(bterm, edge, position):
    layer = tech.getDB().getTech().findLayer(edge_layers[edge])
    half = layer.getWidth() / dbu / 2
    if edge in ("north", "south"):
        y0 = die_height - PIN_DEPTH if edge == "north" else 0.0
        box = (position - half, y0, position + half, y0 + PIN_DEPTH)
    else:
        x0 = die_width - PIN_DEPTH if edge == "east" else 0.0
        box = (x0, position - half, x0 + PIN_DEPTH, position + half)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *map(to_dbu, box))
    pin.setPlacementStatus("FIRM")


def nearest_free(wanted, free):
    """Assign pins, in order of wanted position, to distinct slots without crossing."""
    order = sorted(wanted, key=lambda item: (item[1], natural(item[0].getName())))
    chosen = []
    start = 0
    for count, (bterm, position) in enumerate(order):
        left = len(order) - count
        index = min(range(start, len(free) - left + 1), key=lambda slot: abs(free[slot] - position))
        chosen.append((bterm, free[index]))
        start = index + 1
    return chosen


def in_order(bterms, free):
    """Pins in name order, centred on the slots."""
    offset = (len(free) - len(bterms)) // 2
    if offset < 0:
        sys.exit(f"floorplan: {len(bterms)} pins for {len(free)} slots")
    return list(zip(bterms, free[offset:]))


bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
placed = {}

# rasterizer ports and each slice's chains over their partition
for index in range(8):
    inst = block.findInst(f"u_slice{index}")
    box = inst.getBBox()
    edge = "north" if index < 4 else "south"
    wanted = []
    for name, bterm in bterms.items():
        partner = None
        if name.startswith(f"rz{index}_"):
            partner = "rz_" + name[len(f"rz{index}_"):]
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        if match and int(match.group(2)) // 24 == index:
            partner = f"scan_{match.group(1)}[{int(match.group(2)) % 24}]"
        if partner is None:
            continue
        iterm = inst.findITerm(partner)
        wanted.append((bterm, iterm.getBBox().xCenter() / dbu))
    free = slots(edge_layers[edge], True, box.xMin() / dbu + 1.0, box.xMax() / dbu - 1.0)
    for bterm, position in nearest_free(wanted, free):
        place(bterm, edge, position)
        placed[bterm.getName()] = edge

# main clock and reset at the middle of the north edge, over the channel between partitions 1 and 2
channel_centre = columns[2] - CHANNEL / 2
free = slots("M5", True, channel_centre - 1.0, channel_centre + 1.0)
for bterm, position in in_order([bterms["clk_rb"], bterms["rst_rb_n"]], free):
    place(bterm, "north", position)
    placed[bterm.getName()] = "north"

# shader ports on the west edge of the spine, port 0 north of port 1
spine_low = south_y + slice_height
spine_high = north_y
west = [bterms[name] for name in sorted(bterms, key=natural) if re.match(r"sh1_", name)]
west += [bterms[name] for name in sorted(bterms, key=natural) if re.match(r"sh0_", name)]
for bterm, position in in_order(west, slots("M4", False, spine_low, spine_high)):
    place(bterm, "west", position)
    placed[bterm.getName()] = "west"

# memory side, AHB-Lite, register clock and reset, test controls and the top's chains on the east edge, south to north
east_groups = [
    lambda name: re.fullmatch(r"scan_(in|out)\[(\d+)\]", name) and int(re.search(r"\d+", name).group()) >= 192,
    lambda name: name in ("scan_en", "test_mode"),
    lambda name: name.startswith("mem_evict_"),
    lambda name: name.startswith("mem_fill_") and not name.startswith("mem_fill_req_"),
    lambda name: name.startswith("mem_fill_req_"),
    lambda name: name.startswith("ahb_"),
    lambda name: name in ("clk_fab", "rst_fab_n"),
]
east = []
for group in east_groups:
    east += [bterms[name] for name in sorted(bterms, key=natural) if name not in placed and group(name)]
centre = (spine_low + spine_high) / 2
for bterm, position in in_order(east, slots("M4", False, centre - 40.0, centre + 40.0)):
    place(bterm, "east", position)
    placed[bterm.getName()] = "east"

missing = sorted(set(bterms) - set(placed), key=natural)
if missing:
    sys.exit(f"floorplan: no side for {len(missing)} pins, e.g. {missing[:5]}")

design.evalTclString(
    "tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R"
    f" -halo_width_x {HALO} -halo_width_y {HALO}")

with open(summary, "w") as handle:
    json.dump({
        "die_width_um": die_width, "die_height_um": die_height, "die_area_um2": die_width * die_height,
        "slice_width_um": slice_width, "slice_height_um": slice_height,
        "channel_um": CHANNEL, "edge_x_um": edge_x, "edge_y_um": EDGE_Y, "spine_um": spine, "halo_um": HALO,
    }, handle, indent=1)
design.evalTclString(f"save_stage {target}")
