"""Flat timing of both levels and both clock trees, from the summaries of scripts/flat_timing.tcl.

Usage: python3 scripts/check_flat_timing.py FOLDER
FOLDER holds func_SS, func_FF, shift_SS and shift_FF. Setup is judged at SS, hold at SS and
FF, in both modes. Insertion (largest late arrival, derated) and skew (spread of the late
arrivals) of clk_rb and of clk_fab are judged in func at SS with propagated clocks, each over
every sink of its domain: the registers of both levels and the macro clock pins. A line that
cannot be read fails its session, and a missing figure fails its check.
"""

import math
import re
import sys
from pathlib import Path

insertion_limit, skew_limit = 595.0, 100.0
clocks = ("clk_rb", "clk_fab")
results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def finite(text):
    number = float(text)
    if not math.isfinite(number):
        raise ValueError(text)
    return number


def sink_kind(text):
    if text not in ("register", "macro"):
        raise ValueError(text)
    return text


# fields of each line; a name alone stands for any text without spaces
words = ("mode", "corner", "clocks", "top_netlist", "slice_netlist", "top_spef", "slice_spef", "spef")
counts = ("instances", "setup_violations", "hold_violations")
times = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
formats = {key: (str,) for key in words} | {key: (int,) for key in counts} | {key: (finite,) for key in times}
formats["macro_clock_pins"] = (int, int)
for clock in clocks:
    formats[f"{clock}_sinks"] = (int, int, int)
    for key in ("insertion_max_ps", "late_min_ps", "early_min_ps"):
        formats[f"{clock}_{key}"] = (finite, str, sink_kind)
    formats[f"{clock}_skew_ps"] = (finite,)
    formats[f"{clock}_insertion_mean_ps"] = (finite,)
    for level in ("top", "slices"):
        for group in ("registers", "macros"):
            formats[f"{clock}_{level}_{group}_late_ps"] = (finite, finite, int)


def summary(folder, session):
    path = folder / "summary.txt"
    if not path.is_file():
        return None
    values = {"setup_path": [], "hold_path": []}
    unread = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, rest = line.partition(" ")
        if key in ("setup_path", "hold_path"):
            if re.fullmatch(r"-?\d+\.\d \S+ \S+", rest):
                values[key].append(rest)
                continue
        elif key in formats and key not in values:
            fields = rest.split()
            try:
                if len(fields) != len(formats[key]):
                    raise ValueError(rest)
                values[key] = [convert(field) for convert, field in zip(formats[key], fields)]
                continue
            except ValueError:
                pass
        unread.append(f"line {number} '{line}'")
    if unread:
        check(f"summary {session}", False, f"{path}: {len(unread)} lines not read, first {unread[0]}")
    return values


def value(values, key):
    try:
        return values[key][0]
    except (KeyError, IndexError):
        return None


folder = Path(sys.argv[1]) if len(sys.argv) == 2 else None
if folder is None:
    print("FAIL flat_timing: one folder of session summaries is needed")
    sys.exit(1)

sessions = {}
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        values = summary(folder / f"{mode}_{corner}", f"{mode}/{corner}")
        if values is None:
            check(f"session {mode}/{corner}", False, f"no {folder / f'{mode}_{corner}' / 'summary.txt'}")
            continue
        sessions[mode, corner] = values

for (mode, corner), values in sessions.items():
    inputs = ", ".join(" ".join(values.get(key, ["?"])) for key in ("top_netlist", "slice_netlist", "top_spef", "slice_spef"))
    print(f"note inputs {mode}/{corner}: clocks {' '.join(values.get('clocks', ['?']))}, {inputs}")
    judged = [("setup", "setup_wns_ps", "setup_tns_ps")] if corner == "SS" else []
    for kind, worst_key, total_key in judged + [("hold", "hold_wns_ps", "hold_tns_ps")]:
        worst, total = value(values, worst_key), value(values, total_key)
        violations = value(values, worst_key.replace("wns_ps", "violations"))
        if worst is None or total is None or violations is None:
            check(f"{kind} {mode}/{corner}", False, f"{worst_key}, {total_key} or its violation count missing")
            continue
        check(f"{kind} {mode}/{corner}", worst >= 0,
              f"worst {worst:.1f} ps, total {total:.1f} ps over {violations} endpoints (at least 0)")
        for path in values[f"{kind}_path"][:3]:
            print(f"note {kind} {mode}/{corner} path: {path}")
    if (mode, corner) != ("func", "SS"):
        for clock in clocks:
            if f"{clock}_insertion_max_ps" in values and f"{clock}_skew_ps" in values:
                print(f"note {clock} {mode}/{corner}: insertion {value(values, f'{clock}_insertion_max_ps'):.1f} ps, "
                      f"skew {value(values, f'{clock}_skew_ps'):.1f} ps")

values = sessions.get(("func", "SS"))
if values is None:
    for clock in clocks:
        check(f"{clock} insertion", False, "no func/SS session")
        check(f"{clock} skew", False, "no func/SS session")
elif values.get("clocks") != ["propagated"]:
    for clock in clocks:
        check(f"{clock} insertion", False, "clocks were ideal in func/SS, so no tree was measured")
        check(f"{clock} skew", False, "clocks were ideal in func/SS, so no tree was measured")
else:
    macros_counted = 0
    for clock in clocks:
        sinks = values.get(f"{clock}_sinks")
        if sinks is None:
            check(f"{clock} sinks", False, f"{clock}_sinks missing in func/SS")
        else:
            registers, macros, unmeasured = sinks
            macros_counted += macros
            check(f"{clock} sinks", registers > 0 and unmeasured == 0,
                  f"{registers} registers and {macros} macro clock pins measured, {unmeasured} sinks without an arrival "
                  "(registers at least 1, none without an arrival)")

        insertion = values.get(f"{clock}_insertion_max_ps")
        if insertion is None:
            check(f"{clock} insertion", False, f"{clock}_insertion_max_ps missing in func/SS")
        else:
            time, pin, sink = insertion
            check(f"{clock} insertion", time <= insertion_limit,
                  f"{time:.1f} ps at {sink} {pin} (at most {insertion_limit:.0f})")

        skew, earliest = values.get(f"{clock}_skew_ps"), values.get(f"{clock}_late_min_ps")
        if skew is None or earliest is None:
            missing = [key for key in (f"{clock}_skew_ps", f"{clock}_late_min_ps") if key not in values]
            check(f"{clock} skew", False, f"{' and '.join(missing)} missing in func/SS")
        else:
            check(f"{clock} skew", skew[0] <= skew_limit,
                  f"{skew[0]:.1f} ps, earliest late arrival {earliest[0]:.1f} ps at {earliest[2]} {earliest[1]} "
                  f"(at most {skew_limit:.0f})")

        for level in ("top", "slices"):
            for group in ("registers", "macros"):
                if f"{clock}_{level}_{group}_late_ps" in values:
                    low, high, count = values[f"{clock}_{level}_{group}_late_ps"]
                    print(f"note {clock} {level}: late arrivals {low:.1f} to {high:.1f} ps at {count} {group}")

    pins = values.get("macro_clock_pins")
    if pins is None:
        check("macro clock pins", False, "macro_clock_pins missing in func/SS")
    else:
        total, unreached = pins
        check("macro clock pins", total > 0 and unreached == 0 and macros_counted >= total,
              f"{total} in the design, {unreached} reached by neither clock, {macros_counted} counted as sinks "
              "(at least 1, every one counted)")

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if all(results) and len(sessions) == 4 else 1)
