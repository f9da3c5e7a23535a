#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from provenance import name_builds
from simulation import SimulationError, cell_models, describe, fail, need_file, simulate, sram_models

PARTITION_CHAINS = 8
TOP_CHAINS = 17
CHAIN_LIMIT = 2000
PIN_CHAIN_LIMIT = 8000
MARGIN = 100
MINIMUM_COMPARED = 64


def read_chains(path):
    lines = need_file(path, "chain report").read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "flops", "first", "last"]:
        raise SimulationError(f"{path} does not start with the line 'chain flops first last'")
    chains = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise SimulationError(f"unparsed line in {path}: {line}")
        chains[int(fields[0])] = {"flops": int(fields[1]), "first": fields[2], "last": fields[3]}
    return chains


# the width of the level's scan ports, which the testbenches drive at 8 (partition) and 17 (top) bits
def scan_width(netlist):
    text = need_file(netlist, "netlist").read_text()
    ports = {}
    for direction, name in (("input", "scan_in"), ("output", "scan_out")):
        found = re.search(rf"^\s*{direction}\s+\[(\d+):0\]\s+{name}\s*;", text, flags=re.M)
        if not found:
            raise SimulationError(f"{netlist} declares no {direction} {name}[N:0]")
        ports[name] = int(found.group(1)) + 1
    if ports["scan_in"] != ports["scan_out"]:
        raise SimulationError(f"{netlist} has {ports['scan_in']} scan inputs and {ports['scan_out']} scan outputs")
    return ports["scan_in"]


def check_width(netlist, expected, level):
    width = scan_width(netlist)
    if width != expected:
        raise SimulationError(f"the {level}'s netlist has {width} scan chains, the testbench drives {expected}")


# a copy of the netlist whose chain's first flip-flop takes its scan data from a constant
def cut_chain(netlist, chains, chain, work):
    if chain not in chains:
        raise SimulationError(f"chain {chain} is not in the chain report")
    name = chains[chain]["first"].replace("\\", "")
    text = need_file(netlist, "netlist").read_text()
    escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\s"
    instance = re.search(r"^\s*sg13g2_\w+\s+" + escaped + r"[^;]*;", text, flags=re.M)
    if not instance:
        raise SimulationError(f"flip-flop {name} is not in {netlist}")
    cell = instance.group(0)
    cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell)
    if count != 1:
        raise SimulationError(f"flip-flop {name} has no scan data pin")
    copy = Path(work) / (Path(netlist).stem + f"_chain{chain}_cut.v")
    copy.write_text(text[:instance.start()] + cut + text[instance.end():])
    print(f"cut: scan data of {name}, the first flip-flop of chain {chain}, tied to 0 in {copy}")
    return copy


# the delay in rising edges from one observed point to another, found where the later point repeats the
# earlier one's random bits; None when no single delay fits
def delay(source, sink):
    count = len(source)
    found = []
    for shift in range(count - MINIMUM_COMPARED + 1):
        compared = 0
        ones = 0
        for time in range(shift, count):
            bit = source[time - shift]
            if bit not in "01":
                continue
            if sink[time] != bit:
                compared = -1
                break
            compared += 1
            ones += bit == "1"
        if compared >= MINIMUM_COMPARED and 16 <= ones <= compared - 16:
            found.append(shift)
    return found[0] if len(found) == 1 else None


def column(rows, field, bit, width):
    return [row[field][width - 1 - bit] for row in rows]


