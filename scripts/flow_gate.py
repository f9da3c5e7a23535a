#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

STAGES = ["3_place", "4_clock", "5_route", "6_detail", "7_eco", "8_final"]
ROUTED = ["6_detail", "7_eco", "8_final"]
SLACKS = [(kind, corner) for kind in ("setup", "hold") for corner in ("slow", "fast")]
# the timer's warnings for a name in the constraints that matches nothing
UNMATCHED = re.compile(r"\b(STA-036[3-6]|STA-0471)\b|not found\.|does nothing")


class Gate:
    def __init__(self, pending):
        self.pending = pending
        self.failed = 0

    def check(self, name, good, detail):
        self.failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")

    def waived(self, level, check, item):
        return [reason for key, name, wanted, pattern, reason in self.pending
                if fnmatch.fnmatchcase(level, name) and wanted == check
                and (pattern is None or fnmatch.fnmatchcase(item, pattern))]


def read_pending(path):
    """Rows of NAME:CHECK or NAME:CHECK:ITEM and a reason; a missing file lists nothing."""
    rows = []
    if not path.is_file():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: not a row of key and reason: {line!r}")

        # a key without a colon belongs to one of the project's own checks, not to the sign-off or this gate
        parts = words[0].split(":", 2)
        if len(parts) < 2:
            continue
        rows.append((words[0], parts[0], parts[1], parts[2] if len(parts) == 3 else None, words[1].strip()))
    return rows


def read_metrics(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        figures[match.group(1)] = float(match.group(2))
    return figures


def last_stage(folder):
    reached = [stage for stage in STAGES if (folder / "reports" / f"{stage}.metrics").is_file()]
    return reached[-1] if reached else None


def judge_level(gate, level, folder):
    stage = last_stage(folder)
    gate.check(f"{level}:stage", stage is not None, f"reached {stage}" if stage else f"no stage report in {folder}")
    if stage is None:
        return
    reports = folder / "reports"
    try:
        figures = read_metrics(reports / f"{stage}.metrics")
    except ValueError as error:
        gate.check(f"{level}:metrics", False, str(error))
        return
    wanted = [f"{kind}_slack_{corner}" for kind, corner in SLACKS] + ["illegal_macros", "unconnected_supplies"]
    if stage in ROUTED:
        wanted += ["router_violations", "unrouted_nets", "antenna_violations"]
    missing = [name for name in wanted if name not in figures]
    gate.check(f"{level}:metrics", not missing, f"{stage}.metrics holds every figure" if not missing
               else f"{stage}.metrics lacks {', '.join(missing)}")
    if missing:
        return

    # every endpoint timed in every mode that the stage checked, and no name that matches nothing
    lists = sorted(reports.glob(f"{stage}*_unconstrained.txt"))
    gaps = [f"{path.name}: {line.strip()}" for path in lists for line in path.read_text().splitlines() if line.strip()]
    gate.check(f"{level}:constrained", bool(lists) and not gaps,
               f"{len(lists)} lists of unconstrained endpoints, all empty" if lists and not gaps
               else gaps[0] if gaps else f"no list of unconstrained endpoints of {stage}")
    logs = [folder / "logs" / f"{name}.log" for name in STAGES[:STAGES.index(stage) + 1]]
    absent = [log.name for log in logs if not log.is_file()]
    unmatched = [f"{log.name}: {line.strip()}" for log in logs if log.is_file()
                 for line in log.read_text(errors="replace").splitlines() if UNMATCHED.search(line)]
    gate.check(f"{level}:constraints_match", not absent and not unmatched,
               f"no name in the constraints matches nothing, {len(logs)} logs read" if not absent and not unmatched
               else f"log {absent[0]} missing" if absent else unmatched[0])

    gate.check(f"{level}:macros", figures["illegal_macros"] == 0, f"{figures['illegal_macros']:.0f} illegal macros")
    gate.check(f"{level}:supplies", figures["unconnected_supplies"] == 0,
               f"{figures['unconnected_supplies']:.0f} supply pins on no net")

    # slack and router markers pass where signoff/pending lists them
    for kind, corner in SLACKS:
        slack = figures[f"{kind}_slack_{corner}"]
        item = f"{kind}/func/{corner}"
        reasons = gate.waived(level, "slack", item) if slack < 0 else []
        gate.check(f"{level}:slack:{item}", slack >= 0 or bool(reasons),
                   f"{slack:+.3f} ns at {stage}" + (f", pending: {reasons[0]}" if slack < 0 and reasons else ""))
    if stage in ROUTED:
        gate.check(f"{level}:unrouted", figures["unrouted_nets"] == 0, f"{figures['unrouted_nets']:.0f} nets without wire")
        count = figures["router_violations"]
        reasons = gate.waived(level, "routing", "router_violations") if count else []
        gate.check(f"{level}:routing", count == 0 or bool(reasons),
                   f"{count:.0f} markers of the router's check" + (f", pending: {reasons[0]}" if count and reasons else ""))
        print(f"NOTE {level}:antenna: {figures['antenna_violations']:.0f} violations by the technology LEF's rules")
        if "slew_violations" in figures:
            print(f"NOTE {level}:slew: {figures['slew_violations']:.0f} pins over their slew limit")
    route = reports / "5_route.metrics"
    if route.is_file():
        try:
            overflow = read_metrics(route).get("overflow")
        except ValueError as error:
            gate.check(f"{level}:metrics", False, str(error))
            return
        print(f"NOTE {level}:overflow: {overflow:.0f} gcell edges over capacity after global routing"
              if overflow is not None else f"NOTE {level}:overflow: not reported")


def main():
    parser = argparse.ArgumentParser(description="the flow's gate in CI: reads the flow's reports and signoff/pending")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    try:
        gate = Gate(read_pending(Path(arguments.pending)))
    except ValueError as error:
        print(f"FAIL pending: {error}")
        return 1
    for entry in arguments.level:
        level, _, folder = entry.partition("=")
        judge_level(gate, level, Path(folder))
    print(f"{'FAIL' if gate.failed else 'PASS'} flow gate: {gate.failed} checks failed")
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
