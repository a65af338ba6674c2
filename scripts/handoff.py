#!/usr/bin/env python3
# ============================================================================
# handoff.py  Gathers the hand-off views, reports and manifest
# ============================================================================

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import zlib

FLOW_FILES = {
    "gds":        ("gds/{design}.gds", "GDS"),
    "lef":        ("lef/{design}.lef", "LEF"),
    "liberty_ss": ("liberty/{design}_ss.lib", "Liberty, SS"),
    "liberty_tt": ("liberty/{design}_tt.lib", "Liberty, TT"),
    "liberty_ff": ("liberty/{design}_ff.lib", "Liberty, FF"),
    "netlist":    ("netlist/{design}.v", "netlist of the flow"),
    "spef":       ("spef/{design}.flow.spef", "SPEF of the flow"),
    "sdc":        ("sdc/{design}.flow.sdc", "SDC of the flow"),
}
TIMING_REPORTS = ("setup", "hold", "max_slew", "max_capacitance", "max_fanout", "max_skew",
                  "min_period", "min_pulse_width")
PART_KEYS = {"design", "config", "signoff", "loop", "copies", "slice_gds"} | set(FLOW_FILES)
SOURCED = re.compile(r"^\s*source\s+\[file join \$here ([^\]\s]+)\]")
SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)")
LOOP_LINE = re.compile(r"^loop slack: ([-+]?\d+(?:\.\d+)?) ps$")
PATH_LINE = re.compile(r"^loop worst path: (.+)$")


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def git(*words):
    return subprocess.run(("git",) + words, capture_output=True, text=True, check=True).stdout.strip()


def commit_record():
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    return {
        "describe": git("describe", "--always", "--dirty"),
        "hash": git("rev-parse", "HEAD"),
        "dirty": bool(changed),
        "changed_files": changed,
    }


# ----------------------------------------------------------------------------
# Plan of one part
# ----------------------------------------------------------------------------
def parse_part(words):
    name, settings = words[0], {}
    if not re.fullmatch(r"[A-Z][0-9]/(slice|top)", name):
        raise Failure(f"part {name} is not named STEPPING/LEVEL")
    for word in words[1:]:
        key, _, value = word.partition("=")
        if key not in PART_KEYS or not value:
            raise Failure(f"part {name}: unknown or empty setting {word}")
        settings[key] = value
    for key in ("design", "config", "signoff"):
        if key not in settings:
            raise Failure(f"part {name}: no {key}= given")
    return name, settings


def sourced_files(sdc, root):
    """Files that a mode's SDC sources beside itself, and the outside ones."""
    inside, outside, pending = [], [], [sdc]
    while pending:
        path = pending.pop()
        with open(path) as handle:
            for line in handle:
                local = SOURCED.match(line)
                if local:
                    child = os.path.normpath(os.path.join(os.path.dirname(path), local.group(1)))
                    if child not in inside:
                        inside.append(child)
                        pending.append(child)
                elif SOURCE_LINE.match(line):
                    outside.append(SOURCE_LINE.match(line).group(1))
    return [os.path.relpath(child, root) for child in inside], outside


def plan_part(name, settings, args):
    """List every copy of a part as (destination, source, kind, origin)."""
    design = settings["design"]
    signoff = settings["signoff"]
    copies = []

    for key, (destination, kind) in FLOW_FILES.items():
        if key not in settings:
            raise Failure(f"part {name}: no {key}= given")
        path, _, stage = settings[key].partition("@")
        copies.append((destination.format(design=design), path, kind, ("flow", os.path.dirname(path), stage)))

    run = ("signoff", signoff, "")
    config = settings["config"]
    copies.append((f"signoff/{os.path.basename(config)}", config, "sign-off configuration",
                   ("repository", config, "")))
    copies.append(("signoff/report.json", f"{signoff}/report.json", "sign-off report", run))
    copies.append((f"netlist/{design}.routed.v", f"{signoff}/layout/final.v",
                   "routed netlist of sign-off, the netlist of its SPEF", run))
    for corner in args.corners:
        copies.append((f"spef/{design}_{corner.lower()}.spef", f"{signoff}/parasitics/{corner}.spef",
                       f"SPEF of sign-off, {corner}", run))
    for mode in args.modes:
        for corner in args.corners:
            folder = f"timing/{mode}/{corner}"
            for report in TIMING_REPORTS:
                copies.append((f"{folder}/{report}.rpt", f"{signoff}/{folder}/{report}.rpt",
                               f"{report} report, {mode} {corner}", run))
            copies.append((f"{folder}/effective.sdc", f"{signoff}/{folder}/effective.sdc",
                           f"SDC as sign-off applied it, {mode} {corner}", run))
    for net in args.nets:
        for suffix, kind in (("voltage.csv", "voltage"), ("current.csv", "current"), ("log", "log")):
            copies.append((f"ir/{net}.{suffix}", f"{signoff}/ir/{net}.{suffix}", f"static IR {kind}, {net}", run))

    # Each mode's SDC with the files that it sources, in the same layout
    for mode in args.modes:
        sdc = os.path.join(args.constraints, f"{design}.{mode}.sdc")
        copies.append((f"sdc/{design}.{mode}.sdc", sdc, f"SDC, mode {mode}", ("repository", sdc, "")))
        if os.path.isfile(sdc):
            inside, outside = sourced_files(sdc, args.constraints)
            for relative in inside:
                source = os.path.join(args.constraints, relative)
                copies.append((f"sdc/{relative}", source, f"SDC sourced by mode {mode}", ("repository", source, "")))
            settings.setdefault("outside", set()).update(outside)

    if "loop" in settings:
        for suffix in ("rpt", "log"):
            copies.append((f"timing/loop_slack.{suffix}", f"{settings['loop']}.{suffix}",
                           "bit-pointer loop slack on sign-off parasitics", ("loop", signoff, "")))
    return copies


