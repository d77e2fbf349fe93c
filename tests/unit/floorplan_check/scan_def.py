#!/usr/bin/env python3
"""Write a small placed DEF whose scan chains have given lengths."""

import argparse

UNITS = 1000
FLOP = "SDFHx1_ASAP7_75t_R"
ROW = 270
PITCH = 540
DIE = (360720, 220320)


def chain_layout(core_lengths, apb_lengths, last_name=None):
    """Flip-flops in one row a chain, ports along the south edge. The last
    flip-flop of the last chain may take a name of its own."""
    chains = [("core_clk", length) for length in core_lengths] + [("apb_pclk", length) for length in apb_lengths]
    components = []
    nets = {"core_clk": [], "apb_pclk": [], "scan_en": []}
    pins = [("core_clk", "INPUT", 180000), ("apb_pclk", "INPUT", 182000), ("scan_en", "INPUT", 184000)]
    for index, (clock, length) in enumerate(chains):
        pins.append((f"scan_in[{index}]", "INPUT", 20000 + 8000 * index))
        pins.append((f"scan_out[{index}]", "OUTPUT", 24000 + 8000 * index))
        previous_net = f"scan_in[{index}]"
        nets[previous_net] = [("PIN", previous_net)]
        for position in range(length):
            name = f"chain{index}_flop{position}"
            if last_name and index == len(chains) - 1 and position == length - 1:
                name = last_name
            components.append({"name": name, "master": FLOP, "x": 20000 + PITCH * 4 * position,
                               "y": 20000 + ROW * 2 * index, "status": "PLACED"})
            nets[clock].append((name, "CLK"))
            nets["scan_en"].append((name, "SE"))
            nets[previous_net].append((name, "SI"))
            previous_net = f"{name}_QN"
            nets[previous_net] = [(name, "QN")]
        nets[previous_net].append(("PIN", f"scan_out[{index}]"))
    for clock in ("core_clk", "apb_pclk", "scan_en"):
        nets[clock].insert(0, ("PIN", clock))
    return components, pins, nets


def def_name(name):
    """Escape the hierarchy and bus characters of a cell or net name."""
    return name.replace(".", "\\.").replace("[", "\\[").replace("]", "\\]")


def write_def(path, components, pins, nets, uses=None):
    uses = uses or {}
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN scan_case ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for cell in components:
            handle.write(f"    - {def_name(cell['name'])} {cell['master']} + {cell['status']} "
                         f"( {cell['x']} {cell['y']} ) {cell.get('orient', 'N')} ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n")
        for name, direction, x in pins:
            handle.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + PLACED ( {x} 42 ) N ;\n")
        handle.write("END PINS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for name, connections in nets.items():
            text = " ".join(f"( {inst if inst == 'PIN' else def_name(inst)} {pin} )" for inst, pin in connections)
            net = name if name in {pin for pin, _, _ in pins} else def_name(name)
            handle.write(f"    - {net} {text} + USE {uses.get(name, 'SIGNAL')} ;\n")
        handle.write("END NETS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core", required=True, help="core_clk chain lengths, comma separated")
    parser.add_argument("--apb", required=True, help="apb_pclk chain lengths, comma separated")
    parser.add_argument("--last-name", help="name of the last chain's last flip-flop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    core = [int(n) for n in args.core.split(",")]
    apb = [int(n) for n in args.apb.split(",")]
    components, pins, nets = chain_layout(core, apb, args.last_name)
    write_def(args.out, components, pins, nets)
    print(f"scan_def: {len(core) + len(apb)} chains, {len(components)} flip-flops in {args.out}")


if __name__ == "__main__":
    main()
