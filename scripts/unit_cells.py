#!/usr/bin/env python3
import argparse
import collections
import re
from pathlib import Path

from liberty_area import FLOP, LATCH, cell_areas

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_\[\]]+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "A_DOUT"}


def read_netlist(netlist):
    instances = []
    current = None
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            current = (match.group(1), match.group(2).lstrip("\\"), {})
            instances.append(current)
            continue
        if current is None:
            continue
        match = CONNECTION.match(line)
        if match:
            current[2][match.group(1)] = match.group(2)
        if line.strip().startswith(");"):
            current = None
    return instances


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return "(own registers)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("A_DOUT")


# logic cells carry no unit in their names, so each goes with the unit of the first register or macro
# that it feeds, found by walking back from their inputs
def main():
    parser = argparse.ArgumentParser(description="cells, flip-flops and area of a flat netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    arguments = parser.parse_args()

    areas = {}
    for liberty in arguments.liberty:
        areas.update(cell_areas(liberty))
    instances = read_netlist(arguments.netlist)
    driver = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if is_output(pin):
                driver[net] = index

    unit = {}
    pending = []
    for index, (master, name, pins) in enumerate(instances):
        if FLOP.match(master) or LATCH.match(master) or master not in areas:
            unit[index] = unit_of(name, arguments.depth)
            pending.append(index)
    while pending:
        index = pending.pop()
        for pin, net in instances[index][2].items():
            if is_output(pin) or net not in driver:
                continue
            source = driver[net]
            if source not in unit:
                unit[source] = unit[index]
                pending.append(source)

    cells = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    for index, (master, name, pins) in enumerate(instances):
        owner = unit.get(index, "(ports only)")
        if master not in areas:
            macros[master] += 1
            continue
        cells[owner] += 1
        area[owner] += areas[master]
        if FLOP.match(master):
            flops[owner] += 1

    print(f"{'unit':44s} {'cells':>8s} {'flops':>7s} {'area_um2':>11s}")
    for owner in sorted(cells, key=lambda key: -area[key]):
        print(f"{owner:44s} {cells[owner]:8d} {flops[owner]:7d} {area[owner]:11.1f}")
    print(f"{'total':44s} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):11.1f}")
    for master, count in sorted(macros.items()):
        print(f"macro {master} {count}")


if __name__ == "__main__":
    main()
