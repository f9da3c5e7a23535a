#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from provenance import name_builds
from simulation import SimulationError, cell_models, describe, fail, need_file, simulate, sram_models

PARTITIONS = ["nw", "ne", "sw", "se"]
RING_SRAMS = 4
DONE = 0x001
FAIL = 0x002
CLK_PERIOD_NS = 6.666
SRAM_CELL = "RM_IHPSG13_1P_256x32_c2_bm_bist"


# SRAM names: ring S for the top's ring bank S, or PARTITION.C for channel C's history SRAM in a partition
def sram_instance(name):
    ring = re.fullmatch(r"ring(\d)", name)
    if ring and int(ring.group(1)) < RING_SRAMS:
        bank = int(ring.group(1))
        return f"\\u_snapshot_ring.g_bank[{bank}].u_sram.u_macro ", None, DONE | FAIL | 1 << (3 + bank)
    history = re.fullmatch(r"(nw|ne|sw|se)\.(\d)", name)
    if history:
        partition = history.group(1)
        channel = int(history.group(2))
        path = f"\\g_channel[{channel}].u_history_queue.u_sram.u_macro "
        return path, f"u_partition_{partition}", DONE | FAIL | 1 << (7 + PARTITIONS.index(partition))
    raise SimulationError(f"unknown SRAM {name}: give ring0 to ring3 or PARTITION.CHANNEL, such as se.1")


# every SRAM of the netlists under its name for --fault
def netlist_srams(netlist, partition_netlist):
    top = need_file(netlist, "netlist").read_text()
    partition = need_file(partition_netlist, "partition netlist").read_text()
    module = re.search(r"^module\s+(\w+)", partition, flags=re.M)
    if not module:
        raise SimulationError(f"{partition_netlist} holds no module")
    instances = re.findall(rf"^\s*{module.group(1)}\s+u_partition_(\w+)\s*\(", top, flags=re.M)
    if sorted(instances) != sorted(PARTITIONS):
        raise SimulationError(f"the top holds {module.group(1)} as {instances}, not as {PARTITIONS}")
    ring = []
    for instance in re.findall(rf"^\s*{SRAM_CELL}\s+(\S+)", top, flags=re.M):
        bank = re.fullmatch(r"\\u_snapshot_ring\.g_bank\[(\d+)\]\.u_sram\.u_macro", instance)
        if not bank:
            raise SimulationError(f"the top's SRAM {instance} is not a bank of the ring")
        ring.append(f"ring{bank.group(1)}")
    channels = []
    for instance in re.findall(rf"^\s*{SRAM_CELL}\s+(\S+)", partition, flags=re.M):
        channel = re.fullmatch(r"\\g_channel\[(\d+)\]\.u_history_queue\.u_sram\.u_macro", instance)
        if not channel:
            raise SimulationError(f"the partition's SRAM {instance} is not a channel's history SRAM")
        channels.append(int(channel.group(1)))
    history = [f"{name}.{channel}" for name in PARTITIONS for channel in sorted(channels)]
    print(f"SRAMs: {len(ring)} in the ring and {len(channels)} in each of the {len(PARTITIONS)} partitions, "
          f"{len(ring) + len(history)} in all")
    return sorted(ring) + history


def fault_module(work, fault, netlist, partition_netlist):
    file = Path(work) / "mbist_fault.sv"
    if fault is None:
        file.write_text("module mbist_fault;\nendmodule\n")
        return file, DONE
    name, address, bit, value = fault
    instance, partition, expected = sram_instance(name)
    searched = partition_netlist if partition else netlist
    if not re.search(r"\s" + re.escape(instance) + r"\s*\(", need_file(searched, "netlist").read_text()):
        raise SimulationError(f"SRAM instance {instance.strip()} is not in {searched}")
    path = "mbist_top_tb.dut." + (f"{partition}." if partition else "") + instance + ".i_SRAM_1P_behavioral_bm_bist"
    file.write_text(f"module mbist_fault;\n  initial {path}.fault_enable = 1'b1;\nendmodule\n")
    return file, expected


def parse(lines):
    found = {}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("IDCODE", "BEFORE", "RUNNING"):
            if len(fields) != 2 or not re.fullmatch(r"0x[0-9a-f]+", fields[1]):
                raise SimulationError(f"unparsed line: {line}")
            found[fields[0]] = int(fields[1], 16)
        elif fields[0] == "MBIST_STATUS":
            match = re.fullmatch(r"MBIST_STATUS (0x[0-9a-f]+) after (\d+) ns", line)
            if not match:
                raise SimulationError(f"unparsed line: {line}")
            found["MBIST_STATUS"] = int(match.group(1), 16)
            found["time"] = int(match.group(2))
        elif fields[0] == "AHB_STATUS":
            match = re.fullmatch(r"AHB_STATUS (0x[0-9a-f]+) error ([01])", line)
            if not match:
                raise SimulationError(f"unparsed line: {line}")
            found["AHB_STATUS"] = int(match.group(1), 16)
            found["ahb_error"] = match.group(2)
        elif fields[0] == "MBIST_END":
            found["end"] = True
    for key in ("IDCODE", "BEFORE", "MBIST_STATUS", "AHB_STATUS", "end"):
        if key not in found:
            raise SimulationError(f"the simulation printed no {key} line")
    return found


