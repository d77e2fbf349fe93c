#!/usr/bin/env python3
"""Scan chain trace and shift simulation verdict."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

SCAN_CHAINS = 16
MARGIN_CYCLES = 128
SPARE_PREFIX = "spare_"
SPARE_TIED_PINS = {"SDF": ("CLK", "D", "SI", "SE"), "ICG": ("CLK", "ENA", "SE")}
PLATFORM_DIR = "/opt/orfs/flow/platforms/asap7"
MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from used_spares import read_used_spares, spare_kind  # noqa: E402

# Cells that pass a signal from A to Y, and whether they invert it.
PASS_CELLS = [(re.compile(r"^(BUF|HB\d)"), False), (re.compile(r"^(INV|CKINV)"), True)]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def pass_cell(master):
    for pattern, inverts in PASS_CELLS:
        if pattern.match(master):
            return inverts
    return None


class Netlist:
    """Flat gate netlist: instances with their pins, and the ports."""

    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)

        # Escaped names may hold any character, so swap them for plain tokens first.
        escaped = {}

        def escape(match):
            token = f"__escaped_{len(escaped)}"
            escaped[token] = match.group(1)
            return token + " "

        text = re.sub(r"\\(\S+)\s", escape, text)
        body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            fail(f"no module {top} in {path}")

        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        self.aliases = {}
        for statement in body.group(1).split(";")[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", statement)
                if not match:
                    fail(f"unparsed port declaration: {statement.strip()[:80]}")
                name = match.group(5)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
                continue
            if words[0] == "assign":
                match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
                if not match:
                    fail(f"unparsed assignment: {statement.strip()[:80]}")
                self.aliases[self.name(match.group(1), escaped)] = self.name(match.group(2), escaped)
                continue
            if words[0] in KEYWORDS:
                continue
            master = words[0]
            instance = self.name(words[1], escaped)
            self.masters[instance] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement):
                if net:
                    pins[pin] = self.name(net, escaped)
            self.pins[instance] = pins
        if not self.masters:
            fail(f"no instance in {path}")

        # Output pins are known from the cell kinds that the trace walks through.
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    @staticmethod
    def name(token, escaped):
        return escaped.get(token, token)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


def clock_root(netlist, net, cache):
    """Follow a clock net back through gates, buffers and inverters to a port."""
    start = net
    for _ in range(64):
        if net in cache:
            cache[start] = cache[net]
            return cache[net]
        if netlist.ports.get(net) == "input":
            cache[start] = net
            return net
        if net not in netlist.driver:
            return None
        instance, _pin = netlist.driver[net]
        master = netlist.masters[instance]
        if master.startswith("ICG"):
            net = netlist.pins[instance].get("CLK")
        elif pass_cell(master) is not None:
            net = netlist.pins[instance].get("A")
        else:
            return None
    return None


def walk_forward(netlist, net, inverted, depth=0):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    reached = []
    if netlist.ports.get(net) == "output" and net.startswith("scan_out["):
        reached.append(("port", net, inverted))
    if depth > 16:
        return reached
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.masters[instance]
        if master.startswith("SDF") and pin == "SI":
            reached.append(("flop", instance, inverted))
        inverts = pass_cell(master)
        if inverts is not None and pin == "A" and "Y" in netlist.pins[instance]:
            reached += walk_forward(netlist, netlist.pins[instance]["Y"], inverted ^ inverts, depth + 1)
    return reached


def driven_by_port(netlist, net, port):
    """True when a net follows a port through buffers and pairs of inverters."""
    inverted = False
    for _ in range(32):
        if net == port:
            return not inverted
        if net not in netlist.driver:
            return False
        instance, _pin = netlist.driver[net]
        inverts = pass_cell(netlist.masters[instance])
        if inverts is None:
            return False
        inverted ^= inverts
        net = netlist.pins[instance].get("A")
    return False


def tied(netlist, net):
    """True when a tie cell drives the net."""
    instance, _pin = netlist.driver.get(net, ("", ""))
    return netlist.masters.get(instance, "").startswith(("TIEHI", "TIELO"))


def trace(args):
    print(f"scan_shift: reading {args.netlist}")
    netlist = Netlist(args.netlist, args.top)
    problems = []

    # Spares that a metal-only change uses count as logic, the rest stay tied.
    used = {}
    if args.used_spares:
        used, listing = read_used_spares(args.used_spares)
        problems += listing
        for name in used:
            if name not in netlist.masters:
                problems.append(f"listed spare {name} is not in the netlist")
            elif spare_kind(name) in (None, "tie"):
                problems.append(f"listed spare {name} is no spare gate or flip-flop")
    spares = {name for name in netlist.masters if name.startswith(SPARE_PREFIX)}
    in_use = {name for name in used if name in spares and spare_kind(name) not in (None, "tie")}
    spares -= in_use
    flops = [name for name, master in netlist.masters.items() if master.startswith("SDF") and name not in spares]
    plain = [name for name, master in netlist.masters.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    gates = [name for name, master in netlist.masters.items() if master.startswith("ICG") and name not in spares]
    print(f"scan_shift: {len(netlist.masters)} cells, {len(flops)} scan flip-flops, "
          f"{len(plain)} other registers, {len(gates)} clock gates")
    if not flops:
        fail("no scan flip-flop in the netlist")
    if plain:
        problems.append(f"{len(plain)} registers are not scan flip-flops, such as {plain[0]}")

    # Spare flip-flops and clock gates stay out of the chains, with every
    # input on a tie cell until a metal change puts them to use.
    spare_flops = 0
    spare_gates = 0
    loose = []
    for name in sorted(spares):
        kind = netlist.masters[name][:3]
        if kind not in SPARE_TIED_PINS:
            continue
        spare_flops += kind == "SDF"
        spare_gates += kind == "ICG"
        for pin in SPARE_TIED_PINS[kind]:
            if not tied(netlist, netlist.pins[name].get(pin, "")):
                loose.append(f"{name}/{pin}")
    for item in loose[:10]:
        print(f"scan_shift: spare pin {item} is not on a tie cell")
    if loose:
        problems.append(f"{len(loose)} pins of spare flip-flops and clock gates are not tied, such as {loose[0]}")
    print(f"scan_shift: {spare_flops} spare flip-flops and {spare_gates} spare clock gates left out of the chains, "
          f"{'all tied' if not loose else f'{len(loose)} pins loose'}")

    # A used spare flip-flop or clock gate is judged as any other, and
    # each of its inputs must be on a driven net.
    used_flops = sorted(name for name in in_use if netlist.masters[name][:3] == "SDF")
    used_gates = sorted(name for name in in_use if netlist.masters[name][:3] == "ICG")
    for name in used_flops + used_gates:
        kind = "flip-flop" if name in used_flops else "clock gate"
        print(f"scan_shift: listed spare {name} ({used[name]}) is a {kind} in use")
        for pin in SPARE_TIED_PINS[netlist.masters[name][:3]]:
            net = netlist.pins[name].get(pin, "")
            if net not in netlist.driver and netlist.ports.get(net) != "input":
                problems.append(f"listed spare pin {name}/{pin} is loose")
    if args.used_spares:
        print(f"scan_shift: {len(in_use)} listed spares in the netlist, {len(used_flops)} of them flip-flops "
              f"and {len(used_gates)} clock gates")

    # every scan enable and clock gate test pin on scan_en
    if "scan_en" not in netlist.ports:
        fail("no scan_en port")
    loose = [name for name in flops if not driven_by_port(netlist, netlist.pins[name].get("SE", ""), "scan_en")]
    if loose:
        problems.append(f"{len(loose)} scan flip-flops have SE off scan_en, such as {loose[0]}")
    tied_gates = []
    for name in gates:
        net = netlist.pins[name].get("SE", "")
        if not driven_by_port(netlist, net, "scan_en"):
            source = netlist.driver.get(net, ("", ""))[0]
            what = netlist.masters.get(source, net or "nothing")
            tied_gates.append(f"{name} (SE from {what})")
    for item in tied_gates[:10]:
        print(f"scan_shift: clock gate {item} is not on scan_en")
    if tied_gates:
        problems.append(f"{len(tied_gates)} of {len(gates)} clock gates have a tied or loose test enable")
    else:
        print(f"scan_shift: all {len(gates)} clock gates have their test enable on scan_en")

    # follow each chain from its scan input
    cache = {}
    chains = []
    on_chain = set()
    places = {}
    for index in range(args.chains):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        if port_in not in netlist.ports or port_out not in netlist.ports:
            problems.append(f"no port {port_in} or {port_out}")
            continue
        length = 0
        inverted = False
        domains = set()
        net = port_in
        end = None
        while True:
            reached = walk_forward(netlist, net, inverted)
            if len(reached) != 1:
                end = f"branches to {len(reached)} places after {length} flip-flops" if reached else \
                      f"stops after {length} flip-flops"
                break
            kind, name, inverted = reached[0]
            if kind == "port":
                end = "ends" if name == port_out else f"ends on {name}"
                break
            if name in on_chain:
                end = f"meets {name} a second time"
                break
            if name in spares:
                problems.append(f"chain {index} runs through the spare {name}, which is not listed as used")
            on_chain.add(name)
            length += 1
            places[name] = (index, length)
            inverted = not inverted
            domains.add(clock_root(netlist, netlist.pins[name].get("CLK", ""), cache) or "unknown")
            net = netlist.pins[name].get("QN", "")
        chain = {"index": index, "length": length, "inverted": inverted, "domains": sorted(domains), "end": end}
        chains.append(chain)
        if end != "ends":
            problems.append(f"chain {index} {end}")
        if len(domains) != 1 or "unknown" in domains:
            problems.append(f"chain {index} has clock domains {', '.join(sorted(domains)) or 'none'}")
    missing = len(set(flops) - on_chain)
    if missing:
        problems.append(f"{missing} scan flip-flops are on no chain")
    print(f"scan_shift: traced {len(on_chain - spares)} of {len(flops)} scan flip-flops into {len(chains)} chains")
    for name in used_flops:
        if name in places:
            index, position = places[name]
            chain = next(chain for chain in chains if chain["index"] == index)
            print(f"scan_shift: listed spare {name} is flip-flop {position} of {chain['length']} in chain {index} "
                  f"({', '.join(chain['domains'])})")

    longest = max([chain["length"] for chain in chains] + [1])
    record = {"chains": chains, "problems": problems, "cycles": longest + MARGIN_CYCLES,
              "flops": len(flops), "gates": len(gates), "spare_flops": spare_flops, "spare_gates": spare_gates}
    if args.used_spares:
        record["used_flops"] = len(used_flops)
        record["used_gates"] = len(used_gates)
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        handle.write(f"+cycles={longest + MARGIN_CYCLES}\n")
    print(f"scan_shift: the simulation will shift {longest + MARGIN_CYCLES} cycles")
    return 0


def models(args):
    """Write kit cell models for every threshold flavour, and the file list."""
    os.makedirs(args.out, exist_ok=True)
    stdcell = os.path.join(args.platform, "verilog", "stdcell")
    files = []
    for name in MODEL_FILES:
        path = os.path.join(stdcell, name)
        if not os.path.isfile(path):
            fail(f"no cell model {path}")
        with open(path) as handle:
            text = handle.read()

        # Give register outputs 10 ps, so that a register behind a clock gate
        # or buffer still takes its neighbour's old value without delays.
        text = re.sub(r"^(\tbuf )(\(QN?, int_fwire_IQN?\);)", r"\1#0.01 \2", text, flags=re.M)
        for flavour in ("R", "L", "SL"):
            copy = os.path.join(args.out, name.replace("_RVT_", f"_{flavour}VT_"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + flavour, text))
            files.append(copy)

            # the other flavours share the primitives of the first
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    files += [os.path.join(ROOT, "tests", "models", "fakeram_256x64.v"),
              os.path.join(ROOT, "tests", "models", "fakeram7_256x32.v")]
    files += [os.path.abspath(name) for name in args.files]
    with open(args.list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"scan_shift: wrote {args.list}")
    return 0


def judge(args):
    with open(args.record) as handle:
        record = json.load(handle)
    if not os.path.isfile(args.log):
        fail(f"no simulation log {args.log}")
    with open(args.log) as handle:
        lines = handle.read().splitlines()
    shifted = {}
    finished = False
    for line in lines:
        match = re.match(r"scan_shift: chain (\d+) length (\d+) inverted (\d)", line)
        if match:
            shifted[int(match.group(1))] = (int(match.group(2)), match.group(3) == "1")
        match = re.match(r"scan_shift: chain (\d+) does not shift", line)
        if match:
            shifted[int(match.group(1))] = None
        if line.startswith("scan_shift: simulation done"):
            finished = True
    if not finished:
        fail(f"the simulation did not finish, see {args.log}")

    problems = list(record["problems"])
    print(f"{'chain':>5}  {'domain':<10}{'traced':>8}{'shifted':>9}  {'inverted':<9}result")
    for chain in record["chains"]:
        index = chain["index"]
        result = shifted.get(index, "missing")
        domain = ",".join(chain["domains"]) or "-"
        if result == "missing":
            problems.append(f"chain {index} has no simulation result")
            shown, inverted, verdict = "-", "-", "no result"
        elif result is None:
            problems.append(f"chain {index} does not shift")
            shown, inverted, verdict = "-", "-", "does not shift"
        else:
            length, inverts = result
            shown, inverted = str(length), "yes" if inverts else "no"
            verdict = "shifts"
            if length != chain["length"] or inverts != chain["inverted"]:
                problems.append(f"chain {index} shifted {length} flip-flops "
                                f"({'inverted' if inverts else 'not inverted'}) where {chain['length']} "
                                f"({'inverted' if chain['inverted'] else 'not inverted'}) were traced")
                verdict = "differs from trace"
        print(f"{index:>5}  {domain:<10}{chain['length']:>8}{shown:>9}  {inverted:<9}{verdict}")
    lengths = [chain["length"] for chain in record["chains"]]
    print(f"FIGURE scan_chains {len(record['chains'])}")
    print(f"FIGURE scan_longest_chain {max(lengths + [0])}")
    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        fail(f"{len(problems)} problems in {len(record['chains'])} chains of {record['flops']} flip-flops")
    used = ""
    if "used_flops" in record:
        used = (f"; {record['used_flops']} listed spare flip-flops and {record['used_gates']} listed spare clock gates "
                f"are in use")
    print(f"scan_shift: PASS: {len(record['chains'])} chains of {record['flops']} flip-flops shift, "
          f"{min(lengths)} to {max(lengths)} long, and all {record['gates']} clock gates are on scan_en; "
          f"{record.get('spare_flops', 0)} spare flip-flops and {record.get('spare_gates', 0)} spare clock gates "
          f"are tied off outside the chains{used}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("trace", help="follow the chains in the netlist")
    step.add_argument("netlist")
    step.add_argument("--top", default="ceiba_tnr")
    step.add_argument("--chains", type=int, default=SCAN_CHAINS)
    step.add_argument("--record", required=True)
    step.add_argument("--plusargs", required=True)
    step.add_argument("--used-spares", help="spares that a metal-only change uses, one 'instance function' a line")
    step = commands.add_parser("models", help="write the cell models and the file list")
    step.add_argument("files", nargs="+", help="netlist and testbench files after the models")
    step.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", PLATFORM_DIR))
    step.add_argument("--out", required=True)
    step.add_argument("--list", required=True)
    step = commands.add_parser("judge", help="compare the simulation with the trace")
    step.add_argument("--record", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    return {"trace": trace, "models": models, "judge": judge}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
