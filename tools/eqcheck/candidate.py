#!/usr/bin/env python3
import argparse
import sys

from flat_netlist import Netlist, NetlistError


def main():
    parser = argparse.ArgumentParser(description="copy of a layout's netlist in the form that the RTL reference has")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT",
                        help="an output that the reference leaves out")
    parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE.PIN=EXPRESSION",
                        help="a pin of an instance driven as the RTL drives it")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        for port in arguments.remove_output:
            netlist.remove_output(port)
            print(f"output {port} made an inner wire")
        for item in arguments.connect:
            target, separator, expression = item.partition("=")
            instance, dot, pin = target.rpartition(".")
            if not separator or not dot or not expression:
                raise NetlistError(f"--connect {item} is not INSTANCE.PIN=EXPRESSION")
            old = netlist.connections(instance).get(pin) if instance in netlist.instances else None
            netlist.connect(instance, pin, expression)
            print(f"{instance}.{pin} connected to {expression}, was {' '.join(old.split()) if old else 'open'}")
        netlist.write(arguments.output)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
