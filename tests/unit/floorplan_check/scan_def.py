#!/usr/bin/env python3
"""Write a small placed DEF whose scan chains have given lengths."""

import argparse

UNITS = 1000
FLOP = "SDFHx1_ASAP7_75t_R"
ROW = 270
PITCH = 540


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core", required=True, help="core_clk chain lengths, comma separated")
    parser.add_argument("--apb", required=True, help="apb_pclk chain lengths, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    chains = [("core_clk", int(n)) for n in args.core.split(",")] + [("apb_pclk", int(n)) for n in args.apb.split(",")]

    # flip-flops in one row a chain, ports along the south edge
    components = []
    nets = {"core_clk": [], "apb_pclk": [], "scan_en": []}
    pins = [("core_clk", "INPUT", 180000), ("apb_pclk", "INPUT", 182000), ("scan_en", "INPUT", 184000)]
    for index, (clock, length) in enumerate(chains):
        pins.append((f"scan_in[{index}]", "INPUT", 20000 + 8000 * index))
        pins.append((f"scan_out[{index}]", "OUTPUT", 24000 + 8000 * index))
        previous = ("PIN", f"scan_in[{index}]")
        previous_net = f"scan_in[{index}]"
        nets[previous_net] = [previous]
        for position in range(length):
            name = f"chain{index}_flop{position}"
            components.append((name, 20000 + PITCH * 4 * position, 20000 + ROW * 2 * index))
            nets[clock].append((name, "CLK"))
            nets["scan_en"].append((name, "SE"))
            nets[previous_net].append((name, "SI"))
            previous_net = f"{name}_QN"
            nets[previous_net] = [(name, "QN")]
        nets[previous_net].append(("PIN", f"scan_out[{index}]"))
    for clock in ("core_clk", "apb_pclk", "scan_en"):
        nets[clock].insert(0, ("PIN", clock))

    with open(args.out, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN scan_case ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( 360720 220320 ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, x, y in components:
            handle.write(f"    - {name} {FLOP} + PLACED ( {x} {y} ) N ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n")
        for name, direction, x in pins:
            handle.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + PLACED ( {x} 42 ) N ;\n")
        handle.write("END PINS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for name, connections in nets.items():
            text = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
            handle.write(f"    - {name} {text} + USE SIGNAL ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    print(f"scan_def: {len(chains)} chains, {len(components)} flip-flops in {args.out}")


if __name__ == "__main__":
    main()
