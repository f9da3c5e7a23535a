#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PARTITION = "sqm_partition"
TOP = "sqm_top"
TRUNKS = []
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# DEF orientations of R0 and MX, and the edge on which an SRAM's pins then lie
PIN_EDGE = {"N": "south", "FS": "north", "S": "north", "FN": "south"}
# a supply tap spans its trunk, at most five 24 um straps 6 um apart beside an 8 um half gap at its place
TAP_REACH = 160.0
ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failures:
    def __init__(self):
        self.failed = []
        self.passed = []

    def check(self, name, good, detail):
        (self.passed if good else self.failed).append(name)
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words:
                settings[words[0]] = words[1:]
    return settings


def read_lef(paths):
    """Sizes of macros and cells, and each pin's direction."""
    sizes = {}
    directions = defaultdict(dict)
    classes = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, directions, classes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        x, y, count, step = float(match.group(1)), float(match.group(2)), int(match.group(3)), float(match.group(4))
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        if place:
            components[words[1]] = (words[2], float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
        else:
            components[words[1]] = (words[2], None, None, None)
    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        name = words[1]
        net = re.search(r"\+ NET (\S+)", item)
        shapes = []
        ports = []
        # each port has its own shapes and placement
        for port in re.split(r"\+ PORT", item)[1:] if "+ PORT" in item else [item]:
            layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", port)
            if not place:
                continue
            origin = (float(place.group(1)), float(place.group(2)))
            ports.append([])
            for layer, x1, y1, x2, y2 in layers:
                ports[-1].append((layer, (origin[0] + float(x1)) / units, (origin[1] + float(y1)) / units,
                                  (origin[0] + float(x2)) / units, (origin[1] + float(y2)) / units))
            shapes += ports[-1]
        pin = pins.setdefault(name, {"net": net.group(1) if net else name, "shapes": [], "ports": []})
        pin["shapes"].extend(shapes)
        pin["ports"].extend(ports)
    nets = {}
    for item in statements(text, "NETS"):
        words = item.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return dx, dy


def core_box(rows):
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + 3.78)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_center(pin):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    return layer, (x1 + x2) / 2, (y1 + y2) / 2


def check_utilization(layout, sizes, classes, settings, results, placeable, label):
    std = 0.0
    macros = 0.0
    for name, component in layout["components"].items():
        master = component[0]
        width, height = sizes[master]
        if master == PARTITION:
            continue
        if classes.get(master) == "BLOCK":
            macros += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            std += width * height
    # the target holds on the routed layout, at most the target and at least 3 points below it; the clock
    # tree and repairs after placement add 3 to 5 points (4.7 at the derivative's top), so the placed layout may
    # lie up to 7 points below
    target = float(settings["utilization"][0])
    value = (std + macros) / placeable
    results.check("utilization", target - 0.07 <= value <= target,
                  f"{value:.3f} of the {label} ({std:.0f} um2 of cells, {macros:.0f} um2 of SRAMs, "
                  f"{placeable:.0f} um2), at most {target:.2f} and at least {target - 0.07:.2f} when placed")


def check_keepouts(layout, sizes, classes, halo_x, halo_y, results):
    macros = [(name, box_of(component, sizes)) for name, component in layout["components"].items()
              if component[0] == SRAM]
    worst = None
    for name, component in layout["components"].items():
        if classes.get(component[0]) == "BLOCK" or component[1] is None:
            continue
        cell = box_of(component, sizes)
        for macro, box in macros:
            dx, dy = gap(cell, box)
            if dx < halo_x - 1e-6 and dy < halo_y - 1e-6:
                worst = worst or (name, macro, dx, dy)
    results.check("sram_keepout", worst is None,
                  f"no cell within {halo_x} um beside or {halo_y} um before the pin edge of {len(macros)} SRAMs"
                  if worst is None else f"{worst[0]} stands {worst[2]:.2f} x {worst[3]:.2f} um from {worst[1]}")


