"""A broken scan chain for the shift simulation: one link of a netlist copy skips a flop.

Usage: python3 tests/cases/scan_skip_link.py NETLIST OUT [NTH]
The NTH scan flop (default 1000) whose SI comes straight from another scan flop's QN takes that
flop's own SI instead, so its chain loses one flop and one inversion.
"""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
nth = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
text = Path(source).read_text()
flop = re.compile(r"(SDFH\w+\s+(\S+)\s*\()(.*?)\);", re.S)


def pin(ports, name):
    return re.search(rf"\.{name}\(([^()]*?)\s*\)", ports).group(1)


flops = [(match, pin(match.group(3), "QN"), pin(match.group(3), "SI")) for match in flop.finditer(text)]
by_output = {output: (match, scan_in) for match, output, scan_in in flops}
candidates = [(match, by_output[scan_in]) for match, _, scan_in in flops if scan_in in by_output]
if len(candidates) < nth:
    sys.exit(f"only {len(candidates)} flops follow another flop")
match, (skipped, skipped_in) = candidates[nth - 1]

ports = match.group(3)
old = re.search(r"\.SI\([^()]*?\s*\)", ports).group(0)
new_ports = ports.replace(old, f".SI({skipped_in} )" if skipped_in.startswith("\\") else f".SI({skipped_in})")
start, end = match.span(3)
Path(target).write_text(text[:start] + new_ports + text[end:])
print(f"{match.group(2)} now shifts from {skipped_in}, past {skipped.group(2)}")
