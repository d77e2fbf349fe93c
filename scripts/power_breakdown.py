#!/usr/bin/env python3
"""Power breakdown by macro group and standard-cell class."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from collections import defaultdict, deque

MACRO_GROUPS = [
    ("line buffer", "u_line_buffer"),
    ("reference", "u_ref_builder"),
    ("state window", "u_state_window"),
]
CELL_CLASSES = [
    ("clock tree", ("clock_buffer", "clock_other")),
    ("clock gates", ("clock_gate",)),
    ("registers", ("register",)),
    ("logic", ("logic",)),
]
THRESHOLD_CLASSES = [("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")]
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# pin activity tables

def write_table(rows, path):
    with open(path, "w") as handle:
        handle.write("name\tdensity\tduty\n")
        for name, density, duty in rows:
            handle.write(f"{name}\t{density:.6g}\t{duty:.6g}\n")


def read_signoff_activity(path, lines):
    """Rows of the sign-off run's activity file: set lines, then its apply loop."""
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rows = []
    depth = None
    for number, line in enumerate(lines, 1):
        if depth:
            depth += line.count("{") - line.count("}")
            if depth < 0:
                fail(f"{path} line {number}: unbalanced braces")
            continue
        if not line.strip():
            continue
        if depth == 0:
            fail(f"{path} line {number} follows the closing loop: {line[:80]}")
        match = entry.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number}: activity is not a number")
            # The file joins instance and pin with a dot, and pins have none.
            if "." in name:
                instance, pin = name.rsplit(".", 1)
                name = f"{instance}/{pin}"
            rows.append((name, density, duty))
        elif line.startswith("foreach ") and rows:
            depth = line.count("{") - line.count("}")
        else:
            fail(f"{path} line {number} is not understood: {line[:80]}")
    if depth not in (None, 0):
        fail(f"{path}: the closing loop is cut off")
    return rows


def read_saif(path, lines, scope):
    """Rows of a SAIF file whose instances below the scope are the cells."""
    header = re.compile(r'^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*\)$')
    timescale = re.compile(r"^\(TIMESCALE (\d+) ?(s|ms|us|ns|ps|fs)\)$")
    duration = re.compile(r"^\(DURATION (\d+(?:\.\d+)?)\)$")
    instance = re.compile(r"^\(INSTANCE (\S+)$")
    net = re.compile(r"^\((\S+) ((?:\((?:T0|T1|TX|TZ|TC|IG|TB) \d+\) ?)+)\)$")
    scopes = scope.split("/")
    unit = None
    span = None
    stack = []
    in_net = False
    rows = []
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        if number == 1:
            if line != "(SAIFILE":
                fail(f"{path} does not begin with (SAIFILE")
            continue
        match = timescale.match(line)
        if match:
            unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
            continue
        match = duration.match(line)
        if match:
            span = float(match.group(1))
            continue
        if header.match(line):
            continue
        match = instance.match(line)
        if match:
            stack.append(re.sub(r"\\(.)", r"\1", match.group(1)))
            continue
        if line == "(NET":
            in_net = True
            continue
        if line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
            continue
        match = net.match(line)
        if match and in_net:
            if unit is None or not span:
                fail(f"{path} line {number}: activity before TIMESCALE and DURATION")
            counts = dict(re.findall(r"\((\w+) (\d+)\)", match.group(2)))
            if "TC" not in counts or "T1" not in counts:
                fail(f"{path} line {number}: no TC or T1 count")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if stack[:len(scopes)] != scopes:
                fail(f"{path} line {number}: {'/'.join(stack)} is outside the scope {scope}")
            below = stack[len(scopes):]
            if len(below) > 1:
                fail(f"{path} line {number}: {'/'.join(stack)} is deeper than one cell level")
            if below:
                name = f"{below[0]}/{name}"
            rows.append((name, int(counts["TC"]) / (span * unit), int(counts["T1"]) / span))
            continue
        fail(f"{path} line {number} is not understood: {line[:80]}")
    if unit is None or span is None:
        fail(f"{path} has no TIMESCALE or DURATION")
    return rows


def activity(args):
    try:
        with open(args.source) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {args.source}: {error.strerror}")
    if lines and lines[0].strip() == "(SAIFILE":
        if not args.scope:
            fail(f"{args.source} is a SAIF file, and --scope names no design instance")
        rows = read_saif(args.source, lines, args.scope)
    else:
        rows = read_signoff_activity(args.source, lines)
    if not rows:
        fail(f"no activity in {args.source}")
    names = [name for name, _, _ in rows]
    if len(set(names)) != len(names):
        fail(f"{args.source} names a pin twice")
    write_table(rows, args.out)
    print(f"power_breakdown: {len(rows)} pins and ports from {args.source} into {args.out}")


# Liberty views of the macros

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    for match in re.finditer(r'\s+|("[^"]*"|[A-Za-z0-9_.!+\-\[\]]+|[(){}:;,])|(.)', text):
        if match.group(2):
            fail(f"unexpected character '{match.group(2)}' in a Liberty file")
        if match.group(1):
            tokens.append(match.group(1))
    return tokens


