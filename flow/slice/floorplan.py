import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

source, target, reports = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(microns, grid):
    return math.floor(microns / grid + 1e-9) * grid


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def area(master):
    return master.getWidth() * master.getHeight() / dbu**2


SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# outline from the synthesized area
UTILIZATION = 0.52
SPINE_HEIGHT = 70.0
PARTITION_CHANNEL = 10.0
cell_area = sum(area(i.getMaster()) for i in block.getInsts() if i.getMaster().isCore())
macro_area = sum(area(i.getMaster()) for i in block.getInsts() if i.getMaster().isBlock())
core_area = macro_area + cell_area / UTILIZATION

# four partitions and five channels across a 2:1 die, two rows and the spine down it
width_excess = (2 * SPINE_HEIGHT - 5 * PARTITION_CHANNEL) / 4
core_height = (-width_excess + math.sqrt(width_excess**2 + 4 * core_area)) / 2
core_height = snap(core_height, ROW_HEIGHT)
core_width = snap(core_area / core_height, SITE_WIDTH)

# a frozen outline overrides the derived one
if os.environ.get("CORE_SIZE"):
    core_width, core_height = (float(v) for v in os.environ["CORE_SIZE"].split())
    core_width, core_height = snap(core_width, SITE_WIDTH), snap(core_height, ROW_HEIGHT)

MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = 4 * ROW_HEIGHT
die_width = core_width + 2 * MARGIN_X
die_height = core_height + 2 * MARGIN_Y
core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")
design.evalTclString("source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")

# macros by master, in name order (bank 0 to 3, counter macro 0 and 1)
def macros(master):
    found = [i for i in block.getInsts() if i.getMaster().getName() == master]
    return sorted(found, key=lambda i: natural(i.getName()))


depth = macros("fakeram_256x128")
stencil = macros("fakeram7_256x32")
counter = macros("fakeregfile_128x64")
assert len(depth) == 4 and len(stencil) == 4 and len(counter) == 2, "slice needs 4 + 4 + 2 macros"

depth_width = depth[0].getMaster().getWidth() / dbu
depth_height = depth[0].getMaster().getHeight() / dbu
narrow_width = stencil[0].getMaster().getWidth() / dbu
stencil_height = stencil[0].getMaster().getHeight() / dbu
counter_height = counter[0].getMaster().getHeight() / dbu
HALO = 1.0

# each bank's channel lies between its depth macro and a column holding its stencil macro,
# pins face the channel; counter macros sit under stencil macros 0 and 2
channel = snap((core_width - 4 * depth_width - 4 * narrow_width) / 4, SITE_WIDTH)
band_height = core_height - depth_height - HALO
assert channel > 2 * HALO + 4.0, f"bank channel {channel:.2f} um too narrow"
assert band_height > 10.0, f"shared band {band_height:.2f} um too low"

top = core[3]
placements = []


# macro pins lie 12 nm above a multiple of the M4 pitch in the macro, as do the M4 tracks in the
# core: a macro whose origin is off that 48 nm grid has no track through its pins' centres (DRT-0255)
MACRO_GRID = 48


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y) - to_dbu(y) % MACRO_GRID)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    placements.append({
        "name": inst.getName(), "master": inst.getMaster().getName(), "orient": orient,
        "origin_um": [box.xMin() / dbu, box.yMin() / dbu],
        "size_um": [box.getDX() / dbu, box.getDY() / dbu],
        "pins": "east" if orient in ("MY", "R180") else "west",
        "halo_um": HALO})


