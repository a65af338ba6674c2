#!/usr/bin/env python3
# ============================================================================
# coupling_bound.py  Layer coupling bound across the slice boundary
# ============================================================================

import argparse
import os
import re
import sys

BLOCK_LAYER = "M5"
TOP_LAYER = "M6"


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Capacitance per length from the extraction rules
# ----------------------------------------------------------------------------
# Each row of a rules table holds the spacing to the neighbour on the same
# layer, the coupling to that neighbour, the capacitance to the plane and the
# resistance, in pF and ohm per um. The largest plane value of the table is
# taken, which is that of a wire with its neighbours far away.
def plane_capacitance(rules, title):
    rows = []
    width = None
    inside = False
    with open(rules) as handle:
        for line in handle:
            text = line.strip()
            if text == title:
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("DIST"):
                found = re.search(r"width\s+([0-9.eE+-]+)", text)
                if found:
                    width = float(found.group(1))
                continue
            if text.startswith("END"):
                break
            fields = text.split()
            if len(fields) != 4:
                raise Failure(f"unparsed row of \"{title}\" in {rules}: {text}")
            rows.append((float(fields[0]), float(fields[2])))
    if not rows or width is None:
        raise Failure(f"no table \"{title}\" with its wire width in {rules}")
    spacing, picofarads = max(rows, key=lambda row: row[1])
    return picofarads * 1000.0, spacing, width


# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
# Wire segments of one layer, by net, from the NETS section of a DEF, in
# database units. A via ends the path on its layer. A net under a
# non-default rule carries that rule's width on the layer.
def layer_segments(path, layer):
    segments = {}
    units = None
    die = None
    blocks = []
    rule_widths = {}
    net_rules = {}
    rule = None
    net = None
    in_nets = False
    in_components = False
    in_rules = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                fields = line.split()
                if line.startswith("NONDEFAULTRULES"):
                    in_rules = True
                elif line.startswith("END NONDEFAULTRULES"):
                    in_rules = False
                elif in_rules and fields[:1] == ["-"]:
                    rule = fields[1]
                elif in_rules and fields[:3] == ["+", "LAYER", layer] and "WIDTH" in fields:
                    rule_widths[rule] = float(fields[fields.index("WIDTH") + 1])
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    in_components = False
                elif in_components and ("FIXED" in line or "PLACED" in line):
                    fields = line.split()
                    if len(fields) > 2 and fields[0] == "-":
                        blocks.append(fields)
                elif line.startswith("NETS"):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = plain(stripped.split()[1])
            if "NONDEFAULTRULE" in line:
                words = line.split()
                net_rules[net] = words[words.index("NONDEFAULTRULE") + 1]
            if (" ROUTED " + layer + " ") not in line and (" NEW " + layer + " ") not in line \
                    and (" FIXED " + layer + " ") not in line:
                continue
            tokens = stripped.replace("(", " ( ").replace(")", " ) ").split()
            for keyword in ("ROUTED", "NEW", "FIXED"):
                if keyword in tokens:
                    start = tokens.index(keyword) + 2
                    break
            points = []
            index = start
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" and points else float(values[0])
                    y = points[-1][1] if values[1] == "*" and points else float(values[1])
                    points.append((x, y))
                    index = close + 1
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token == "MASK":
                    index += 2
                elif token in (";", "+"):
                    break
                else:
                    break
            for first, second in zip(points, points[1:]):
                segments.setdefault(net, []).append((first, second))
    if units is None or die is None:
        raise Failure(f"{path} has no units or die area")
    widths = {net: rule_widths[net_rules[net]] / units for net in segments
              if net in net_rules and net_rules[net] in rule_widths}
    return segments, units, die, blocks, widths


def block_size(lef, block):
    inside = False
    with open(lef) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["MACRO", block]:
                inside = True
            elif inside and fields[:1] == ["SIZE"]:
                return float(fields[1]), float(fields[3])
            elif inside and fields[:2] == ["END", block]:
                break
    raise Failure(f"no size of {block} in {lef}")


