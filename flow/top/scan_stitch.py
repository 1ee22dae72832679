"""Stitch the top's scan flops into its own chains, one clock a chain, by location.

Usage: openroad -python -exit flow/top/scan_stitch.py IN.odb OUT.odb FIRST_PORT CHAINS REPORT
The chains use scan_in and scan_out bits FIRST_PORT to FIRST_PORT + CHAINS - 1. A synchronizer's
first stage is followed in its chain by its own second stage, so its output still reaches only that flop.
"""

import math
import re
import sys

import odb

source, target, first_port, chains, report = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
PLANNED = 450
ROW_BAND = 2.0

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None and not net.getBTerms():
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        clock_in = driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")
        net = clock_in.getNet() if clock_in else None
    return net.getBTerms()[0].getName() if net is not None else None


def second_stage(inst):
    """The flop that a synchronizer stage feeds, through the inverter that the QN-only cell needs."""
    net = inst.findITerm("QN").getNet()
    for _ in range(4):
        loads = [term for term in net.getITerms() if term.isInputSignal() and term.getInst() != inst]
        if len(loads) != 1:
            return None
        if loads[0].getMTerm().getName() == "D":
            return loads[0].getInst()
        output = next((term for term in loads[0].getInst().getITerms() if term.isOutputSignal()), None)
        if output is None or not re.match(r"(INV|BUF)", loads[0].getInst().getMaster().getName()):
            return None
        net = output.getNet()
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
assert all(inst.isPlaced() for inst in flops), "stitch after placement"

# synchronizer pairs travel as one element
firsts = {inst: second_stage(inst) for inst in flops if re.search(r"_sync\.meta", inst.getName())}
seconds = set(firsts.values())
assert None not in seconds, "a synchronizer's first stage drives more than its second"
elements = [[inst, firsts[inst]] if inst in firsts else [inst] for inst in flops if inst not in seconds]

domains = {}
for element in elements:
    domains.setdefault(clock_root(element[0]), []).append(element)
assert None not in domains, "a scan flop whose clock reaches no port"

# chains for each clock in proportion to its flops, at least one each
counts = {clock: sum(map(len, members)) for clock, members in domains.items()}
share = {clock: max(1, math.ceil(count / PLANNED)) for clock, count in counts.items()}
while sum(share.values()) < chains:
    clock = max(share, key=lambda name: counts[name] / share[name])
    share[clock] += 1
assert sum(share.values()) == chains, f"{sum(share.values())} chains needed, {chains} ports"


def serpentine(element):
    x, y = center(element[0])
    band = int(y // ROW_BAND)
    return band, x if band % 2 == 0 else -x


# west to east strips within each clock, a serpentine through each strip; clk_fab takes the
# first ports, as the constraints expect
groups = []
for clock in sorted(domains, key=lambda name: name != "clk_fab"):
    members = sorted(domains[clock], key=lambda element: center(element[0])[0])
    for part in range(share[clock]):
        strip = members[part * len(members) // share[clock]:(part + 1) * len(members) // share[clock]]
        groups.append((clock, sorted(strip, key=serpentine)))

ports_in = {term.getName(): term for term in block.getBTerms() if term.getName().startswith("scan_in[")}
ports_out = {term.getName(): term for term in block.getBTerms() if term.getName().startswith("scan_out[")}


def port_center(term):
    box = term.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# Each chain ends on the single flop of its clock nearest its scan_out port, since the last flop's
# output is timed to the port in every mode: the serpentine ended the west strips' chains on the
# port copies of accept_enable, 680 um from the east edge's ports (T11: -83.6 ps into scan_out[194]).
# It starts on the one nearest its scan_in port, since a port net that runs to a flop in an edge
# band crosses the partitions between (trial T13c: scan_in[194] to a port copy in the south band,
# buffered on the straight line over partition 6). The hops to those flops are flop-to-flop paths of
# the shift.
taken = set()


def nearest_to(port, clock):
    port_x, port_y = port_center(port)
    candidates = [element for other_clock, other in groups if other_clock == clock for element in other
                  if len(element) == 1 and id(element) not in taken]
    if not candidates:
        return None
    chosen = min(candidates, key=lambda element: abs(center(element[0])[0] - port_x) + abs(center(element[0])[1] - port_y))
    taken.add(id(chosen))
    for other_clock, other in groups:
        if any(element is chosen for element in other):
            other[:] = [element for element in other if element is not chosen]
            break
    return chosen


for chain, (clock, group) in enumerate(groups):
    last = nearest_to(ports_out[f"scan_out[{first_port + chain}]"], clock)
    if last is not None:
        group.append(last)
    first = nearest_to(ports_in[f"scan_in[{first_port + chain}]"], clock)
    if first is not None:
        group.insert(0, first)

lines = []
for chain, (clock, group) in enumerate(groups):
    port = first_port + chain
    previous = ports_in[f"scan_in[{port}]"].getNet()
    order = [inst for element in group for inst in element]
    for flop in order:
        term = flop.findITerm("SI")
        term.disconnect()
        term.connect(previous)
        previous = flop.findITerm("QN").getNet()

    # the output port leaves its tie-off for the last flop
    out = ports_out[f"scan_out[{port}]"]
    tied = out.getNet()
    out.disconnect()
    out.connect(previous)
    while tied is not None and not tied.getBTerms() and len(tied.getITerms()) == 1:
        driver = tied.getITerms()[0].getInst()
        inputs = [term.getNet() for term in driver.getITerms() if term.isInputSignal() and term.getNet() is not None]
        odb.dbInst_destroy(driver)
        odb.dbNet_destroy(tied)
        tied = inputs[0] if inputs else None
    end_x, end_y = center(order[-1])
    port_x, port_y = port_center(out)
    head_x, head_y = center(order[0])
    in_x, in_y = port_center(ports_in[f"scan_in[{port}]"])
    lines.append(f"chain {port} clock {clock} flops {len(order)} first {order[0].getName()}"
                 f" {abs(head_x - in_x) + abs(head_y - in_y):.1f} um from its scan_in, last {order[-1].getName()}"
                 f" {abs(end_x - port_x) + abs(end_y - port_y):.1f} um from its scan_out")

sizes = [sum(map(len, group)) for _, group in groups]
with open(report, "w") as handle:
    handle.write(f"flops {sum(sizes)}\nchains {chains}\nlongest {max(sizes)}\nshortest {min(sizes)}\n")
    handle.write("\n".join(lines) + "\n")
print(f"scan stitch: {sum(sizes)} flops in {chains} chains, longest {max(sizes)}")
odb.write_db(db, target)
