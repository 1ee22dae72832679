"""Floorplan and scan targets on a placed database.

Usage: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
LEVEL is top or slice. Prints a line per check and exits 1 if any fails.
"""

import math
import re
import sys
import tomllib
from pathlib import Path

import odb

level, database = sys.argv[1:3]
root = Path(__file__).resolve().parent.parent
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def microns(value):
    return value / dbu


def package_value(name):
    text = (root / "rtl/common/zrb_pkg.sv").read_text()
    return int(re.search(rf"localparam int {name} = (\d+);", text).group(1))


def make_setting(path, name):
    match = re.search(rf"^{name}\s*[:?]?=\s*(\S+)", (root / path).read_text(), re.M)
    return match.group(1) if match else None


def edge_of(bterm):
    """The die edge that the pin touches, or None."""
    edges = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                edges.add("west")
            if box.xMax() >= die.xMax():
                edges.add("east")
            if box.yMin() <= die.yMin():
                edges.add("south")
            if box.yMax() >= die.yMax():
                edges.add("north")
    return edges.pop() if len(edges) == 1 else None


def pin_centre(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    x = sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes)
    y = sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes)
    return microns(x), microns(y)


def is_supply(bterm):
    return bterm.getSigType() in ("POWER", "GROUND")


def signal_bterms():
    return [bterm for bterm in block.getBTerms() if not is_supply(bterm)]


def pin_layers(supply):
    return {box.getTechLayer().getName() for bterm in block.getBTerms() if is_supply(bterm) == supply
            for pin in bterm.getBPins() for box in pin.getBoxes()}


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 99


def cells():
    return [inst for inst in block.getInsts() if inst.getMaster().isCore()]


def is_flop(inst):
    return re.match(r"(SDF|DFF)", inst.getMaster().getName()) is not None


