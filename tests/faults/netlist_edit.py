#!/usr/bin/env python3
import argparse
import os
import re
import sys


def instance_span(text, instance):
    # From the master's name to the closing of the port list
    name = re.escape(instance if not instance.startswith("\\") else instance + " ")
    match = re.search(r"^(\s*)(\S+)(\s+)" + name + r"\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"netlist_edit: no instance {instance}")
    end = text.index(");", match.end())
    return match, end


def swap_cell(text, arguments):
    match, _ = instance_span(text, arguments.instance)
    old = match.group(2)
    text = text[:match.start(2)] + arguments.master + text[match.end(2):]
    return text, f"{arguments.instance} made {arguments.master} (was {old})"


def swap_first(text, arguments):
    match = re.search(r"^\s*" + re.escape(arguments.old_master) + r"\s+(\S+)\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"netlist_edit: no instance of {arguments.old_master}")
    arguments.instance = match.group(1)
    return swap_cell(text, arguments)


def drive_pin(text, arguments):
    match, end = instance_span(text, arguments.instance)
    ports = text[match.end():end]
    pin = re.search(r"\." + re.escape(arguments.pin) + r"\((.*?)\)\s*(,|$)", ports, re.DOTALL)
    if not pin:
        sys.exit(f"netlist_edit: {arguments.instance} has no pin {arguments.pin}")
    start = match.end() + pin.start(1)
    stop = match.end() + pin.end(1)
    old = text[start:stop].strip()
    text = text[:start] + arguments.value + text[stop:]
    return text, f"{arguments.instance}.{arguments.pin} takes {arguments.value} (was {old})"


def main():
    parser = argparse.ArgumentParser(description="Plant a deliberate test bug in a built netlist, in place.")
    parser.add_argument("netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    cell = commands.add_parser("cell", help="give one instance another master with the same pins")
    cell.add_argument("instance")
    cell.add_argument("master")
    cell.set_defaults(action=swap_cell)

    first = commands.add_parser("first", help="give the first instance of a master another master with the same pins")
    first.add_argument("old_master")
    first.add_argument("master")
    first.set_defaults(action=swap_first)

    pin = commands.add_parser("pin", help="connect one pin of an instance to a value or another net")
    pin.add_argument("instance")
    pin.add_argument("pin")
    pin.add_argument("value")
    pin.set_defaults(action=drive_pin)

    arguments = parser.parse_args()
    if not os.path.exists(arguments.netlist):
        sys.exit(f"netlist_edit: no netlist {arguments.netlist}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    text, note = arguments.action(text, arguments)

    # The built file may be a link into another build, so the link itself is
    # replaced and its target is never written.
    temporary = arguments.netlist + ".fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.netlist)
    print(f"netlist_edit: {arguments.netlist}: {note}")


if __name__ == "__main__":
    main()
