#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

from flat_netlist import Netlist, NetlistError, pin_directions

# cells with the same inputs and another function; the output pin is renamed where the two differ
PARTNERS = {
    "nand2": "nor2",
    "nor2": "nand2",
    "and2": "or2",
    "or2": "and2",
    "nand3": "nor3",
    "nor3": "nand3",
    "a21oi": "o21ai",
    "o21ai": "a21oi",
    "xor2": "xnor2",
    "xnor2": "xor2",
}


def partner(cell, directions):
    match = re.fullmatch(r"(sg13g2_)([a-z0-9]+)_(\d+)", cell)
    if not match or match.group(2) not in PARTNERS:
        return None
    for strength in (match.group(3), "1"):
        other = f"{match.group(1)}{PARTNERS[match.group(2)]}_{strength}"
        if other in directions:
            break
    else:
        return None
    inputs = {pin for pin, direction in directions[cell].items() if direction == "input"}
    other_inputs = {pin for pin, direction in directions[other].items() if direction == "input"}
    outputs = [pin for pin, direction in directions[cell].items() if direction == "output"]
    other_outputs = [pin for pin, direction in directions[other].items() if direction == "output"]
    if inputs != other_inputs or len(outputs) != 1 or len(other_outputs) != 1:
        return None
    return other, {outputs[0]: other_outputs[0]} if outputs != other_outputs else {}


# the first gate with a partner in the fan-in of a register's data pin, nearest first
def find_gate(netlist, register, directions):
    drivers = {}
    for instance in netlist.instances:
        cell = netlist.cell(instance)
        for pin, net in netlist.connections(instance).items():
            if directions.get(cell, {}).get(pin) == "output" and net:
                drivers[net] = instance
    if register not in netlist.instances:
        raise NetlistError(f"no register {register} in {netlist.path}")
    data = netlist.connections(register).get("D")
    if not data:
        raise NetlistError(f"register {register} has no data pin")
    queue = deque([data])
    seen = set()
    while queue:
        net = queue.popleft()
        instance = drivers.get(net)
        if instance is None or instance in seen:
            continue
        seen.add(instance)
        cell = netlist.cell(instance)
        found = partner(cell, directions)
        if found:
            return instance, cell, found
        for pin, source in netlist.connections(instance).items():
            if directions[cell].get(pin) == "input":
                queue.append(source)
    raise NetlistError(f"no gate with a partner cell before {register}")


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with one gate before a register changed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="instance name of the register, without escapes")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        directions = pin_directions(arguments.liberty)
        instance, cell, (other, renamed) = find_gate(netlist, arguments.register, directions)
        netlist.replace_cell(instance, other, renamed)
        netlist.write(arguments.output)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1
    print(f"changed {instance} from {cell} to {other} before {arguments.register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
