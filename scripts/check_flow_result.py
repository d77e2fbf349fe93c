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


def listed(keys, check, item):
    # A row covers the check as a whole, or an item by its glob pattern.
    for key in keys:
        parts = key.split(":")
        if parts[0] not in ("ceiba_tnr", "*") or len(parts) < 2 or parts[1] != check:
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
    args = parser.parse_args()

    reports = pathlib.Path(args.reports)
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
        if value < 0 and not listed(keys, "slack", item):
            problems.append(f"{key} is {value:+.1f} ps and no pending row lists slack {item}")
    print(f"flow_result: router markers {markers}")
    if markers and not listed(keys, "routing", "rules/*"):
        problems.append(f"{markers} router markers and no pending row lists routing")

    if problems:
        fail("; ".join(problems))
    print("flow_result: PASS")


main()
