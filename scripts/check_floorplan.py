#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import defaultdict

PHY_PORTS = "phy_*"
HOST_PORTS = ("spi_*", "irq_n")
CLOCK_PORTS = ("mii_txclk", "mii_rxclk", "rmii_refclk", "clk_sys", "rst_n", "sclk")
TEST_PORTS = ("test_mode", "scan_en", "scan_in*", "scan_out*")
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SUPPLY_PER_SIDE = {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1}
PAD_COUNT = 57
MACRO_ORIENTS = {"N": "R0", "FS": "MX"}
GRID_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
TOP_LAYER = "TopMetal2"
WIDE_LAYER = "TopMetal2"
WIDE_WIDTH = 5.0
WIDE_RUN = 50.0
WIDE_SPACING = 5.0
PLACED_UTILISATION_ROOM = 6.0  # points above the target left for the tree and repairs
FIRST_STAGE = re.compile(r"(^|[./])sync_q1(\$|\[|$)")  # first register of every synchroniser wrapper

SETTINGS_DUMP = r"""
package require json::write
source flow/settings.tcl
set names {core_utilisation macro_halo access_channel min_routing_layer max_routing_layer
           grid_layers cell_lefs scan_chain_count synchroniser_patterns spare_prefix}
set fields {}
foreach name $names {
  set value [set $name]
  if {$name in {grid_layers cell_lefs synchroniser_patterns}} {
    lappend fields $name [json::write array {*}[lmap item $value {json::write string $item}]]
  } else {
    lappend fields $name [json::write string $value]
  }
}
set sides {}
dict for {side entries} $pad_sides {
  lappend sides $side [json::write array {*}[lmap item $entries {json::write string $item}]]
}
lappend fields pad_sides [json::write object {*}$sides]
puts [json::write object {*}$fields]
"""


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)

    def check(self, condition, text):
        if not condition:
            self.add(text)


def read_settings():
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: the flow settings can't be read: {result.stderr.strip()}")
    settings = json.loads(result.stdout)
    for name in ("core_utilisation", "macro_halo", "access_channel"):
        settings[name] = float(settings[name])
    settings["scan_chain_count"] = int(settings["scan_chain_count"])
    return settings