def overlap(first, second, box):
    (x0, y0), (x1, y1) = first, second
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0.0
        return max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        return max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    raise Failure(f"diagonal wire from {first} to {second}")


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A copy of the SPEF with the added capacitance to ground on every listed
# net, shared over the net's own wire nodes in proportion to the capacitance
# they already carry
def write_spef(source, target, added):
    scale = None
    names = {}
    wanted = {}
    done = set()
    with open(source) as reader, open(target, "w") as writer:
        in_map = False
        block = None
        for line in reader:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    writer.writelines(grounded(block, wanted[block_net], scale))
                    done.add(block_net)
                    block = None
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                factors = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
                if unit.upper() not in factors:
                    raise Failure(f"unknown capacitance unit in {source}: {line.strip()}")
                scale = float(value) * factors[unit.upper()]
            elif re.match(r"\*[A-Z]", line):
                in_map = line.startswith("*NAME_MAP")
            elif in_map and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
                if names[index] in added:
                    wanted[index] = added[names[index]]
            if line.startswith("*D_NET"):
                index = line.split()[1]
                key = index if index in names else plain(index)
                if index not in names and key in added:
                    wanted[index] = added[key]
                if index in wanted:
                    block = [line]
                    block_net = index
                    continue
            writer.write(line)
    if scale is None:
        raise Failure(f"{source} gives no capacitance unit")
    found = {names.get(index, plain(index)) for index in done}
    return sorted(name for name in added if name not in found)


def grounded(block, femtofarads, scale):
    net = block[0].split()[1]
    weights = {}
    nodes = set()
    last = 0
    section = None
    cap_end = None
    for number, line in enumerate(block):
        fields = line.split()
        if not fields:
            continue
        if fields[0].startswith("*") and not fields[0][1:].isdigit() and ":" not in fields[0]:
            if section == "*CAP" and cap_end is None:
                cap_end = number
            section = fields[0]
            continue
        if section != "*CAP":
            continue
        last = max(last, int(fields[0]))
        node = fields[1]
        nodes.add(node)
        if node.startswith(net + ":"):
            weights[node] = weights.get(node, 0.0) + float(fields[-1])
    if cap_end is None:
        raise Failure(f"net {net} has no capacitance section")

    # A net written without inner nodes takes it at its pins
    if not weights:
        weights = {node: 1.0 for node in nodes}
    if not weights:
        raise Failure(f"net {net} has wires in the layout but no node in its parasitics")
    total = sum(weights.values())
    lines = []
    for node in sorted(weights):
        share = weights[node] / total if total > 0 else 1.0 / len(weights)
        last += 1
        lines.append(f"{last} {node} {femtofarads * share / scale:.6g}\n")
    head = block[0].split()
    head[2] = f"{float(head[2]) + femtofarads / scale:.6g}"
    return [" ".join(head) + "\n"] + block[1:cap_end] + lines + block[cap_end:]


