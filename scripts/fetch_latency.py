#!/usr/bin/env python3
"""Warp fetch latency measured in simulation of the top."""

import argparse
import os
import re
import shutil
import subprocess
import sys

LIMIT_CYCLES = 6
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = "tests/unit/own_checks/fetch_probe.sv"


def fail(message):
    print(f"fetch_latency: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, cwd):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def source_files(build, wrap, listing):
    with open(os.path.join(ROOT, listing)) as handle:
        files = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    if not wrap:
        return files

    # Rename the module in a copy of its file, and let the wrapper take its name.
    module, wrapper = wrap.split(":", 1)
    source = os.path.join("rtl", f"{module}.v")
    if source not in files or not os.path.isfile(wrapper):
        fail(f"no {source} in the bench's files, or no wrapper {wrapper}")
    with open(os.path.join(ROOT, source)) as handle:
        text = handle.read()
    text, count = re.subn(rf"\bmodule\s+{module}\b", f"module {module}_inner", text)
    if count != 1:
        fail(f"module {module} not found once in {source}")
    copy = os.path.join(build, f"{module}_inner.v")
    with open(copy, "w") as handle:
        handle.write(text)
    index = files.index(source)
    return files[:index] + [copy, wrapper] + files[index + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "own_checks", "fetch"))
    parser.add_argument("--test", default="workload", help="bench run that gives the fetches")
    parser.add_argument("--wrap", metavar="MODULE:FILE",
                        help="replace an RTL module by FILE, which wraps the original as MODULE_inner")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period of the run")
    parser.add_argument("--files", default=os.path.join("tb", "files.f"),
                        help="the bench's list of files, relative to the repository's root")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    os.makedirs(args.build, exist_ok=True)
    if not os.path.isfile(os.path.join(ROOT, args.files)):
        fail(f"no list of files {args.files}")
    files = source_files(args.build, args.wrap, args.files)

    # build the bench with the probe around it
    print(f"fetch_latency: building the bench and probe in {args.build}")
    build_log = os.path.join(args.build, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-INITIALDLY", "--top-module", "fetch_probe", "-Mdir", os.path.join(args.build, "obj"),
               "-o", "fetch_probe", "-j", str(args.jobs)] + files + [PROBE]
    if run(command, build_log, ROOT) != 0:
        fail(f"build failed, see {build_log}")

    # Run the bench from the project's root, where its cases are. Failed
    # assertions are counted instead of stopping the run, so that a late
    # word still gets its latency measured.
    print(f"fetch_latency: running +test={args.test} +period_ns={args.period_ns}")
    run_log = os.path.join(args.build, f"{args.test}.log")
    status = run([os.path.join(args.build, "obj", "fetch_probe"), f"+test={args.test}",
                  f"+period_ns={args.period_ns}", "+verilator+error+limit+1000000"], run_log, ROOT)
    with open(run_log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("fetch_probe:") or line.startswith("bench: core_clk period"):
            print(f"  {line}")

    summary = None
    histogram = {}
    for line in lines:
        match = re.match(r"fetch_probe: (\d+) fetches, (\d+) measured, (\d+) lost, (\d+) stray beats, "
                         r"(\d+) with wrong words, (\d+) late second beats", line)
        if match:
            summary = [int(value) for value in match.groups()]
        match = re.match(r"fetch_probe: latency (\d+) cycles for (\d+) fetches", line)
        if match:
            histogram[int(match.group(1))] = int(match.group(2))
    if summary is None:
        fail(f"no probe summary in {run_log}")
    fetches, measured, lost, stray, wrong, late_second = summary
    if measured == 0 or not histogram:
        fail("no fetch was measured")

    worst = max(histogram)
    problems = []
    if worst > args.limit:
        problems.append(f"latency {worst} cycles against {args.limit}")
    if lost or stray or wrong or late_second:
        problems.append(f"{lost} fetches lost, {stray} stray lane beats, {wrong} beats with the wrong words, "
                        f"{late_second} second beats not one cycle after the first")
    periods = [float(match.group(1)) for match in
               (re.match(r"bench: core_clk period ([\d.]+) ns", line) for line in lines) if match]
    if not periods or abs(periods[0] - args.period_ns) > 5e-5:
        problems.append(f"the run does not show core_clk at {args.period_ns} ns")
    bench_passed = any(line.strip() == "BENCH PASS" for line in lines)
    if status != 0 or not bench_passed:
        problems.append(f"the bench run did not pass (exit {status}), see {run_log}")

    print(f"FIGURE fetch_latency_cycles {worst}")
    if problems:
        fail("; ".join(problems))
    print(f"fetch_latency: PASS: {worst} cycles from fetch address register to lane input register "
          f"over {measured} fetches, against {args.limit}, core_clk at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
