#!/usr/bin/env python3
# Bus plan against the RTL and the routed layout

import argparse
import json
import sys

FIELDS = [
    "bus", "source", "sink", "status", "from_count", "to_count", "slack", "delay",
    "span_x", "span_y", "routed", "longest", "repeaters", "hold_cells", "logic_cells",
    "first_pin", "last_pin", "layers", "paths",
    "far_slack", "far_delay", "far_dx", "far_dy", "far_routed", "far_longest",
    "far_repeaters", "far_hold", "far_logic", "missing_nets",
]


def read_stages(path):
    stages = []
    for line in open(path):
        values = line.rstrip("\n").split("\t")
        stage = dict(zip(FIELDS, values))
        for field in ("slack", "delay", "span_x", "span_y", "routed", "longest",
                      "far_slack", "far_delay", "far_dx", "far_dy", "far_routed", "far_longest"):
            if field in stage:
                stage[field] = float(stage[field])
        for field in ("repeaters", "hold_cells", "logic_cells", "from_count", "to_count", "paths",
                      "far_repeaters", "far_hold", "far_logic", "missing_nets"):
            if field in stage:
                stage[field] = int(stage[field])
        stages.append(stage)
    return stages


UNITS = {
    "u_state_window.": "window.", "u_warp_fetch.": "fetch.", "u_update_lane.": "",
    "u_block_matcher.": "matcher.", "u_ref_builder.": "ref.", "u_line_buffer.": "line_buffer.",
    "u_prefetch.": "prefetch.", "u_state_writeback.": "writeback.", "u_bayer_out.": "bayer_out.",
    "u_config_cdc.": "cdc.", "u_stripe_sequencer.": "sequencer.", "macro[*].u_sram.u_macro": "macro",
}


def short(name):
    for long_name, short_name in UNITS.items():
        name = name.replace(long_name, short_name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ps", type=float, required=True, help="core_clk period that the stages were timed at")
    parser.add_argument("--outline", default="standard", help="outline of the plan whose core sets the long-bus rule")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    rtl = {bus["bus"]: bus for bus in json.load(open(args.rtl))["buses"]}
    rtl_failures = json.load(open(args.rtl))["failures"]
    stages = read_stages(args.layout)
    if args.outline not in plan.get("outlines", {}):
        print(f"bus_plan: FAIL, the plan has no outline {args.outline}")
        return 1
    width, height = plan["outlines"][args.outline]["core_um"]
    period = args.period_ps
    failures = []
    lines = []

    for bus in plan["buses"]:
        name = bus["name"]
        found = rtl.get(name, {})
        lines.append("")
        lines.append(f"{name}: {bus['title']}")
        lines.append(f"  {bus['source']} to {bus['sink']}, {bus['width']} bits, "
                     f"latency plan {bus['latency']} rtl {found.get('latency')}, "
                     f"layers plan {bus['layers']}, repeater spacing plan {bus['spacing_um']} um")
        lines.append(f"  {'stage':46s} {'slack':>7s} {'delay':>6s} {'budget':>6s} {'dx':>6s} {'dy':>6s} "
                     f"{'routed':>7s} {'net max':>7s} {'rep':>4s} {'hold':>4s} {'spacing':>7s}  layers")
        bus_stages = [s for s in stages if s["bus"] == name]
        if not bus_stages:
            failures.append(f"{name}: no stage measured on the layout")
        crossing = 0.0
        for stage in bus_stages:
            label = f"{short(stage['source'])} > {short(stage['sink'])}"
            # Figures through a macro rest on its typical-only timing view.
            if "u_macro" in stage["source"] + stage["sink"]:
                label += " (est)"
            status = stage["status"]
            if status == "local":
                lines.append(f"  {label:46s} inside a unit's pipeline, timed with the unit")
                continue
            if status != "timed":
                lines.append(f"  {label:46s} {status}")
                failures.append(f"{name}: {label}: {status}")
                continue
            crossing = max(crossing, stage["far_dx"] / width, stage["far_dy"] / height)
            lengths = {}
            for item in stage["layers"].split(","):
                layer, length = item.split(":")
                lengths[layer] = float(length)
            low, high = (int(layer[1:]) for layer in bus["layers"].split("-"))
            planned = sum(length for layer, length in lengths.items() if low <= int(layer[1:]) <= high)
            share = 100.0 * planned / max(sum(lengths.values()), 1e-9)
            for prefix, tag in (("", "worst"), ("far_", "far")):
                routed = stage[prefix + "routed"]
                repeaters = stage[prefix + "repeaters"]
                hold = stage["hold_cells" if not prefix else "far_hold"]
                dx = stage["span_x" if not prefix else "far_dx"]
                dy = stage["span_y" if not prefix else "far_dy"]
                spacing = routed / (repeaters + 1)
                # The budget is what the cycle leaves the path from its
                # launching clock pin, after setup, uncertainty and skew.
                budget = stage[prefix + "slack"] + stage[prefix + "delay"]
                text = label if tag == "worst" else "    farthest of the paths found"
                lines.append(f"  {text:46s} {stage[prefix + 'slack']:7.1f} {stage[prefix + 'delay']:6.1f} {budget:6.1f} "
                             f"{dx:6.1f} {dy:6.1f} {routed:7.1f} {stage[prefix + 'longest']:7.1f} "
                             f"{repeaters:4d} {hold:4d} {spacing:7.1f}{'>' if spacing > bus['spacing_um'] else ' '}"
                             + (f"  {stage['layers']} ({share:.0f} % on {bus['layers']})" if tag == "worst" else ""))
            if stage.get("missing_nets", 1) != 0:
                failures.append(f"{name}: {label}: {stage.get('missing_nets', 'the')} nets without a routed wire")
            if stage["slack"] < 0.0:
                failures.append(f"{name}: {label}: slack {stage['slack']:.1f} ps at SS")
        lines.append(f"  widest station distance {100.0 * crossing:.0f} % of the outline side, "
                     f"cycle {period} ps, > marks a spacing above the plan")

    for line in lines:
        print(line)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")

    print("")
    if rtl_failures:
        print(f"bus_plan: {rtl_failures} RTL mismatches (see above)")
    for failure in failures:
        print(f"bus_plan: FAIL {failure}")
    total = rtl_failures + len(failures)
    print(f"bus_plan: {'FAIL' if total else 'PASS'}, {len(plan['buses'])} buses, {total} failures")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
