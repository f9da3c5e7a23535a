#!/usr/bin/env python3
import argparse
import json
import math
from pathlib import Path

from liberty_area import FLOP, cell_areas, macro_size, netlist_instances

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# scan flip-flop for each plain one, as the floorplan stage swaps them
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def measure(netlist, areas):
    cells = 0.0
    scan = 0.0
    flops = 0
    srams = 0
    for master, _ in netlist_instances(netlist):
        if master.startswith("RM_IHPSG13"):
            srams += 1
        if master not in areas:
            continue
        cells += areas[master]
        if FLOP.match(master):
            flops += 1
            if master in SCAN_TWIN:
                scan += areas[SCAN_TWIN[master]] - areas[master]
    return {"cell_area_um2": round(cells, 1), "scan_area_um2": round(scan, 1), "flops": flops, "srams": srams}


def tcl_value(value):
    if isinstance(value, dict):
        return " ".join(f"{key} {{{tcl_value(item)}}}" for key, item in value.items())
    if isinstance(value, list):
        return " ".join(tcl_value(item) for item in value)
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="partition core and top die from the synthesized areas")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--partition-growth", type=float, required=True,
                        help="routed cell area over the scan netlist's in the partition")
    parser.add_argument("--top-growth", type=float, required=True,
                        help="routed cell area over the scan netlist's in the top's own logic")
    parser.add_argument("--partition-utilization", type=float, required=True)
    parser.add_argument("--top-utilization", type=float, required=True)
    parser.add_argument("--core-height", type=float,
                        help="partition core height in um, fixed once the partition's RTL is frozen")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    areas = cell_areas(arguments.liberty)
    sram_width, sram_height = macro_size(arguments.sram_lef)
    sram_area = sram_width * sram_height

    # partition core from its routed area
    partition = measure(arguments.partition, areas)
    partition_srams = partition["srams"]
    partition_area = ((partition["cell_area_um2"] + partition["scan_area_um2"]) * arguments.partition_growth
                      + partition_srams * sram_area) / arguments.partition_utilization
    # one history SRAM a channel, the larger half in the north row, with room for logic between them and at
    # both ends of a row
    per_row = math.ceil(partition_srams / 2)
    least_width = per_row * sram_width + (per_row + 1) * 40.0
    partition_margin = {"x": 4.8, "y": ROW_HEIGHT}

    # top die at 1.6:1, its own placeable area from its routed area
    aspect = 1.6
    halo = 20.0
    east_strip = 80.0
    # on the site and row grid
    top_margin = {"x": 21 * SITE_WIDTH, "y": 3 * ROW_HEIGHT}
    if arguments.top and Path(arguments.top).is_file():
        top = measure(arguments.top, areas)
        ring_srams = 4
        top_area = ((top["cell_area_um2"] + top["scan_area_um2"]) * arguments.top_growth
                    + ring_srams * sram_area) / arguments.top_utilization

        # the partition's height sets the die's, and the width left of and right of the 2x2 partitions
        # holds the top's own logic, so the height is found at which both the aspect and the area hold
        def placeable(height):
            width = partition_area / height
            die_height = 2 * (height + 2 * partition_margin["y"]) + 2 * halo + 2 * top_margin["y"]
            die_width = aspect * die_height
            free_width = die_width - 2 * top_margin["x"] - 2 * (width + 2 * partition_margin["x"]) - 4 * halo
            return free_width * (die_height - 2 * top_margin["y"])

        low, high = partition_area / 4000.0, partition_area / least_width
        for _ in range(100):
            middle = (low + high) / 2
            if placeable(middle) < top_area:
                low = middle
            else:
                high = middle
        core_height = arguments.core_height or high
        top["own_area_target_um2"] = round(top_area, 1)
    else:
        top = None
        core_height = arguments.core_height or math.sqrt(partition_area / aspect * 1.1)
    core_width = max(partition_area / core_height, least_width)
    core_width = snap(core_width, SITE_WIDTH)
    core_height = snap(core_height, ROW_HEIGHT)
    partition_die = [round(core_width + 2 * partition_margin["x"], 3), round(core_height + 2 * partition_margin["y"], 3)]
    result = {
        "growth": {"partition": arguments.partition_growth, "top": arguments.top_growth},
        "partition": dict(partition, sram_area_um2=round(partition_srams * sram_area, 1),
                          utilization=arguments.partition_utilization, core=[core_width, core_height], margin=partition_margin,
                          die=partition_die),
    }

    if top:
        die_height = snap(2 * partition_die[1] + 2 * halo + 2 * top_margin["y"], ROW_HEIGHT)
        die_width = snap(aspect * die_height, SITE_WIDTH)
        block_width = die_width - 2 * top_margin["x"] - 2 * partition_die[0] - 4 * halo - east_strip
        # the ring SRAMs stand unturned in the west block, with room for logic beside them
        block_width = max(block_width, sram_width + 2 * halo + 100.0)
        die_width = snap(block_width + 2 * top_margin["x"] + 2 * partition_die[0] + 4 * halo + east_strip, SITE_WIDTH)
        west_width = snap(block_width, SITE_WIDTH)
        result["top"] = dict(top, srams=4, utilization=arguments.top_utilization, die=[die_width, die_height], margin=top_margin,
                             west_width=west_width, east_width=east_strip, halo=halo,
                             channel=2 * halo)
    output = Path(arguments.output)
    output.write_text(json.dumps(result, indent=2) + "\n")
    output.with_suffix(".tcl").write_text(f"# generated by scripts/size_floorplan.py\nset sizes {{{tcl_value(result)}}}\n")


if __name__ == "__main__":
    main()