def read_lefs(paths):
    """Class, size and pin directions of each master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(text):
    """DEF statements of one section, each as a list of words."""
    return [statement.split() for statement in text.split(";") if statement.strip()]


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    layout["dbu"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    layout["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, count_x, step_x))
    layout["rows"] = rows

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["x"] = int(words[index + 2])
                component["y"] = int(words[index + 3])
                component["orient"] = words[index + 5]
        components[words[1]] = component
    layout["components"] = components

    # Nets on the pads' pad pins are special, so both sections count.
    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for words in statements(section(text, name)):
            if words[0] != "-":
                continue
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            nets.setdefault(words[1], []).extend(connections)
    layout["nets"] = nets

    blockages = []
    for words in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" in words and "RECT" in words:
            index = words.index("RECT")
            blockages.append([int(words[index + 2]), int(words[index + 3]), int(words[index + 6]), int(words[index + 7])])
    layout["blockages"] = blockages

    # Supply wires as rectangles: a path segment widened by half its width
    special_layers = defaultdict(set)
    special_shapes = []
    for words in statements(section(text, "SPECIALNETS")):
        net = words[1] if words[0] == "-" else None
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") or index + 2 >= len(words):
                index += 1
                continue
            layer = words[index + 1]
            special_layers[net].add(layer)
            half = int(words[index + 2]) // 2 if words[index + 2].isdigit() else 0
            index += 3
            points = []
            while index < len(words) and words[index] not in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                if words[index] == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index += 4
                else:
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                special_shapes.append((layer, net, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    layout["special_layers"] = special_layers
    layout["special_shapes"] = special_shapes
    return layout


def box_of(component, master, dbu):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilisation(layout, masters, settings, failures, stage):
    rows = layout["rows"]
    if not rows:
        failures.add("the layout has no rows")
        return None
    dbu = layout["dbu"]
    heights = sorted({row[1] for row in rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = (min(row[0] for row in rows), heights[0],
            max(row[0] + row[2] * row[3] for row in rows), heights[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            failures.add(f"master {component['master']} is in no LEF")
            continue
        kind = master["class"]
        if kind.startswith("CORE") and "SPACER" not in kind or kind.startswith("BLOCK"):
            width, height = master["size"]
            used += width * height
    utilisation = 100.0 * used / core_area
    target = settings["core_utilisation"]
    if stage == "floorplan":
        failures.check(abs(utilisation - target) <= 0.5,
                       f"floorplan utilisation {utilisation:.2f}% is not the target {target:.0f}%")
    else:
        failures.check(target - 0.5 <= utilisation <= target + PLACED_UTILISATION_ROOM,
                       f"placed utilisation {utilisation:.2f}% lies outside {target:.0f}% to {target + PLACED_UTILISATION_ROOM:.0f}%")
    print(f"utilisation {utilisation:.2f}% of a core of {core_area / 1e6:.3f} mm2")
    return core


def check_macros(layout, masters, settings, failures):
    dbu = layout["dbu"]
    halo = round(settings["macro_halo"] * dbu)
    macros = {name: component for name, component in layout["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    failures.check(len(macros) == 12, f"{len(macros)} memories, not 12")
    boxes = {}
    for name, component in macros.items():
        orient = component["orient"]
        failures.check(orient in MACRO_ORIENTS, f"memory {name} stands in {orient}, not R0 or MX")
        failures.check(component["status"] == "FIXED", f"memory {name} is not fixed")
        boxes[name] = box_of(component, masters[component["master"]], dbu)
        die = layout["die"]
        box = boxes[name]
        failures.check(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3],
                       f"memory {name} lies outside the die")

    # Keep-out: no row and no cell within the halo
    for name, box in boxes.items():
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in layout["rows"]:
            row_box = (row[0], row[1], row[0] + row[2] * row[3], row[1] + 1)
            if overlaps(row_box, keep_out):
                failures.add(f"a row at ({row[0] / dbu:.2f}, {row[1] / dbu:.2f}) lies within the halo of {name}")
                break
        for other, other_box in boxes.items():
            if other != name and overlaps(box, other_box):
                failures.add(f"memories {name} and {other} overlap")
    for cell_name, component in layout["components"].items():
        master = masters.get(component["master"], {})
        if not master.get("class", "").startswith("CORE") or component["status"] is None:
            continue
        cell_box = box_of(component, master, dbu)
        for name, box in boxes.items():
            if overlaps(cell_box, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                failures.add(f"cell {cell_name} lies within the halo of {name}")
                break

    # Socket-buffer bands: pin edges face across the channel, and the gap
    # between the two banks of a row carries a placement blockage.
    banks = sorted((box[1], box[0], name) for name, box in boxes.items()
                   if macros[name]["master"].startswith("RM_IHPSG13_1P_512x64"))
    failures.check(len(banks) == 8, f"{len(banks)} socket-buffer banks, not 8")
    if len(banks) == 8:
        rows_of_banks = [banks[index:index + 2] for index in range(0, 8, 2)]
        expected = ["FS", "N", "FS", "N"]
        channel = round(settings["access_channel"] * dbu)
        for row_index, row in enumerate(rows_of_banks):
            for _, _, name in row:
                failures.check(macros[name]["orient"] == expected[row_index],
                               f"bank {name} faces away from its band's channel")
            left, right = sorted(boxes[name] for _, _, name in row)
            gap = (left[2], left[1], right[0], left[3])
            failures.check(any(overlaps(gap, blockage) for blockage in layout["blockages"]),
                           f"the gap between {row[0][2]} and {row[1][2]} has no placement blockage")
        for lower, upper in ((rows_of_banks[0], rows_of_banks[1]), (rows_of_banks[2], rows_of_banks[3])):
            opening = boxes[upper[0][2]][1] - boxes[lower[0][2]][3]
            failures.check(abs(opening - channel) <= dbu,
                           f"a band's access channel is {opening / dbu:.1f} um, not {channel / dbu:.1f} um")


def pad_of_ports(layout, masters):
    """Port name to its pad component, through the net on the pad's pad pin."""
    pads = {}
    for connections in layout["nets"].values():
        ports = [pin for instance, pin in connections if instance == "PIN"]
        for instance, pin in connections:
            component = layout["components"].get(instance)
            if component and masters.get(component["master"], {}).get("class", "").startswith("PAD") and pin == "pad":
                for port in ports:
                    pads[port.replace("\\", "")] = instance
    return pads


