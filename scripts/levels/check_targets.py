#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_out import (CannotRun, Results, box, drop_item, figure, file_stem, read_def, read_lef_sizes, read_pending,
                         read_report, read_voltages, run_name, supply_volts, union_area)

# the specification's targets that the sign-off does not judge
BLOCK_UTILIZATION = 0.62
TOP_UTILIZATION = 0.60
# the routed layouts hold at most the target and at least 3 points below it
UTILIZATION_MARGIN = 0.03
CHANNEL_UM = 40.0
ASPECT = 1.6
ASPECT_MARGIN = 0.1
# static drop is linear in current, so the drops at virus power scale to 1.25 times it; the levels' drops add
IR_SCALE = 1.25
IR_LIMIT_PCT = 2.0
# each level's port budgets count from the mean clock arrival at its own registers, so the levels' means must
# agree as closely as the sign-off holds port registers to a level's mean where macros stand in it
SKEW_SHARE = 0.03
SKEW_LEAST_NS = 0.5


def block_utilization(results, block):
    cells = figure(block, "cell_area_um2")
    macros = figure(block, "macro_area_um2")
    core = figure(block, "core_area_um2")
    value = (cells + macros) / core
    results.check(f"levels/utilization/{block['name']}", in_band(value, BLOCK_UTILIZATION),
                  f"{100 * value:.1f}% ({cells:.0f} um2 of cells and {macros:.0f} um2 of SRAMs over a core of {core:.0f} um2), "
                  f"{band(BLOCK_UTILIZATION)}")


def in_band(value, target):
    return target - UTILIZATION_MARGIN <= value <= target


def band(target):
    return f"at most {100 * target:.0f}% and at least {100 * (target - UTILIZATION_MARGIN):.0f}%"


def partitions_of(layout, sizes, block, instances):
    boxes = {component[0]: box(component, sizes) for component in layout["components"] if component[1] == block}
    if sorted(boxes) != sorted(instances):
        raise CannotRun(f"the top's final DEF places {block} as {', '.join(sorted(boxes)) or 'nothing'}")
    return boxes


def channels_of(boxes):
    """(first, second, width, box) of each gap between two partitions that face each other."""
    found = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            low_y, high_y = max(a[1], b[1]), min(a[3], b[3])
            low_x, high_x = max(a[0], b[0]), min(a[2], b[2])
            if high_y > low_y and (b[0] >= a[2] or a[0] >= b[2]):
                left, right = (a[2], b[0]) if b[0] >= a[2] else (b[2], a[0])
                found.append((first, second, right - left, (left, low_y, right, high_y)))
            elif high_x > low_x and (b[1] >= a[3] or a[1] >= b[3]):
                bottom, top = (a[3], b[1]) if b[1] >= a[3] else (b[3], a[1])
                found.append((first, second, top - bottom, (low_x, bottom, high_x, top)))
    return found


def top_floorplan(results, top, layout, sizes, block, instances, halo):
    boxes = partitions_of(layout, sizes, block, instances)
    channels = channels_of(boxes)

    # channels between partitions
    widths = ", ".join(f"{first}-{second} {width:.1f}" for first, second, width, _ in channels)
    results.check("levels/channels", len(channels) == 4 and all(width <= CHANNEL_UM for _, _, width, _ in channels),
                  f"{len(channels)} channels of 4 expected, {widths} um, at most {CHANNEL_UM:g} um")

    # outline, long west to east
    width = figure(top, "die_width_um")
    height = figure(top, "die_height_um")
    die = layout["die"]
    if abs(die[2] - die[0] - width) > 0.01 or abs(die[3] - die[1] - height) > 0.01:
        raise CannotRun(f"the report's die is {width} x {height} um, the final DEF's {die[2] - die[0]} x {die[3] - die[1]} um")
    aspect = width / height
    results.check("levels/outline", abs(aspect - ASPECT) <= ASPECT_MARGIN and width > height,
                  f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1 west to east, target {ASPECT}:1 within {ASPECT_MARGIN}")

    # the top's own placeable area: the core less partitions, their halos and the channels
    rows = layout["rows"]
    if not rows:
        raise CannotRun("the top's final DEF has no rows")
    left, bottom = min(row[0] for row in rows), min(row[1] for row in rows)
    core = (left, bottom, left + figure(top, "core_width_um"), bottom + figure(top, "core_height_um"))
    kept_out = [(max(core[0], b[0] - halo), max(core[1], b[1] - halo), min(core[2], b[2] + halo), min(core[3], b[3] + halo))
                for b in boxes.values()] + [channel for *_, channel in channels]
    placeable = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept_out)
    cells = figure(top, "cell_area_um2")
    srams = sum(sizes[component[1]][0] * sizes[component[1]][1] for component in layout["components"] if component[1] != block)
    macros = figure(top, "macro_area_um2")
    blocks = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    if abs(srams + blocks - macros) > 0.005 * macros:
        raise CannotRun(f"the report's macros cover {macros:.0f} um2, the final DEF's SRAMs and partitions {srams + blocks:.0f} um2")
    value = (cells + srams) / placeable
    results.check(f"levels/utilization/{top['name']}", in_band(value, TOP_UTILIZATION),
                  f"{100 * value:.1f}% ({cells:.0f} um2 of cells and {srams:.0f} um2 of SRAMs over {placeable:.0f} um2, "
                  f"the core less partitions, {halo:g} um halos and channels), {band(TOP_UTILIZATION)}")


