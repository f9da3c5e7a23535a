#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_out import CannotRun, Results, read_pending

HERE = Path(__file__).resolve().parent
SESSION = HERE / "flat_timing.tcl"
LINES = {
    "session": re.compile(r"session (\S+) (\S+)"),
    "instances": re.compile(r"instances (\d+)"),
    "slack": re.compile(r"(setup|hold) (-?\d+\.\d+) (-?\d+\.\d+)"),
    "endpoint": re.compile(r"endpoint (setup|hold) (-?\d+\.\d+) (\S+) (\S+)"),
    "boundary": re.compile(r"boundary (setup|hold) (\S+) (in|out) (?:none|(-?\d+\.\d+) (\S+) (\S+))"),
    "clock": re.compile(r"clock (\S+) (\d+\.\d+)"),
    "arrival": re.compile(r"arrival (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)"),
}
# the timer's words for a netlist or parasitics that do not fit together
MISFITS = re.compile(r"^(Error|.*\b(not found|no net|unannotated|black box|does not match)\b)", re.I)


def instances_of(netlist, block):
    """Instance names of a block's module in a flat netlist."""
    text = Path(netlist).read_text()
    return sorted(match[1] for match in re.finditer(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(", text, re.M))


def spef_of(out, stem):
    path = Path(out) / "parasitics" / f"{stem}.spef"
    if not path.is_file():
        raise CannotRun(f"no {path}")
    return path


def level_of(pin, instances, top):
    head = pin.split("/", 1)[0]
    return head if head in instances and "/" in pin else top


def run_session(arguments, mode, corner, instances):
    work = Path(arguments.work)
    report = work / f"{mode}_{corner}.txt"
    log = work / f"{mode}_{corner}.log"
    for stale in (report, log):
        stale.unlink(missing_ok=True)
    spef = ["-", str(spef_of(arguments.top_out, arguments.spef[corner]))]
    for instance in instances:
        spef += [instance, str(spef_of(arguments.block_out, arguments.spef[corner]))]
    environment = os.environ | {
        "FLAT_LIBERTY": " ".join(arguments.liberty[corner]),
        "FLAT_NETLISTS": f"{Path(arguments.block_out) / 'layout' / 'final.v'} {Path(arguments.top_out) / 'layout' / 'final.v'}",
        "FLAT_TOP": arguments.top,
        "FLAT_SPEF": " ".join(spef),
        "FLAT_SDC": arguments.sdc.format(mode=mode),
        "FLAT_MODE": mode,
        "FLAT_CORNER": arguments.spef[corner],
        "FLAT_ROLE": corner,
        "FLAT_ROOT": str(Path.cwd()),
        "FLAT_REPORT": str(report.resolve()),
        "FLAT_PATHS": str(arguments.paths),
    }
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"sta ran past {arguments.timeout} s, see {log}")
    misfits = [line.strip() for line in log.read_text(errors="replace").splitlines() if MISFITS.match(line.strip())]
    if misfits:
        raise CannotRun(f"{misfits[0]}, see {log}")
    if done.returncode:
        raise CannotRun(f"sta exited with {done.returncode}, see {log}")
    return parse(report, mode, arguments.spef[corner], instances, arguments.top)


def parse(report, mode, corner, instances, top):
    if not report.is_file():
        raise CannotRun(f"no report {report}")
    found = {"slack": {}, "endpoints": [], "arrivals": {}, "periods": {}, "boundaries": {}}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        kind = next((name for name, pattern in LINES.items() if pattern.fullmatch(line)), None)
        if kind is None:
            raise CannotRun(f"{report}:{number}: unparsed line {line!r}")
        match = LINES[kind].fullmatch(line)
        if kind == "session" and match.groups() != (mode, corner):
            raise CannotRun(f"{report} is of {match[1]} at {match[2]}, not {mode} at {corner}")
        elif kind == "instances":
            found["instances"] = int(match[1])
        elif kind == "slack":
            found["slack"][match[1]] = (float(match[2]), float(match[3]))
        elif kind == "endpoint":
            found["endpoints"].append((match[1], float(match[2]), level_of(match[3], instances, top),
                                       level_of(match[4], instances, top)))
        elif kind == "boundary":
            found["boundaries"][f"{match[1]} {match[2]} {match[3]}"] = float(match[4]) if match[4] else None
        elif kind == "clock":
            found["periods"][match[1]] = float(match[2])
        elif kind == "arrival":
            clock, pin = match[1], match[2]
            middle = (float(match[3]) + float(match[4])) / 2
            found["arrivals"].setdefault(clock, {}).setdefault(level_of(pin, instances, top), []).append(middle)
    missing = [kind for kind in ("setup", "hold") if kind not in found["slack"]]
    missing += [f"{kind} {instance} {way}" for kind in ("setup", "hold") for instance in instances for way in ("in", "out")
                if f"{kind} {instance} {way}" not in found["boundaries"]]
    if missing or "instances" not in found:
        raise CannotRun(f"{report} has no {' or '.join(missing or ['instance count'])}")
    if not found["arrivals"]:
        raise CannotRun(f"{report} holds no clock arrival at a register")
    return found


def summary(found):
    """Arrival statistics by clock and level, and the worst slack by crossing among the reported endpoints."""
    arrivals = {clock: {level: {"mean": statistics.mean(values), "min": min(values), "max": max(values), "registers": len(values)}
                        for level, values in levels.items()}
                for clock, levels in found["arrivals"].items()}
    crossings = {}
    for kind, slack, start, end in found["endpoints"]:
        key = f"{kind} {start} to {end}"
        crossings[key] = min(slack, crossings.get(key, slack))
    return {"slack": found["slack"], "instances": found["instances"], "periods": found["periods"], "arrivals": arrivals,
            "crossings": crossings, "boundaries": found["boundaries"]}


def main():
    parser = argparse.ArgumentParser(description="flat timing of a hierarchy from each level's final netlist and parasitics")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-out", required=True, help="the top's sign-off folder (layout/final.v, parasitics/)")
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-out", required=True, help="the hardened block's sign-off folder")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's constraints, with {mode}")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER=FILE", "FILE"),
                        help="a corner's role, then its Liberty files")
    parser.add_argument("--spef", nargs="+", required=True, metavar="ROLE=NAME", help="each role's parasitics file name")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--paths", type=int, default=5)
    arguments = parser.parse_args()
    arguments.liberty = {entry[0].split("=", 1)[0]: [entry[0].split("=", 1)[1]] + entry[1:] for entry in arguments.liberty}
    arguments.spef = dict(entry.split("=", 1) for entry in arguments.spef)
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    (Path(arguments.work) / "flat_timing.json").unlink(missing_ok=True)

    try:
        results = Results(read_pending(arguments.pending), "flat/")
    except CannotRun as error:
        print(f"FAIL flat/pending: {error}")
        return 1

    # inputs
    try:
        if set(arguments.liberty) != set(arguments.spef):
            raise CannotRun(f"Liberty is given for {sorted(arguments.liberty)}, parasitics for {sorted(arguments.spef)}")
        for files in arguments.liberty.values():
            for path in files:
                if not Path(path).is_file():
                    raise CannotRun(f"no Liberty file {path}")
        for out in (arguments.top_out, arguments.block_out):
            if not (Path(out) / "layout" / "final.v").is_file():
                raise CannotRun(f"no {Path(out) / 'layout' / 'final.v'}")
        for mode in arguments.modes:
            if not Path(arguments.sdc.format(mode=mode)).is_file():
                raise CannotRun(f"no {arguments.sdc.format(mode=mode)}")
        instances = instances_of(Path(arguments.top_out) / "layout" / "final.v", arguments.block)
        if instances != sorted(arguments.instances):
            raise CannotRun(f"the top's netlist holds {arguments.block} as {', '.join(instances) or 'nothing'}, "
                            f"not {', '.join(sorted(arguments.instances))}")
    except CannotRun as error:
        results.cannot_run("flat/inputs", error)
        return results.finish("flat timing")

    # one session a mode and corner
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.spef]
    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_session, arguments, mode, corner, instances): (mode, corner) for mode, corner in sessions}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            try:
                outcome[(mode, corner)] = summary(future.result())
            except CannotRun as error:
                outcome[(mode, corner)] = error

    # verdicts, in mode and corner order
    for mode, corner in sessions:
        found = outcome[(mode, corner)]
        if isinstance(found, CannotRun):
            results.cannot_run(f"flat/session/{mode}/{corner}", found)
            continue
        for kind in ("setup", "hold"):
            worst, total = found["slack"][kind]
            crossing = min(((slack, key) for key, slack in found["crossings"].items() if key.startswith(kind)), default=None)
            where = f", the worst from {crossing[1].split(' ', 1)[1]}" if crossing else ""
            results.check(f"flat/{kind}/{mode}/{corner}", worst >= 0,
                          f"WNS {worst:+.3f} ns, TNS {total:.3f} ns, {found['instances']} instances{where}")

    # the table and the summary that the targets check reads
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}")
    for mode, corner in sessions:
        found = outcome[(mode, corner)]
        if not isinstance(found, CannotRun):
            setup, hold = found["slack"]["setup"], found["slack"]["hold"]
            print(f"{mode:6} {corner:6} {setup[0]:10.3f} {setup[1]:10.3f} {hold[0]:9.3f} {hold[1]:9.3f}")
    print("worst slack across each partition's boundary, in ns")
    print(f"{'mode':6} {'corner':6} {'instance':16} {'setup in':>9} {'hold in':>9} {'setup out':>9} {'hold out':>9}")
    for mode, corner in sessions:
        found = outcome[(mode, corner)]
        if isinstance(found, CannotRun):
            continue
        for instance in instances:
            values = [found["boundaries"][f"{kind} {instance} {way}"] for way in ("in", "out") for kind in ("setup", "hold")]
            text = " ".join(f"{value:9.3f}" if value is not None else f"{'none':>9}" for value in values)
            print(f"{mode:6} {corner:6} {instance:16} {text}")
    keep = {f"{mode}/{corner}": found for (mode, corner), found in outcome.items() if not isinstance(found, CannotRun)}
    record = {"top": str(Path(arguments.top_out).resolve()), "block": str(Path(arguments.block_out).resolve()),
              "instances": instances, "spef": arguments.spef, "sessions": keep}
    (Path(arguments.work) / "flat_timing.json").write_text(json.dumps(record, indent=1) + "\n")
    return results.finish("flat timing")


if __name__ == "__main__":
    sys.exit(main())
