#!/usr/bin/env python3
"""Floorplan and scan check of the placed ceiba_tnr."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from used_spares import read_used_spares, spare_kind

# floorplan targets
REGION_USE_LIMIT = 60.0
MACRO_HALO = 2.0
CHANNEL_MIN = 10.0
MACRO_ORIENTS = {"N", "FN"}
TOP_SIGNAL_LAYER = 7
CLOCK_CENTRE_REACH = 30.0
TAP_REACH = 30.0

# scan targets
SCAN_CHAINS = 16
CHAIN_SPREAD = 1

# spare cells and revision ties
SPARE_REACH = 60.0
REVISION_BITS = 4

# unit of a gate named by number
UNIT_PASSES = 4
UNIT_NET_PINS = 40

PIN_SIDES = [
    ("pix_in_", "west"),
    ("bay_out_", "east"),
    ("st_rd_", "north"),
    ("st_wr_", "north"),
    ("apb_", "south"),
    ("scan_", "south"),
    ("core_", "south"),
]
ASYNC_INPUTS = {"core_rst_n", "apb_presetn"}
PLATFORM_DIR = "/opt/orfs/flow/platforms/asap7"


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        if not ok:
            self.items.append(text)
        return ok


def read_settings(path, settings=None):
    settings = dict(settings or {})
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", lines[index])
        index += 1
        if not match:
            continue
        name, value = match.groups()

        # gather a braced list over its lines
        if value.startswith("{"):
            while value.count("{") > value.count("}") and index < len(lines):
                value += " " + lines[index].strip()
                index += 1
            if value.count("{") != value.count("}") or not value.endswith("}"):
                raise SystemExit(f"check_floorplan: FAIL cannot read the list {name} in {path}")
            settings[name] = value[1:-1].split()
        elif re.fullmatch(r"\S+", value):
            settings[name] = value
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = {"direction": "", "rects": []}
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    cells[name]["pins"][pin]["rects"].append((layer, [float(w) for w in words[1:5]]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "net_use": {}, "rows": [], "tracks": {}}
    section = None
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    for match in re.finditer(r"^TRACKS (\w) (\S+) DO (\d+) STEP (\S+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (float(start) / units, float(step) / units, int(count))

    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        if section == "COMPONENTS":
            name, master = statement[1], statement[2]
            entry = {"master": master, "place": None, "orient": None, "status": None}
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["place"] = (float(statement[index + 2]) / units, float(statement[index + 3]) / units)
                    entry["orient"] = statement[index + 5]
                    entry["status"] = word
            design["components"][name] = entry
        elif section == "PINS":
            name = statement[1]
            entry = {"place": None, "layer": None, "direction": None, "shape": None, "special": "SPECIAL" in statement}
            for index, word in enumerate(statement):
                if word == "DIRECTION":
                    entry["direction"] = statement[index + 1]
                if word in ("PLACED", "FIXED", "FIRM"):
                    entry["place"] = (float(statement[index + 2]) / units, float(statement[index + 3]) / units)
                if word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = statement[index + 1]
                    corners = re.findall(r"\( (\S+) (\S+) \)", " ".join(statement[index + 2:index + 10]))
                    if len(corners) == 2:
                        entry["shape"] = [float(value) / units for corner in corners for value in corner]
            design["pins"][name] = entry
        elif section == "NETS":
            name = statement[1]
            # connections come before the first option, so that route points are not read as pins
            options = statement.index("+") if "+" in statement else len(statement)
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(statement[2:options]))
            design["nets"][name] = connections
            design["net_use"][name] = "SIGNAL"
            for index in range(options, len(statement) - 2):
                if statement[index] == "+" and statement[index + 1] == "USE":
                    design["net_use"][name] = statement[index + 2]
        statement = []
    return design


def unescape(name):
    return name.replace("\\", "")


def cell_box(entry, cell):
    x, y = entry["place"]
    width, height = cell["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return (min(box[2], other[2]) - max(box[0], other[0]) > 1e-6
            and min(box[3], other[3]) - max(box[1], other[1]) > 1e-6)


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def bank_channels(macros, window_macro):
    boxes = [macro["box"] for macro in macros.values() if macro["master"] == window_macro]
    if not boxes:
        return []
    columns = sorted({(round(box[0], 4), round(box[2], 4)) for box in boxes})
    y_low = min(box[1] for box in boxes)
    y_high = max(box[3] for box in boxes)
    bank_width = columns[0][1] - columns[0][0]
    channels = []
    for left, right in zip(columns, columns[1:]):
        gap = right[0] - left[1]
        if 1e-6 < gap < bank_width:
            channels.append((left[1], y_low, right[0], y_high))
    return channels


def cell_units(components, cells, nets, net_use, unit_names):
    """Unit of every logic cell, with the flow's rule for gates named by number."""
    units = {}
    numbered = []
    for name, entry in components.items():
        cell = cells.get(entry["master"])
        if cell is None or cell["class"].startswith("BLOCK"):
            continue
        plain = unescape(name)
        unit = next((unit for unit in unit_names if plain.startswith(unit)), None)
        if unit:
            units[name] = unit
        elif re.fullmatch(r"_\d+_", plain):
            numbered.append(name)

    # signal nets small enough to vote, once for each pin on them
    members = {}
    nets_of = defaultdict(list)
    for net, connections in nets.items():
        insts = [inst for inst, _ in connections if inst != "PIN"]
        if net_use.get(net) != "SIGNAL" or len(insts) > UNIT_NET_PINS:
            continue
        members[net] = insts
        for inst in insts:
            nets_of[inst].append(net)

    # Each pass reads only the units of the passes before it, so the order
    # of the cells does not matter, and a tie goes to the first unit listed.
    for _ in range(UNIT_PASSES):
        found = {}
        still = []
        for inst in numbered:
            votes = defaultdict(int)
            for net in nets_of[inst]:
                for other in members[net]:
                    if other != inst and other in units:
                        votes[units[other]] += 1
            best = None
            for unit in unit_names:
                if votes[unit] > votes.get(best, 0):
                    best = unit
            if best:
                found[inst] = best
            else:
                still.append(inst)
        units.update(found)
        numbered = still
    return units