def skew(results, flat, instances, top_name):
    """Each partition's registers against the top's own, by the mean clock arrival in every flat session."""
    sessions = flat.get("sessions")
    if not sessions:
        raise CannotRun("the flat timing summary holds no session")
    lines = []
    shown = {}
    for session, found in sorted(sessions.items()):
        mode, corner = session.split("/")
        for clock, levels in sorted(found["arrivals"].items()):
            if top_name not in levels or not any(instance in levels for instance in instances):
                continue
            missing = [instance for instance in instances if instance not in levels]
            if missing:
                raise CannotRun(f"{session}: {clock} reaches no register of {', '.join(missing)}")
            period = found["periods"][clock]
            bar = max(SKEW_SHARE * period, SKEW_LEAST_NS)
            own = levels[top_name]["mean"]
            for instance in instances:
                offset = levels[instance]["mean"] - own
                results.check(f"levels/skew/{clock}/{mode}/{corner}/{instance}", abs(offset) <= bar,
                              f"mean arrival {levels[instance]['mean']:.3f} ns, the top's {own:.3f} ns, {offset:+.3f} ns "
                              f"apart, at most {bar:.3f} ns")
            # modes that share a tree give the same arrivals, and their rows are printed once
            rows = [(level, levels[level]) for level in [top_name] + instances]
            shown.setdefault((clock, corner, str(rows)), ([], rows))[0].append(mode)
    for (clock, corner, _), (modes, rows) in shown.items():
        for level, entry in rows:
            lines.append(f"{clock:5} {','.join(modes):16} {corner:18} {level:16} {entry['registers']:7d} {entry['mean']:7.3f} "
                         f"{entry['min']:7.3f} {entry['max']:7.3f}")
    if not lines:
        raise CannotRun("no clock reaches registers of both the top and a partition")
    print("insertion delay, a register's clock pin, in ns")
    print(f"{'clock':5} {'modes':16} {'corner':18} {'level':16} {'regs':>7} {'mean':>7} {'min':>7} {'max':>7}")
    for line in lines:
        print(line)


def stand_in_drops(path, liberty):
    """The top's drops from the grid analysis that stands in for the sign-off at a load it can't run:
    {net: (share in %, voltage file)} and the supply."""
    try:
        figures = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"the stand-in's figures {path} can't be read: {error}")
    if "drops" not in figures or "supply_v" not in figures:
        raise CannotRun(f"{path} gives no drops or no supply")
    supply = supply_volts({"figures": {}}, liberty)
    if abs(figures["supply_v"] - supply) > 1e-6:
        raise CannotRun(f"{path} takes {figures['supply_v']} V, the power corner's Liberty {supply} V")
    return {net: (float(drop["drop_pct"]), drop["voltage_file"]) for net, drop in figures["drops"].items()}