x = core[0]
for pair in (0, 2):
    place(depth[pair], x, top - depth_height, "MY")
    x += depth_width + channel
    place(stencil[pair], x, top - stencil_height, "R0")
    place(counter[pair // 2], x, stencil[pair].getBBox().yMin() / dbu - counter_height, "R0")
    x += narrow_width
    place(stencil[pair + 1], x, top - stencil_height, "MY")
    x += narrow_width + channel
    if pair == 2:
        x = core[2] - depth_width
    place(depth[pair + 1], x, top - depth_height, "R0")
    x += depth_width

# overlaps and grid
boxes = [(p["name"], block.findInst(p["name"]).getBBox()) for p in placements]
for index, (name, box) in enumerate(boxes):
    assert box.xMin() >= to_dbu(core[0]) and box.xMax() <= to_dbu(core[2]), f"{name} outside the core"
    for other, other_box in boxes[index + 1:]:
        apart = (box.xMax() <= other_box.xMin() or other_box.xMax() <= box.xMin()
                 or box.yMax() <= other_box.yMin() or other_box.yMax() <= box.yMin())
        assert apart, f"{name} overlaps {other}"

# rows around the macros, taps
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R"
    f" -halo_width_x {HALO} -halo_width_y {HALO}")

# pins
M5 = block.getTech().findLayer("M5")
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_WIDTH = 0.024
PIN_LENGTH = 0.288
CORNER = 2.0


def bus(pattern):
    found = [t for t in block.getBTerms() if re.fullmatch(pattern, t.getName())]
    return sorted(found, key=lambda t: natural(t.getName()))


def place_pins(terms, x_low, x_high, edge):
    first = math.ceil((x_low - TRACK_OFFSET) / TRACK_PITCH)
    last = math.floor((x_high - TRACK_OFFSET) / TRACK_PITCH)
    step = (last - first) / max(len(terms) - 1, 1) if len(terms) > 1 else 0
    assert len(terms) <= 1 or step >= 2, f"{len(terms)} pins do not fit {x_low:.1f} to {x_high:.1f} um"
    for index, term in enumerate(terms):
        track = first + (round(index * step) if len(terms) > 1 else (last - first) // 2)
        center = TRACK_OFFSET + track * TRACK_PITCH
        for pin in list(term.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(term)
        y_low, y_high = (die_height - PIN_LENGTH, die_height) if edge == "north" else (0.0, PIN_LENGTH)
        odb.dbBox_create(pin, M5, to_dbu(center - PIN_WIDTH / 2), to_dbu(y_low),
                         to_dbu(center + PIN_WIDTH / 2), to_dbu(y_high))
        pin.setPlacementStatus("FIRM")


# die edge (north): rasterizer port with the scan chains beside it
rasterizer = (bus(r"scan_in\[\d+\]") + bus(r"rz_quad_valid") + bus(r"rz_quad_ready") + bus(r"rz_quad_data\[\d+\]")
              + bus(r"rz_pass_valid") + bus(r"rz_pass_ready") + bus(r"rz_pass_mask\[\d+\]") + bus(r"scan_out\[\d+\]"))
place_pins(rasterizer, CORNER, die_width - CORNER, "north")

# spine edge (south): shader lanes to the west, memory side to the east, clock in the middle
west = [t for p in (r"rb0_.*", r"rb1_.*", r"cfg_.*", r"cmd_.*", r"stat_.*", r"event_.*", r"err_.*",
                    r"slice_id.*", r"scan_en", r"test_mode") for t in bus(p)]
east = [t for p in (r"rst_rb_n", r"fill_req_.*", r"fill_(valid|data|id|last|credit).*", r"evict_.*") for t in bus(p)]
middle = die_width / 2
CLOCK_CLEARANCE = 1.0
place_pins(west, CORNER, middle - CLOCK_CLEARANCE, "south")
place_pins(bus(r"clk_rb"), middle - TRACK_PITCH, middle + TRACK_PITCH, "south")
place_pins(east, middle + CLOCK_CLEARANCE, die_width - CORNER, "south")

unplaced = [t.getName() for t in block.getBTerms() if not t.getBPins() and t.getSigType() == "SIGNAL"]
assert not unplaced, f"pins without a side: {unplaced}"

design.writeDb(target)

# facts for the floorplan checker
std_area = sum(area(i.getMaster()) for i in block.getInsts() if i.getMaster().isCore())
facts = {
    "die_um": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
    "core_um": [round(v, 3) for v in core],
    "core_area_um2": round(core_width * core_height, 1),
    "macro_area_um2": round(macro_area, 1),
    "cell_area_um2": round(cell_area, 1),
    "cell_area_with_taps_um2": round(std_area, 1),
    "utilization_pct": round(100 * cell_area / (core_width * core_height - macro_area), 1),
    "bank_channel_um": round(channel, 3),
    "shared_band_um": round(band_height, 3),
    "macros": placements,
    "pins": {"north": ["rz_*", "scan_in[*]", "scan_out[*]"],
             "south": ["rb*", "fill_*", "evict_*", "cfg_*", "cmd_*", "stat_*", "event_*", "err_*",
                       "slice_id[*]", "scan_en", "test_mode", "clk_rb", "rst_rb_n"],
             "layer": "M5", "clock_x_um": round(middle, 3)},
    "routing_layers": {"signal": "M2-M6", "clock": "M4-M6", "supply_top": "M6"},
}
with open(f"{reports}/floorplan.json", "w") as handle:
    json.dump(facts, handle, indent=2)

derivation = [
    ("standard cells with scan flops", f"{cell_area:.0f} um2"),
    ("macros (4 + 4 + 2)", f"{macro_area:.0f} um2"),
    ("starting utilization", f"{UTILIZATION:.2f}"),
    ("core area", f"{core_area:.0f} um2"),
    ("spine height, partition channel", f"{SPINE_HEIGHT:.0f} um, {PARTITION_CHANNEL:.0f} um"),
    ("width less height for a 2:1 die", f"{width_excess:.1f} um"),
    ("core width x height", f"{core_width:.3f} x {core_height:.3f} um"),
    ("outline", "frozen" if os.environ.get("CORE_SIZE") else "derived"),
    ("die width x height", f"{die_width:.3f} x {die_height:.3f} um"),
    ("bank channel, shared band", f"{channel:.3f} um, {band_height:.3f} um"),
]
with open(f"{reports}/floorplan_derivation.txt", "w") as handle:
    for label, value in derivation:
        handle.write(f"{label:<36}{value}\n")
print(open(f"{reports}/floorplan_derivation.txt").read())
