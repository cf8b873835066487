#!/usr/bin/env python3
"""Power of one level by unit and class, from its sign-off power report and final netlist."""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ("clock", "register", "combinational", "leakage")
KINDS = ("switching", "internal", "leakage")
FLAVOURS = (("SLVT", re.compile(r"_ASAP7_75t_SL$")), ("LVT", re.compile(r"_ASAP7_75t_L$")),
            ("RVT", re.compile(r"_ASAP7_75t_R$")))
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL|ENDCAP|BOUNDARY|WELLTAP)")
ANONYMOUS = re.compile(r"_\d+_$")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REPORT_FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
PORT = "port"
UNKNOWN = "unknown"
CLOCK_TREE = ("clock tree", None)

# units by instance name, first match wins
# A rule is (pattern as printed, regex, unit). A unit of None takes the regex group "unit", and a group
# "lane" splits the unit by lane.
TILE_RULES = (
    ("g_lane[N].u_lane.u_distance.*, .query*, .u_query_gate.*",
     r"g_lane\[(?P<lane>\d+)\]\.u_lane\.(u_distance\.|query\[|query_enable\$|u_query_gate\.)", "lane distance"),
    ("index_delta*, index_square*, u_index_*: the index pipeline that both lanes share",
     r"(index_delta|index_square)[\[$_]|u_index_", "lane distance"),
    ("g_lane[N].u_lane.u_sorter.*", r"g_lane\[(?P<lane>\d+)\]\.u_lane\.u_sorter\.", "sorter"),
    ("g_lane[N].u_lane.u_window.*", r"g_lane\[(?P<lane>\d+)\]\.u_lane\.u_window\.", "drain window"),
    ("bcast_out_*, u_bcast_*", r"bcast_out_|u_bcast_", "broadcast chain"),
    ("drain_out_*, u_drain_*", r"drain_out_|u_drain_", "drain chain"),
    ("radius_sq*, k*, mode*, reset*, u_config_gate.*", r"(radius_sq|k|mode|reset)[\[$]|u_config_gate\.",
     "configuration and reset"),
)
TOP_RULES = (
    ("u_tile_N_M tie cells (tile_id, drain_in_data of the last tile of each chain)", r"u_tile_\d+_\d+$",
     "tile input ties"),
    ("first hierarchy level", r"(?P<unit>[^.]+)\.", None),
)
COMMON_RULES = (
    ("clkbuf*, clkload*", r"clkbuf|clkload", "clock tree"),
    ("rebuffer*, remap*, split*, max_length*, load_slew*, max_cap*, max_fanout*",
     r"(rebuffer|remap|split|max_length|load_slew|max_cap|max_fanout)\d", "repair buffers"),
    ("hold*", r"hold\d", "hold buffers"),
    ("input*, output*", r"(input|output)\d", "port buffers"),
    ("scan_out_*", r"scan_out_", "scan output gating"),
    ("spare_*", r"spare_", "spare cells"),
)
LEVELS = {"tile": TILE_RULES, "top": TOP_RULES}

# Tie cells take the name of the tile whose input they hold, so only tie cells are named by it. Spare
# islands hold only the cells that the floorplan places there.
UNIT_CELLS = {
    "tile input ties": re.compile(r"TIE(HI|LO)x"),
    "spare cells": re.compile(r"(SDFHx1|INVx2|BUFx2|NAND2x1|NOR2x1|AOI22x1|OAI22x1|XOR2x1|XNOR2x1|AO22x1|ICGx1|TIELOx1)_"),
}


class Unreadable(Exception):
    pass


class Loop(Exception):
    pass


def opened(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# Liberty pin directions
LIBERTY_ITEM = re.compile(
    r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\b(clock)\s*:\s*"?true'
    r'|\b(ff|latch|statetable|ff_bank|latch_bank)\s*\('
    r'|\b(clock_gating_integrated_cell)\s*:')


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with opened(path) as stream:
                text = stream.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read {path} ({error})")
        cell = pin = None
        found = 0
        for match in LIBERTY_ITEM.finditer(text):
            name, pin_name, direction, clock, storage, gate = match.groups()
            if name:
                cell = {"pins": {}, "clocks": set(), "kind": "logic"}
                cells[name] = cell
                pin = None
                found += 1
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction and pin:
                cell["pins"][pin] = direction
            elif clock and pin:
                cell["clocks"].add(pin)
            elif storage and cell["kind"] == "logic":
                cell["kind"] = "flop"
            elif gate:
                cell["kind"] = "gate"
        if not found:
            raise Unreadable(f"{path} holds no cell")
    return cells


# structural Verilog
TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+)|(\d+)"
    r"|([()\[\]{},;:.#=])|(\S))", re.S)
