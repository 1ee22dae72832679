"""Cell models in which registers and clock gates count the toggles and high time of their outputs.

Usage: python3 tests/power/counting_cells.py CELL_MODELS OUT
CELL_MODELS comes from scripts/cell_models.py. A register samples its outputs at each rising clock
edge, before they change, so a change is counted one edge late and the last one at the end of the
run. A clock gate counts two toggles of GCLK for each edge that it passes. At the end of the run each
counted pin writes "INSTANCE PIN TOGGLES HIGH_PS" through power_activity::record. Counting on clock
edges adds no event to the model, which kept it small enough to compile.
"""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
modules = re.findall(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
if not modules:
    sys.exit(f"no modules in {source}")

lines = []
counted = 0
for name, ports, body in modules:
    lines.append(f"module {name} ({ports});")
    lines.append(body.rstrip("\n"))
    outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
    if name.startswith("ICG"):
        # the latch of the model in scripts/cell_models.py is closed while CLK is high
        lines.append("""  longint unsigned pulses = 0;
  longint unsigned high = 0;
  longint unsigned edge_time = 0;
  always @(posedge CLK) begin
    if (enable === 1'b1) begin
      pulses = pulses + 1;
      high = high + (power_activity::now() - edge_time) / 2;
    end
    edge_time = power_activity::now();
  end
  final power_activity::record($sformatf("%m"), "GCLK", 2 * pulses, high);""")
        counted += 1
    elif re.search(r"always @\(posedge CLK", body):
        lines.append("  longint unsigned edge_time = 0;")
        for pin in outputs:
            lines.append(f"""  longint unsigned toggles_{pin} = 0;
  longint unsigned high_{pin} = 0;
  logic seen_{pin} = 1'b0;""")
        lines.append("  always @(posedge CLK) begin")
        for pin in outputs:
            lines.append(f"""    toggles_{pin} = toggles_{pin} + longint'({pin} !== seen_{pin});
    high_{pin} = high_{pin} + ({pin} === 1'b1 ? power_activity::now() - edge_time : 0);
    seen_{pin} = {pin};""")
        lines.append("    edge_time = power_activity::now();")
        lines.append("  end")
        for pin in outputs:
            lines.append(f"""  final power_activity::record($sformatf("%m"), "{pin}", toggles_{pin} + longint'({pin} !== seen_{pin}),
                               high_{pin} + ({pin} === 1'b1 ? power_activity::now() - edge_time : 0));""")
            counted += 1
    lines.append("endmodule\n")
Path(target).write_text("\n".join(lines))
print(f"counting cells: {len(modules)} models, {counted} pins counted")
