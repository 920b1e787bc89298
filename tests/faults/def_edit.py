#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write_lines(path, lines):
    # The built file may be a link into another build, so the link itself is
    # replaced and its target is never written.
    temporary = path + ".fault"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, path)


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# CELL MASTERS
def swap_masters(lines, arguments):
    start, end = section(lines, "COMPONENTS")
    pattern = re.compile(r"^(    - )(\S+) (\S+)( .*)$")
    swapped = 0
    for i in range(start + 1, end):
        match = pattern.match(lines[i])
        if not match or not fnmatch.fnmatchcase(match.group(2), arguments.instances):
            continue
        if arguments.only_master and not fnmatch.fnmatchcase(match.group(3), arguments.only_master):
            continue
        lines[i] = f"{match.group(1)}{match.group(2)} {arguments.master}{match.group(4)}"
        swapped += 1
    if swapped == 0:
        sys.exit(f"def_edit: no instance matches {arguments.instances}")
    return f"{swapped} instances made {arguments.master}"


# ONE PIN TO ANOTHER NET, OR TO NONE
def move_pin(lines, arguments):
    start, end = section(lines, "NETS")
    token = f"( {escaped(arguments.instance)} {arguments.pin} )"
    found = [i for i in range(start + 1, end) if token in lines[i]]
    if len(found) != 1:
        sys.exit(f"def_edit: {token} is on {len(found)} lines of NETS, not one")
    lines[found[0]] = lines[found[0]].replace(" " + token, "").replace(token, "")
    if not arguments.net:
        return f"{arguments.instance}/{arguments.pin} left open"
    head = f"    - {escaped(arguments.net)} "
    target = [i for i in range(start + 1, end) if lines[i].startswith(head)]
    if len(target) != 1:
        sys.exit(f"def_edit: no net {arguments.net}")
    lines[target[0]] = lines[target[0]].replace(head, head + token + " ", 1)
    return f"{arguments.instance}/{arguments.pin} moved to {arguments.net}"


def tie_net(lines, arguments):
    # The net that a tie cell of the given master drives
    start, end = section(lines, "COMPONENTS")
    ties = set()
    for i in range(start + 1, end):
        fields = lines[i].split()
        if len(fields) > 2 and fields[0] == "-" and fields[2] == arguments.tie_master:
            ties.add(fields[1])
    start, end = section(lines, "NETS")
    for i in range(start + 1, end):
        if not lines[i].startswith("    - "):
            continue
        for instance in ties:
            if f"( {instance} {arguments.tie_pin} )" in lines[i]:
                return lines[i].split()[1].replace("\\", "")
    sys.exit(f"def_edit: no net driven by {arguments.tie_master}")


def tie_pin(lines, arguments):
    arguments.net = tie_net(lines, arguments)
    return move_pin(lines, arguments)


# ONE MORE ROW
def add_row(lines, arguments):
    rows = [i for i, line in enumerate(lines) if line.startswith("ROW ")]
    if not rows:
        sys.exit("def_edit: the DEF has no rows")
    fields = lines[rows[-1]].split()
    fields[1] = "ROW_fault"
    fields[3] = str(round(arguments.x * 1000))
    fields[4] = str(round(arguments.y * 1000))
    lines.insert(rows[-1] + 1, " ".join(fields))
    return f"row added at ({arguments.x}, {arguments.y}) um"


# ONE MORE ROUTED WIRE
# Special wiring, which alone carries its own width
def add_wire(lines, arguments):
    start, _ = section(lines, "SPECIALNETS")
    count = int(lines[start].split()[1])
    lines[start] = f"SPECIALNETS {count + 1} ;"
    x1, y1, x2, y2 = (round(value * 1000) for value in arguments.points)
    width = round(arguments.width * 1000)
    lines.insert(start + 1, f"    - fault_wire + USE SIGNAL + ROUTED {arguments.layer} {width} ( {x1} {y1} ) ( {x2} {y2} ) ;")
    return f"{arguments.layer} wire {arguments.width} um wide from ({arguments.points[0]}, {arguments.points[1]}) to ({arguments.points[2]}, {arguments.points[3]}) um"


def main():
    parser = argparse.ArgumentParser(description="Plant a deliberate test bug in a built DEF, in place.")
    parser.add_argument("def_file")
    commands = parser.add_subparsers(dest="command", required=True)

    master = commands.add_parser("master", help="give the matching instances another master")
    master.add_argument("instances", help="instance name pattern")
    master.add_argument("master")
    master.add_argument("--only-master", help="change only instances of masters matching this pattern")
    master.set_defaults(action=swap_masters)

    pin = commands.add_parser("pin", help="move one pin to another net, or leave it open")
    pin.add_argument("instance")
    pin.add_argument("pin")
    pin.add_argument("net", nargs="?")
    pin.set_defaults(action=move_pin)

    tie = commands.add_parser("tie", help="move one pin to the net of a tie cell")
    tie.add_argument("instance")
    tie.add_argument("pin")
    tie.add_argument("tie_master")
    tie.add_argument("tie_pin")
    tie.set_defaults(action=tie_pin)

    row = commands.add_parser("row", help="add a row like the last one at another origin")
    row.add_argument("x", type=float)
    row.add_argument("y", type=float)
    row.set_defaults(action=add_row)

    wire = commands.add_parser("wire", help="add a special net with one routed segment")
    wire.add_argument("layer")
    wire.add_argument("points", type=float, nargs=4, metavar="UM")
    wire.add_argument("--width", type=float, default=2.0, help="wire width in um")
    wire.set_defaults(action=add_wire)

    arguments = parser.parse_args()
    if not os.path.exists(arguments.def_file):
        sys.exit(f"def_edit: no layout {arguments.def_file}")
    lines = read_lines(arguments.def_file)
    note = arguments.action(lines, arguments)
    write_lines(arguments.def_file, lines)
    print(f"def_edit: {arguments.def_file}: {note}")


if __name__ == "__main__":
    main()