def clock_root(iterm):
    """The port that clocks a register pin, traced back through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def through_buffers(net):
    """The scan input pins that a net reaches, directly or through buffers and inverter pairs."""
    found, nets = [], [net]
    while nets:
        net = nets.pop()
        for term in net.getITerms():
            if term.getMTerm().getName() == "SI":
                found.append(term)
            elif term.isInputSignal() and re.match(r"(BUF|INV|HB)", term.getInst().getMaster().getName()):
                output = next(out for out in term.getInst().getITerms() if out.isOutputSignal())
                if output.getNet() is not None:
                    nets.append(output.getNet())
    return found


def scan_chains():
    """{scan_in port: [flop, ...]} for stitched chains, following SI to QN or Q."""
    chains = {}
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        flops, net = [], bterm.getNet()
        while net is not None and len(flops) <= 2000:
            loads = through_buffers(net)
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            flops.append(inst)
            output = inst.findITerm("QN") or inst.findITerm("Q")
            net = output.getNet() if output else None
        if flops:
            chains[bterm.getName()] = flops
    return chains


def check_common(top_layer, top_supply_layer, chains_planned, chain_planned, chain_limit):
    # no SLVT
    slvt = sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getName().endswith("_SL")})
    libraries = [lib.getName() for lib in db.getLibs() if re.search(r"_SL_|SLVT", lib.getName())]
    check("no_slvt", not slvt and not libraries, f"{len(slvt)} SLVT masters, {len(libraries)} SLVT libraries" + (f" ({', '.join(slvt[:3])})" if slvt else ""))

    # routing layers
    signal = pin_layers(False)
    supply = pin_layers(True)
    check("pin_layers", all(layer_number(name) <= layer_number(top_layer) for name in signal),
          f"signal pins on {', '.join(sorted(signal))}, top layer {top_layer}")
    check("supply_layers", all(layer_number(name) <= layer_number(top_supply_layer) for name in supply),
          f"supply pins on {', '.join(sorted(supply)) or 'no layer'}, top supply layer {top_supply_layer}")

    # placement
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", e.g. {unplaced[0]}" if unplaced else ""))

    # chains
    flops = [inst for inst in cells() if is_flop(inst)]
    domains = {}
    for inst in flops:
        clock = inst.findITerm("CLK")
        domains.setdefault(clock_root(clock) if clock else None, []).append(inst)
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")
             and not inst.getMaster().getName().startswith("DFFASR")]
    check("scan_flops", not plain, f"{len(flops)} flops, {len(plain)} without scan" + (f", e.g. {plain[0]}" if plain else ""))
    needed = sum(math.ceil(len(members) / chain_limit) for members in domains.values())
    planned = sum(math.ceil(len(members) / chain_planned) for members in domains.values())
    if planned > chains_planned:
        print(f"note chain_budget: {planned} chains of the planned {chain_planned} flops would be needed")
    check("chain_budget", needed <= chains_planned,
          f"{needed} chains of at most {chain_limit} needed for "
          + ", ".join(f"{len(members)} flops on {domain}" for domain, members in sorted(domains.items(), key=str))
          + f", {chains_planned} ports")
    chains = scan_chains()
    if chains:
        longest = max(len(members) for members in chains.values())
        mixed = [name for name, members in chains.items()
                 if len({clock_root(inst.findITerm("CLK")) for inst in members}) > 1]
        stitched = sum(len(members) for members in chains.values())
        scan = sum(inst.getMaster().getName().startswith("SDF") for inst in flops)
        check("chain_length", longest <= chain_limit and stitched == scan,
              f"{len(chains)} stitched chains hold {stitched} of {scan} scan flops, longest {longest} (at most {chain_limit})")
        check("chain_domains", not mixed, f"{len(mixed)} chains mix clocks" + (f", e.g. {mixed[0]}" if mixed else ""))
    else:
        print("note chains: not stitched yet, so only the budget was checked")


def check_top():
    limits = tomllib.loads((root / "signoff/zrb_top.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    flow_layer = make_setting("flow/top.mk", "TOP_MAX_LAYER")
    check("flow_top_layer", flow_layer == top_layer, f"flow routes to {flow_layer}, limit {top_layer}")

    width, height = microns(die.dx()), microns(die.dy())
    check("aspect_ratio", abs(width / height - 2.0) < 0.01, f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")

    # partitions: two rows of four, the south row mirrored
    slices = {int(re.search(r"\d+", inst.getName()).group()): inst for inst in block.getInsts() if inst.getMaster().getName() == "zrb_slice"}
    check("partitions", sorted(slices) == list(range(8)), f"{len(slices)} zrb_slice instances")
    if sorted(slices) != list(range(8)):
        return
    boxes = {index: inst.getBBox() for index, inst in slices.items()}
    orient = {index: inst.getOrient() for index, inst in slices.items()}
    wrong = [f"u_slice{index} {orient[index]}" for index in range(8) if orient[index] != ("R0" if index < 4 else "MX")]
    check("macro_orientation", not wrong, "north row R0, south row MX" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    fixed = [f"u_slice{index}" for index, inst in slices.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check("macro_fixed", not fixed, f"{len(fixed)} partitions not fixed")
    inside = [f"u_slice{index}" for index, box in boxes.items()
              if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax()]
    check("macro_inside", not inside, f"{len(inside)} partitions outside the die")

    north_low = min(boxes[index].yMin() for index in range(4))
    south_high = max(boxes[index].yMax() for index in range(4, 8))
    rows_ok = all(boxes[index].yMin() == north_low for index in range(4)) and all(boxes[index].yMax() == south_high for index in range(4, 8))
    spine = microns(north_low - south_high)
    check("spine", rows_ok and 65.0 <= spine <= 75.0, f"spine {spine:.2f} um between aligned rows (65 to 75)")

    channels = []
    for row in (range(4), range(4, 8)):
        order = sorted(row, key=lambda index: boxes[index].xMin())
        if list(order) != list(row):
            check("partition_order", False, f"row {list(row)} is placed as {order}")
        channels += [microns(boxes[right].xMin() - boxes[left].xMax()) for left, right in zip(order, order[1:])]
    check("channels", all(0 < channel <= 12.0 for channel in channels),
          f"channels {min(channels):.2f} to {max(channels):.2f} um (at most 12)")

    # keep-outs: no cell within the halo of a partition
    halo = 1.0
    intruders = []
    for inst in cells():
        box = inst.getBBox()
        for index, area in boxes.items():
            if (box.xMax() > area.xMin() - halo * dbu and box.xMin() < area.xMax() + halo * dbu
                    and box.yMax() > area.yMin() - halo * dbu and box.yMin() < area.yMax() + halo * dbu):
                intruders.append(f"{inst.getName()} at u_slice{index}")
                break
    check("keep_outs", not intruders, f"{len(intruders)} cells within {halo} um of a partition" + (f", e.g. {intruders[0]}" if intruders else ""))

    # utilization of the area the partitions leave
    cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in cells())
    free = microns(die.dx()) * microns(die.dy()) - sum(microns(box.getDX()) * microns(box.getDY()) for box in boxes.values())
    utilization = cell_area / free
    check("utilization", utilization <= 0.60, f"top cells {cell_area:.0f} um2 in {free:.0f} um2 outside the partitions ({100 * utilization:.1f}%, at most 60)")

    # pin sides
    channel_12 = (microns(boxes[1].xMax()), microns(boxes[2].xMin()))
    misplaced = []
    for bterm in signal_bterms():
        name = bterm.getName()
        edge = edge_of(bterm)
        x, _ = pin_centre(bterm)
        scan = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
        raster = re.match(r"rz(\d)_", name)
        owner = int(raster.group(1)) if raster else (int(scan.group(2)) // 24 if scan and int(scan.group(2)) < 192 else None)
        if owner is not None:
            span = (microns(boxes[owner].xMin()), microns(boxes[owner].xMax()))
            ok = edge == ("north" if owner < 4 else "south") and span[0] <= x <= span[1]
        elif name in ("clk_rb", "rst_rb_n"):
            ok = edge == "north" and channel_12[0] <= x <= channel_12[1]
        elif name.startswith("sh"):
            ok = edge == "west"
        else:
            ok = edge == "east"
        if not ok:
            misplaced.append(f"{name} ({edge}, x {x:.1f})")
    check("pin_sides", not misplaced, f"{len(misplaced)} of {len(signal_bterms())} pins off their edge" + (f", e.g. {', '.join(misplaced[:3])}" if misplaced else ""))

    check_common(top_layer, limits["routing"]["top_supply_layer"], package_value("TOP_CHAINS"), 450, 500)


def check_slice():
    limits = tomllib.loads((root / "signoff/zrb_slice.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]

    # macros inside, fixed, pins facing the logic
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check("macro_count", len(macros) == 10, f"{len(macros)} macros (4 depth, 4 stencil, 2 counter)")
    fixed = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    check("macro_fixed", not fixed, f"{len(fixed)} macros not fixed")
    legal = [inst.getName() for inst in macros if inst.getOrient() not in ("R0", "MY", "MX", "R180")]
    check("macro_orientation", not legal, f"{len(legal)} macros turned by 90 degrees")

    # keep-outs around the macros
    halo = 1.0
    intruders = 0
    for inst in cells():
        box = inst.getBBox()
        for macro in macros:
            area = macro.getBBox()
            if (box.xMax() > area.xMin() - halo * dbu and box.xMin() < area.xMax() + halo * dbu
                    and box.yMax() > area.yMin() - halo * dbu and box.yMin() < area.yMax() + halo * dbu):
                intruders += 1
                break
    check("keep_outs", not intruders, f"{intruders} cells within {halo} um of a macro")

    # utilization over the core less the macros
    core = block.getCoreArea()
    cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in cells())
    free = microns(core.dx()) * microns(core.dy()) - sum(microns(inst.getBBox().getDX()) * microns(inst.getBBox().getDY()) for inst in macros)
    check("utilization", cell_area / free <= 0.65, f"{100 * cell_area / free:.1f}% of the core less the macros (52% at the start, at most 65 placed)")

    # pins: rasterizer and scan on the outer (north) edge, the rest on the spine edge
    misplaced = []
    for bterm in signal_bterms():
        name = bterm.getName()
        wanted = "north" if name.startswith(("rz_", "scan_in", "scan_out")) else "south"
        if edge_of(bterm) != wanted:
            misplaced.append(f"{name} ({edge_of(bterm)})")
    check("pin_sides", not misplaced, f"{len(misplaced)} pins off their edge" + (f", e.g. {', '.join(misplaced[:3])}" if misplaced else ""))

    check_common(top_layer, limits["routing"]["top_supply_layer"], package_value("SLICE_CHAINS"), 450, 500)


{"top": check_top, "slice": check_slice}[level]()
passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if all(results) else 1)
