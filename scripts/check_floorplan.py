#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Floorplan and scan targets of a placed bank
# =============================================================================
"""Floorplan and scan targets of a placed lookup bank and its flow settings."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
FROZEN_SIDE         = 126.63
UTILIZATION_TARGET  = 0.52
GROWTH              = (1.08, 1.24)
TOP_LAYER           = "M5"
SUPPLY_PIN_LAYER    = "M5"
PIN_EDGE            = "top"
SCAN_CHAINS         = 4
ECO_REACH           = 10.0

NODE_SRAM           = "fakeram7_64x256"
POINTER_SRAM        = "fakeram7_128x64"
LIST_SRAM           = "fakeram_256x64"
LIST_ORIENTATIONS   = ("N", "FN", "N")
MACRO_ORIENTATIONS  = ("N", "FN")

ORIENTATION_NAMES   = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                       "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# The synchronizer wrappers name their stages "first" and "second". Only
# the reset synchronizers' stay plain flops.
SYNCHRONIZER_FIRST  = ["first$*", "*.first$*"]
SYNCHRONIZER_STAGES = SYNCHRONIZER_FIRST + ["second$*", "*.second$*"]

# A macro placed by the flow is snapped down to the placement grid, so it may
# stand short of an edge or a neighbour by up to one grid step.
SNAP_X              = 0.054
SNAP_Y              = 0.048

# SRAMs that stand back to back keep a gap of one row pitch, less a snap
# step, and never less than the M4 spacing beside wide metal.
MACRO_GAP           = 0.54
MACRO_GAP_MIN       = 0.072

PHYSICAL_ONLY       = re.compile(r"^(FILLER|DECAP)")
BUFFER              = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER            = re.compile(r"^(INV|CKINV)")
ROUTE_KEYS          = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


class Report:
    def __init__(self):
        self.lines = []
        self.faults = 0

    def note(self, check, text):
        self.lines.append(f"ok    {check:<12} {text}")

    def remark(self, check, text):
        self.lines.append(f"note  {check:<12} {text}")

    def fault(self, check, text):
        self.lines.append(f"FAIL  {check:<12} {text}")
        self.faults += 1


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.masters = {}
        self.layers = []
        self.vias = {}
        self.sites = {}

    def read(self, path):
        # Named blocks end with "END name", ports and obstructions with a
        # bare END. Quoted properties may span lines and are skipped whole.
        text = re.sub(r'"[^"]*"', '""', Path(path).read_text())
        block = name = None
        master = pin = pin_name = None
        in_port = in_obstruction = False
        for line in text.splitlines():
            word = line.split()
            if not word or word[0].startswith("#"):
                continue
            key = word[0]
            if block is None:
                if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and len(word) > 1:
                    block, name = key, word[1]
                    if key == "LAYER" and name not in self.layers:
                        self.layers.append(name)
                    if key == "MACRO":
                        master = Master(name)
                elif key in ("UNITS", "PROPERTYDEFINITIONS"):
                    block, name = key, key
                continue
            if key == "END" and len(word) > 1 and word[1] == name and not in_port:
                if block == "MACRO":
                    self.masters[name] = master
                block = name = None
                continue
            if block == "VIA" and key == "LAYER":
                self.vias.setdefault(name, set()).add(word[1])
            elif block == "SITE" and key == "SIZE":
                self.sites[name] = (float(word[1]), float(word[3]))
            elif block == "MACRO":
                if in_obstruction:
                    in_obstruction = key != "END"
                elif in_port:
                    if key == "END":
                        in_port = False
                    elif key == "LAYER":
                        pin["layer"] = word[1]
                    elif key == "RECT":
                        pin["rects"].append((pin["layer"], *map(float, word[1:5])))
                elif key == "OBS":
                    in_obstruction = True
                elif key == "CLASS":
                    master.block = word[1] == "BLOCK"
                elif key == "SIZE":
                    master.width, master.height = float(word[1]), float(word[3])
                elif key == "PIN":
                    pin_name = word[1]
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rects": [], "layer": None}
                    master.pins[pin_name] = pin
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = word[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = word[1]
                elif key == "PORT":
                    in_port = True
                elif key == "END" and word[1:2] == [pin_name]:
                    pin = pin_name = None

    def layer_index(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def place(x, y, width, height, orientation):
    """Maps a point of a master onto its placed box, corner at the origin."""
    return {
        "N":  (x, y),                   "S":  (width - x, height - y),
        "FN": (width - x, y),           "FS": (x, height - y),
        "W":  (height - y, x),          "E":  (y, width - x),
        "FW": (y, x),                   "FE": (height - y, width - x),
    }[orientation]


def rotated(orientation):
    return orientation in ("W", "E", "FW", "FE")


class Design:
    def __init__(self, path, library):
        self.library = library
        text = re.sub(r"^\s*#.*$", "", Path(path).read_text(), flags=re.M)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        self.unit = float(units.group(1)) if units else 1000.0
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        self.die = tuple(int(value) / self.unit for value in die.groups()) if die else None
        self.rows = [self.row(match) for match in re.finditer(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
        self.vias = {}
        for statement in self.section(text, "VIAS"):
            words = statement.split()
            layers = set()
            for index, word in enumerate(words[:-1]):
                if word == "LAYERS":
                    layers.update(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON"):
                    layers.add(words[index + 1])
            self.vias[words[1]] = layers
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            location = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    location = (int(words[index + 2]) / self.unit, int(words[index + 3]) / self.unit,
                                words[index + 5], word)
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            self.pins.update(self.pin(statement.split()))
        self.nets = {}
        self.net_layers = {}
        for statement in self.section(text, "NETS"):
            self.net(statement.split(), self.nets, self.net_layers)
        self.special_layers = {}
        for statement in self.section(text, "SPECIALNETS"):
            self.net(statement.split(), {}, self.special_layers)
        self.pin_net = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
        if not match:
            return []
        return [statement for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    def row(self, match):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        width, height = self.library.sites.get(site, (int(step_x) / self.unit, 0.27))
        x, y = int(x) / self.unit, int(y) / self.unit
        return (x, y, x + max(int(count_x) * int(step_x) / self.unit, width),
                y + max(int(count_y) * int(step_y) / self.unit, height))

    def pin(self, words):
        name = words[1]
        entry = {"net": None, "use": "SIGNAL", "direction": "INPUT", "ports": []}
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "PORT" and shapes:
                entry["ports"].append((shapes, None))
                shapes = []
            elif word == "LAYER":
                layer = words[index + 1]
                while words[index] != "(":
                    index += 1
                coordinates = [int(words[index + offset]) / self.unit for offset in (1, 2, 5, 6)]
                shapes.append((layer, *coordinates))
                index += 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 2]) / self.unit, int(words[index + 3]) / self.unit, words[index + 5])
                entry["ports"].append((shapes, origin))
                shapes = []
                index += 6
                continue
            index += 1
        if shapes:
            entry["ports"].append((shapes, None))
        return {name: entry}

    def net(self, words, nets, layers):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        used = set()
        for position in range(index, len(words) - 1):
            word = words[position]
            if word in ROUTE_KEYS or (word in ("RECT", "POLYGON") and words[position - 1] == "+"):
                used.add(words[position + 1])
            elif word in self.vias:
                used.update(self.vias[word])
            elif word in self.library.vias:
                used.update(self.library.vias[word])
        nets[name] = connections
        if used:
            layers[name] = used

    def master(self, instance):
        return self.library.masters.get(self.components[instance][0])

    def box(self, instance):
        master = self.master(instance)
        x, y, orientation, _ = self.components[instance][1]
        width, height = (master.height, master.width) if rotated(orientation) else (master.width, master.height)
        return (x, y, x + width, y + height)

    def pin_box(self, instance, patterns):
        master = self.master(instance)
        x, y, orientation, _ = self.components[instance][1]
        corners = []
        for name, pin in master.pins.items():
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            for _, x1, y1, x2, y2 in pin["rects"]:
                for point in ((x1, y1), (x2, y2)):
                    px, py = place(*point, master.width, master.height, orientation)
                    corners.append((x + px, y + py))
        if not corners:
            return None
        return (min(c[0] for c in corners), min(c[1] for c in corners),
                max(c[0] for c in corners), max(c[1] for c in corners))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
SETTINGS = {
    "side":             ("floorplan.tcl", r"^\s*set\s+side\s+([0-9.]+)"),
    "signal_layers":    ("setup.tcl",     r"set_routing_layers\s.*-signal\s+(\S+)"),
    "clock_layers":     ("setup.tcl",     r"set_routing_layers\s.*-clock\s+(\S+)"),
    "scan_chains":      ("setup.tcl",     r"^\s*set\s+::scan_chains\s+(\d+)"),
    "test_ports":       ("setup.tcl",     r"^\s*set\s+::test_ports\s+\{([^}]*)\}"),
    "scan_not_last":    ("setup.tcl",     r"^\s*set\s+::scan_not_last\s+\{([^}]*)\}"),
    "supply_pins":      ("pdn.tcl",       r"define_pdn_grid\s.*-pins\s+\{?([A-Za-z0-9 ]+?)\}?\s*$"),
    "pin_edge":         ("pins.tcl",      r"set_io_pin_constraint\s+-region\s+([a-z]+):\*"),
    "pin_layers":       ("pins.tcl",      r"place_pins\s+-hor_layers\s+(\S+)\s+-ver_layers\s+(\S+)"),
    "eco_reach":        ("place.tcl",     r"^\s*set\s+eco_reach\s+([0-9.]+)"),
    "eco_density":      ("place.tcl",     r"^\s*set\s+eco_density\s+([0-9.]+)"),
    "eco_pins":         ("place.tcl",     r"flow_macro_pin_box\s+\$inst\s+\{([^}]*)\}"),
}
OPTIONAL_SETTINGS = {"scan_not_last"}


def read_settings(folder, report):
    settings = {}
    for key, (file, pattern) in SETTINGS.items():
        path = Path(folder) / file
        text = path.read_text() if path.exists() else ""
        match = re.search(pattern, text, re.M)
        if match:
            settings[key] = match.groups() if len(match.groups()) > 1 else match.group(1)
        elif key not in OPTIONAL_SETTINGS:
            report.fault("settings", f"{key} not found in {path}")
    return settings


def layer_range(text):
    low, _, high = text.partition("-")
    return low, high or low


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_outline(design, settings, report):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    side = float(settings.get("side", "nan"))
    tolerance = 1.0 / design.unit
    text = f"die {width:.3f} x {height:.3f} um, flow side {side:g} um, frozen side {FROZEN_SIDE:g} um"
    if abs(width - height) > tolerance:
        report.fault("outline", f"{text}: not square")
    elif abs(width - side) > tolerance or abs(side - FROZEN_SIDE) > tolerance:
        report.fault("outline", f"{text}: not the side fixed at RTL freeze")
    else:
        report.note("outline", text)


def check_utilization(design, report):
    if not design.rows:
        report.fault("utilization", "no rows, so no core")
        return
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))
    cells = taps = macros = 0.0
    for instance, (master_name, location) in design.components.items():
        master = design.master(instance)
        if master is None or location is None:
            continue
        size = master.width * master.height
        if master.block:
            macros += size
        elif master_name.startswith("TAPCELL"):
            taps += size
        elif not PHYSICAL_ONLY.match(master_name):
            cells += size
    # Cells are only added after placement, so a placed bank above the target
    # cannot reach it at this side. Too low a figure is only remarked on,
    # since the outline is set anew at RTL freeze.
    core_area = area(core)
    utilization = (cells + taps + macros) / core_area
    room = UTILIZATION_TARGET * core_area - macros - taps
    lowest = (macros + taps + room / GROWTH[1]) / core_area
    routed = [(macros + taps + cells * growth) / core_area for growth in GROWTH]
    text = (f"{utilization:.1%} of {core_area:.1f} um2 (cells {cells:.1f}, taps {taps:.1f}, "
            f"macros {macros:.1f} um2), routed {routed[0]:.1%} to {routed[1]:.1%}")
    if utilization > UTILIZATION_TARGET:
        report.fault("utilization", f"{text}: above {UTILIZATION_TARGET:.0%}, the outline cannot hold the target")
    else:
        report.note("utilization", f"{text}, ceiling {UTILIZATION_TARGET:.0%}")
    if utilization < lowest:
        report.remark("utilization", f"below {lowest:.1%}: even {GROWTH[1] - 1:.0%} growth "
                                     f"stays under {UTILIZATION_TARGET:.0%} at the trial side")


def check_macros(design, report):
    macros = {}
    for instance, (master_name, _) in design.components.items():
        master = design.master(instance)
        if master is not None and master.block:
            macros.setdefault(master_name, []).append(instance)
    for instances in macros.values():
        instances.sort(key=lambda name: [int(part) if part.isdigit() else part
                                         for part in re.split(r"(\d+)", name)])
    counts = {NODE_SRAM: 1, POINTER_SRAM: 1, LIST_SRAM: len(LIST_ORIENTATIONS)}
    for master_name in sorted(set(counts) | set(macros)):
        found = len(macros.get(master_name, []))
        if found != counts.get(master_name, 0):
            report.fault("macros", f"{found} instances of {master_name}, expected {counts.get(master_name, 0)}")
    if any(len(macros.get(name, [])) != count for name, count in counts.items()):
        return

    x1, y1, x2, y2 = design.die
    node = macros[NODE_SRAM][0]
    pointer = macros[POINTER_SRAM][0]
    lists = macros[LIST_SRAM]
    boxes = {instance: design.box(instance) for instance in [node, pointer, *lists]}
    expected = {node: "FN", pointer: "FN", **dict(zip(lists, LIST_ORIENTATIONS))}
    roles = {node: "node SRAM", pointer: "pointer SRAM",
             **{instance: f"list SRAM level {level}" for level, instance in enumerate(lists, 1)}}

    for instance, orientation in expected.items():
        found = design.components[instance][1][2]
        text = f"{roles[instance]} {instance} {ORIENTATION_NAMES.get(found, found)}"
        if found not in MACRO_ORIENTATIONS or found != orientation:
            report.fault("macros", f"{text}, expected {ORIENTATION_NAMES[orientation]}")

    def near(value, goal, step):
        return goal - 1e-6 <= value <= goal + step + 1e-6

    def near_below(value, goal, step):
        return goal - step - 1e-6 <= value <= goal + 1e-6

    def back_to_back(low_edge, high_edge, step):
        return MACRO_GAP_MIN - 1e-6 <= high_edge - low_edge <= MACRO_GAP + step + 1e-6

    node_box, pointer_box = boxes[node], boxes[pointer]
    first, second, third = (boxes[instance] for instance in lists)
    rules = [
        (node, near_below(node_box[0], x1, 0) and near_below(node_box[1], y1, 0),
         "at the south-west corner"),
        (pointer, near_below(pointer_box[0], x1, 0) and back_to_back(node_box[3], pointer_box[1], SNAP_Y),
         "on the west edge above the node SRAM, one row pitch apart"),
        (lists[0], near_below(first[1], y1, 0) and first[0] > node_box[2] and back_to_back(first[2], second[0], SNAP_X),
         "on the south edge east of channel C1, one row pitch from level 2"),
        (lists[1], near_below(second[1], y1, 0) and second[2] < third[0],
         "on the south edge west of channel C2"),
        (lists[2], near_below(third[1], y1, 0) and near_below(third[2], x2, SNAP_X),
         "at the south-east corner"),
    ]
    for instance, good, text in rules:
        box = boxes[instance]
        where = f"({box[0]:.3f} {box[1]:.3f}) to ({box[2]:.3f} {box[3]:.3f})"
        if good:
            orientation = design.components[instance][1][2]
            report.note("macros", f"{roles[instance]} {ORIENTATION_NAMES.get(orientation, orientation)} {where} {text}")
        else:
            report.fault("macros", f"{roles[instance]} {instance} {where}, expected {text}")
    for instance, box in boxes.items():
        if box[0] < x1 - 1e-6 or box[1] < y1 - 1e-6 or box[2] > x2 + 1e-6 or box[3] > y2 + 1e-6:
            report.fault("macros", f"{roles[instance]} {instance} lies outside the die")
    report.note("macros", f"channel C1 {first[0] - node_box[2]:.2f} um, channel C2 {third[0] - second[2]:.2f} um")


def check_keep_outs(design, settings, report):
    reach = float(settings.get("eco_reach", "nan"))
    limit = float(settings.get("eco_density", "nan")) / 100.0
    if abs(reach - ECO_REACH) > 1e-6:
        report.fault("keep-outs", f"flow reach {reach:g} um, expected {ECO_REACH:g} um")
    patterns = settings.get("eco_pins", "").split()
    x1, y1, x2, y2 = design.die
    macros = [instance for instance in design.components
              if design.master(instance) is not None and design.master(instance).block]
    cells = [instance for instance, (master_name, location) in design.components.items()
             if location is not None and design.master(instance) is not None
             and not design.master(instance).block and not PHYSICAL_ONLY.match(master_name)]
    cell_boxes = [design.box(instance) for instance in cells]
    for macro in sorted(macros):
        pins = design.pin_box(macro, patterns)
        if pins is None:
            report.fault("keep-outs", f"{macro} has no pin named {' '.join(patterns)}")
            continue
        region = (max(x1, pins[0] - ECO_REACH), max(y1, pins[1] - ECO_REACH),
                  min(x2, pins[2] + ECO_REACH), min(y2, pins[3] + ECO_REACH))
        free = area(region) - sum(overlap(region, design.box(other)) for other in macros)
        used = sum(overlap(region, box) for box in cell_boxes)
        density = used / free if free > 0 else 1.0
        text = (f"{macro} region ({region[0]:.1f} {region[1]:.1f}) to ({region[2]:.1f} {region[3]:.1f}) "
                f"density {density:.1%}, limit {limit:.0%}")
        if density > limit:
            report.fault("keep-outs", text)
        else:
            report.note("keep-outs", text)


def check_pins(design, settings, report):
    x1, y1, x2, y2 = design.die
    edge = settings.get("pin_edge")
    if edge != PIN_EDGE:
        report.fault("pins", f"flow places signal pins on the {edge} edge, expected {PIN_EDGE}")
    top = design.library.layer_index(TOP_LAYER)
    wrong_edge, wrong_layer, unplaced = [], [], []
    signals = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        boxes = []
        for shapes, origin in pin["ports"]:
            if origin is None:
                continue
            ox, oy, orientation = origin
            for layer, *corners in shapes:
                points = [place(corners[0], corners[1], 0, 0, orientation),
                          place(corners[2], corners[3], 0, 0, orientation)]
                boxes.append((layer, ox + min(p[0] for p in points), oy + min(p[1] for p in points),
                              ox + max(p[0] for p in points), oy + max(p[1] for p in points)))
        if not boxes:
            unplaced.append(name)
            continue
        if not all(abs(box[4] - y2) < 1e-6 and x1 <= box[1] and box[3] <= x2 for box in boxes):
            wrong_edge.append(name)
        if any(design.library.layer_index(box[0]) > top for box in boxes):
            wrong_layer.append(name)
    for names, text in ((unplaced, "unplaced"), (wrong_edge, "off the north edge"),
                        (wrong_layer, f"above {TOP_LAYER}")):
        if names:
            report.fault("pins", f"{len(names)} signal pins {text}: {' '.join(names[:8])}")
    if not (unplaced or wrong_edge or wrong_layer):
        report.note("pins", f"{signals} signal pins on the north edge, on {TOP_LAYER} or below")


def check_layers(design, settings, report):
    library = design.library
    top = library.layer_index(TOP_LAYER)
    for key in ("signal_layers", "clock_layers"):
        if key in settings:
            low, high = layer_range(settings[key])
            if library.layer_index(high) > top or library.layer_index(high) < 0:
                report.fault("layers", f"flow routes {key.split('_')[0]} nets up to {high}, above {TOP_LAYER}")
            else:
                report.note("layers", f"flow routes {key.split('_')[0]} nets on {low} to {high}")
    for layer in settings.get("pin_layers", ()):
        if library.layer_index(layer) > top:
            report.fault("layers", f"flow places pins on {layer}, above {TOP_LAYER}")
    supply = settings.get("supply_pins", "").split()
    if supply != [SUPPLY_PIN_LAYER]:
        report.fault("layers", f"flow makes supply pins on {' '.join(supply) or 'nothing'}, expected {SUPPLY_PIN_LAYER}")

    supplies = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        report.fault("layers", "no supply pins")
    for name, pin in sorted(supplies.items()):
        layers = {shape[0] for shapes, _ in pin["ports"] for shape in shapes}
        if layers != {SUPPLY_PIN_LAYER}:
            report.fault("layers", f"supply pin {name} on {' '.join(sorted(layers)) or 'no layer'}, expected {SUPPLY_PIN_LAYER}")
        else:
            report.note("layers", f"supply pin {name} on {SUPPLY_PIN_LAYER}, {len(pin['ports'])} shapes")
    for kind, used in (("signal", design.net_layers), ("supply", design.special_layers)):
        high = {net: layers for net, layers in used.items()
                if any(library.layer_index(layer) > top for layer in layers)}
        if high:
            net, layers = next(iter(sorted(high.items())))
            above = sorted(layer for layer in layers if library.layer_index(layer) > top)
            report.fault("layers", f"{len(high)} {kind} nets use layers above {TOP_LAYER}, first {net} on {' '.join(above)}")
        else:
            report.note("layers", f"{len(used)} routed {kind} nets, none above {TOP_LAYER}")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design):
        self.design = design
        self.loads = {}
        self.driver = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = design.pins.get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = design.master(instance)
                if master is None or pin not in master.pins:
                    continue
                if master.pins[pin]["direction"] == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def repeater(self, instance):
        """Input and output pin and inversion of a buffer or inverter, else None."""
        if instance == "PIN":
            return None
        master = self.design.master(instance)
        if master is None:
            return None
        inputs, outputs = master.signal_pins("INPUT"), master.signal_pins("OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        if BUFFER.match(master.name):
            return inputs[0], outputs[0], False
        if INVERTER.match(master.name):
            return inputs[0], outputs[0], True
        return None

    def forward(self, net, inverted=False, seen=None):
        """Scan inputs and ports that a net reaches through repeaters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance == "PIN":
                found.append(("port", pin, inverted))
            elif pin == "SI":
                found.append(("flop", instance, inverted))
            else:
                repeater = self.repeater(instance)
                if repeater and repeater[0] == pin:
                    following = self.design.pin_net.get((instance, repeater[1]))
                    if following:
                        found += self.forward(following, inverted ^ repeater[2], seen)
        return found

    def source(self, net, through_gates=False):
        """Port or pin that drives a net through repeaters (and clock gates)."""
        inverted = False
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return f"undriven net {net}", inverted
            instance, pin = driver
            if instance == "PIN":
                return pin, inverted
            repeater = self.repeater(instance)
            master = self.design.master(instance)
            if master is None:
                return f"{instance}/{pin}", inverted
            if repeater:
                inverted ^= repeater[2]
                net = self.design.pin_net.get((instance, repeater[0]))
            elif through_gates and pin == "GCLK" and "CLK" in master.pins:
                net = self.design.pin_net.get((instance, "CLK"))
            else:
                return f"{instance}/{pin} ({master.name})", inverted
            if net is None:
                return f"{instance} unconnected", inverted
        return f"loop at {net}", inverted


