#!/usr/bin/env python3
"""Finds the DRC windows that a layout change crosses, and which sign-off draws checked them."""

import argparse
import hashlib
import json
import math
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Sign-off cuts the layout's extent into equal windows, as many per axis as 10 um steps need.
WINDOW_STEP_UM = 10.0

# Every routing shape of a window's GDS reaches at most 0.6 um past the window's edges. Feasible places
# are tested with 1 um, which still tells a window from its neighbors of 9.7 um.
REACH_LIMIT_UM = 1.0

# The deck prints this line last, on every window that it finished.
DECK_END = "DECK FINISHED"

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_STATEMENTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NAMED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}


class Unreadable(Exception):
    pass


# LEF: routing widths, vias and cell sizes

def read_lef(paths, units):
    widths = {}
    vias = {}
    sizes = {}
    for path in paths:
        kind = block = layer = None
        for line in open(path):
            tokens = line.split("#")[0].replace(";", " ; ").split()
            if not tokens:
                continue
            if block is None:
                if tokens[-1] != ";":
                    kind, block = tokens[0], tokens[1] if len(tokens) > 1 else tokens[0]
                    layer_type = None
                    if kind == "VIA":
                        vias[block] = {}
                continue
            if tokens[:2] == ["END", block]:
                block = None
            elif kind == "LAYER" and tokens[0] == "TYPE":
                layer_type = tokens[1]
            elif kind == "LAYER" and layer_type == "ROUTING" and tokens[0] == "WIDTH" and len(tokens) == 3:
                widths.setdefault(block, float(tokens[1]) * units)
            elif kind == "VIA" and tokens[0] == "LAYER":
                layer = tokens[1]
            elif kind == "VIA" and tokens[0] == "RECT":
                numbers = [float(value) * units for value in tokens[1:] if value not in (";", "MASK")][-4:]
                vias[block].setdefault(layer, []).append(normal_box(numbers))
            elif kind == "MACRO" and tokens[0] == "SIZE":
                sizes[block] = (float(tokens[1]) * units, float(tokens[3]) * units)
    return widths, vias, sizes


# DEF: sections, items and routing

def read_def(path):
    design = {"path": path, "header": [], "sections": {}, "units": None, "die": None}
    section = None
    declared = {}
    item = None
    statement = []
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens:
                continue
            if section is not None:
                if tokens[0] == "END" and tokens[1:] == [section]:
                    if item is not None:
                        raise Unreadable(f"{path}:{number}: {section} ends inside an item")
                    section = None
                    continue
                if item is None:
                    if tokens[0] != "-":
                        raise Unreadable(f"{path}:{number}: unexpected line in {section}: {line.strip()[:60]}")
                    item = []
                if section in ("NETS", "SPECIALNETS"):
                    tokens = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
                item.extend(tokens)
                if tokens[-1].endswith(";"):
                    store_item(design, section, item, path, number)
                    item = None
                continue
            if tokens[0] == "END" and tokens[1:] == ["DESIGN"]:
                ended = True
                break
            if not statement and len(tokens) == 3 and tokens[2] == ";" and tokens[1].isdigit() \
                    and tokens[0] in NAMED_SECTIONS | {"BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS",
                                                       "STYLES", "SCANCHAINS", "PINPROPERTIES"}:
                section = tokens[0]
                declared[section] = int(tokens[1])
                design["sections"][section] = {} if section in NAMED_SECTIONS else []
                continue
            statement.extend(tokens)
            if tokens[-1].endswith(";"):
                design["header"].append(" ".join(statement))
                statement = []
    if not ended or section is not None or statement:
        raise Unreadable(f"{path}: ends before END DESIGN")
    for section_name, count in declared.items():
        held = len(design["sections"][section_name])
        if held != count:
            raise Unreadable(f"{path}: {section_name} declares {count} items and holds {held}")

    for text in design["header"]:
        words = text.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            points = [int(value) for value in words[1:] if value.lstrip("-").isdigit()]
            if len(points) != 4:
                raise Unreadable(f"{path}: the die area is not a rectangle")
            design["die"] = tuple(points)
    if design["units"] is None or design["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    return design


def store_item(design, section, tokens, path, number):
    text = " ".join(tokens)
    items = design["sections"][section]
    if section not in NAMED_SECTIONS:
        items.append(text)
        return
    if len(tokens) < 2:
        raise Unreadable(f"{path}:{number}: an item of {section} has no name")
    item_name = tokens[1]
    if item_name in items:
        raise Unreadable(f"{path}:{number}: {section} holds {item_name} twice")
    # Components are kept as digests, since the top holds over a million fill cells.
    if section == "COMPONENTS":
        items[item_name] = hashlib.blake2b(text.encode(), digest_size=16).digest(), None
    elif section == "PINS":
        items[item_name] = text, text
    else:
        items[item_name] = text


def def_vias(design):
    vias = {}
    for via_name, text in design["sections"].get("VIAS", {}).items():
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        shapes = {}
        rule = {}
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] == "RECT":
                layer = tokens[index + 2]
                first = tokens.index("(", index)
                numbers = [float(value) for value in tokens[first:first + 8] if value not in ("(", ")")]
                shapes.setdefault(layer, []).append(normal_box(numbers))
                index = first + 8
            elif token == "+" and tokens[index + 1] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                                                         "ORIGIN", "OFFSET", "LAYERS"):
                key = tokens[index + 1]
                count = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2,
                         "OFFSET": 4, "LAYERS": 3}[key]
                rule[key] = tokens[index + 2:index + 2 + count]
                index += 2 + count
            else:
                index += 1
        if "LAYERS" in rule:
            shapes = rule_via(rule)
        if not shapes:
            raise Unreadable(f"{design['path']}: via {via_name} has no shapes")
        vias[via_name] = shapes
    return vias


