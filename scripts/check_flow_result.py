#!/usr/bin/env python3
"""Flow result check"""

import argparse
import pathlib
import re
import sys

SLACK_KEYS = {
    "slow_setup_ps": "setup/*/SS",
    "fast_setup_ps": "setup/*/FF",
    "slow_hold_ps": "hold/*/SS",
    "fast_hold_ps": "hold/*/FF",
}


def fail(message):
    print(f"flow_result: FAIL: {message}")
    sys.exit(1)


def read_summary(path):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+)\s+(-?[0-9.]+)", line.strip())
        if not match:
            fail(f"{path}:{number}: cannot read '{line}'")
        figures[match[1]] = float(match[2])
    for key in SLACK_KEYS:
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def read_pending(path):
    keys = []
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, name, checks, item):
    # A row names the design, or the base name that covers all its outlines,
    # and covers the check as a whole or an item by its glob pattern.
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or parts[1] not in checks:
            continue
        if parts[0] not in ("*", name) and not name.startswith(parts[0] + "-"):
            continue
        if len(parts) == 2:
            return True
        pattern = re.escape(parts[2]).replace(r"\*", ".*")
        if re.fullmatch(pattern, item) or re.fullmatch(re.escape(item).replace(r"\*", ".*"), parts[2]):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="the flow's reports folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", default="ceiba_tnr", help="the layout's sign-off name")
    args = parser.parse_args()

    reports = pathlib.Path(args.reports)
    print(f"flow_result: {args.name} from {reports}")
    figures = read_summary(reports / "final_summary.txt")
    keys = read_pending(pathlib.Path(args.pending))

    # read the router's markers
    drc = reports / "route_drc.rpt"
    if not drc.is_file():
        fail(f"{drc} is missing")
    markers = len(re.findall(r"violation type", drc.read_text(), re.I))

    problems = []
    for key, item in SLACK_KEYS.items():
        value = figures[key]
        print(f"flow_result: {key} {value:+.1f}")
        # The sign-off command's slack rows count here, and so do the
        # project's own flow_slack rows for a miss that only the flow reads.
        if value < 0 and not listed(keys, args.name, ("slack", "flow_slack"), item):
            problems.append(f"{key} is {value:+.1f} ps and no pending row of {args.name} lists slack {item}")
    print(f"flow_result: router markers {markers}")
    if markers and not listed(keys, args.name, ("routing",), "rules/*"):
        problems.append(f"{markers} router markers and no pending row lists routing")

    if problems:
        fail("; ".join(problems))
    print("flow_result: PASS")


main()
