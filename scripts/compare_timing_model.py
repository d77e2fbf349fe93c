#!/usr/bin/env python3
"""Timing model against flat timing at the ports"""

import argparse
import pathlib
import re
import sys

INTERFACES = ["pix_in_", "bay_out_", "st_rd_", "st_wr_", "apb_"]


def fail(message):
    print(f"compare: FAIL: {message}")
    sys.exit(1)


def write_wrapper(netlist, output):
    """A top of another name around the model cell, with the block's ports."""
    header = []
    with open(netlist) as file:
        for line in file:
            closed = any(");" in earlier for earlier in header)
            if closed and line.strip() and not re.match(r"\s*(input|output|inout)\b", line):
                break
            header.append(line)
    text = "".join(header)
    match = re.match(r"\s*module\s+ceiba_tnr\s*\(([^)]*)\);(.*)", text, re.DOTALL)
    if not match:
        fail(f"{netlist} does not start with module ceiba_tnr")
    ports = [name.strip() for name in match[1].split(",")]
    declarations = [line.strip() for line in match[2].splitlines() if re.match(r"\s*(input|output|inout)\b", line)]
    if not ports or len(declarations) != len(ports):
        fail(f"{netlist}: {len(ports)} ports against {len(declarations)} declarations")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    output.write_text(
        "// model wrapper, written by scripts/compare_timing_model.py\n"
        f"module model_top ({', '.join(ports)});\n"
        + "".join(f"  {line}\n" for line in declarations)
        + f"  ceiba_tnr u_block (\n    {connections});\nendmodule\n")
    print(f"compare: wrote {output} with {len(ports)} ports")


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            fail(f"{path}:{number}: cannot read '{line}'")
        figures[words[0]] = {
            "direction": words[1],
            "setup": words[2], "hold": words[3], "late": words[4], "early": words[5],
        }
    if not figures:
        fail(f"{path} holds no ports")
    return figures


def number(value):
    return None if value == "-" else float(value)


def pick_ports(flat):
    """For each interface, the input and the output with the least setup
    slack and those with the least hold slack."""
    chosen = []
    for prefix in INTERFACES:
        for direction in ("input", "output"):
            group = [name for name, row in flat.items() if name.startswith(prefix) and row["direction"] == direction]
            for key in ("setup", "hold"):
                timed = [name for name in group if number(flat[name][key]) is not None]
                if timed:
                    name = min(timed, key=lambda port: number(flat[port][key]))
                    if name not in chosen:
                        chosen.append(name)
    return chosen


def difference(model, flat):
    if model is None or flat is None:
        return "\\-"
    return f"{model - flat:+.1f}"


def show(value):
    return "\\-" if value == "-" else value


def table(project, flat, model):
    chosen = pick_ports(flat)
    for label, figures in (("project", project), ("model", model)):
        missing = [name for name in chosen if name not in figures]
        if missing:
            fail(f"the {label} run lacks {', '.join(missing)}")
    rows = []
    for name in chosen:
        if flat[name]["direction"] == "input":
            pairs = [("setup slack", "setup"), ("hold slack", "hold")]
        else:
            pairs = [("clock to output, late", "late"), ("clock to output, early", "early")]
        for label, key in pairs:
            rows.append([f"``{name}``", label, show(project[name][key]), show(flat[name][key]), show(model[name][key]),
                         difference(number(model[name][key]), number(flat[name][key]))])
    heads = ["Port", "Figure (ps)", "Flat, project SDC", "Flat", "Model", "Model - flat"]
    widths = [max(len(str(row[index])) for row in rows + [heads]) for index in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    worst = 0.0
    for row in rows:
        if row[5] != "\\-":
            worst = max(worst, abs(float(row[5])))
    return "\n".join(lines) + "\n", worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write the model's wrapper from the netlist's ports")
    wrapper.add_argument("netlist", type=pathlib.Path)
    wrapper.add_argument("output", type=pathlib.Path)
    compare = commands.add_parser("table", help="write the table of the two runs")
    compare.add_argument("project", type=pathlib.Path)
    compare.add_argument("flat", type=pathlib.Path)
    compare.add_argument("model", type=pathlib.Path)
    compare.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.netlist, arguments.output)
        return 0
    text, worst = table(read_figures(arguments.project), read_figures(arguments.flat), read_figures(arguments.model))
    arguments.output.write_text(text)
    print(text, end="")
    print(f"compare: wrote {arguments.output}, largest difference {worst:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
