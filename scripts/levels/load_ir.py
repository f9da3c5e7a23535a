#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_out import CannotRun, read_voltages

SCRIPT = Path(__file__).resolve().parent / "load_ir.tcl"
ROOT = Path(__file__).resolve().parents[2]
GROUPS = ["total", "sequential", "combinational", "clock", "macro", "pad"]
PARTS = ["internal", "switching", "leakage", "total"]


def plain(name):
    return name.replace("\\", "")


def need(path, what):
    if not Path(path).is_file():
        raise CannotRun(f"no {what} {path}")
    return Path(path)


def nominal_volts(liberty):
    with open(need(liberty, "Liberty file"), errors="replace") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
            if match:
                return float(match[1])
    raise CannotRun(f"{liberty} states no nom_voltage")


PORT_COMMANDS = ("set_driving_cell", "set_drive", "set_input_transition", "set_load")


def port_lines(sdc, seen=None):
    """The lines of an SDC and of the project's files that it sources that set port drivers and loads."""
    seen = set() if seen is None else seen
    path = need(sdc, "SDC")
    if path.resolve() in seen:
        return []
    seen.add(path.resolve())
    kept = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["source"] and len(words) == 2 and not Path(words[1]).is_absolute():
            kept += port_lines(words[1], seen)
        elif words[:1] and words[0] in PORT_COMMANDS:
            kept.append(line.strip())
    return kept


def def_connections(path):
    """{net: [(instance, pin)]} of the DEF's signal nets, instance PIN for a port, names without escapes."""
    nets = {}
    inside = False
    net = None
    done = True
    with open(need(path, "DEF"), errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-":
                net = plain(words[1])
                if net in nets:
                    raise CannotRun(f"{path}: net {words[1]} is ambiguous once its escapes are dropped")
                nets[net] = []
                done = False
                words = words[2:]
            if done:
                continue
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    done = True
                    words = words[:index]
                    break
            nets[net] += [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))]
    if not nets:
        raise CannotRun(f"{path} has no NETS section")
    return nets


