#!/usr/bin/env python3
# ============================================================================
# power_report.py  Power of a sign-off run by unit and group
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

from netlist import KIT_CELL, NetlistError, read_netlist

# ----------------------------------------------------------------------------
# Groups and names
# ----------------------------------------------------------------------------
GROUPS = [
    ("clock",      "clock"),
    ("registers",  "regs"),
    ("logic",      "logic"),
    ("hold",       "hold"),
    ("spares",     "spares"),
    ("sram",       "SRAM lib"),
    ("sram_added", "SRAM add"),
    ("leakage",    "leakage"),
    ("blocks",     "blocks"),
]

SIGNOFF_SPLIT = ("clock", "sequential", "combinational", "macro", "leakage")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER   = re.compile(r"^(BUF|INV|CKINV|HB\d)")
TIE        = re.compile(r"^TIE(LO|HI)")
FILL       = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HOLD       = re.compile(r"^hold(_bound)?\d+$")
SPARE      = "spare_"
GENERATED  = re.compile(r"^_[\d_]+$")

CONTENTS = {
    "clock":      "clock gates, clock-tree buffers and inverters",
    "registers":  "flip-flops and latches",
    "logic":      "other cells",
    "hold":       "hold repair buffers",
    "spares":     "spare and tie cells",
    "sram":       "SRAM Liberty power, leakage included",
    "sram_added": "[power.macro_mw] at each SRAM",
    "leakage":    "leakage of every cell but the macros",
    "blocks":     "hardened blocks",
}

TOLERANCE_PCT = 1.0


class ReportError(Exception):
    pass


def base_name(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_instances(path):
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) < 5:
                raise ReportError(f"{path}: line {number} has {len(words)} columns")
            instances[words[0]] = {"master": words[1], "internal": float(words[2]) * 1e3,
                                   "switching": float(words[3]) * 1e3, "leakage": float(words[4]) * 1e3}
    if not instances:
        raise ReportError(f"{path} lists no instance")
    return instances