def run_one(arguments, fault, base_files, work):
    name = "clean" if fault is None else f"fault_{fault[0]}"
    run_work = work / name
    run_work.mkdir(parents=True, exist_ok=True)
    module, expected = fault_module(run_work, fault, arguments.netlist, arguments.partition_netlist)
    if arguments.expect_clean:
        expected = DONE
    files = base_files + sram_models(run_work, fault[1:] if fault else None)
    files += [arguments.netlist, arguments.partition_netlist, Path(__file__).parent / "mbist_top_tb.sv", module]
    found = parse(simulate(arguments.simulator, files, "mbist_top_tb", [], run_work, "mbist"))
    problems = []
    if found["IDCODE"] != 0x1A5D0001:
        problems.append(f"IDCODE read 0x{found['IDCODE']:08x}")
    if found["BEFORE"] & DONE:
        problems.append(f"done before the start, status 0x{found['BEFORE']:03x}")
    if "RUNNING" not in found:
        problems.append("running never seen")
    if found["MBIST_STATUS"] != expected:
        problems.append(f"MBIST_STATUS 0x{found['MBIST_STATUS']:03x}, expected 0x{expected:03x}")
    register = (found["AHB_STATUS"] >> 16) & 3
    if found["ahb_error"] != "0" or register != expected & 3:
        problems.append(f"STATUS[17:16] read {register:02b} with error {found['ahb_error']}, expected {expected & 3:02b}")
    sram = "none" if fault is None else f"{fault[0]} address 0x{fault[1]:02x} bit {fault[2]} stuck at {fault[3]}"
    verdict = "ok" if not problems else "; ".join(problems)
    cycles = round(found["time"] / CLK_PERIOD_NS)
    print(f"{name:<12} {sram:<38} 0x{expected:03x}    0x{found['MBIST_STATUS']:03x}    {register:02b}     {cycles:>7}  {verdict}")
    return [f"{name}: {problem}" for problem in problems], cycles


def main():
    parser = argparse.ArgumentParser(description="memory test through the TAP on the top netlist with its partitions")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--layout", help="the top's layout that the netlist was written from")
    parser.add_argument("--partition-layout", help="the partition's layout that its netlist was written from")
    parser.add_argument("--fault", action="append", default=[], metavar="SRAM:ADDRESS:BIT:VALUE",
                        help="a stuck bit in one SRAM, such as ring2:0x5a:7:1 or se.1:0x33:20:0")
    parser.add_argument("--expect-clean", action="store_true", help="judge every run as if it had no fault")
    parser.add_argument("--srams", type=int,
                        help="the specification's count of SRAMs, each of which must then have its stuck bit")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        layout_problems = name_builds([("layout", arguments.layout), ("partition layout", arguments.partition_layout)])
        print(f"netlist: {describe(need_file(arguments.netlist, 'netlist'))}")
        print(f"partition netlist: {describe(need_file(arguments.partition_netlist, 'partition netlist'))}")
        faults = [None]
        for text in arguments.fault:
            match = re.fullmatch(r"([\w.]+):(0x[0-9a-fA-F]{1,2}):(\d+):([01])", text)
            if not match or int(match.group(3)) > 31:
                raise SimulationError(f"unparsed fault {text}, give SRAM:ADDRESS:BIT:VALUE such as se.1:0x33:20:0")
            faults.append((match.group(1), int(match.group(2), 16), int(match.group(3)), int(match.group(4))))
        srams = netlist_srams(arguments.netlist, arguments.partition_netlist)
        if arguments.srams is not None:
            if len(srams) != arguments.srams:
                layout_problems.append(f"the netlists hold {len(srams)} SRAMs, the specification {arguments.srams}")
            placed = {fault[0] for fault in faults[1:]}
            layout_problems += [f"{name}: no run with a stuck bit" for name in srams if name not in placed]
        base_files = cell_models(work)
        print("MBIST_STATUS read through the TAP, STATUS[17:16] through AHB, and the clk cycles from the start to")
        print("the poll that saw done (one poll in about 110 cycles)")
        print(f"{'run':<12} {'stuck bit':<38} {'expected':<8} {'status':<8} {'STATUS':<6} {'done by':>7}  verdict")
        failures = layout_problems
        caught = set()
        slowest = 0
        for fault in faults:
            problems, cycles = run_one(arguments, fault, base_files, work)
            failures += problems
            slowest = max(slowest, cycles)
            if fault is not None and not problems:
                caught.add(fault[0])
    except SimulationError as error:
        fail(str(error))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS memory test through the TAP, {len(faults)} runs, a stuck bit caught in {len(caught)} of the "
          f"{len(srams)} SRAMs, done by {slowest} cycles at most")


if __name__ == "__main__":
    main()