def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    layout_problems = name_builds([("layout", arguments.layout), ("partition layout", arguments.partition_layout)])
    netlist = need_file(arguments.netlist, "netlist")
    print(f"netlist: {describe(netlist)}")
    files = cell_models(work) + sram_models(work)
    if arguments.level == "partition":
        expected_chains = PARTITION_CHAINS
        check_width(netlist, PARTITION_CHAINS, "partition")
        if arguments.cut_chain is not None:
            netlist = cut_chain(netlist, chains, arguments.cut_chain, work)
        files += [netlist, Path(__file__).parent / "scan_partition_tb.sv"]
        cycles = CHAIN_LIMIT + MARGIN
        top = "scan_partition_tb"
    else:
        expected_chains = TOP_CHAINS
        partition_netlist = need_file(arguments.partition_netlist, "partition netlist")
        print(f"partition netlist: {describe(partition_netlist)}")
        check_width(netlist, TOP_CHAINS, "top")
        check_width(partition_netlist, PARTITION_CHAINS, "partition")
        partition_chains = read_chains(arguments.partition_chains)
        if sorted(partition_chains) != list(range(PARTITION_CHAINS)):
            raise SimulationError(f"the partition's chain report lists chains {sorted(partition_chains)}")
        files += [netlist, partition_netlist, Path(__file__).parent / "scan_top_tb.sv"]
        cycles = PIN_CHAIN_LIMIT + MARGIN
        top = "scan_top_tb"
    if sorted(chains) != list(range(expected_chains)):
        raise SimulationError(f"the chain report lists chains {sorted(chains)}, not 0 to {expected_chains - 1}")

    lines = simulate(arguments.simulator, files, top, [f"+cycles={cycles}"], work, f"scan_{arguments.level}")
    widths = [8, 8] if arguments.level == "partition" else [17, 8, 8, 8, 8, 8, 8, 17]
    rows = []
    ended = False
    for line in lines:
        if line.startswith("SCAN "):
            fields = line.split()[1:]
            shape = [len(field) for field in fields[1:]]
            if not fields[0].isdigit() or int(fields[0]) != len(rows) or shape != widths or any(set(f) - set("01xz") for f in fields[1:]):
                raise SimulationError(f"unparsed line: {line}")
            rows.append(fields[1:])
        elif line.startswith("SCAN_END"):
            ended = True
    if not ended or len(rows) != cycles:
        raise SimulationError(f"the simulation printed {len(rows)} of {cycles} cycles")

    failures = layout_problems
    results = []
    longest = {}
    if arguments.level == "partition":
        print(f"{'chain':>5} {'measured':>9} {'report':>7} {'limit':>6}  verdict")
        for chain in range(PARTITION_CHAINS):
            length = delay(column(rows, 0, chain, 8), column(rows, 1, chain, 8))
            verdict = judge(length, chains[chain]["flops"], CHAIN_LIMIT)
            print(f"{chain:>5} {show(length):>9} {chains[chain]['flops']:>7} {CHAIN_LIMIT:>6}  {verdict}")
            if verdict != "ok":
                failures.append(f"chain {chain}: {verdict}")
            results.append(length)
            longer(longest, "partition chain", length, f"chain {chain}", CHAIN_LIMIT)
    else:
        print(f"{'chain':>5} {'west':>6} {'east':>6} {'top':>6} {'pins':>6} {'report':>7} {'limit':>6}  verdict")
        for chain in range(TOP_CHAINS):
            pins = delay(column(rows, 0, chain, 17), column(rows, 7, chain, 17))
            parts = ["", "", ""]
            if chain == 16:
                expected = chains[chain]["flops"]
                segments = {}
            else:
                lane = chain % PARTITION_CHAINS
                first = 1 if chain < 8 else 4
                west_in = column(rows, first, lane, 8)
                west_out = column(rows, first + 1, lane, 8)
                east_out = column(rows, first + 2, lane, 8)
                lane_flops = partition_chains[lane]["flops"]
                segments = {
                    "pin to west partition": (delay(column(rows, 0, chain, 17), west_in), 0),
                    "west partition": (delay(west_in, west_out), lane_flops),
                    "east partition": (delay(west_out, east_out), lane_flops),
                    "top segment": (delay(east_out, column(rows, 7, chain, 17)), chains[chain]["flops"]),
                }
                expected = chains[chain]["flops"] + 2 * lane_flops
                parts = [show(length) for length, _ in list(segments.values())[1:]]
            for name, (length, report) in segments.items():
                if length != report:
                    failures.append(f"chain {chain}: {name} measured {show(length)}, report {report}")
                elif length > CHAIN_LIMIT:
                    failures.append(f"chain {chain}: {name} of {length} flip-flops is longer than {CHAIN_LIMIT}")
            if chain == 16:
                longer(longest, "top chain", pins, f"chain {chain}", CHAIN_LIMIT)
            else:
                longer(longest, "top chain", segments["top segment"][0], f"chain {chain}'s top segment", CHAIN_LIMIT)
                longer(longest, "partition chain", segments["west partition"][0], f"chain {chain}, west", CHAIN_LIMIT)
                longer(longest, "partition chain", segments["east partition"][0], f"chain {chain}, east", CHAIN_LIMIT)
            limit = CHAIN_LIMIT if chain == 16 else PIN_CHAIN_LIMIT
            verdict = judge(pins, expected, limit)
            print(f"{chain:>5} {parts[0]:>6} {parts[1]:>6} {parts[2]:>6} {show(pins):>6} {expected:>7} {limit:>6}  {verdict}")
            if verdict != "ok":
                failures.append(f"chain {chain}: {verdict}")
            results.append(pins)
            longer(longest, "chain at the pins", pins, f"chain {chain}", PIN_CHAIN_LIMIT)
    known = [length for length in results if length is not None]
    print(f"chains {len(results)}, flip-flops {sum(known)}, longest {max(known) if known else 'none'}")
    for name, (length, where, limit) in longest.items():
        verdict = "ok" if length <= limit else "longer than the limit"
        print(f"longest {name}: {length} flip-flops ({where}), limit {limit}, {verdict}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS scan shift through {len(results)} chains of the {arguments.level}")
    return 0


# the longest measured chain of each kind, with the specification's limit for that kind
def longer(longest, name, length, where, limit):
    if length is not None and (name not in longest or length > longest[name][0]):
        longest[name] = (length, where, limit)


def show(length):
    return "broken" if length is None else str(length)


def judge(length, report, limit):
    if length is None:
        return "broken: no single shift delay repeats the pattern"
    if length != report:
        return f"length {length} differs from the report's {report}"
    if length > limit:
        return f"longer than {limit}"
    return "ok"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a stitched netlist")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain report of the level")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--layout", help="the layout that the netlist was written from")
    parser.add_argument("--partition-layout", help="the partition's layout inside the top")
    parser.add_argument("--cut-chain", type=int, help="tie the scan data of this chain's first flip-flop to 0")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if arguments.level == "top" and not (arguments.partition_netlist and arguments.partition_chains):
        parser.error("the top needs --partition-netlist and --partition-chains")
    try:
        sys.exit(run(arguments))
    except SimulationError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
