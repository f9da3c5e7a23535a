#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_out import CannotRun, read_def

# the solver feeds a net at nodes inside each pin shape, on its own grid where the shape holds grid nodes and along
# the shape's middle where it holds none, so a tap's current is the sum over the segments that leave its shapes
NODE_UM = 0.01
# the taps together carry the rail's whole current, the level's power over the supply, within this share
AGREE = 0.03


def taps_of(def_path, net):
    """[(edge, x_min, x_max, shapes)] of the net's pin ports, each a tap on the die's north or south edge with its
    rectangles in um."""
    die = read_def(def_path, set())["die"]
    text = Path(def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{def_path} has no PINS section")
    taps = []
    for statement in section[1].split(";"):
        if not re.search(rf"\+ NET {re.escape(net)}\b", statement):
            continue
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) N\b", port)
            boxes = re.findall(r"\+ LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
            if not place or not boxes:
                raise CannotRun(f"{def_path}: a port of {net} has no place facing north or no shape")
            x, y = float(place[1]), float(place[2])
            shapes = [tuple(value / units for value in (x + float(box[0]), y + float(box[1]), x + float(box[2]), y + float(box[3])))
                      for box in boxes]
            top = max(shape[3] for shape in shapes)
            taps.append(("north" if top > die[3] - 1.0 else "south", min(shape[0] for shape in shapes),
                         max(shape[2] for shape in shapes), shapes))
    if not taps:
        raise CannotRun(f"{def_path} has no pin port of {net}")
    return die, sorted(taps, key=lambda tap: (tap[1], tap[0]))


def inside(shapes, x, y):
    return any(left - NODE_UM <= x <= right + NODE_UM and bottom - NODE_UM <= y <= top + NODE_UM
               for left, bottom, right, top in shapes)


def tap_currents(current_file, taps, layer):
    """Amperes out of each tap: the segments of the top layer with one end in the tap's shapes and one outside."""
    totals = [0.0] * len(taps)
    path = Path(current_file)
    if not path.is_file():
        raise CannotRun(f"no {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1, amperes = float(x0), float(y0), float(x1), float(y1), float(amperes)
            except ValueError:
                raise CannotRun(f"{path}:{number}: unparsed line {','.join(row)!r}")
            if layer0 != layer or layer1 != layer:
                continue
            for index, (_, _, _, shapes) in enumerate(taps):
                if inside(shapes, x0, y0) != inside(shapes, x1, y1):
                    totals[index] += abs(amperes)
    return totals


def level_power(path):
    """mW of the level with its partitions, from a sign-off report or the stand-in's figures."""
    try:
        figures = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"{path} can't be read: {error}")
    if "figures" in figures and isinstance(figures["figures"].get("power_mw"), (int, float)):
        return float(figures["figures"]["power_mw"])
    if isinstance(figures.get("power_mw"), dict) and isinstance(figures["power_mw"].get("total_with_given"), (int, float)):
        return float(figures["power_mw"]["total_with_given"])
    raise CannotRun(f"{path} gives no power")


def main():
    parser = argparse.ArgumentParser(description="the current that each supply tap of a level carries, from the grid analysis")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--current", nargs=2, action="append", metavar=("NET", "FILE"), required=True,
                        help="a net and the solver's current file of it")
    parser.add_argument("--power-from", required=True,
                        help="the sign-off's report.json of the run, or the stand-in's figures, for the level's power")
    parser.add_argument("--supply-v", type=float, default=1.2)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--label", required=True)
    parser.add_argument("--json")
    arguments = parser.parse_args()
    try:
        power_mw = level_power(arguments.power_from)
    except CannotRun as error:
        print(f"FAIL taps/{arguments.label}: can't run: {error}")
        return 1
    figures = {"label": arguments.label, "power_mw": power_mw, "rails": {}}
    failed = False
    expected = power_mw / arguments.supply_v
    for net, current_file in arguments.current:
        try:
            _, taps = taps_of(arguments.def_path, net)
            totals = tap_currents(current_file, taps, arguments.layer)
        except CannotRun as error:
            print(f"FAIL taps/{arguments.label}/{net}: can't run: {error}")
            failed = True
            continue
        milliamperes = [1e3 * amperes for amperes in totals]
        whole = sum(milliamperes)
        agree = abs(whole - expected) <= AGREE * expected
        print(f"{'PASS' if agree else 'FAIL'} taps/{arguments.label}/{net}: {whole:.1f} mA over {len(taps)} taps, "
              f"{expected:.1f} mA from {power_mw:.2f} mW at {arguments.supply_v:g} V")
        for (edge, x_min, x_max, _), value in zip(taps, milliamperes):
            print(f"  {edge:5} x {x_min:8.2f} to {x_max:8.2f} um  {value:6.1f} mA")
        figures["rails"][net] = [{"edge": edge, "x_min_um": x_min, "x_max_um": x_max, "ma": value}
                                 for (edge, x_min, x_max, _), value in zip(taps, milliamperes)]
        failed = failed or not agree
    if arguments.json and not failed:
        Path(arguments.json).write_text(json.dumps(figures, indent=1) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
