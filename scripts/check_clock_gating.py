"""Share of flops whose clock pin is driven through a clock gate, for each database given.

Usage: openroad -python -exit scripts/check_clock_gating.py DATABASE...
A flop counts as gated when its clock net, followed back through buffers and inverters,
comes from the GCLK pin of an ICG. The specification asks for at least 90% of the design's flops.
Given the slice and the top, the design counts each partition instance as one slice, and each
level's own share is printed as a note; given one level, that level is judged alone.
"""

import re
import sys
from collections import Counter
from pathlib import Path

import odb

limit = 90.0


def clock_source(iterm):
    """'gate', the clock port, or what else drives the clock pin, traced back through the tree."""
    net = iterm.getNet()
    for _ in range(256):
        if net is None:
            return "open"
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return "undriven"
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG") and driver.getMTerm().getName() == "GCLK":
            return "gate"
        if not re.match(r"(BUF|INV|HB|CKINV)", master):
            return master
        inputs = [term for term in driver.getInst().getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return master
        net = inputs[0].getNet()
    return "loop"


failed = False
levels = {}
lines = []
for database in sys.argv[1:]:
    if not Path(database).is_file():
        print(f"FAIL gated_flops: no database {database}")
        failed = True
        continue
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"FAIL gated_flops {database}: no block")
        failed = True
        continue
    sources = Counter()
    for inst in block.getInsts():
        if re.match(r"(DFF|SDF)", inst.getMaster().getName()):
            clock = inst.findITerm("CLK")
            sources[clock_source(clock) if clock else "no clock pin"] += 1
    flops = sum(sources.values())
    share = 100 * sources["gate"] / flops if flops else 0.0
    levels[block.getName()] = (sources["gate"], flops, Counter(inst.getMaster().getName() for inst in block.getInsts()))
    others = ", ".join(f"{count} from {source}" for source, count in sources.most_common() if source != "gate")
    lines.append((flops > 0 and share >= limit, f"gated_flops {block.getName()}: {sources['gate']} of {flops} flops behind a "
                  f"clock gate ({share:.1f}%, at least {limit:.0f}); {others or 'no other'} ({database})"))

# the whole design, each partition instance counting as one slice
if "zrb_slice" in levels and "zrb_top" in levels:
    for passed, line in lines:
        print(f"note {line}")
    copies = levels["zrb_top"][2]["zrb_slice"]
    gated = levels["zrb_top"][0] + copies * levels["zrb_slice"][0]
    flops = levels["zrb_top"][1] + copies * levels["zrb_slice"][1]
    passed = copies == 8 and flops > 0 and 100 * gated / flops >= limit
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'} gated_flops design: {gated} of {flops} flops with {copies} slices "
          f"({100 * gated / flops:.1f}%, at least {limit:.0f})")
else:
    for passed, line in lines:
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {line}")

if len(sys.argv) < 2:
    print("FAIL gated_flops: no database given")
    failed = True
sys.exit(1 if failed else 0)
