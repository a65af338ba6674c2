#!/usr/bin/env python3
# ============================================================================
# merge_gds.py  Routed DEF with the kit's cell layouts to GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

DRAWN_DATATYPE = 0
PIN_DATATYPE = 251
METALS = {19, 20} | {10 * level for level in range(3, 10)}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files that hold the cells' layouts")
    parser.add_argument("--empty", default="^$", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def load_options(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to the DEF's folder, where the vias
    # would be lost without a word, so every LEF is given here by its own path.
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layout_files = arguments.gds
    options.lefdef_config = config
    return options


def read_design(arguments):
    layout = db.Layout()
    layout.read(arguments.def_file, load_options(arguments))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge: {len(tops)} top cells in {arguments.def_file}")
    return layout, tops[0]


# ----------------------------------------------------------------------------
# Checks and pins
# ----------------------------------------------------------------------------
def check_cells(layout, top, empty_pattern):
    allowed = re.compile(empty_pattern)
    empty, placed = [], set()
    for instance in top.each_inst():
        placed.add(instance.cell_index)
    for index in placed:
        cell = layout.cell(index)
        if cell.bbox().empty() and not allowed.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")
    blank = sorted(layout.cell(index).name for index in placed if layout.cell(index).bbox().empty())
    return len(placed), blank


# A hardened block's GDS brings its own copies of the kit's cells, which the
# reader renames CELL$1 and so on. Each copy that equals the kit's cell is
# replaced by it, so every cell stands once in the file.
def same_cell(layout, first, second):
    if first.bbox() != second.bbox() or first.child_instances() != second.child_instances():
        return False
    return all(first.shapes(index).size() == second.shapes(index).size() for index in layout.layer_indexes())


def merge_copies(layout):
    originals = {}
    for copy in layout.each_cell():
        match = re.fullmatch(r"(.+)\$\d+", copy.name)
        original = layout.cell(match.group(1)) if match else None
        if original is not None and same_cell(layout, original, copy):
            originals[copy.cell_index()] = original.cell_index()
    parents = {parent for index in originals for parent in layout.cell(index).each_parent_cell()}
    for parent in parents:
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index in originals:
                instance.cell_index = originals[instance.cell_index]
    for index in originals:
        layout.delete_cell(index)
    return len(originals)


# The pins of the block stand on the pin datatype only. The kit's DRC deck
# and a parent's router read drawn metal, so each pin is drawn there too.
def draw_pins(layout, top):
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or info.layer not in METALS:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        region = db.Region(top.shapes(index))
        top.shapes(drawn).insert(region)
        copied += region.count()
    return copied


def main():
    arguments = parse_arguments()
    layout, top = read_design(arguments)
    masters, blank = check_cells(layout, top, arguments.empty)
    merged = merge_copies(layout)
    pins = draw_pins(layout, top)
    # No time stamps, so that the same DEF always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"merge: {top.name} with {masters} cell masters, {merged} copies of cells merged, {pins} pin shapes drawn, "
          f"no layout for {', '.join(blank) or 'none'}, written to {arguments.out}")


if __name__ == "__main__":
    main()
