#!/usr/bin/env python3
"""Write the pin file of another outline from release 1.0's pin file.

Every pin stays on its edge and in its order along the edge. Pins that
stand within a micrometre of each other form a group (one interface, or
neighbouring interfaces), which keeps its spacing and moves as a whole: its
centre goes to the same place relative to the regions of the new outline
(bands, fields and spine along the north and south edges, south band, bank
columns and north strip along the west and east edges). Groups that would
then come closer than the pin pitch are pushed apart in their order. The
pins keep their layer, shape, depth from the die edge and status.

Usage: compact_pins.py --pins flow/pins_release_1.0.txt
         --settings flow/settings.tcl --outline flow/compact/settings.tcl
         --out flow/compact/pins.txt
"""

import argparse
import os
import re
import sys

GROUP_GAP = 1000
DBU = 1000


def read_settings(path, settings=None):
    settings = dict(settings or {})
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def outline(settings):
    """Return the die size, core margin and region bounds in database units."""
    number = lambda key: float(settings[key])
    width = round(int(settings["core_sites"]) * number("site_width") * DBU)
    height = round(int(settings["core_rows"]) * number("row_height") * DBU)
    margin = round(number("core_margin") * DBU)
    xs = [0.0, number("west_band_end"), number("west_field_end"), number("spine_end"),
          number("east_field_end"), width / DBU]
    return {"width": width + 2 * margin, "height": height + 2 * margin, "margin": margin,
            "core_width": width, "core_height": height, "xs": [round(x * DBU) for x in xs]}


def y_bounds(shape, south, column):
    return [0, round(south * DBU), round((south + column) * DBU), shape["core_height"]]


def remap(value, old, new):
    """Map a core coordinate piecewise linearly from one list of bounds to another."""
    for index in range(len(old) - 1):
        if old[index] <= value <= old[index + 1]:
            share = (value - old[index]) / (old[index + 1] - old[index])
            return new[index] + share * (new[index + 1] - new[index])
    raise SystemExit(f"compact_pins: FAIL: {value} lies outside {old[0]}..{old[-1]}")


def read_pins(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*(#|$)", line):
                continue
            words = line.split()
            if len(words) != 9:
                raise SystemExit(f"compact_pins: FAIL: unreadable line in {path}: {line.strip()}")
            name, layer, *numbers, status = words
            pins.append({"name": name, "layer": layer, "box": [int(v) for v in numbers[:4]],
                         "x": int(numbers[4]), "y": int(numbers[5]), "status": status})
    return pins


def edge_of(pin, shape):
    if pin["y"] < shape["margin"]:
        return "south"
    if pin["y"] > shape["height"] - shape["margin"]:
        return "north"
    if pin["x"] < shape["margin"]:
        return "west"
    if pin["x"] > shape["width"] - shape["margin"]:
        return "east"
    raise SystemExit(f"compact_pins: FAIL: {pin['name']} is on no edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    standard = read_settings(args.settings)
    compact = read_settings(args.outline, standard)
    old = outline(standard)
    new = outline(compact)
    column = old["core_height"] / DBU - float(standard["south_band"]) - float(standard["north_strip"])
    old_ys = y_bounds(old, float(standard["south_band"]), column)
    new_ys = y_bounds(new, float(compact["south_band"]), column)
    if new_ys[2] >= new["core_height"]:
        raise SystemExit("compact_pins: FAIL: the bank columns do not fit the new core")
    pins = read_pins(args.pins)
    print(f"compact_pins: {len(pins)} pins from {args.pins}, die {old['width'] / DBU} x {old['height'] / DBU}"
          f" -> {new['width'] / DBU} x {new['height'] / DBU} um")

    # The pins stand on one track grid, which both outlines share.
    pitch = 48
    phases = {(pin["x"] if edge_of(pin, old) in ("south", "north") else pin["y"]) % pitch for pin in pins}
    if len(phases) != 1:
        raise SystemExit(f"compact_pins: FAIL: pins on several track phases {sorted(phases)}")
    phase = phases.pop()

    moved = []
    for edge in ("south", "north", "west", "east"):
        along = "x" if edge in ("south", "north") else "y"
        bounds_old, bounds_new = (old["xs"], new["xs"]) if along == "x" else (old_ys, new_ys)
        length = new["width"] if along == "x" else new["height"]
        on_edge = sorted((pin for pin in pins if edge_of(pin, old) == edge), key=lambda pin: pin[along])
        if not on_edge:
            continue
        spacing = min((b[along] - a[along] for a, b in zip(on_edge, on_edge[1:])), default=pitch)

        # group the pins and move each group's centre
        groups = [[on_edge[0]]]
        for pin in on_edge[1:]:
            if pin[along] - groups[-1][-1][along] <= GROUP_GAP:
                groups[-1].append(pin)
            else:
                groups.append([pin])
        placed = []
        for group in groups:
            centre = (group[0][along] + group[-1][along]) / 2 - old["margin"]
            target = remap(centre, bounds_old, bounds_new) + new["margin"]
            shift = round((target - centre - old["margin"]) / pitch) * pitch
            placed.append([pin[along] + shift for pin in group])

        # keep the order and the pitch between groups, then stay inside the core span
        for index in range(1, len(placed)):
            low = placed[index - 1][-1] + spacing
            if placed[index][0] < low:
                push = -(-(low - placed[index][0]) // pitch) * pitch
                placed[index] = [value + push for value in placed[index]]
        high = length - new["margin"]
        for index in range(len(placed) - 1, -1, -1):
            limit = high if index == len(placed) - 1 else placed[index + 1][0] - spacing
            if placed[index][-1] > limit:
                pull = -(-(placed[index][-1] - limit) // pitch) * pitch
                placed[index] = [value - pull for value in placed[index]]
        if placed[0][0] < new["margin"]:
            raise SystemExit(f"compact_pins: FAIL: the {edge} edge's pins do not fit")

        for group, values in zip(groups, placed):
            for pin, value in zip(group, values):
                assert value % pitch == phase
                entry = dict(pin)
                entry[along] = value
                if edge == "north":
                    entry["y"] = new["height"] - (old["height"] - pin["y"])
                elif edge == "east":
                    entry["x"] = new["width"] - (old["width"] - pin["x"])
                moved.append((edge, entry))
        print(f"compact_pins: {edge}: {len(on_edge)} pins in {len(groups)} groups, "
              f"{placed[0][0] / DBU:.3f} to {placed[-1][-1] / DBU:.3f} um")

    by_name = {pin["name"]: (edge, pin) for edge, pin in moved}
    if len(by_name) != len(pins):
        raise SystemExit("compact_pins: FAIL: a pin was lost or named twice")
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/compact_pins.py from {os.path.basename(args.pins)} and "
                     f"{args.outline}; do not edit.\n")
        handle.write("# name layer xl yl xh yh x y status (database units, box relative to x y)\n")
        for pin in pins:
            edge, entry = by_name[pin["name"]]
            handle.write(" ".join([entry["name"], entry["layer"]] + [str(v) for v in entry["box"]]
                                  + [str(entry["x"]), str(entry["y"]), entry["status"]]) + "\n")
    print(f"compact_pins: wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
