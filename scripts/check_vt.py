#!/usr/bin/env python3
# ============================================================================
# check_vt.py  Share of cells by threshold flavour
# ============================================================================

import argparse
import re
import sys
from collections import Counter

from netlist import KIT_CELL, NetlistError, read_def_components, read_netlist

FLAVOURS = ["R", "L", "SL", "SRAM"]
NAMES    = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Physical cells carry no logic, so they count toward no share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL vt: {message}")
    sys.exit(1)


def masters_of(path):
    if path.endswith(".def"):
        return read_def_components(path)
    modules = read_netlist(path)
    instantiated = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise NetlistError(f"{path} has {len(tops)} top modules")
    return [master for master, _ in modules[tops[0]].instances.values()]


# ----------------------------------------------------------------------------
# Counts of one level
# ----------------------------------------------------------------------------
def count(path):
    flavours = Counter()
    blocks = Counter()
    physical = 0
    for master in masters_of(path):
        match = KIT_CELL.match(master)
        if match:
            if PHYSICAL.match(match.group(1)):
                physical += 1
            else:
                flavours[match.group(2)] += 1
        elif "_ASAP7_" in master:
            raise NetlistError(f"{master} has no known threshold flavour")
        else:
            blocks[master] += 1
    return flavours, blocks, physical


def report(name, flavours, limit, note=""):
    total = sum(flavours.values())
    if total == 0:
        fail(f"{name}: no logic cells")
    share = 100.0 * flavours["SL"] / total
    columns = "  ".join(f"{NAMES[flavour]} {flavours[flavour]:6d}" for flavour in FLAVOURS)
    print(f"{name:6s} {total:7d} cells  {columns}  SLVT {share:5.1f}% (limit {limit:.0f}%){note}")
    return share


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Counts cells by threshold flavour and fails where "
                                     "the SLVT share is over the limit.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="a DEF or Verilog netlist of one level")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=LEVEL",
                        help="instances of MASTER count with the cells of LEVEL in the whole design")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    levels = {}
    for item in args.level:
        name, _, path = item.partition("=")
        try:
            levels[name] = count(path)
        except (OSError, NetlistError) as error:
            fail(f"{name}: {error}")

    over = []
    for name, (flavours, blocks, physical) in levels.items():
        note = f", {physical} physical cells left out" if physical else ""
        if report(name, flavours, args.limit, note) > args.limit:
            over.append(name)

    # The whole design counts each hardened block as often as it is placed
    expanded = {}
    for item in args.block:
        master, _, level = item.partition("=")
        if level not in levels:
            fail(f"block {master} names level {level}, which was not given")
        expanded[master] = levels[level][0]
    for name, (flavours, blocks, _) in levels.items():
        placed = {master: number for master, number in blocks.items() if master in expanded}
        if not placed:
            continue
        whole = Counter(flavours)
        for master, number in placed.items():
            for flavour, cells in expanded[master].items():
                whole[flavour] += number * cells
        parts = ", ".join(f"{number} x {master}" for master, number in placed.items())
        if report("design", whole, args.limit, f", {name} with {parts}") > args.limit:
            over.append("design")

    if over:
        fail(f"SLVT share over {args.limit:.0f}% in {', '.join(over)}")
    print("PASS vt")


if __name__ == "__main__":
    main()
