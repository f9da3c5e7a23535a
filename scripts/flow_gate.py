#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

STAGES = ["3_place", "4_clock", "5_route", "6_detail", "7_eco", "8_final"]
ROUTED = ["6_detail", "7_eco", "8_final"]
CORNERS = ("slow", "fast")
SLACKS = [(kind, corner) for kind in ("setup", "hold") for corner in CORNERS]
# the final stage writes each mode's worst paths, with a line of setup and hold slack a corner and a section of
# paths a corner and check
MODES = ("func", "shift", "bist")
PATH_STAGE = "8_final"
HEADLINE = re.compile(r"(\w+): setup (-?\d+\.\d+) ns, hold (-?\d+\.\d+) ns")
SECTION = re.compile(r"(\w+), (setup|hold)")
PATH_SLACK = re.compile(r"\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)")
# the paths are printed to two decimals and the headline to three
ROUNDING = 0.006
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


def read_paths(path):
    """{(corner, check): slack} of the headlines and {(corner, check): worst path's slack} of the sections."""
    if not path.is_file():
        raise ValueError(f"no {path.name}")
    headlines = {}
    sections = {}
    section = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        headline = HEADLINE.fullmatch(line)
        opening = SECTION.fullmatch(line)
        if headline and section is None:
            if headline[1] in {corner for corner, _ in headlines}:
                raise ValueError(f"{path.name}:{number}: a second headline of {headline[1]}")
            headlines[(headline[1], "setup")] = float(headline[2])
            headlines[(headline[1], "hold")] = float(headline[3])
        elif opening:
            section = (opening[1], opening[2])
            if section in sections:
                raise ValueError(f"{path.name}:{number}: a second section {line!r}")
            sections[section] = None
        elif section is None and line.strip():
            raise ValueError(f"{path.name}:{number}: unreadable line {line!r} before the first section")
        elif section is not None and PATH_SLACK.fullmatch(line):
            slack = float(PATH_SLACK.fullmatch(line)[1])
            sections[section] = slack if sections[section] is None else min(slack, sections[section])
    wanted = [(corner, kind) for kind, corner in SLACKS]
    missing = [f"the {corner} headline's {kind}" for corner, kind in wanted if (corner, kind) not in headlines]
    missing += [f"the section {corner}, {kind}" for corner, kind in wanted if (corner, kind) not in sections]
    missing += [f"a path in the section {corner}, {kind}" for corner, kind in wanted if sections.get((corner, kind), 0) is None]
    if missing:
        raise ValueError(f"{path.name} lacks {', '.join(missing)}")
    differ = [f"{corner} {kind} {headlines[(corner, kind)]:+.3f} ns in the headline, {sections[(corner, kind)]:+.2f} ns "
              f"on the worst path" for corner, kind in wanted
              if abs(headlines[(corner, kind)] - sections[(corner, kind)]) > ROUNDING]
    if differ:
        raise ValueError(f"{path.name}: {differ[0]}")
    return headlines


def judge_modes(gate, level, reports, figures):
    """Each mode's report of worst paths: complete, the functional one as the stage's figures, and its slack."""
    for mode in MODES:
        path = reports / f"{PATH_STAGE}_{mode}_paths.txt"
        try:
            headlines = read_paths(path)
        except ValueError as error:
            gate.check(f"{level}:paths:{mode}", False, str(error))
            continue
        if mode == "func":
            differ = [f"{kind} at {corner} {headlines[(corner, kind)]:+.3f} ns, the metrics "
                      f"{figures[f'{kind}_slack_{corner}']:+.3f} ns" for kind, corner in SLACKS
                      if abs(headlines[(corner, kind)] - figures[f"{kind}_slack_{corner}"]) > 0.0005]
            gate.check(f"{level}:paths:{mode}", not differ, differ[0] if differ
                       else f"{path.name} holds every corner's slack and paths, as the stage's metrics")
            continue
        gate.check(f"{level}:paths:{mode}", True, f"{path.name} holds every corner's slack and paths")
        for kind, corner in SLACKS:
            slack = headlines[(corner, kind)]
            item = f"{kind}/{mode}/{corner}"
            reasons = gate.waived(level, "slack", item) if slack < 0 else []
            gate.check(f"{level}:slack:{item}", slack >= 0 or bool(reasons),
                       f"{slack:+.3f} ns at {PATH_STAGE}" + (f", pending: {reasons[0]}" if slack < 0 and reasons else ""))


def judge_level(gate, level, folder, wanted_stage=None):
    stage = last_stage(folder)
    if wanted_stage:
        found = (folder / "reports" / f"{wanted_stage}.metrics").is_file()
        gate.check(f"{level}:stage", found, f"{wanted_stage} as asked, the flow reached {stage}" if found
                   else f"no {wanted_stage}.metrics in {folder / 'reports'}, the flow reached {stage or 'no stage'}")
        if not found:
            return
        stage = wanted_stage
    else:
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
    if stage == PATH_STAGE:
        judge_modes(gate, level, reports, figures)
    else:
        print(f"NOTE {level}:paths: not judged at {stage}, since the final stage writes each mode's worst paths")
    if stage not in ROUTED:
        print(f"NOTE {level}:unrouted, {level}:routing: not judged at {stage}, since a database before detailed "
              f"routing has no wires and no markers of the router's check")
    else:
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
    parser.add_argument("--stage", choices=STAGES, help="the stage to judge; by default the last that each level reached")
    arguments = parser.parse_args()
    try:
        gate = Gate(read_pending(Path(arguments.pending)))
    except ValueError as error:
        print(f"FAIL pending: {error}")
        return 1
    for entry in arguments.level:
        level, _, folder = entry.partition("=")
        judge_level(gate, level, Path(folder), arguments.stage)
    print(f"{'FAIL' if gate.failed else 'PASS'} flow gate: {gate.failed} checks failed")
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