COMMENT, ESCAPED, NAME, CONSTANT, NUMBER, SYMBOL, OTHER = range(1, 8)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read {path} ({error})")
        self.text = text
        self.tokens = [(match.lastindex, match.group(match.lastindex), match.start(match.lastindex))
                       for match in TOKEN.finditer(text) if match.lastindex != COMMENT]
        self.index = 0
        self.parse()
        del self.tokens, self.text

    def fail(self, message):
        position = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        raise Unreadable(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, "end of file", 0)

    def take(self, *expected):
        kind, word, _ = self.peek()
        if kind is None or (expected and word not in expected):
            self.fail(f"expected {' or '.join(expected) or 'a word'}, found {word}")
        self.index += 1
        return word

    def identifier(self):
        kind, word, _ = self.peek()
        if kind not in (NAME, ESCAPED):
            self.fail(f"expected a name, found {word}")
        self.index += 1
        return word

    def number(self):
        kind, word, _ = self.peek()
        if kind != NUMBER:
            self.fail(f"expected a number, found {word}")
        self.index += 1
        return int(word)

    def bit_range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def parse(self):
        while self.index < len(self.tokens):
            kind, word, _ = self.peek()
            if kind == OTHER:
                self.fail(f"unexpected {word}")
            if word == "module":
                if self.module:
                    self.fail("a second module, where a flat netlist was expected")
                self.take()
                self.module = self.identifier()
                self.take("(")
                while self.peek()[1] != ")":
                    self.identifier()
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
            elif word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "endmodule":
                self.take()
            elif kind in (NAME, ESCAPED) and self.module and word not in ("assign", "reg", "supply0", "supply1"):
                self.instance()
            else:
                self.fail(f"statement {word} is not read")
        if not self.module:
            raise Unreadable(f"{self.path} holds no module")
        for _, connections in self.instances.values():
            for index, (pin, nets) in enumerate(connections):
                if any(net in self.vectors for net in nets):
                    connections[index] = (pin, [bit for net in nets for bit in self.bits(net)])

    def bits(self, net):
        if net not in self.vectors:
            return [net]
        high, low = self.vectors[net]
        step = -1 if high >= low else 1
        return [f"{net}[{bit}]" for bit in range(high, low + step, step)]

    def declaration(self):
        keyword = self.take()
        span = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if span:
                self.vectors[name] = span
            if keyword != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameters on an instance")
        name = self.identifier()
        if name in self.instances:
            self.fail(f"instance {name} twice")
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("a connection by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            nets = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            connections.append((pin, nets))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, connections)

    def expression(self):
        kind, word, _ = self.peek()
        if word == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == CONSTANT:
            self.take()
            return []
        name = self.identifier()
        if self.peek()[1] != "[":
            return [name]
        high, low = self.bit_range()
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def macro_ports(paths):
    macros = {}
    for path in paths:
        netlist = Netlist(path)
        directions = {}
        for bit, direction in netlist.ports.items():
            directions[bit.split("[")[0]] = direction
        macros[netlist.module] = directions
    return macros


# power report
def read_instances(path):
    rows = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            missing = [column for column in COLUMNS if column not in header]
            if missing:
                raise Unreadable(f"{path} has no column {', '.join(missing)}")
            places = [header.index(column) for column in COLUMNS]
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise Unreadable(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
                name, cell, *figures = (fields[place] for place in places)
                try:
                    figures = [float(figure) for figure in figures]
                except ValueError:
                    raise Unreadable(f"{path} line {number}: a figure that is no number")
                if name in rows:
                    raise Unreadable(f"{path} line {number}: instance {name} twice")
                rows[name] = (cell, *figures)
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path} ({error})")
    if not rows:
        raise Unreadable(f"{path} has no instance")
    return rows


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        found = {key: float(figures[key]) for key in REPORT_FIGURES}
        found.update({f"{kind}_power_mw": float(figures[f"{kind}_power_mw"]) for kind in KINDS
                      if f"{kind}_power_mw" in figures})
        return found
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path} ({error})")
    except (KeyError, TypeError) as error:
        raise Unreadable(f"{path} has no figure {error}")