# Lines of the form: set "::so::activity(NAME.PIN)" {RATE DUTY}, the rate in
# transitions a second
def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            match = line_form.match(line.rstrip("\n"))
            if match:
                activity[unescape(match.group(1))] = float(match.group(2))
    if not activity:
        raise ReportError(f"{path} holds no activity")
    return activity


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and words[0] == "PIN":
                pin = words[1]
                pins[master][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[master][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[master][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return pins


def read_macro_power(path):
    """[power.macro_mw] of a sign-off configuration and of the files it includes."""
    table = {}
    seen = set()
    pending = [path]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        with open(current, "rb") as stream:
            config = tomllib.load(stream)
        table.update(config.get("power", {}).get("macro_mw", {}))
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return table


def power_item(report, name):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    return ""


# A power-only run has no timing figures, so the period is the one that the
# power check states for the workload's clock.
def workload_period(report, path):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"runs \S+ at ([\d.]+) ns", item.get("text", ""))
        if item.get("name", "").startswith("period/") and match:
            return float(match.group(1))
    raise ReportError(f"{path} states no period of the workload's clock")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise ReportError(f"{path} has no figure {name}")
    return float(value)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, netlist_path, lef_pins):
        modules = read_netlist(netlist_path)
        if len(modules) != 1:
            raise ReportError(f"{netlist_path} holds {len(modules)} modules, a flat netlist has one")
        module = next(iter(modules.values()))
        alias = {}
        for left, right in module.assigns:
            alias[left] = alias.get(right, right)

        self.master = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.output_pins = defaultdict(list)
        self.clock_pins = defaultdict(list)
        self.clock_pin_names = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        missing = set()
        for port, (direction, _) in module.ports.items():
            for bit in module.port_bits(port):
                net = alias.get(bit, bit)
                if direction == "input":
                    self.driver[net] = None
                else:
                    self.loads[net].append((None, bit))
        for name, (master, connections) in module.instances.items():
            self.master[name] = master
            views = lef_pins.get(master)
            if views is None:
                missing.add(master)
                continue
            for pin, net in connections.items():
                view = views.get(pin)
                if view is None or view["use"] in ("POWER", "GROUND") or net.startswith("const:"):
                    continue
                net = alias.get(net, net)
                if view["direction"] == "OUTPUT":
                    self.outputs[name].append(net)
                    self.output_pins[name].append(pin)
                    self.driver[net] = name
                else:
                    self.inputs[name].append(net)
                    self.loads[net].append((name, pin))
                    if view["use"] == "CLOCK" or pin.lower() == "clk":
                        self.clock_pins[name].append(net)
                        self.clock_pin_names[name].append(pin)
        if missing:
            raise ReportError(f"no LEF view of {', '.join(sorted(missing))}")

    def fanout(self, name):
        return [load for net in self.outputs[name] for load, _ in self.loads[net]]

    def fanin(self, name):
        return [self.driver.get(net) for net in self.inputs[name]]


# The clock network is every buffer and inverter on the way back from a
# clock pin, up to a clock gate or the root. A register behind a gate has
# one on that way.
def trace_clocks(design, stdcell):
    network = set()
    gated = {}
    behind = {}
    for name, nets in design.clock_pins.items():
        for net in nets:
            path = []
            while net not in behind:
                source = design.driver.get(net)
                base = stdcell.get(source) if source else None
                if base and CLOCK_GATE.match(base):
                    behind[net] = True
                elif not base or not REPEATER.match(base) or len(design.inputs[source]) != 1:
                    behind[net] = False
                else:
                    network.add(source)
                    path.append(net)
                    net = design.inputs[source][0]
            for step in path:
                behind[step] = behind[net]
            gated[name] = gated.get(name, False) or behind[net]
    return network, gated


def reach_masks(design, cells, endpoint_mask, port_mask, forward):
    """OR of the masks of the instances and ports that each cell's cone ends at."""
    masks = {}
    for start in cells:
        stack = [start]
        visiting = set()
        while stack:
            name = stack[-1]
            if name in masks:
                stack.pop()
                continue
            neighbours = design.fanout(name) if forward else design.fanin(name)
            if name not in visiting:
                visiting.add(name)
                stack += [other for other in neighbours if other in cells and other not in masks
                          and other not in visiting]
                continue
            # A cell met again on its own cone closes a loop and adds nothing
            mask = 0
            for other in neighbours:
                if other in cells:
                    mask |= masks.get(other, 0)
                elif other is None:
                    mask |= port_mask
                else:
                    mask |= endpoint_mask(other)
            masks[name] = mask
            stack.pop()
    return masks


def spread(design, labels, cells, candidates, order, backward):
    """Units of cells by the nearest placed instances that they drive, or else that drive them."""
    placed = {}
    votes = defaultdict(Counter)
    reached = set()
    frontier = set()

    def vote(source, unit):
        for neighbour in (design.fanin(source) if backward else design.fanout(source)):
            if neighbour in cells and neighbour not in reached:
                votes[neighbour][unit] += 1
                frontier.add(neighbour)

    for name, unit in labels.items():
        vote(name, unit)
    while frontier:
        level = sorted(frontier)
        frontier = set()
        reached.update(level)
        for name in level:
            allowed = candidates.get(name)
            choices = {unit: count for unit, count in votes[name].items() if allowed is None or unit in allowed}
            if choices:
                placed[name] = min(choices, key=lambda unit: (-choices[unit], order[unit]))
        for name in level:
            if name in placed:
                vote(name, placed[name])
    return placed


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def parse_units(entries):
    units = []
    for entry in entries:
        key, _, body = entry.partition("=")
        if not key or not body:
            raise ReportError(f"--unit {entry} is not NAME=PATTERNS or NAME=SOURCES>SINKS")
        if ">" in body:
            sources, _, sinks = body.partition(">")
            units.append({"name": key, "patterns": [], "sources": sources.split(","), "sinks": sinks.split(",")})
        else:
            units.append({"name": key, "patterns": body.split(","), "sources": [], "sinks": []})
    names = [unit["name"] for unit in units]
    if len(set(names)) != len(names):
        raise ReportError("a unit name is given twice")
    return units


def under(pattern, prefix):
    return pattern.startswith(prefix + ".")


def classify(names, instances, design, blocks):
    stdcell = {name: base_name(entry["master"]) for name, entry in instances.items()}
    for name, master in design.master.items():
        stdcell.setdefault(name, base_name(master))
    network, gated = trace_clocks(design, stdcell)
    kind = {}
    for name in names:
        base = stdcell[name]
        if base is None:
            kind[name] = "blocks" if instances[name]["master"] in blocks else "sram"
        elif FILL.match(base):
            kind[name] = "fill"
        elif name.startswith(SPARE) or TIE.match(base):
            kind[name] = "spares"
        elif HOLD.match(name):
            kind[name] = "hold"
        elif CLOCK_GATE.match(base) or name in network:
            kind[name] = "clock"
        elif SEQUENTIAL.match(base):
            kind[name] = "registers"
        else:
            kind[name] = "logic"
    return kind, gated


def place(names, kind, design, units, faults):
    """Unit of each instance, and how it was found."""
    named = [unit for unit in units if unit["patterns"]]
    between = [unit for unit in units if unit["sources"]]
    order = {unit["name"]: position for position, unit in enumerate(units)}
    for unit in units:
        for pattern in unit["patterns"] + unit["sources"] + unit["sinks"]:
            if not fnmatch.filter(names, pattern):
                faults.append(f"unit {unit['name']}: pattern {pattern} matches no cell")

    def first_match(name):
        return next((unit["name"] for unit in named if matches(name, unit["patterns"])), None)

    # By name. A synthesized cell keeps the name of its unit but not of the
    # submodule inside it, so it may go to any unit below that prefix.
    unit_of = {}
    how = {}
    candidates = {}
    to_place = set()
    for name in names:
        if kind[name] in ("fill", "blocks"):
            continue
        found = first_match(name)
        prefix, _, leaf = name.rpartition(".")
        if found and prefix and GENERATED.match(leaf):
            inside = {unit["name"] for unit in units
                      if any(under(pattern, prefix) for pattern in unit["patterns"] + unit["sources"] + unit["sinks"])}
            if len(inside) > 1 and name in design.master:
                candidates[name] = inside
                found = None
        if found:
            unit_of[name], how[name] = found, "name"
        elif name in design.master:
            to_place.add(name)

    # Between registers: a unit without registers of its own holds the cells
    # that only its sources drive and that reach only its sinks. Bit 0 marks a
    # cone that ends anywhere, bit 1 + i one that ends off the i-th rule.
    if between:
        every = (1 << len(between)) - 1

        def off(name, side):
            return sum(1 << index for index, unit in enumerate(between) if not matches(name, unit[side]))

        ahead = reach_masks(design, to_place, lambda name: 1 | off(name, "sinks") << 1, 1 | every << 1, True)
        behind = reach_masks(design, to_place, lambda name: 1 | off(name, "sources") << 1, 1 | every << 1, False)
        for name in sorted(to_place):
            forward, backward = ahead.get(name, 0), behind.get(name, 0)
            if not forward & backward & 1:
                continue
            allowed = candidates.get(name)
            for index, unit in enumerate(between):
                if (allowed is None or unit["name"] in allowed) and not (forward | backward) & (2 << index):
                    unit_of[name], how[name] = unit["name"], "between"
                    break
        to_place -= set(unit_of)
        for unit in between:
            if unit["name"] not in unit_of.values():
                faults.append(f"unit {unit['name']}: no cell lies between {','.join(unit['sources'])} "
                              f"and {','.join(unit['sinks'])} alone")

    # By the registers that a cell reaches, or else by its drivers
    for method, backward in (("reach", True), ("drivers", False)):
        labels = {name: unit for name, unit in unit_of.items() if name in design.master}
        for name, unit in spread(design, labels, to_place, candidates, order, backward).items():
            unit_of[name], how[name] = unit, method
        to_place -= set(unit_of)

    for name in to_place:
        found = first_match(name)
        unit_of[name], how[name] = (found, "name") if found else ("unassigned", "unassigned")
    return unit_of, how


def sum_rows(names, instances, kind, unit_of, macro_mw, blocks, figures, faults):
    rows = defaultdict(lambda: defaultdict(float))
    cells = Counter()
    notes = []
    sram_count = Counter()
    block_count = Counter()
    for name in names:
        entry = instances[name]
        dynamic = entry["internal"] + entry["switching"]
        if kind[name] == "blocks":
            block_count[entry["master"]] += 1
            continue
        key = unit_of.get(name, "fill")
        cells[key] += 1
        if kind[name] == "sram":
            rows[key]["sram"] += dynamic + entry["leakage"]
            rows[key]["sram_added"] += macro_mw.get(entry["master"], 0.0)
            sram_count[entry["master"]] += 1
        else:
            rows[key]["leakage"] += entry["leakage"]
            rows[key]["logic" if kind[name] == "fill" else kind[name]] += dynamic
    for master in sorted(sram_count):
        if master not in macro_mw:
            notes.append(f"macro {master} has no [power.macro_mw] entry, so nothing is added for it")

    # Sign-off counts each hardened block at its own run's figure, the part
    # of macro_power_mw that the SRAMs leave. Another run's figure replaces
    # it here, and the reference total changes with it.
    reference = figures["power_mw"]
    counted = figures["macro_power_mw"] - sum(row["sram"] + row["sram_added"] for row in rows.values())
    for master in blocks:
        if not block_count[master]:
            faults.append(f"--block {master}: no instance of it")
    if len(block_count) > 1 and not all(blocks[master] for master in block_count):
        faults.append("with several block masters, each --block needs its own run's report")
    for master, count in sorted(block_count.items()):
        key = f"{master} x{count}"
        signoff_each = counted / count
        if blocks[master]:
            each, source = blocks[master]
            reference += count * (each - signoff_each)
            notes.append(f"{master}: sign-off counted {count} x {signoff_each:.3f} mW, this report takes "
                         f"{count} x {each:.3f} mW from {source}")
        else:
            each = signoff_each
            notes.append(f"{master}: {count} x {each:.3f} mW, the figure that sign-off counted for each")
        rows[key]["blocks"] = each * count
        cells[key] = count
    return rows, cells, notes, reference, sram_count


def gating_figures(names, kind, unit_of, gated, design, activity, period_ns):
    """Gated flip-flops, clock edges and output toggles per unit."""
    gating = defaultdict(lambda: {"flops": 0, "gated": 0, "clocked": 0.0, "changing": 0.0, "missing": 0})
    for name in names:
        if kind[name] != "registers":
            continue
        entry = gating[unit_of[name]]
        entry["flops"] += 1
        entry["gated"] += bool(gated.get(name))
        clock = [activity.get(f"{name}.{pin}") for pin in design.clock_pin_names[name]]
        output = [activity.get(f"{name}.{pin}") for pin in design.output_pins[name]]
        if not clock or not output or None in clock + output:
            entry["missing"] += 1
            continue
        # Rising edges at the clock pin, and output toggles, per root clock cycle
        entry["clocked"] += clock[0] * period_ns * 1e-9 / 2
        entry["changing"] += output[0] * period_ns * 1e-9
    return gating


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(title, header, rows, text=(0,)):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(value).ljust(width) if column in text else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    print("\n".join(lines) + "\n")


def mw(value):
    return f"{value:.3f}"


def pct(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def read_inputs(arguments):
    paths = {}
    for key, default in (("report", "report.json"), ("instances", "power/instances.tsv"),
                         ("activity", "activity/activity.tcl"), ("netlist", "layout/final.v")):
        given = getattr(arguments, key)
        if given is None and arguments.run is None:
            raise ReportError(f"neither --{key} nor --run is given")
        paths[key] = given or os.path.join(arguments.run, default)
    for path in list(paths.values()) + arguments.lef + [arguments.config]:
        if not os.path.isfile(path):
            raise ReportError(f"cannot read {path}")
    with open(paths["report"]) as stream:
        report = json.load(stream)
    figures = {name: figure(report, name, paths["report"]) for name in ("power_mw", "macro_power_mw", "workload_ns")}
    figures["period_ns"] = workload_period(report, paths["report"])
    blocks = {}
    for entry in arguments.block:
        master, _, block_report = entry.partition("=")
        blocks[master] = None
        if block_report:
            if not os.path.isfile(block_report):
                raise ReportError(f"cannot read {block_report}")
            with open(block_report) as stream:
                blocks[master] = (figure(json.load(stream), "power_mw", block_report), block_report)
    return {"paths": paths, "report": report, "figures": figures, "blocks": blocks,
            "units": parse_units(arguments.unit),
            "instances": read_instances(paths["instances"]),
            "activity": read_activity(paths["activity"]),
            "design": Design(paths["netlist"], read_lef_pins(arguments.lef)),
            "macro_mw": read_macro_power(arguments.config)}


def main():
    parser = argparse.ArgumentParser(description="Breaks a sign-off run's power down by unit and group.")
    parser.add_argument("--run", help="sign-off output folder")
    parser.add_argument("--report", help="default RUN/report.json")
    parser.add_argument("--instances", help="default RUN/power/instances.tsv")
    parser.add_argument("--activity", help="default RUN/activity/activity.tcl")
    parser.add_argument("--netlist", help="default RUN/layout/final.v")
    parser.add_argument("--config", required=True, help="sign-off configuration, for [power.macro_mw]")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--unit", action="append", default=[], metavar="NAME=PATTERNS",
                        help="globs on instance names, first match wins, or SOURCES>SINKS for logic between "
                             "registers")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER[=REPORT]",
                        help="hardened block, counted at sign-off's figure or at REPORT's power_mw")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    try:
        inputs = read_inputs(arguments)
    except OSError as problem:
        print(f"FAIL power report: cannot read {problem.filename}")
        return 1
    except (ReportError, NetlistError, ValueError, tomllib.TOMLDecodeError) as problem:
        print(f"FAIL power report: {problem}")
        return 1
    report, figures, units, design = inputs["report"], inputs["figures"], inputs["units"], inputs["design"]
    instances, paths = inputs["instances"], inputs["paths"]

    faults = []
    names = sorted(instances)
    kind, gated = classify(names, instances, design, inputs["blocks"])
    unit_of, how = place(names, kind, design, units, faults)
    rows, cells, notes, reference, sram_count = sum_rows(names, instances, kind, unit_of, inputs["macro_mw"],
                                                         inputs["blocks"], figures, faults)
    gating = gating_figures(names, kind, unit_of, gated, design, inputs["activity"], figures["period_ns"])

    # Sums and the check against sign-off
    order = [unit["name"] for unit in units] + sorted(key for key in rows if " x" in key) + ["unassigned", "fill"]
    shown = [key for key in order if key in rows and (key != "fill" or any(rows["fill"].values()))]
    counts = Counter(kind.values())
    present = {"sram_added": counts["sram"], "leakage": len(names)}
    columns = [group for group, _ in GROUPS if present.get(group, counts[group])]
    total = {group: sum(rows[key][group] for key in shown) for group in columns}
    summed = sum(total.values())
    difference = summed - reference
    if abs(difference) > TOLERANCE_PCT / 100 * abs(reference):
        faults.append(f"rows sum to {summed:.3f} mW, {pct(abs(difference), reference)}% off the reference "
                      f"{reference:.3f} mW, more than {TOLERANCE_PCT}%")

    shown_difference = difference if abs(difference) >= 5e-4 else 0.0

    # Heading
    cycles = figures["workload_ns"] / figures["period_ns"]
    split = [(key, report.get("figures", {}).get(f"{key}_power_mw")) for key in SIGNOFF_SPLIT]
    print(f"power report: {report.get('name', '?')}, run {paths['report']}")
    print(f"  {power_item(report, 'total')}")
    print(f"  workload {figures['workload_ns']:.1f} ns, {cycles:.0f} cycles of {figures['period_ns']} ns")
    print("  sign-off's own split (mW): "
          + ", ".join(f"{label} {value:.3f}" for label, value in split if value is not None) + "\n")

    # By unit and group
    header = ["unit", "cells"] + [label for group, label in GROUPS if group in columns] + ["total", "%"]
    body = []
    for key in shown:
        row_total = sum(rows[key].values())
        body.append([key, cells[key]] + [mw(rows[key][group]) for group in columns]
                    + [mw(row_total), pct(row_total, summed)])
    body.append(["total", sum(cells[key] for key in shown)] + [mw(total[group]) for group in columns]
                + [mw(summed), "100.0"])
    table("Power by unit and group (mW, TT)", header, body)

    # By group
    labels = dict(GROUPS)
    members = {"sram_added": counts["sram"], "leakage": len(names) - counts["blocks"] - counts["sram"] - counts["fill"]}
    body = [[labels[group], members.get(group, counts[group]), mw(total[group]), pct(total[group], summed),
             CONTENTS[group]] for group in columns]
    table("Power by group (mW)", ["group", "instances", "power", "%", "contents"], body, text=(0, 4))

    # Registers
    body = []
    for key in [unit["name"] for unit in units] + ["unassigned"]:
        entry = gating.get(key)
        if not entry:
            continue
        measured = entry["flops"] - entry["missing"]
        body.append([key, entry["flops"], pct(entry["gated"], entry["flops"]), pct(entry["clocked"], measured),
                     pct(entry["changing"], measured), mw(rows[key]["registers"]), entry["missing"]])
    table("Registers by unit: clock gating and activity",
          ["unit", "flops", "gated %", "clocked %", "changing %", "power", "no activity"], body)
    print("  gated: the clock pin's net leads back through buffers to a clock gate")
    print("  clocked: rising edges at the clock pin per root clock cycle")
    print("  changing: output toggles per root clock cycle\n")

    # Placement and check
    placed = Counter(how.values())
    print(f"  placed by name           {placed['name']}")
    print(f"  placed by connectivity   {placed['between'] + placed['reach'] + placed['drivers']} "
          f"({placed['between']} between registers, {placed['reach']} by the registers they reach, "
          f"{placed['drivers']} by their drivers)")
    print(f"  unassigned               {placed['unassigned']}, {mw(sum(rows['unassigned'].values()))} mW")
    print(f"  not placed               {counts['fill']} fillers and taps, {counts['blocks']} blocks\n")
    for note in notes:
        print(f"  {note}")
    print(f"  rows sum to {summed:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f} mW"
          + (f", {reference:.3f} mW with the blocks' figures above" if reference != figures["power_mw"] else "")
          + f", difference {shown_difference:+.3f} mW ({pct(shown_difference, reference)}%)\n")

    if arguments.json:
        result = {"level": report.get("name"), "run": paths["report"], "workload": power_item(report, "total"),
                  "power_mw": figures["power_mw"], "reference_mw": reference, "sum_mw": summed,
                  "rows": {key: dict(rows[key]) for key in shown}, "cells": {key: cells[key] for key in shown},
                  "groups": total, "gating": {key: dict(entry) for key, entry in gating.items()},
                  "placed": dict(placed), "notes": notes, "faults": faults}
        with open(arguments.json, "w") as stream:
            json.dump(result, stream, indent=1)

    for fault in faults:
        print(f"FAIL power report: {fault}")
    if faults:
        return 1
    print(f"PASS power report: {summed:.3f} mW in {len(shown)} rows, within {TOLERANCE_PCT}% of {reference:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