def side_of(component, master, layout):
    box = box_of(component, master, layout["dbu"])
    die = layout["die"]
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get), centre_x, centre_y


def check_pads(layout, masters, settings, failures):
    dbu = layout["dbu"]
    pad_components = {name: component for name, component in layout["components"].items()
                      if masters.get(component["master"], {}).get("class", "") in
                      ("PAD INPUT", "PAD OUTPUT", "PAD INOUT", "PAD POWER")}
    failures.check(len(pad_components) == PAD_COUNT, f"{len(pad_components)} pads, not {PAD_COUNT}")
    pads = pad_of_ports(layout, masters)
    wanted = {}
    for port in pads:
        if fnmatch.fnmatch(port, PHY_PORTS):
            wanted[port] = "west"
        elif any(fnmatch.fnmatch(port, pattern) for pattern in HOST_PORTS):
            wanted[port] = "east"
        elif port in CLOCK_PORTS:
            wanted[port] = "south"
        elif any(fnmatch.fnmatch(port, pattern) for pattern in TEST_PORTS):
            wanted[port] = "north"
        else:
            failures.add(f"port {port} belongs to no side")
    positions = {}
    for port, side in wanted.items():
        component = layout["components"][pads[port]]
        found, centre_x, centre_y = side_of(component, masters[component["master"]], layout)
        positions[port] = centre_x
        failures.check(found == side, f"port {port} is on the {found} side, not the {side}")
    for side, entries in settings["pad_sides"].items():
        for entry in entries:
            if entry not in SUPPLY_PER_SIDE and entry != "-":
                failures.check(wanted.get(entry) == side, f"the settings put {entry} on the {side} side")

    # South side: MAC clocks at the west end, clk_sys at the middle, sclk at the east end
    if all(port in positions for port in CLOCK_PORTS):
        die = layout["die"]
        middle = (die[0] + die[2]) / 2
        for port in ("mii_txclk", "mii_rxclk", "rmii_refclk"):
            failures.check(positions[port] < positions["clk_sys"], f"{port} is not west of clk_sys")
        failures.check(abs(positions["clk_sys"] - middle) <= 100 * dbu, "clk_sys is not at the middle of the south side")
        failures.check(positions["sclk"] > positions["rst_n"], "sclk is not at the east end")

    # Supply pads on each side, and an I/O filler beside each of them
    supplies = defaultdict(lambda: defaultdict(int))
    by_side = defaultdict(list)
    for name, component in pad_components.items():
        master = masters[component["master"]]
        side, centre_x, centre_y = side_of(component, master, layout)
        box = box_of(component, master, dbu)
        along = (box[0], box[2]) if side in ("north", "south") else (box[1], box[3])
        by_side[side].append((along, component["master"]))
        if component["master"] in SUPPLY_MASTERS:
            supplies[side][SUPPLY_MASTERS[component["master"]]] += 1
    for side in ("west", "east", "south", "north"):
        for kind, least in SUPPLY_PER_SIDE.items():
            failures.check(supplies[side][kind] >= least,
                           f"the {side} side has {supplies[side][kind]} {kind} pads, fewer than {least}")
        spans = sorted(by_side[side])
        for (first, first_master), (second, second_master) in zip(spans, spans[1:]):
            if first_master in SUPPLY_MASTERS or second_master in SUPPLY_MASTERS:
                failures.check(second[0] > first[1], f"a supply pad abuts another pad on the {side} side")