# ----------------------------------------------------------------------------
# Bound
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Adds the capacitance between the top's wires over each "
                                     "block copy and the block's wires under them, as if the other layer were full")
    parser.add_argument("--rules", required=True, help="extraction rules of the kit")
    parser.add_argument("--block", required=True, help="module name of the block")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--copies", type=int, required=True, help="copies of the block in the top")
    parser.add_argument("--miller", type=float, default=1.0, help="factor on every added capacitance")
    parser.add_argument("--out", required=True, help="folder for the SPEF copies and the net lists")
    arguments = parser.parse_args()

    for path in (arguments.rules, arguments.top_def, arguments.block_def, arguments.block_lef,
                 arguments.top_spef, arguments.block_spef):
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
    os.makedirs(arguments.out, exist_ok=True)

    number = {name: int(name[1:]) for name in (BLOCK_LAYER, TOP_LAYER)}
    top_rate, top_spacing, top_width = plane_capacitance(
        arguments.rules, f"Metal {number[TOP_LAYER]} OVER {number[BLOCK_LAYER]}")
    block_rate, block_spacing, block_width = plane_capacitance(
        arguments.rules, f"Metal {number[BLOCK_LAYER]} UNDER {number[TOP_LAYER]}")
    print(f"coupling bound: {TOP_LAYER} over a full {BLOCK_LAYER} {top_rate:.4f} fF/um "
          f"(at {top_spacing} um spacing), {BLOCK_LAYER} under a full {TOP_LAYER} {block_rate:.4f} fF/um "
          f"(at {block_spacing} um spacing), Miller factor {arguments.miller:g}")

    # Block outlines in the top
    width, height = block_size(arguments.block_lef, arguments.block)
    top_segments, top_units, _, components, top_wide = layer_segments(arguments.top_def, TOP_LAYER)
    block_segments, block_units, block_die, _, block_wide = layer_segments(arguments.block_def, BLOCK_LAYER)

    # The tables hold wires of the least width only
    for layer, wide, table in ((TOP_LAYER, top_wide, top_width), (BLOCK_LAYER, block_wide, block_width)):
        wider = sorted(net for net, microns in wide.items() if microns > table + 1e-6)
        if wider:
            raise Failure(f"{len(wider)} nets have {layer} wires wider than the {table} um of the rules table, "
                          f"first {', '.join(wider[:3])}")
    die_size = ((block_die[2] - block_die[0]) / block_units, (block_die[3] - block_die[1]) / block_units)
    if abs(die_size[0] - width) > 1e-3 or abs(die_size[1] - height) > 1e-3:
        raise Failure(f"{arguments.block} is {width} x {height} um in its LEF and "
                      f"{die_size[0]} x {die_size[1]} um in its DEF")
    boxes = []
    for fields in components:
        if fields[2] != arguments.block:
            continue
        at = fields.index("(")
        x, y = float(fields[at + 1]), float(fields[at + 2])
        turned = fields[at + 4] in ("W", "E", "FW", "FE")
        size_x, size_y = (height, width) if turned else (width, height)
        boxes.append((x, y, x + size_x * top_units, y + size_y * top_units))
    if len(boxes) != arguments.copies:
        raise Failure(f"{len(boxes)} copies of {arguments.block} placed in {arguments.top_def}, "
                      f"not {arguments.copies}")

    # Added capacitance by net
    rate = {"top": top_rate, "block": block_rate}
    added = {"top": {}, "block": {}}
    length = {"top": {}, "block": {}}
    for net, pieces in top_segments.items():
        over = sum(overlap(first, second, box) for first, second in pieces for box in boxes) / top_units
        if over > 0:
            length["top"][net] = over
    for net, pieces in block_segments.items():
        wire = sum(abs(second[0] - first[0]) + abs(second[1] - first[1]) for first, second in pieces)
        if wire > 0:
            length["block"][net] = wire / block_units
    for level in ("top", "block"):
        for net, microns in length[level].items():
            added[level][net] = microns * rate[level] * arguments.miller

    # SPEF copies and net lists
    sources = {"top": arguments.top_spef, "block": arguments.block_spef}
    layers = {"top": f"{TOP_LAYER} over copies", "block": BLOCK_LAYER}
    for level in ("top", "block"):
        target = os.path.join(arguments.out, f"{level}.spef")
        missing = write_spef(sources[level], target, added[level])
        if missing:
            raise Failure(f"{len(missing)} nets with {layers[level]} wires have no parasitics in "
                          f"{sources[level]}, first {', '.join(missing[:3])}")
        with open(os.path.join(arguments.out, f"{level}.nets.tsv"), "w") as table:
            table.write("net\tlength_um\tadded_ff\n")
            for net in sorted(added[level], key=lambda name: -added[level][name]):
                table.write(f"{net}\t{length[level][net]:.3f}\t{added[level][net]:.4f}\n")
        worst = max(added[level], key=lambda name: added[level][name])
        print(f"coupling bound: {level} {len(added[level])} nets, {sum(length[level].values()):.1f} um of "
              f"{layers[level]}, {sum(added[level].values()):.1f} fF added, most {added[level][worst]:.3f} fF "
              f"on {worst}")
    print(f"coupling bound: {len(boxes)} copies of {arguments.block}, SPEF copies in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL coupling bound: {failure}")
        sys.exit(1)
