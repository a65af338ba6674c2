#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against the floorplan and scan plan
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_plan(path):
    """Reads the plain 'set name value' lines of the flow's plan."""
    plan = {}
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{.*\}|\S+)", line)
        if not match:
            raise SystemExit(f"FAIL plan: line {number} is not a plain setting: {line}")
        name, value = match.groups()
        if value.startswith("{"):
            plan[name] = value[1:-1].split()
        else:
            plan[name] = value
    return plan


def number(plan, name):
    return float(plan[name])


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "obs": set()}
                in_obs = False
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "OBS":
                in_obs = True
            elif name and words[0] == "END" and len(words) == 1:
                in_obs = False
            elif name and in_obs and words[0] == "LAYER":
                masters[name]["obs"].add(words[1])
    return masters


def kit_lefs():
    root = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = glob.glob(f"{root}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    lefs += [f"{root}/platforms/asap7/lef/fakeram7_256x32.lef", f"{root}/platforms/asap7/lef/fakeram7_64x21.lef"]
    missing = [path for path in lefs if not os.path.exists(path)]
    if len(lefs) < 5 or missing:
        raise SystemExit(f"FAIL kit: cell views missing under {root}")
    return lefs


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": defaultdict(set)}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["dbu"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, _orient, count_x, count_y, step_x, _step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, int(count_y)))

    section = section_text(text, "COMPONENTS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                          "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name] = {"master": entry.split()[2], "x": None, "y": None, "orient": None}

    section = section_text(text, "PINS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "special": special,
            "layers": set(re.findall(r"LAYER\s+(\S+)", entry)),
        }

    section = section_text(text, "SPECIALNETS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", entry):
                design["special_layers"][match.group(1)].add(layer)

    section = section_text(text, "NETS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return design


def section_text(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def plain(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def figure(self, name, value):
        print(f"  {name:38s} {value}")

    def expect(self, condition, name, detail):
        status = "pass" if condition else "FAIL"
        print(f"{status:4s} {name:38s} {detail}")
        if condition:
            self.passed += 1
        else:
            self.failed += 1


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def net_index(design):
    by_pin = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    return by_pin


def is_repeater(design, inst):
    master = design["components"].get(inst, {}).get("master", "")
    return master.startswith("BUF") or master.startswith("INV")


def reachable_sinks(design, by_pin, net, seen=None):
    """Sinks of a net, looking through buffers and inverters."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    sinks = []
    for inst, pin in design["nets"].get(net, []):
        if inst != "PIN" and is_repeater(design, inst) and pin == "A":
            sinks += reachable_sinks(design, by_pin, by_pin.get((inst, "Y")), seen)
        else:
            sinks.append((inst, pin))
    return sinks


def net_loads(design, by_pin, net, driver):
    """Loads of a net, looking through buffers and inverters, without their drivers."""
    return [sink for sink in reachable_sinks(design, by_pin, net)
            if sink != driver and not (is_repeater(design, sink[0]) and sink[1] == "Y")]


def trace_chain(design, by_pin, scan_in, scan_out):
    """Flops of one chain from an input port to an output port, or a reason."""
    start = by_pin.get(("PIN", scan_in))
    if start is None:
        return None, f"{scan_in} has no net"
    chain = []
    visited = set()
    net = start
    while True:
        sinks = reachable_sinks(design, by_pin, net)
        scan_inputs = [inst for inst, pin in sinks if pin == "SI" and inst != "PIN"]
        if ("PIN", scan_out) in sinks and not scan_inputs:
            return chain, None
        if len(scan_inputs) != 1:
            return chain, f"after {len(chain)} flops the chain has {len(scan_inputs)} next scan inputs"
        flop = scan_inputs[0]
        if flop in visited:
            return chain, f"loop at {flop}"
        visited.add(flop)
        chain.append(flop)
        net = by_pin.get((flop, "QN"))
        if net is None:
            return chain, f"{flop} has no QN net"


def check_chains(checks, design, plan, chain_ports, label, terminals=frozenset()):
    by_pin = net_index(design)
    flops = {name for name, component in design["components"].items()
             if component["master"].startswith("SDFH")}
    # Spare flops stay plain and off the chains, so that a later metal-only
    # change can use them without breaking a chain
    plain_flops = []
    spare_flops = 0
    for name, component in design["components"].items():
        if re.match(r"DFFHQN|DFFL|DHL|DLL", component["master"]):
            if plain(name).startswith("spare_"):
                spare_flops += 1
            else:
                plain_flops.append(name)
    checks.expect(not plain_flops, f"{label} scan swap", f"{len(plain_flops)} flops without scan, "
                  f"{len(flops)} scan flops, {spare_flops} spare flops kept out of the chains")

    on_chain = set()
    lengths = []
    problems = []
    for scan_in, scan_out in chain_ports:
        chain, problem = trace_chain(design, by_pin, scan_in, scan_out)
        if problem:
            problems.append(f"{scan_in}: {problem}")
            continue
        lengths.append(len(chain))
        if chain and matches(chain[-1], plan["sync_first_pattern"]):
            problems.append(f"{scan_in}: ends on synchronizer stage {plain(chain[-1])}")
        overlap = on_chain & set(chain)
        if overlap:
            problems.append(f"{scan_in}: shares {len(overlap)} flops with another chain")
        on_chain |= set(chain)
    checks.figure(f"{label} chain lengths", ", ".join(str(length) for length in lengths) or "none")
    checks.expect(not problems and len(lengths) == len(chain_ports),
                  f"{label} chains", f"{len(lengths)} of {len(chain_ports)} traced port to port"
                  + (f"; {problems[0]}" if problems else ""))
    missing = flops - on_chain - terminals
    checks.expect(not missing, f"{label} flops on chains", f"{len(on_chain)} of {len(flops)}"
                  + (f", {len(terminals)} ending slice chains" if terminals else ""))
    if lengths:
        spread = max(lengths) - min(lengths)
        checks.expect(spread <= max(1, max(lengths) // 100), f"{label} chain balance",
                      f"longest {max(lengths)}, shortest {min(lengths)}")


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
def check_slice(checks, design, plan, masters):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = die_x1 - die_x0
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    checks.figure("slice outline (um)", f"{width:.3f} x {die_y1 - die_y0:.3f}")
    checks.figure("slice core (um)", f"{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}")

    # Utilization
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            areas["macros"] += area
        elif "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            areas["taps"] += area
        else:
            areas["cells"] += area
    checks.expect(not unknown, "cell views", f"{len(unknown)} masters without a view"
                  + (f", such as {sorted(unknown)[0]}" if unknown else ""))
    utilization = sum(areas.values()) / core_area
    low, high = (float(value) for value in plan["slice_util_placed"])
    checks.figure("cells, taps, macros (um2)", f"{areas['cells']:.1f}, {areas['taps']:.1f}, {areas['macros']:.1f}")
    checks.expect(low <= utilization <= high, "slice placed utilization",
                  f"{100 * utilization:.1f}% (window {100 * low:.0f}% to {100 * high:.0f}%, "
                  f"routed target {100 * number(plan, 'slice_util_target'):.0f}%)")

    # Macros
    halo = number(plan, "macro_halo")
    row = number(plan, "row_height")
    banks = sorted((name for name, component in design["components"].items()
                    if component["master"] == plan["bank_master"]), key=natural_key)
    tags = [name for name, component in design["components"].items() if component["master"] == plan["tag_master"]]
    checks.expect(len(banks) == len(plan["bank_orients"]) and len(tags) == 1, "macro count",
                  f"{len(banks)} banks, {len(tags)} tag SRAM")
    orients = [design["components"][name]["orient"] for name in banks]
    expected = [def_orient(orient) for orient in plan["bank_orients"]]
    checks.expect(orients == expected, "bank orientation", f"{' '.join(orients)} (plan {' '.join(expected)})")
    raise_by = number(plan, "bank_raise")
    gcell = number(plan, "route_gcell")
    rise = [design["components"][name]["y"] - core[1] for name in banks]
    south = [raise_by - 0.05 <= value <= raise_by + gcell + 0.05 for value in rise]
    checks.expect(all(south) and len(set(rise)) == 1, "banks at the south core edge",
                  f"{sum(south)} of {len(banks)} at one height {min(rise):.3f} um above it, "
                  f"plan {raise_by:.2f} um plus at most one router cell")
    # The SRAM pins lie on the macro's left edge, so R0 faces them west and MY east
    for index, name in enumerate(banks):
        pins_west = design["components"][name]["orient"] in ("N", "FS")
        gap = gap_beside(design, masters, name, pins_west, core)
        checks.expect(gap >= 14.0, f"bank {index} pin side",
                      f"{'west' if pins_west else 'east'}, {gap:.1f} um of rows to the next macro or edge")
    if tags:
        tag = design["components"][tags[0]]
        size = masters[tag["master"]]["size"]
        corner = abs(tag["x"] - core[0]) < row and abs(tag["y"] + size[1] - core[3]) < row
        checks.expect(corner and tag["orient"] == def_orient(plan["tag_orient"]), "tag SRAM at north-west corner",
                      f"at {tag['x']:.3f} {tag['y']:.3f}, {tag['orient']}")

    # Keep-outs around the macros
    intruders = cells_in_halos(design, masters, halo)
    checks.expect(not intruders, "macro keep-outs", f"{len(intruders)} cells within {halo} um of a macro"
                  + (f", such as {plain(intruders[0])}" if intruders else ""))

    # Pins
    groups = plan["slice_pin_groups"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    wrong = [name for name, pin in signal_pins.items()
             if pin["layer"] != plan["slice_pin_layer"] or pin["y"] is None or abs(pin["y"] - die_y1) > 0.3]
    checks.expect(not wrong, "signal pins north on " + plan["slice_pin_layer"],
                  f"{len(signal_pins) - len(wrong)} of {len(signal_pins)}" + (f", not {wrong[0]}" if wrong else ""))
    spans = []
    assigned = set()
    for index in range(0, len(groups), 3):
        group, start, end = groups[index], float(groups[index + 1]), float(groups[index + 2])
        patterns = plan[f"slice_{group}_pins"]
        names = [name for name in signal_pins if matches(name, patterns) and name not in assigned]
        assigned |= set(names)
        xs = [signal_pins[name]["x"] for name in names if signal_pins[name]["x"] is not None]
        if not xs:
            checks.expect(False, f"pin group {group}", "no pins")
            continue
        inside = start * width - 0.05 <= min(xs) and max(xs) <= end * width + 0.05
        checks.expect(inside, f"pin group {group}",
                      f"{len(names)} pins from {min(xs):.2f} to {max(xs):.2f} um "
                      f"(plan {start * width:.2f} to {end * width:.2f})")
        spans.append((group, min(xs), max(xs)))
    ordered = all(spans[index][2] < spans[index + 1][1] for index in range(len(spans) - 1))
    checks.expect(ordered, "pin groups west to east", " < ".join(group for group, _low, _high in spans))
    checks.expect(assigned == set(signal_pins), "every pin in a group", f"{len(set(signal_pins) - assigned)} left")

    # Layers
    top_signal = plan["slice_signal_layers"][1]
    checks.expect(layer_index(top_signal) <= layer_index("M5"), "slice signal layers",
                  f"{'-'.join(plan['slice_signal_layers'])} (M6 for supply alone, limit M1-M6)")
    supply_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    checks.expect(supply_pins == {plan["slice_supply_pin_layer"]}, "supply pins",
                  f"on {', '.join(sorted(supply_pins)) or 'nothing'} (plan {plan['slice_supply_pin_layer']})")
    special = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    checks.expect(special and special <= set(plan["slice_supply_layers"]) | {"M3", "M4"},
                  "supply grid layers", f"{', '.join(sorted(special, key=layer_index))}"
                  f" (straps {', '.join(plan['slice_supply_layers'])}, vias between)")
    highest = max((layer_index(pin["layer"]) for pin in design["pins"].values() if pin["layer"]), default=-1)
    checks.expect(highest <= layer_index("M6"), "highest pin layer", LAYER_ORDER[highest] if highest >= 0 else "none")

    count = int(plan["slice_chains"])
    check_chains(checks, design, plan, [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(count)],
                 "slice")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def def_orient(orient):
    return {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW",
            "MYR90": "FE"}.get(orient, orient)


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise SystemExit("FAIL rows: the DEF has no rows")
    height = 0.27
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[0] + row[2] for row in rows),
            max(row[1] + row[3] * height for row in rows))


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def gap_beside(design, masters, name, west, core):
    box = component_box(design["components"][name], masters)
    edge = box[0] if west else box[2]
    limit = core[0] if west else core[2]
    nearest = abs(edge - limit)
    for other, component in design["components"].items():
        if other == name or not masters.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            continue
        other_box = component_box(component, masters)
        if other_box[1] >= box[3] or other_box[3] <= box[1]:
            continue
        if west and other_box[2] <= edge:
            nearest = min(nearest, edge - other_box[2])
        if not west and other_box[0] >= edge:
            nearest = min(nearest, other_box[0] - edge)
    return nearest


def cells_in_halos(design, masters, halo):
    blocks = [component_box(component, masters) for component in design["components"].values()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")
              and component["x"] is not None]
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        box = component_box(component, masters)
        for x0, y0, x1, y1 in blocks:
            if box[0] < x1 + halo - 1e-3 and box[2] > x0 - halo + 1e-3 and box[1] < y1 + halo - 1e-3 \
                    and box[3] > y0 - halo + 1e-3:
                intruders.append(name)
                break
    return intruders


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def check_top(checks, design, plan, masters):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    aspect = height / width
    target = number(plan, "top_aspect")
    tolerance = number(plan, "top_aspect_tolerance")
    checks.figure("top outline (um)", f"{width:.3f} x {height:.3f}")
    checks.expect(abs(aspect - target) <= tolerance * target, "outline aspect",
                  f"{aspect:.4f} (plan {target} within {100 * tolerance:.1f}%)")

    # Slices
    prefix = plan["top_slice_prefix"]
    slices = sorted((name for name in design["components"] if plain(name).startswith(prefix)), key=natural_key)
    columns, rows = int(plan["top_columns"]), int(plan["top_rows"])
    checks.expect(len(slices) == columns * rows, "slice count", f"{len(slices)} (plan {columns} x {rows})")
    orients = {design["components"][name]["orient"] for name in slices}
    checks.expect(orients == {def_orient(plan["top_slice_orient"])}, "slice orientation",
                  f"{', '.join(sorted(orients))} (plan {plan['top_slice_orient']})")
    boxes = {name: component_box(design["components"][name], masters) for name in slices}
    if len(slices) != columns * rows:
        return
    xs = sorted({round(box[0], 3) for box in boxes.values()})
    ys = sorted({round(box[1], 3) for box in boxes.values()}, reverse=True)
    checks.expect(len(xs) == columns and len(ys) == rows, "slice array", f"{len(xs)} columns, {len(ys)} rows")
    slice_width = boxes[slices[0]][2] - boxes[slices[0]][0]
    slice_height = boxes[slices[0]][3] - boxes[slices[0]][1]
    west_strip = xs[0] - die_x0
    east_strip = die_x1 - (xs[-1] + slice_width)
    column_gaps = [xs[index + 1] - (xs[index] + slice_width) for index in range(len(xs) - 1)]
    channels = [die_y1 - (ys[0] + slice_height)] + [ys[index] - (ys[index + 1] + slice_height)
                                                     for index in range(len(ys) - 1)]
    bottom = ys[-1] - die_y0
    limit = number(plan, "top_strip_max")
    checks.figure("slice (um)", f"{slice_width:.3f} x {slice_height:.3f}")
    checks.expect(max(channels) <= limit + 1e-6 and min(channels) > 0, "channel widths",
                  ", ".join(f"{channel:.3f}" for channel in channels) + f" um (limit {limit})")
    checks.expect(max(west_strip, east_strip) <= limit + 1e-6 and min(west_strip, east_strip) > 0, "strip widths",
                  f"west {west_strip:.3f}, east {east_strip:.3f} um (limit {limit})")
    checks.expect(all(abs(gap) < 1e-6 for gap in column_gaps) and abs(bottom) < 1e-6, "columns abut",
                  f"column gaps {', '.join(f'{gap:.3f}' for gap in column_gaps)}, south margin {bottom:.3f} um")
    order = [boxes[f"{prefix}{index}"][:2] for index in range(len(slices))] if all(
        f"{prefix}{index}" in boxes for index in range(len(slices))) else []
    expected = [(xs[index % columns], ys[index // columns]) for index in range(len(slices))]
    checks.expect(bool(order) and all(abs(a[0] - b[0]) < 1e-3 and abs(a[1] - b[1]) < 1e-3
                                      for a, b in zip(order, expected)),
                  "slice order", "slice n in row n / columns from the north, west column first")

    # Keep-outs: no top cell over a slice
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = component_box(component, masters)
        for x0, y0, x1, y1 in boxes.values():
            if box[0] < x1 - 1e-3 and box[2] > x0 + 1e-3 and box[1] < y1 - 1e-3 and box[3] > y0 + 1e-3:
                intruders.append(name)
                break
    checks.expect(not intruders, "slice keep-outs", f"{len(intruders)} top cells over a slice")

    # Pins
    groups = plan["top_pin_groups"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    assigned = set()
    for index in range(0, len(groups), 5):
        group, side, layer = groups[index], groups[index + 1], groups[index + 2]
        names = [name for name in signal_pins if matches(name, plan[f"top_{group}_pins"]) and name not in assigned]
        assigned |= set(names)
        wrong = [name for name in names if not on_side(signal_pins[name], side, design["die"])
                 or signal_pins[name]["layer"] != layer]
        checks.expect(names and not wrong, f"pins {group}",
                      f"{len(names) - len(wrong)} of {len(names)} on the {side} edge on {layer}"
                      + (f", not {wrong[0]}" if wrong else ""))
    checks.expect(assigned == set(signal_pins), "every pin in a group", f"{len(set(signal_pins) - assigned)} left")
    if "top_texel_order" in plan:
        checks.expect(*texel_order(plan, signal_pins))

    # Layers
    checks.expect(plan["top_signal_layers"][1] == "M7" and plan["top_over_slice_layers"] == ["M6", "M7"],
                  "top signal layers", f"{'-'.join(plan['top_signal_layers'])}, over slices "
                  f"{' '.join(plan['top_over_slice_layers'])}")
    checks.expect(plan["top_mesh_layers"] == ["M8", "M9"], "power mesh layers", " ".join(plan["top_mesh_layers"]))
    special = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    checks.expect(set(plan["top_mesh_layers"]) <= special
                  and special <= set(plan["top_supply_layers"]) | {"M3", "M4", "M5", "M6"},
                  "supply grid layers", f"{', '.join(sorted(special, key=layer_index))}"
                  f" (straps {', '.join(plan['top_supply_layers'])}, vias between)")
    highest = max((layer_index(pin["layer"]) for pin in signal_pins.values() if pin["layer"]), default=-1)
    checks.expect(highest <= layer_index("M7"), "highest signal pin layer",
                  LAYER_ORDER[highest] if highest >= 0 else "none")
    slice_master = masters.get(design["components"][slices[0]]["master"], {})
    closed = {layer for layer in slice_master.get("obs", set()) if layer.startswith("M")}
    checks.expect({"M1", "M2", "M3", "M4", "M5"} <= closed and not closed & {"M6", "M7"}, "slice abstract",
                  f"closed on {', '.join(sorted(closed, key=layer_index))}, M6 and M7 open")

    # Chains: the top's own, and each slice chain joined to its ports. A slice
    # chain ends on one flop of the top in the north channel, whose scan and
    # data inputs both take the slice's chain end and whose output drives the
    # port through buffers alone.
    slice_chains = int(plan["slice_chains"])
    first = slice_chains * len(slices)
    channel_floor = die_y1 - number(plan, "top_channel")
    by_pin = net_index(design)
    terminals = set()
    unjoined = []
    for index, name in enumerate(slices):
        for chain in range(slice_chains):
            port = index * slice_chains + chain
            label = f"{plain(name)} chain {chain}"
            into = reachable_sinks(design, by_pin, by_pin.get(("PIN", f"scan_in[{port}]")))
            if (name, f"scan_in[{chain}]") not in into:
                unjoined.append(f"{label} not fed from scan_in[{port}]")
                continue
            out_net = by_pin.get((name, f"scan_out[{chain}]"))
            out = set(net_loads(design, by_pin, out_net, (name, f"scan_out[{chain}]"))) if out_net else set()
            ends = {inst for inst, _pin in out}
            flop = next(iter(ends)) if len(ends) == 1 else None
            if flop is None or out != {(flop, "SI"), (flop, "D")} \
                    or not design["components"][flop]["master"].startswith("SDFH"):
                unjoined.append(f"{label} does not end on one top flop")
                continue
            if net_loads(design, by_pin, by_pin.get((flop, "QN")), (flop, "QN")) != [("PIN", f"scan_out[{port}]")]:
                unjoined.append(f"{label} ends on {plain(flop)}, which does not drive scan_out[{port}] alone")
                continue
            y = design["components"][flop]["y"]
            if y is None or y < channel_floor:
                unjoined.append(f"{label} ends on {plain(flop)} outside the north channel")
                continue
            terminals.add(flop)

    count = int(plan["top_chains"])
    check_chains(checks, design, plan,
                 [(f"scan_in[{first + chain}]", f"scan_out[{first + chain}]") for chain in range(count)], "top",
                 terminals)
    checks.expect(not unjoined, "slice chains at the top ports",
                  f"{len(slices) * slice_chains - len(unjoined)} of {len(slices) * slice_chains} "
                  f"through a top flop in the north channel" + (f", not {unjoined[0]}" if unjoined else ""))


def texel_order(plan, signal_pins):
    """The texel pins run bit by bit from south to north, the lanes of a bit side by side."""
    lanes = int(plan["top_lanes"])
    fields = plan["top_texel_order"]
    expected = []
    for index in range(0, len(fields), 4):
        port, width, first, last = fields[index], int(fields[index + 1]), int(fields[index + 2]), \
            int(fields[index + 3])
        for bit in range(first, last + 1):
            expected.append({f"{port}[{lane * width + bit}]" for lane in range(lanes)})
    names = [name for name in signal_pins if name.startswith("tex_")]
    found = sorted(names, key=lambda name: signal_pins[name]["y"] if signal_pins[name]["y"] is not None else -1)
    groups = [set(found[index:index + lanes]) for index in range(0, len(found), lanes)]
    wrong = [index for index, (found_bit, planned) in enumerate(zip(groups, expected)) if found_bit != planned]
    good = len(groups) == len(expected) and not wrong
    detail = f"{len(expected)} bits of {lanes} lanes" if good else \
        f"{len(groups)} groups for {len(expected)} bits, first out of order at {wrong[0] if wrong else len(groups)}"
    return good, "texel pins by bit", detail


def on_side(pin, side, die):
    if pin["x"] is None:
        return False
    x0, y0, x1, y1 = die
    return {"west": abs(pin["x"] - x0) < 0.3, "east": abs(pin["x"] - x1) < 0.3,
            "north": abs(pin["y"] - y1) < 0.3, "south": abs(pin["y"] - y0) < 0.3}[side]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's plan to the floorplan targets.")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", action="append", default=[],
                        help="plan files, read in order, a later value replacing an earlier one")
    parser.add_argument("--lef", action="append", default=[], help="further views, such as the slice abstract")
    arguments = parser.parse_args()

    plans = arguments.plan or ["flow/common/plan.tcl"]
    for path in [arguments.def_file] + plans + arguments.lef:
        if not os.path.exists(path):
            print(f"FAIL missing file {path}")
            return 1
    plan = {}
    for path in plans:
        plan.update(read_plan(path))
    masters = read_lef_masters(kit_lefs() + arguments.lef)
    design = read_def(arguments.def_file)
    checks = Checks()
    print(f"{arguments.level}: {arguments.def_file}")
    try:
        if arguments.level == "slice":
            check_slice(checks, design, plan, masters)
        else:
            check_top(checks, design, plan, masters)
    except (KeyError, ValueError, IndexError) as problem:
        print(f"FAIL the check could not run: {problem!r}")
        return 1
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 and checks.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
