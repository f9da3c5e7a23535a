#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from provenance import name_builds
from scan_shift import CHAIN_LIMIT, PIN_CHAIN_LIMIT, read_chains
from simulation import SimulationError, describe, fail, need_file

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
NET = re.compile(r"\\(\S+)\s|([^\s,{}]+)")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


# pin directions of every cell and macro in the LEF files
def read_lef(paths):
    cells = {}
    for path in paths:
        text = need_file(path, "LEF").read_text()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), flags=re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if direction:
                    pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = direction.group(1).lower()
            cells[macro.group(1)] = pins
    if not cells:
        raise SimulationError(f"no MACRO in {', '.join(map(str, paths))}")
    return cells


def bits(name, declared):
    if not declared:
        return [name]
    first, last = int(declared.group(1)), int(declared.group(2))
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def net_names(text):
    return [escaped or plain for escaped, plain in NET.findall(text)]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        text = need_file(path, "netlist").read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = text.split(";")
        if not statements or statements[-1].strip() != "endmodule":
            raise SimulationError(f"{path} does not end with endmodule")
        header = re.fullmatch(r"\s*module\s+(\w+)\s*\((.*)\)\s*", statements[0], flags=re.S)
        if not header:
            raise SimulationError(f"{path} does not begin with a module header")
        self.name = header.group(1)
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in statements[1:-1]:
            statement = statement.strip()
            keyword = statement.split(None, 1)[0] if statement else ""
            if keyword in ("input", "output", "inout"):
                declared = RANGE.search(statement)
                for name in net_names(RANGE.sub(" ", statement.split(None, 1)[1])):
                    for bit in bits(name, declared):
                        self.ports[bit] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                sides = re.fullmatch(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*", statement + " ")
                if not sides:
                    raise SimulationError(f"unparsed statement in {path}: {statement[:200]}")
                self.aliases[net_names(sides.group(1))[0]] = net_names(sides.group(2))[0]
            elif keyword in ("module", "endmodule"):
                raise SimulationError(f"{path} holds more than one module")
            else:
                self.add_instance(statement, cells)
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drive(port, (None, port))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if cells.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.drive(net, (name, pin))

    def add_instance(self, statement, cells):
        head = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\(", statement)
        if not head or not statement.endswith(")"):
            raise SimulationError(f"unparsed statement in {self.path}: {statement[:200]}")
        cell = head.group(1)
        name = net_names(head.group(2))[0]
        body = statement[head.end():-1]
        pins = {}
        for pin, connected in CONNECTION.findall(body):
            nets = net_names(connected)
            if len(nets) == 1 and not connected.startswith("{"):
                pins[pin] = nets[0]
            elif nets:
                order = cells.get(cell, {}).get(("range", pin))
                indices = order if order else range(len(nets) - 1, -1, -1)
                if len(indices) != len(nets):
                    raise SimulationError(f"{name}: {len(nets)} nets on the {len(indices)}-bit pin {pin}")
                for index, net in zip(indices, nets):
                    pins[f"{pin}[{index}]"] = net
        leftover = CONNECTION.sub("", body).replace(",", "").strip()
        if leftover:
            raise SimulationError(f"unparsed connections of {name} in {self.path}: {leftover[:200]}")
        self.instances[name] = (cell, {pin: net for pin, net in pins.items() if not re.fullmatch(r"\d+'\w+", net)})

    def drive(self, net, driver):
        if net in self.drivers:
            raise SimulationError(f"net {net} of {self.path} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def driver(self, net):
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
        if net not in self.drivers:
            raise SimulationError(f"net {net} has no driver that the LEF files describe")
        return net, self.drivers[net]

    def pin(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if net is None:
            raise SimulationError(f"pin {pin} of {instance} is not connected")
        return net

    # the macro's pins as a LEF would give them, with the bit order of its declaration
    def as_macro(self):
        pins = {}
        for port, direction in self.ports.items():
            pins[re.sub(r"\[\d+\]$", "", port)] = direction
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", port)
            if bus:
                pins.setdefault(("range", bus.group(1)), []).append(int(bus.group(2)))
        return pins


class Clocks:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.known = {}

    # the clock port that drives a net through buffers, inverters and clock gates, and whether an odd count of
    # inverters lies between; a clock from anything else fails the flip-flop
    def source(self, net):
        path = []
        inverted = False
        while net not in self.known:
            path.append((net, inverted))
            try:
                net, (instance, pin) = self.netlist.driver(net)
                if instance is None:
                    problem = None if pin in self.clocks else f"clock from port {pin}, which is no clock"
                    result = (pin, inverted, problem)
                    break
                cell = self.netlist.instances[instance][0]
                if BUFFER.fullmatch(cell):
                    net = self.netlist.pin(instance, "A")
                elif INVERTER.fullmatch(cell):
                    net = self.netlist.pin(instance, "A")
                    inverted = not inverted
                elif CLOCK_GATE.fullmatch(cell):
                    net = self.netlist.pin(instance, "CLK")
                else:
                    result = (None, inverted, f"clock from {cell} {instance} ({pin}), not a buffer, inverter or "
                                              f"clock gate")
                    break
            except SimulationError as error:
                result = (None, inverted, str(error))
                break
            if len(path) > len(self.netlist.instances):
                result = (None, inverted, f"the clock path runs in a loop at net {net}")
                break
        else:
            port, parity, problem = self.known[net]
            result = (port, parity ^ inverted, problem)
        port, total, problem = result
        for step, parity in path:
            self.known[step] = (port, total ^ parity, problem)
        return result


# the chain that ends on a net, traced back through buffers, inverters, flip-flops' scan data and the partitions'
# chains to a port: the port and the elements from the scan input on
def trace_chain(netlist, net, partition):
    elements = []
    seen = set()
    while True:
        if net in seen:
            raise SimulationError(f"the scan path runs in a loop at net {net}")
        seen.add(net)
        net, (instance, pin) = netlist.driver(net)
        if instance is None:
            return pin, elements[::-1]
        cell, pins = netlist.instances[instance]
        if "SCD" in pins and "CLK" in pins and pin in ("Q", "Q_N"):
            elements.append(("flop", instance))
            net = netlist.pin(instance, "SCD")
        elif BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            net = netlist.pin(instance, "A")
        elif partition is not None and cell == partition.name and re.fullmatch(r"scan_out\[\d+\]", pin):
            lane = int(pin[len("scan_out["):-1])
            elements.append(("partition", instance, lane))
            net = netlist.pin(instance, f"scan_in[{lane}]")
        else:
            raise SimulationError(f"the scan path meets {cell} {instance} at its pin {pin}")


def chain_ports(netlist):
    outputs = sorted(int(port[len("scan_out["):-1]) for port, direction in netlist.ports.items()
                     if direction == "output" and re.fullmatch(r"scan_out\[\d+\]", port))
    if outputs != list(range(len(outputs))) or not outputs:
        raise SimulationError(f"{netlist.path} has no scan_out[N:0] port")
    return outputs


def plain(name):
    return name.replace("\\", "")


def domain_text(domains):
    parts = [f"{port} {count}" for port, count in sorted(domains.items())]
    return parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]


# each chain of a level: its flip-flops' clock ports, and the partitions' chains that it runs through
def level_chains(netlist, report, clocks, partition=None, lanes=None):
    results = {}
    problems = []
    clock = Clocks(netlist, clocks)
    if sorted(report) != chain_ports(netlist):
        problems.append(f"the chain report lists chains {sorted(report)}, the netlist's scan_out {chain_ports(netlist)}")
    for chain in chain_ports(netlist):
        entry = {"flops": 0, "segments": [], "domains": Counter(), "clocked": Counter(), "falling": 0, "problems": []}
        results[chain] = entry
        try:
            start, elements = trace_chain(netlist, f"scan_out[{chain}]", partition)
        except SimulationError as error:
            entry["problems"].append(f"broken: {error}")
            continue
        if start != f"scan_in[{chain}]":
            entry["problems"].append(f"starts at port {start}, not scan_in[{chain}]")
        flops = [element[1] for element in elements if element[0] == "flop"]
        entry["flops"] = len(flops)
        expected = report.get(chain)
        if expected and (len(flops), plain(flops[0]) if flops else "", plain(flops[-1]) if flops else "") != \
                (expected["flops"], plain(expected["first"]), plain(expected["last"])):
            entry["problems"].append(f"{len(flops)} flip-flops from {flops[0] if flops else 'none'} to "
                                     f"{flops[-1] if flops else 'none'}, the report {expected['flops']} from "
                                     f"{plain(expected['first'])} to {plain(expected['last'])}")
        traced = [clock.source(netlist.pin(flop, "CLK")) for flop in flops]
        for element in elements:
            if element[0] != "partition":
                continue
            _, instance, lane = element
            entry["segments"].append(f"{instance}.{lane}")
            for (port, inverted), count in lanes[lane]["clocked"].items():
                outer, parity, problem = clock.source(netlist.pin(instance, port))
                traced += [(outer, parity ^ inverted, problem)] * count
                if problem:
                    entry["problems"].append(f"{instance} pin {port}: {problem}")
        for flop, (port, inverted, problem) in zip(flops, traced):
            if problem:
                entry["problems"].append(f"{flop}: {problem}")
        for port, inverted, problem in traced:
            if not problem:
                entry["domains"][port] += 1
                entry["clocked"][(port, inverted)] += 1
                entry["falling"] += inverted
        entry["length"] = len(traced)
    return results, problems


def show_level(name, results):
    width = max(len(" ".join(entry["segments"])) for entry in results.values())
    print(f"{'chain':>5} {'partitions' if width else '':<{width}} {'own':>5} {'length':>6}  {'clock domains':<26} verdict")
    failures = []
    for chain, entry in results.items():
        problems = list(entry["problems"])
        if len(entry["domains"]) > 1:
            problems.insert(0, f"flip-flops of {len(entry['domains'])} clock domains, {domain_text(entry['domains'])}")
        verdict = "; ".join(problems[:3]) + (f"; {len(problems) - 3} more" if len(problems) > 3 else "") or "ok"
        print(f"{chain:>5} {' '.join(entry['segments']):<{width}} {entry['flops']:>5} {entry.get('length', 0):>6}  "
              f"{domain_text(entry['domains']) if entry['domains'] else 'none':<26} {verdict}")
        failures += [f"chain {chain}: {problem}" for problem in problems]
        if not entry["domains"] and not problems:
            failures.append(f"chain {chain}: no flip-flop traced")
    total = Counter()
    for entry in results.values():
        total.update(entry["domains"])
    falling = sum(entry["falling"] for entry in results.values())
    print(f"{name}: {len(results)} chains, flip-flops by clock port {domain_text(total) if total else 'none'}, "
          f"{falling} clocked through an odd count of inverters")
    return failures


def longest(results, kind, limit, where):
    lengths = [(entry.get("length", 0), chain) for chain, entry in results.items() if where(chain, entry)]
    if not lengths:
        return []
    length, chain = max(lengths, key=lambda item: (item[0], -item[1]))
    verdict = "ok" if length <= limit else "longer than the limit"
    print(f"longest {kind}: {length} flip-flops (chain {chain}), limit {limit}, {verdict}")
    return [] if length <= limit else [f"chain {chain}: {kind} of {length} flip-flops is longer than {limit}"]


def main():
    parser = argparse.ArgumentParser(description="every scan chain of a netlist in one clock domain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain report of the level")
    parser.add_argument("--partition-netlist", help="the partition's netlist, whose chains the top's run through")
    parser.add_argument("--partition-chains")
    parser.add_argument("--layout", help="the layout that the netlist was written from")
    parser.add_argument("--partition-layout")
    parser.add_argument("--clocks", nargs="+", required=True, help="the clock ports, such as clk hclk tck")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the pin directions of the cells")
    arguments = parser.parse_args()
    if bool(arguments.partition_netlist) != bool(arguments.partition_chains):
        parser.error("give --partition-netlist and --partition-chains together")
    try:
        failures = name_builds([("layout", arguments.layout), ("partition layout", arguments.partition_layout)])
        cells = read_lef(arguments.lef)
        partition = None
        lanes = None
        if arguments.partition_netlist:
            print(f"partition netlist: {describe(need_file(arguments.partition_netlist, 'partition netlist'))}")
            partition = Netlist(arguments.partition_netlist, cells)
            lanes, problems = level_chains(partition, read_chains(arguments.partition_chains), arguments.clocks)
            print(f"partition {partition.name}, its own chains:")
            failures += [f"partition: {problem}" for problem in problems]
            failures += [f"partition {failure}" for failure in show_level(partition.name, lanes)]
            cells[partition.name] = partition.as_macro()
        print(f"netlist: {describe(need_file(arguments.netlist, 'netlist'))}")
        netlist = Netlist(arguments.netlist, cells)
        print(f"clock ports: {', '.join(arguments.clocks)}")
        results, problems = level_chains(netlist, read_chains(arguments.chains), arguments.clocks, partition, lanes)
        failures += problems
        failures += show_level(netlist.name, results)
    except SimulationError as error:
        fail(str(error))

    if lanes is not None:
        failures += longest(lanes, "partition chain", CHAIN_LIMIT, lambda chain, entry: True)
        failures += longest(results, "chain at the pins", PIN_CHAIN_LIMIT, lambda chain, entry: True)
        own = {chain: dict(entry, length=entry["flops"]) for chain, entry in results.items()}
        failures += longest(own, "top segment or top chain", CHAIN_LIMIT, lambda chain, entry: True)
    else:
        failures += longest(results, "chain", CHAIN_LIMIT, lambda chain, entry: True)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS every chain of {netlist.name} holds flip-flops of one clock domain, {len(results)} chains")


if __name__ == "__main__":
    main()
