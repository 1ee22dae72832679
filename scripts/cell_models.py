"""Complete the Yosys models of the kit's cells for simulation.

Usage: python3 scripts/cell_models.py LIBERTY YOSYS_MODELS OUT [NETLIST ...]
Yosys's read_liberty leaves out the integrated clock gates, whose function is a state table. They
are added from their Liberty type. A cell that a netlist places with no connection at all (taps,
fillers, decaps) gets an empty module. Any other cell of a netlist without a model is an error.
"""

import re
import sys
from pathlib import Path

liberty, models, out, *netlists = sys.argv[1:]
text = Path(models).read_text()
known = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
lines = [text]

# clock gates: a latch open while CLK is low, GCLK = CLK and the latched enable
gates = sorted(set(re.findall(r"cell\s*\((\w+)\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*(\w+)",
                              Path(liberty).read_text())))
for cell, kind in gates:
    if cell in known:
        continue
    if kind != "latch_posedge_precontrol":
        sys.exit(f"{cell}: clock gate type {kind} has no model")
    lines.append(f"""module {cell} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    known.add(cell)

# physical-only cells
missing = set()
for netlist in netlists:
    for cell, ports in re.findall(r"^\s*(\w+_ASAP7_75t_[RL])\s+\S+\s*\((.*?)\);", Path(netlist).read_text(), re.M | re.S):
        if cell in known:
            continue
        if ports.strip():
            missing.add(cell)
        else:
            lines.append(f"module {cell} ();\nendmodule\n")
            known.add(cell)
if missing:
    sys.exit(f"no model for {' '.join(sorted(missing))}")
Path(out).write_text("\n".join(lines))
print(f"cell models: {len(known)} cells, {len(gates)} clock gates added from {liberty}")