def check_pin_sides(layout, settings, results, edges):
    die = layout["die"]
    wrong = []
    counted = 0
    for name, pin in layout["pins"].items():
        if not pin["shapes"] or pin["net"] in ("VDD", "VSS"):
            continue
        layer, x, y = pin_center(pin)
        for edge in ("west", "east", "north", "south"):
            if edge in settings and matches(name, settings[edge]):
                counted += 1
                low, high = edges.get(edge, (None, None))
                along = y if edge in ("west", "east") else x
                on_edge = {"west": x < 1.0, "east": x > die[2] - 1.0, "south": y < 1.0, "north": y > die[3] - 1.0}[edge]
                inside = low is None or low <= along <= high
                if not on_edge or not inside or layer not in settings.get("pin_layers", settings.get("pin_layer", [])):
                    wrong.append(f"{name} at ({x:.1f}, {y:.1f}) on {layer}")
                break
        else:
            wrong.append(f"{name} on no edge of the plan")
    results.check("pin_sides", not wrong and counted > 0,
                  f"{counted} signal pins on their edges" if not wrong else f"{len(wrong)} misplaced, such as {wrong[0]}")


def check_routing_layers(settings, design, results):
    limits = tomllib.loads(Path(f"signoff/{design}.limits.toml").read_text())
    wanted = limits["routing"]["top_layer"]
    used = settings["top_routing_layer"][0]
    results.check("routing_layers", used == wanted, f"signals up to {used}, the specification's top layer {wanted}")


def trace_chains(layout):
    """Each chain as (start, [flops], end), through any buffers that repair put on its nets."""
    components = layout["components"]
    pins_of = defaultdict(dict)
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net

    def reach(net):
        # scan data pins and chain ends on a net and behind the buffers and inverter pairs of repair
        found = []
        ends = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in layout["nets"].get(current, []):
                master = components.get(instance, ("",))[0]
                if instance == "PIN" and pin.startswith("scan_out"):
                    ends.append((pin, inverted))
                elif master == PARTITION and pin.startswith("scan_in"):
                    ends.append((f"{instance}/{pin}", inverted))
                elif pin == "SCD":
                    found.append((instance, inverted))
                elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                    queue.append((pins_of[instance].get("X"), inverted))
                elif master.startswith("sg13g2_inv") and pin == "A":
                    queue.append((pins_of[instance].get("Y"), not inverted))
        return found, ends

    # a top-level chain may pass through partitions, so a segment also starts at a partition's scan output
    chains = []
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN" and pin.startswith("scan_in"):
                start = pin
            elif components.get(instance, ("",))[0] == PARTITION and pin.startswith("scan_out"):
                start = f"{instance}/{pin}"
            else:
                continue
            flops = []
            taken = set()
            current = net
            end = None
            while current:
                following, ends = reach(current)
                following = [(flop, inverted) for flop, inverted in following if flop not in taken]
                if not following:
                    end = ends[0][0] if ends and not ends[0][1] else None
                    break
                flop, inverted = following[0]
                if inverted:
                    break
                flops.append(flop)
                taken.add(flop)
                current = pins_of[flop].get("Q")
            chains.append((start, flops, end))
    return chains


def clock_sinks(layout, directions, port):
    """Flip-flops that a clock port reaches through buffers, inverters and clock gates."""
    components = layout["components"]
    pins_of = defaultdict(dict)
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    found = set()
    queue = [layout["pins"][port]["net"]] if port in layout["pins"] else []
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout["nets"].get(net, []):
            master = components.get(instance, ("",))[0]
            pins = directions.get(master, {})
            if instance == "PIN" or pins.get(pin) != "INPUT":
                continue
            if pin == "CLK" and "GCLK" not in pins:
                found.add(instance)
                continue
            queue.extend(pins_of[instance][out] for out, way in pins.items()
                         if way == "OUTPUT" and out in pins_of[instance])
    return found


