#!/usr/bin/env python3
# ============================================================================
# spare_report.py  Spare cells of a layout, by region and type
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

from check_floorplan import plain, read_lef_masters

# ----------------------------------------------------------------------------
# Spare types
# ----------------------------------------------------------------------------
# Cell and data inputs of each type. The flop's clock pin is left out,
# because it sits on the clock net and never on a tie.
SPARE_TYPES = {
    "inv":   ("INVx2",    ("A",)),
    "nand2": ("NAND2x1",  ("A", "B")),
    "nor2":  ("NOR2x1",   ("A", "B")),
    "aoi21": ("AOI21x1",  ("A1", "A2", "B")),
    "oai21": ("OAI21x1",  ("A1", "A2", "B")),
    "aoi22": ("AOI22x1",  ("A1", "A2", "B1", "B2")),
    "oai22": ("OAI22x1",  ("A1", "A2", "B1", "B2")),
    "xor2":  ("XOR2x1",   ("A", "B")),
    "xnor2": ("XNOR2x1",  ("A", "B")),
    "mux2":  ("AO22x1",   ("A1", "A2", "B1", "B2")),
    "buf":   ("BUFx2",    ("A",)),
    "bufx4": ("BUFx4",    ("A",)),
    "flop":  ("DFFHQNx1", ("D",)),
}
TIE_CELL   = "TIELOx1"
TIE_PIN    = "L"
TIE_FANOUT = 16
PREFIX     = "spare_"
NAME       = re.compile(rf"^{PREFIX}(\w+)_({'|'.join(SPARE_TYPES)}|tie)_([1-9]\d*)$")
SUFFIX     = "_ASAP7_75t_(R|L|SL)"

COMPONENT_KEYS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY",
                  "UNPLACED", "PLACED", "FIXED", "COVER"}
NET_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "USE", "SOURCE", "WEIGHT", "SHIELDNET", "VPIN", "SUBNET",
            "XTALK", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY",
            "SHAPE", "MASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
def cell_kind(master, masters):
    """Filler, tap, macro or cell, from the LEF class or else the master's name."""
    view = masters.get(master)
    if view:
        if view["class"].startswith("CORE SPACER"):
            return "filler"
        if "WELLTAP" in view["class"] or "ENDCAP" in view["class"]:
            return "tap"
        if not view["class"].startswith("CORE"):
            return "macro"
        return "cell"
    if master.startswith(("FILLER", "DECAP")):
        return "filler"
    if master.startswith("TAPCELL"):
        return "tap"
    return "cell" if "_ASAP7_75t_" in master else "macro"


# Signal pins of each master with their direction, for cells other than
# spares whose inputs a metal-only change has put on ties
def read_lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif master and words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[:2] == ["END", pin]:
                if direction and use in ("SIGNAL", "CLOCK"):
                    pins[master][pin] = direction
                pin = None
    return pins


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# Statements in COMPONENTS and NETS are read token by token, and any token
# that does not fit stops the report, so that a cell is never lost silently.
def read_def(path):
    design = {"dbu": 1000, "components": {}, "nets": {}}
    section = None
    tokens = []
    start = 0
    for number, line in enumerate(open(path), 1):
        words = re.sub(r"(^|\s)#.*", "", line).split()
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])
            elif len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                section, declared, found = words[0], int(words[1]), 0
            continue
        if words == ["END", section]:
            if tokens:
                raise DefError(f"line {start}: statement without its closing ';'")
            if found != declared:
                raise DefError(f"{section} declares {declared} entries and holds {found}")
            section = None
            continue
        for word in words:
            if not tokens:
                if word != "-":
                    raise DefError(f"line {number}: cannot read {section}: {line.strip()}")
                start = number
            elif word == "-":
                raise DefError(f"line {start}: statement without its closing ';'")
            if word != ";":
                tokens.append(word)
                continue
            if section == "COMPONENTS":
                read_component(design, tokens, start)
            else:
                read_net(design, tokens, start)
            found += 1
            tokens = []
    if section:
        raise DefError(f"no END {section}")
    if not design["components"]:
        raise DefError("no COMPONENTS section")
    return design