def parse_liberty(path):
    """Group tree of a Liberty file: (kind, arguments, attributes, children)."""
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            fail(f"{path}: expected '{token}', found '{found}'")
        position += 1

    def group_body():
        nonlocal position
        attributes = defaultdict(list)
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[name].append(" ".join(value))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = group_body()
                    expect("}")
                    children.append((name, arguments, *body))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name].append(arguments)
            else:
                fail(f"{path}: cannot read '{name} {tokens[position]}'")
        return attributes, children

    try:
        attributes, children = group_body()
    except IndexError:
        fail(f"{path}: the file ends inside a group")
    if position != len(tokens) or len(children) != 1 or children[0][0] != "library":
        fail(f"{path} is not one Liberty library")
    return children[0]


def table_value(group, path, where):
    """A table that does not depend on slew, as one number."""
    values = group[2].get("values")
    if not values:
        fail(f"{path}: {where} has no values")
    numbers = {float(item) for argument in values[0] for item in argument.split(",") if item.strip()}
    if len(numbers) != 1:
        fail(f"{path}: {where} depends on slew, which this split does not read")
    return numbers.pop()


def read_macro_views(paths):
    """Per cell: clock pin, leakage in W and each input's energies in J."""
    views = {}
    for path in paths:
        kind, arguments, attributes, children = parse_liberty(path)
        volts = re.match(r"(\d+(?:\.\d+)?)\s*(m?V)$", attributes.get("voltage_unit", [""])[0])
        load = attributes.get("capacitive_load_unit", [None])[0]
        leakage_unit = re.match(r"(\d+(?:\.\d+)?)\s*(nW|uW|mW|W)$", attributes.get("leakage_power_unit", [""])[0])
        if not volts or not load or len(load) != 2 or not leakage_unit:
            fail(f"{path}: no voltage, load or leakage unit")
        volt = float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)
        farad = float(load[0]) * {"ff": 1e-15, "pf": 1e-12}[load[1].lower()]
        joule = farad * volt * volt
        watt = float(leakage_unit.group(1)) * {"nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}[leakage_unit.group(2)]
        for cell in (child for child in children if child[0] == "cell"):
            name = cell[1][0]
            inputs = {}
            buses = set()
            clock = None
            for pin in cell[3]:
                if pin[0] not in ("pin", "bus") or pin[2].get("direction") != ["input"]:
                    continue
                groups = []
                for power in (group for group in pin[3] if group[0] == "internal_power"):
                    energies = {}
                    for edge in ("rise_power", "fall_power"):
                        tables = [group for group in power[3] if group[0] == edge]
                        if len(tables) != 1:
                            fail(f"{path}: {name}/{pin[1][0]} has an internal_power without one {edge}")
                        energies[edge] = table_value(tables[0], path, f"{name}/{pin[1][0]} {edge}") * joule
                    when = power[2].get("when", [""])[0]
                    groups.append((when, energies["rise_power"], energies["fall_power"]))
                inputs[pin[1][0]] = groups
                if pin[0] == "bus":
                    buses.add(pin[1][0])
                if pin[2].get("clock") == ["true"]:
                    clock = pin[1][0]
            if clock is None:
                fail(f"{path}: {name} has no clock pin")
            leakage = attributes_value(cell[2], "cell_leakage_power", path, name) * watt
            views[name] = {"clock": clock, "inputs": inputs, "buses": buses, "leakage_w": leakage, "path": path}
    return views


def attributes_value(attributes, key, path, cell):
    if key not in attributes:
        fail(f"{path}: {cell} has no {key}")
    return float(attributes[key][0])


def when_duty(when, duties, macro):
    """Share of time in which a one-pin when condition holds."""
    if not when:
        return 1.0
    literal = re.sub(r"[()\s]", "", when)
    match = re.fullmatch(r"(!?)(\w+)", literal)
    if not match:
        fail(f"when condition '{when}' of {macro} is more than one pin")
    pin = f"{macro}/{match.group(2)}"
    if pin not in duties:
        fail(f"no activity for {pin}, which a when condition reads")
    return 1.0 - duties[pin] if match.group(1) else duties[pin]


# breakdown

def read_tsv(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().rstrip("\n").split("\n")
    except OSError:
        fail(f"no file {path}")
    if lines[0].split("\t") != header:
        fail(f"{path} does not begin with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        rows.append(fields)
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: '{text}' is not a number")


def breakdown(directory, state, classes, views):
    path = f"{directory}/{state}.instances.tsv"
    power = {}
    for name, internal, switching, leakage in read_tsv(path, ["instance", "internal_w", "switching_w", "leakage_w"]):
        power[name] = (number(internal, path), number(switching, path), number(leakage, path))
    if set(power) != set(classes):
        fail(f"{path} and classes.tsv list different instances")

    path = f"{directory}/{state}.macro_pins.tsv"
    densities = {}
    duties = {}
    for pin, density, duty, _ in read_tsv(path, ["pin", "density", "duty", "origin"]):
        densities[pin] = number(density, path)
        duties[pin] = number(duty, path)
    path = f"{directory}/{state}.clock.tsv"
    rows = read_tsv(path, ["port", "density", "duty", "origin"])
    if len(rows) != 1 or rows[0][0] != "core_clk" or number(rows[0][1], path) <= 0:
        fail(f"{path} gives no core_clk activity")
    clock_density = number(rows[0][1], path)

    # macros by group
    groups = {label: defaultdict(float) for label, _ in MACRO_GROUPS}
    for name, (cell, kind) in classes.items():
        if kind != "macro":
            continue
        label = next((label for label, prefix in MACRO_GROUPS if name.split(".")[0] == prefix), None)
        if label is None:
            fail(f"macro {name} belongs to no group")
        if cell not in views:
            fail(f"no Liberty view read for {cell} ({name})")
        view = views[cell]
        internal, switching, leakage = power[name]

        # Split the timer's internal power by pin with the Liberty energies,
        # and require that the split adds up to the timer's figure. The timer
        # charges no internal power that a view gives to a whole bus, so the
        # bus pins' energy is kept apart.
        by_pin = {}
        for pin, energies in view["inputs"].items():
            bits = [key for key in densities if key.startswith(f"{name}/") and
                    re.fullmatch(rf"{re.escape(pin)}(\[\d+\])?", key[len(name) + 1:])]
            if not bits:
                fail(f"no activity for {name}/{pin}")
            by_pin[pin] = sum(densities[bit] * sum((rise + fall) / 2 * when_duty(when, duties, name)
                                                   for when, rise, fall in energies) for bit in bits)
        expected = sum(value for pin, value in by_pin.items() if pin not in view["buses"])
        if abs(expected - internal) > max(0.01 * internal, 1e-7):
            fail(f"{name}: the Liberty energies give {expected * 1e3:.4f} mW internal, the timer "
                 f"{internal * 1e3:.4f} mW")
        uncharged = sum(value for pin, value in by_pin.items() if pin in view["buses"])
        clock_pin = by_pin[view["clock"]]
        group = groups[label]
        group["count"] += 1
        group["cell"] = cell
        group["clock_w"] += clock_pin
        group["other_w"] += internal - clock_pin + switching
        group["leakage_w"] += leakage
        group["bus_w"] += uncharged
        group["clock_share"] += densities[f"{name}/{view['clock']}"] / clock_density
        if f"{name}/ce_in" not in duties:
            fail(f"no activity for {name}/ce_in")
        group["ce_share"] += duties[f"{name}/ce_in"]
    for label, group in groups.items():
        if not group["count"]:
            fail(f"no macro of the {label} group")
        group["clock_share"] /= group["count"]
        group["ce_share"] /= group["count"]

    # standard cells by class and threshold
    cells = {label: defaultdict(float) for label, _ in CELL_CLASSES}
    thresholds = {label: defaultdict(float) for _, label in THRESHOLD_CLASSES}
    for name, (cell, kind) in classes.items():
        if kind == "macro":
            continue
        label = next((label for label, kinds in CELL_CLASSES if kind in kinds), None)
        if label is None:
            fail(f"{name} has the unknown class {kind}")
        internal, switching, leakage = power[name]
        row = cells[label]
        row["count"] += 1
        row["internal_w"] += internal
        row["switching_w"] += switching
        row["leakage_w"] += leakage
        if kind == "clock_other":
            row["not_buffer"] += 1
        suffix = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if not suffix:
            fail(f"{name} ({cell}) has no threshold suffix")
        threshold = dict(THRESHOLD_CLASSES)[suffix.group(1)]
        thresholds[threshold]["count"] += 1
        thresholds[threshold]["leakage_w"] += leakage
    return {"groups": groups, "cells": cells, "thresholds": thresholds, "clock_density": clock_density,
            "power": power}


# clock walk, units and registers

TREE_CLASSES = ("clock_buffer", "clock_gate", "clock_other")


def read_walk(directory, classes):
    """The clock walk: class, gate above, loads and worst slew of each cell on it."""
    path = f"{directory}/tree.tsv"
    walk = {}
    for name, kind, gate, loads, slew in read_tsv(path, ["instance", "class", "gate", "loads", "slew_ps"]):
        walk[name] = (kind, gate, int(number(loads, path)), number(slew, path))
    for name, (kind, gate, _, _) in walk.items():
        if kind == "clock_port":
            continue
        if name not in classes:
            fail(f"{path} lists {name}, which classes.tsv does not")
        if walk.get(gate, ("",))[0] not in ("clock_gate", "clock_port"):
            fail(f"{path}: {name} hangs below {gate or 'nothing'}, which is no clock gate or clock port")
    for name, (_, kind) in classes.items():
        if kind in TREE_CLASSES and name not in walk:
            fail(f"{path} does not list the clock cell {name}")
    return walk


def unit_gate(walk, gate):
    """The gate of the design's own that a gate hangs below, or its clock port."""
    while walk[gate][0] == "clock_gate" and "." not in gate:
        gate = walk[gate][1]
    return gate


def clock_root(walk, gate):
    while walk[gate][0] != "clock_port":
        gate = walk[gate][1]
    return gate


def gate_label(walk, gate):
    return f"{gate} (root)" if walk[gate][0] == "clock_port" else gate.rsplit(".", 1)[0]


def name_unit(name):
    """Unit of a named instance: its path down to the first instance of a unit."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0]


def read_connectivity(directory):
    path = f"{directory}/pins.tsv"
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for pin, direction, net in read_tsv(path, ["pin", "direction", "net"]):
        instance = pin.rsplit("/", 1)[0]
        if direction == "output":
            drivers[net] = instance
            outputs[instance].append(net)
        elif direction == "input":
            loads[net].append(instance)
            inputs[instance].append(net)
        else:
            fail(f"{path}: {pin} has the direction {direction}")
    return drivers, loads, inputs, outputs


def assign_units(classes, walk, connectivity):
    """Unit of every cell off the clock tree, with how each was found."""
    drivers, loads, inputs, outputs = connectivity
    units = {}
    found = defaultdict(int)

    # named cells, spares and the top's own registers
    for name, (_, kind) in sorted(classes.items()):
        if kind in ("clock_buffer", "clock_other") or (kind == "clock_gate" and "." in name):
            continue
        unit = name_unit(name)
        if name.startswith("spare_"):
            unit = "spares"
        elif unit is None and kind in ("register", "macro"):
            unit = "top"
        if unit is not None:
            units[name] = unit
            found["name"] += 1

    # Give an inferred gate the unit that most of its registers belong to.
    below = defaultdict(lambda: defaultdict(int))
    for name, (kind, gate, _, _) in walk.items():
        if kind in ("register", "macro") and name in units and walk[gate][0] == "clock_gate":
            below[gate][units[name]] += 1
    for name, (_, kind) in sorted(classes.items()):
        if kind == "clock_gate" and "." not in name:
            counts = below.get(name)
            units[name] = max(sorted(counts), key=counts.get) if counts else "top"
            found["gate"] += 1

    # Give flat logic the unit of the nearest cell that it feeds, and logic
    # that feeds none that of the nearest cell that feeds it.
    def open_logic(name):
        return name is not None and name not in units and classes.get(name, ("", ""))[1] == "logic"

    queue = deque(sorted(units))
    while queue:
        name = queue.popleft()
        for net in inputs.get(name, ()):
            driver = drivers.get(net)
            if open_logic(driver):
                units[driver] = units[name]
                found["fan-out"] += 1
                queue.append(driver)
    queue = deque(sorted(units))
    while queue:
        name = queue.popleft()
        for net in outputs.get(name, ()):
            for load in loads.get(net, ()):
                if open_logic(load):
                    units[load] = units[name]
                    found["fan-in"] += 1
                    queue.append(load)
    for name, (_, kind) in classes.items():
        if kind == "logic" and name not in units:
            units[name] = "top"
            found["none"] += 1
    return units, found


def read_registers(directory, state, classes):
    path = f"{directory}/{state}.registers.tsv"
    registers = {}
    for name, clock, data, output, clock_only in read_tsv(
            path, ["instance", "clock_density", "data_density", "output_density", "clock_only_w"]):
        registers[name] = tuple(number(value, path) for value in (clock, data, output, clock_only))
    expected = {name for name, (_, kind) in classes.items() if kind == "register"}
    if set(registers) != expected:
        extra = sorted(set(registers) - expected)[:1] or sorted(expected - set(registers))[:1]
        fail(f"{path} and classes.tsv list different registers, {extra[0]} the first")
    path = f"{directory}/{state}.tree.tsv"
    tree = {name: number(density, path) for name, density in read_tsv(path, ["instance", "output_density"])}
    return registers, tree


def register_group(name):
    """Register name without its bits, indices below the unit shown as [*]."""
    base = re.sub(r"\$.*$", "", name)
    unit = name_unit(base) or ""
    rest = re.sub(r"\[\d+\]", "[*]", base[len(unit):])
    return unit + re.sub(r"(\[\*\])+$", "", rest)


def clock_detail(directory, state, classes, walk, units, connectivity, result):
    """Standard cells by unit, the clock tree by gate and the registers by gate and name."""
    power = result["power"]
    registers, tree_density = read_registers(directory, state, classes)
    drivers, _, inputs, _ = connectivity

    # clock rate of each root
    roots = {}
    for name, (kind, gate, _, _) in walk.items():
        if kind == "clock_port":
            roots[name] = result["clock_density"] if name == "core_clk" else 0.0
    for name, density in tree_density.items():
        if name not in walk:
            fail(f"{directory}/{state}.tree.tsv lists {name}, which the clock walk does not")
        gate = walk[name][1]
        if walk[gate][0] == "clock_port" and gate != "core_clk":
            roots[gate] = max(roots[gate], density)

    # units
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, unit in units.items():
        kind = classes[name][1]
        if kind == "macro":
            continue
        column = {"register": "registers_w", "clock_gate": "gates_w"}.get(kind, "logic_w")
        row = by_unit[unit]
        row["count"] += 1
        row[column] += sum(power[name])
        if kind == "register":
            row["registers"] += 1

    # clock tree by the gate of the design that it hangs below
    by_gate = defaultdict(lambda: defaultdict(float))
    sizes = defaultdict(lambda: defaultdict(float))
    slews = defaultdict(list)
    for name, (kind, gate, count, slew) in walk.items():
        if kind in ("clock_port", "register", "macro") or name in units:
            continue
        cell = classes[name][0]
        label = gate_label(walk, name if kind == "clock_gate" else unit_gate(walk, gate))
        internal, switching, leakage = power[name]
        row = by_gate[label]
        row["internal_w"] += internal
        row["switching_w"] += switching
        row["leakage_w"] += leakage
        if cell.endswith("_SL"):
            row["slvt_w"] += leakage
        if kind == "clock_gate":
            row["density"] = tree_density.get(name, 0.0)
            row["root"] = clock_root(walk, gate)
            continue
        row["buffers"] += 1
        size = cell.split("_ASAP7")[0]
        row[size] += 1
        sizes[cell]["count"] += 1
        sizes[cell]["leakage_w"] += leakage
        sizes[cell]["total_w"] += internal + switching + leakage
        slews[cell].append(slew)
    for name, (kind, gate, _, slew) in walk.items():
        if kind in ("register", "macro"):
            row = by_gate[gate_label(walk, unit_gate(walk, gate))]
            row["sinks"] += 1
            row["worst_sink_ps"] = max(row["worst_sink_ps"], slew)
        elif kind == "clock_port":
            by_gate[gate_label(walk, name)]["density"] = roots[name]
            by_gate[gate_label(walk, name)]["root"] = name

    # registers by the gate they hang behind and by name
    by_register_gate = defaultdict(lambda: defaultdict(float))
    by_name = defaultdict(lambda: defaultdict(float))
    for name, (clock, data, output, clock_only) in registers.items():
        if name in walk:
            gate = walk[name][1]
            root = clock_root(walk, gate)
            near = "none" if walk[gate][0] == "clock_port" else "unit gate" if "." in gate else "inferred"
            key = (gate_label(walk, unit_gate(walk, gate)), near)
        else:
            root = None
            key = ("unclocked", "none")
        rate = roots.get(root, 0.0)
        clock_share = clock / rate if rate else 0.0
        load_share = min(output / (rate / 2), clock_share) if rate else 0.0
        idle = 1.0 - load_share / clock_share if clock_share else 0.0

        # The register's share of the cell that drives its clock pin.
        leaf = 0.0
        for net in inputs.get(name, ()):
            driver = drivers.get(net)
            if driver in walk and walk[driver][0] in TREE_CLASSES and walk[driver][2]:
                leaf = (power[driver][0] + power[driver][1]) / walk[driver][2]
        for row in (by_register_gate[key], by_name[register_group(name)]):
            row["count"] += 1
            row["power_w"] += sum(power[name])
            row["clock_only_w"] += clock_only
            row["leaf_w"] += leaf
            row["clock_share"] += clock_share
            row["load_share"] += load_share
            row["idle_w"] += (clock_only + leaf) * idle
            row.setdefault("behind", set()).add(key[0] if key[1] != "inferred" else f"{key[0]}, inferred")
    return {"units": by_unit, "gates": by_gate, "sizes": sizes, "slews": slews,
            "register_gates": by_register_gate, "names": by_name}


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def charging_rule(views):
    """How the macros' views charge a clock edge, and an edge with ce low."""
    lines = []
    for cell, view in sorted(views.items()):
        clock = view["clock"]
        groups = view["inputs"][clock]
        if not groups:
            fail(f"{view['path']}: {cell}/{clock} has no internal_power group")
        ce_groups = view["inputs"].get("ce_in")
        if ce_groups is None:
            fail(f"{view['path']}: {cell} has no ce_in pin")
        reads_ce = [when for when, _, _ in groups if "ce_in" in when]
        per_cycle = sum(rise + fall for when, rise, fall in groups if not when)
        for when, rise, fall in groups:
            lines.append(f"{cell}: {clock} internal_power, when {when or 'none'}: "
                         f"rise {rise * 1e12:.3f} pJ, fall {fall * 1e12:.3f} pJ")
        for when, rise, fall in ce_groups:
            lines.append(f"{cell}: ce_in internal_power, when {when or 'none'}: "
                         f"rise {rise * 1e12:.3f} pJ, fall {fall * 1e12:.3f} pJ")
        lines.append(f"{cell}: leakage {view['leakage_w'] * 1e6:.1f} uW")
        if reads_ce:
            lines.append(f"{cell}: the clock pin's energy depends on ce_in through {', '.join(reads_ce)}")
        else:
            lines.append(f"{cell}: no when condition on {clock}, so an edge with ce_in low costs "
                         f"the same {per_cycle * 1e12:.3f} pJ per cycle as a read or a write")
    return lines


def detail_tables(directory, states, classes, results, figures):
    """Tables of the standard cells by unit, the clock tree and the registers."""
    walk = read_walk(directory, classes)
    connectivity = read_connectivity(directory)
    units, found = assign_units(classes, walk, connectivity)
    details = {state: clock_detail(directory, state, classes, walk, units, connectivity, results[state])
               for state in states}
    first = states[0]
    out = []

    # Require the units and the tree to add up to the standard cells.
    for state in states:
        detail = details[state]
        total = sum(row["registers_w"] + row["gates_w"] + row["logic_w"] for row in detail["units"].values())
        total += sum(row["internal_w"] + row["switching_w"] + row["leakage_w"] for row in detail["gates"].values())
        cells = figures[f"{state}_cells_mw"] / 1e3
        if abs(total - cells) > max(1e-6 * cells, 1e-12):
            fail(f"{state}: the units and the clock tree add up to {total * 1e3:.4f} mW, the cells to "
                 f"{cells * 1e3:.4f} mW")

    out.append(f"\nStandard cells by unit, off the clock tree ({first} in detail)\n")
    headings = ["unit", "cells", "registers", "registers mW", "inferred gates mW", "logic mW", "total mW"] + \
        [f"{state} mW" for state in states[1:]]
    rows = []

    def unit_total(row):
        return row["registers_w"] + row["gates_w"] + row["logic_w"]

    for unit, row in sorted(details[first]["units"].items(), key=lambda item: -unit_total(item[1])):
        rows.append([unit, int(row["count"]), int(row["registers"]), milliwatts(row["registers_w"]),
                     milliwatts(row["gates_w"]), milliwatts(row["logic_w"]), milliwatts(unit_total(row))] +
                    [milliwatts(unit_total(details[state]["units"][unit])) for state in states[1:]])
        for state in states:
            figures[f"{state}_unit_{unit}_mw"] = unit_total(details[state]["units"][unit]) * 1e3
    out.append(table(headings, rows))
    out.append(f"\nA cell is placed in the unit its instance path names. The synthesized logic has flat names, so "
               f"each such cell goes to the unit of the nearest register, gate or macro it feeds "
               f"({found['fan-out']} cells), else of the nearest one that feeds it ({found['fan-in']}), else to "
               f"the top ({found['none']}). An inferred clock gate goes to the unit of most of its registers.")

    # clock tree
    out.append(f"\nClock tree by the gate it hangs below ({first})\n")
    headings = ["below", "buffers", "BUFx16f", "BUFx12f", "smaller", "sinks", "worst sink ps", "clock runs %",
                "internal mW", "switching mW", "leakage mW", "SLVT leakage mW", "total mW"]
    rows = []

    def gate_total(row):
        return row["internal_w"] + row["switching_w"] + row["leakage_w"]

    gates = details[first]["gates"]
    for label, row in sorted(gates.items(), key=lambda item: -gate_total(item[1])):
        large = row["BUFx16f"] + row["BUFx12f"]
        rows.append([label, int(row["buffers"]), int(row["BUFx16f"]), int(row["BUFx12f"]),
                     int(row["buffers"] - large), int(row["sinks"]), f"{row['worst_sink_ps']:.1f}",
                     percent(row["density"], results[first]["clock_density"] if row["root"] == "core_clk"
                             else gates[gate_label(walk, row["root"])]["density"]),
                     milliwatts(row["internal_w"]), milliwatts(row["switching_w"]), milliwatts(row["leakage_w"]),
                     milliwatts(row["slvt_w"]), milliwatts(gate_total(row))])
    rows.append(["all", sum(int(row["buffers"]) for row in gates.values()),
                 sum(int(row["BUFx16f"]) for row in gates.values()),
                 sum(int(row["BUFx12f"]) for row in gates.values()), "", "", "", "",
                 milliwatts(sum(row["internal_w"] for row in gates.values())),
                 milliwatts(sum(row["switching_w"] for row in gates.values())),
                 milliwatts(sum(row["leakage_w"] for row in gates.values())),
                 milliwatts(sum(row["slvt_w"] for row in gates.values())),
                 milliwatts(sum(gate_total(row) for row in gates.values()))])
    out.append(table(headings, rows))
    out.append("\nEach row holds the gate of the design itself and the buffers between it and the next such gate, "
               "inferred gates passed through. Sinks are the register and macro clock pins below it, and the "
               "worst sink slew is the largest of theirs at the slow corner.")
    if len(states) > 1:
        out.append("\nClock tree by gate in the other states\n")
        headings = ["below"] + [heading for state in states[1:] for heading in
                                (f"{state} clock runs %", f"{state} mW")]
        rows = []
        for label in sorted(gates, key=lambda label: -gate_total(gates[label])):
            row = [label]
            for state in states[1:]:
                other = details[state]["gates"][label]
                base = results[state]["clock_density"] if other["root"] == "core_clk" else \
                    details[state]["gates"][gate_label(walk, other["root"])]["density"]
                row += [percent(other["density"], base), milliwatts(gate_total(other))]
            rows.append(row)
        out.append(table(headings, rows))
    for state in states:
        for label, row in details[state]["gates"].items():
            figures[f"{state}_tree_{label.split(' ')[0]}_mw"] = gate_total(row) * 1e3

    out.append(f"\nClock-tree cells by master ({first})\n")
    headings = ["cell", "count", "median load slew ps", "worst load slew ps", "leakage mW", "total mW"]
    rows = []
    sizes = details[first]["sizes"]
    for cell, row in sorted(sizes.items(), key=lambda item: -item[1]["total_w"]):
        slews = sorted(details[first]["slews"][cell])
        rows.append([cell, int(row["count"]), f"{slews[len(slews) // 2]:.1f}", f"{slews[-1]:.1f}",
                     milliwatts(row["leakage_w"]), milliwatts(row["total_w"])])
    out.append(table(headings, rows))

    # registers
    headings = ["state", "below", "nearest gate", "registers", "power mW", "clock-only mW", "clock runs %",
                "output toggles %", "idle edges %", "idle-edge mW"]
    rows = []
    for state in states:
        groups = details[state]["register_gates"]
        for key, row in sorted(groups.items(), key=lambda item: -item[1]["power_w"]):
            rows.append([state, key[0], key[1], int(row["count"]), milliwatts(row["power_w"]),
                         milliwatts(row["clock_only_w"]), percent(row["clock_share"], row["count"]),
                         percent(row["load_share"], row["count"]),
                         percent(row["clock_share"] - row["load_share"], row["clock_share"]),
                         milliwatts(row["idle_w"])])
        figures[f"{state}_register_idle_edge_mw"] = sum(row["idle_w"] for row in groups.values()) * 1e3
    out.append("\nRegisters by the clock gate they hang behind\n")
    out.append(table(headings, rows))
    out.append("\nClock runs is the share of cycles of the register's clock root in which its clock pin has an "
               "edge, and output toggles the share in which its output changes, which is the share of cycles "
               "in which D differs from Q at a clocked edge. Idle edges are the clocked cycles whose load "
               "changes nothing. Clock-only is the register's internal power with every pin but the clock held "
               "still. The idle-edge power is the clock-only power of the idle edges with the register's "
               "share of the cell that drives its clock pin.")

    for state, count in ((state, 30 if state == first else 10) for state in states):
        names = details[state]["names"]
        out.append(f"\nRegister groups by power ({state}, the first {count})\n")
        headings = ["group", "registers", "behind", "power mW", "clock runs %", "output toggles %",
                    "idle edges %", "idle-edge mW"]
        rows = []
        for group, row in sorted(names.items(), key=lambda item: -item[1]["power_w"])[:count]:
            behind = sorted(row["behind"])
            rows.append([group, int(row["count"]), behind[0] if len(behind) == 1 else "mixed",
                         milliwatts(row["power_w"]), percent(row["clock_share"], row["count"]),
                         percent(row["load_share"], row["count"]),
                         percent(row["clock_share"] - row["load_share"], row["clock_share"]),
                         milliwatts(row["idle_w"])])
        out.append(table(headings, rows))
    return out


def report(args):
    path = f"{args.dir}/macro_views.txt"
    try:
        with open(path) as handle:
            libraries = handle.read().split()
    except OSError:
        fail(f"no list of macro views {path}")
    if not libraries:
        fail(f"{path} names no Liberty file")
    views = read_macro_views(libraries)
    classes = {}
    path = f"{args.dir}/classes.tsv"
    for name, cell, kind in read_tsv(path, ["instance", "cell", "class"]):
        classes[name] = (cell, kind)
    if not classes:
        fail(f"{path} lists no instance")

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    allowance_mw = limits.get("power", {}).get("macro_mw", {})

    results = {state: breakdown(args.dir, state, classes, views) for state in args.states}
    out = []
    figures = {}

    # macros
    out.append("Macros (typical-only views: estimates)\n")
    headings = ["state", "group", "macros", "clock pin mW", "other pins mW", "leakage mW", "total mW",
                "clock runs %", "ce high %", "bus pins mW"]
    rows = []
    for state in args.states:
        for label, group in results[state]["groups"].items():
            total = group["clock_w"] + group["other_w"] + group["leakage_w"]
            rows.append([state, label, int(group["count"]), milliwatts(group["clock_w"]),
                         milliwatts(group["other_w"]), milliwatts(group["leakage_w"]), milliwatts(total),
                         f"{100 * group['clock_share']:.2f}", f"{100 * group['ce_share']:.2f}",
                         milliwatts(group["bus_w"])])
            key = f"{state}_{label.replace(' ', '_')}"
            figures[f"{key}_total_mw"] = total * 1e3
            figures[f"{key}_clock_pin_mw"] = group["clock_w"] * 1e3
            figures[f"{key}_clock_runs_pct"] = 100 * group["clock_share"]
            figures[f"{key}_ce_high_pct"] = 100 * group["ce_share"]
            figures[f"{key}_bus_pins_mw"] = group["bus_w"] * 1e3
    out.append(table(headings, rows))
    out.append("\nThe last column is the internal power that the views give to the address and write "
               "data buses, which the timer does not charge, so it is in no total.")

    # standard cells
    out.append("\nStandard cells\n")
    headings = ["state", "class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    rows = []
    for state in args.states:
        state_total = 0.0
        for label, row in results[state]["cells"].items():
            total = row["internal_w"] + row["switching_w"] + row["leakage_w"]
            state_total += total
            rows.append([state, label, int(row["count"]), milliwatts(row["internal_w"]),
                         milliwatts(row["switching_w"]), milliwatts(row["leakage_w"]), milliwatts(total)])
            figures[f"{state}_{label.replace(' ', '_')}_mw"] = total * 1e3
        rows.append([state, "all", sum(int(row["count"]) for row in results[state]["cells"].values()),
                     "", "", "", milliwatts(state_total)])
        figures[f"{state}_cells_mw"] = state_total * 1e3
    out.append(table(headings, rows))
    others = {state: int(results[state]["cells"]["clock tree"]["not_buffer"]) for state in args.states}
    if any(others.values()):
        out.append(f"\nThe clock tree counts {max(others.values())} cells on clock nets that are no buffer "
                   "or inverter.")
    load = args.signoff_state
    if load in args.states and len(args.states) > 1:
        shares = []
        for state in args.states:
            if state != load:
                share = 100 * figures[f"{state}_cells_mw"] / figures[f"{load}_cells_mw"]
                figures[f"{state}_cells_pct_of_{load}"] = share
                shares.append(f"{state} {share:.2f} %")
        out.append(f"\nStandard-cell power over that of the {load} state: {', '.join(shares)}.")

    out.append("\nStandard-cell leakage by threshold class\n")
    headings = ["state"] + [f"{label} cells" for _, label in THRESHOLD_CLASSES] + \
        [f"{label} mW" for _, label in THRESHOLD_CLASSES]
    rows = []
    for state in args.states:
        thresholds = results[state]["thresholds"]
        rows.append([state] + [int(thresholds[label]["count"]) for _, label in THRESHOLD_CLASSES] +
                    [milliwatts(thresholds[label]["leakage_w"]) for _, label in THRESHOLD_CLASSES])
        for _, label in THRESHOLD_CLASSES:
            figures[f"{state}_leakage_{label}_mw"] = thresholds[label]["leakage_w"] * 1e3
    out.append(table(headings, rows))

    # totals, with the per-macro allowance that the sign-off run adds
    out.append("\nTotals\n")
    headings = ["state", "macros mW", "cells mW", "Liberty total mW", "macro allowance mW",
                "with allowance mW"]
    rows = []
    macro_count = defaultdict(int)
    for cell, kind in classes.values():
        if kind == "macro":
            macro_count[cell] += 1
    allowance = sum(float(allowance_mw.get(cell, 0.0)) * count for cell, count in macro_count.items()) / 1e3
    for state in args.states:
        macros = sum(group["clock_w"] + group["other_w"] + group["leakage_w"]
                     for group in results[state]["groups"].values())
        cells = figures[f"{state}_cells_mw"] / 1e3
        rows.append([state, milliwatts(macros), milliwatts(cells), milliwatts(macros + cells),
                     milliwatts(allowance), milliwatts(macros + cells + allowance)])
        figures[f"{state}_macros_mw"] = macros * 1e3
        figures[f"{state}_total_mw"] = (macros + cells) * 1e3
    out.append(table(headings, rows))
    listed = ", ".join(f"{count} x {allowance_mw.get(cell, 0.0)} mW ({cell})"
                       for cell, count in sorted(macro_count.items()))
    out.append(f"\nThe allowance is the specification's full-load SRAM power from {args.limits} "
               f"([power] macro_mw), {listed}.")

    # reconciliation with the sign-off run
    if args.signoff:
        try:
            with open(args.signoff) as handle:
                signoff = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read {args.signoff}: {error}")
        wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                  "combinational_power_mw"]
        missing = [key for key in wanted if key not in signoff.get("figures", {})]
        if missing:
            fail(f"{args.signoff} has no {', '.join(missing)}")
        given = {key: float(signoff["figures"][key]) for key in wanted}
        if args.layout:
            digest = hashlib.sha256()
            with open(args.layout, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            if digest.hexdigest() not in signoff.get("inputs", {}).values():
                fail(f"{args.layout} is not among the inputs of {args.signoff}")
        state = args.signoff_state
        if state not in results:
            fail(f"the state {state} was not run")
        macros = figures[f"{state}_macros_mw"] + allowance * 1e3
        cells = figures[f"{state}_cells_mw"]
        signoff_cells = given["clock_power_mw"] + given["sequential_power_mw"] + given["combinational_power_mw"]
        out.append(f"\nReconciliation of the {state} state with {args.signoff} "
                   f"(verdict {signoff.get('verdict', 'none')})\n")
        headings = ["figure", "sign-off mW", "here mW", "difference mW"]
        rows = [
            ["macros", f"{given['macro_power_mw']:.3f}", f"{macros:.3f}",
             f"{macros - given['macro_power_mw']:+.3f}"],
            ["standard cells", f"{signoff_cells:.3f}", f"{cells:.3f}", f"{cells - signoff_cells:+.3f}"],
            ["total", f"{given['power_mw']:.3f}", f"{macros + cells:.3f}",
             f"{macros + cells - given['power_mw']:+.3f}"],
        ]
        out.append(table(headings, rows))
        difference = macros + cells - given["power_mw"]
        figures["signoff_power_mw"] = given["power_mw"]
        figures["reconciled_power_mw"] = macros + cells
        figures["reconciliation_difference_mw"] = difference
        if abs(difference) > args.tolerance_pct / 100 * given["power_mw"]:
            out.append(f"\npower_breakdown: FAIL: the breakdown differs from power_mw by {difference:+.3f} mW, "
                       f"more than {args.tolerance_pct}%")
            print("\n".join(out))
            sys.exit(1)

    out.extend(detail_tables(args.dir, args.states, classes, results, figures))

    out.append("\nClock edges of the macros, from their Liberty views\n")
    out.extend(charging_rule(views))
    for state in args.states:
        core = results[state]["clock_density"] / 2
        out.append(f"{state}: core_clk runs at {core / 1e9:.4f} GHz in the activity")
    core = results[args.states[0]]["clock_density"] / 2
    for cell, view in sorted(views.items()):
        per_cycle = sum(rise + fall for when, rise, fall in view["inputs"][view["clock"]] if not when)
        out.append(f"{cell}: a clock that runs every cycle at {core / 1e9:.4f} GHz costs "
                   f"{per_cycle * core * 1e3:.3f} mW on {view['clock']}, whatever ce_in does")

    text = "\n".join(out)
    print(text)
    with open(f"{args.dir}/breakdown.txt", "w") as handle:
        handle.write(text + "\n")
    with open(f"{args.dir}/breakdown.json", "w") as handle:
        json.dump(figures, handle, indent=1, sort_keys=True)
    for key in ("workload_total_mw", "blanking_total_mw", "preview_total_mw"):
        if key in figures:
            print(f"FIGURE power_breakdown_{key} {figures[key]:.3f}")
    count = len(args.states)
    print(f"power_breakdown: PASS: {count} state{'s' if count > 1 else ''} broken down, "
          f"figures in {args.dir}/breakdown.json")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("activity", help="turn an activity file into a pin table")
    step.add_argument("source", help="the sign-off run's activity Tcl file, or a SAIF file of cell pins")
    step.add_argument("--scope", help="instance path of the design in a SAIF file, divided by /")
    step.add_argument("--out", required=True)
    step = commands.add_parser("report", help="tables from the timer's instance power")
    step.add_argument("--dir", required=True, help="folder of the timer's tables")
    step.add_argument("--states", nargs="+", required=True)
    step.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
    step.add_argument("--signoff", help="report.json of the sign-off run to reconcile with")
    step.add_argument("--layout", help="layout that the sign-off run must list among its inputs")
    step.add_argument("--signoff-state", default="workload")
    step.add_argument("--tolerance-pct", type=float, default=0.5)
    args = parser.parse_args()
    try:
        {"activity": activity, "report": report}[args.command](args)
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
