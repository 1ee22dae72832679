"""Static IR drop of each rail summed over the levels, from each level's signoff report.json.

Usage: python3 scripts/check_ir.py SLICE_REPORT TOP_REPORT
Each argument is a report.json or the --out folder that holds it. The drops of the levels add,
and the sum is held to the specification's 3% per rail. The specification's SRAM power must be
in the analysis: the slice's macro power at least 36 mW (four 256x128 at 6 mW, four 256x32 at
2 mW, two 128x64 at 2 mW), and at the top each partition at least its own run's power.
"""

import json
import re
import sys
from pathlib import Path

limit = 3.0
sram_mw = 4 * 6.0 + 4 * 2.0 + 2 * 2.0
results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(argument):
    path = Path(argument)
    path = path / "report.json" if path.is_dir() else path
    try:
        return path, json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return path, str(error)


def drops(report):
    """{rail: percent} from the ir check's drop items, or an error text."""
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        return "no ir check in the report" + (", it was not run" if "ir" in report.get("not_run", []) else "")
    found = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([-+\d.eE]+) % \(at most [\d.eE+-]+\)", item["text"])
        if not match:
            return f"{item['name']} reads '{item['text']}'"
        found[item["name"][5:]] = float(match.group(1))
    if not found:
        problems = "; ".join(f"{item['name']}: {item['text']}" for item in ir.get("items", []) if item["status"] != "pass")
        return f"no drop items ({problems or ir.get('status')})"
    return found


def power_figure(report, name):
    return report.get("checks", {}).get("power", {}).get("figures", {}).get(name, {}).get("value")


if len(sys.argv) != 3:
    print("FAIL ir_sum: two reports are needed, slice and top")
    sys.exit(1)
(slice_path, slice_report), (top_path, top_report) = load(sys.argv[1]), load(sys.argv[2])
levels = {}
for level, path, report in (("zrb_slice", slice_path, slice_report), ("zrb_top", top_path, top_report)):
    if isinstance(report, str):
        check(f"report {level}", False, f"{path} not read ({report})")
        continue
    if report.get("name") != level:
        check(f"report {level}", False, f"{path} is the report of {report.get('name')}")
        continue
    found = drops(report)
    check(f"report {level}", isinstance(found, dict),
          f"{path}: " + (", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(found.items())) if isinstance(found, dict) else found))
    if isinstance(found, dict):
        levels[level] = (report, found)

# the sram figures in the analysis
if "zrb_slice" in levels:
    macro = power_figure(levels["zrb_slice"][0], "macro_power_mw")
    check("sram_power zrb_slice", macro is not None and macro >= sram_mw,
          f"macro power {macro if macro is None else f'{macro:.2f}'} mW in the slice's analysis (at least {sram_mw:.0f} mW of SRAM)")
if "zrb_slice" in levels and "zrb_top" in levels:
    slice_mw = power_figure(levels["zrb_slice"][0], "power_mw")
    macro = power_figure(levels["zrb_top"][0], "macro_power_mw")
    # the top's figure is the sum of the eight partitions' own, so equal sums differ only in rounding
    check("sram_power zrb_top", None not in (slice_mw, macro) and round(macro, 2) >= round(8 * slice_mw, 2),
          f"macro power {macro if macro is None else f'{macro:.2f}'} mW at the top against 8 partitions of "
          f"{slice_mw if slice_mw is None else f'{slice_mw:.2f}'} mW each")

# sum per rail
if len(levels) == 2:
    rails = sorted(set(levels["zrb_slice"][1]) | set(levels["zrb_top"][1]))
    for rail in rails:
        shares = [levels[level][1].get(rail) for level in ("zrb_slice", "zrb_top")]
        if None in shares:
            check(f"ir_sum {rail}", False, f"only {'the top' if shares[0] is None else 'the slice'} analysed {rail}")
            continue
        total = sum(shares)
        check(f"ir_sum {rail}", total <= limit,
              f"{total:.3f}% ({shares[0]:.3f}% slice + {shares[1]:.3f}% top, at most {limit:.0f})")
else:
    check("ir_sum", False, "the sum needs both levels' drops")

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if all(results) else 1)