def check_wide_spacing(layout, failures):
    """Wide TopMetal2 lines keep 5 um apart where they run side by side for over 50 um."""
    dbu = layout["dbu"]
    shapes = [shape[2:] for shape in layout["special_shapes"] if shape[0] == WIDE_LAYER]
    wide = [shape for shape in shapes if min(shape[2] - shape[0], shape[3] - shape[1]) > WIDE_WIDTH * dbu]
    worst = None
    for first in wide:
        for second in shapes:
            if first is second:
                continue
            run_x = min(first[2], second[2]) - max(first[0], second[0])
            run_y = min(first[3], second[3]) - max(first[1], second[1])
            for run, gap in ((run_x, -run_y), (run_y, -run_x)):
                if run > WIDE_RUN * dbu and 0 < gap < WIDE_SPACING * dbu:
                    worst = gap if worst is None else min(worst, gap)
    if worst is not None:
        failures.add(f"wide {WIDE_LAYER} lines run side by side {worst / dbu:.2f} um apart")
    print(f"{len(wide)} wide {WIDE_LAYER} lines of {len(shapes)} checked for spacing")


def check_layers(layout, settings, failures):
    failures.check(settings["max_routing_layer"] == TOP_LAYER,
                   f"signal routing ends on {settings['max_routing_layer']}, not {TOP_LAYER}")
    failures.check(settings["min_routing_layer"] in ("Metal1", "Metal2"),
                   f"signal routing starts on {settings['min_routing_layer']}")
    for layer in GRID_LAYERS:
        failures.check(layer in settings["grid_layers"], f"the settings leave {layer} out of the grid")
        for net in ("VDD", "VSS"):
            failures.check(layer in layout["special_layers"].get(net, ()), f"{net} has no grid wire on {layer}")