def rule_via(rule):
    cut_x, cut_y = (float(value) for value in rule["CUTSIZE"])
    space_x, space_y = (float(value) for value in rule.get("CUTSPACING", ["0", "0"]))
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (float(value) for value in rule.get("ENCLOSURE", ["0"] * 4))
    origin_x, origin_y = (float(value) for value in rule.get("ORIGIN", ["0", "0"]))
    offsets = [float(value) for value in rule.get("OFFSET", ["0"] * 4)]
    half_width = (columns * cut_x + (columns - 1) * space_x) / 2
    half_height = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, cut, top = rule["LAYERS"]

    def box(grow_x, grow_y, shift_x, shift_y):
        return (origin_x + shift_x - half_width - grow_x, origin_y + shift_y - half_height - grow_y,
                origin_x + shift_x + half_width + grow_x, origin_y + shift_y + half_height + grow_y)
    return {bottom: [box(bottom_x, bottom_y, offsets[0], offsets[1])], cut: [box(0, 0, 0, 0)],
            top: [box(top_x, top_y, offsets[2], offsets[3])]}


def normal_box(numbers):
    x1, y1, x2, y2 = numbers
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def orient_box(box, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}[orientation]
    (a, b), (c, d) = (turn(x, y) for x, y in corners)
    return normal_box((a, b, c, d))


def ndr_widths(design):
    rules = {}
    for rule_name, text in design["sections"].get("NONDEFAULTRULES", {}).items():
        words = text.split()
        widths = {}
        for index, word in enumerate(words[:-3]):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = float(words[index + 3])
        rules[rule_name] = widths
    return rules