# ----------------------------------------------------------------------------
# Sign-off run of a part
# ----------------------------------------------------------------------------
def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("name", "verdict", "inputs"):
        if key not in report:
            raise Failure(f"{path} has no {key}")
    return report


def timed_scenes(report):
    """Modes and corners of sign-off's setup and hold items."""
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    found = set()
    for item in items:
        words = item.get("name", "").split("/")
        if len(words) == 3 and words[0] in ("setup", "hold"):
            found.add((words[1], words[2]))
    return found


def input_path(key, args):
    """Where a file that sign-off names as an input lies now."""
    if key.startswith("build/"):
        return os.path.join(args.source, key[len("build/"):])
    return key


def input_key(path, args):
    absolute = os.path.abspath(path)
    source = os.path.abspath(args.source)
    if absolute.startswith(source + os.sep):
        return "build/" + os.path.relpath(absolute, source)
    return os.path.relpath(absolute)


def changed_inputs(report, args):
    changed = []
    for key, digest in sorted(report["inputs"].items()):
        path = input_path(key, args)
        if not os.path.isfile(path):
            changed.append(f"{key} (missing now)")
        elif sha256(path) != digest:
            changed.append(key)
    return changed


# ----------------------------------------------------------------------------
# Slice copies in a top's GDS
# ----------------------------------------------------------------------------
def cell_print(layout, cell):
    records = sorted(f"{inst.cell.name} {inst.trans} {inst.size()}" for inst in cell.each_inst())
    shapes = sorted(f"{layout.get_info(index)} {cell.shapes(index).size()}" for index in layout.layer_indexes()
                    if cell.shapes(index).size())
    return hashlib.sha256("\n".join(records + shapes).encode()).hexdigest(), len(records)


def check_top_gds(top_gds, slice_gds, design, copies):
    import klayout.db

    top = klayout.db.Layout()
    top.read(top_gds)
    block = klayout.db.Layout()
    block.read(slice_gds)
    top_cell, slice_cell = top.cell(design), block.cell(design)
    if top_cell is None or slice_cell is None:
        raise Failure(f"no cell {design} in {top_gds if top_cell is None else slice_gds}")
    placed = sum(1 for parent in top.top_cell().each_inst() if parent.cell.name == design)
    if placed != copies:
        raise Failure(f"{top_gds} places {placed} copies of {design}, not {copies}")
    merged, instances = cell_print(top, top_cell)
    own, _ = cell_print(block, slice_cell)
    if merged != own:
        raise Failure(f"the {design} cell in {top_gds} is not the layout of {slice_gds}")
    return f"{placed} copies of {design}, {instances} instance records each, equal to {shown(slice_gds)}"


# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10001 10001", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
BIN_UM = 1.08
RAMP = ((68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37))
EMPTY = (235, 235, 235)


