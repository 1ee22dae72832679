"""Idle standard-cell power against full load, from two report_power outputs.

Usage: python3 scripts/check_idle_power.py IDLE_REPORT FULL_REPORT
Standard-cell power is the Sequential, Combinational and Clock rows' total; macros and pads
are left out. The specification allows idle at most 15% of full load.
"""

import re
import sys
from pathlib import Path

limit = 15.0
groups = ("Sequential", "Combinational", "Clock")
number = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def cell_power(path):
    """Watts of the standard-cell groups, or an error text."""
    if not path.is_file():
        return f"no report {path}"
    text = path.read_text()
    if not re.search(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total", text, re.M):
        return f"{path} has no report_power table"
    watts = {}
    for group in groups + ("Total",):
        rows = re.findall(rf"^{group}\s+({number})\s+({number})\s+({number})\s+({number})\s", text, re.M)
        if len(rows) != 1:
            return f"{path}: {len(rows)} parsed {group} rows"
        internal, switching, leakage, total = map(float, rows[0])
        if abs(internal + switching + leakage - total) > 0.02 * abs(total) + 1e-12:
            return f"{path}: the {group} row does not add up"
        watts[group] = total
    return sum(watts[group] for group in groups)


if len(sys.argv) != 3:
    print("FAIL idle_power: two reports are needed, idle and full load")
    sys.exit(1)
idle_path, full_path = Path(sys.argv[1]), Path(sys.argv[2])
idle, full = cell_power(idle_path), cell_power(full_path)
problems = [value for value in (idle, full) if isinstance(value, str)]
if not problems and full <= 0:
    problems.append(f"full-load standard-cell power is {full:g} W")
if problems:
    print(f"FAIL idle_power: {'; '.join(problems)}")
    sys.exit(1)

share = 100 * idle / full
passed = share <= limit
print(f"{'PASS' if passed else 'FAIL'} idle_power: idle {idle * 1e3:.3f} mW against full load {full * 1e3:.3f} mW "
      f"of standard cells, {share:.1f}% (at most {limit:.0f}) ({idle_path}, {full_path})")
sys.exit(0 if passed else 1)
