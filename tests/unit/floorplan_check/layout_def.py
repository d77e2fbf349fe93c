#!/usr/bin/env python3
"""Write a small placed DEF with bank macros, spare clusters and revision ties."""

import argparse
import os
import sys

from scan_def import UNITS, chain_layout, def_name, write_def

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import PLATFORM_DIR, read_lef, read_settings, spare_mix  # noqa: E402

BANK = "fakeram_256x64"
GATE = "NAND2x1_ASAP7_75t_R"
ROW = 270
CLUSTER_WIDTH = 4320

# Two bank columns 8 um apart, so the channel spans x 166.72 to 174.72 um
# and y 100 to 142 um.
BANK_X = (150000, 174720)
BANK_Y = 100000

# Clusters near the chains and below the channel.
CLUSTERS = [(30000, 36000), (56000, 36000), (172000, 92000)]

FAULTS = {
    "none": "",
    "revision_missing": "u_high of revision bit 2 deleted",
    "revision_both": "u_high of revision bit 1 loaded as well",
    "revision_neither": "u_low of revision bit 0 left without load",
    "channel_unit": "a u_ref_builder cell moved into the channel",
    "channel_vote": "a numbered gate, whose vote ties between u_ref_builder and u_warp_fetch, moved into the channel",
    "spare_output": "a spare NAND2 output connected to a logic input",
    "spare_input": "a spare flip-flop's SI untied",
    "spare_dropped": "one spare XOR2 deleted",
    "spare_resized": "one spare BUF resized",
    "spare_placed": "one spare left PLACED",
    "spare_channel": "one spare moved into the channel",
    "spare_far": "a logic cell 60.7 um from the nearest cluster",
    "used": "a spare NAND2 and four spare flip-flops in use, as a metal-only change leaves them",
    "used_loose": "the used spares with the flag flip-flop's D open",
    "used_unbalanced": "the used spares with the flag flip-flop in a chain of 21",
    "used_sync_end": "the used spares with the apb_pclk chain ending on the synchronizer's first stage",
    "used_se_tied": "the used spares with the collector's SE left on its tie",
}


class Layout:
    def __init__(self, components, pins, nets):
        self.components = components
        self.pins = pins
        self.nets = nets
        self.uses = {}

    def add(self, name, master, x, y, status="PLACED", orient="N"):
        self.components.append({"name": name, "master": master, "x": x, "y": y, "status": status, "orient": orient})

    def cell(self, name):
        return next(cell for cell in self.components if cell["name"] == name)

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def disconnect(self, inst, pin):
        for net, connections in list(self.nets.items()):
            if (inst, pin) in connections:
                connections.remove((inst, pin))
                if not connections:
                    del self.nets[net]

    def delete(self, name):
        self.components.remove(self.cell(name))
        for net in list(self.nets):
            self.nets[net] = [(inst, pin) for inst, pin in self.nets[net] if inst != name]
            if not self.nets[net]:
                del self.nets[net]


def add_units(layout):
    """Unit cells beside the banks, and numbered gates that take their units by vote."""
    layout.add("u_ref_builder.g_0", GATE, 140000, 95040)
    layout.add("u_ref_builder.g_1", GATE, 141000, 95040)
    layout.add("u_ref_builder.g_2", GATE, 142000, 95040)
    layout.add("u_warp_fetch.g_0", GATE, 170000, 101250)
    layout.add("u_warp_fetch.g_1", GATE, 196000, 95040)
    for name, x, y in (("_101_", 170500, 104220), ("_102_", 170000, 106110),
                       ("_103_", 170000, 108000), ("_104_", 185000, 95040)):
        layout.add(name, GATE, x, y)

    # _101_ votes u_warp_fetch two to one
    layout.connect("warp_0", "u_warp_fetch.g_0", "Y")
    layout.connect("warp_0", "_101_", "A")
    layout.connect("warp_1", "u_warp_fetch.g_1", "Y")
    layout.connect("warp_1", "_101_", "B")
    layout.connect("warp_1", "_104_", "B")
    layout.connect("vote_101", "_101_", "Y")

    # _102_ sees only _101_, so it takes its unit in the second pass
    layout.connect("vote_101", "_102_", "A")
    layout.connect("vote_102", "_102_", "Y")

    # _103_ sees three u_ref_builder pins on a clock net, which do not vote
    layout.connect("gated_ref", "u_ref_builder.g_2", "Y")
    layout.connect("gated_ref", "u_ref_builder.g_0", "B")
    layout.connect("gated_ref", "u_ref_builder.g_1", "B")
    layout.connect("gated_ref", "_103_", "A")
    layout.uses["gated_ref"] = "CLOCK"
    layout.connect("warp_1", "_103_", "B")

    # _104_ has one vote of either unit and goes to the first in unit_names
    layout.connect("ref_0", "u_ref_builder.g_0", "Y")
    layout.connect("ref_0", "_104_", "A")