def flop_kind(master):
    pins = master.pins
    if "CLK" not in pins or not ({"Q", "QN"} & set(pins)):
        return None
    return "scan" if "SI" in pins and "SE" in pins else "plain"


def check_chains(design, settings, report):
    chains = int(settings.get("scan_chains", 0))
    if chains != SCAN_CHAINS:
        report.fault("chains", f"flow stitches {chains} chains, expected {SCAN_CHAINS}")
    enable = (settings.get("test_ports") or "scan_enable").split()[0]
    not_last = SYNCHRONIZER_FIRST + (settings.get("scan_not_last") or "").split()
    netlist = Netlist(design)

    scan, plain = [], []
    for instance in design.components:
        master = design.master(instance)
        kind = flop_kind(master) if master else None
        if kind == "scan":
            scan.append(instance)
        elif kind == "plain":
            plain.append(instance)
    synchronizers = [instance for instance in plain
                     if any(fnmatch.fnmatchcase(instance, pattern) for pattern in SYNCHRONIZER_STAGES)]
    unscanned = sorted(set(plain) - set(synchronizers))
    if unscanned:
        report.fault("chains", f"{len(unscanned)} flops are not scan flops: {' '.join(unscanned[:4])}")

    clocks = {}
    for instance in scan:
        net = design.pin_net.get((instance, "CLK"))
        clocks[instance] = netlist.source(net, through_gates=True)[0] if net else "no clock"

    ports = sorted(name for name in design.pins if re.fullmatch(r"scan_(in|out)\[\d+\]", name))
    expected = sorted([f"scan_in[{c}]" for c in range(SCAN_CHAINS)] + [f"scan_out[{c}]" for c in range(SCAN_CHAINS)])
    if ports != expected:
        report.fault("chains", f"scan ports {' '.join(ports)}, expected {SCAN_CHAINS} of each")

    owner = {}
    for chain in range(SCAN_CHAINS):
        name = f"scan_in[{chain}]"
        net = design.pins.get(name, {}).get("net")
        members = []
        inversions = 0
        ending = None
        while net is not None and ending is None:
            reached = netlist.forward(net)
            flops = [item for item in reached if item[0] == "flop"]
            outputs = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
            if len(flops) > 1 or (flops and outputs):
                names = " ".join(item[1] for item in flops + outputs)
                ending = f"forks at net {net} into {names}"
            elif flops:
                _, instance, inverted = flops[0]
                if instance in owner:
                    ending = f"reaches {instance} again, already on chain {owner[instance]}"
                    break
                owner[instance] = chain
                members.append(instance)
                inversions += inverted
                master = design.master(instance)
                output = "QN" if "QN" in master.pins else "Q"
                inversions += output == "QN"
                net = design.pin_net.get((instance, output))
                if net is None:
                    ending = f"stops at {instance}, whose {output} is unconnected"
            elif outputs:
                _, port, inverted = outputs[0]
                inversions += inverted
                ending = "" if port == f"scan_out[{chain}]" else f"ends on {port}"
            else:
                last = members[-1] if members else name
                ending = f"is open after {last} (net {net})"
        if net is None and ending is None:
            ending = f"has no net at {name}"
        if ending:
            report.fault("chains", f"chain {chain} {ending}")
            continue

        roots = sorted({clocks[instance] for instance in members})
        last = members[-1] if members else None
        polarity = "inverted" if inversions % 2 else "true"
        text = f"chain {chain}: {len(members)} flops, clock {' '.join(roots)}, scan_out {polarity} ({inversions} inversions)"
        if len(roots) > 1:
            report.fault("chains", f"{text}: mixes clocks")
        elif last and any(fnmatch.fnmatchcase(last, pattern) for pattern in not_last):
            report.fault("chains", f"{text}: ends on synchronizer stage {last}")
        else:
            report.note("chains", text)

    stray = sorted(set(scan) - set(owner))
    if stray:
        report.fault("chains", f"{len(stray)} scan flops on no chain: {' '.join(stray[:4])}")

    wrong_enable = []
    for instance in scan:
        net = design.pin_net.get((instance, "SE"))
        root, inverted = netlist.source(net) if net else ("nothing", False)
        if root != enable or inverted:
            wrong_enable.append(f"{instance} ({'inverted ' if inverted else ''}{root})")
    if wrong_enable:
        report.fault("chains", f"{len(wrong_enable)} scan enables not from {enable}: {' '.join(wrong_enable[:3])}")
    else:
        report.note("chains", f"{len(scan)} scan flops, every one on one chain with SE from {enable}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="folder of the level's flow scripts")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--report", help="copy of the output")
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        library.read(path)
    report = Report()
    settings = read_settings(args.settings, report)
    design = Design(args.layout, library)
    if design.die is None:
        report.fault("outline", "no DIEAREA")
    else:
        missing = sorted({master for master, _ in design.components.values()} - set(library.masters))
        if missing:
            report.fault("masters", f"no LEF for {' '.join(missing[:6])}")
        check_outline(design, settings, report)
        check_utilization(design, report)
        check_macros(design, report)
        check_keep_outs(design, settings, report)
        check_pins(design, settings, report)
        check_layers(design, settings, report)
        check_chains(design, settings, report)

    verdict = f"floorplan check of {args.layout}: {report.faults} faults"
    output = "\n".join(report.lines + [verdict]) + "\n"
    sys.stdout.write(output)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(output)
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