class Netlist:
    """Drivers and loads of each net, by the LEF's pin directions."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in layout["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                master = self.master(instance)
                direction = master["pins"].get(pin, "INPUT") if master else "INPUT"
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master_name(self, instance):
        component = self.layout["components"].get(instance)
        return component["master"] if component else ""

    def master(self, instance):
        return self.masters.get(self.master_name(instance))

    def is_scan_flop(self, instance):
        master = self.master(instance)
        return bool(master) and "SCD" in master["pins"] and "SCE" in master["pins"]

    def repeater_output(self, instance, pin):
        """Output net and inversion of a buffer or inverter input, else None."""
        master = self.master_name(instance)
        if pin == "A" and fnmatch.fnmatch(master, "sg13g2_buf_*"):
            return self.net_of.get((instance, "X")), False
        if pin == "A" and fnmatch.fnmatch(master, "sg13g2_inv_*"):
            return self.net_of.get((instance, "Y")), True
        return None

    def through_buffers(self, net):
        """Loads of a net behind buffers and inverters, with their inversion."""
        found = []
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            for instance, pin in self.loads.get(current, []):
                repeater = self.repeater_output(instance, pin)
                if repeater:
                    pending.append((repeater[0], inverted != repeater[1]))
                else:
                    found.append((instance, pin, inverted))
        return found

    def source_of(self, net):
        """The driver of a net behind buffers and inverters, with the inversion."""
        inverted = False
        while net in self.driver:
            instance, pin = self.driver[net]
            master = self.master_name(instance)
            if instance != "PIN" and (fnmatch.fnmatch(master, "sg13g2_buf_*") or fnmatch.fnmatch(master, "sg13g2_inv_*")):
                inverted = inverted != fnmatch.fnmatch(master, "sg13g2_inv_*")
                net = self.net_of.get((instance, "A"))
                continue
            return instance, pin, inverted
        return None

    def clock_source(self, instance, pin="CLK"):
        """Cell that starts the tree of a clock pin, and whether it arrives inverted."""
        net = self.net_of.get((instance, pin))
        inverted = False
        while net in self.driver:
            driver, pin = self.driver[net]
            if driver == "PIN":
                return "port", inverted
            master = self.master_name(driver)
            if fnmatch.fnmatch(master, "sg13g2_buf_*") or fnmatch.fnmatch(master, "sg13g2_dlygate*"):
                net = self.net_of.get((driver, "A"))
            elif fnmatch.fnmatch(master, "sg13g2_inv_*"):
                inverted = not inverted
                net = self.net_of.get((driver, "A"))
            elif fnmatch.fnmatch(master, "sg13g2_*lgcp_*"):
                net = self.net_of.get((driver, "CLK"))
            else:
                return driver, inverted
        return "open", inverted


def is_synchroniser(name, patterns):
    parts = re.split(r"[./]", name.replace("\\", ""))
    return any(fnmatch.fnmatch(part, pattern) for part in parts[:-1] for pattern in patterns)


def is_first_stage(name):
    return bool(FIRST_STAGE.search(name.replace("\\", "")))


def check_junction(netlist, chain, previous, instance, latch, failures):
    """The lockup latch, or its absence, between two neighbours of a chain.

    Between flops of one edge in different trees a latch must open while
    the launching clock pin is low. A falling-edge flop hands to a
    rising-edge one half a cycle later without a latch; one that is there
    must open while the launching pin is high, or it adds a shift stage.
    """
    source, falling = netlist.clock_source(instance)
    previous_source, previous_falling = netlist.clock_source(previous)
    launching = (previous_source, previous_falling)
    if falling and not previous_falling:
        failures.add(f"chain {chain}: falling-edge {instance} follows rising-edge {previous}")
        return
    if previous_falling and not falling:
        wanted = "GATE"
    elif source != previous_source:
        wanted = "GATE_N"
    else:
        wanted = None
    if latch is None:
        if wanted == "GATE_N":
            failures.add(f"chain {chain}: {previous} and {instance} lie in different trees with no lockup latch")
        return
    pins = netlist.master(latch)["pins"] if netlist.master(latch) else {}
    gate = "GATE_N" if "GATE_N" in pins else "GATE"
    if wanted is not None and gate != wanted:
        phase = "low" if gate == "GATE_N" else "high"
        failures.add(f"chain {chain}: lockup latch {latch} after {previous} opens while the launching clock pin is {phase}")
    elif netlist.clock_source(latch, gate) != launching:
        failures.add(f"chain {chain}: lockup latch {latch} is not on the clock of {previous}")


def check_scan(layout, masters, settings, failures):
    netlist = Netlist(layout, masters)
    pads = pad_of_ports(layout, masters)
    # Spare flops hold no state until an ECO uses them, so they join no chain
    spares = [name for name in layout["components"] if name.startswith(settings["spare_prefix"])]
    flops = [name for name in layout["components"]
             if netlist.is_scan_flop(name) and not name.startswith(settings["spare_prefix"])]
    failures.check(len(flops) > 0, "the layout has no scan flops")
    if spares:
        tied = all(netlist.net_of.get((name, pin)) == netlist.net_of.get((name, "D"))
                   for name in spares if netlist.is_scan_flop(name) for pin in ("SCD", "SCE", "CLK"))
        failures.check(tied, "a spare flop has an input that is not tied with the others")
        print(f"spare cells: {len(spares)}")
    plain = [name for name, component in layout["components"].items()
             if re.fullmatch(r"sg13g2_dfrbpq?_\d", component["master"])]

    # Scan enable: every flop's SCE goes back to the scan_en pad
    enable_pad = pads.get("scan_en")
    for name in flops:
        source = netlist.source_of(netlist.net_of.get((name, "SCE")))
        if not source or source[0] != enable_pad or source[2]:
            failures.add(f"the scan enable of {name} does not come from the scan_en pad")
            break

    stitched = [name for name in flops if (name, "SCD") in netlist.net_of]
    if not stitched:
        failures.check(not plain, f"{len(plain)} flops have no scan, such as {plain[:1]}")
        print("scan chains not stitched yet")
        return
    seen = set()
    retimes = set()
    lengths = []
    for chain in range(settings["scan_chain_count"]):
        in_pad = pads.get(f"scan_in[{chain}]")
        out_pad = pads.get(f"scan_out[{chain}]")
        if in_pad is None or out_pad is None:
            failures.add(f"chain {chain} has no scan_in or scan_out pad")
            continue
        net = netlist.net_of.get((in_pad, "p2c"))
        members = []
        previous = None
        latch = None
        retime = None
        ended = False
        while net is not None:
            loads = netlist.through_buffers(net)
            scan_loads = [(instance, pin) for instance, pin, _ in loads
                          if (pin == "SCD" and netlist.is_scan_flop(instance))
                          or (instance == out_pad and pin == "c2p")]
            latches = [(instance, pin) for instance, pin, _ in loads
                       if fnmatch.fnmatch(netlist.master_name(instance), "sg13g2_dl*") and pin == "D"]
            # A plain rising-edge flop may stand between the scan_in pad and
            # a falling-edge head, as one shift stage with it.
            heads = [instance for instance, pin, _ in loads if pin == "D" and instance in plain]
            if not scan_loads and not latches and len(heads) == 1 and previous is None and retime is None:
                retime = heads[0]
                retimes.add(retime)
                net = netlist.net_of.get((retime, "Q"))
                continue
            if not scan_loads and len(latches) == 1 and latch is None:
                latch = latches[0][0]
                net = netlist.net_of.get((latch, "Q"))
                continue
            if len(scan_loads) != 1:
                failures.add(f"chain {chain} branches or stops after {latch or previous or in_pad}")
                break
            instance, pin = scan_loads[0]
            first_stage = previous is not None and is_first_stage(previous)
            if instance == out_pad:
                if first_stage:
                    failures.add(f"chain {chain}: synchroniser first stage {previous} drives scan_out[{chain}]")
                ended = True
                break
            if instance in seen:
                failures.add(f"chain {chain} loops at {instance}")
                break
            seen.add(instance)
            if previous is not None:
                check_junction(netlist, chain, previous, instance, latch, failures)
            elif retime is not None:
                if netlist.clock_source(retime)[1] or not netlist.clock_source(instance)[1]:
                    failures.add(f"chain {chain}: {retime} and {instance} are not a rising-edge flop ahead of a falling-edge head")
            if first_stage and latch is not None:
                failures.add(f"chain {chain}: synchroniser first stage {previous} feeds lockup latch {latch}")
            elif first_stage and netlist.clock_source(instance) != netlist.clock_source(previous):
                failures.add(f"chain {chain}: synchroniser first stage {previous} feeds {instance} of another clock")
            members.append(instance)
            previous = instance
            latch = None
            net = netlist.net_of.get((instance, "Q"))
        failures.check(ended, f"chain {chain} does not reach scan_out[{chain}]")
        if members:
            failures.check(not is_synchroniser(members[-1], settings["synchroniser_patterns"]),
                           f"chain {chain} ends on the synchroniser flop {members[-1]}")
        lengths.append(len(members))
        print(f"chain {chain}: {len(members)} flops")
    unstitched = sorted(set(plain) - retimes)
    failures.check(not unstitched, f"{len(unstitched)} flops have no scan, such as {unstitched[:1]}")
    missing = set(flops) - seen
    failures.check(not missing, f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:1]}")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= max(2, max(lengths) // 100),
                       f"chain lengths {lengths} are not balanced")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a DEF and the flow settings")
    parser.add_argument("def_file", help="floorplan or placed DEF")
    parser.add_argument("--stage", choices=("floorplan", "place"), required=True)
    arguments = parser.parse_args()

    settings = read_settings()
    masters = read_lefs(settings["cell_lefs"])
    layout = read_def(arguments.def_file)
    failures = Failures()
    check_utilisation(layout, masters, settings, failures, arguments.stage)
    check_macros(layout, masters, settings, failures)
    check_pads(layout, masters, settings, failures)
    check_layers(layout, settings, failures)
    check_wide_spacing(layout, failures)
    check_scan(layout, masters, settings, failures)

    for item in failures.items:
        print(f"FAIL {item}")
    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
