#!/usr/bin/env python3
"""Sums of a second outline's base"""

import argparse
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64}) [ *](\S+)$")


def read_sums(path):
    """Return {file: sum} of a sums file, or stop on a line that is not one."""
    sums = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"eco: FAIL: cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"eco: FAIL: {path}:{number} is not a sum and a file name")
        if match.group(2) in sums:
            sys.exit(f"eco: FAIL: {path}:{number} gives {match.group(2)} a second time")
        sums[match.group(2)] = match.group(1)
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sums", required=True, help="sums of the outline's base")
    parser.add_argument("--files", nargs="+", required=True, help="files that the sums must name, as make gives them")
    parser.add_argument("--synth", required=True, help="the shared synthesized netlist, as the sums name it")
    parser.add_argument("--standard", required=True, help="sums of the standard base")
    parser.add_argument("--standard-synth", required=True, help="the synthesized netlist, as the standard sums name it")
    args = parser.parse_args()

    # the outline's own files, and no other
    sums = read_sums(args.sums)
    named = sorted(sums)
    wanted = sorted(args.files)
    if named != wanted:
        print(f"eco: FAIL: {args.sums} names {' '.join(named)}")
        print(f"eco: FAIL: the base is {' '.join(wanted)}")
        sys.exit(1)
    print(f"eco: {args.sums} names the {len(named)} files of the base")

    # the netlist that the standard base was laid out from
    standard = read_sums(args.standard)
    if args.standard_synth not in standard:
        sys.exit(f"eco: FAIL: {args.standard} records no {args.standard_synth}")
    if args.synth not in sums:
        sys.exit(f"eco: FAIL: {args.sums} records no {args.synth}")
    if sums[args.synth] != standard[args.standard_synth]:
        print(f"eco: FAIL: {args.synth} sums to {sums[args.synth]} in {args.sums}")
        print(f"eco: FAIL: the standard base's netlist sums to {standard[args.standard_synth]} in {args.standard}")
        sys.exit(1)
    print(f"eco: the synthesized netlist is the standard base's ({standard[args.standard_synth][:12]})")


if __name__ == "__main__":
    main()
