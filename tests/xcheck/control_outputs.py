"""Declarations and watch calls for the outputs of zrb_top, from its port list.

Usage: python3 tests/xcheck/control_outputs.py rtl/top/zrb_top.sv OUT_DIR
Writes OUT_DIR/outputs.svh (a variable for every output, and their counts) and OUT_DIR/watch.svh (a watch call for
every 1-bit output, which the four-state check must find known, and a note call for each wider one).
"""

import re
import sys
from pathlib import Path

source, out = sys.argv[1], Path(sys.argv[2])
ports = re.findall(r"^\s*output\s+logic\s*(\[(\d+):0\])?\s*(\w+)", Path(source).read_text(), re.M)
if not ports:
    sys.exit(f"no output ports in {source}")
controls = [name for width, _, name in ports if not width]
data = [(name, int(high) + 1) for width, high, name in ports if width]

declarations = [f"logic {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name};" for name, width in
                [(name, 1) for name in controls] + data]
declarations += [f"localparam int CONTROLS = {len(controls)};", f"localparam int DATA = {len(data)};"]
watches = [f"watch({index}, \"{name}\", {name});" for index, name in enumerate(controls)]
watches += [f"note({index}, \"{name}\", $isunknown({name}));" for index, (name, _) in enumerate(data)]
(out / "outputs.svh").write_text("\n".join(declarations) + "\n")
(out / "watch.svh").write_text("\n".join(watches) + "\n")
print(f"{len(controls)} control outputs, {len(data)} data outputs from {source}")