def add_revision(layout, settings):
    """Both ties of each revision bit, with u_low read by an ID register gate."""
    prefix = settings["revision_ties"].rstrip("*")
    for bit in range(4):
        x = 178000 + 2000 * bit
        layout.add(f"{prefix}g_bit[{bit}].u_high", "TIEHIx1_ASAP7_75t_R", x, 88020)
        layout.add(f"{prefix}g_bit[{bit}].u_low", "TIELOx1_ASAP7_75t_R", x + 500, 88020)
        layout.add(f"u_apb_regs.id_{bit}", GATE, x, 88290)
        layout.connect(f"{prefix}value[{bit}]", f"{prefix}g_bit[{bit}].u_low", "L")
        layout.connect(f"{prefix}value[{bit}]", f"u_apb_regs.id_{bit}", "A")


def add_spares(layout, settings, cells):
    """Clusters as the detailed placement stage builds them."""
    tie_master = settings["spare_tie_cell"]
    tie_loads = int(settings["spare_tie_loads"])
    for index, (x, y) in enumerate(CLUSTERS):
        members = []
        for kind, master, count in spare_mix(settings):
            members += [(f"spare_c{index:02d}_{kind}_{number}", master) for number in range(count)]
        ties = []
        loads = tie_loads
        for name, master in members:
            for pin, info in cells[master]["pins"].items():
                if info["direction"] != "INPUT":
                    continue
                if loads == tie_loads:
                    ties.append((f"spare_c{index:02d}_tie_{len(ties)}", tie_master))
                    layout.connect(ties[-1][0].replace("_tie_", "_low_"), ties[-1][0], "L")
                    loads = 0
                layout.connect(ties[-1][0].replace("_tie_", "_low_"), name, pin)
                loads += 1

        # rows of the cluster's width
        cursor_x = x - CLUSTER_WIDTH // 2
        cursor_y = y
        for name, master in ties + members:
            width = round(cells[master]["size"][0] * UNITS)
            if cursor_x + width > x + CLUSTER_WIDTH // 2:
                cursor_x = x - CLUSTER_WIDTH // 2
                cursor_y += ROW
            layout.add(name, master, cursor_x, cursor_y, status="FIXED")
            cursor_x += width


def apply_fault(layout, fault, prefix):
    if fault == "revision_missing":
        layout.delete(f"{prefix}g_bit[2].u_high")
    elif fault == "revision_both":
        layout.connect("revision_high_1", f"{prefix}g_bit[1].u_high", "H")
        layout.connect("revision_high_1", "u_apb_regs.id_1", "B")
    elif fault == "revision_neither":
        layout.disconnect("u_apb_regs.id_0", "A")
    elif fault == "channel_unit":
        layout.cell("u_ref_builder.g_0").update(x=170000, y=120150)
    elif fault == "channel_vote":
        layout.cell("_104_").update(x=170500, y=110160)
    elif fault == "spare_output":
        layout.connect("spare_use", "spare_c00_nand2_0", "Y")
        layout.connect("spare_use", "u_warp_fetch.g_1", "A")
    elif fault == "spare_input":
        layout.disconnect("spare_c01_sdfh_1", "SI")
    elif fault == "spare_dropped":
        layout.delete("spare_c02_xor2_0")
    elif fault == "spare_resized":
        layout.cell("spare_c01_buf_1")["master"] = "BUFx2_ASAP7_75t_R"
    elif fault == "spare_placed":
        layout.cell("spare_c00_icg_0")["status"] = "PLACED"
    elif fault == "spare_channel":
        layout.cell("spare_c02_inv_0").update(x=171000, y=130140)
    elif fault == "spare_far":
        layout.add("u_apb_regs.far", GATE, 232000, 92070)


def insert_in_chain(layout, flop, net):
    """Put a flip-flop into a chain behind the one that drives net."""
    followers = [(inst, pin) for inst, pin in layout.nets[net] if pin == "SI" or pin.startswith("scan_out")]
    for inst, pin in followers:
        layout.nets[net].remove((inst, pin))
        layout.connect(f"{flop}_QN", inst, pin)
    layout.connect(net, flop, "SI")


