#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import pathlib
import re
import sys

CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


class Failure(Exception):
    pass


def read_def(path):
    """Die box in microns and the ports: name to (layer, box) or a supply use."""
    text_lines = []
    units = None
    die = None
    with open(path) as file:
        in_pins = False
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text_lines.append(line.strip())
    if units is None or die is None:
        raise Failure(f"{path} has no UNITS or DIEAREA")
    if not text_lines:
        raise Failure(f"{path} has no PINS section")
    die = [value / units for value in die]
    ports = {}
    for statement in " ".join(text_lines).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use[1] in ("POWER", "GROUND"):
            ports[name] = ("supply", use[1])
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not layer or not place:
            raise Failure(f"{path}: pin {name} has no layer or place")
        x, y = float(place[1]) / units, float(place[2]) / units
        ports[name] = ("signal", layer[1], edge_of_point(x, y, die))
    return die, ports


def edge_of_point(x, y, die):
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def edge_of_box(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0) < 1e-6:
        edges.append("west")
    if abs(x1 - width) < 1e-6:
        edges.append("east")
    if abs(y0) < 1e-6:
        edges.append("south")
    if abs(y1 - height) < 1e-6:
        edges.append("north")
    return edges


def read_lef(path):
    """Size, pins (name to use and shapes by layer) and obstruction layers."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": {}}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.setdefault(layer, 0)
        elif words[0] == "RECT":
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line}'")
            if in_obstruction:
                obstructions[layer] += 1
            elif pin and layer:
                pins[pin]["shapes"].setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if size is None:
        raise Failure(f"{path} has no SIZE")
    return size, pins, obstructions


def check_lef(lef_path, def_path):
    die, ports = read_def(def_path)
    size, pins, obstructions = read_lef(lef_path)
    faults = []
    die_size = (die[2] - die[0], die[3] - die[1])
    if any(abs(a - b) > 1e-3 for a, b in zip(size, die_size)):
        faults.append(f"size {size[0]} x {size[1]} against the die {die_size[0]} x {die_size[1]}")
    supplies = {"POWER": 0, "GROUND": 0}
    for name, port in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"port {name} has no pin")
            continue
        if port[0] == "supply":
            supplies[port[1]] += 1
            if pin["use"] != port[1]:
                faults.append(f"supply pin {name} has USE {pin['use']}, expected {port[1]}")
            for layer in SUPPLY_LAYERS:
                if layer not in pin["shapes"]:
                    faults.append(f"supply pin {name} has no shape on {layer}")
            continue
        layer, edge = port[1], port[2]
        if list(pin["shapes"]) != [layer]:
            faults.append(f"pin {name} is on {', '.join(pin['shapes']) or 'no layer'}, the layout has it on {layer}")
            continue
        edges = set()
        for box in pin["shapes"][layer]:
            edges.update(edge_of_box(box, size[0], size[1]))
        if edge not in edges:
            faults.append(f"pin {name} is not on the {edge} edge")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"pin {name} is no port of the layout")
    for use, count in supplies.items():
        if count == 0:
            faults.append(f"no {use.lower()} pin")
    for layer in BLOCKED_LAYERS:
        if not obstructions.get(layer):
            faults.append(f"no obstruction on {layer}")
    for layer in SUPPLY_LAYERS:
        if obstructions.get(layer):
            faults.append(f"obstruction on {layer}, where the ISP's grid must pass")
    for fault in faults:
        print(f"handoff: {lef_path}: {fault}")
    if faults:
        raise Failure(f"{lef_path}: {len(faults)} faults in the abstract")
    signal = sum(1 for port in ports.values() if port[0] == "signal")
    print(f"handoff: {lef_path}: {size[0]} x {size[1]} um, {signal} signal pins, "
          f"{sum(supplies.values())} supply pins, obstructions on {', '.join(sorted(obstructions))}")
    return ports


def check_sdc(sdc_path, log_path=None):
    faults = []
    delays = 0
    for number, line in enumerate(sdc_path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "source" or "/opt/signoff" in line:
            faults.append(f"line {number} needs a file of this machine: {line[:80]}")
        if "-reference_pin" in line or "mean_arrival" in line or "[expr" in line:
            faults.append(f"line {number} is not resolved to a number: {line[:80]}")
        if words[0] in ("set_input_delay", "set_output_delay"):
            delays += 1
            if len(words) < 2 or not re.fullmatch(r"-?\d+(\.\d+)?", words[1]):
                faults.append(f"line {number} has no number as its delay: {line[:80]}")
    if delays == 0:
        faults.append("no port delays")
    if log_path is not None:
        faults.extend(check_read_log(log_path, sdc_path))
    for fault in faults:
        print(f"handoff: {sdc_path}: {fault}")
    if faults:
        raise Failure(f"{sdc_path}: {len(faults)} faults in the constraints")
    print(f"handoff: {sdc_path}: {delays} port delays, all numbers" + (", read cleanly" if log_path else ""))


def check_read_log(log_path, sdc_path):
    """Faults of the timer's reading of the file, between its two markers."""
    if not log_path.is_file():
        return [f"no log of its reading ({log_path})"]
    lines = log_path.read_text().splitlines()
    start = f"read_check: reading {os.path.abspath(sdc_path)}"
    end = f"read_check: read {os.path.abspath(sdc_path)}"
    names = [line.strip() for line in lines]
    if start not in names:
        return [f"{log_path} does not show the file being read"]
    if end not in names:
        return [f"{log_path} ends before the file was read"]
    section = lines[names.index(start) + 1:names.index(end)]
    return [f"{log_path}: {line.strip()}" for line in section if re.search(r"warning|error", line, re.IGNORECASE)]


