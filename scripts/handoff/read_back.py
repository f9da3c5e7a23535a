#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "levels"))
from signoff_out import CannotRun, Results

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "bidirect": "inout"}


def view_files(folder, design, corners, modes):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    names += [f"{design}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    names += [f"{design}_{mode}.sdc" for mode in modes]
    return {name: folder / design / name for name in names}


def read_lef(path, design):
    """Size, and each pin's direction, use and port rectangles by layer, in microns."""
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise CannotRun(f"{path} has no MACRO {design}")
    body = macro[1]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise CannotRun(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END (\S+)\s*$", body, re.M | re.S):
        name, block, end = match.groups()
        if end != name:
            raise CannotRun(f"{path}: PIN {name} ends as {end}")
        direction = re.search(r"^\s*DIRECTION (\w+) ;", block, re.M)
        use = re.search(r"^\s*USE (\w+) ;", block, re.M)
        rectangles = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise CannotRun(f"{path}: pin {name} has a rectangle without a layer or four numbers")
                rectangles.append((layer, *map(float, words[1:5])))
        if not direction or not rectangles:
            raise CannotRun(f"{path}: pin {name} has no direction or no port")
        pins[name] = {"direction": direction[1].lower(), "use": use[1] if use else "SIGNAL", "ports": rectangles}
    if not pins:
        raise CannotRun(f"{path} has no pins")
    return (float(size[1]), float(size[2])), pins


def read_layer_map(path):
    """GDS layer and datatype of each routing layer's pin labels, from the kit's stream map."""
    labels = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[(int(words[2]), int(words[3]))] = words[1][:-4]
    if not labels:
        raise CannotRun(f"{path} names no pin label layer")
    return labels


def read_gds(path, design, label_layers):
    """Top cell, its box in microns, the labels on its pin layers and the cells placed in it."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise CannotRun(f"{path} has the top cells {tops}, not {design} alone")
    top = layout.top_cell()
    box = top.dbbox()
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = label_layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.append((text.string, layer, text.x, text.y))
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        box_of = instance.cell.dbbox()
        count, _ = placed.get(name, (0, None))
        placed[name] = (count + instance.size(), (box_of.left, box_of.bottom, box_of.right, box_of.top))
    return (box.left, box.bottom, box.right, box.top), labels, placed


def check_lef(results, design, lef, gds):
    (width, height), pins = lef
    box, labels, _ = gds
    problems = []
    if any(abs(a - b) > 0.0005 for a, b in zip(box, (0.0, 0.0, width, height))):
        problems.append(f"the GDS spans {box}, the abstract 0 0 {width} {height}")
    results.check(f"{design}/lef/size", not problems, "; ".join(problems) or f"{width} x {height} um in both")

    named = {name for name, *_ in labels}
    missing = sorted(set(pins) - named)
    extra = sorted(named - set(pins))
    astray = []
    for name, layer, x, y in labels:
        if name not in pins:
            continue
        if not any(port[0] == layer and port[1] - 0.0005 <= x <= port[3] + 0.0005 and port[2] - 0.0005 <= y <= port[4] + 0.0005
                   for port in pins[name]["ports"]):
            astray.append(f"{name} on {layer} at {x:.3f} {y:.3f}")
    problems = []
    if missing:
        problems.append(f"{len(missing)} pins of the abstract have no label in the GDS, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} labels of the GDS are no pin of the abstract, such as {extra[0]}")
    if astray:
        problems.append(f"{len(astray)} labels lie on no port of their pin, such as {astray[0]}")
    results.check(f"{design}/lef/pins", not problems,
                  "; ".join(problems) or f"{len(pins)} pins, each labelled in the GDS on a port of its own layer ({len(labels)} labels)")


def run_sta(script, environment, log, timeout):
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / script)]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, env=os.environ | environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("no sta on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"sta ran past {timeout} s, see {log}")
    # an integrator's timer must read every view without a word against it
    for line in Path(log).read_text(errors="replace").splitlines():
        if re.match(r"^(Error|Warning)\b", line.strip()):
            raise CannotRun(f"{line.strip()}, see {log}")
    if done.returncode:
        raise CannotRun(f"sta exited with {done.returncode}, see {log}")


def parse_report(path, patterns):
    if not path.is_file():
        raise CannotRun(f"no report {path}")
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in patterns.items():
            match = pattern.fullmatch(line)
            if match:
                found.append((kind, match.groups()))
                break
        else:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
    return found


TIMING_LINES = {
    "design": re.compile(r"design (\S+)"),
    "port": re.compile(r"port (\S+) (\w+)"),
    "slack": re.compile(r"slack (setup|hold) (slow|fast) (-?\d+\.\d+|INF|-INF)"),
    "unannotated": re.compile(r"unannotated (\S+)"),
}


def time_mode(arguments, design, mode, files, work, sdc, tag):
    liberty = dict(arguments.liberty)
    block = arguments.block
    if design != block:
        for corner in liberty:
            liberty[corner] = liberty[corner] + [str(arguments.views / block / f"{block}_{corner}.lib")]
    report = work / f"{design}_{mode}_{tag}.txt"
    log = work / f"{design}_{mode}_{tag}.log"
    report.unlink(missing_ok=True)
    environment = {
        "READ_BACK_DESIGN": design,
        "READ_BACK_NETLIST": str(files[f"{design}.v"]),
        "READ_BACK_SDC": str(sdc),
        "READ_BACK_REPORT": str(report),
    }
    for corner in ("slow", "fast"):
        environment[f"READ_BACK_LIBERTY_{corner.upper()}"] = " ".join(liberty[corner])
        environment[f"READ_BACK_SPEF_{corner.upper()}"] = str(files[f"{design}_{corner}.spef"])
    run_sta("read_back.tcl", environment, log, arguments.timeout)
    found = {"ports": {}, "slack": {}, "unannotated": []}
    for kind, groups in parse_report(report, TIMING_LINES):
        if kind == "design" and groups[0] != design:
            raise CannotRun(f"{report} times {groups[0]}, not {design}")
        elif kind == "port":
            found["ports"][groups[0]] = DIRECTIONS.get(groups[1], groups[1])
        elif kind == "slack":
            found["slack"][f"{groups[0]}_slack_{groups[1]}"] = float(groups[2].replace("INF", "inf"))
        elif kind == "unannotated":
            found["unannotated"].append(groups[0])
    if len(found["slack"]) != 4:
        raise CannotRun(f"{report} has {len(found['slack'])} of the 4 slacks")
    if found["unannotated"]:
        raise CannotRun(f"{len(found['unannotated'])} drivers with loads have no parasitics, "
                        f"such as {found['unannotated'][0]}")
    return found


LIBERTY_LINES = {"cell": re.compile(r"cell (\S+)"), "port": re.compile(r"port (\S+) (\w+)")}


def liberty_pins(arguments, design, corner, files, work):
    report = work / f"{design}_{corner}_liberty.txt"
    log = work / f"{design}_{corner}_liberty.log"
    report.unlink(missing_ok=True)
    run_sta("liberty_pins.tcl", {"READ_BACK_LIBERTY": str(files[f"{design}_{corner}.lib"]),
                                 "READ_BACK_DESIGN": design, "READ_BACK_REPORT": str(report)}, log, arguments.timeout)
    found = parse_report(report, LIBERTY_LINES)
    cells = [groups[0] for kind, groups in found if kind == "cell"]
    if cells != [design]:
        raise CannotRun(f"{files[design + '_' + corner + '.lib']} holds the cells {cells}, not {design} alone")
    return {groups[0]: DIRECTIONS.get(groups[1], groups[1]) for kind, groups in found if kind == "port"}


def read_metrics(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line {line!r}")
    return figures


def check_sdc(results, design, mode, path):
    text = path.read_text()
    problems = []
    commands = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if re.match(r"\s*(source|set|proc|if|foreach|namespace|package)\b", bare) or "$" in bare or "[expr" in bare:
            problems.append(f"line {number} reads {line.strip()[:60]!r}")
    budgets = [line for line in commands if re.match(r"set_(input|output)_delay\b", line)]
    unresolved = [line for line in budgets if not re.match(r"set_(input|output)_delay -?\d+(\.\d+)? ", line)]
    if not budgets:
        problems.append("no port budget")
    if unresolved:
        problems.append(f"{len(unresolved)} budgets are no number, such as {unresolved[0][:60]!r}")
    results.check(f"{design}/sdc/{mode}", not problems,
                  "; ".join(problems[:3]) or f"standalone, {len(budgets)} port budgets as numbers")


def main():
    parser = argparse.ArgumentParser(description="reads the handoff views back as chip integration does")
    parser.add_argument("--views", type=Path, required=True, help="folder of the views, one subfolder a level")
    parser.add_argument("--final", action="append", required=True, metavar="DESIGN=METRICS",
                        help="the flow's final report of a level, whose slack the functional mode must give")
    parser.add_argument("--constraints", required=True, metavar="PATTERN",
                        help="the project's own constraints of a mode, with {design} and {mode}, read from the root")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE,FILE",
                        help="the cells' and SRAMs' Liberty at the slow or fast corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--block", required=True, help="the hardened block, which the other levels hold as a macro")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.liberty = {entry.split("=", 1)[0]: entry.split("=", 1)[1].split(",") for entry in arguments.liberty}
    finals = dict(entry.split("=", 1) for entry in arguments.final)
    arguments.work.mkdir(parents=True, exist_ok=True)
    results = Results([], "handoff/")

    # every view there and not empty
    views = {}
    for design in arguments.levels:
        files = view_files(arguments.views, design, arguments.corners, arguments.modes)
        absent = [name for name, path in files.items() if not path.is_file() or path.stat().st_size == 0]
        results.check(f"{design}/files", not absent,
                      f"missing or empty: {', '.join(absent)}" if absent else f"{len(files)} views in {arguments.views / design}")
        if not absent:
            views[design] = files

    # sessions of the timer, side by side
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for design, files in views.items():
            for mode in arguments.modes:
                jobs[(design, "timing", mode)] = pool.submit(time_mode, arguments, design, mode, files, arguments.work,
                                                             files[f"{design}_{mode}.sdc"], "written")
                jobs[(design, "own", mode)] = pool.submit(time_mode, arguments, design, mode, files, arguments.work,
                                                          arguments.constraints.format(design=design, mode=mode), "own")
            for corner in arguments.corners:
                jobs[(design, "liberty", corner)] = pool.submit(liberty_pins, arguments, design, corner, files, arguments.work)

        # abstract against layout, meanwhile
        abstracts = {}
        gds_of = {}
        for design, files in views.items():
            try:
                abstracts[design] = read_lef(files[f"{design}.lef"], design)
                gds_of[design] = read_gds(files[f"{design}.gds"], design, read_layer_map(arguments.layer_map))
                check_lef(results, design, abstracts[design], gds_of[design])
            except Exception as error:
                results.cannot_run(f"{design}/lef", error)
            for mode in arguments.modes:
                check_sdc(results, design, mode, files[f"{design}_{mode}.sdc"])

        outcome = {}
        for key, future in jobs.items():
            try:
                outcome[key] = future.result()
            except Exception as error:
                outcome[key] = CannotRun(str(error))

    for design, files in views.items():
        # the netlist's ports, the abstract's signal pins and each timing model's pins
        timed = [outcome[(design, "timing", mode)] for mode in arguments.modes
                 if not isinstance(outcome[(design, "timing", mode)], Exception)]
        if timed and design in abstracts:
            ports = timed[0]["ports"]
            signals = {name: pin["direction"] for name, pin in abstracts[design][1].items() if pin["use"] not in ("POWER", "GROUND")}
            sides = {"abstract": signals}
            for corner in arguments.corners:
                pins = outcome[(design, "liberty", corner)]
                if isinstance(pins, Exception):
                    results.cannot_run(f"{design}/liberty/{corner}", pins)
                else:
                    sides[f"{corner} model"] = pins
            problems = []
            for side, pins in sides.items():
                if pins != ports:
                    differ = sorted(set(pins) ^ set(ports)) or sorted(name for name in pins if pins[name] != ports[name])
                    problems.append(f"the {side} differs from the netlist at {len(differ)} ports, such as {differ[0]}")
            results.check(f"{design}/ports", not problems,
                          "; ".join(problems) or f"{len(ports)} ports alike in netlist, abstract and {len(sides) - 1} models")
        elif design in abstracts:
            results.cannot_run(f"{design}/ports", "no mode could be timed")

        # block instances: as many in the netlist as in the layout, and drawn as the block's own views are
        block = arguments.block
        if design != block and design in gds_of:
            netlist = files[f"{design}.v"].read_text()
            listed = len(re.findall(rf"^\s*{block}\s+\S+\s*\(", netlist, re.M))
            drawn, box = gds_of[design][2].get(block, (0, None))
            problems = [] if listed == drawn and listed > 0 else [f"{block} {listed} times in the netlist, {drawn} in the GDS"]
            if block in gds_of and box:
                if any(abs(a - b) > 0.0005 for a, b in zip(box, gds_of[block][0])):
                    problems.append(f"the top's GDS draws {block} over {box}, its own GDS over {gds_of[block][0]}")
            elif block in arguments.levels:
                problems.append(f"no layout of {block} to compare")
            results.check(f"{design}/instances", not problems,
                          "; ".join(problems) or f"{block} {listed} times in the netlist and the GDS, drawn as its own GDS")

        # slack against the project's own constraints in the same timer (every mode) and the final report
        # (functional mode)
        try:
            final = read_metrics(finals[design])
        except (KeyError, OSError, CannotRun) as error:
            results.cannot_run(f"{design}/timing", f"no final report: {error}")
            continue
        for mode in arguments.modes:
            found = outcome[(design, "timing", mode)]
            own = outcome[(design, "own", mode)]
            if isinstance(found, Exception):
                results.cannot_run(f"{design}/timing/{mode}", found)
                continue
            if isinstance(own, Exception):
                results.cannot_run(f"{design}/timing/{mode}", f"the project's own constraints: {own}")
                continue
            references = [("the own constraints", own["slack"], 0.00005)]
            if mode == "func":
                # the final report gives three decimals
                references.append(("the final report", final, 0.0005))
            problems = []
            compared = []
            for key, kind, corner in (("setup_slack_slow", "setup", "slow"), ("hold_slack_fast", "hold", "fast")):
                for source, figures, rounding in references:
                    if key not in figures:
                        problems.append(f"{source} has no {key}")
                    elif not abs(found["slack"][key] - figures[key]) <= arguments.tolerance + rounding:
                        problems.append(f"{kind} at {corner} {found['slack'][key]:.4f} ns, {source} {figures[key]:.4f} ns")
                compared.append(f"{kind} at {corner} {found['slack'][key]:.4f} ns")
            results.check(f"{design}/timing/{mode}", not problems,
                          "; ".join(problems) or f"{', '.join(compared)}, as {' and '.join(source for source, *_ in references)}")

    return results.finish("handoff read-back")


if __name__ == "__main__":
    sys.exit(main())