def use_spares(layout, fault):
    """Rewire spares as a change does: a flag collector and its flag on
    core_clk, and a two-stage synchronizer of the flag on apb_pclk."""
    nand = "spare_c00_nand2_0"
    collector = "spare_c00_sdfh_0"
    flag = "spare_c00_sdfh_1"
    first = "spare_c01_sdfh_0"
    second = "spare_c01_sdfh_1"

    # take the spares off their ties
    for name in (nand, collector, flag, first, second):
        for pin in ("A", "B", "CLK", "D", "SE", "SI"):
            if fault == "used_se_tied" and (name, pin) == (collector, "SE"):
                continue
            layout.disconnect(name, pin)

    # the collector's next state from the NAND2
    layout.connect(f"{collector}_QN", nand, "A")
    layout.connect("warp_1", nand, "B")
    layout.connect("collect_next", nand, "Y")
    layout.connect("collect_next", collector, "D")
    if fault != "used_loose":
        layout.connect(f"{collector}_QN", flag, "D")
    layout.connect(f"{flag}_QN", first, "D")
    layout.connect(f"{first}_QN", second, "D")
    layout.connect(f"{second}_QN", "u_apb_regs.id_0", "B")

    # clocks, scan enables and chains
    for name, clock in ((collector, "core_clk"), (flag, "core_clk"), (first, "apb_pclk"), (second, "apb_pclk")):
        layout.connect(f"{name}_QN", name, "QN")
        layout.connect(clock, name, "CLK")
        if not (fault == "used_se_tied" and name == collector):
            layout.connect("scan_en", name, "SE")
    insert_in_chain(layout, collector, "chain0_flop9_QN")
    insert_in_chain(layout, flag, "chain1_flop4_QN" if fault == "used_unbalanced" else "chain2_flop4_QN")
    if fault == "used_sync_end":
        insert_in_chain(layout, second, "scan_in[15]")
        insert_in_chain(layout, first, "chain15_flop6_QN")
    else:
        insert_in_chain(layout, first, "chain15_flop2_QN")
        insert_in_chain(layout, second, f"{first}_QN")


def verilog_name(name):
    return name if all(c.isalnum() or c == "_" for c in name) else f"\\{name} "


def write_verilog(path, layout):
    """Gate netlist of the layout for the chain trace."""
    lines = ["module ceiba_tnr (core_clk, apb_pclk, scan_en, scan_in, scan_out);",
             "  input core_clk;", "  input apb_pclk;", "  input scan_en;",
             "  input [15:0] scan_in;", "  output [15:0] scan_out;"]

    # a net on a port takes the port's name, as the layout tool writes it
    names = {}
    for net, connections in layout.nets.items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        names[net] = ports[0] if ports else verilog_name(net)
        if not ports:
            lines.append(f"  wire {names[net]};")
    pins_of = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of.setdefault(inst, []).append(f".{pin}({names[net]})")
    for cell in layout.components:
        if cell["master"] != BANK:
            connections = ", ".join(pins_of.get(cell["name"], []))
            lines.append(f"  {cell['master']} {verilog_name(cell['name'])} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=sorted(FAULTS), default="none")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilog", help="also write the gate netlist here")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    cells = read_lef([f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_R_1x_220121a.lef"])

    # chains of 20 and 21 flip-flops on core_clk, one of 7 on apb_pclk
    components, pins, nets = chain_layout([20, 21] * 7 + [20], [7])
    layout = Layout(components, pins, nets)
    for x in BANK_X:
        layout.add(f"u_state_window.bank[{BANK_X.index(x)}].macro[0].u_sram.u_macro", BANK, x, BANK_Y,
                   status="FIXED", orient="N" if x == BANK_X[0] else "FN")
    add_units(layout)
    add_revision(layout, settings)
    add_spares(layout, settings, cells)
    if args.fault.startswith("used"):
        use_spares(layout, args.fault)
    else:
        apply_fault(layout, args.fault, settings["revision_ties"].rstrip("*"))

    write_def(args.out, layout.components, layout.pins, layout.nets, layout.uses)
    if args.verilog:
        write_verilog(args.verilog, layout)
    spares = sum(1 for cell in layout.components if cell["name"].startswith("spare_"))
    print(f"layout_def: {len(layout.components)} cells, {spares} of them spare, "
          f"fault: {FAULTS[args.fault] or 'none'}, in {args.out}")


if __name__ == "__main__":
    main()
