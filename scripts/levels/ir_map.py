#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tempfile
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_out import (CannotRun, box, drop_item, file_stem, read_def, read_lef_sizes, read_report, read_voltages,
                         supply_volts)

GENERATOR = "scripts/levels/ir_map.py"
# colours from no drop to the worst, and for places with no supply pin
RAMP = [(48, 18, 59), (70, 107, 227), (41, 187, 236), (49, 242, 153), (163, 252, 60), (237, 208, 58), (251, 128, 34),
        (210, 49, 5), (122, 4, 3)]
EMPTY = (236, 236, 236)
OUTLINE = (0, 0, 0)
MAP_PIXELS = 600
BANDS = 20
SCALE = 3
BAR_WIDTH = 18


def colour(share):
    # even bands, so that the map and its bar use the same few colours
    band = min(int(min(max(share, 0.0), 1.0) * BANDS), BANDS - 1)
    position = (band + 0.5) / BANDS * (len(RAMP) - 1)
    low = int(position)
    high = min(low + 1, len(RAMP) - 1)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[high]))


def drops_of(rows, supply, use):
    """(x, y, drop in V) of each pin on the net; a ground's drop is its rise above 0 V."""
    if use == "POWER":
        return [(x, y, supply - volts) for _, _, _, x, y, volts in rows]
    return [(x, y, volts) for _, _, _, x, y, volts in rows]


def agree(rows, supply, use, worst):
    """The worst drop that the report names is the one in the voltage file, at its instance."""
    _, volts, instance, _, _, _ = worst
    there = [drop for (name, *_), (_, _, drop) in zip(rows, drops_of(rows, supply, use)) if name == instance.replace("\\", "")]
    if not there:
        raise CannotRun(f"the report's worst instance {instance} is not in the voltage file")
    if abs(max(there) - volts) > max(0.006 * volts, 2e-6):
        raise CannotRun(f"the voltage file gives {max(there) * 1e3:.4g} mV at {instance}, the report {volts * 1e3:.4g} mV")


def raster(points, die, columns, rows):
    """The largest drop in each bin, with one pass that fills a bin from its neighbours' largest."""
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(max(int((x - die[0]) / width), 0), columns - 1)
        row = min(max(int((die[3] - y) / height), 0), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    filled = [line[:] for line in grid]
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] is None:
                near = [grid[r][c] for r in range(max(row - 1, 0), min(row + 2, rows))
                        for c in range(max(column - 1, 0), min(column + 2, columns)) if grid[r][c] is not None]
                filled[row][column] = max(near) if near else None
    return filled