def read_table(path):
    table = {}
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path} ({error})")
    if not lines or lines[0].split("\t") != ["unit", "class", "mW"]:
        raise Unreadable(f"{path} has no header unit, class, mW")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            table[(fields[0], fields[1])] = float(fields[2])
        except (IndexError, ValueError):
            raise Unreadable(f"{path} line {number}: not unit, class and mW")
    return table


# attribution
class Design:
    def __init__(self, netlist, cells, macros, rules):
        self.netlist = netlist
        self.rules = [(re.compile(regex), unit) for _, regex, unit in rules + COMMON_RULES]
        self.kinds = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.clock_cells = set()

        # pins by direction
        for name, (cell, connections) in netlist.instances.items():
            if cell in macros:
                self.kinds[name] = "macro"
                directions, clocks = macros[cell], set()
            elif cell in cells:
                self.kinds[name] = cells[cell]["kind"]
                directions, clocks = cells[cell]["pins"], cells[cell]["clocks"]
            else:
                raise Unreadable(f"cell {cell} of {name} is in no Liberty file and no macro netlist")
            for pin, nets in connections:
                direction = directions.get(pin)
                if direction not in ("input", "output"):
                    raise Unreadable(f"pin {pin} of {cell} ({name}) has direction {direction}")
                for net in nets:
                    if direction == "output":
                        if net in self.drivers:
                            raise Unreadable(f"net {net} has two drivers, {name} and {self.drivers[net][0]}")
                        self.drivers[net] = (name, pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin in clocks))
                        self.inputs[name].append((net, pin in clocks))
        self.output_ports = set()
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[bit] = (None, bit)
            elif direction == "output":
                self.output_ports.add(bit)
            else:
                raise Unreadable(f"port {bit} is {direction}")

        # clock network, back from every clock pin and every clock buffer by name
        nets = [net for name in netlist.instances for net, clock in self.inputs[name] if clock]
        for name in netlist.instances:
            if self.unit_of(name) == CLOCK_TREE and self.kinds[name] == "logic":
                self.clock_cells.add(name)
                nets += [net for net, _ in self.inputs[name]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net, (None, None))[0]
            if driver is None:
                continue
            if self.kinds[driver] == "logic":
                self.clock_cells.add(driver)
                nets += [net for net, _ in self.inputs[driver]]
            elif self.kinds[driver] == "gate":
                nets += [net for net, clock in self.inputs[driver] if clock]
        self.forward_memo = {}
        self.backward_memo = {}

    def unit_of(self, name):
        for regex, unit in self.rules:
            match = regex.match(name)
            if match and unit in UNIT_CELLS and not UNIT_CELLS[unit].match(self.netlist.instances[name][0]):
                continue
            if match:
                groups = match.groupdict()
                return (unit or groups["unit"], groups.get("lane"))
        return None

    def is_logic(self, name):
        return self.kinds.get(name) == "logic" and name not in self.clock_cells

    def endpoint(self, name):
        return self.unit_of(name) or UNKNOWN

    def forward_step(self, name):
        children = []
        direct = set()
        for net in self.outputs[name]:
            if net in self.output_ports:
                direct.add(PORT)
            for load, clock in self.loads[net]:
                kind = self.kinds[load]
                if self.is_logic(load):
                    children.append(load)
                elif kind == "macro":
                    direct.add(PORT)
                elif kind in ("flop", "gate") and not clock:
                    direct.add(self.endpoint(load))
        return children, direct

    def backward_step(self, name):
        parents = []
        direct = set()
        for net, _ in self.inputs[name]:
            driver = self.drivers.get(net, (None, None))[0]
            if driver is None:
                if net in self.drivers:
                    direct.add(PORT)
            elif self.is_logic(driver):
                parents.append(driver)
            elif self.kinds[driver] == "macro":
                direct.add(PORT)
            elif self.kinds[driver] in ("flop", "gate"):
                direct.add(self.endpoint(driver))
        return parents, direct

    def closure(self, start, step, memo):
        if start in memo:
            return memo[start]
        stack = [(start, *step(start), 0)]
        on_path = {start}
        while stack:
            name, children, direct, index = stack[-1]
            if index < len(children):
                stack[-1] = (name, children, direct, index + 1)
                child = children[index]
                if child in memo:
                    continue
                if child in on_path:
                    raise Loop(child)
                on_path.add(child)
                stack.append((child, *step(child), 0))
                continue
            reached = set(direct)
            for child in children:
                reached |= memo[child]
            memo[name] = frozenset(reached)
            on_path.discard(name)
            stack.pop()
        return memo[start]

    def attribute(self, name):
        """Unit shares of one instance, or no shares and the reason."""
        kind = self.kinds[name]
        if name in self.clock_cells:
            return [(CLOCK_TREE, 1.0)], None
        if kind == "logic" and ANONYMOUS.match(name):
            reached = self.closure(name, self.forward_step, self.forward_memo)
            units = reached - {PORT}
            if not units and PORT in reached:
                units = self.closure(name, self.backward_step, self.backward_memo) - {PORT}
                if not units:
                    return [], "ports alone on both sides"
            if not units:
                return [], "reaches no endpoint"
            shares = [(unit if unit != UNKNOWN else None, 1.0 / len(units)) for unit in sorted(units, key=str)]
            return shares, "reaches a register that no rule names" if UNKNOWN in units else None
        unit = self.unit_of(name)
        if unit is None:
            return [], "name known to no rule"
        return [(unit, 1.0)], None

    def power_class(self, name, unit):
        kind = self.kinds[name]
        if kind == "gate" or name in self.clock_cells or unit == CLOCK_TREE:
            return "clock"
        if kind == "flop":
            return "register"
        return "combinational"