def spare_mix(settings):
    words = settings.get("spare_mix")
    if not words or len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise SystemExit(f"check_floorplan: FAIL cannot read spare_mix {words}")
    mix = []
    for master, count in zip(words[0::2], words[1::2]):
        kind = re.match(r"[A-Z]+[0-9]*", master)
        if not kind:
            raise SystemExit(f"check_floorplan: FAIL no kind in the spare master {master}")
        mix.append((kind.group(0).lower(), master, int(count)))
    return mix


def example(names, count=3):
    return ", ".join(unescape(name) for name in sorted(names)[:count])


def listed_spares(path, components, settings, failures):
    """Spare gates and flip-flops that a metal-only change uses, by component name."""
    used, problems = read_used_spares(path)
    for problem in problems:
        failures.check(False, problem)
    kinds = {kind for kind, _, _ in spare_mix(settings)}
    by_name = {unescape(name): name for name in components}
    in_use = {}
    for name, function in used.items():
        if not failures.check(name in by_name, f"listed spare {name} is not in the layout"):
            continue
        if failures.check(spare_kind(name) in kinds, f"listed spare {name} is no spare gate or flip-flop"):
            in_use[by_name[name]] = function
    return in_use


def check_spares(design, cells, settings, channels, failures, in_use=None):
    """Judge the spare clusters and return the centre of each."""
    components = design["components"]
    mix = spare_mix(settings)
    in_use = in_use or {}
    tie_master = settings["spare_tie_cell"]
    tie_loads = int(settings["spare_tie_loads"])
    tie_pins = [pin for pin, info in cells[tie_master]["pins"].items() if info["direction"] == "OUTPUT"]
    if len(tie_pins) != 1:
        raise SystemExit(f"check_floorplan: FAIL {tie_master} has {len(tie_pins)} outputs")
    tie_pin = tie_pins[0]
    kinds = {kind for kind, _, _ in mix}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    # clusters by name
    clusters = defaultdict(list)
    strange = []
    for name in components:
        plain = unescape(name)
        if not plain.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_c(\d+)_([a-z0-9]+)_(\d+)", plain)
        if not match or match.group(2) not in kinds | {"tie"}:
            strange.append(name)
            continue
        clusters[match.group(1)].append((name, match.group(2)))
    failures.check(not strange, f"{len(strange)} spare cells of no kind in spare_mix, such as {example(strange)}")
    failures.check(bool(clusters), "no spare cluster")

    # kinds per cluster
    short = []
    for number, members in sorted(clusters.items()):
        for kind, master, count in mix:
            found = sum(1 for name, member_kind in members
                        if member_kind == kind and components[name]["master"] == master)
            if found != count:
                short.append(f"c{number} has {found} {master} of {count}")
        for name, kind in members:
            if kind == "tie" and components[name]["master"] != tie_master:
                short.append(f"{unescape(name)} is a {components[name]['master']}")
    failures.check(not short, f"{len(short)} spare counts differ from spare_mix: {'; '.join(short[:4])}")

    # pins, status and position
    untied = []
    driving = []
    bad_ties = []
    open_inputs = []
    unloaded = []
    emptied = []
    loose = []
    in_channel = []
    area = 0.0
    cell_count = 0
    tie_count = 0
    centres = []
    for number, members in sorted(clusters.items()):
        ties = {name for name, kind in members if kind == "tie"}
        gates = {name for name, kind in members if kind != "tie"}
        changed = any(name in in_use for name in gates)
        points = []
        for name, kind in members:
            entry = components[name]
            cell = cells.get(entry["master"])
            if cell is None or entry["place"] is None:
                continue
            box = cell_box(entry, cell)
            points.append(centre_of(box))
            area += cell["size"][0] * cell["size"][1]
            if entry["status"] != "FIXED":
                loose.append(name)
            if any(overlaps(box, channel) for channel in channels):
                in_channel.append(name)
            if kind == "tie":
                tie_count += 1
                net = net_of.get((name, tie_pin))
                loads = [inst for inst, _ in design["nets"].get(net, []) if inst != name]
                spare_loads = [inst for inst in loads if inst in gates]

                # A change may take every load of a tie in a cluster that it uses.
                if changed and not loads:
                    emptied.append(name)
                    continue
                if net is None or unescape(net) != unescape(name).replace("_tie_", "_low_") or len(spare_loads) != len(loads) \
                        or not 1 <= len(loads) <= tie_loads:
                    bad_ties.append(f"{unescape(name)} drives {len(loads)} pins ({len(spare_loads)} spare) on {net}")
                continue
            cell_count += 1
            if name in in_use:
                check_used_spare(design, cells, name, net_of, open_inputs, unloaded)
                continue
            for pin, info in cell["pins"].items():
                net = net_of.get((name, pin))
                if info["direction"] == "INPUT":
                    driver = [inst for inst, other in design["nets"].get(net, []) if inst in ties and other == tie_pin]
                    if not driver:
                        untied.append(f"{unescape(name)}/{pin}")
                elif info["direction"] == "OUTPUT":
                    if net is not None and design["nets"][net] != [(name, pin)]:
                        driving.append(f"{unescape(name)}/{pin}")
        if points:
            centres.append((number, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))

    failures.check(not untied, f"{len(untied)} spare inputs are not on a tie of their cluster, such as {', '.join(untied[:3])}")
    failures.check(not driving, f"{len(driving)} spare outputs drive a net, such as {', '.join(driving[:3])}")
    failures.check(not bad_ties, f"{len(bad_ties)} spare ties are not on their own net with 1 to {tie_loads} spare loads, "
                                 f"such as {'; '.join(bad_ties[:2])}")
    failures.check(not loose, f"{len(loose)} spare cells are not FIXED, such as {example(loose)}")
    failures.check(not in_channel, f"{len(in_channel)} spare cells stand in a bank channel, such as {example(in_channel)}")
    failures.check(not open_inputs, f"{len(open_inputs)} inputs of listed spares are loose, such as {', '.join(open_inputs[:3])}")
    failures.check(not unloaded, f"{len(unloaded)} listed spares drive nothing, such as {', '.join(unloaded[:3])}")
    print(f"check_floorplan: {len(clusters)} spare clusters, {cell_count} spare cells and {tie_count} ties, "
          f"{area:.1f} um2")
    if in_use:
        flops = sum(1 for name in in_use if components[name]["master"].startswith("SDF"))
        print(f"check_floorplan: {len(in_use)} listed spares in use, {flops} of them flip-flops, "
              f"and {len(emptied)} spare ties left with no load by the change")
    return centres


