"""Cell models in which registers and clock gates count the toggles and high time of their outputs.

Usage: python3 tests/power/counting_cells.py CELL_MODELS OUT
CELL_MODELS comes from scripts/cell_models.py. A register samples its outputs at each rising clock
edge, before they change, so a change is counted one edge late and the last one at the end of the
run. A clock gate counts two toggles of GCLK for each edge that it passes. At the end of the run each
counted pin writes "INSTANCE PIN TOGGLES HIGH_PS" to power_activity::file and flushes it at once,
because final blocks run in no fixed order. Counting on clock edges adds no event to the model. The
counters call no function, because Verilator gives every inlined call its own variables, and those
keep it from sharing the code of the eight slice instances.
"""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
modules = re.findall(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
if not modules:
    sys.exit(f"no modules in {source}")

# Counted cells keep time in ps and read it with $time. Verilator 5.046 turns $realtime into an
# integer before it multiplies, so $realtime * 1000.0 would give whole nanoseconds.
now = "$time"
lines = []
counted = 0
for name, ports, body in modules:
    lines.append(f"module {name} ({ports});")
    if name.startswith("ICG") or re.search(r"always @\(posedge CLK", body):
        lines.append("  timeunit 1ps;\n  timeprecision 1ps;")
    lines.append(body.rstrip("\n"))
    outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
    if name.startswith("ICG"):
        # the latch of the model in scripts/cell_models.py is closed while CLK is high
        lines.append(f"""  longint unsigned pulses = 0;
  longint unsigned high = 0;
  longint unsigned edge_time = 0;
  always @(posedge CLK) begin
    if (enable === 1'b1) begin
      pulses = pulses + 1;
      high = high + ({now} - edge_time) / 2;
    end
    edge_time = {now};
  end
  final begin
    $fwrite(power_activity::file, "%m GCLK %0d %0d\\n", 2 * pulses, high);
    $fflush(power_activity::file);
  end""")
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
    high_{pin} = high_{pin} + ({pin} === 1'b1 ? {now} - edge_time : 0);
    seen_{pin} = {pin};""")
        lines.append(f"    edge_time = {now};")
        lines.append("  end")
        for pin in outputs:
            lines.append(f"""  final begin
    $fwrite(power_activity::file, "%m {pin} %0d %0d\\n", toggles_{pin} + longint'({pin} !== seen_{pin}),
            high_{pin} + ({pin} === 1'b1 ? {now} - edge_time : 0));
    $fflush(power_activity::file);
  end""")
            counted += 1
    lines.append("endmodule\n")
Path(target).write_text("\n".join(lines))
print(f"counting cells: {len(modules)} models, {counted} pins counted")