def saif_scope(path, scope):
    """Header lines and {net: counts} of the nets directly in the scope, names without escapes."""
    header = []
    nets = {}
    stack = []
    in_net = False
    wanted = scope.split("/")
    entry = re.compile(r"\((\S+)\s+((?:\((?:T0|T1|TX|TZ|TC|IG|TB)\s+\d+\)\s*)+)\)$")
    with open(need(path, "SAIF"), errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("(INSTANCE"):
                stack.append(text.split()[1])
                in_net = False
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = entry.match(text)
                if not match:
                    raise CannotRun(f"{path}:{number}: unparsed line {text[:100]!r}")
                if stack == wanted:
                    nets[plain(match[1])] = match[2].strip()
            elif not stack and not text.startswith("(SAIFILE"):
                header.append(text)
    if not any(line.startswith("(DURATION") for line in header):
        raise CannotRun(f"{path} has no DURATION")
    return header, nets


# The simulator writes the activity of nets and leaves out the kit's cells, which are cell definitions, while
# the timer takes activity at pins only, so the simulator's own file annotates little beyond the ports. Every pin
# of a net sees its net's waveform in a zero-delay run, so each net's counts are written out at its pins.
def pin_saif(source, scope, layout, target):
    header, activity = saif_scope(source, scope)
    connections = def_connections(layout)
    instances = {}
    ports = []
    found = 0
    for net, pins in connections.items():
        counts = activity.get(net)
        if counts is None:
            continue
        found += 1
        for instance, pin in pins:
            if instance == "PIN":
                ports.append(f"({pin} {counts})")
            else:
                instances.setdefault(instance, []).append(f"({pin} {counts})")
    names = scope.split("/")
    with open(target, "w") as stream:
        stream.write("(SAIFILE\n" + "\n".join(header) + "\n")
        for name in names:
            stream.write(f"(INSTANCE {name}\n")
        if ports:
            stream.write("(NET\n" + "\n".join(ports) + "\n)\n")
        for instance, entries in instances.items():
            stream.write(f"(INSTANCE {instance}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        stream.write(")\n" * (len(names) + 1))
    print(f"activity: {len(activity)} nets in scope {scope} of {source}, {found} of the layout's {len(connections)} "
          f"signal nets found, written at the pins of {len(instances)} instances to {target}")
    return len(activity), found, len(connections)


def worst_drop(path, net, volts, powered):
    rows = read_voltages(path)
    ground = all(value < volts / 2 for *_, value in rows)
    drops = [(value if ground else volts - value, row) for row in rows for value in [row[5]]]
    worst = max(drop for drop, _ in drops)
    # the voltage file has microvolt steps, and the worst value is often shared by a cell and a filler beside it
    tied = [row for drop, row in drops if drop >= worst - 1.5e-6]
    instance, _, layer, x, y, _ = next((row for row in tied if row[0] in powered), tied[0])
    return {"net": net, "drop_mv": worst * 1e3, "drop_pct": 100 * worst / volts, "instance": instance, "layer": layer,
            "x_um": x, "y_um": y, "pins": len(rows), "voltage_file": str(path)}


def table_power(table):
    """Sums of a table of each instance's power in mW, and the instances that draw any."""
    sums = dict.fromkeys(PARTS, 0.0)
    powered = set()
    with open(need(table, "instance power table")) as stream:
        header = next(stream, "").split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CannotRun(f"{table}: the header is {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:6]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4:
                raise CannotRun(f"{table}:{number}: unparsed line {line.strip()[:100]!r}")
            for part, value in zip(PARTS, values):
                sums[part] += value * 1e3
            if values[3] > 0:
                powered.add(plain(fields[0]))
    return sums, powered


def timer_power(lines, log):
    power = {}
    for line in lines:
        if line.startswith("POWER "):
            words = line.split()
            power[words[1]] = dict(zip(PARTS, (float(value) * 1e3 for value in words[2:6])))
    if sorted(power) != sorted(GROUPS):
        raise CannotRun(f"the analysis gave power for {sorted(power)}, see {log}")
    return power


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ["load_ir.json", "instances.tsv", "unannotated.txt"] + [f"{net}.{kind}.csv" for net in arguments.nets
                                                                   for kind in ("voltage", "current")]:
        (out / name).unlink(missing_ok=True)
    for path in arguments.lef + arguments.liberty + arguments.sdc + ([arguments.spef] if arguments.spef else []):
        need(path, "input")
    volts = nominal_volts(arguments.liberty[0])
    macros = {}
    for item in arguments.macro_power:
        master, _, milliwatts = item.partition("=")
        try:
            macros[master] = float(milliwatts) / 1000
        except ValueError:
            raise CannotRun(f"--macro-power {item} is not MASTER=MW")

    # the mode's clocks would set the activity of every pin of the clock trees in place of the SAIF's, and the
    # constraints source the project's files from the work tree's root, where the analysis runs
    sdc = arguments.sdc
    if arguments.ports_only:
        kept = [line for file in arguments.sdc for line in port_lines(file)]
        if not kept:
            raise CannotRun(f"{' '.join(arguments.sdc)} set no port driver or load")
        (out / "ports.sdc").write_text("\n".join(kept) + "\n")
        sdc = [str((out / "ports.sdc").resolve())]
        print(f"constraints: {len(kept)} lines that set port drivers and loads, from {' '.join(arguments.sdc)}")

    pin_file = ""
    liberty = arguments.liberty
    if arguments.saif:
        pin_file = out / "pins.saif"
        pin_saif(arguments.saif, arguments.scope, arguments.layout, pin_file)
    else:
        given, powered = table_power(arguments.instance_power)
        liberty = []

    environment = dict(os.environ)
    environment.update({
        "LOAD_IR_LEFS": " ".join(str(Path(path).resolve()) for path in arguments.lef),
        "LOAD_IR_LIBERTY": " ".join(str(Path(path).resolve()) for path in liberty),
        "LOAD_IR_DEF": str(need(arguments.layout, "DEF").resolve()),
        "LOAD_IR_SPEF": str(Path(arguments.spef).resolve()) if arguments.spef else "",
        "LOAD_IR_SDC": " ".join(str(Path(path).resolve()) for path in sdc),
        "LOAD_IR_SAIF": str(Path(pin_file).resolve()) if pin_file else "",
        "LOAD_IR_SCOPE": arguments.scope,
        "LOAD_IR_MINIMUM_SHARE": str(arguments.minimum_share),
        "LOAD_IR_INSTANCE_POWER": str(Path(arguments.instance_power).resolve()) if arguments.instance_power else "",
        "LOAD_IR_MACRO_WATTS": " ".join(f"{master} {watts!r}" for master, watts in macros.items()),
        "LOAD_IR_VOLTS": str(volts),
        "LOAD_IR_NETS": " ".join(arguments.nets),
        "LOAD_IR_OUT": str(out.resolve()),
    })
    log = out / "load_ir.log"
    began = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                 str(SCRIPT)], stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode
    seconds = time.monotonic() - began
    lines = log.read_text(errors="replace").splitlines()

    failures = []
    figures = {"level": arguments.level, "load": arguments.load, "layout": arguments.layout, "supply_v": volts,
               "seconds": round(seconds), "activity": arguments.saif or None,
               "scope": arguments.scope if arguments.saif else None,
               "instance_power": arguments.instance_power or None, "macro_mw": {m: w * 1e3 for m, w in macros.items()}}
    if arguments.saif:
        counts = [line.split()[1:] for line in lines if line.startswith("PINS ")]
        if len(counts) != 1:
            raise CannotRun(f"the analysis counted no annotated pins (status {status}), see {log}")
        pins, annotated = (int(value) for value in counts[0])
        share = 100 * annotated / pins if pins else 0.0
        figures.update(pins=pins, annotated_pins=annotated, annotated_pct=share)
        print(f"annotated: {share:.2f}% of {pins} pins with a signal net ({annotated}), at least {arguments.minimum_share:g}%")
        if share < arguments.minimum_share:
            failures.append(f"the SAIF annotates {share:.2f}% of {pins} pins, under {arguments.minimum_share:g}%")
    if not failures and status != 0:
        tail = "\n".join(lines[-12:])
        raise CannotRun(f"the analysis ended with status {status}, see {log}\n{tail}")

    if not failures:
        set_lines = [line.split() for line in lines if line.startswith("MACRO ")]
        added = sum(float(words[3]) * 1e3 for words in set_lines)
        for name, master, _, timer in (words[1:5] for words in set_lines):
            if float(timer) > 0:
                failures.append(f"{name} has {float(timer) * 1e3:.4g} mW from the timer, and the solver would add "
                                f"the given power of {master} to it")
        if macros and not set_lines:
            failures.append(f"no instance of {', '.join(macros)} is in the layout")
        if arguments.saif:
            power = timer_power(lines, log)
            _, powered = table_power(out / "instances.tsv")
            figures["split"] = "timer, by group" if not arguments.ports_only else "timer, by group without clocks"
        else:
            power = {"total": given}
        power["total"]["given"] = added
        total = power["total"]["total"] + added
        figures["power_mw"] = {**power, "total_with_given": total}
        print(f"power: {total:.3f} mW, internal {power['total']['internal']:.3f}, switching "
              f"{power['total']['switching']:.3f}, leakage {power['total']['leakage']:.4f}, and {added:.3f} given for "
              f"{len(set_lines)} macros")
        if arguments.saif:
            print(f"power by group: clock {power['clock']['total']:.3f}, sequential {power['sequential']['total']:.3f}, "
                  f"combinational {power['combinational']['total']:.3f}, macro {power['macro']['total'] + added:.3f} "
                  f"({added:.3f} of it given), pad {power['pad']['total']:.3f} mW")
        figures["drops"] = {}
        for net in arguments.nets:
            try:
                drop = worst_drop(out / f"{net}.voltage.csv", net, volts, powered)
            except CannotRun as error:
                failures.append(f"{net}: {error}")
                continue
            figures["drops"][net] = drop
            print(f"drop {net}: {drop['drop_mv']:.2f} mV, {drop['drop_pct']:.3f}% of {volts:.2f} V, at {drop['instance']} "
                  f"({drop['x_um']:g}, {drop['y_um']:g}) um on {drop['layer']}, {drop['pins']} pins")
    print(f"analysis: {seconds:.0f} s wall, log {log}")
    for failure in failures:
        print(f"FAIL load_ir/{arguments.level}: {failure}")
    if failures:
        return 1
    (out / "load_ir.json").write_text(json.dumps(figures, indent=1) + "\n")
    print(f"PASS load_ir/{arguments.level}: {out / 'load_ir.json'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="power and static drop of a level at a simulated load")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, help="the final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical corner, the cells' file first")
    parser.add_argument("--spef")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--ports-only", action="store_true", help="keep only the SDC's port drivers and loads")
    parser.add_argument("--saif", help="the simulator's activity")
    parser.add_argument("--scope", default="", help="the level's instance in the SAIF, with / between names")
    parser.add_argument("--instance-power", help="a table of each instance's power in W, in place of the activity")
    parser.add_argument("--macro-power", nargs="*", default=[], help="MASTER=MW set on every instance of a macro")
    parser.add_argument("--load", default="simulated load", help="the load's name in the figures and maps")
    parser.add_argument("--nets", nargs="*", default=["VDD", "VSS"], help="none for the power alone")
    parser.add_argument("--minimum-share", type=float, default=95.0, help="pins annotated by the SAIF, in %%")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if bool(arguments.saif) == bool(arguments.instance_power):
        parser.error("give either --saif with --scope or --instance-power")
    if arguments.saif and not arguments.scope:
        parser.error("--saif needs --scope")
    try:
        return run(arguments)
    except CannotRun as error:
        print(f"FAIL load_ir/{arguments.level}: can't run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