def read_component(design, tokens, line):
    if len(tokens) < 3 or tokens[2] == "+":
        raise DefError(f"line {line}: component without a master: {' '.join(tokens)}")
    name, master = tokens[1], tokens[2]
    component = {"master": master, "x": None, "y": None, "orient": None}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens) or tokens[index + 1] not in COMPONENT_KEYS:
            raise DefError(f"line {line}: cannot read component {name} at '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            place = tokens[index:index + 5]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS \
                    or not all(re.fullmatch(r"-?\d+", value) for value in place[1:3]):
                raise DefError(f"line {line}: cannot read the placement of {name}")
            component.update(x=int(place[1]) / design["dbu"], y=int(place[2]) / design["dbu"], orient=place[4])
            index += 5
        while index < len(tokens) and tokens[index] != "+":
            index += 1
    if name in design["components"]:
        raise DefError(f"line {line}: component {name} appears twice")
    design["components"][name] = component


def read_net(design, tokens, line):
    if len(tokens) < 2:
        raise DefError(f"line {line}: net without a name")
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        group = tokens[index:index + 4]
        if len(group) < 4 or group[3] != ")":
            raise DefError(f"line {line}: cannot read a connection of net {name}")
        pins.append((group[1], group[2]))
        index += 4
    if index < len(tokens) and tokens[index] != "+":
        raise DefError(f"line {line}: cannot read net {name} at '{tokens[index]}'")
    for position in range(index, len(tokens)):
        key = tokens[position + 1] if position + 1 < len(tokens) else ""
        if tokens[position] == "+" and key not in NET_KEYS:
            raise DefError(f"line {line}: cannot read net {name} at '+ {key}'")
    design["nets"][name] = pins


# ----------------------------------------------------------------------------
# Spare state
# ----------------------------------------------------------------------------
def survey(design, lef_pins):
    faults = []
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net

    # Names and masters
    spares = {}
    ties = {}
    rejected = set()
    for name, component in design["components"].items():
        if not plain(name).startswith(PREFIX):
            continue
        match = NAME.match(plain(name))
        rejected.add(name)
        if not match:
            faults.append(f"name {plain(name)} does not follow spare_<region>_<type>_<n>")
            continue
        region, kind, _serial = match.groups()
        cell = TIE_CELL if kind == "tie" else SPARE_TYPES[kind][0]
        if not re.fullmatch(cell + SUFFIX, component["master"]):
            faults.append(f"{plain(name)} is a {component['master']}, not a {cell} as its name says")
            continue
        rejected.discard(name)
        inputs = list(SPARE_TYPES[kind][1]) if kind != "tie" else []
        output = {"tie": TIE_PIN, "flop": "QN"}.get(kind, "Y")
        entry = {"region": region, "kind": kind, "master": component["master"], "inputs": inputs,
                 "output": output, "state": "faulty"}
        (ties if kind == "tie" else spares)[name] = entry

    # A tie net is known by its driver, whatever its name, and carries spare
    # inputs and the inputs of cells that a change left with no reader. A
    # spare already reported for its name or master is not reported again
    # here.
    tie_nets = set()
    tied = defaultdict(list)
    for name in ties:
        net = net_of.get((name, TIE_PIN))
        if net is None:
            continue
        tie_nets.add(net)
        if len(design["nets"][net]) - 1 > TIE_FANOUT:
            faults.append(f"tie {plain(name)} drives {len(design['nets'][net]) - 1} pins, more than {TIE_FANOUT}")
        for inst, pin in design["nets"][net]:
            if (inst, pin) == (name, TIE_PIN) or inst in rejected \
                    or (inst in spares and pin in spares[inst]["inputs"]):
                continue
            if inst in design["components"] and inst not in spares and inst not in ties:
                tied[inst].append(pin)
            else:
                faults.append(f"tie net {plain(net)} drives {plain(inst)}/{pin}, which is not a spare input")

    # A tied cell has every input on a tie and drives nothing
    for inst, pins in tied.items():
        label = plain(inst)
        master = design["components"][inst]["master"]
        directions = lef_pins.get(master)
        if not directions:
            faults.append(f"{label} is on a tie, and no LEF gives the pins of {master}")
            continue
        for pin in pins:
            if directions.get(pin) != "INPUT":
                faults.append(f"tie net drives {label}/{pin}, which is not an input of {master}")
        inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
        for pin in inputs:
            if (inst, pin) not in net_of:
                faults.append(f"floating input {label}/{pin}")
        logic = [pin for pin in inputs if (inst, pin) in net_of and net_of[(inst, pin)] not in tie_nets]
        if logic:
            faults.append(f"{label} has inputs on ties and on logic nets ({', '.join(logic)})")
        outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
        loads = [load for pin in outputs if (inst, pin) in net_of
                 for load in design["nets"][net_of[(inst, pin)]] if load != (inst, pin)]
        if loads and not logic:
            more = f" and {len(loads) - 1} more pins" if len(loads) > 1 else ""
            faults.append(f"{label} drives {plain(loads[0][0])}/{loads[0][1]}{more} while every input is on a tie")

    # Free or used
    for name, spare in spares.items():
        label = plain(name)
        floating = [pin for pin in spare["inputs"] if (name, pin) not in net_of]
        for pin in floating:
            faults.append(f"floating input {label}/{pin}")
        if spare["kind"] == "flop" and (name, "CLK") not in net_of:
            faults.append(f"spare flop {label} has its clock pin on no net")
            floating.append("CLK")
        net = net_of.get((name, spare["output"]))
        loads = [pin for pin in design["nets"].get(net, []) if pin != (name, spare["output"])]
        logic = [pin for pin in spare["inputs"] if (name, pin) in net_of and net_of[(name, pin)] not in tie_nets]
        if floating:
            continue
        if loads and not logic:
            more = f" and {len(loads) - 1} more pins" if len(loads) > 1 else ""
            faults.append(f"{label} drives {plain(loads[0][0])}/{loads[0][1]}{more} while every input is still on a tie")
        elif logic and not loads:
            faults.append(f"{label} has inputs on logic nets ({', '.join(logic)}) and its output drives nothing")
        else:
            spare["state"] = "used" if logic else "free"
    if not spares:
        faults.append("no spare cell in the layout")
    return spares, ties, dict(tied), faults


def center(component, masters):
    width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(title, header, rows, text=(0,)):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(value).ljust(width) if column in text else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    print("\n".join(lines) + "\n")


def short(name):
    return re.sub(r"\$_\w+_$", "", plain(name))


def count_spares(spares):
    counts = defaultdict(lambda: {"count": 0, "free": 0, "used": 0, "masters": set()})
    for spare in spares.values():
        for key in ((spare["region"], spare["kind"]), (spare["region"], "total"), ("total", "total")):
            counts[key]["count"] += 1
            counts[key]["masters"].add(spare["master"])
            if spare["state"] != "faulty":
                counts[key][spare["state"]] += 1
    return counts


def nearest_spares(design, masters, spares, registers):
    free = [(center(design["components"][name], masters), spare["kind"]) for name, spare in spares.items()
            if spare["state"] == "free" and design["components"][name]["x"] is not None]
    nearest = {}
    for register in registers:
        nearest[register] = {}
        if design["components"][register]["x"] is None:
            continue
        x, y = center(design["components"][register], masters)
        for (spare_x, spare_y), kind in free:
            distance = abs(spare_x - x) + abs(spare_y - y)
            nearest[register][kind] = min(nearest[register].get(kind, distance), distance)
    return nearest


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Counts a layout's spare cells and checks their ties.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--near", action="append", default=[], metavar="PATTERN",
                        help="registers, as a glob on unescaped names, measured to the nearest free spares")
    parser.add_argument("--expect", action="append", default=[], metavar="REGION=N")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    try:
        masters = read_lef_masters(arguments.lef)
        lef_pins = read_lef_pins(arguments.lef)
        design = read_def(arguments.def_file)
    except OSError as problem:
        print(f"FAIL spares: cannot read {problem.filename}")
        return 1
    except (DefError, ValueError, IndexError) as problem:
        print(f"FAIL spares: {arguments.def_file}: {problem}")
        return 1
    spares, ties, tied, faults = survey(design, lef_pins)
    print(f"spares: {arguments.def_file}\n")

    # Counts
    counts = count_spares(spares)
    regions = sorted({spare["region"] for spare in spares.values()})
    rows = []
    for region in regions:
        for kind in [kind for kind in SPARE_TYPES if (region, kind) in counts] + ["total"]:
            entry = counts[(region, kind)]
            cells = ", ".join(sorted(entry["masters"])) if kind != "total" else ""
            rows.append([region, kind, entry["count"], entry["free"], entry["used"], cells])
    whole = counts[("total", "total")]
    rows.append(["total", "", whole["count"], whole["free"], whole["used"], ""])
    table("Spare cells by region and type", ["region", "type", "count", "free", "used", "cells"], rows,
          text=(0, 1, 5))

    # Share of the placed cells
    census = defaultdict(int)
    for component in design["components"].values():
        census[cell_kind(component["master"], masters)] += 1
    placed = max(census["cell"], 1)
    tied_inputs = sum(len(pins) for pins in tied.values())
    print(f"  tie cells     {len(ties)}")
    print(f"  tied cells    {len(tied)} besides the spares, with {tied_inputs} inputs on ties")
    print(f"  placed cells  {census['cell']}, every component but {census['filler']} fillers and decaps, "
          f"{census['tap']} tap cells and {census['macro']} macros, " + ("by LEF class" if masters else "by name"))
    print(f"  spare share   {100 * whole['count'] / placed:.2f}% of the placed cells, "
          f"{100 * (whole['count'] + len(ties)) / placed:.2f}% with the ties\n")

    # Nearest free spares
    registers = []
    for pattern in arguments.near:
        found = [name for name in design["components"] if fnmatch.fnmatchcase(plain(name), pattern)]
        if not found:
            faults.append(f"--near {pattern} matches no component")
        registers += [name for name in found if name not in registers]
    nearest = nearest_spares(design, masters, spares, registers)
    if registers:
        kinds = [kind for kind in SPARE_TYPES if any(spare["kind"] == kind for spare in spares.values())]
        rows = [[short(register)] + [f"{nearest[register][kind]:.1f}" if kind in nearest[register] else "-"
                                     for kind in kinds] for register in registers]
        farthest = [[entry[kind] for entry in nearest.values() if kind in entry] for kind in kinds]
        rows.append(["farthest"] + [f"{max(values):.1f}" if values else "-" for values in farthest])
        basis = "cell centres" if masters else "placement origins, as no LEF was given"
        table(f"Nearest free spare of each type (um, Manhattan, {basis})", ["register"] + kinds, rows)

    # Expected counts
    for expect in arguments.expect:
        region, _, value = expect.partition("=")
        found = counts[(region, "total")]["count"] if (region, "total") in counts else 0
        if not value.isdigit():
            faults.append(f"--expect {expect} is not REGION=N")
        elif found != int(value):
            faults.append(f"region {region} has {found} spares, expected {value}")

    if arguments.json:
        report = {"def": arguments.def_file, "placed_cells": census["cell"], "ties": len(ties),
                  "tied_cells": {plain(inst): sorted(pins) for inst, pins in sorted(tied.items())},
                  "tied_inputs": tied_inputs,
                  "spares": [{"region": region, "type": kind, "count": entry["count"], "free": entry["free"],
                              "used": entry["used"], "cells": sorted(entry["masters"])}
                             for (region, kind), entry in sorted(counts.items())],
                  "nearest": {plain(register): {kind: round(distance, 3) for kind, distance in entry.items()}
                              for register, entry in nearest.items()},
                  "faults": faults}
        with open(arguments.json, "w") as stream:
            json.dump(report, stream, indent=1)

    for fault in faults:
        print(f"FAIL spares: {fault}")
    if faults:
        return 1
    print(f"PASS spares: {whole['count']} spares in {len(regions)} regions ({whole['free']} free, "
          f"{whole['used']} used), {len(ties)} ties, {len(tied)} tied cells with {tied_inputs} inputs, "
          f"{len(registers)} registers measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