# report
def unit_label(unit):
    return unit[0] if unit else "unattributed"


def print_table(power, cells, traced, total, order):
    widths = max([len(unit_label(unit)) for unit in order] + [24])
    print(f"  {'unit':<{widths}} {'named':>6} {'traced':>7} " + " ".join(f"{name:>13}" for name in CLASSES)
          + f" {'total':>9} {'share':>7}")
    for unit in order:
        figures = [power[unit][name] for name in CLASSES]
        unit_total = sum(figures)
        label = unit_label(unit)
        print(f"  {label:<{widths}} {cells[unit]:>6} {round(traced[unit]):>7} "
              + " ".join(f"{figure:>13.3f}" for figure in figures)
              + f" {unit_total:>9.3f} {100.0 * unit_total / total if total else 0.0:>6.1f}%")
    sums = [sum(power[unit][name] for unit in order) for name in CLASSES]
    print(f"  {'total':<{widths}} {sum(cells.values()):>6} {round(sum(traced.values())):>7} "
          + " ".join(f"{figure:>13.3f}" for figure in sums) + f" {sum(sums):>9.3f} {100.0:>6.1f}%")


def print_comparison(old, new):
    print(f"Difference to {old[0]}")
    old = old[1]
    keys = sorted(set(old) | set(new), key=lambda key: (key[0] == "unattributed", key[0], CLASSES.index(key[1])
                                                       if key[1] in CLASSES else len(CLASSES)))
    widths = max([len(unit) for unit, _ in keys] + [24])
    print(f"  {'unit':<{widths}} {'class':<13} {'old':>9} {'new':>9} {'change':>9} {'change':>8}")
    for key in keys:
        before = old.get(key, 0.0)
        after = new.get(key, 0.0)
        relative = f"{100.0 * (after - before) / before:+7.1f}%" if before else "     new" if after else ""
        print(f"  {key[0]:<{widths}} {key[1]:<13} {before:>9.3f} {after:>9.3f} {after - before:>+9.3f} {relative:>8}")
    before = sum(old.values())
    after = sum(new.values())
    print(f"  {'total':<{widths}} {'':<13} {before:>9.3f} {after:>9.3f} {after - before:>+9.3f} "
          f"{100.0 * (after - before) / before if before else 0.0:+7.1f}%")