def summed_drop(results, top_out, top, block, instances, supplies, liberty, between, between_mw, stand_in):
    """Per rail: 1.25 times the top's drop at each partition, the bound of the straps between the levels and the
    partition's own drop, and the top alone. The strap bound, stated at between_mw of the partition's power,
    follows the partition's power at the load, since the drop is linear in current."""
    if between is None:
        raise CannotRun("no bound of the drop between the levels is given for this design's grids")
    if between_mw:
        block_mw = figure(block, "power_mw")
        between = between * block_mw / between_mw
        print(f"strap bound {between:.4f}% at {block_mw:.2f} mW a partition")
    supply = supply_volts(top, liberty)
    supply_volts(block, liberty)
    top_drops = stand_in_drops(stand_in, liberty) if stand_in else {}
    for net, use in sorted(supplies.items()):
        if stand_in:
            if net not in top_drops:
                raise CannotRun(f"the stand-in's figures {stand_in} give no drop of {net}")
            top_share, voltages = top_drops[net]
        else:
            top_share, *_ = drop_item(top, net)
            voltages = Path(top_out) / "ir" / f"{file_stem(net)}.voltage.csv"
        block_share, *_ = drop_item(block, net)
        rows = read_voltages(voltages)
        for instance in instances:
            volts = [row[5] for row in rows if row[0] == instance]
            if not volts:
                raise CannotRun(f"the top's voltage file of {net} has no pin of {instance}")
            at = supply - min(volts) if use == "POWER" else max(volts)
            share = 100 * at / supply
            total = IR_SCALE * (share + between + block_share)
            results.check(f"levels/ir/{net}/{instance}", total <= IR_LIMIT_PCT,
                          f"{total:.3f}% = {IR_SCALE} x ({share:.3f}% at the top + {between:.3f}% between the levels + "
                          f"{block_share:.3f}% inside), "
                          f"at most {IR_LIMIT_PCT:g}%")
        total = IR_SCALE * top_share
        results.check(f"levels/ir/{net}/{top['name']}", total <= IR_LIMIT_PCT,
                      f"{total:.3f}% = {IR_SCALE} x {top_share:.3f}% at the top's worst pin, at most {IR_LIMIT_PCT:g}%")


def main():
    parser = argparse.ArgumentParser(description="the targets that the sign-off does not judge, from its reports of each level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-out", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the SRAM and the partition's view")
    parser.add_argument("--floorplan-settings", required=True, help="the top's floorplan settings, for the partitions' halo")
    parser.add_argument("--flat", required=True, help="the summary of the flat timing")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for the supply voltage")
    parser.add_argument("--between-pct", type=float,
                        help="bound of the drop in the partition's straps between the top's crossings, at virus power")
    parser.add_argument("--between-mw", type=float,
                        help="the partition's power at which --between-pct holds; the bound then follows the partition's power")
    parser.add_argument("--top-stand-in", help="the top's drops from the stand-in grid analysis, in place of its report's")
    parser.add_argument("--ir-only", action="store_true", help="only the summed drop, for a load study")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    try:
        results = Results(read_pending(arguments.pending), "levels/")
    except CannotRun as error:
        print(f"FAIL levels/pending: {error}")
        return 1

    # each level's report; what needs only one level is judged without the other
    block = top = layout = None
    try:
        block = read_report(arguments.block_out)
        if block["name"] != arguments.block:
            raise CannotRun(f"{arguments.block_out} holds a run of {block['name']}, not {arguments.block}")
        print(f"run: {run_name(arguments.block_out, block)}")
        if not arguments.ir_only:
            block_utilization(results, block)
    except CannotRun as error:
        results.cannot_run(f"levels/utilization/{arguments.block}", error)
    try:
        top = read_report(arguments.top_out)
        if top["name"] != arguments.top:
            raise CannotRun(f"{arguments.top_out} holds a run of {top['name']}, not {arguments.top}")
        print(f"run: {run_name(arguments.top_out, top)}")
        sizes = read_lef_sizes(arguments.lef)
        layout = read_def(Path(arguments.top_out) / "layout" / "final.def",
                          {name for name, (_, _, kind) in sizes.items() if kind == "BLOCK"})
        if not layout["supplies"]:
            raise CannotRun("the top's final DEF has no supply net")
        settings = dict(line.split(None, 1) for line in Path(arguments.floorplan_settings).read_text().splitlines() if line.strip())
        if "partition_halo" not in settings:
            raise CannotRun(f"{arguments.floorplan_settings} gives no partition_halo")
        if not arguments.ir_only:
            top_floorplan(results, top, layout, sizes, arguments.block, arguments.instances, float(settings["partition_halo"]))
    except (CannotRun, OSError) as error:
        results.cannot_run("levels/floorplan", error)
    try:
        path = Path(arguments.flat)
        if arguments.ir_only:
            pass
        elif not path.is_file():
            raise CannotRun(f"no {path}; the flat timing makes it")
        else:
            skew(results, json.loads(path.read_text()), arguments.instances, arguments.top)
    except (CannotRun, KeyError, ValueError) as error:
        results.cannot_run("levels/skew", error)
    try:
        if not (top and block and layout):
            raise CannotRun("it needs the reports of both levels and the top's final DEF")
        summed_drop(results, arguments.top_out, top, block, arguments.instances, layout["supplies"], arguments.liberty,
                    arguments.between_pct, arguments.between_mw, arguments.top_stand_in)
    except CannotRun as error:
        results.cannot_run("levels/ir", error)
    return results.finish("level targets")


if __name__ == "__main__":
    sys.exit(main())
