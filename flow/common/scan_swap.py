import re
import sys

import odb

SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
scan_enable = block.findNet(SCAN_ENABLE)
test_mode = block.findNet(TEST_MODE)


def tied_low(net):
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    return any(t.getInst().getMaster().getName().startswith("TIELO") for t in drivers)


# flops, with SI on the flop's own QN until the chains are stitched after placement
swapped = 0
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQNx\d_ASAP7_75t_(R|L)", name)
    if not match:
        continue
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    inst_name = inst.getName()
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, db.findMaster(f"SDFHx1_ASAP7_75t_{match.group(1)}"), inst_name)
    for pin in ("CLK", "D", "QN"):
        scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(scan_enable)
    scan.findITerm("SI").connect(nets["QN"])
    swapped += 1

# inferred clock gates run in test, like the wrapped ones
gates = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG"):
        term = inst.findITerm("SE")
        if term.getNet() is None or tied_low(term.getNet()):
            term.disconnect()
            term.connect(test_mode)
            gates += 1

# tie cells left without loads
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
        net = next(t.getNet() for t in inst.getITerms() if t.getSigType() == "SIGNAL" and t.isOutputSignal())
        if net is not None and len(net.getITerms()) == 1 and len(net.getBTerms()) == 0:
            odb.dbInst_destroy(inst)
            odb.dbNet_destroy(net)

print(f"scan swap: {swapped} flops to SDFHx1, {gates} inferred clock gates on {TEST_MODE}")
odb.write_db(db, target)