def check_used_spare(design, cells, name, net_of, open_inputs, unloaded):
    """A used spare needs a driver on every input and a load on its output."""
    components = design["components"]

    def drives(inst, pin):
        if inst == "PIN":
            return design["pins"].get(pin, {}).get("direction") == "INPUT"
        cell = cells.get(components.get(inst, {}).get("master"), {"pins": {}})
        return cell["pins"].get(pin, {}).get("direction") == "OUTPUT"

    loads = 0
    for pin, info in cells[components[name]["master"]]["pins"].items():
        connections = design["nets"].get(net_of.get((name, pin)), [])
        others = [(inst, other) for inst, other in connections if (inst, other) != (name, pin)]
        if info["direction"] == "INPUT" and not any(drives(inst, other) for inst, other in others):
            open_inputs.append(f"{unescape(name)}/{pin}")
        elif info["direction"] == "OUTPUT":
            loads += len(others)
    if not loads:
        unloaded.append(unescape(name))


def check_revision(design, settings, failures):
    components = design["components"]
    prefix = settings["revision_ties"].rstrip("*")
    by_name = {unescape(name): name for name in components if unescape(name).startswith(prefix)}
    drives = defaultdict(int)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in components and unescape(inst).startswith(prefix) and pin in ("H", "L"):
                drives[inst] += len(connections) - 1
    value = 0
    readable = True
    sources = []
    for bit in range(REVISION_BITS):
        loaded = {}
        for tie, master, level in (("u_high", "TIEHIx1_ASAP7_75t_R", 1), ("u_low", "TIELOx1_ASAP7_75t_R", 0)):
            label = f"{prefix}g_bit[{bit}].{tie}"
            name = by_name.get(label)
            if not failures.check(name is not None, f"revision tie {label} is missing"):
                continue
            failures.check(components[name]["master"] == master, f"{label} is a {components[name]['master']}")
            if drives[name]:
                loaded[level] = tie
        if not failures.check(len(loaded) == 1, f"revision bit {bit}: {len(loaded)} of its two ties drive loads"):
            readable = False
            sources.append("?")
            continue
        level, tie = next(iter(loaded.items()))
        value |= level << bit
        sources.append(tie)
    shown = f"{value:#x}" if readable else "unknown"
    print(f"check_floorplan: metal revision {shown}, bits 0 to {REVISION_BITS - 1} from {' '.join(sources)}")


