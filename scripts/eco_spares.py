#!/usr/bin/env python3
"""Spares near an instance"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import read_def, read_sizes  # noqa: E402
from used_spares import spare_kind  # noqa: E402

SETTING = re.compile(r"^\s*set\s+(spare_reach)\s+(\S+)")


def read_reach(paths):
    """Return spare_reach from the settings files, the last one winning."""
    reach = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = SETTING.match(line)
                if match:
                    reach = float(match.group(2))
    return reach


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the sizes")
    parser.add_argument("--settings", action="append", required=True, help="flow settings, in the order the flow reads them")
    parser.add_argument("--near", required=True, help="instance that the spares are measured from")
    parser.add_argument("--kind", required=True, help="spare kind, as in INVx2 or SDFHx1")
    parser.add_argument("--count", type=int, default=12, help="number of spares listed")
    parser.add_argument("--margin", type=float, default=20.0, help="margin beyond reach, in um, for a spare that must stay out of reach")
    args = parser.parse_args()

    # read the layout
    reach = read_reach(args.settings)
    if reach is None:
        sys.exit("eco_spares: FAIL: no spare_reach in " + " ".join(args.settings))
    sizes = read_sizes(args.lef)
    _, scale, components, _, _ = read_def(args.def_file)
    print(f"eco_spares: {len(components)} cells in {args.def_file}, reach {reach:.1f} um")

    # Take centres as the stage does, from the cell's box.
    def centre(name, master, x, y, orient):
        if master not in sizes:
            sys.exit(f"eco_spares: FAIL: no size for {master} of {name} in the LEF files")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / scale + width / 2, y / scale + height / 2)

    # find the instance and the spares of the kind
    match = re.match(r"^([A-Z]+[0-9]*)", args.kind)
    if not match:
        sys.exit(f"eco_spares: FAIL: {args.kind} is not a cell kind such as INVx2")
    kind = match.group(1).lower()
    anchor = None
    spares = []
    for name, master, x, y, orient in components:
        name = plain(name)
        if name == plain(args.near):
            anchor = centre(name, master, x, y, orient)
        if spare_kind(name) == kind:
            spares.append((name, master, centre(name, master, x, y, orient)))
    if anchor is None:
        sys.exit(f"eco_spares: FAIL: no instance {args.near} in {args.def_file}")

    # sort them by distance
    found = []
    for name, master, (x, y) in spares:
        found.append((abs(x - anchor[0]) + abs(y - anchor[1]), name, master))
    if not found:
        sys.exit(f"eco_spares: FAIL: no spare {args.kind} in {args.def_file}")
    found.sort()

    print(f"{'spare':<22} {'master':<24} {'distance_um':>11}  reach")
    for distance, name, master in found[:args.count]:
        print(f"{name:<22} {master:<24} {distance:>11.1f}  {'within' if distance <= reach else 'beyond'}")
    # nearest beyond reach, and beyond it by a margin
    beyond = [(distance, name) for distance, name, _ in found if distance > reach]
    for margin in (0.0, args.margin):
        far = [(distance, name) for distance, name in beyond if distance > reach + margin]
        if far:
            print(f"eco_spares: nearest beyond reach by more than {margin:.1f} um: {far[0][1]} at {far[0][0]:.1f} um")
    print(f"eco_spares: {len(found)} spares of kind {kind}, {len(found) - len(beyond)} within reach of {args.near}")


if __name__ == "__main__":
    main()
