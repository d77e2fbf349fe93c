#!/usr/bin/env python3
"""Check an outline's state input reference shift against sign-off.

Compares the flow's hold at FF and setup at SS of each end of a state input
path with the sign-off command's, on a layout built without the shift, and
gives the shifts for which the flow's repairs pay both where sign-off finds
them: at least the largest hold difference less the hold margin, at most
the smallest setup difference plus the setup margin.

Usage: state_shift.py --flow-hold RPT --flow-setup RPT --timing build/signoff/NAME/timing/func
         --shift PS --hold-margin PS --setup-margin PS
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
    parser.add_argument("--shift", type=float, required=True, help="the outline's shift in ps")
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    args = parser.parse_args()

    hold = differences(read_flow(args.flow_hold), read_signoff(os.path.join(args.timing, "FF", "sta.tsv"), "min"),
                       "hold at FF")
    setup = differences(read_flow(args.flow_setup), read_signoff(os.path.join(args.timing, "SS", "sta.tsv"), "max"),
                        "setup at SS")
    lowest = max(hold) - args.hold_margin
    highest = args.setup_margin - max(setup)
    print(f"state_shift: a shift from {lowest:.1f} to {highest:.1f} ps pays both; the outline's is {args.shift:.1f} ps")
    if lowest > highest:
        fail("no shift pays both")
    if not lowest <= args.shift <= highest:
        fail(f"the outline's shift of {args.shift:.1f} ps lies outside")
    print("state_shift: PASS")


main()