def check_scan_enable(layout, results):
    components = layout["components"]
    fanouts = [sum(1 for instance, pin in connections
                   if pin == "SCE" and SCAN_FLOP.match(components.get(instance, ("",))[0]))
               for connections in layout["nets"].values()]
    fanouts = [count for count in fanouts if count]
    results.check("scan_enable_tree", bool(fanouts) and max(fanouts) <= 8,
                  f"scan enable reaches {sum(fanouts)} scan flip-flops over {len(fanouts)} nets, "
                  f"at most {max(fanouts) if fanouts else 0} on one")


def check_chains(layout, settings, results, directions=None):
    chains = trace_chains(layout)
    limit = int(settings["chain_limit"][0])
    wanted = int(settings["chains"][0])
    scan_flops = sum(1 for component in layout["components"].values() if SCAN_FLOP.match(component[0]))
    chained = sum(len(flops) for _, flops, _ in chains)
    open_ends = [start for start, flops, end in chains if end is None]
    too_long = [(start, len(flops)) for start, flops, _ in chains if len(flops) > limit]
    first_stage = [start for start, flops, _ in chains if flops and re.search(r"\.meta\\?\[", flops[-1])]
    from_pins = [start for start, _, _ in chains if "/" not in start]
    results.check("scan_chains", len(from_pins) == wanted and not open_ends and chained == scan_flops,
                  f"{len(from_pins)} chains of {wanted} ({len(chains)} segments), {chained} of {scan_flops} "
                  f"scan flip-flops, {len(open_ends)} segments without an end")
    lengths = sorted(len(flops) for _, flops, _ in chains if flops)
    results.check("chain_length", not too_long and bool(lengths),
                  f"longest {lengths[-1] if lengths else 0}, shortest {lengths[0] if lengths else 0}, limit {limit}")
    results.check("chain_ends", not first_stage,
                  "no chain ends on a synchronizer's first stage" if not first_stage
                  else f"chains {', '.join(first_stage)} end on a first stage")
    check_scan_enable(layout, results)
    if "bus_chain" in settings:
        chain_port, clock = settings["bus_chain"]
        bus = clock_sinks(layout, directions, clock)
        members = next((flops for start, flops, _ in chains if start == chain_port), [])
        others = [flop for start, flops, _ in chains if start != chain_port for flop in flops if flop in bus]
        results.check("bus_chain", bool(members) and all(flop in bus for flop in members) and not others,
                      f"{chain_port} holds {len(members)} flip-flops, all on {clock}, and no other chain holds one"
                      if members and not others else f"{chain_port}: {len(members)} flip-flops, "
                      f"{sum(1 for flop in members if flop not in bus)} not on {clock}, {len(others)} elsewhere")


