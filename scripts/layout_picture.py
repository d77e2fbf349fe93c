#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: macros, unit groups and pins."""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np

# unit colours, in drawing order
UNITS = [
    ("u_pix_intake", (255, 215, 0)),
    ("u_line_buffer", (240, 150, 40)),
    ("u_w_binning", (240, 150, 40)),
    ("u_ref_builder", (230, 90, 60)),
    ("u_block_matcher", (220, 50, 120)),
    ("u_prefetch", (60, 170, 250)),
    ("u_state_window", (40, 110, 230)),
    ("u_warp_fetch", (120, 90, 240)),
    ("lane", (60, 200, 90)),
    ("u_bayer_out", (180, 240, 60)),
    ("u_state_writeback", (0, 200, 200)),
    ("u_stripe_sequencer", (250, 250, 250)),
    ("u_apb_regs", (170, 170, 170)),
    ("u_config_cdc", (170, 170, 170)),
]
OTHER = (90, 90, 90)
MACRO = (70, 70, 110)
MACRO_EDGE = (200, 200, 230)
PIN = (255, 60, 60)
SPARE = (255, 255, 255)
BACKGROUND = (12, 12, 12)
CORE_EDGE = (110, 110, 110)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(lef_files):
    """Return the width and height in um of every macro in the LEF files."""
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def unit_of(name):
    """Return the unit that an instance name belongs to, or None."""
    name = name.lstrip("\\")
    for unit, _ in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "\\") or name.startswith(unit + "["):
            return unit
        if name.startswith(unit) and unit == "lane":
            return unit
    return None


def read_def(path):
    """Return die box, units per um, components, pins and nets of a DEF."""
    die = None
    scale = 1000.0
    components = []
    pins = []
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("PINS "):
                    section = "PINS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                statement = ""
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    components.append((match.group(1), match.group(2), float(match.group(3)),
                                       float(match.group(4)), match.group(5)))
            elif section == "PINS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if match and "USE POWER" not in statement and "USE GROUND" not in statement:
                    pins.append((float(match.group(1)), float(match.group(2))))
            elif section == "NETS":
                members = re.findall(r"\( (\S+) \S+ \)", statement)
                nets.append([member for member in members if member != "PIN"])
            statement = ""
    if die is None:
        sys.exit("layout_picture: FAIL: no DIEAREA in " + path)
    return die, scale, components, pins, nets


def assign_units(components, nets):
    """Give each unnamed cell the unit that most of its neighbours belong to."""
    units = {name: unit_of(name) for name, *_ in components}
    for _ in range(2):
        votes = defaultdict(Counter)
        for members in nets:
            if len(members) > 40:
                continue
            known = [units.get(member) for member in members if units.get(member)]
            if not known:
                continue
            for member in members:
                if member in units and units[member] is None:
                    votes[member].update(known)
        for member, counter in votes.items():
            units[member] = counter.most_common(1)[0][0]
    return units


def write_png(path, image):
    """Write an RGB array as a PNG file."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    print("layout_picture: reading " + args.def_file)
    sizes = read_sizes(args.lef)
    die, scale, components, pins, nets = read_def(args.def_file)
    units = assign_units(components, nets)
    colours = dict(UNITS)

    # picture grid
    die_width = (die[2] - die[0]) / scale
    die_height = (die[3] - die[1]) / scale
    pixel = die_width / args.width
    height = int(round(die_height / pixel))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(x0, y0, x1, y1):
        column0 = max(0, int((x0 - die[0] / scale) / pixel))
        column1 = min(args.width, max(column0 + 1, int(round((x1 - die[0] / scale) / pixel))))
        row0 = max(0, height - int(round((y1 - die[1] / scale) / pixel)))
        row1 = min(height, max(row0 + 1, height - int((y0 - die[1] / scale) / pixel)))
        return row0, row1, column0, column1

    # draw cells by unit, macros on top
    counts = Counter()
    macros = []
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        width, cell_height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        x0 = x / scale
        y0 = y / scale
        if width > 5.0 and cell_height > 5.0:
            macros.append((x0, y0, x0 + width, y0 + cell_height))
            continue
        unit = units.get(name)
        counts[unit or "other"] += 1
        row0, row1, column0, column1 = box(x0, y0, x0 + width, y0 + cell_height)
        image[row0:row1, column0:column1] = colours.get(unit, OTHER)
    # spare clusters as white frames around their cells
    clusters = {}
    for name, master, x, y, orient in components:
        match = re.match(r"spare_(c\d+)_", name)
        if not match:
            continue
        width, cell_height = sizes.get(master, (0.0, 0.0))
        box_now = clusters.get(match.group(1), (1e9, 1e9, -1e9, -1e9))
        clusters[match.group(1)] = (min(box_now[0], x / scale), min(box_now[1], y / scale),
                                    max(box_now[2], x / scale + width), max(box_now[3], y / scale + cell_height))
    for x0, y0, x1, y1 in clusters.values():
        row0, row1, column0, column1 = box(x0 - 1.5, y0 - 1.5, x1 + 1.5, y1 + 1.5)
        image[row0:row1, column0:column1] = BACKGROUND
        image[row0, column0:column1] = SPARE
        image[row1 - 1, column0:column1] = SPARE
        image[row0:row1, column0] = SPARE
        image[row0:row1, column1 - 1] = SPARE
    for x0, y0, x1, y1 in macros:
        row0, row1, column0, column1 = box(x0, y0, x1, y1)
        image[row0:row1, column0:column1] = MACRO
        image[row0, column0:column1] = MACRO_EDGE
        image[row1 - 1, column0:column1] = MACRO_EDGE
        image[row0:row1, column0] = MACRO_EDGE
        image[row0:row1, column1 - 1] = MACRO_EDGE

    # die edge and pins
    image[0, :] = CORE_EDGE
    image[-1, :] = CORE_EDGE
    image[:, 0] = CORE_EDGE
    image[:, -1] = CORE_EDGE
    # each pin as a short mark from its edge inward
    x_low, y_low, x_high, y_high = (value / scale for value in die)
    for x, y in pins:
        x /= scale
        y /= scale
        edge = min((x - x_low, "west"), (x_high - x, "east"), (y - y_low, "south"), (y_high - y, "north"))[1]
        if edge == "west":
            mark = (x_low, y - 0.5, x_low + 6.0, y + 0.5)
        elif edge == "east":
            mark = (x_high - 6.0, y - 0.5, x_high, y + 0.5)
        elif edge == "south":
            mark = (x - 0.5, y_low, x + 0.5, y_low + 6.0)
        else:
            mark = (x - 0.5, y_high - 6.0, x + 0.5, y_high)
        row0, row1, column0, column1 = box(*mark)
        image[row0:row1, column0:column1] = PIN

    write_png(args.out, image)
    print("layout_picture: %d macros, %d cells, %d pins" % (len(macros), sum(counts.values()), len(pins)))
    for unit, _ in UNITS:
        print("layout_picture: %-20s %6d cells" % (unit, counts[unit]))
    print("layout_picture: %-20s %6d cells" % ("other", counts["other"]))
    print("layout_picture: %d spare clusters" % len(clusters))
    print("layout_picture: wrote " + args.out)


if __name__ == "__main__":
    main()
