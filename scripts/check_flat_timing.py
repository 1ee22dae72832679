"""Flat timing of both levels and the clk_rb tree, from the summaries of scripts/flat_timing.tcl.

Usage: python3 scripts/check_flat_timing.py FOLDER
FOLDER holds func_SS, func_FF, shift_SS and shift_FF. Setup is judged at SS, hold at SS and
FF, in both modes. Insertion (largest late arrival, derated) and skew (spread of the late
arrivals) over all clk_rb registers of both levels come from func at SS, with propagated clocks.
"""

import sys
from pathlib import Path

insertion_limit, skew_limit = 595.0, 100.0
results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        return None
    values = {"setup_path": [], "hold_path": []}
    for line in path.read_text().splitlines():
        key, _, rest = line.partition(" ")
        if key in ("setup_path", "hold_path"):
            values[key].append(rest)
        else:
            values[key] = rest.split()
    return values


def number(values, key):
    try:
        return float(values[key][0])
    except (KeyError, IndexError, ValueError):
        return None


folder = Path(sys.argv[1]) if len(sys.argv) == 2 else None
if folder is None:
    print("FAIL flat_timing: one folder of session summaries is needed")
    sys.exit(1)

sessions = {}
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        values = summary(folder / f"{mode}_{corner}")
        if values is None:
            check(f"session {mode}/{corner}", False, f"no {folder / f'{mode}_{corner}' / 'summary.txt'}")
            continue
        sessions[mode, corner] = values

for (mode, corner), values in sessions.items():
    inputs = ", ".join(" ".join(values.get(key, ["?"])) for key in ("top_netlist", "slice_netlist", "top_spef", "slice_spef"))
    print(f"note inputs {mode}/{corner}: clocks {' '.join(values.get('clocks', ['?']))}, {inputs}")
    judged = [("setup", "setup_wns_ps", "setup_tns_ps")] if corner == "SS" else []
    for kind, worst_key, total_key in judged + [("hold", "hold_wns_ps", "hold_tns_ps")]:
        worst, total = number(values, worst_key), number(values, total_key)
        violations = number(values, worst_key.replace("wns_ps", "violations"))
        if worst is None or total is None:
            check(f"{kind} {mode}/{corner}", False, f"{worst_key} or {total_key} missing")
            continue
        check(f"{kind} {mode}/{corner}", worst >= 0,
              f"worst {worst:.1f} ps, total {total:.1f} ps over {violations:.0f} endpoints (at least 0)")
        for path in values[f"{kind}_path"][:3]:
            print(f"note {kind} {mode}/{corner} path: {path}")

values = sessions.get(("func", "SS"))
if values is not None:
    if values.get("clocks") != ["propagated"]:
        check("clk_rb insertion", False, "clocks were ideal in func/SS, so no tree was measured")
    else:
        registers = number(values, "clk_rb_registers")
        insertion, skew = number(values, "clk_rb_insertion_max_ps"), number(values, "clk_rb_skew_ps")
        if not registers or insertion is None or skew is None:
            check("clk_rb insertion", False, "no clk_rb register arrivals in func/SS")
        else:
            where = values["clk_rb_insertion_max_ps"][1:]
            check("clk_rb insertion", insertion <= insertion_limit,
                  f"{insertion:.1f} ps at {' '.join(where)} over {registers:.0f} registers (at most {insertion_limit:.0f})")
            for level in ("top", "slices"):
                if f"clk_rb_{level}_late_ps" in values:
                    low, high, count = values[f"clk_rb_{level}_late_ps"]
                    print(f"note clk_rb {level}: late arrivals {low} to {high} ps at {count} registers")
            check("clk_rb skew", skew <= skew_limit,
                  f"{skew:.1f} ps, late arrivals {number(values, 'clk_rb_late_min_ps'):.1f} to {insertion:.1f} ps "
                  f"(at most {skew_limit:.0f})")

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if all(results) and len(sessions) == 4 else 1)
