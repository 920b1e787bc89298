#!/usr/bin/env python3
import argparse
import os
import re
import sys

BOARD_LOAD_PF = 10.0
TABLE_KINDS_ORDERED = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
TABLE_KINDS = set(TABLE_KINDS_ORDERED)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

# LIBERTY READER


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def number(self, name):
        value = self.attributes.get(name)
        return None if value is None else float(value)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    items = tokens(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(items):
        item = items[position]
        if item == "}":
            stack.pop()
            position += 1
            continue
        following = items[position + 1] if position + 1 < len(items) else ""
        if following == ":":
            end = items.index(";", position)
            stack[-1].attributes[item] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = items.index(")", position)
            args = [value.strip('"') for value in items[position + 2:close] if value != ","]
            after = items[close + 1] if close + 1 < len(items) else ";"
            if after == "{":
                group = Group(item, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[item] = args
                position = close + 2 if after == ";" else close + 1
        else:
            position += 1
    return root


def numbers(argument):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(argument)) if value]


# TABLES


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "", Group("", []))
        variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
        index_1 = numbers(group.attributes.get("index_1") or template.attributes.get("index_1", []))
        index_2 = numbers(group.attributes.get("index_2") or template.attributes.get("index_2", []))
        values = numbers(group.attributes["values"])
        if variables[0] != "input_net_transition" or variables[1] != "total_output_net_capacitance":
            raise ValueError(f"table {group.kind} has variables {variables}")
        if len(values) != len(index_1) * len(index_2):
            raise ValueError(f"table {group.kind} has {len(values)} values for {len(index_1)} x {len(index_2)}")
        self.slews = index_1
        self.loads = index_2
        self.rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]

    def at(self, slew, load):
        # Linear between the two nearest points, and beyond the last two
        # points on either axis, as the timer extends a table.
        def bracket(axis, value):
            upper = next((i for i in range(1, len(axis)) if axis[i] >= value), len(axis) - 1)
            lower = upper - 1
            return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

        row_low, row_high, row_weight = bracket(self.slews, slew)
        column_low, column_high, column_weight = bracket(self.loads, load)

        def along_load(row):
            values = self.rows[row]
            return values[column_low] + column_weight * (values[column_high] - values[column_low])

        low = along_load(row_low)
        return low + row_weight * (along_load(row_high) - low)


# PADS


def inout_pads(library):
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    pads = []
    for cell in library.children("cell"):
        for pin in cell.children("pin"):
            if pin.attributes.get("direction") != "inout" or pin.args[0] != "pad":
                continue
            arcs = {}
            for timing in pin.children("timing"):
                related = timing.attributes.get("related_pin")
                kind = timing.attributes.get("timing_type", "combinational")
                tables = {}
                for group in timing.groups:
                    if group.kind in TABLE_KINDS:
                        tables[group.kind] = Table(group, templates)
                arcs[(related, kind)] = tables
            pads.append((cell.args[0], pin, arcs))
    return pads


def own_capacitance(pin, edge):
    # The timer loads a pin with the upper end of its range in a max
    # analysis, which is what sign-off reports, not the nominal value.
    bounds = pin.attributes.get(f"{edge}_capacitance_range")
    if bounds:
        return max(numbers(bounds))
    value = pin.number(f"{edge}_capacitance")
    return pin.number("capacitance") if value is None else value


def largest_index(arcs):
    return max((max(table.loads) for tables in arcs.values() for table in tables.values()), default=None)


def corner_name(path):
    return os.path.basename(path).removeprefix("sg13g2_io_").removesuffix(".lib")