class Net:
    """One net's connections and the boxes of its wires, patches and vias, by layer, in DEF units."""

    def __init__(self, text, special, tech):
        self.tokens = text.split()
        self.special = special
        self.tech = tech
        self.connections = set()
        self.shapes = set()
        self.rule = {}
        self.name = self.tokens[1]
        self.parse()

    def fail(self, index, what):
        near = " ".join(self.tokens[max(0, index - 3):index + 4])
        raise Unreadable(f"net {self.name}: {what} near '{near}'")

    def parse(self):
        tokens = self.tokens
        index = 2
        while tokens[index] == "(":
            end = tokens.index(")", index)
            self.connections.add(" ".join(tokens[index + 1:end]))
            index = end + 1
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                return
            if token != "+":
                self.fail(index, "unexpected word")
            keyword = tokens[index + 1]
            if keyword in ROUTING_STATEMENTS:
                index = self.routing(index + 2)
            elif keyword == "SHIELD":
                index = self.routing(index + 3)
            elif keyword == "NONDEFAULTRULE":
                rule_name = tokens[index + 2]
                if rule_name not in self.tech["rules"]:
                    self.fail(index, f"unknown rule {rule_name}")
                self.rule = self.tech["rules"][rule_name]
                index += 3
            elif keyword == "RECT" and self.special:
                index = self.polygon(index + 2, corners=2)
            elif keyword == "POLYGON" and self.special:
                index = self.polygon(index + 2, corners=None)
            elif keyword == "VIA" and self.special:
                index = self.via_list(index + 2)
            elif keyword in ("SUBNET", "VPIN"):
                self.fail(index, f"{keyword} is not read")
            else:
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1

    def point(self, index, last):
        if self.tokens[index] != "(":
            self.fail(index, "a point was expected")
        end = self.tokens.index(")", index)
        values = self.tokens[index + 1:end]
        if len(values) not in (2, 3):
            self.fail(index, "bad point")
        x = last[0] if values[0] == "*" else float(values[0])
        y = last[1] if values[1] == "*" else float(values[1])
        extension = float(values[2]) if len(values) == 3 else None
        return (x, y, extension), end + 1

    def width(self, layer):
        if layer in self.rule:
            return self.rule[layer]
        if layer not in self.tech["widths"]:
            self.fail(0, f"no width for layer {layer}")
        return self.tech["widths"][layer]

    def wire(self, layer, width, start, end):
        half = width / 2
        start_extension = half if start[2] is None else start[2]
        end_extension = half if end[2] is None else end[2]
        (x1, y1), (x2, y2) = start[:2], end[:2]
        if x1 == x2 and y1 == y2:
            reach = max(half, start_extension, end_extension)
            self.shapes.add((layer, (x1 - reach, y1 - reach, x1 + reach, y1 + reach)))
        elif x1 == x2:
            low, high = (start_extension, end_extension) if y1 < y2 else (end_extension, start_extension)
            self.shapes.add((layer, (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)))
        elif y1 == y2:
            low, high = (start_extension, end_extension) if x1 < x2 else (end_extension, start_extension)
            self.shapes.add((layer, (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)))
        else:
            reach = max(half, start_extension, end_extension)
            self.shapes.add((layer, (min(x1, x2) - reach, min(y1, y2) - reach,
                                     max(x1, x2) + reach, max(y1, y2) + reach)))

    def via(self, via_name, orientation, at, index):
        layers = self.tech["vias"].get(via_name)
        if not layers:
            self.fail(index, f"unknown via {via_name}")
        for layer, boxes in layers.items():
            for box in boxes:
                x1, y1, x2, y2 = orient_box(box, orientation)
                self.shapes.add((layer, (at[0] + x1, at[1] + y1, at[0] + x2, at[1] + y2)))
        return layers

    def routing(self, index):
        tokens = self.tokens
        while True:
            layer = tokens[index]
            index += 1
            width = None
            if self.special:
                width = float(tokens[index])
                index += 1
            last = None
            virtual = False
            while True:
                token = tokens[index]
                if token == "(":
                    point, index = self.point(index, last or (0, 0))
                    if last is not None and not virtual:
                        self.wire(layer, width if width is not None else self.width(layer), last, point)
                    last, virtual = point, False
                elif token == "VIRTUAL":
                    virtual = True
                    index += 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER":
                    index += 1
                elif token == "RECT":
                    if last is None:
                        self.fail(index, "a patch before any point")
                    dx1, dy1, dx2, dy2 = (float(value) for value in tokens[index + 2:index + 6])
                    self.shapes.add((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                    index += 7
                elif token == "+" and self.special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif token in ("NEW", "+", ";"):
                    break
                else:
                    if last is None:
                        self.fail(index, "a via before any point")
                    orientation = "N"
                    if tokens[index + 1] in ORIENTATIONS:
                        orientation = tokens[index + 1]
                        index += 1
                    layers = self.via(token, orientation, last, index)
                    metals = [other for other in layers if other != layer and other in self.tech["widths"]]
                    if len(metals) == 1 and layer in layers:
                        layer = metals[0]
                    index += 1
            if tokens[index] != "NEW":
                return index
            index += 1

    def polygon(self, index, corners):
        layer = self.tokens[index]
        index += 1
        if self.tokens[index] == "+" and self.tokens[index + 1] == "MASK":
            index += 3
        xs, ys = [], []
        last = (0, 0, None)
        while self.tokens[index] == "(" and (corners is None or len(xs) < corners):
            last, index = self.point(index, last)
            xs.append(last[0])
            ys.append(last[1])
        self.shapes.add((layer, (min(xs), min(ys), max(xs), max(ys))))
        return index

    def via_list(self, index):
        via_name = self.tokens[index]
        index += 1
        orientation = "N"
        if self.tokens[index] in ORIENTATIONS:
            orientation = self.tokens[index]
            index += 1
        last = (0, 0, None)
        while self.tokens[index] == "(":
            last, index = self.point(index, last)
            self.via(via_name, orientation, last, index)
        return index


def place_box(origin, size, orientation):
    width, height = size if orientation in ("N", "S", "FN", "FS") else (size[1], size[0])
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def component_box(text, sizes):
    words = text.split()
    master = words[2]
    if master not in sizes:
        raise Unreadable(f"component {words[1]}: no size for cell {master}")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            origin = (float(words[index + 2]), float(words[index + 3]))
            return place_box(origin, sizes[master], words[index + 5])
    return None


def pin_shapes(text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    ports = []
    boxes = []
    for index, word in enumerate(words):
        if word == "LAYER" and words[index + 2] == "(":
            numbers = [float(value) for value in words[index + 3:index + 10] if value not in ("(", ")")]
            boxes.append((words[index + 1], normal_box(numbers[:4])))
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            origin = (float(words[index + 2]), float(words[index + 3]))
            ports.append((origin, words[index + 5], boxes))
            boxes = []
    shapes = set()
    for origin, orientation, port_boxes in ports:
        for layer, box in port_boxes:
            x1, y1, x2, y2 = orient_box(box, orientation)
            shapes.add((layer, (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)))
    return shapes


# the change between two layouts

def compare(start, final, lef_paths):
    if start["units"] != final["units"] or start["die"] != final["die"]:
        raise Unreadable("the two layouts differ in units or die area")
    units = final["units"]
    widths, lef_vias, sizes = read_lef(lef_paths, units)
    changes = []
    shapes = []
    notes = []

    definitions = set()
    for section in ("VIAS", "NONDEFAULTRULES"):
        before = start["sections"].get(section, {})
        after = final["sections"].get(section, {})
        definitions |= {key for key in set(before) | set(after) if before.get(key) != after.get(key)}
    techs = []
    for design in (start, final):
        vias = dict(lef_vias)
        vias.update(def_vias(design))
        techs.append({"widths": widths, "vias": vias, "rules": ndr_widths(design)})

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        before = start["sections"].get(section, {})
        after = final["sections"].get(section, {})
        for net_name in sorted(set(before) | set(after)):
            old, new = before.get(net_name), after.get(net_name)
            if old == new and not (definitions and definitions & set(new.split())):
                continue
            old_net = Net(old, special, techs[0]) if old else None
            new_net = Net(new, special, techs[1]) if new else None
            old_shapes = old_net.shapes if old_net else set()
            new_shapes = new_net.shapes if new_net else set()
            added, removed = new_shapes - old_shapes, old_shapes - new_shapes
            if old is None:
                kind = "added"
            elif new is None:
                kind = "removed"
            elif old_net.connections != new_net.connections:
                kind = "connections"
            elif added or removed:
                kind = "routing"
            else:
                kind = "text"
            changes.append({"net": net_name, "kind": kind, "added": len(added), "removed": len(removed),
                            "layers": sorted({layer for layer, _ in added | removed})})
            shapes.extend((net_name, layer, box) for layer, box in added | removed)

    before = start["sections"].get("COMPONENTS", {})
    after = final["sections"].get("COMPONENTS", {})
    moved = {key for key in set(before) | set(after) if before.get(key, (None,))[0] != after.get(key, (None,))[0]}
    if moved:
        # Only digests are kept, so a changed cell is read again from both files.
        notes.append(f"{len(moved)} components differ, and their cell outlines count as changed")
        shapes.extend(component_changes(start, final, moved, sizes))
    before = start["sections"].get("PINS", {})
    after = final["sections"].get("PINS", {})
    for pin in sorted(set(before) | set(after)):
        if before.get(pin, (None,))[0] == after.get(pin, (None,))[0]:
            continue
        old = pin_shapes(before[pin][1]) if pin in before else set()
        new = pin_shapes(after[pin][1]) if pin in after else set()
        changes.append({"net": f"pin {pin}", "kind": "pin", "added": len(new - old),
                        "removed": len(old - new), "layers": sorted({layer for layer, _ in old ^ new})})
        shapes.extend((f"pin {pin}", layer, box) for layer, box in old ^ new)
    for section in sorted(set(start["sections"]) | set(final["sections"])):
        if section in NAMED_SECTIONS:
            continue
        if sorted(start["sections"].get(section, [])) != sorted(final["sections"].get(section, [])):
            notes.append(f"{section} differs, which draws no metal of its own")
    if start["header"] != final["header"]:
        notes.append("the statements outside the sections differ (rows, tracks or grids)")
    if definitions:
        notes.append(f"definitions differ: {', '.join(sorted(definitions))}")
    return changes, shapes, notes


def component_changes(start, final, names, sizes):
    shapes = []
    for design in (start, final):
        inside = False
        text = ""
        for line in open(design["path"]):
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if not inside:
                continue
            text += line
            if not words[-1].endswith(";"):
                continue
            component = text.split()
            text = ""
            if component[1] in names:
                box = component_box(" ".join(component), sizes)
                if box is not None:
                    shapes.append((f"component {component[1]}", "cell", box))
    return shapes


# sign-off's windows

class Grid:
    def __init__(self, extent):
        self.left, self.bottom, self.right, self.top = extent
        self.columns = math.ceil((self.right - self.left) / WINDOW_STEP_UM - 1e-9)
        self.rows = math.ceil((self.top - self.bottom) / WINDOW_STEP_UM - 1e-9)
        self.width = (self.right - self.left) / self.columns
        self.height = (self.top - self.bottom) / self.rows

    def count(self):
        return self.columns * self.rows

    def box(self, window):
        column, row = window
        return (self.left + column * self.width, self.bottom + row * self.height,
                self.left + (column + 1) * self.width, self.bottom + (row + 1) * self.height)

    def span(self, low, high, origin, step, count):
        first = math.floor((low - origin) / step)
        last = max(first, math.ceil((high - origin) / step) - 1)
        return range(max(0, first), min(count - 1, last) + 1)

    def windows(self, box):
        x1, y1, x2, y2 = box
        return [(column, row) for column in self.span(x1, x2, self.left, self.width, self.columns)
                for row in self.span(y1, y2, self.bottom, self.height, self.rows)]


def by_row(window):
    return window[1], window[0]


def name(window):
    return f"({window[0]}, {window[1]})"


def layout_extent(gds):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return (box.left, box.bottom, box.right, box.top)


def layer_map(path):
    text = Path(path).read_text()
    pairs = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not pairs:
        raise Unreadable(f"{path}: no layer map")
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}
    # M1 and V0 are left out, because a cell that touches a window comes whole with all its shapes.
    routing = {pair for name, pair in layers.items() if re.fullmatch(r"M[2-9]|V[1-9]", name)}
    if "DIEAREA" not in layers or not routing:
        raise Unreadable(f"{path}: no DIEAREA or routing layers")
    return routing, layers["DIEAREA"]


def place_window(job):
    """Finds the one window whose edges, widened by the reach limit, every routing shape touches."""
    # A window's GDS holds the whole die's boundary, every routing shape that touches the window widened
    # by 0.6 um, and whole cells. The least right edge and the greatest left edge of the routing shapes
    # therefore pin the column, and the bottom and top edges the row. A window with shapes near all its
    # edges fits exactly one place. A sparse one that fits several is reported and covers nothing.
    import klayout.db
    path, grid, routing, boundary, die = job
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    top = tops[0]
    unit = layout.dbu
    die_found = False
    least_right = least_top = math.inf
    most_left = most_bottom = -math.inf
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        if pair == boundary:
            for shape in top.shapes(index).each():
                box = shape.dbbox()
                die_found |= all(abs(a - b) < 2 * unit for a, b in zip((box.left, box.bottom, box.right, box.top), die))
            continue
        if pair not in routing:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            count += 1
            least_right = min(least_right, box.right)
            most_left = max(most_left, box.left)
            least_top = min(least_top, box.top)
            most_bottom = max(most_bottom, box.bottom)
    if not die_found:
        raise Unreadable(f"{path}: no die boundary of this design")
    if count == 0:
        return path, None, "no routing shapes", None
    least_right, most_left, least_top, most_bottom = (value * unit for value in
                                                       (least_right, most_left, least_top, most_bottom))
    columns = feasible(least_right, most_left, grid.left, grid.width, grid.columns)
    rows = feasible(least_top, most_bottom, grid.bottom, grid.height, grid.rows)
    if not columns or not rows:
        raise Unreadable(f"{path}: its shapes fit no single window, so the grid is not sign-off's")
    if len(columns) > 1 or len(rows) > 1:
        candidates = ", ".join(name((column, row)) for column in columns for row in rows)
        return path, None, f"its shapes fit windows {candidates}", None
    window = (columns[0], rows[0])
    x1, y1, x2, y2 = grid.box(window)
    reach = max(x1 - least_right, most_left - x2, y1 - least_top, most_bottom - y2)
    return path, window, None, reach


def feasible(least_high, most_low, origin, step, count):
    first = max(0, math.ceil((most_low - REACH_LIMIT_UM - origin) / step) - 1)
    last = min(count - 1, math.floor((least_high + REACH_LIMIT_UM - origin) / step))
    return list(range(first, last + 1))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_folder(folder, grid, routing, boundary, die, layout_digests, jobs):
    folder = Path(folder)
    draw = {"folder": folder, "label": None, "windows": {}, "unplaced": [],
            "passed": False, "layout": False, "reach": 0.0}
    report_path = folder.parent / "report.json"
    for needed in (folder / "deck.drc", folder / "violations.txt", report_path):
        if not needed.is_file():
            raise Unreadable(f"{folder}: no {needed.name}")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["drc"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"{report_path}: no DRC check ({error})")
    draw["passed"] = check.get("status") == "pass"
    draw["status"] = check.get("status", "none")
    inputs = set(report.get("inputs", {}).values())
    draw["layout"] = all(value in inputs for value in layout_digests)
    draw["deck"] = digest(folder / "deck.drc")[:12]

    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in check.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise Unreadable(f"{report_path}: no count of the windows that the deck ran on")
    drawn, total = int(counts[0].group(1)), int(counts[0].group(2))
    if total != grid.count():
        raise Unreadable(f"{report_path}: the die has {total} windows, and the grid {grid.columns} x {grid.rows}")

    files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if len(files) != drawn:
        raise Unreadable(f"{folder}: {len(files)} window GDS files, and the report says {drawn}")
    for path in files:
        log = path.with_suffix(".log")
        marks = path.with_suffix(".lyrdb")
        if not log.is_file() or DECK_END not in log.read_text(errors="replace"):
            raise Unreadable(f"{log}: the deck did not finish")
        try:
            if ElementTree.parse(marks).getroot().tag != "report-database":
                raise Unreadable(f"{marks}: not a marker database")
        except (OSError, ElementTree.ParseError) as error:
            raise Unreadable(f"{marks}: {error}")

    work = [(path, grid, routing, boundary, die) for path in files]
    with multiprocessing.Pool(jobs) as pool:
        placed = pool.map(place_window, work)
    for path, window, problem, reach in placed:
        if window is None:
            draw["unplaced"].append(f"{path.name}: {problem}")
            continue
        if window in draw["windows"]:
            raise Unreadable(f"{folder}: {path.name} and {draw['windows'][window]} are both window {name(window)}")
        draw["windows"][window] = path.name
        draw["reach"] = max(draw["reach"], reach)
    return draw


# report

def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines += ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--gds", required=True, help="GDS of the changed layout, as sign-off checked it")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--margin", type=float, default=0.1,
                        help="um added around every changed shape, for rules that see across an edge")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("folders", nargs="*", help="DRC folders of sign-off runs on the changed layout")
    options = parser.parse_args()
    # Paths are shown relative to the checkout, so that a report copied into a record names no machine's folders.
    for option in ("start", "final", "gds"):
        setattr(options, option, os.path.relpath(getattr(options, option)))
    options.folders = [Path(os.path.relpath(folder)) for folder in options.folders]

    failures = []
    try:
        routing, boundary = layer_map(options.layer_map)
        start = read_def(options.start)
        final = read_def(options.final)
        changes, shapes, notes = compare(start, final, options.lef)
        extent = layout_extent(options.gds)
    except (OSError, Unreadable, IndexError, ValueError) as error:
        print(f"FAIL drc windows: cannot read the change, {error}")
        return 1

    units = final["units"]
    die = tuple(value / units for value in final["die"])
    if any(abs(a - b) > 1.0 for a, b in zip(die, extent)):
        print(f"FAIL drc windows: the GDS spans {extent}, far from the die area {die} of {options.final}")
        return 1
    grid = Grid(extent)
    print(f"Layouts: start {options.start}, changed {options.final} ({options.gds})")
    print(f"Grid: {grid.columns} x {grid.rows} = {grid.count()} windows of {grid.width:.3f} x {grid.height:.3f} um "
          f"from ({grid.left:.3f}, {grid.bottom:.3f}), the extent of the GDS")

    needed = {}
    for owner, layer, box in shapes:
        widened = tuple(value / units + sign * options.margin for value, sign in zip(box, (-1, -1, 1, 1)))
        for window in grid.windows(widened):
            needed.setdefault(window, set()).add(owner)
    windows_of = {}
    for window, owners in needed.items():
        for owner in owners:
            windows_of.setdefault(owner, set()).add(window)

    print(f"\nChanged nets: {len(changes)}")
    if changes:
        rows = [(change["net"], change["kind"], change["added"], change["removed"], " ".join(change["layers"]) or "-",
                 len(windows_of.get(change["net"], ()))) for change in changes]
        print(table(rows, ("net", "change", "shapes added", "removed", "layers", "windows")))
    for note in notes:
        print(f"  note: {note}")

    layout_digests = [digest(options.final), digest(options.gds)]
    draws = []
    for folder in options.folders:
        try:
            draws.append(read_folder(folder, grid, routing, boundary, die, layout_digests, options.jobs))
        except (OSError, Unreadable, RuntimeError, ValueError) as error:
            failures.append(f"unreadable folder {folder}")
            print(f"\nFolder {folder} is unreadable: {error}")

    # Draws are named by their run folder, with as many parents as tell them apart.
    for depth in range(1, 8):
        labels = ["/".join(draw["folder"].parent.parts[-depth:]) for draw in draws]
        if len(set(labels)) == len(labels):
            break
    for draw, label in zip(draws, labels):
        draw["label"] = label
    print(f"\nDraws: {len(draws)}")
    if draws:
        rows = [(draw["label"], len(draw["windows"]), draw["status"], "yes" if draw["layout"] else "no",
                 len(draw["unplaced"]), f"{draw['reach']:.3f}", draw["deck"], str(draw["folder"])) for draw in draws]
        print(table(rows, ("draw", "windows", "DRC", "this layout", "unplaced", "reach um", "deck", "folder")))
    for draw in draws:
        for line in draw["unplaced"]:
            print(f"  note: {draw['label']} {line}, and covers nothing")
    if len({draw["deck"] for draw in draws}) > 1:
        print("  note: the draws ran different decks")

    covered = []
    rows = []
    for window in sorted(needed, key=by_row):
        x1, y1, x2, y2 = grid.box(window)
        good = [f"{draw['label']} {draw['windows'][window]}" for draw in draws
                if window in draw["windows"] and draw["passed"] and draw["layout"]]
        other = [f"{draw['label']} ({'DRC ' + draw['status'] if draw['layout'] else 'another layout'})"
                 for draw in draws if window in draw["windows"] and not (draw["passed"] and draw["layout"])]
        if good:
            covered.append(window)
        holders = good + other
        rows.append((name(window), f"{x1:.2f}-{x2:.2f}", f"{y1:.2f}-{y2:.2f}", len(needed[window]),
                     ", ".join(holders) or "none"))
    print(f"\nChanged windows: {len(needed)}")
    if rows:
        print(table(rows, ("window", "x um", "y um", "nets", "draws")))

    uncovered = [window for window in needed if window not in covered]
    if not changes:
        failures.append("no net differs between the layouts")
    if uncovered:
        failures.append("unchecked " + " ".join(name(window) for window in sorted(uncovered, key=by_row)))
    summary = f"{len(covered)} of {len(needed)} changed windows checked and passed"
    print()
    if failures:
        print(f"FAIL drc windows: {summary}; {'; '.join(failures)}")
        return 1
    print(f"PASS drc windows: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
