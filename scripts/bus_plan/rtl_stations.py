#!/usr/bin/env python3
# Bus stations in the RTL

import argparse
import json
import re
import sys

REGISTERS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
    "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff",
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}
MAX_HOPS = 24


def station_key(station):
    return station.get("reg") or station.get("macro") or station.get("port")


def pattern(key):
    return re.compile("^" + re.escape(key).replace(r"\*", r"\d+") + "$")


class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.loads = {}
        self.register_of_q = {}
        self.reads_of_memory = {}
        self.port_of_bit = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    self.port_of_bit.setdefault(bit, name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.loads.setdefault(bit, []).append((name, port, index))
            if cell["type"] == "$memrd_v2":
                memid = cell["parameters"]["MEMID"]
                self.reads_of_memory.setdefault(memid, []).append(name)
            if cell["type"] in REGISTERS:
                for bit in cell["connections"]["Q"]:
                    if isinstance(bit, int):
                        self.register_of_q[bit] = name

    def memory_cells(self, regex, kind):
        found = []
        for name, cell in self.cells.items():
            if cell["type"] == kind:
                memid = cell["parameters"].get("MEMID", "").lstrip("\\")
                if regex.match(memid):
                    found.append(name)
        return found

    # Resolve a station to its sink set and its source bits.
    def station(self, station):
        regex = pattern(station_key(station))
        sinks = set()
        sources = set()
        if "reg" in station:
            for name, bits in self.netnames.items():
                if regex.match(name):
                    for bit in bits["bits"]:
                        if bit in self.register_of_q:
                            sinks.add(("reg", self.register_of_q[bit]))
                            sources.add(bit)
            for name in self.memory_cells(regex, "$memwr_v2"):
                sinks.add(("mem", self.cells[name]["parameters"]["MEMID"]))
            for name in self.memory_cells(regex, "$memrd_v2"):
                sources.update(b for b in self.cells[name]["connections"]["DATA"] if isinstance(b, int))
        elif "macro" in station:
            for name, cell in self.cells.items():
                if regex.match(name):
                    sinks.add(("pin", name, station["pin"]))
                    bits = cell["connections"].get(station["pin"], [])
                    sources.update(b for b in bits if isinstance(b, int))
        else:
            for name, port in self.ports.items():
                if regex.match(name):
                    sinks.add(("port", name))
                    if port["direction"] == "input":
                        sources.update(b for b in port["bits"] if isinstance(b, int))
        return sinks, sources

    # Follow bits through logic to the next registers, macro pins and ports.
    def closure(self, seeds, visited):
        reached = set()
        next_seeds = set()
        stack = [b for b in seeds if b not in visited]
        visited.update(stack)
        while stack:
            bit = stack.pop()
            if bit in self.port_of_bit:
                reached.add((0, ("port", self.port_of_bit[bit])))
            for name, port, index in self.loads.get(bit, []):
                cell = self.cells[name]
                kind = cell["type"]
                outputs = []
                if kind in REGISTERS:
                    if port == "D":
                        reached.add((1, ("reg", name)))
                        out = cell["connections"]["Q"][index]
                        if isinstance(out, int):
                            next_seeds.add(out)
                    continue
                if kind == "$memwr_v2":
                    if port == "DATA":
                        memid = cell["parameters"]["MEMID"]
                        reached.add((1, ("mem", memid)))
                        for read in self.reads_of_memory.get(memid, []):
                            bits = self.cells[read]["connections"]["DATA"]
                            next_seeds.update(b for b in bits if isinstance(b, int))
                    continue
                if not kind.startswith("$"):
                    reached.add((1, ("pin", name, port)))
                    continue
                if kind == "$check":
                    continue
                bitwise = kind in BITWISE and (port != "S" or kind == "$bwmux")
                if bitwise:
                    output = cell["connections"]["Y"]
                    if len(cell["connections"][port]) == len(output):
                        outputs = [output[index]]
                    else:
                        outputs = output
                else:
                    for out_port, direction in cell.get("port_directions", {}).items():
                        if direction == "output":
                            outputs.extend(cell["connections"][out_port])
                for out in outputs:
                    if isinstance(out, int) and out not in visited:
                        visited.add(out)
                        stack.append(out)
        return reached, next_seeds

    # Count the register edges from one station to another.
    def hops(self, source_bits, target_sinks):
        seeds = set(source_bits)
        visited = set()
        for level in range(MAX_HOPS):
            reached, next_seeds = self.closure(seeds, visited)
            for offset, sink in reached:
                if sink in target_sinks:
                    return level + offset
            seeds = next_seeds - visited
            if not seeds:
                return None
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--rtl-json", required=True)
    parser.add_argument("--top", default="ceiba_tnr")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    netlist = Netlist(args.rtl_json, args.top)
    results = []
    failures = 0

    for bus in plan["buses"]:
        stations = bus["stations"]
        resolved = {}
        rtl_edges = {}
        rows = []
        for index, station in enumerate(stations):
            key = station_key(station)
            sinks, sources = netlist.station(station)
            resolved[key] = (sinks, sources)
            row = {"station": key, "edge": station["edge"], "found": bool(sinks)}
            rows.append(row)

            # find the station
            if not sinks:
                print(f"rtl: {bus['name']}: station {key} not found in the RTL")
                failures += 1
                continue
            if index == 0:
                rtl_edges[key] = station["edge"]
                row["rtl_edge"] = station["edge"]
                continue

            # count the edges from the station before it
            before = station.get("after") or station_key(stations[index - 1])
            if before not in rtl_edges:
                continue
            count = netlist.hops(resolved[before][1], sinks)
            row["from"] = before
            row["hops"] = count
            if count is None:
                print(f"rtl: {bus['name']}: no register path from {before} to {key}")
                failures += 1
                continue

            # compare its edge with the plan
            edge = rtl_edges[before] + count + station.get("hold", 0)
            rtl_edges[key] = edge
            row["rtl_edge"] = edge
            if edge != station["edge"]:
                print(f"rtl: {bus['name']}: {before} to {key} takes {count} register edges, "
                      f"so {key} is at edge {edge}, the plan says {station['edge']}")
                failures += 1

        # compare the latency with the plan
        first = stations[0]["edge"]
        latency = max(rtl_edges.values()) - first if rtl_edges else None
        if latency != bus["latency"]:
            print(f"rtl: {bus['name']}: latency in the RTL is {latency} cycles, the plan says {bus['latency']}")
            failures += 1
        print(f"rtl: {bus['name']}: {len(stations)} stations, latency {latency} cycles (plan {bus['latency']})")
        results.append({"bus": bus["name"], "latency": latency, "stations": rows})

    json.dump({"failures": failures, "buses": results}, open(args.out, "w"), indent=1)
    print(f"rtl: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
