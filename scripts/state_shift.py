#!/usr/bin/env python3
"""Check an outline's state input shifts against sign-off.

Compares the flow's hold at FF and setup at SS of each end of a state input
path with the sign-off command's, on a layout built without the shifts.
The repairs pay hold and setup where sign-off finds them when the hold
shift is at least the largest hold difference less the hold margin, and the
setup shift at most the setup margin less the largest setup difference.

Usage: state_shift.py --flow-hold RPT --flow-setup RPT --timing build/signoff/NAME/timing/func
         --setup-shift PS --hold-shift PS --hold-margin PS --setup-margin PS
"""

import argparse
import os
import re
import statistics
import sys

END_ROW = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$")


def fail(message):
    print(f"state_shift: FAIL: {message}")
    sys.exit(1)


def read_flow(path):
    """Return {end: slack in ps} from the flow's end report."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip()
        if "(MET)" not in line and "(VIOLATED)" not in line:
            continue
        match = END_ROW.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        slacks[match[1]] = float(match[4])
    if not slacks:
        fail(f"{path} has no end rows")
    return slacks


def read_signoff(path, kind):
    """Return {end: worst slack in ps} of the paths from state input ports."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {}
    for line in open(path, errors="replace"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) < 7:
            fail(f"unreadable slack row in {path}: {line.strip()}")
        if not fields[6].startswith("st_"):
            continue
        slack = float(fields[4]) * 1000.0
        if fields[5] not in slacks or slack < slacks[fields[5]]:
            slacks[fields[5]] = slack
    if not slacks:
        fail(f"no {kind} slack rows of state inputs in {path}")
    return slacks


def differences(flow, signoff, what):
    ends = sorted(set(flow) & set(signoff))
    if len(ends) < len(flow) // 2:
        fail(f"{what}: only {len(ends)} of the flow's {len(flow)} ends are in the sign-off tables")
    found = [flow[end] - signoff[end] for end in ends]
    print(f"state_shift: {what}, flow less sign-off over {len(ends)} ends: "
          f"{min(found):+.1f} to {max(found):+.1f} ps, median {statistics.median(found):+.1f}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-hold", required=True)
    parser.add_argument("--flow-setup", required=True)
    parser.add_argument("--timing", required=True, help="a sign-off run's timing/func folder")
    parser.add_argument("--setup-shift", type=float, required=True, help="the outline's setup shift in ps")
    parser.add_argument("--hold-shift", type=float, required=True, help="the outline's hold shift in ps")
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    args = parser.parse_args()

    hold = differences(read_flow(args.flow_hold), read_signoff(os.path.join(args.timing, "FF", "sta.tsv"), "min"),
                       "hold at FF")
    setup = differences(read_flow(args.flow_setup), read_signoff(os.path.join(args.timing, "SS", "sta.tsv"), "max"),
                        "setup at SS")
    lowest_hold = max(hold) - args.hold_margin
    highest_setup = args.setup_margin - max(setup)
    print(f"state_shift: a hold shift of {lowest_hold:.1f} ps or more pays hold; the outline's is {args.hold_shift:.1f} ps")
    print(f"state_shift: a setup shift of {highest_setup:.1f} ps or less pays setup; the outline's is {args.setup_shift:.1f} ps")
    problems = []
    if args.hold_shift < lowest_hold:
        problems.append(f"the hold shift of {args.hold_shift:.1f} ps is under {lowest_hold:.1f} ps")
    if args.setup_shift > highest_setup:
        problems.append(f"the setup shift of {args.setup_shift:.1f} ps is over {highest_setup:.1f} ps")
    if problems:
        fail("; ".join(problems))
    print("state_shift: PASS")


main()
