#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from provenance import describe_work_tree, name_builds
from simulation import SimulationError, cell_models, fail, need_file, rtl_files, simulate, sram_models

ROOT = Path(__file__).resolve().parents[2]
TRAFFIC = {"top": ("AHB ", 7), "partition": ("REQUEST ", 3)}
SIGNALS = {
    "top": ["hreadyout", "hresp", "m_axis_nulled_tvalid", "m_axis_nulled_tuser", "m_axis_dump_tvalid",
            "m_axis_dump_tlast", "tdo"],
    "partition": ["nulled_out_valid", "cfg_req_out_valid", "cfg_rsp_out_valid", "dump_in_tready", "dump_out_tvalid",
                  "dump_out_tlast", "bist_done", "bist_fail"],
}


def parse(lines, level):
    results = {}
    activity = None
    ended = False
    for line in lines:
        if line.startswith("XCHECK "):
            match = re.fullmatch(r"XCHECK (\S+) checks (\d+) unknown (\d+)", line)
            if not match:
                raise SimulationError(f"unparsed line: {line}")
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("ACTIVITY "):
            activity = line[len("ACTIVITY "):]
        elif line == "XCHECK_END":
            ended = True
    if not ended or activity is None:
        raise SimulationError("the simulation ended without its summary")
    missing = [name for name in SIGNALS[level] if name not in results]
    if missing:
        raise SimulationError(f"no result for {', '.join(missing)}")
    return results, activity


# a run whose register traffic or memory test never finished has not shown the outputs at work
def traffic(lines, level):
    prefix, least = TRAFFIC[level]
    transfers = sum(line.startswith(prefix) for line in lines)
    problems = []
    if transfers < least:
        problems.append(f"{transfers} register transfers completed, fewer than the testbench's {least}")
    if level == "partition" and not any(line.startswith("BIST done") for line in lines):
        problems.append("the memory test did not finish")
    return problems


def main():
    parser = argparse.ArgumentParser(description="four-state run in which no control output may be unknown after reset")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--netlist", help="the level's netlist; the RTL when not given")
    parser.add_argument("--partition-netlist", help="the partition's netlist inside the top's")
    parser.add_argument("--plusarg", action="append", default=[], help="such as +skip_reset=hresetn")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        files = cell_models(work) + sram_models(work)
        if arguments.netlist:
            netlists = [need_file(arguments.netlist, "netlist")]
            if arguments.level == "top":
                if not arguments.partition_netlist:
                    raise SimulationError("the top's netlist needs --partition-netlist")
                netlists.append(need_file(arguments.partition_netlist, "partition netlist"))
            source_problems = name_builds([("netlist", str(netlist)) for netlist in netlists])
            files += netlists
            source = "netlist"
        else:
            files += rtl_files(ROOT)
            source_problems = []
            print(f"RTL: the files of design.json in {describe_work_tree(rtl_files(ROOT))}")
            source = "rtl"
        tb = f"x_check_{arguments.level}_tb"
        files.append(Path(__file__).parent / f"{tb}.sv")
        lines = simulate(arguments.simulator, files, tb, arguments.plusarg, work, f"x_check_{arguments.level}_{source}")
        results, activity = parse(lines, arguments.level)
    except SimulationError as error:
        fail(str(error))

    for line in lines:
        if line.startswith(("AHB ", "REQUEST ", "BIST ")):
            print(line)
    print(f"activity: {activity}")
    print(f"{'output':<22} {'checks':>7} {'unknown':>8}")
    failures = source_problems + traffic(lines, arguments.level)
    for name in SIGNALS[arguments.level]:
        checks, unknown = results[name]
        print(f"{name:<22} {checks:>7} {unknown:>8}")
        if checks == 0:
            failures.append(f"{name} was never checked")
        if unknown:
            failures.append(f"{name} unknown in {unknown} of {checks} checks")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS no control output of the {arguments.level} unknown after reset ({source})")


if __name__ == "__main__":
    main()