def colour(share):
    position = min(max(share, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    weight = position - index
    return tuple(round(low + (high - low) * weight) for low, high in zip(RAMP[index], RAMP[index + 1]))


def draw_text(pixels, text, left, top, scale=2):
    import numpy
    for number, char in enumerate(text):
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + (number * 6 + column) * scale
                    pixels[y:y + scale, x:x + scale] = numpy.uint8(0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+) V$")
WORST_LINE = re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$")


def ir_log(path):
    """Supply voltage and worst drop that the IR run printed, in volts."""
    found = {}
    with open(path) as handle:
        for line in handle:
            for key, pattern in (("supply", SUPPLY_LINE), ("worst", WORST_LINE)):
                match = pattern.match(line.strip())
                if match:
                    found[key] = float(match.group(1))
    if set(found) != {"supply", "worst"}:
        raise Failure(f"{path} gives no supply voltage and worst drop")
    return found["supply"], found["worst"]


def drop_map(csv_path, png_path, net, nominal, size):
    """Worst drop per pixel of a net's voltage table, north up."""
    import numpy

    xs, ys, drops = [], [], []
    with open(csv_path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                drops.append(abs(nominal - float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{csv_path} line {number} is not a location and a voltage")
    if not drops:
        raise Failure(f"{csv_path} holds no voltage")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)

    # A bin spans several cell rows, so that rows without a supply pin on a
    # net leave no empty stripes, and is then drawn as a square of pixels
    pitch = max(max(xs.max() - xs.min(), ys.max() - ys.min()) / size, BIN_UM)
    width = int((xs.max() - xs.min()) / pitch) + 1
    height = int((ys.max() - ys.min()) / pitch) + 1
    columns = ((xs - xs.min()) / pitch).astype(int)
    rows = height - 1 - ((ys - ys.min()) / pitch).astype(int)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)
    scale = max(1, size // max(width, height))
    worst = numpy.repeat(numpy.repeat(worst, scale, axis=0), scale, axis=1)
    width, height = width * scale, height * scale

    low, high = float(drops.min()), float(drops.max())
    span = high - low or 1.0
    margin, header, bar = 8, 24, 16
    label = f"{high * 1000:.2f} mV"
    canvas_width = margin + width + margin + bar + margin + 12 * len(label) + margin
    canvas_height = header + height + margin
    pixels = numpy.full((max(canvas_height, header + 7 * 14), canvas_width, 3), 255, dtype=numpy.uint8)

    ramp = numpy.array([colour(share) for share in numpy.linspace(0.0, 1.0, 256)], dtype=numpy.uint8)
    shares = numpy.clip(((worst - low) / span * 255).round(), 0, 255).astype(int)
    tile = ramp[shares]
    tile[worst < 0] = EMPTY
    pixels[header:header + height, margin:margin + width] = tile

    bar_left = margin + width + margin
    for row in range(height):
        pixels[header + row, bar_left:bar_left + bar] = ramp[round(255 * (1 - row / max(height - 1, 1)))]
    draw_text(pixels, net, margin, 5)
    draw_text(pixels, label, bar_left + bar + margin, header)
    draw_text(pixels, f"{low * 1000:.2f} mV", bar_left + bar + margin, header + height - 14)
    write_png(png_path, pixels)
    return {"worst_drop_mv": round(high * 1000, 3), "points": int(drops.size),
            "bin_um": round(pitch, 3), "picture": f"{width} x {height} pixels, north up"}


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def origin_text(origin, verdicts, signoff):
    kind, where, stage = origin
    run = f"sign-off run {shown(signoff)} ({verdicts[signoff]})"
    if kind == "flow":
        if stage:
            return f"flow stage {stage} in {shown(where)} (log {shown(os.path.join(where, stage + '.log'))})"
        return f"flow folder {shown(where)}, stage not named"
    if kind == "signoff":
        return run
    if kind == "loop":
        return f"loop slack script on {run}"
    if kind == "map":
        return f"drawn by the gathering script from {stage}, {run}"
    return f"repository file {shown(where)}"


def write_manifest(out, manifest):
    with open(os.path.join(out, "MANIFEST.json"), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")

    lines = [
        "Balistes-TDU hand-off",
        "",
        f"Commit   {manifest['commit']['describe']} ({manifest['commit']['hash']})",
        f"Tree     {'dirty, ' + str(len(manifest['commit']['changed_files'])) + ' files changed' if manifest['commit']['dirty'] else 'clean'}",
        f"Source   {manifest['source']}",
        f"Written  {manifest['written']}",
        f"Parts    {', '.join(manifest['parts'])}",
    ]
    if manifest["not_gathered"]:
        lines.append(f"Left out {', '.join(manifest['not_gathered'])} (not asked for, so this hand-off is partial)")
    with open(os.path.join(out, "SHA256SUMS"), "w") as sums:
        for name, part in manifest["parts"].items():
            lines += ["", f"{name}  {part['design']}, sign-off {part['signoff']['folder']}: "
                          f"{part['signoff']['name']} {part['signoff']['verdict']}"]
            if "loop_slack_ps" in part:
                lines.append(f"  loop slack {part['loop_slack_ps']:+.1f} ps at {part['loop_corner']}, "
                             f"{part['loop_path']}")
            if "top_gds" in part:
                lines.append(f"  GDS: {part['top_gds']}")
            for net, figures in part["ir_maps"].items():
                lines.append(f"  IR map {net}: worst drop {figures['worst_drop_mv']} mV over {figures['points']} pins "
                             f"(sign-off's report {figures['reported_worst_drop_mv']} mV, supply {figures['supply_v']} V)")
            if part["sdc_outside"]:
                lines.append(f"  the SDC also sources {', '.join(part['sdc_outside'])}, which is not copied")
            for entry in part["files"]:
                lines.append(f"  {entry['sha256']}  {entry['path']}")
                lines.append(f"      {entry['kind']}; {entry['made_by']}; sign-off {entry['verdict']}; {entry['read_by_signoff']}")
                sums.write(f"{entry['sha256']}  {entry['path']}\n")
    with open(os.path.join(out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Gathering
# ----------------------------------------------------------------------------
def remove_previous(out, names):
    """Removes an earlier hand-off, so that no part of it is taken for this one."""
    for name in ("MANIFEST.json", "MANIFEST.txt", "SHA256SUMS"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    for stepping in sorted({name.split("/")[0] for name in names}):
        shutil.rmtree(os.path.join(out, stepping), ignore_errors=True)


def gather(args):
    parts = [parse_part(words) for words in args.part]
    names = [name for name, _ in parts]
    plans = {name: plan_part(name, settings, args) for name, settings in parts}

    # Every input is looked for before anything is written
    missing = []
    for name, settings in parts:
        signoff = settings["signoff"]
        absent = [(source, kind) for _, source, kind, _ in plans[name] if not os.path.isfile(source)]
        if not os.path.isdir(signoff):
            count = sum(1 for source, _ in absent if source.startswith(signoff + "/"))
            missing.append(f"{name}: no sign-off run at {shown(signoff)} ({settings['config']}), "
                           f"so its {count} files are missing")
            absent = [(source, kind) for source, kind in absent if not source.startswith(signoff + "/")]
        missing += [f"{name}: {shown(source)} ({kind})" for source, kind in absent]
    missing += [f"{name}: {shown(settings['slice_gds'])} (GDS of the slice that the top holds)"
                for name, settings in parts if "slice_gds" in settings and not os.path.isfile(settings["slice_gds"])]
    if missing:
        raise Failure("missing inputs:\n  " + "\n  ".join(missing))

    errors = []
    reports, verdicts, changed = {}, {}, {}
    for name, settings in parts:
        signoff = settings["signoff"]
        reports[name] = read_report(f"{signoff}/report.json")
        verdicts[signoff] = reports[name]["verdict"]
        changed[name] = changed_inputs(reports[name], args)
        timed = timed_scenes(reports[name])
        wanted = {(mode, corner) for mode in args.modes for corner in args.corners}
        if timed != wanted:
            errors.append(f"{name}: sign-off timed {sorted(timed)}, the hand-off takes {sorted(wanted)}")
        if changed[name]:
            errors.append(f"{name}: files that sign-off read have changed since its run in {shown(signoff)}: "
                          + ", ".join(changed[name]))
    if errors:
        raise Failure("the sign-off runs do not fit this hand-off:\n  " + "\n  ".join(errors))

    staging = os.path.join(args.out, "incomplete")
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    manifest = {
        "commit": commit_record(),
        "source": shown(args.source),
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        "parts": {},
        "not_gathered": [name for name in args.expected if name not in names],
    }

    for name, settings in parts:
        design, signoff, report = settings["design"], settings["signoff"], reports[name]
        print(f"handoff: {name} from {shown(signoff)}, sign-off {report['verdict']}", flush=True)
        record = {
            "design": design,
            "config": settings["config"],
            "signoff": {"folder": shown(signoff), "name": report["name"], "verdict": report["verdict"],
                        "version": report.get("version"), "not_run": report.get("not_run", [])},
            "sdc_outside": sorted(settings.get("outside", ())),
            "ir_maps": {},
            "files": [],
        }

        for destination, source, kind, origin in plans[name]:
            target = os.path.join(staging, name, destination)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            digest = sha256(target)
            key = input_key(source, args)
            if key in report["inputs"]:
                if report["inputs"][key] != digest:
                    errors.append(f"{name}: {shown(source)} differs from the file that sign-off read")
                read = "the file that sign-off read"
            elif origin[0] in ("signoff", "loop"):
                read = "written by sign-off" if origin[0] == "signoff" else "timed on sign-off's output"
            else:
                read = "not read by sign-off"
            if origin[0] == "flow" and origin[2] and not os.path.isfile(os.path.join(origin[1], origin[2] + ".log")):
                errors.append(f"{name}: no log of stage {origin[2]} in {shown(origin[1])}")
            record["files"].append({"path": f"{name}/{destination}", "kind": kind, "source": shown(source),
                                    "made_by": origin_text(origin, verdicts, signoff), "verdict": report["verdict"],
                                    "read_by_signoff": read, "sha256": digest, "bytes": os.path.getsize(target)})

        for net in args.nets:
            voltage = f"{signoff}/ir/{net}.voltage.csv"
            destination = f"ir/{net}.png"
            target = os.path.join(staging, name, destination)
            supply, worst = ir_log(f"{signoff}/ir/{net}.log")
            record["ir_maps"][net] = drop_map(voltage, target, net, supply, args.map_size)
            record["ir_maps"][net].update(supply_v=supply, reported_worst_drop_mv=round(worst * 1000, 3))
            origin = ("map", signoff, f"ir/{net}.voltage.csv")
            record["files"].append({"path": f"{name}/{destination}", "kind": f"static IR drop map, {net}",
                                    "source": shown(voltage), "made_by": origin_text(origin, verdicts, signoff),
                                    "verdict": report["verdict"], "read_by_signoff": "drawn from sign-off's output",
                                    "sha256": sha256(target), "bytes": os.path.getsize(target)})

        if "loop" in settings:
            with open(f"{settings['loop']}.rpt") as handle:
                lines = [line.strip() for line in handle]
            figure = next((LOOP_LINE.match(line) for line in lines if LOOP_LINE.match(line)), None)
            path = next((PATH_LINE.match(line) for line in lines if PATH_LINE.match(line)), None)
            corner = re.search(r"corner (\w+)", lines[0]) if lines else None
            if not figure or not path or not corner:
                errors.append(f"{name}: {settings['loop']}.rpt gives no corner, loop slack and worst path")
            else:
                record["loop_slack_ps"] = float(figure.group(1))
                record["loop_path"] = path.group(1)
                record["loop_corner"] = corner.group(1)

        if "slice_gds" in settings:
            try:
                record["top_gds"] = check_top_gds(settings["gds"].partition("@")[0], settings["slice_gds"],
                                                  args.block, int(settings.get("copies", "1")))
            except Failure as failure:
                errors.append(f"{name}: {failure}")

        manifest["parts"][name] = record

    if errors:
        shutil.rmtree(staging, ignore_errors=True)
        raise Failure("the gathered files do not agree:\n  " + "\n  ".join(errors))

    write_manifest(staging, manifest)
    remove_previous(args.out, args.expected + names)
    for entry in os.listdir(staging):
        if entry in ("MANIFEST.json", "MANIFEST.txt", "SHA256SUMS"):
            os.replace(os.path.join(staging, entry), os.path.join(args.out, entry))
    for stepping in sorted({name.split("/")[0] for name in names}):
        os.makedirs(os.path.join(args.out, stepping), exist_ok=True)
        for level in os.listdir(os.path.join(staging, stepping)):
            os.replace(os.path.join(staging, stepping, level), os.path.join(args.out, stepping, level))
    shutil.rmtree(staging)
    files = sum(len(part["files"]) for part in manifest["parts"].values())
    print(f"handoff: {files} files of {len(names)} parts in {shown(args.out)}, "
          f"commit {manifest['commit']['describe']}")
    if manifest["not_gathered"]:
        print(f"handoff: partial, {', '.join(manifest['not_gathered'])} not asked for")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="the build folder that the inputs lie in")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--net", action="append", required=True, help="a supply net with an IR report")
    parser.add_argument("--block", default="tdu_slice", help="the hardened block that a top's GDS holds")
    parser.add_argument("--map-size", type=int, default=480, help="long side of the drop map in pixels")
    parser.add_argument("--expected", nargs="+", default=[], help="every part of a whole hand-off")
    parser.add_argument("--part", nargs="+", action="append", required=True,
                        help="STEPPING/LEVEL followed by KEY=VALUE settings")
    args = parser.parse_args()
    args.nets = list(dict.fromkeys(args.net))

    try:
        gather(args)
    except Failure as failure:
        remove_previous(args.out, args.expected + [words[0] for words in args.part])
        print(f"ERROR handoff: {failure}", file=sys.stderr)
        print(f"ERROR handoff: nothing gathered, and no earlier hand-off is left in {shown(args.out)}",
              file=sys.stderr)
        return 1
    except Exception:
        remove_previous(args.out, args.expected + [words[0] for words in args.part])
        raise
    return 0


if __name__ == "__main__":
    sys.exit(main())
