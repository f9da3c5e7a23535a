#!/usr/bin/env python3
"""Count the cells that each layout stage adds, by kind, from the stages' DEF files."""
import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = COMPONENT.match(line)
            if match:
                cells[match.group(1)] = match.group(2)
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return cells


# the kind of an added cell, from the name that the step gave it and its master
def kind(name, master):
    if "fill" in master or "decap" in master:
        return "fill and decap"
    if "antenna" in master:
        return "antenna diodes"
    if "tap" in master:
        return "taps"
    for prefix, label in (("clkbuf", "clock tree"), ("clkload", "clock tree"), ("cts", "clock tree"),
                          ("hold", "hold repair"), ("rebuffer", "setup repair (rebuffer)"),
                          ("split", "setup repair (split)"), ("gate_clone", "setup repair (clone)"),
                          ("input", "port buffers"), ("output", "port buffers"),
                          ("wire", "slew and length repair"), ("max_length", "slew and length repair"),
                          ("load_slew", "slew and length repair"), ("fanout", "fanout repair"),
                          ("place", "placement repair"), ("ant", "antenna diodes")):
        if name.startswith(prefix) or f"/{prefix}" in name:
            return label
    return "other: " + re.sub(r"[0-9_]+$", "", name.split("/")[-1])[:24]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core-area", type=float, required=True, help="placeable area in um2")
    parser.add_argument("stages", nargs="+", help="NAME=DEF, in flow order")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    previous = None
    for stage in args.stages:
        name, path = stage.split("=", 1)
        cells = read_components(path)
        area = sum(sizes[master] for master in cells.values() if "fill" not in master and "decap" not in master)
        print(f"{name}: {len(cells)} cells, {area:.0f} um2 without fill, {100 * area / args.core_area:.1f}%")
        if previous is not None:
            added = defaultdict(lambda: [0, 0.0])
            masters = defaultdict(Counter)
            for cell, master in cells.items():
                if previous.get(cell) == master:
                    continue
                label = kind(cell, master) if cell not in previous else "resized"
                area_change = sizes[master] - (sizes[previous[cell]] if cell in previous else 0.0)
                added[label][0] += 1
                added[label][1] += area_change
                masters[label][master] += 1
            removed = [cell for cell in previous if cell not in cells]
            removed_area = sum(sizes[previous[cell]] for cell in removed)
            for label, (count, change) in sorted(added.items(), key=lambda item: -abs(item[1][1])):
                top = ", ".join(f"{master} {count}" for master, count in masters[label].most_common(3))
                print(f"  {label:32s} {count:6d} cells {change:10.0f} um2 {100 * change / args.core_area:5.2f} pts  ({top})")
            print(f"  {'removed':32s} {len(removed):6d} cells {-removed_area:10.0f} um2")
        previous = cells


if __name__ == "__main__":
    main()