def row_misses(rows, netlist, physical):
    misses = []
    absent = sorted(set(netlist.instances) - set(rows))
    extra = sorted(set(rows) - set(netlist.instances) - set(physical))
    differing = sorted(row for row in set(rows) & set(netlist.instances) if rows[row][0] != netlist.instances[row][0])
    if absent:
        misses.append(f"{len(absent)} netlist instances have no power row ({', '.join(absent[:3])})")
    if extra:
        misses.append(f"{len(extra)} power rows have no netlist instance ({', '.join(extra[:3])})")
    if differing:
        misses.append(f"{len(differing)} instances have another cell in the power report ({differing[0]})")
    return misses


class Breakdown:
    def __init__(self):
        self.power = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
        self.kinds = defaultdict(lambda: defaultdict(float))
        self.named = defaultdict(int)
        self.traced = defaultdict(float)
        self.unattributed = defaultdict(list)
        self.macros = defaultdict(int)
        self.groups = dict.fromkeys(CLASSES[:3], 0.0)
        self.total = 0.0
        self.parts = 0.0
        self.fill = 0.0

    def add(self, design, instance, row):
        cell, internal, switching, leakage, total = row
        self.total += total
        self.parts += internal + switching + leakage
        if design.kinds[instance] == "macro":
            self.macros[cell] += 1
            return
        shares, reason = design.attribute(instance)
        self.groups[design.power_class(instance, shares[0][0] if shares else None)] += total
        traced = design.kinds[instance] == "logic" and ANONYMOUS.match(instance) \
            and instance not in design.clock_cells
        left = 1.0
        for unit, share in shares:
            if unit is not None:
                left -= share
                self.charge(unit, design.power_class(instance, unit), internal + switching, leakage, share, traced)
                self.charge_kinds(unit, row, share)
        if left > 1e-9:
            self.unattributed[reason].append((instance, cell, total * left))
            self.charge(None, design.power_class(instance, None), internal + switching, leakage, left, traced)
            self.charge_kinds(None, row, left)

    def add_physical(self, instance, row):
        cell, internal, switching, leakage, total = row
        self.total += total
        self.parts += internal + switching + leakage
        self.fill += total
        if total:
            self.unattributed["fill or tap cell with power"].append((instance, cell, total))
            self.charge(None, "combinational", internal + switching, leakage, 1.0, False)
            self.charge_kinds(None, row, 1.0)

    def charge(self, unit, power_class, dynamic, leakage, share, traced):
        self.power[unit][power_class] += dynamic * share
        self.power[unit]["leakage"] += leakage * share
        if traced:
            self.traced[unit] += share
        else:
            self.named[unit] += 1

    # Traced cells count by their shares here too, so a unit's cell count can be fractional.
    def charge_kinds(self, unit, row, share):
        cell, internal, switching, leakage, _ = row
        key = (unit[0], None) if unit else None
        flavour = next((name for name, regex in FLAVOURS if regex.search(cell)), "other")
        kinds = self.kinds[key]
        kinds["switching"] += switching * share * 1e3
        kinds["internal"] += internal * share * 1e3
        kinds["leakage"] += leakage * share * 1e3
        kinds[f"leakage {flavour}"] += leakage * share * 1e3
        kinds[f"cells {flavour}"] += share
        kinds["cells"] += share

    def merged(self):
        """Units with their lanes added up, in mW."""
        power = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
        named = defaultdict(int)
        traced = defaultdict(float)
        lanes = defaultdict(float)
        for unit in list(self.power):
            key = (unit[0], None) if unit else None
            for power_class in CLASSES:
                power[key][power_class] += self.power[unit][power_class] * 1e3
            named[key] += self.named[unit]
            traced[key] += self.traced[unit]
            if unit and unit[1] is not None:
                lanes[unit] += sum(self.power[unit].values()) * 1e3
        power.setdefault(None, dict.fromkeys(CLASSES, 0.0))
        return power, named, traced, lanes


