#!/usr/bin/env python3
# ============================================================================
# slice_utilization.py  Routed slice utilization against its target
# ============================================================================

import argparse
import os
import sys

from check_floorplan import core_box, kit_lefs, number, read_def, read_lef_masters, read_plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed slice")
    parser.add_argument("--plan", default="flow/common/plan.tcl")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.plan):
        if not os.path.exists(path):
            print(f"FAIL slice utilization: missing file {path}")
            return 1
    plan = read_plan(arguments.plan)
    target = number(plan, "slice_util_target")
    masters = read_lef_masters(kit_lefs())
    design = read_def(arguments.def_file)

    # Cells, taps and macros over the core; fillers and decaps do not count
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if master["class"].startswith("CORE SPACER") or "FILLER" in component["master"].upper() \
                or "DECAP" in component["master"].upper():
            continue
        used += master["size"][0] * master["size"][1]
    if unknown or core_area <= 0 or used <= 0:
        print(f"FAIL slice utilization: {len(unknown)} masters without a view, core {core_area:.1f} um2")
        return 1
    utilization = used / core_area
    verdict = "PASS" if utilization >= target else "FAIL"
    print(f"{verdict} slice utilization: {100 * utilization:.1f}% ({used:.1f} over {core_area:.1f} um2), "
          f"target {100 * target:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
