#!/usr/bin/env python3
"""usage: check_rbq_depth.py TOLERANCE FIGURES...

Compares the testbench figures of the workload and latency runs at each RBQ_DEPTH with those
at 8, the depth of the frozen RTL. TOLERANCE is the largest relative difference in throughput.
"""
import sys

BASE_DEPTH = 8
THROUGHPUT = ["test_quads_per_cycle", "readback_quads_per_cycle"]
REQUIRED = THROUGHPUT + ["readback_hit_latency_cycles", "lane0_held_readbacks"]


def lane0_entries(depth):
    return (depth + 1) // 2


def main():
    if len(sys.argv) < 3:
        print("FAIL usage: check_rbq_depth.py TOLERANCE FIGURES...")
        return 1
    tolerance = float(sys.argv[1])
    figures = {}
    failed = False
    for path in sys.argv[2:]:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    depth, name, value = int(fields[0]), fields[1], float(fields[2])
                    if len(fields) != 3:
                        raise ValueError
                except (ValueError, IndexError):
                    print(f"FAIL parse {path}:{number}: {line.strip()}")
                    failed = True
                    continue
                figures.setdefault(depth, {})[name] = value

    depths = sorted(figures)
    if BASE_DEPTH not in figures or len(depths) < 2:
        print(f"FAIL depths: need {BASE_DEPTH} and at least one other, found {depths}")
        return 1
    for depth in depths:
        if not 8 <= depth <= 24:
            print(f"FAIL depth {depth}: outside the range of 8 to 24 entries")
            failed = True
        for name in REQUIRED:
            if name not in figures[depth]:
                print(f"FAIL missing {name} at RBQ_DEPTH {depth}")
                failed = True
    if failed:
        return 1

    print("RBQ_DEPTH  test quads/cycle  readback quads/cycle  hit latency  lane 0 held")
    for depth in depths:
        row = figures[depth]
        print(f"{depth:9d}  {row['test_quads_per_cycle']:16.3f}  {row['readback_quads_per_cycle']:20.3f}"
              f"  {row['readback_hit_latency_cycles']:11.0f}  {row['lane0_held_readbacks']:11.0f}")

    base = figures[BASE_DEPTH]
    for depth in depths:
        if depth == BASE_DEPTH:
            continue
        row = figures[depth]
        for name in THROUGHPUT:
            difference = abs(row[name] - base[name]) / base[name]
            if difference > tolerance:
                print(f"FAIL {name} at RBQ_DEPTH {depth}: {row[name]:.3f} against {base[name]:.3f} at {BASE_DEPTH}, "
                      f"{100 * difference:.2f}% apart (tolerance {100 * tolerance:.2f}%)")
                failed = True

        # lane 0 takes (RBQ_DEPTH + 1) / 2 entries; the rest of what it holds is in front of the queue
        expected = base["lane0_held_readbacks"] + lane0_entries(depth) - lane0_entries(BASE_DEPTH)
        if row["lane0_held_readbacks"] != expected:
            print(f"FAIL lane0_held_readbacks at RBQ_DEPTH {depth}: {row['lane0_held_readbacks']:.0f}, expected {expected:.0f}, "
                  "so the depth did not take effect")
            failed = True

    if failed:
        return 1
    print(f"PASS rbq_depth: throughput at RBQ_DEPTH {', '.join(str(d) for d in depths if d != BASE_DEPTH)} "
          f"within {100 * tolerance:.2f}% of RBQ_DEPTH {BASE_DEPTH}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
