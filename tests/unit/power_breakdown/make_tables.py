#!/usr/bin/env python3
"""Timer tables of a small design for the power breakdown's unit cases."""

import json
import sys

KIT = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
CLOCK = 2.95e9
MACROS = [
    ("u_line_buffer.macro[0].u_sram.u_macro", "fakeram7_256x32", 0.96, 0.30),
    ("u_ref_builder.macro[0].u_sram.u_macro", "fakeram7_256x32", 0.50, 0.10),
    ("u_state_window.bank[0].macro[0].u_sram.u_macro", "fakeram_256x64", 1.00, 0.25),
]
CELLS = [
    ("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_R", "clock_buffer", (20e-6, 5e-6, 1e-7)),
    ("u_gate.u_icg", "ICGx1_ASAP7_75t_R", "clock_gate", (8e-6, 1e-6, 2e-8)),
    ("u_state.flag_q", "SDFHx1_ASAP7_75t_R", "register", (6e-6, 1e-6, 3e-8)),
    ("u_state.next_g", "NAND2xp5_ASAP7_75t_SL", "logic", (1e-6, 2e-6, 4e-8)),
    ("u_state.spare_g", "INVx1_ASAP7_75t_L", "logic", (0.5e-6, 0.5e-6, 5e-9)),
    ("_100_", "BUFx2_ASAP7_75t_R", "logic", (0.4e-6, 0.3e-6, 4e-9)),
]
WALK = [
    ("core_clk", "clock_port", "", 0, 0.0),
    ("clkbuf_0_core_clk", "clock_buffer", "core_clk", 4, 31.5),
    ("u_gate.u_icg", "clock_gate", "core_clk", 1, 28.0),
    ("u_state.flag_q", "register", "u_gate.u_icg", 0, 28.0),
] + [(name, "macro", "core_clk", 0, 31.5) for name, _, _, _ in MACROS]
PINS = [
    ("clkbuf_0_core_clk/A", "input", "core_clk"),
    ("clkbuf_0_core_clk/Y", "output", "clock_root"),
    ("u_gate.u_icg/CLK", "input", "clock_root"),
    ("u_gate.u_icg/ENA", "input", "enable"),
    ("u_gate.u_icg/GCLK", "output", "clock_state"),
    ("u_state.flag_q/CLK", "input", "clock_state"),
    ("u_state.flag_q/D", "input", "flag_next"),
    ("u_state.flag_q/QN", "output", "flag"),
    ("u_state.next_g/A", "input", "flag"),
    ("u_state.next_g/B", "input", "enable"),
    ("u_state.next_g/Y", "output", "flag_next"),
    ("u_state.spare_g/A", "input", "flag"),
    ("u_state.spare_g/Y", "output", "spare"),
    ("_100_/A", "input", "enable_in"),
    ("_100_/Y", "output", "enable"),
]
CLOCK_ENERGY = 1.345e-12
PIN_ENERGY = 0.013e-12
LEAKAGE = 128.9e-6
ALLOWANCE_MW = {"fakeram7_256x32": 1.0, "fakeram_256x64": 1.6}


def main():
    folder = sys.argv[1]
    with open(f"{folder}/macro_views.txt", "w") as handle:
        handle.write(f"{KIT}/fakeram_256x64.lib\n{KIT}/fakeram7_256x32.lib\n")
    classes = ["instance\tcell\tclass"]
    power = ["instance\tinternal_w\tswitching_w\tleakage_w"]
    pins = ["pin\tdensity\tduty\torigin"]
    total = 0.0
    macro_total = 0.0
    for name, cell, runs, ce_high in MACROS:
        classes.append(f"{name}\t{cell}\tmacro")
        activity = {"clk": (CLOCK * runs, 0.5 * runs), "ce_in": (0.2e9, ce_high), "we_in": (0.1e9, 0.1),
                    "addr_in[0]": (0.3e9, 0.5), "wd_in[0]": (0.25e9, 0.5)}
        internal = activity["clk"][0] * CLOCK_ENERGY + sum(
            density for pin, (density, _) in activity.items() if pin != "clk") * PIN_ENERGY
        power.append(f"{name}\t{internal}\t2e-06\t{LEAKAGE}")
        macro_total += internal + 2e-6 + LEAKAGE + ALLOWANCE_MW[cell] / 1e3
        for pin, (density, duty) in activity.items():
            pins.append(f"{name}/{pin}\t{density}\t{duty}\tuser")
    cells = 0.0
    for name, cell, kind, values in CELLS:
        classes.append(f"{name}\t{cell}\t{kind}")
        power.append(f"{name}\t{values[0]}\t{values[1]}\t{values[2]}")
        cells += sum(values)
    total = macro_total + cells
    walk = ["instance\tclass\tgate\tloads\tslew_ps"] + ["\t".join(map(str, row)) for row in WALK]
    connections = ["pin\tdirection\tnet"] + ["\t".join(row) for row in PINS]
    registers = ["instance\tclock_density\tdata_density\toutput_density\tclock_only_w",
                 f"u_state.flag_q\t{CLOCK / 2}\t{CLOCK / 20}\t{CLOCK / 40}\t4e-06"]
    tree = ["instance\toutput_density", f"clkbuf_0_core_clk\t{CLOCK}", f"u_gate.u_icg\t{CLOCK / 2}"]
    for file_name, lines in (("classes.tsv", classes), ("workload.instances.tsv", power),
                             ("workload.macro_pins.tsv", pins), ("tree.tsv", walk), ("pins.tsv", connections),
                             ("workload.registers.tsv", registers), ("workload.tree.tsv", tree)):
        with open(f"{folder}/{file_name}", "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(f"{folder}/workload.clock.tsv", "w") as handle:
        handle.write(f"port\tdensity\tduty\torigin\ncore_clk\t{CLOCK}\t0.5\tuser\n")
    figures = {"power_mw": total * 1e3, "macro_power_mw": macro_total * 1e3, "clock_power_mw": 0.03,
               "sequential_power_mw": 0.007, "combinational_power_mw": cells * 1e3 - 0.037}
    with open(f"{folder}/report.json", "w") as handle:
        json.dump({"verdict": "PASS", "figures": figures}, handle)
    print(f"power_breakdown test: tables of {len(MACROS)} macros and {len(CELLS)} cells in {folder}")


if __name__ == "__main__":
    main()