def text(value, digits=3):
    return "none" if value is None else f"{value:.{digits}f}"


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--board-load", type=float, default=BOARD_LOAD_PF, help="board load in pF")
    parser.add_argument("--pad", default="sg13g2_IOPadInOut30mA", help="the pad that the design uses")
    parser.add_argument("libraries", nargs="+", help="I/O Liberty files, one a corner")
    options = parser.parse_args()

    corners = []
    for path in options.libraries:
        with open(path) as handle:
            root = parse(handle.read())
        libraries = root.children("library")
        if not libraries:
            sys.exit(f"{path}: no library group")
        library = libraries[0]
        if library.attributes.get("capacitive_load_unit") != ["1", "pf"] or library.attributes.get("time_unit") != "1ns":
            sys.exit(f"{path}: units are not pF and ns")
        pads = inout_pads(library)
        if not pads:
            sys.exit(f"{path}: no cell with an inout pad pin")
        default_own = library.number("default_inout_pin_cap") or 0.0
        corners.append((corner_name(path), path, {name: (pin, arcs) for name, pin, arcs in pads}, default_own))

    names = sorted({name for _, _, pads, _ in corners for name in pads})
    print(f".. Generated by scripts/pad_load.py --board-load {options.board_load:g} --pad {options.pad}")
    print(".. " + " ".join(path.replace(os.environ.get("PDK_ROOT", "\0"), "$PDK_ROOT") for _, path, _, _ in corners))
    print()

    # LIMITS OF EVERY BIDIRECTIONAL PAD
    rows = []
    for name in names:
        for corner, _, pads, default_own in corners:
            if name not in pads:
                rows.append([f"``{name}``", corner, "absent", "", "", "", "", "no"])
                continue
            pin, arcs = pads[name]
            own = pin.number("capacitance")
            own_text = text(own)
            if own is None:
                own = default_own
                own_text = f"{text(own)} (default)"
            upper = max(own, own_capacitance(pin, "rise") or own, own_capacitance(pin, "fall") or own)
            limit = pin.number("max_capacitance")
            index = largest_index(arcs)
            need = options.board_load + upper
            drives = any(related == "c2p" for related, _ in arcs)
            reaches = limit is not None and limit >= need and index is not None and index >= need
            verdict = "yes" if drives and reaches else "no" if drives else "no, no core driver"
            rows.append([f"``{name}``", corner, own_text, text(upper), text(limit), text(index, 1), f"{need:.3f}", verdict])
    header = ["cell", "corner", "own (pF)", "own, max (pF)", "max_capacitance (pF)", "largest index (pF)", "needed (pF)",
              "serves"]
    print(rst_table(header, rows))
    print()

    # THE USED PAD AT THE BOARD LOAD
    rows = []
    for corner, _, pads, _ in corners:
        if options.pad not in pads:
            sys.exit(f"{corner}: {options.pad} has no inout pad pin")
        pin, arcs = pads[options.pad]
        loads = {edge: options.board_load + own_capacitance(pin, edge) for edge in ("rise", "fall")}
        for (related, kind), tables in sorted(arcs.items()):
            # a disable arc ends at high impedance, so no load enters it
            if kind == "three_state_disable":
                continue
            if not TABLE_KINDS <= tables.keys():
                sys.exit(f"{corner}: {options.pad} arc from {related} lacks a delay or transition table")
            beyond = any(max(loads.values()) > max(table.loads) for table in tables.values())
            slews = tables["cell_rise"].slews
            for slew in (min(slews), max(slews)):
                figures = [tables[table_kind].at(slew, loads["rise" if "rise" in table_kind else "fall"])
                           for table_kind in TABLE_KINDS_ORDERED]
                load_text = f"{loads['rise']:.3f}, {loads['fall']:.3f}" + (", extrapolated" if beyond else "")
                rows.append([corner, f"``{related}`` {kind}", f"{slew:g}", load_text, *[f"{value:.3f}" for value in figures]])
    header = ["corner", "arc", "input edge (ns)", "load rise, fall (pF)", "delay rise (ns)", "delay fall (ns)", "slew rise (ns)",
              "slew fall (ns)"]
    print(rst_table(header, rows))

if __name__ == "__main__":
    main()