def check_spare_reach(components, cells, centres, failures):
    if not centres:
        print("check_floorplan: spare reach not measured, no cluster")
        return
    worst = 0.0
    worst_cell = None
    far = 0
    for name, entry in components.items():
        cell = cells.get(entry["master"])
        if cell is None or entry["place"] is None or unescape(name).startswith("spare_"):
            continue
        if cell["class"].startswith("BLOCK") or "SPACER" in cell["class"] or "WELLTAP" in cell["class"]:
            continue
        x, y = centre_of(cell_box(entry, cell))
        distance = min((abs(x - cx) + abs(y - cy) for _, cx, cy in centres), default=float("inf"))
        if distance > worst:
            worst, worst_cell = distance, name
        if distance > SPARE_REACH:
            far += 1
    shown = unescape(worst_cell) if worst_cell else "-"
    print(f"check_floorplan: spare reach {worst:.1f} um at most ({shown}), SPARE_REACH {SPARE_REACH} um")
    failures.check(far == 0, f"{far} logic cells are farther than SPARE_REACH {SPARE_REACH} um from a spare cluster, "
                             f"up to {worst:.1f} um at {shown}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings, given again for an outline's own file, which overrides the ones before")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--used-spares", help="spares that a metal-only change uses, one 'instance function' a line")
    args = parser.parse_args()
    failures = Failures()

    print(f"check_floorplan: reading {' then '.join(args.settings)} and {args.def_file}")
    settings = {}
    for path in args.settings:
        settings = read_settings(path, settings)
    platform = PLATFORM_DIR
    cells = read_lef(sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                     + [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_256x32.lef"])
    design = read_def(args.def_file)
    components = design["components"]
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    print(f"check_floorplan: {len(components)} instances, {len(design['nets'])} nets, {len(design['rows'])} rows")

    # die of the outline that the settings give
    width = int(settings["core_sites"]) * float(settings["site_width"]) + 2 * margin
    height = int(settings["core_rows"]) * float(settings["row_height"]) + 2 * margin
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    print(f"check_floorplan: die {die_width:.3f} x {die_height:.3f} um, the settings give {width:.3f} x {height:.3f} um")
    failures.check(abs(die_width - width) < 5e-4 and abs(die_height - height) < 5e-4,
                   f"die {die_width:.3f} x {die_height:.3f} um, not the {width:.3f} x {height:.3f} um of the settings")

    # every instance placed
    unplaced = [name for name, entry in components.items() if entry["place"] is None]
    failures.check(not unplaced, f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")

    # macros
    macros = {}
    for name, entry in components.items():
        cell = cells.get(entry["master"])
        failures.check(cell is not None, f"{name}: no LEF for {entry['master']}")
        if cell and cell["class"].startswith("BLOCK") and entry["place"]:
            width, height = cell["size"]
            x, y = entry["place"]
            macros[name] = {"box": (x, y, x + width, y + height), "orient": entry["orient"], "master": entry["master"]}
    print(f"check_floorplan: {len(macros)} macros")
    failures.check(len(macros) == 44, f"{len(macros)} macros placed, expected 44")

    m4_track = design["tracks"].get(("M4", "Y"))
    for name, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        label = unescape(name)
        failures.check(macro["orient"] in MACRO_ORIENTS, f"{label}: orientation {macro['orient']} is neither R0 (N) nor MY (FN)")
        failures.check(abs(x0 * 1000 - round(x0 * 1000)) < 1e-6 and abs(y0 * 1000 - round(y0 * 1000)) < 1e-6,
                       f"{label}: origin off the manufacturing grid")
        failures.check(core[0] <= x0 and x1 <= core[2] and core[1] <= y0 and y1 <= core[3], f"{label}: outside the core")
        if m4_track:
            layer, rect = cells[macro["master"]]["pins"]["rd_out[0]"]["rects"][0]
            centre = y0 + (rect[1] + rect[3]) / 2
            offset = (centre - m4_track[0]) / m4_track[1]
            failures.check(abs(offset - round(offset)) < 1e-3, f"{label}: pins off the M4 tracks")

        # The pins are on the west edge in R0 and on the east edge in MY, and
        # the channel in front of them must hold no macro.
        if macro["orient"] == "N":
            front = (x0 - MACRO_HALO - CHANNEL_MIN, y0, x0, y1)
        else:
            front = (x1, y0, x1 + MACRO_HALO + CHANNEL_MIN, y1)
        front = (max(front[0], core[0]), front[1], min(front[2], core[2]), front[3])
        for other, other_macro in macros.items():
            if other == name:
                continue
            ox0, oy0, ox1, oy1 = other_macro["box"]
            overlap_x = min(front[2], ox1) - max(front[0], ox0)
            overlap_y = min(front[3], oy1) - max(front[1], oy0)
            failures.check(not (overlap_x > 1e-6 and overlap_y > 1e-6),
                           f"{label}: {unescape(other)} stands in its pin channel")
        for other, other_macro in macros.items():
            if other <= name:
                continue
            ox0, oy0, ox1, oy1 = other_macro["box"]
            overlap_x = min(x1, ox1) - max(x0, ox0)
            overlap_y = min(y1, oy1) - max(y0, oy0)
            failures.check(not (overlap_x > 1e-6 and overlap_y > 1e-6), f"{label} overlaps {unescape(other)}")

    # keep-outs: no standard cell inside a macro halo
    halo_boxes = [(m["box"][0] - MACRO_HALO, m["box"][1] - MACRO_HALO, m["box"][2] + MACRO_HALO, m["box"][3] + MACRO_HALO)
                  for m in macros.values()]
    intruders = 0
    standard = []
    for name, entry in components.items():
        cell = cells.get(entry["master"])
        # fillers of the final layout count neither as cells nor as taps
        if not cell or cell["class"].startswith("BLOCK") or "SPACER" in cell["class"] or entry["place"] is None:
            continue
        width, height = cell["size"]
        x, y = entry["place"]
        box = (x, y, x + width, y + height)
        standard.append((name, entry["master"], box, cell["class"]))
        for halo in halo_boxes:
            if min(box[2], halo[2]) - max(box[0], halo[0]) > 1e-6 and min(box[3], halo[3]) - max(box[1], halo[1]) > 1e-6:
                intruders += 1
                break
    failures.check(intruders == 0, f"{intruders} standard cells inside macro halos")

    # bank channels hold only the channel units and cells of no unit
    channels = bank_channels(macros, settings["window_macro"])
    failures.check(bool(channels), f"no bank channel between the columns of {settings['window_macro']}")
    units = cell_units(components, cells, design["nets"], design["net_use"], settings["unit_names"])
    channel_counts = defaultdict(int)
    strays = defaultdict(list)
    for name, master, box, _ in standard:
        if not any(overlaps(box, channel) for channel in channels):
            continue
        unit = units.get(name)
        channel_counts[unit or "no unit"] += 1
        if unit and unit not in settings["channel_units"]:
            strays[unit].append(name)
    counts = ", ".join(f"{unit} {count}" for unit, count in sorted(channel_counts.items())) or "none"
    print(f"check_floorplan: {len(channels)} bank channels, cells in them: {counts}")
    for unit, names in sorted(strays.items()):
        failures.check(False, f"{len(names)} cells of {unit} stand in a bank channel, such as {example(names)}")

    # spare clusters, metal revision ties and the reach of the spares
    in_use = {}
    if args.used_spares:
        print(f"check_floorplan: reading the used spares in {args.used_spares}")
        in_use = listed_spares(args.used_spares, components, settings, failures)
    centres = check_spares(design, cells, settings, channels, failures, in_use)
    check_revision(design, settings, failures)
    check_spare_reach(components, cells, centres, failures)

    # utilisation by region
    bounds = [0.0, float(settings["west_band_end"]), float(settings["west_field_end"]),
              float(settings["spine_end"]), float(settings["east_field_end"]), core[2] - core[0]]
    names = ["west_band", "west_field", "spine", "east_field", "east_band"]
    row_height = float(settings["row_height"])
    try:
        use_limit = float(settings.get("region_use_limit", REGION_USE_LIMIT))
    except ValueError:
        raise SystemExit(f"check_floorplan: FAIL region_use_limit {settings['region_use_limit']} is no number")
    source = "region_use_limit" if "region_use_limit" in settings else "default"
    print(f"check_floorplan: region use limit {use_limit}% ({source})")
    print("check_floorplan: region        free_um2  cells_um2  util_%")
    for index, region in enumerate(names):
        rx0 = core[0] + bounds[index]
        rx1 = core[0] + bounds[index + 1]
        free = sum(max(0.0, min(rx1, x + length) - max(rx0, x)) * row_height for x, _, length in design["rows"])
        used = sum(max(0.0, min(rx1, box[2]) - max(rx0, box[0])) * (box[3] - box[1]) for _, _, box, _ in standard)
        util = 100.0 * used / free if free else 100.0
        print(f"check_floorplan: {region:12s} {free:10.1f} {used:10.1f} {util:7.1f}")
        failures.check(util <= use_limit, f"region {region} at {util:.1f}% over {use_limit}%")

    # taps within reach of every cell along its row
    taps_by_row = defaultdict(list)
    for _, master, box, cell_class in standard:
        if "WELLTAP" in cell_class:
            taps_by_row[round(box[1], 3)].append((box[0] + box[2]) / 2)
    for row in taps_by_row.values():
        row.sort()
    far = 0
    for name, master, box, cell_class in standard:
        if "WELLTAP" in cell_class:
            continue
        centre = (box[0] + box[2]) / 2
        reach = min((abs(centre - tap) for tap in taps_by_row.get(round(box[1], 3), [])), default=1e9)
        if reach > TAP_REACH:
            far += 1
    failures.check(far == 0, f"{far} cells farther than {TAP_REACH} um from a tap in their row")

    # pin sides
    def side_of(point):
        x, y = point
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    for pin, entry in design["pins"].items():
        if entry["place"] is None or pin in ("VDD", "VSS"):
            continue
        side = side_of(entry["place"])
        for prefix, wanted in PIN_SIDES:
            if pin.startswith(prefix):
                failures.check(side == wanted, f"pin {pin} on the {side} edge, expected {wanted}")
                break
        layer = entry["layer"] or ""
        failures.check(layer.startswith("M") and int(layer[1:]) <= TOP_SIGNAL_LAYER, f"pin {pin} on layer {layer}")
    spine_centre = core[0] + (float(settings["west_field_end"]) + float(settings["spine_end"])) / 2
    for clock in ("core_clk", "apb_pclk"):
        entry = design["pins"].get(clock)
        ok = entry and entry["place"] and side_of(entry["place"]) == "south" and abs(entry["place"][0] - spine_centre) <= CLOCK_CENTRE_REACH
        failures.check(bool(ok), f"clock pin {clock} is not on the south edge within {CLOCK_CENTRE_REACH} um "
                                 f"of the spine centre at x {spine_centre:.3f} um")

    # routing layers in the flow's settings
    for key in ("signal_layers", "clock_layers"):
        match = re.match(r"M(\d+)-M(\d+)$", settings.get(key, ""))
        failures.check(bool(match) and 1 <= int(match.group(1)) and int(match.group(2)) <= TOP_SIGNAL_LAYER,
                       f"{key} {settings.get(key)} lies outside M1-M7")
    for path in glob.glob(os.path.join(args.flow, "*.tcl")):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if re.search(r"set_routing_layers.*-signal\s+M\d+-M([89]|\d\d)", line):
                    failures.check(False, f"{path}:{number} routes signals above M7")

    # scan chains
    pin_direction = {}
    for master, cell in cells.items():
        for pin, info in cell["pins"].items():
            pin_direction[(master, pin)] = info["direction"]
    driver_of = {}
    readers_of = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
                else:
                    readers_of[net].append(("PIN", pin))
                continue
            master = components.get(inst, {}).get("master")
            if pin_direction.get((master, pin)) == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                readers_of[net].append((inst, pin))

    def master_of(inst):
        return components.get(inst, {}).get("master", "")

    def trace_back(net, through_gates):
        for _ in range(32):
            driver = driver_of.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return ("port", pin)
            master = master_of(inst)
            if master.startswith("SDF"):
                return ("flop", inst)
            if through_gates and master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = net_of.get((inst, "A"))
            else:
                return ("cell", inst)
            if net is None:
                return None
        return None

    # Spare flip-flops and clock gates have their inputs tied, which the
    # spare check judges, so they belong to no chain or clock domain. Those
    # that a change uses join the chains as any other.
    spares = {name for name in components if unescape(name).startswith("spare_") and name not in in_use}
    flops = [name for name, entry in components.items() if entry["master"].startswith("SDF") and name not in spares]
    plain = [name for name, entry in components.items() if re.match(r"DFF|DHL|DLL", entry["master"])]
    failures.check(not plain, f"{len(plain)} flip-flops without scan, such as {[unescape(p) for p in plain[:3]]}")
    domain = {}
    for flop in flops:
        source = trace_back(net_of.get((flop, "CLK")), True)
        domain[flop] = source[1] if source and source[0] == "port" else None
        failures.check(domain[flop] is not None, f"{unescape(flop)}: clock traces to no port")

    # scan_en reaches every scan enable and clock gate test pin
    for inst, entry in components.items():
        if entry["master"].startswith(("SDF", "ICG")) and inst not in spares:
            source = trace_back(net_of.get((inst, "SE")), False)
            failures.check(source == ("port", "scan_en"), f"{unescape(inst)}: SE is not driven by scan_en")

    next_in_chain = {}
    for flop in flops:
        net = net_of.get((flop, "SI"))
        source = trace_back(net, False) if net else None
        if source is None:
            failures.check(False, f"{unescape(flop)}: SI is open")
            continue
        next_in_chain.setdefault(source, []).append(flop)
    chains = []
    seen = set()
    for index in range(SCAN_CHAINS):
        port = ("port", f"scan_in[{index}]")
        chain = []
        current = port
        while current in next_in_chain:
            followers = next_in_chain[current]
            failures.check(len(followers) == 1, f"chain {index}: {len(followers)} flip-flops follow {current[1]}")
            flop = followers[0]
            if flop in seen:
                failures.check(False, f"chain {index}: loops at {unescape(flop)}")
                break
            seen.add(flop)
            chain.append(flop)
            current = ("flop", flop)
        chains.append(chain)
        out_net = net_of.get(("PIN", f"scan_out[{index}]"))
        out_source = trace_back(out_net, False) if out_net else None
        failures.check(bool(chain) and out_source == ("flop", chain[-1] if chain else None),
                       f"chain {index}: scan_out[{index}] is not driven by the chain's last flip-flop")
        if chain:
            domains = {domain.get(flop) for flop in chain}
            failures.check(len(domains) == 1, f"chain {index} mixes clock domains {sorted(d or '?' for d in domains)}")
            last = chain[-1]
            source = trace_back(net_of.get((last, "D")), False)
            # A synchronizer's first stage may take its data through its reset gate,
            # so its name marks it too.
            foreign = ".sync_meta" in last or source is not None and (
                source[0] == "port" and source[1] in ASYNC_INPUTS or
                source[0] == "flop" and domain.get(source[1]) != domain.get(last))
            failures.check(not foreign, f"chain {index} ends on the synchronizer stage {unescape(last)}")
            print(f"check_floorplan: chain {index}: {len(chain)} flip-flops in {domain.get(chain[0])}")
            for position, flop in enumerate(chain, 1):
                if flop in in_use:
                    print(f"check_floorplan: listed spare {unescape(flop)} ({in_use[flop]}) is flip-flop "
                          f"{position} of {len(chain)} in chain {index}")
    failures.check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flip-flops are in no chain")
    by_domain = defaultdict(list)
    for chain in chains:
        if chain:
            by_domain[domain.get(chain[0])].append(len(chain))
    for name, lengths in by_domain.items():
        failures.check(max(lengths) - min(lengths) <= CHAIN_SPREAD, f"chains of {name} are unbalanced: {sorted(lengths)}")

    if failures.items:
        for item in failures.items[:50]:
            print(f"check_floorplan: FAIL {item}")
        if len(failures.items) > 50:
            print(f"check_floorplan: ... and {len(failures.items) - 50} more")
        print(f"check_floorplan: {len(failures.items)} failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
