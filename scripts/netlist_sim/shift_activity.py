#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from provenance import name_builds
from scan_shift import PARTITION_CHAINS, TOP_CHAINS, check_width, read_chains
from simulation import SimulationError, cell_models, describe, fail, need_file, simulate, sram_models

PERIOD_NS = 40.0
# the bench sets the next shift data 1 ns after each falling edge, and the window starts there, so that it
# holds whole periods
SETTLE_NS = 1.0
SCOPE = "scan_top_tb.dut"
SAIF_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
ROUNDING = 100


def longest_chain(chains, partition_chains):
    lengths = []
    for chain, entry in chains.items():
        length = entry["flops"]
        if chain < 2 * PARTITION_CHAINS:
            length += 2 * partition_chains[chain % PARTITION_CHAINS]["flops"]
        lengths.append(length)
    return max(lengths)


def rounded_up(cycles):
    return -(-cycles // ROUNDING) * ROUNDING


def read_header(path):
    """Time unit in ns, duration in that unit and the scope path of the SAIF's first instances."""
    text = need_file(path, "SAIF").read_text(errors="replace")
    unit = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)", text[:4000])
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", text[:4000])
    if not unit or not duration or unit[2] not in SAIF_UNITS:
        raise SimulationError(f"{path} has no TIMESCALE or DURATION that can be read")
    scope = re.findall(r"\(INSTANCE\s+(\S+)", text[:4000])[:2]
    nets = len(re.findall(r"\(T0 ", text))
    return int(unit[1]) * SAIF_UNITS[unit[2]], int(duration[1]), ".".join(scope), nets


def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    partition_chains = read_chains(arguments.partition_chains)
    if sorted(chains) != list(range(TOP_CHAINS)) or sorted(partition_chains) != list(range(PARTITION_CHAINS)):
        raise SimulationError(f"the chain reports do not list {TOP_CHAINS} top chains and {PARTITION_CHAINS} "
                              f"partition chains")
    longest = longest_chain(chains, partition_chains)
    print(f"longest chain at the pins: {longest} flip-flops")

    # a chain longer than the given fill or window lengthens them, so that it is full before the window opens
    # and the window holds two of its loads
    fill_cycles = max(arguments.fill_cycles, rounded_up(longest))
    window_cycles = max(arguments.window_cycles, rounded_up(2 * longest))
    print(f"fill {fill_cycles} cycles (at least {arguments.fill_cycles}), window {window_cycles} cycles "
          f"(at least {arguments.window_cycles})")

    failures = name_builds([("layout", arguments.layout), ("partition layout", arguments.partition_layout)])
    netlist = need_file(arguments.netlist, "netlist")
    partition_netlist = need_file(arguments.partition_netlist, "partition netlist")
    print(f"netlist: {describe(netlist)}")
    print(f"partition netlist: {describe(partition_netlist)}")
    check_width(netlist, TOP_CHAINS, "top")
    check_width(partition_netlist, PARTITION_CHAINS, "partition")
    files = cell_models(work) + sram_models(work) + [netlist, partition_netlist, Path(__file__).parent / "scan_top_tb.sv"]

    # the simulator counts from the bench's time precision, ps
    start_ps = round((fill_cycles * PERIOD_NS + SETTLE_NS) * 1000)
    saif = Path(arguments.saif).resolve()
    saif.parent.mkdir(parents=True, exist_ok=True)
    saif.unlink(missing_ok=True)
    template = (arguments.simulator.replace("{activity}", str(saif)).replace("{scope}", SCOPE)
                .replace("{start}", str(start_ps)))
    cycles = fill_cycles + window_cycles
    began = time.monotonic()
    lines = simulate(template, files, "scan_top_tb", [f"+cycles={cycles}"], work, "shift_activity")
    seconds = time.monotonic() - began

    # every scan pin known in the window, so the chains hold random data and not unknowns
    rows = [line.split() for line in lines if line.startswith("SCAN ")]
    if len(rows) != cycles or not any(line.startswith("SCAN_END") for line in lines):
        raise SimulationError(f"the simulation printed {len(rows)} of {cycles} cycles")
    unknown = [row[1] for row in rows[fill_cycles:] if any(set(field) - set("01") for field in row[2:])]
    if unknown:
        failures.append(f"scan pins unknown in {len(unknown)} cycles of the window, the first {unknown[0]}")

    unit_ns, duration, scope, nets = read_header(saif)
    window_ns = window_cycles * PERIOD_NS
    print(f"activity: {describe(saif)}, scope {scope}, {nets} nets, {duration * unit_ns:g} ns from {start_ps / 1000:g} ns")
    if abs(duration * unit_ns - window_ns) > 0.5 * PERIOD_NS:
        failures.append(f"the SAIF spans {duration * unit_ns:g} ns, the window {window_ns:g} ns")
    if scope != SCOPE:
        failures.append(f"the SAIF's scope is {scope or 'missing'}, not {SCOPE}")
    print(f"simulation: {cycles} cycles at {PERIOD_NS:g} ns ({fill_cycles} to fill, {window_cycles} "
          f"in the window), {seconds:.0f} s wall")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS shift activity of the top over {window_cycles} cycles in {saif}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="activity of the top's netlist over a window of scan shift")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain report of the top")
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--layout")
    parser.add_argument("--partition-layout")
    parser.add_argument("--fill-cycles", type=int, default=3000, help="the least fill; a longer chain lengthens it")
    parser.add_argument("--window-cycles", type=int, default=6100,
                        help="the least window; two loads of a longer chain lengthen it")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command template with {files}, {top}, {plusargs}, {activity}, {scope} and {start}")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        sys.exit(run(arguments))
    except SimulationError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