def check_partition(layout, sizes, directions, classes, settings, results):
    die = layout["die"]
    core = core_box(layout["rows"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    check_utilization(layout, sizes, classes, settings, results, core_area, "core")
    halo_x, halo_y = (float(value) for value in settings["halo"])
    check_keepouts(layout, sizes, classes, halo_x, halo_y, results)

    srams = [(name, component) for name, component in layout["components"].items() if component[0] == SRAM]
    middle = (die[1] + die[3]) / 2
    wrong = []
    for name, component in srams:
        box = box_of(component, sizes)
        row = "north" if (box[1] + box[3]) / 2 > middle else "south"
        wanted = settings[f"sram_{row}"][0]
        if ORIENTATION.get(component[3]) != wanted:
            wrong.append(f"{name} in the {row} row is {ORIENTATION.get(component[3])}")
    north = sum(1 for _, component in srams if (box_of(component, sizes)[1] + box_of(component, sizes)[3]) / 2 > middle)
    count = int(settings["srams"][0])
    results.check("sram_orientation", not wrong and len(srams) == count and north == (count + 1) // 2,
                  f"{len(srams)} SRAMs, {north} in the north row, pins facing the channels" if not wrong
                  else "; ".join(wrong))

    # pins between the two rows, each twin at the height of its upstream port
    south_top = max(box_of(component, sizes)[3] for _, component in srams if box_of(component, sizes)[3] < middle)
    north_bottom = min(box_of(component, sizes)[1] for _, component in srams if box_of(component, sizes)[1] > middle)
    check_pin_sides(layout, settings, results, {"west": (south_top, north_bottom), "east": (south_top, north_bottom)})
    unpaired = []
    for name, pin in layout["pins"].items():
        twin = name.replace("_in_", "@").replace("_out_", "_in_").replace("@", "_out_")
        if twin == name or twin not in layout["pins"] or not matches(name, settings["west"]):
            continue
        if abs(pin_center(pin)[2] - pin_center(layout["pins"][twin])[2]) > 0.01:
            unpaired.append(name)
    results.check("pin_twins", not unpaired, "each west port faces its east twin" if not unpaired
                  else f"{len(unpaired)} apart, such as {unpaired[0]}")

    supply = {pin["shapes"][0][0] for pin in layout["pins"].values() if pin["net"] in ("VDD", "VSS") and pin["shapes"]}
    wanted = settings.get("supply_layer", ["TopMetal1"])[0]
    results.check("supply_pins", supply == {wanted}, f"supply pins on {', '.join(sorted(supply)) or 'nothing'}")
    check_routing_layers(settings, PARTITION, results)
    check_chains(layout, settings, results)


def check_top(layout, sizes, directions, classes, settings, results):
    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    wanted_aspect = float(settings["aspect"][0])
    results.check("outline", abs(aspect - wanted_aspect) <= 0.1, f"{die[2]:.0f} x {die[3]:.0f} um, {aspect:.2f}:1")

    core = core_box(layout["rows"])
    halo = float(settings["partition_halo"][0])
    partitions = {name: box_of(component, sizes) for name, component in layout["components"].items()
                  if component[0] == PARTITION}
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    covered = 0.0
    for box in partitions.values():
        x1, y1 = max(core[0], box[0] - halo), max(core[1], box[1] - halo)
        x2, y2 = min(core[2], box[2] + halo), min(core[3], box[3] + halo)
        covered += max(0.0, x2 - x1) * max(0.0, y2 - y1)
    # halos of neighbouring partitions meet in the channels and are counted twice there
    channel_limit = float(settings["channel_limit"][0])
    names = sorted(partitions)
    overlap = 0.0
    channels = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = partitions[first], partitions[second]
            dx, dy = gap(a, b)
            if dy == 0.0 and dx > 0.0:
                channels.append(dx)
                common = min(a[3], b[3]) - max(a[1], b[1])
                overlap += max(0.0, 2 * halo - dx) * common
            elif dx == 0.0 and dy > 0.0:
                channels.append(dy)
                common = min(a[2], b[2]) - max(a[0], b[0])
                overlap += max(0.0, 2 * halo - dy) * common
    placeable = core_area - covered + overlap
    check_utilization(layout, sizes, classes, settings, results, placeable, "top's placeable area")
    results.check("partitions", len(partitions) == 4 and
                  all(ORIENTATION.get(layout["components"][name][3]) == settings["partition_orientation"][0]
                      for name in partitions), f"{len(partitions)} partitions, all {settings['partition_orientation'][0]}")
    results.check("channels", len(channels) == 4 and max(channels) <= channel_limit + 1e-6,
                  f"channels of {', '.join(f'{value:.1f}' for value in sorted(channels))} um, at most {channel_limit}")

    halo_x, halo_y = (float(value) for value in settings["sram_halo"])
    check_keepouts(layout, sizes, classes, halo_x, halo_y, results)
    srams = {name: (component, box_of(component, sizes)) for name, component in layout["components"].items()
             if component[0] == SRAM}
    facing = []
    for name, (component, box) in srams.items():
        edge = PIN_EDGE.get(component[3])
        partners = [other for other, (_, other_box) in srams.items() if other != name and
                    PIN_EDGE.get(srams[other][0][3]) == {"north": "south", "south": "north"}.get(edge) and
                    ((edge == "north" and other_box[1] > box[3]) or (edge == "south" and other_box[3] < box[1]))]
        if not partners:
            facing.append(name)
    results.check("sram_orientation", len(srams) == 4 and not facing,
                  f"{len(srams)} ring SRAMs in facing pairs" if not facing
                  else f"{', '.join(facing)} face no partner across a channel")

    west_block = min(box[0] for box in partitions.values()) - halo
    check_pin_sides(layout, settings, results, {"north": (core[0], west_block)})
    # a tap is one port, the ends of its trunk's straps on one edge, all within TAP_REACH of its place
    taps = {"VDD": [], "VSS": []}
    for name, pin in layout["pins"].items():
        if pin["net"] in taps:
            for port in pin["ports"]:
                edges = {"north" if y2 > die[3] - 1.0 else "south" if y1 < 1.0 else "inside" for _, _, y1, _, y2 in port}
                taps[pin["net"]].append(({shape[0] for shape in port}, min(s[1] for s in port), max(s[3] for s in port),
                                         edges.pop() if len(edges) == 1 else "split"))
    wanted = []
    for center, edges in TRUNKS:
        wanted += [(edge, center) for edge in edges]
    good = True
    for net, found in taps.items():
        for edge, share in wanted:
            place = share * die[2]
            near = [tap for tap in found if tap[3] == edge and tap[0] == {"TopMetal2"}
                    and tap[1] >= place - TAP_REACH and tap[2] <= place + TAP_REACH]
            good = good and len(near) == 1
        good = good and len(found) == 5
    # three taps a rail on the north edge and two on the south edge
    good = good and [edge for edge, _ in wanted].count("north") == 3 and [edge for edge, _ in wanted].count("south") == 2
    results.check("supply_taps", good, ", ".join(f"{net} {len(found)} taps, {min((t[2] - t[1] for t in found), default=0):.0f} to "
                  f"{max((t[2] - t[1] for t in found), default=0):.0f} um wide" for net, found in taps.items()))
    check_routing_layers(settings, TOP, results)
    check_chains(layout, settings, results, directions)


def trunks(text):
    """[(center as a share of the die's width, [edges])] of the flow's list: center, straps, edges, ..."""
    words = re.findall(r"\{[^}]*\}|\S+", text)
    if len(words) % 3:
        sys.exit(f"check_floorplan: the trunk list '{text}' is not in threes")
    found = []
    for center, _, edges in zip(words[0::3], words[1::3], words[2::3]):
        numerator, _, denominator = center.partition("/")
        found.append((float(numerator) / float(denominator or 1), edges.strip("{}").split()))
    return found


def main():
    global TRUNKS
    parser = argparse.ArgumentParser(description="hold a placed level to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--trunks", default="", help="the top's supply trunks as the flow takes them")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    TRUNKS = trunks(arguments.trunks)
    sizes, directions, classes = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    missing = sorted({component[0] for component in layout["components"].values()} - set(sizes))
    if missing:
        sys.exit(f"check_floorplan: no LEF for {', '.join(missing)}")
    if not layout["rows"]:
        sys.exit("check_floorplan: the DEF has no rows")

    # the level's name, and its partition's, from the DEF: sqm_top and sqm_partition, or the derivative's
    global PARTITION, TOP
    design = re.search(r"^DESIGN (\S+) ;", Path(arguments.def_file).read_text(errors="replace"), re.M)
    if not design:
        sys.exit("check_floorplan: the DEF names no design")
    TOP = design.group(1)
    PARTITION = TOP.replace("_top", "_partition")

    results = Failures()
    level = settings["level"][0]
    if level == "partition":
        check_partition(layout, sizes, directions, classes, settings, results)
    else:
        check_top(layout, sizes, directions, classes, settings, results)
    print(f"{len(results.passed)} passed, {len(results.failed)} failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