def print_rules(rules, macros):
    print("Rules")
    for pattern, _, unit in rules + COMMON_RULES:
        print(f"  {pattern}: {unit or 'unit of that name'}")
    print("  every other cell on the clock network from a clock port to register and clock gate clock pins: "
          "clock tree")
    print("  anonymous cells (_N_): forward through the logic to register D, SE and SI pins, clock gate ENA and SE")
    print("  pins and output ports, in equal shares over the units reached; backward to the registers that drive")
    print("  them when only ports are reached; unattributed when nothing is reached")
    if macros:
        print("  macro pins count as ports of the level's own logic, and the macros are one row from the report")
    print("  classes: clock (clock tree and clock gates), register (flops), combinational (all other logic,")
    print("  buffers included), leakage (the leakage of every cell of the unit)")
    print("  named cells are counted whole, traced cells by their shares")


def print_kinds(kinds, order, figures):
    flavours = [name for name, _ in FLAVOURS] + ["other"]
    flavours = [name for name in flavours if any(kinds[unit][f"cells {name}"] for unit in order)]
    widths = max([len(unit_label(unit)) for unit in order] + [24])
    print("By kind, in mW, with leakage and cells by threshold voltage")
    print(f"  {'unit':<{widths}} " + " ".join(f"{name:>10}" for name in KINDS)
          + "".join(f" {'leak ' + name:>10}" for name in flavours)
          + f" {'cells':>8}" + "".join(f" {name:>7}" for name in flavours))
    rows = [(unit_label(unit), kinds[unit]) for unit in order]
    total = defaultdict(float)
    for _, row in rows:
        for key, figure in row.items():
            total[key] += figure
    for label, row in rows + [("total", total)]:
        print(f"  {label:<{widths}} " + " ".join(f"{row[name]:>10.4f}" for name in KINDS)
              + "".join(f" {row['leakage ' + name]:>10.4f}" for name in flavours)
              + f" {row['cells']:>8.1f}" + "".join(f" {row['cells ' + name]:>7.1f}" for name in flavours))
    reported = [f"{name} {figures[name + '_power_mw']:.4f}" for name in KINDS if name + "_power_mw" in figures]
    if reported:
        print("  report: " + ", ".join(reported))


