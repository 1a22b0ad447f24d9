import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                    help="connect a pin of the instance (a glob; the middle match is taken) to a constant")
parser.add_argument("--cell", default="*", help="cell glob that limits --tie and --swap")
parser.add_argument("--swap", nargs=3, metavar=("FIRST", "SECOND", "PIN"),
                    help="exchange the nets on a pin of two instances (globs; the middle match of each is taken)")
parser.add_argument("--cut-port", metavar="PORT", help="remove every connection of an output port bit")
arguments = parser.parse_args()

if not os.path.isfile(arguments.input):
    sys.exit(f"missing netlist {arguments.input}")
modules = netlist.parse(arguments.input)
module = modules[arguments.top]


def pick(pattern, pin):
    matches = [instance for instance in module.instances
               if fnmatch.fnmatchcase(instance.name.replace("/", "."), pattern)
               and fnmatch.fnmatchcase(instance.cell, arguments.cell) and pin in instance.pins]
    if not matches:
        sys.exit(f"no {arguments.cell} instance matches {pattern} with a pin {pin}")
    return matches[len(matches) // 2]


# TIE A PIN
if arguments.tie:
    pattern, pin, value = arguments.tie
    victim = pick(pattern, pin)
    victim.pins[pin] = value
    print(f"broken: {victim.cell} {victim.name} pin {pin} tied to {value}")

# SWAP TWO CONNECTIONS
if arguments.swap:
    first_pattern, second_pattern, pin = arguments.swap
    first = pick(first_pattern, pin)
    second = pick(second_pattern, pin)
    first.pins[pin], second.pins[pin] = second.pins[pin], first.pins[pin]
    print(f"broken: pin {pin} of {first.name} and {second.name} exchanged")

# CUT A PORT
if arguments.cut_port:
    key = netlist.net_key(arguments.cut_port)
    removed = 0
    for instance in module.instances:
        for pin, net in instance.pins.items():
            if netlist.net_key(net) == key:
                instance.pins[pin] = ""
                removed += 1
    before = len(module.assigns)
    module.assigns = [(left, right) for left, right in module.assigns
                      if key not in (netlist.net_key(left), netlist.net_key(right))]
    removed += before - len(module.assigns)
    if removed == 0:
        sys.exit(f"port {arguments.cut_port} has no connection to cut")
    print(f"broken: {removed} connections of {arguments.cut_port} removed")

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, "w") as handle:
    for other in modules.values():
        handle.write(other.text())
