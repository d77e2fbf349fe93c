#!/usr/bin/env python3
"""Activity windows and cell activity for the idle power check."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))
from scan_chains import Netlist  # noqa: E402


def fail(message):
    print(f"idle_power: FAIL: {message}")
    sys.exit(1)


def window(args):
    try:
        with open(args.log) as handle:
            text = handle.read()
    except OSError:
        fail(f"no log {args.log}")

    def figure(pattern):
        match = re.search(pattern, text, re.M)
        return float(match.group(1)) if match else None

    # The blanking and preview runs name their idle spans. The workload run
    # is taken from its first pixel beat to its last output beat, all frames
    # included.
    if args.run == "blanking":
        start = figure(r"^FIGURE idle_start_ns ([\d.]+)")
        end = figure(r"^FIGURE idle_end_ns ([\d.]+)")
    elif args.run == "preview":
        start = figure(r"^FIGURE preview_start_ns ([\d.]+)")
        end = figure(r"^FIGURE preview_end_ns ([\d.]+)")
    else:
        start = figure(r"^power_harness: first pixel beat at ([\d.]+) ns")
        end = figure(r"^power_harness: last output beat at ([\d.]+) ns")
    if start is None or end is None or end <= start:
        fail(f"no activity window in {args.log}")

    # The bench prints its period only when +period_ns sets it.
    period = figure(r"^bench: core_clk period ([\d.]+) ns")
    if period is None or abs(period - args.period_ns) > 5e-5:
        fail(f"the {args.run} run in {args.log} does not show core_clk at {args.period_ns} ns")

    passed = re.search(r"^BENCH PASS$", text, re.M) is not None and "BENCH FAIL" not in text
    with open(args.verdict, "w") as handle:
        handle.write("pass\n" if passed else "fail\n")
    with open(args.options, "w") as handle:
        handle.write(f"--activity-from {round(start * 1000)}\n+stop_ns={end:.3f}\n")
    print(f"idle_power: {args.run} window {start:.1f} to {end:.1f} ns ({end - start:.1f} ns), "
          f"core_clk at {period} ns, bench {'passed' if passed else 'FAILED'}")
    return 0


def cells(args):
    """Give every cell pin the activity of its net."""
    with open(args.saif) as handle:
        text = handle.read()
    header = text[:text.index("(INSTANCE")]
    entries = re.findall(r"^\((\S+) ((?:\((?:T0|T1|TX|TC|IG) \d+\) ?)+)\)\s*$", text, re.M)
    if not entries:
        fail(f"no net activity in {args.saif}")
    activity = {re.sub(r"\\(.)", r"\1", name): (name, durations) for name, durations in entries}
    print(f"idle_power: {len(activity)} nets in {args.saif}")

    netlist = Netlist(args.netlist, args.top)
    lines = [header.rstrip("\n")]
    scopes = args.scope.split("/")
    for scope in scopes:
        lines.append(f"(INSTANCE {scope}")
    lines.append("(NET")
    for port in netlist.ports:
        if port in activity:
            lines.append("({} {})".format(*activity[port]))
    lines.append(")")
    # The timer finds an instance by its plain name, with no escapes.
    annotated = 0
    for instance, pins in netlist.pins.items():
        known = [(pin, activity[net][1]) for pin, net in pins.items() if net in activity]
        if not known:
            continue
        lines.append(f"(INSTANCE {instance}")
        lines.append("(NET")
        for pin, durations in known:
            lines.append(f"({pin} {durations})")
            annotated += 1
        lines.append(")")
        lines.append(")")
    lines += [")"] * len(scopes)
    lines.append(")")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"idle_power: wrote {annotated} cell pins into {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("window", help="find a run's activity window")
    step.add_argument("log", help="log of the run without activity")
    step.add_argument("--run", required=True, choices=["blanking", "preview", "workload"])
    step.add_argument("--options", required=True, help="simulator options written for the second run")
    step.add_argument("--verdict", required=True, help="file that gets the bench's verdict")
    step.add_argument("--period-ns", type=float, required=True, help="core_clk period that the run must show")
    step = commands.add_parser("cells", help="move net activity onto the cell pins")
    step.add_argument("saif", help="net activity of the design's top")
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", default="ceiba_tnr")
    step.add_argument("--scope", required=True, help="instance path of the design, divided by /")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"window": window, "cells": cells}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