def print_lanes(lanes):
    numbers = sorted({lane for _, lane in lanes}, key=int)
    print(f"  {'by lane':<24}" + "".join(f" {'lane ' + number:>9}" for number in numbers))
    for unit in sorted({unit for unit, _ in lanes}):
        print(f"  {unit:<24}" + "".join(f" {lanes[(unit, number)]:>9.3f}" for number in numbers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--instances", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--macro-netlist", type=Path, action="append", default=[])
    parser.add_argument("--table", type=Path)
    parser.add_argument("--compare", type=Path)
    parser.add_argument("--limit", type=float, default=5.0)
    parser.add_argument("--tolerance", type=float, default=0.5)
    parser.add_argument("--kinds", action="store_true", help="also split each unit into switching, internal and "
                        "leakage power, with leakage and cells by threshold voltage")
    options = parser.parse_args()
    rules = LEVELS[options.level]

    # inputs
    name = options.level
    try:
        netlist = Netlist(options.netlist)
        name = netlist.module
        cells = read_liberty(options.liberty)
        macros = macro_ports(options.macro_netlist)
        rows = read_instances(options.instances)
        figures = read_figures(options.report)
        old = (options.compare, read_table(options.compare)) if options.compare else None
        design = Design(netlist, cells, macros, rules)
    except Unreadable as error:
        print(f"FAIL power breakdown {name}: {error}")
        return 1

    # every netlist instance has a row, and every row but fill and taps an instance
    physical = {row: rows[row] for row in rows if row not in netlist.instances and PHYSICAL.match(rows[row][0])}
    misses = row_misses(rows, netlist, physical)
    if misses:
        print(f"FAIL power breakdown {name}: " + "; ".join(misses))
        return 1

    # power by unit and class
    breakdown = Breakdown()
    try:
        for instance in netlist.instances:
            breakdown.add(design, instance, rows[instance])
    except Loop as loop:
        print(f"FAIL power breakdown {name}: a logic loop through {loop}, which the cone tracing cannot order")
        return 1
    for instance, row in physical.items():
        breakdown.add_physical(instance, row)
    power, named, traced, lanes = breakdown.merged()
    order = sorted((unit for unit in power if unit), key=lambda unit: -sum(power[unit].values())) + [None]
    own = breakdown.total * 1e3
    report_power, macro_power = figures["power_mw"], figures["macro_power_mw"]

    # unit table
    print(f"Power breakdown of {name} at TT on the workload, in mW")
    print()
    print_rules(rules, breakdown.macros)
    print()
    print_table(power, named, traced, own, order)
    if lanes:
        print()
        print_lanes(lanes)
    if options.kinds:
        print()
        print_kinds(breakdown.kinds, order, figures)
    print()
    if breakdown.macros:
        copies = ", ".join(f"{count} x {cell}" for cell, count in sorted(breakdown.macros.items()))
        print(f"  macros: {copies}, {macro_power:.3f} mW from the report, not attributed; "
              f"level total {own + macro_power:.3f} mW")
    print(f"  fill, taps and boundary cells: {len(physical)}, {breakdown.fill * 1e3:.3f} mW, left out")

    # unattributed instances
    lost = sum(power[None].values())
    lost_share = 100.0 * lost / own if own else 100.0
    print()
    print(f"Unattributed: {lost:.3f} mW, {lost_share:.1f}% of {own:.3f} mW")
    for reason, entries in sorted(breakdown.unattributed.items(), key=lambda item: -sum(entry[2] for entry in item[1])):
        count = f"{len(entries)} instance" + ("s" if len(entries) > 1 else "")
        print(f"  {reason}: {count}, {sum(entry[2] for entry in entries) * 1e3:.3f} mW")
        for instance, cell, figure in sorted(entries, key=lambda entry: -entry[2])[:10]:
            print(f"    {instance} ({cell}) {figure * 1e3:.4f} mW")

    # against the report
    expected = report_power - macro_power
    difference = 100.0 * (own - expected) / expected if expected else 100.0
    parts = 100.0 * (breakdown.parts - breakdown.total) / breakdown.total if breakdown.total else 0.0
    print()
    print(f"Cross-check: instances {own:.3f} mW, report {report_power:.3f} mW less {macro_power:.3f} mW of macros "
          f"= {expected:.3f} mW, {difference:+.2f}%")
    print(f"  internal, switching and leakage against the instance totals: {parts:+.3f}%")
    print("  report groups, leakage included: " + ", ".join(
        f"{group} {figures[group + '_power_mw']:.3f} (here {breakdown.groups[power_class] * 1e3:.3f})"
        for group, power_class in (("clock", "clock"), ("sequential", "register"), ("combinational", "combinational"))))
    if abs(difference) > options.tolerance:
        misses.append(f"instances {own:.3f} mW against {expected:.3f} mW in the report, "
                      f"{difference:+.2f}% beyond {options.tolerance:g}%")
    if abs(parts) > options.tolerance:
        misses.append(f"internal, switching and leakage differ from the totals by {parts:+.2f}%")
    if lost_share > options.limit:
        misses.append(f"{lost_share:.1f}% unattributed, over {options.limit:g}%")

    # table for later runs
    table = {(unit_label(unit), power_class): round(power[unit][power_class], 6)
             for unit in order for power_class in CLASSES if power[unit][power_class]}
    if breakdown.macros:
        table[("macros", "macro")] = round(macro_power, 6)
    if options.table:
        lines = ["unit\tclass\tmW"] + [f"{unit}\t{power_class}\t{figure:.6f}"
                                        for (unit, power_class), figure in table.items()]
        try:
            options.table.parent.mkdir(parents=True, exist_ok=True)
            options.table.write_text("\n".join(lines) + "\n")
        except OSError as error:
            misses.append(f"cannot write {options.table} ({error})")
    if old:
        print()
        print_comparison(old, table)

    print()
    verdict = "FAIL" if misses else "PASS"
    line = f"{verdict} power breakdown {name}: {own:.3f} mW, {lost_share:.1f}% unattributed"
    if breakdown.macros:
        line += f" (macros {macro_power:.3f} mW more)"
    if misses:
        line += "; misses: " + "; ".join(misses)
    print(line)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
