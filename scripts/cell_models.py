#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Kit cell models for every threshold flavour
# ============================================================================

import argparse
import glob
import os
import re
import sys

FLAVOURS      = ["L", "SL", "SRAM"]
MODEL_GROUPS  = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
REGISTER      = re.compile(r"^module\s+((?:S?DF|DFFASR)\w*?([HL])\w*_ASAP7_75t_R)\s*\(([^)]*)\)", re.M)
CLOCK_TO_Q_PS = 20


def main():
    parser = argparse.ArgumentParser(description="Writes the kit's RVT cell models for the other "
                                     "threshold flavours and a register delay file.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = []
    for group in MODEL_GROUPS:
        found = sorted(glob.glob(f"{args.kit}/asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            print(f"FAIL cell models: no {group} model under {args.kit}")
            sys.exit(1)
        sources.append(found[-1])
    sources.append(f"{args.kit}/empty.v")
    if not os.path.exists(sources[-1]):
        print(f"FAIL cell models: no physical cell stubs under {args.kit}")
        sys.exit(1)

    # The kit models RVT alone. The other flavours have the same function, so
    # copies of the RVT modules are renamed for them.
    os.makedirs(args.out, exist_ok=True)
    files = list(sources)
    registers = []
    for source in sources:
        text = open(source).read()
        for match in REGISTER.finditer(text):
            name, edge, pins = match.groups()
            output = "QN" if re.search(r"\bQN\b", pins) else "Q"
            registers.append((name[:-len("_R")], "posedge" if edge == "H" else "negedge", output))
        for flavour in FLAVOURS:
            copy = os.path.join(args.out, os.path.basename(source).replace("RVT", flavour).replace(
                "empty", f"empty_{flavour}"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(copy)

    # Zero-delay gate simulation races where a gated or buffered clock reaches
    # a register later in the same time step than its data. Every register
    # gets a clock-to-output delay, so data never overtakes a clock.
    sdf = os.path.join(args.out, "registers.sdf")
    with open(sdf, "w") as handle:
        handle.write('(DELAYFILE\n (SDFVERSION "3.0")\n (TIMESCALE 1ps)\n')
        for base, edge, output in registers:
            for flavour in ["R"] + FLAVOURS:
                handle.write(f' (CELL (CELLTYPE "{base}_{flavour}") (INSTANCE *)\n'
                             f'  (DELAY (ABSOLUTE (IOPATH ({edge} CLK) {output} '
                             f'({CLOCK_TO_Q_PS}) ({CLOCK_TO_Q_PS})))))\n')
        handle.write(")\n")

    with open(os.path.join(args.out, "cells.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"cell models: {len(files)} files, {len(registers)} register cells per flavour, delays in {sdf}")


if __name__ == "__main__":
    main()