def draw(path, grid, worst, outlines, scale):
    """A PPM of the map, the colour bar to its right, and the macros' outlines."""
    rows = len(grid)
    columns = len(grid[0])
    width = columns * scale
    height = rows * scale
    canvas_width = width + 24 + BAR_WIDTH
    pixels = [[(255, 255, 255)] * canvas_width for _ in range(height)]
    for row in range(height):
        for column in range(width):
            value = grid[row // scale][column // scale]
            pixels[row][column] = EMPTY if value is None else colour(value / worst if worst > 0 else 0.0)
        shade = colour(1.0 - row / max(height - 1, 1))
        for column in range(width + 24, canvas_width):
            pixels[row][column] = shade
    for left, top, right, bottom in outlines:
        left, right = max(0, min(left, width - 1)), max(0, min(right, width - 1))
        top, bottom = max(0, min(top, height - 1)), max(0, min(bottom, height - 1))
        for column in range(left, right + 1):
            pixels[top][column] = OUTLINE
            pixels[bottom][column] = OUTLINE
        for row in range(top, bottom + 1):
            pixels[row][left] = OUTLINE
            pixels[row][right] = OUTLINE
    with open(path, "wb") as stream:
        stream.write(f"P6 {canvas_width} {height} 255\n".encode())
        stream.write(bytes(value for line in pixels for pixel in line for value in pixel))
    return width, height


LOAD_NAMES = {"virus": "virus load", "shift": "scan shift load", "mbist": "memory test load"}


def signoff_run(out, report, net, load):
    """What a map of a sign-off run shows besides the voltages."""
    worst = drop_item(report, net)
    inputs = ", ".join(f"{name} (sha256 {digest[:12]})" for name, digest in report.get("inputs", {}).items() if name.endswith(".def"))
    # the sign-off says where its power rests on an abstract, and the picture says so too
    estimates = [note for check in ("power", "ir") for note in report["checks"].get(check, {}).get("notes", [])
                 if "estimate" in note]
    return {"worst": worst, "voltages": Path(out) / "ir" / f"{file_stem(net)}.voltage.csv", "load": LOAD_NAMES[load],
            "limit": f", limit {worst[5]:g}% at this level", "source": f"from the sign-off run on {inputs or report['name']}",
            "notes": estimates, "folder": Path(out) / "ir"}


def read_stand_in(path):
    """The figures of scripts/levels/load_ir.py, the power grid analysis at a simulated load."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no {path}")
    try:
        figures = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    for key in ("level", "load", "layout", "supply_v", "drops"):
        if key not in figures:
            raise CannotRun(f"{path} has no {key}")
    return figures


def stand_in_run(path, figures, net):
    drop = figures["drops"].get(net)
    if drop is None:
        raise CannotRun(f"{path} has no drop of {net}")
    worst = (drop["drop_pct"], drop["drop_mv"] / 1000, drop["instance"], drop["x_um"], drop["y_um"], None)
    return {"worst": worst, "voltages": Path(drop["voltage_file"]), "load": figures["load"], "limit": "",
            "source": f"from the project's own grid analysis in {Path(path).parent}", "notes": [],
            "folder": Path(drop["voltage_file"]).parent}


def make_map(run, level, net, use, sizes, layout, images, named, supply, load):
    worst = run["worst"]
    rows = read_voltages(run["voltages"])
    agree(rows, supply, use, worst)
    points = drops_of(rows, supply, use)
    largest = max(drop for _, _, drop in points)

    # bins of a few rows, each drawn as a square of SCALE pixels
    die = layout["die"]
    long_side = max(die[2] - die[0], die[3] - die[1])
    bin_size = long_side / (MAP_PIXELS // SCALE)
    columns = max(1, round((die[2] - die[0]) / bin_size))
    lines = max(1, round((die[3] - die[1]) / bin_size))
    grid = raster(points, die, columns, lines)
    scale = SCALE
    pixel_x = columns * scale / (die[2] - die[0])
    pixel_y = lines * scale / (die[3] - die[1])
    outlines = []
    labels = []
    for component in layout["components"]:
        left, bottom, right, top = box(component, sizes)
        outline = (round((left - die[0]) * pixel_x), round((die[3] - top) * pixel_y),
                   round((right - die[0]) * pixel_x), round((die[3] - bottom) * pixel_y))
        outlines.append(outline)
        if component[1] in named:
            labels.append((outline, component[0]))

    share = 100 * worst[1] / supply
    title = f"{level} {net}: static drop at {run['load']}"
    caption = (f"worst {worst[1] * 1e3:.3g} mV ({share:.3g}% of {supply:.2f} V) at ({worst[3]:g}, {worst[4]:g}) um"
               f"{run['limit']}")
    source = f"{run['source']}, drawn by {GENERATOR}"
    estimates = run["notes"]
    # the virus load's maps keep their names, and another load's carry its name
    suffix = "" if load == "virus" else f"_{load}"
    target = Path(images) / f"{level}_ir_{file_stem(net)}{suffix}.png"
    target.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory() as folder:
        picture = Path(folder) / "map.ppm"
        width, height = draw(picture, grid, largest, outlines, scale)
        lines = [caption, source]
        if estimates:
            lines += textwrap.wrap(f"an estimate, as the sign-off notes: {estimates[0]}", 100)
        command = ["convert", "-size", f"{width + 24 + BAR_WIDTH + 110}x{height + 44 + 20 * len(lines)}", "xc:white",
                   str(picture), "-geometry", "+10+34", "-composite",
                   "-font", "DejaVu-Sans", "-pointsize", "15", "-fill", "black", "-annotate", "+10+22", title,
                   "-pointsize", "12",
                   "-annotate", f"+{width + 10 + 24 + BAR_WIDTH + 6}+{34 + 10}", f"{largest * 1e3:.3g} mV",
                   "-annotate", f"+{width + 10 + 24 + BAR_WIDTH + 6}+{34 + height}", "0 mV"]
        for number, line in enumerate(lines, 1):
            command += ["-annotate", f"+10+{34 + height + 20 * number}", line]
        for (left, top, right, bottom), name in labels:
            command += ["-annotate", f"+{10 + left + 6}+{34 + top + 16}", name]
        command += ["-set", "comment", f"generated by {GENERATOR} from {run['folder']}",
                    "-define", "png:exclude-chunks=date,time", f"PNG8:{target}"]
        done = subprocess.run(command, capture_output=True, text=True)
        if done.returncode or not target.is_file():
            raise CannotRun(f"convert failed: {done.stderr.strip()[:300]}")
    print(f"PASS ir_map/{level}/{net}: {target}, worst {worst[1] * 1e3:.3g} mV, {len(rows)} pins")
    return target


def main():
    parser = argparse.ArgumentParser(description="per-rail maps of the static drop from a sign-off run's voltage files")
    parser.add_argument("--out", help="the level's sign-off folder")
    parser.add_argument("--stand-in", help="the figures of scripts/levels/load_ir.py, in place of a sign-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for the supply voltage")
    parser.add_argument("--images", default="doc/images")
    parser.add_argument("--named", nargs="*", default=[], help="macros whose instances are labelled with their names")
    parser.add_argument("--load", choices=sorted(LOAD_NAMES), default="virus", help="the load that the run measured")
    arguments = parser.parse_args()
    if bool(arguments.out) == bool(arguments.stand_in):
        parser.error("give either --out or --stand-in")
    failed = 0
    try:
        if arguments.out:
            report = read_report(arguments.out)
            name = report["name"]
            layout_file = Path(arguments.out) / "layout" / "final.def"
        else:
            figures = read_stand_in(arguments.stand_in)
            name = figures["level"]
            layout_file = Path(figures["layout"])
        if name != arguments.level:
            raise CannotRun(f"{arguments.out or arguments.stand_in} holds a run of {name}, not {arguments.level}")
        sizes = read_lef_sizes(arguments.lef)
        blocks = {name for name, (_, _, kind) in sizes.items() if kind == "BLOCK"}
        layout = read_def(layout_file, blocks)
        if not layout["supplies"]:
            raise CannotRun("the final DEF has no supply net")
        if arguments.out:
            supply = supply_volts(report, arguments.liberty)
        else:
            supply = supply_volts({"name": name, "figures": {}}, arguments.liberty)
            if abs(supply - figures["supply_v"]) > 1e-6:
                raise CannotRun(f"the analysis ran at {figures['supply_v']:g} V, the Liberty file states {supply:g} V")
    except CannotRun as error:
        print(f"FAIL ir_map/{arguments.level}: can't run: {error}")
        return 1
    for net, use in sorted(layout["supplies"].items()):
        try:
            if arguments.out:
                run = signoff_run(arguments.out, report, net, arguments.load)
            else:
                run = stand_in_run(arguments.stand_in, figures, net)
            make_map(run, arguments.level, net, use, sizes, layout, arguments.images, arguments.named, supply,
                     arguments.load)
        except CannotRun as error:
            failed += 1
            print(f"FAIL ir_map/{arguments.level}/{net}: can't run: {error}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
