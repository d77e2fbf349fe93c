#!/usr/bin/env python3
"""Write a DEF of an outline's die, rows, pins and a block of spine cells."""

import argparse
import os
import sys

from scan_def import UNITS, def_name

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import PLATFORM_DIR, read_lef, read_settings  # noqa: E402

CELL = "INVx2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--pins", required=True, help="pin file of the pin stage")
    parser.add_argument("--swap", nargs=2, metavar="PIN", help="exchange the places of two pins")
    parser.add_argument("--stack", nargs=2, metavar="PIN", help="move the second pin onto the first one's place")
    parser.add_argument("--rows", type=int, default=10, help="rows from the core's south edge, 0 for every row")
    parser.add_argument("--spine-use", type=float, default=30.0, help="cell area over row area in the spine, in %%")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings = read_settings(path, settings)
    site = round(float(settings["site_width"]) * UNITS)
    row = round(float(settings["row_height"]) * UNITS)
    margin = round(float(settings["core_margin"]) * UNITS)
    sites = int(settings["core_sites"])
    die = (sites * site + 2 * margin, int(settings["core_rows"]) * row + 2 * margin)
    rows = args.rows or int(settings["core_rows"])

    # cells side by side from the spine's west edge, row after row
    cell_width = round(read_lef([f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_R_1x_220121a.lef"])[CELL]["size"][0] * UNITS)
    spine_x = margin + round(float(settings["west_field_end"]) * UNITS)
    spine_width = round(float(settings["spine_end"]) * UNITS) - round(float(settings["west_field_end"]) * UNITS)
    per_row = int(spine_width * args.spine_use / 100) // cell_width
    cells = []
    for index in range(rows):
        for slot in range(per_row):
            cells.append((f"u_warp_fetch.fill_{index}_{slot}", spine_x + slot * cell_width, margin + index * row))

    # pins as the pin stage places them, two of them exchanged
    pins = []
    with open(args.pins) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                pins.append([words[0], words[1], *(int(word) for word in words[2:8]), words[8]])
    if args.swap:
        first, second = (next(pin for pin in pins if pin[0] == name) for name in args.swap)
        first[6:8], second[6:8] = second[6:8], first[6:8]
    if args.stack:
        first, second = (next(pin for pin in pins if pin[0] == name) for name in args.stack)
        second[6:8] = first[6:8]

    with open(args.out, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN outline_case ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n")
        for index in range(rows):
            orient = "N" if index % 2 == 0 else "FS"
            handle.write(f"ROW ROW_{index} asap7sc7p5t {margin} {margin + index * row} {orient} "
                         f"DO {sites} BY 1 STEP {site} 0 ;\n")
        handle.write(f"COMPONENTS {len(cells)} ;\n")
        for name, x, y in cells:
            handle.write(f"    - {def_name(name)} {CELL} + PLACED ( {x} {y} ) N ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n")
        for name, layer, low_x, low_y, high_x, high_y, x, y, status in pins:
            handle.write(f"    - {name} + NET {name} + USE SIGNAL\n      + PORT\n"
                         f"        + LAYER {layer} ( {low_x} {low_y} ) ( {high_x} {high_y} )\n"
                         f"        + {status} ( {x} {y} ) N ;\n")
        handle.write("END PINS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")
    print(f"outline_def: die {die[0] / UNITS} x {die[1] / UNITS} um, {rows} rows, {len(cells)} spine cells, "
          f"{len(pins)} pins{' with ' + ' and '.join(args.swap) + ' exchanged' if args.swap else ''}"
          f"{' with ' + args.stack[1] + ' on ' + args.stack[0] if args.stack else ''}, in {args.out}")


if __name__ == "__main__":
    main()
