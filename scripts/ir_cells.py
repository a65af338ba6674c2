#!/usr/bin/env python3
# ============================================================================
# ir_cells.py  Worst static drop at the top's own cells
# ============================================================================
# The static drop run reduces each hardened block to one node in its middle
# that takes the block's whole current, so the blocks are left out here and
# judged by their own runs.

import argparse
import csv
import sys


def worst_drop(path, supply, blocks):
    worst = None
    cells = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if any(row["Instance"].startswith(prefix) for prefix in blocks):
                continue
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            cells += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    return cells, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--block", action="append", default=[], help="instance prefix of a hardened block")
    args = parser.parse_args()

    failed = 0
    for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
        path = f"{args.dir}/{net}.voltage.csv"
        try:
            cells, worst = worst_drop(path, supply, args.block)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL ir cells {net}: cannot read {path}: {error}")
            failed += 1
            continue
        if cells == 0 or worst is None:
            print(f"FAIL ir cells {net}: no cell in {path}")
            failed += 1
            continue
        percent = 100.0 * worst[0] / args.volts
        verdict = "PASS" if percent <= args.limit_pct else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} ir cells {net}: {percent:.3f}% ({1000 * worst[0]:.2f} mV) at {worst[1]} "
              f"({worst[2]}, {worst[3]}) over {cells} cells, limit {args.limit_pct}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