def check_liberty(path, ports):
    text = path.read_text()
    if not re.search(r"cell\s*\(\s*\"?ceiba_tnr\"?\s*\)", text):
        raise Failure(f"{path} has no cell ceiba_tnr")
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text))
    missing = sorted(name for name, port in ports.items() if port[0] == "signal" and name not in pins)
    if missing:
        raise Failure(f"{path} lacks {len(missing)} ports, the first {missing[0]}")
    arcs = len(re.findall(r"timing_type\s*:", text))
    if arcs == 0:
        raise Failure(f"{path} has no timing arcs")
    print(f"handoff: {path}: {len(pins)} pins, {arcs} timing groups")


def check_netlist(path, physical):
    head = path.open().read(4096)
    if "module ceiba_tnr" not in head:
        raise Failure(f"{path} does not start with module ceiba_tnr")
    fillers = 0
    with open(path) as file:
        for line in file:
            if line.lstrip().startswith(("FILLER", "TAPCELL")):
                fillers += 1
    if physical and fillers == 0:
        raise Failure(f"{path} has no taps or fillers")
    if not physical and fillers:
        raise Failure(f"{path} has {fillers} taps or fillers")
    print(f"handoff: {path}: {fillers} taps and fillers")


def check_spef(path):
    with open(path) as file:
        head = file.read(256)
        nets = sum(1 for line in file if line.startswith("*D_NET"))
    if not head.startswith("*SPEF"):
        raise Failure(f"{path} has no SPEF header")
    if nets == 0:
        raise Failure(f"{path} has no nets")
    print(f"handoff: {path}: {nets} nets")


def view_names():
    names = ["ceiba_tnr.gds", "ceiba_tnr.lef", "ceiba_tnr.v", "ceiba_tnr_physical.v"]
    for corner in CORNERS:
        names += [f"ceiba_tnr_{corner}.lib", f"ceiba_tnr_{corner}.spef"]
        names += [f"ceiba_tnr_{mode}_{corner}.sdc" for mode in MODES]
    return names


def check_views(directory, def_path, log_directory):
    missing = [name for name in view_names()
               if not (directory / name).is_file() or (directory / name).stat().st_size == 0]
    for name in missing:
        print(f"handoff: {directory / name} is missing or empty")
    if missing:
        raise Failure(f"{len(missing)} views missing or empty")
    ports = check_lef(directory / "ceiba_tnr.lef", def_path)
    check_netlist(directory / "ceiba_tnr.v", physical=False)
    check_netlist(directory / "ceiba_tnr_physical.v", physical=True)
    for corner in CORNERS:
        check_liberty(directory / f"ceiba_tnr_{corner}.lib", ports)
        check_spef(directory / f"ceiba_tnr_{corner}.spef")
        for mode in MODES:
            check_sdc(directory / f"ceiba_tnr_{mode}_{corner}.sdc", log_directory / f"read_{mode}_{corner}.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="every view of the hand-off folder")
    views.add_argument("directory", type=pathlib.Path)
    views.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    views.add_argument("--logs", type=pathlib.Path, required=True)
    lef = commands.add_parser("lef", help="an abstract against the layout's DEF")
    lef.add_argument("lef", type=pathlib.Path)
    lef.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    sdc = commands.add_parser("sdc", help="a standalone constraints file")
    sdc.add_argument("sdc", type=pathlib.Path)
    sdc.add_argument("--log", type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        if arguments.command == "views":
            check_views(arguments.directory, arguments.def_path, arguments.logs)
        elif arguments.command == "lef":
            check_lef(arguments.lef, arguments.def_path)
        else:
            check_sdc(arguments.sdc, arguments.log)
    except (Failure, OSError) as error:
        print(f"handoff: FAIL: {error}")
        return 1
    print("handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
