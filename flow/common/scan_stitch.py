import math
import re
import sys

import odb

source, target, chains, report = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
PLANNED = 450
ALLOWED = 500
ROW_BAND = 2.0

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def index(term):
    return int(re.search(r"\[(\d+)\]$", term.getName()).group(1))


scan_in = sorted((t for t in block.getBTerms() if t.getName().startswith("scan_in[")), key=index)
scan_out = sorted((t for t in block.getBTerms() if t.getName().startswith("scan_out[")), key=index)
assert len(scan_in) == len(scan_out) == chains, "scan ports and chain count differ"

# every scan flop is on clk_rb, so chains are cut by place alone
flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
assert all(i.isPlaced() for i in flops), "stitch after placement"
length = math.ceil(len(flops) / chains)
assert length <= ALLOWED, f"{length} flops a chain, over {ALLOWED}"


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# strips across x, groups up each strip, then a serpentine through each group
columns = max(1, round(math.sqrt(chains * 1.5)))
while chains % columns:
    columns -= 1
per_column = chains // columns
by_x = sorted(flops, key=lambda i: center(i)[0])
groups = []
for column in range(columns):
    strip = by_x[column * len(flops) // columns:(column + 1) * len(flops) // columns]
    strip.sort(key=lambda i: center(i)[1])
    for part in range(per_column):
        groups.append(strip[part * len(strip) // per_column:(part + 1) * len(strip) // per_column])


def serpentine(inst):
    x, y = center(inst)
    band = int(y // ROW_BAND)
    return band, x if band % 2 == 0 else -x


def gate_order(group):
    """Flops that share a clock net (one clock gate, or the free tree) follow each other, the nets in
    serpentine order of their middles, so that a shift hop crosses clock branches once per net:
    hops between branches of unequal insertion need hold buffers."""
    by_net = {}
    for inst in group:
        net = inst.findITerm("CLK").getNet()
        by_net.setdefault(net.getName() if net is not None else "", []).append(inst)
    def middle(members):
        xs, ys = zip(*(center(i) for i in members))
        x, y = sum(xs) / len(xs), sum(ys) / len(ys)
        band = int(y // (ROW_BAND * 8))
        return band, x if band % 2 == 0 else -x
    ordered = []
    for name in sorted(by_net, key=lambda n: middle(by_net[n])):
        ordered.extend(sorted(by_net[name], key=serpentine))
    return ordered


# stitch: scan_in -> SI ... QN -> SI ... QN -> scan_out
for chain, group in enumerate(groups):
    group[:] = gate_order(group)
    previous = scan_in[chain].getNet()
    for flop in group:
        term = flop.findITerm("SI")
        term.disconnect()
        term.connect(previous)
        previous = flop.findITerm("QN").getNet()
    # the port leaves its tie-off for the last flop, and the old driver chain goes
    tied = scan_out[chain].getNet()
    scan_out[chain].disconnect()
    scan_out[chain].connect(previous)
    while tied is not None and not tied.getBTerms() and len(tied.getITerms()) <= 1:
        drivers = [term.getInst() for term in tied.getITerms()]
        inputs = [term.getNet() for inst in drivers for term in inst.getITerms()
                  if term.isInputSignal() and term.getNet() is not None]
        for inst in drivers:
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(tied)
        tied = inputs[0] if inputs else None

# tie cells left without loads
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIELO"):
        net = inst.findITerm("L").getNet()
        if net is None or (len(net.getITerms()) == 1 and not net.getBTerms()):
            odb.dbInst_destroy(inst)
            if net is not None:
                odb.dbNet_destroy(net)

sizes = [len(g) for g in groups]
with open(report, "w") as handle:
    handle.write(f"flops {len(flops)}\nchains {chains}\nlongest {max(sizes)}\nshortest {min(sizes)}\n")
    handle.write(f"planned_limit {PLANNED}\nover_planned {sum(s > PLANNED for s in sizes)}\n")
    for chain, group in enumerate(groups):
        x = [center(i)[0] for i in group]
        y = [center(i)[1] for i in group]
        handle.write(f"chain {chain} flops {len(group)} x {min(x):.1f}-{max(x):.1f} y {min(y):.1f}-{max(y):.1f}"
                     f" first {group[0].getName()} last {group[-1].getName()}\n")
print(open(report).read().split("chain 0")[0])
odb.write_db(db, target)
