#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_out import CannotRun

# an activity source that misses more nets than this is of another netlist
LEAST_NAMED = 0.95

# the SRAM's views leave the semicolon off some attributes
LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;]?)|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n)|(?=\}))|(\}))', re.S)
VERILOG_TOKEN = re.compile(r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([(){}\[\]:;,.#=]))", re.S)
SIGNOFF_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
SAIF_TOKEN = re.compile(r'\s*(?:(\()|(\))|("[^"]*")|((?:\\.|[^\s()"\\])+))', re.S)


def bare(function):
    return function.strip('"').replace(" ", "").replace("(", "").replace(")", "")


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def liberty_groups(path):
    """The groups of a Liberty file as (kind, argument, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S).replace("\\\n", " ")
    root = ("", "", {}, [])
    stack = [root]
    position = 0
    while True:
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CannotRun(f"{path}:{line}: unparsed line")
            break
        position = found.end()
        kind, argument, opening, attribute, value, closing = found.groups()
        if closing:
            if len(stack) == 1:
                raise CannotRun(f"{path}: a brace closes no group")
            stack.pop()
        elif attribute:
            stack[-1][2][attribute] = value.strip('"').strip()
        elif opening == "{":
            group = (kind, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
    if len(stack) != 1:
        raise CannotRun(f"{path}: a group is not closed")
    return root[3]


def read_liberty(paths):
    """Per cell: pin directions by bit, clock pins, and whether it is a flip-flop, a clock gate or a follower."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"no Liberty file {path}")
        for library in liberty_groups(path):
            ranges = {}
            for kind, name, attributes, _ in library[3]:
                if kind == "type":
                    ranges[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            for kind, name, attributes, groups in library[3]:
                if kind != "cell":
                    continue
                cell = {"pins": {}, "clocks": set(), "functions": {}, "state": None,
                        "gate": "clock_gating_integrated_cell" in attributes, "gate_clock": None, "gate_out": None}
                for pin_kind, pin_name, pin_attributes, pin_groups in groups:
                    if pin_kind == "ff" and cell["state"] is None:
                        cell["state"] = pin_name.split(",")[0].strip().strip('"')
                    if pin_kind == "bus":
                        if pin_attributes.get("bus_type") not in ranges:
                            raise CannotRun(f"{path}: the bus {name}.{pin_name} has no type that the file defines")
                        first, last = ranges[pin_attributes["bus_type"]]
                        members = [(f"{pin_name}[{first}:{last}]", pin_attributes)]
                        members += [(member, member_attributes) for kind, member, member_attributes, _ in pin_groups
                                    if kind == "pin"]
                    elif pin_kind == "pin":
                        members = [(pin_name, pin_attributes)]
                    else:
                        continue
                    for member, member_attributes in members:
                        ranged = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", member)
                        names = bits(ranged[1], int(ranged[2]), int(ranged[3])) if ranged else [member]
                        for bit in names:
                            if "direction" in member_attributes:
                                cell["pins"][bit] = member_attributes["direction"]
                            if member_attributes.get("clock") == "true":
                                cell["clocks"].add(bit)
                            if "function" in member_attributes:
                                cell["functions"][bit] = bare(member_attributes["function"])
                            if member_attributes.get("clock_gate_clock_pin") == "true":
                                cell["gate_clock"] = bit
                            if member_attributes.get("clock_gate_out_pin") == "true":
                                cell["gate_out"] = bit
                inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
                outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
                cell["outputs"] = outputs
                cell["follower"] = None
                if len(inputs) == 1 and len(outputs) == 1 and not cell["state"] and not cell["gate"]:
                    if cell["functions"].get(outputs[0]) in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                        cell["follower"] = inputs[0]
                cell["registered"] = [pin for pin in outputs
                                      if cell["state"] and cell["functions"].get(pin) == cell["state"]]
                cells[name] = cell
    return cells


def read_netlist(path, cells):
    """Ports by bit and direction, and each instance's cell and connections by pin bit."""
    if not Path(path).is_file():
        raise CannotRun(f"no netlist {path}")
    text = Path(path).read_text(errors="replace")
    tokens = []
    position = 0
    while position < len(text):
        found = VERILOG_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CannotRun(f"{path}:{line}: unparsed text")
            break
        position = found.end()
        if found.lastindex:
            tokens.append((found[found.lastindex], found.lastindex, position))

    def line_of(index):
        return text.count("\n", 0, tokens[min(index, len(tokens) - 1)][2]) + 1

    modules = [index for index, token in enumerate(tokens) if token[0] == "module" and token[1] == 2]
    if len(modules) != 1:
        raise CannotRun(f"{path} holds {len(modules)} modules, and a flat netlist of one level is needed")
    index = modules[0] + 1
    module = tokens[index][0].lstrip("\\")
    while tokens[index][0] != ";":
        index += 1
    index += 1

    vectors = {}
    ports = {}
    instances = {}

    def expect(value):
        nonlocal index
        if tokens[index][0] != value:
            raise CannotRun(f"{path}:{line_of(index)}: '{value}' expected, found '{tokens[index][0]}'")
        index += 1

    def name():
        nonlocal index
        token, kind, _ = tokens[index]
        if kind not in (1, 2):
            raise CannotRun(f"{path}:{line_of(index)}: a name expected, found '{token}'")
        index += 1
        return token[1:] if kind == 1 else token

    def expression():
        """The nets of one connection, the most significant first; None for a constant bit."""
        nonlocal index
        token, kind, _ = tokens[index]
        if token == ")":
            return []
        if token == "{":
            index += 1
            nets = expression()
            while tokens[index][0] == ",":
                index += 1
                nets += expression()
            expect("}")
            return nets
        if kind == 3:
            index += 1
            width = re.match(r"(\d+)'", token)
            return [None] * int(width[1]) if width else [None]
        net = name()
        if tokens[index][0] == "[":
            index += 1
            bit = tokens[index][0]
            index += 1
            expect("]")
            return [f"{net}[{bit}]"]
        if net in vectors:
            return bits(net, *vectors[net])
        return [net]

    def statement():
        nonlocal index
        keyword = tokens[index][0]
        if keyword in ("input", "output", "inout", "wire"):
            index += 1
            span = None
            if tokens[index][0] == "[":
                span = (int(tokens[index + 1][0]), int(tokens[index + 3][0]))
                index += 5
            while True:
                declared = name()
                if span:
                    vectors[declared] = span
                if keyword != "wire":
                    for bit in (bits(declared, *span) if span else [declared]):
                        ports[bit] = keyword
                if tokens[index][0] != ",":
                    break
                index += 1
            expect(";")
            return
        if keyword == "assign":
            raise CannotRun(f"{path}:{line_of(index)}: assign statements are not read")
        cell_name = name()
        if tokens[index][0] == "#":
            raise CannotRun(f"{path}:{line_of(index)}: parameters of an instance are not read")
        instance = name()
        expect("(")
        connections = {}
        while tokens[index][0] == ".":
            index += 1
            pin = name()
            expect("(")
            nets = expression()
            expect(")")
            connections[pin] = nets
            if tokens[index][0] == ",":
                index += 1
        expect(")")
        expect(";")
        if not connections:
            return
        if cell_name not in cells:
            raise CannotRun(f"{path}: no Liberty cell {cell_name} (instance {instance})")
        pins = cells[cell_name]["pins"]
        by_bit = {}
        for pin, nets in connections.items():
            width = [bit for bit in pins if bit.startswith(pin + "[")]
            if pin in pins and len(nets) <= 1:
                by_bit[pin] = nets[0] if nets else None
            elif width and len(width) == len(nets):
                by_bit.update(zip(width, nets))
            else:
                raise CannotRun(f"{path}: {instance}.{pin} has {len(nets)} bits, which no pin of {cell_name} has")
        instances[instance] = (cell_name, by_bit)

    try:
        while tokens[index][0] != "endmodule":
            statement()
    except IndexError:
        raise CannotRun(f"{path} ends before endmodule") from None
    return module, ports, instances


def read_signoff(path, scope):
    """Toggles a second and duty by pin or port name, the names made relative to the level."""
    if not Path(path).is_file():
        raise CannotRun(f"no activity file {path}")
    prefix = ".".join(scope) + "." if scope else ""
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            # the file ends in the code that applies it
            if line.startswith("foreach "):
                break
            if not line.strip():
                continue
            found = SIGNOFF_LINE.match(line)
            try:
                rate, duty = float(found[2]), float(found[3])
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: unparsed line") from None
            pin = re.sub(r"\\(.)", r"\1", found[1])
            if pin.startswith(prefix):
                activity[pin[len(prefix):]] = (rate, duty)
    if not activity:
        raise CannotRun(f"{path} names nothing under {prefix.rstrip('.') or 'its top'}")
    return activity


def read_saif(path, scope):
    """Toggles and duty by net name in the level's instance, with the duration in ps."""
    if not Path(path).is_file():
        raise CannotRun(f"no SAIF file {path}")
    text = Path(path).read_text(errors="replace")
    position = 0
    tokens = []
    while position < len(text):
        found = SAIF_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                raise CannotRun(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed line")
            break
        position = found.end()
        tokens.append((found.lastindex, found[found.lastindex], position))

    def where(index):
        return f"{path}:{text.count(chr(10), 0, tokens[min(index, len(tokens) - 1)][2]) + 1}"

    def tree(index):
        """One parenthesized list from tokens[index], which is '('."""
        items = []
        index += 1
        while index < len(tokens) and tokens[index][0] != 2:
            if tokens[index][0] == 1:
                item, index = tree(index)
                items.append(item)
            else:
                items.append(tokens[index][1])
                index += 1
        if index >= len(tokens):
            raise CannotRun(f"{where(index)}: a list is not closed")
        return items, index + 1

    if not tokens or tokens[0][0] != 1:
        raise CannotRun(f"{where(0)}: unparsed line")
    top, end = tree(0)
    if end != len(tokens) or not top or top[0] != "SAIFILE":
        raise CannotRun(f"{where(end)}: unparsed line, one SAIFILE list expected")
    header = {item[0]: item[1:] for item in top if isinstance(item, list) and item and isinstance(item[0], str)}
    try:
        amount, unit = re.fullmatch(r"(\d+)\s*(\w+)", " ".join(header["TIMESCALE"])).groups()
        scale = int(amount) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[unit]
        duration = float(header["DURATION"][0]) * scale
    except (KeyError, TypeError, IndexError, ValueError, AttributeError):
        raise CannotRun(f"{path}: no TIMESCALE or DURATION that can be read") from None
    divider = header.get("DIVIDER", ["/"])[0]

    def unescape(word):
        return re.sub(r"\\(.)", r"\1", word)

    level = top
    for part in scope:
        below = [item for item in level if isinstance(item, list) and item[:1] == ["INSTANCE"]
                 and any(isinstance(word, str) and unescape(word.strip('"')) == part for word in item[1:3])]
        if len(below) != 1:
            raise CannotRun(f"{path} has no instance {divider.join(scope)}")
        level = below[0]
    activity = {}
    for section in level:
        if not (isinstance(section, list) and section[:1] in (["NET"], ["PORT"])):
            continue
        for entry in section[1:]:
            try:
                values = {item[0]: float(item[1]) for item in entry[1:]}
                activity[unescape(entry[0])] = (values["TC"], values["T1"] * scale / duration)
            except (TypeError, ValueError, IndexError, KeyError):
                raise CannotRun(f"{path}: the {section[0]} entry {entry[0] if entry else ''} is unparsed") from None
    if not activity:
        raise CannotRun(f"{path} has no nets in {divider.join(scope) or 'its top'}")
    return activity, duration


def measure(arguments):
    cells = read_liberty(arguments.liberty)
    module, ports, instances = read_netlist(arguments.netlist, cells)
    scope = [part for part in arguments.instance.split("/") if part]
    period_ps = arguments.period_ns * 1e3

    # drivers: every cell's output pin and every input port
    driver = {bit: (None, bit) for bit, direction in ports.items() if direction == "input"}
    for instance, (cell_name, connections) in instances.items():
        for pin in cells[cell_name]["outputs"]:
            if connections.get(pin):
                driver[connections[pin]] = (instance, pin)

    if arguments.saif:
        scope = [part for part in arguments.scope.split("/") if part] + scope
        by_net, duration = read_saif(arguments.saif, scope)
        cycles = duration / period_ps
        per_cycle = {net: toggles / cycles for net, (toggles, _) in by_net.items()}
        duty = {net: share for net, (_, share) in by_net.items()}

        def lookup(table, instance, pin):
            net = pin if instance is None else instances[instance][1].get(pin)
            return table.get(net)
        source = f"SAIF {arguments.saif}, scope {'/'.join(scope)}"
    else:
        by_pin = read_signoff(arguments.signoff_activity, scope)
        per_cycle = {pin: rate * period_ps * 1e-12 for pin, (rate, _) in by_pin.items()}
        duty = {pin: share for pin, (_, share) in by_pin.items()}

        def lookup(table, instance, pin):
            return table.get(pin if instance is None else f"{instance}.{pin}")
        source = f"sign-off activity {arguments.signoff_activity}" + (f", instance {'.'.join(scope)}" if scope else "")

    # clock nets: back from every flip-flop's and clock gate's clock pin through followers and clock gates
    clock_nets = set()
    waiting = []
    for cell_name, connections in instances.values():
        cell = cells[cell_name]
        sinks = [cell["gate_clock"]] if cell["gate"] else (cell["clocks"] if cell["state"] else [])
        waiting += [connections[pin] for pin in sinks if connections.get(pin)]
    while waiting:
        net = waiting.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        instance, pin = driver.get(net, (None, None))
        if instance is None:
            continue
        cell_name, connections = instances[instance]
        cell = cells[cell_name]
        before = cell["follower"] or (cell["gate_clock"] if cell["gate"] and pin == cell["gate_out"] else None)
        if before and connections.get(before):
            waiting.append(connections[before])

    rates = {net: lookup(per_cycle, *where) for net, where in driver.items()}
    named = {net: rate for net, rate in rates.items() if rate is not None}
    if len(named) < LEAST_NAMED * len(driver):
        raise CannotRun(f"the activity names {len(named):,} of the {len(driver):,} driven nets of {module}, "
                        f"under {LEAST_NAMED:.0%}")
    data_nets = [rate for net, rate in named.items() if net not in clock_nets]

    registers = [(instance, cells[cell_name]["registered"][0]) for instance, (cell_name, _) in instances.items()
                 if cells[cell_name]["registered"]]
    register_rates = [rate for rate in (lookup(per_cycle, *where) for where in registers) if rate is not None]
    if len(register_rates) < LEAST_NAMED * len(registers):
        raise CannotRun(f"the activity names {len(register_rates):,} of the {len(registers):,} registers' outputs")

    srams = []
    for instance, (cell_name, connections) in sorted(instances.items()):
        if not {"A_MEN", "A_BIST_MEN", "A_BIST_EN"} <= set(cells[cell_name]["pins"]):
            continue
        enables = {}
        for pin in ("A_MEN", "A_BIST_MEN", "A_BIST_EN"):
            enables[pin] = lookup(duty, instance, pin)
            if enables[pin] is None:
                raise CannotRun(f"the activity has no duty of {instance}.{pin}")
        selected = enables["A_BIST_EN"]
        if selected <= 0.0:
            share, pins = enables["A_MEN"], f"A_MEN, A_BIST_EN low"
        elif selected >= 1.0:
            share, pins = enables["A_BIST_MEN"], f"A_BIST_MEN, A_BIST_EN high"
        else:
            # the duties alone don't tell which enable fell in which port's time, so each is taken as spread evenly
            share = (1 - selected) * enables["A_MEN"] + selected * enables["A_BIST_MEN"]
            pins = f"A_MEN and A_BIST_MEN weighted by A_BIST_EN duty {selected:.4f}"
        srams.append({"instance": instance, "accesses_per_cycle": share, "pins": pins, "duty": enables})

    return {
        "level": module,
        "netlist": str(arguments.netlist),
        "source": source,
        "period_ns": arguments.period_ns,
        "nets": len(driver),
        "nets_named": len(named),
        "toggles_per_net_cycle": sum(named.values()) / len(named),
        "clock_nets": len(clock_nets & set(named)),
        "toggles_per_net_cycle_without_clock": sum(data_nets) / len(data_nets) if data_nets else 0.0,
        "registers": len(registers),
        "registers_named": len(register_rates),
        "register_share_per_cycle": sum(register_rates) / len(register_rates) if register_rates else 0.0,
        "srams": srams,
        "sram_accesses_per_cycle": sum(sram["accesses_per_cycle"] for sram in srams),
    }


def main():
    parser = argparse.ArgumentParser(description="toggle rates, register share and SRAM accesses of one level under a load")
    parser.add_argument("--netlist", required=True, help="the level's final netlist, flat")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells, the SRAM and any block")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff-activity", help="activity.tcl of a sign-off power check")
    source.add_argument("--saif", help="SAIF file of a netlist simulation")
    parser.add_argument("--scope", default="", help="the SAIF instance of the design's top, as tb/dut")
    parser.add_argument("--instance", default="", help="where the level sits in the source, as u_partition_nw")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period of the load")
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    name = Path(arguments.netlist).stem
    try:
        if arguments.saif and not arguments.scope:
            raise CannotRun("a SAIF file needs --scope")
        if arguments.period_ns <= 0:
            raise CannotRun(f"a clock period of {arguments.period_ns} ns")
        figures = measure(arguments)
    except CannotRun as error:
        print(f"FAIL activity/{name}: can't run: {error}")
        return 1

    print(f"activity/{figures['level']}: {figures['source']}, clock {figures['period_ns']:g} ns")
    print(f"  nets                      {figures['nets']:,} driven, {figures['nets_named']:,} named in the source")
    print(f"  toggles per net and cycle {figures['toggles_per_net_cycle']:.4f}, "
          f"without the {figures['clock_nets']:,} clock nets {figures['toggles_per_net_cycle_without_clock']:.4f}")
    print(f"  registers                 {figures['registers']:,}, "
          f"share switching per cycle {figures['register_share_per_cycle']:.4f}")
    print(f"  SRAM accesses per cycle   {figures['sram_accesses_per_cycle']:.4f} summed over {len(figures['srams'])}")
    for sram in figures["srams"]:
        print(f"    {sram['instance']}  {sram['accesses_per_cycle']:.4f} ({sram['pins']})")
    Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.json).write_text(json.dumps(figures, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
