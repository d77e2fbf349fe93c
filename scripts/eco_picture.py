#!/usr/bin/env python3
"""Picture of a metal-only change: its spares and the wires of its nets."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import PHYSICAL, read_def, read_sizes, write_png  # noqa: E402

BACKGROUND = (12, 12, 12)
CELL = (55, 55, 60)
SPARE = (110, 110, 120)
USED = (255, 255, 255)
LAYERS = {
    "M1": (120, 120, 120),
    "M2": (70, 140, 255),
    "M3": (60, 210, 90),
    "M4": (250, 220, 40),
    "M5": (250, 140, 30),
    "M6": (240, 60, 60),
    "M7": (230, 80, 230),
}


def read_used(path):
    """Return the spare names of a change's list of used spares."""
    used = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                used.append(words[0])
    if not used:
        sys.exit("eco_picture: FAIL: no spare listed in " + path)
    return used


def read_wires(path, used):
    """Return the routed segments of every net on a used spare, by net."""
    segments = {}
    used_set = set(used)
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            members = set(re.findall(r"\( (\S+) \S+ \)", statement))
            name = statement.split()[1]
            if members & used_set and not re.search(r"_low_\d+$", name):
                segments[name] = parse_wires(statement)
            statement = ""
    return segments


def parse_wires(statement):
    """Return the (layer, x0, y0, x1, y1) segments of a net's routing."""
    found = []
    for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
        for start, end in zip(points, points[1:]):
            found.append((layer, start[0], start[1], end[0], end[1]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=25.0)
    args = parser.parse_args()

    used = read_used(args.spares)
    print("eco_picture: reading " + args.def_file)
    sizes = read_sizes(args.lef)
    _, scale, components, _, _ = read_def(args.def_file)
    segments = read_wires(args.def_file, used)
    wires = [segment for net in segments.values() for segment in net]
    if not wires:
        sys.exit("eco_picture: FAIL: no routed wire on the nets of the listed spares")

    # window around the used spares; longer wires leave it
    places = [(x / scale, y / scale) for name, master, x, y, orient in components if name in used]
    if not places:
        sys.exit("eco_picture: FAIL: no listed spare in " + args.def_file)
    left = min(x for x, y in places) - args.margin
    right = max(x for x, y in places) + args.margin
    bottom = max(0.0, min(y for x, y in places) - args.margin)
    top = max(y for x, y in places) + args.margin
    pixel = (right - left) / args.width
    height = int(round((top - bottom) / pixel))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(x0, y0, x1, y1):
        column0 = max(0, int((x0 - left) / pixel))
        column1 = min(args.width, max(column0 + 1, int(round((x1 - left) / pixel))))
        row0 = max(0, height - int(round((y1 - bottom) / pixel)))
        row1 = min(height, max(row0 + 1, height - int((y0 - bottom) / pixel)))
        return row0, row1, column0, column1

    # draw cells, spares lighter, used spares last
    found = set()
    for layer_pass in ("cells", "used"):
        for name, master, x, y, orient in components:
            if PHYSICAL.match(master):
                continue
            is_used = name in used
            if (layer_pass == "used") != is_used:
                continue
            width, cell_height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, cell_height = cell_height, width
            x0, y0 = x / scale, y / scale
            if x0 + width < left or x0 > right or y0 + cell_height < bottom or y0 > top:
                continue
            colour = USED if is_used else SPARE if name.startswith("spare_") else CELL
            row0, row1, column0, column1 = box(x0 + 0.05, y0 + 0.05, x0 + width - 0.05, y0 + cell_height - 0.05)
            image[row0:row1, column0:column1] = colour
            if is_used:
                found.add(name)
                frame0, frame1, frame2, frame3 = max(0, row0 - 4), min(height, row1 + 4), max(0, column0 - 4), min(args.width, column1 + 4)
                image[frame0:frame1, frame2:frame2 + 2] = USED
                image[frame0:frame1, frame3 - 2:frame3] = USED
                image[frame0:frame0 + 2, frame2:frame3] = USED
                image[frame1 - 2:frame1, frame2:frame3] = USED
    missing = sorted(set(used) - found)
    if missing:
        sys.exit("eco_picture: FAIL: listed spares not in the picture: " + ", ".join(missing))

    # draw the wires, two pixels wide, lower layers first, clipped to the window
    for layer in sorted(LAYERS):
        for name, x0, y0, x1, y1 in wires:
            if name != layer:
                continue
            x_low, x_high = max(left, min(x0, x1) / scale), min(right, max(x0, x1) / scale)
            y_low, y_high = max(bottom, min(y0, y1) / scale), min(top, max(y0, y1) / scale)
            if x_low > x_high or y_low > y_high:
                continue
            row0, row1, column0, column1 = box(x_low, y_low, x_high, y_high)
            image[max(0, row0 - 1):row1 + 1, max(0, column0 - 1):column1 + 1] = LAYERS[layer]

    write_png(args.out, image)
    print("eco_picture: %d spares and %d nets (%d wire segments) in a window of %.1f x %.1f um, x %.1f to %.1f, y %.1f to %.1f"
          % (len(found), len(segments), len(wires), right - left, top - bottom, left, right, bottom, top))
    print("eco_picture: wrote " + args.out)


if __name__ == "__main__":
    main()
