#!/usr/bin/env python3
"""SLVT share of a gate netlist."""

import argparse
import glob
import gzip
import os
import re
import sys

LIMIT_PCT = 32.0
PLATFORM_DIR = "/opt/orfs/flow/platforms/asap7"
FLAVOURS = ["R", "L", "SL", "SRAM"]

# Fill, tap and decap cells have a LEF view only and are not counted.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def fail(message):
    print(f"slvt_share: FAIL: {message}")
    sys.exit(1)


def read_liberty_names(lib_dir):
    cells = set()
    macros = set()
    paths = sorted(glob.glob(os.path.join(lib_dir, "*_SS_*.lib*")))
    paths += sorted(glob.glob(os.path.join(lib_dir, "fakeram*.lib")))
    if not paths:
        fail(f"no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", handle.read(), re.M)
        if not names:
            fail(f"no cells read from {path}")
        if os.path.basename(path).startswith("fakeram"):
            macros.update(names)
        else:
            cells.update(names)
    return cells, macros


def verilog_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S):
        instances = []
        for statement in match.group(2).split(";")[1:]:
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            # escaped instance names end at white space, so the master is the first word
            if len(words) < 2 or "(" not in statement:
                fail(f"unparsed statement in module {match.group(1)}: {statement.strip()[:80]}")
            instances.append(words[0])
        modules[match.group(1)] = instances
    if not modules:
        fail(f"no module in {path}")
    return modules


def count_verilog(path, top):
    modules = verilog_modules(path)
    if top not in modules:
        fail(f"top module {top} not in {path}")
    counts = {}

    # expand submodules of a hierarchical netlist
    def walk(name, factor, depth):
        if depth > 64:
            fail(f"module {name} instantiates itself")
        for master in modules[name]:
            if master in modules:
                walk(master, factor, depth + 1)
            else:
                counts[master] = counts.get(master, 0) + factor

    walk(top, 1, 0)
    return counts


def count_def(path):
    counts = {}
    inside = False
    expected = None
    seen = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
                continue
            if inside and words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if inside and words[0] == "-":
                counts[words[2]] = counts.get(words[2], 0) + 1
                seen += 1
    if expected is None:
        fail(f"no COMPONENTS section in {path}")
    if seen != expected:
        fail(f"read {seen} of {expected} components in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist (.v) or placed design (.def)")
    parser.add_argument("--top", default="ceiba_tnr")
    parser.add_argument("--lib-dir", default=os.path.join(PLATFORM_DIR, "lib", "NLDM"))
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    print(f"slvt_share: reading cell names from {args.lib_dir}")
    cells, macros = read_liberty_names(args.lib_dir)
    print(f"slvt_share: reading {args.netlist}")
    if args.netlist.endswith(".def"):
        counts = count_def(args.netlist)
    else:
        counts = count_verilog(args.netlist, args.top)
    if not counts:
        fail(f"no cell instance in {args.netlist}")

    # sort every instance into a flavour, or leave it out
    by_flavour = dict.fromkeys(FLAVOURS, 0)
    left_out = {"macro": 0, "fill, tap, decap": 0}
    unknown = []
    for master, number in sorted(counts.items()):
        if master in macros:
            left_out["macro"] += number
        elif PHYSICAL_ONLY.match(master):
            left_out["fill, tap, decap"] += number
        elif master in cells:
            flavour = FLAVOUR.search(master)
            if not flavour:
                unknown.append(master)
                continue
            by_flavour[flavour.group(1)] += number
        else:
            unknown.append(master)
    if unknown:
        fail(f"{len(unknown)} masters are neither kit cells nor macros: {', '.join(unknown[:8])}")

    total = sum(by_flavour.values())
    if total == 0:
        fail("no standard cell counted")
    share = 100.0 * by_flavour["SL"] / total

    print(f"{'flavour':<10}{'cells':>10}{'share_%':>10}")
    for flavour in FLAVOURS:
        print(f"{flavour:<10}{by_flavour[flavour]:>10}{100.0 * by_flavour[flavour] / total:>10.1f}")
    print(f"{'total':<10}{total:>10}")
    for kind, number in left_out.items():
        print(f"slvt_share: left out {number} {kind} cells")

    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}: SLVT {by_flavour['SL']} of {total} standard cells, "
          f"{share:.1f}% against {args.limit:.0f}%")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
