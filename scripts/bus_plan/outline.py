#!/usr/bin/env python3
# Layout outline against the bus plan

import argparse
import json
import sys

TOLERANCE_UM = 0.0005


def read_outline(path):
    """Die and core of a DEF in um, the core being the rows' bounding box."""
    units = None
    die = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count_x, count_y, step_x = (float(words[index]) for index in (3, 4, 7, 9, 11))
                rows.append((x, y, x + max(count_x, 1) * step_x, count_y))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                break
    if units is None or die is None:
        raise SystemExit(f"bus_plan: FAIL, {path} gives no units or no die area")
    if len({row[1] for row in rows}) < 2 or any(row[3] != 1 for row in rows):
        raise SystemExit(f"bus_plan: FAIL, {path} has no rows of one site height to take the core from")

    # the height of one row from the pitch of the rows
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)
    size = lambda box: [round((box[2] - box[0]) / units, 4), round((box[3] - box[1]) / units, 4)]
    return size(die), size(core)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    outlines = json.load(open(args.plan)).get("outlines", {})
    if args.outline not in outlines:
        print(f"bus_plan: FAIL, the plan has no outline {args.outline}, only {', '.join(sorted(outlines)) or 'none'}")
        return 1
    planned = outlines[args.outline]
    die, core = read_outline(args.def_file)
    print(f"bus_plan: outline {args.outline}, die {die[0]} x {die[1]} um, core {core[0]} x {core[1]} um in {args.def_file}")

    # compare with the plan's sizes for that outline
    failed = False
    for label, found, key in (("die", die, "die_um"), ("core", core, "core_um")):
        wanted = planned[key]
        if any(abs(value - target) > TOLERANCE_UM for value, target in zip(found, wanted)):
            print(f"bus_plan: FAIL, the layout's {label} is {found[0]} x {found[1]} um, "
                  f"the plan's {args.outline} outline has {wanted[0]} x {wanted[1]} um")
            failed = True
    if not failed:
        print(f"bus_plan: the layout has the plan's {args.outline} outline")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
