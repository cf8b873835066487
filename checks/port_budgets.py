#!/usr/bin/env python3
"""Tile port budgets against each other and against the flat timing of the top, class by class."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
BUDGET_COMMANDS = ("set_input_delay", "set_output_delay", "create_clock", "set_clock_uncertainty")


class Unparsed(Exception):
    pass


# SDC reading
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text.startswith("{*}", index):
            index += 3
        if index < len(text) and text[index] in "{[":
            opening = text[index]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while index < len(text):
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                raise Unparsed("unbalanced " + opening)
            index += 1
        while index < len(text) and not text[index].isspace():
            index += 1
        words.append(text[start:index])
    return words


def statements(path):
    joined = []
    pending = ""
    first = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            joined.append((first, text))
    return joined


def glob_regex(pattern):
    # SDC object patterns know only * and ?, so brackets in bus bit names are literal.
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


class TileSdc:
    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.variables = {}
        self.clocks = defaultdict(dict)
        self.clock_ports = set()
        self.budgets = {}
        self.unparsed = []
        for number, text in statements(path):
            try:
                self.read(text)
            except Unparsed as error:
                if any(command in text for command in BUDGET_COMMANDS):
                    self.unparsed.append(f"{path.name} line {number}: {error} in '{text}'")
                elif text.startswith("set "):
                    self.variables[tcl_words(text)[1]] = ("unread", text)

    def select(self, word):
        if word.startswith("$"):
            kind, value = self.variables.get(word[1:], ("missing", word))
            if kind != "ports":
                raise Unparsed(f"{word} is no port list that could be read")
            return value
        if not (word.startswith("[") and word.endswith("]")):
            raise Unparsed(f"unknown object list {word}")
        command, *arguments = tcl_words(word[1:-1])
        if command == "get_ports":
            if len(arguments) != 1:
                raise Unparsed("get_ports with options")
            patterns = tcl_words(arguments[0][1:-1]) if arguments[0].startswith("{") else arguments
            chosen = set()
            for pattern in patterns:
                regex = glob_regex(pattern)
                chosen |= {port for port in self.ports if regex.match(port) or regex.match(port.split("[")[0])}
            return chosen
        if command == "all_inputs" and arguments in ([], ["-no_clocks"]):
            skip = self.clock_ports if arguments else set()
            return {port for port, direction in self.ports.items() if direction == "input" and port not in skip}
        if command == "all_outputs" and not arguments:
            return {port for port, direction in self.ports.items() if direction == "output"}
        raise Unparsed(f"unknown object query {command}")

    def read(self, text):
        command, *arguments = tcl_words(text)
        if command == "set" and len(arguments) == 2 and arguments[1].startswith("["):
            inner = tcl_words(arguments[1][1:-1])
            if inner[0] == "at_mean_arrival" and len(inner) == 2:
                self.variables[arguments[0]] = ("reference", inner[1])
            else:
                self.variables[arguments[0]] = ("ports", self.select(arguments[1]))
        elif command == "create_clock":
            options = dict(zip(arguments[:-1:2], arguments[1:-1:2]))
            if set(options) - {"-name", "-period"} or "-period" not in options or len(arguments) % 2 == 0:
                raise Unparsed("create_clock options")
            target = self.select(arguments[-1])
            name = options.get("-name") or next(iter(target), "")
            self.clocks[name]["period"] = float(options["-period"])
            self.clock_ports |= target
        elif command == "set_clock_uncertainty":
            if len(arguments) != 3 or arguments[0] not in ("-setup", "-hold"):
                raise Unparsed("set_clock_uncertainty options")
            clock = tcl_words(arguments[2][1:-1])
            if clock[0] != "get_clocks" or len(clock) != 2:
                raise Unparsed("set_clock_uncertainty target")
            self.clocks[clock[1]][arguments[0][1:]] = float(arguments[1])
        elif command in ("set_input_delay", "set_output_delay"):
            clock = None
            bounds = ["max", "min"]
            value = None
            words = list(arguments[:-1])
            while words:
                word = words.pop(0)
                if word.startswith("{*}$"):
                    kind, reference = self.variables.get(word[4:], ("missing", None))
                    if kind != "reference":
                        raise Unparsed(f"{word} is no clock reference")
                    clock = reference
                elif word == "-clock" and words:
                    clock = words.pop(0)
                elif word == "-reference_pin" and words:
                    words.pop(0)
                elif word in ("-max", "-min"):
                    bounds = [word[1:]]
                elif re.fullmatch(r"-?[0-9.]+", word) and value is None:
                    value = float(word)
                else:
                    raise Unparsed(f"option {word}")
            if clock is None or value is None:
                raise Unparsed("no clock or no value")
            direction = "input" if command == "set_input_delay" else "output"
            for port in self.select(arguments[-1]):
                for bound in bounds:
                    self.budgets[(direction, port, bound)] = (value, clock)
        elif any(name in command for name in BUDGET_COMMANDS):
            raise Unparsed(f"command {command}")

    def budget(self, direction, port, bound):
        if (direction, port, bound) not in self.budgets:
            raise KeyError(f"{self.path.name}: no {bound} {direction} budget for {port}")
        return self.budgets[(direction, port, bound)]

    def clock(self, name):
        figures = self.clocks.get(name, {})
        if set(figures) != {"period", "setup", "hold"}:
            raise KeyError(f"{self.path.name}: clock {name} lacks a period or an uncertainty")
        return figures


# flat timing figures
def read_rows(path):
    return [line.split("\t") for line in path.read_text().splitlines() if line]


def own_mode(name):
    return "shift" if name.startswith("scan ") else "func"


def port_of(pin):
    return pin.split("/", 1)[1]


def tile_of(pin):
    return pin.split("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--func-sdc", type=Path, required=True)
    parser.add_argument("--shift-sdc", type=Path, required=True)
    parser.add_argument("--wire", type=float, required=True)
    parser.add_argument("--neighbor-setup", type=float, required=True)
    parser.add_argument("--neighbor-hold", type=float, required=True)
    parser.add_argument("--spare", type=float, default=0.0)
    options = parser.parse_args()

    misses = []
    sessions = {}
    for mode in MODES:
        for corner in ("slow", "fast"):
            folder = options.folder / f"{mode}_{corner}"
            needed = [folder / name for name in ("figures.tsv", "pins.tsv", "arrivals.tsv")]
            absent = [str(path) for path in needed if not path.is_file()]
            if absent:
                misses.append(f"no {mode} {corner} session ({', '.join(absent)})")
                continue
            sessions[(mode, corner)] = {path.stem: read_rows(path) for path in needed}
    if ("func", "slow") not in sessions:
        print("FAIL port budgets: no hop classes to judge; misses: " + "; ".join(misses))
        return 1

    # tile ports and hop classes, from the netlist query of the flat timing
    pins = sessions[("func", "slow")]["pins"]
    ports = {port_of(name): direction for name, direction, *_ in pins}
    members = defaultdict(list)
    for name, _, class_name, peer, *_ in pins:
        members[class_name].append((name, peer))
    kinds = {row[1]: row[2] for row in sessions[("func", "slow")]["figures"] if row[0] == "class"}

    sdcs = {"func": TileSdc(options.func_sdc, ports), "shift": TileSdc(options.shift_sdc, ports)}
    for sdc in sdcs.values():
        misses += sdc.unparsed
    allowance = options.wire + options.neighbor_setup
    print(f"  allowances: {options.wire:g} ps of channel wire and {options.neighbor_setup:g} ps of neighbor clock "
          f"difference for setup, {options.neighbor_hold:g} ps of neighbor clock difference for hold")

    least = {}

    def keep_least(key, margin, label):
        if key not in least or margin < least[key][0]:
            least[key] = (margin, label)

    def verdict(failed, judged=True):
        return ("FAIL" if failed else "PASS") if judged else "note"

    # tile to tile
    # The sender's output budget and the receiver's input budget must leave the hop its wire and the
    # clock difference between the two tiles. A loop-back is held to the same rule.
    for name in sorted(name for name, kind in kinds.items() if kind in ("tile to tile", "loop-back")):
        for mode in MODES:
            sdc = sdcs[mode]
            worst_setup = worst_hold = None
            try:
                for receiver, sender in members[name]:
                    in_max, clock = sdc.budget("input", port_of(receiver), "max")
                    in_min, _ = sdc.budget("input", port_of(receiver), "min")
                    out_max, out_clock = sdc.budget("output", port_of(sender), "max")
                    out_min, _ = sdc.budget("output", port_of(sender), "min")
                    if out_clock != clock:
                        raise KeyError(f"{port_of(sender)} and {port_of(receiver)} are budgeted on different clocks")
                    figures = sdc.clock(clock)
                    need = figures["period"] - figures["setup"] + allowance
                    setup = (out_max + in_max - need, out_max, in_max, need, receiver)
                    hold = (figures["hold"] - out_min - in_min - options.neighbor_hold, figures["hold"], out_min,
                            in_min, receiver)
                    worst_setup = setup if worst_setup is None or setup < worst_setup else worst_setup
                    worst_hold = hold if worst_hold is None or hold < worst_hold else worst_hold
            except KeyError as error:
                misses.append(f"{name}, {mode}: {error.args[0]}")
                print(f"  FAIL {name}, {mode}: {error.args[0]}")
                continue
            if worst_setup is None:
                misses.append(f"{name}: no pins")
                continue
            margin, out_max, in_max, need, setup_pin = worst_setup
            hold_margin, uncertainty, out_min, in_min, hold_pin = worst_hold
            failed = margin < 0 or hold_margin < 0
            print(f"  {verdict(failed)} {name}, {mode}: setup output {out_max:g} + input {in_max:g} = "
                  f"{out_max + in_max:g} ps against {need:g} ps ({margin:+g} ps, {setup_pin}), hold {uncertainty:g} - "
                  f"({out_min:g}) - ({in_min:g}) = {uncertainty - out_min - in_min:g} ps against "
                  f"{options.neighbor_hold:g} ps ({hold_margin:+g} ps, {hold_pin}), {len(members[name])} pins")
            if margin < 0:
                misses.append(f"{name} {mode} setup budgets short by {-margin:g} ps")
            if hold_margin < 0:
                misses.append(f"{name} {mode} hold budgets short by {-hold_margin:g} ps")
            keep_least("cover", min(margin, hold_margin), f"{name}, {mode}")

    # spine to tile
    # The latest arrival at SS is read at the first cells inside the tile and taken from the receiving
    # tile's mean register clock arrival, as the tile's input budget is. A class is judged in its own
    # mode only, because a scan input in func mode (or a data input in shift) carries nothing that is
    # captured, and it is shown in the other.
    for name in sorted(name for name, kind in kinds.items() if kind == "spine to tile"):
        for mode in MODES:
            slow = sessions.get((mode, "slow"))
            fast = sessions.get((mode, "fast"))
            if slow is None or fast is None:
                misses.append(f"{name}, {mode}: no sessions")
                continue
            means = {"slow": tile_means_of(slow), "fast": tile_means_of(fast)}
            rows = {row[0]: row for row in slow["pins"] if row[2] == name}
            early_rows = {row[0]: row for row in fast["pins"] if row[2] == name}
            worst = None
            earliest = None
            try:
                for pin, row in rows.items():
                    if row[5] == "-" or tile_of(pin) not in means["slow"]:
                        raise KeyError(f"no arrival at {pin}")
                    arrival = float(row[5]) - means["slow"][tile_of(pin)]
                    budget, clock = sdcs[mode].budget("input", port_of(pin), "max")
                    if clock != "clk":
                        raise KeyError(f"{port_of(pin)} is budgeted on {clock}")
                    entry = (budget - arrival, arrival, budget, pin)
                    worst = entry if worst is None or entry < worst else worst
                    early = early_rows.get(pin)
                    if early and early[4] != "-" and tile_of(pin) in means["fast"]:
                        first = (float(early[4]) - means["fast"][tile_of(pin)], pin)
                        earliest = first if earliest is None or first < earliest else earliest
            except KeyError as error:
                misses.append(f"{name}, {mode}: {error.args[0]}")
                print(f"  FAIL {name}, {mode}: {error.args[0]}")
                continue
            if worst is None:
                misses.append(f"{name}, {mode}: no pins")
                continue
            hold = class_slack(fast, name)
            spare, arrival, budget, pin = worst
            judged = mode == own_mode(name)
            failed = spare < 0 or hold is None or hold[0] < 0
            hold_text = "no hold path" if hold is None else f"flat hold slack {hold[0]:.1f} ps at FF"
            early_text = "" if earliest is None else f", earliest arrival {earliest[0]:.1f} ps ({earliest[1]})"
            print(f"  {verdict(failed, judged)} {name}, {mode}: latest arrival {arrival:.1f} ps after the tile's mean "
                  f"clock at SS ({pin}) against the {budget:g} ps input budget ({spare:+.1f} ps), "
                  f"{hold_text}{early_text}")
            if not judged:
                continue
            if spare < 0:
                misses.append(f"{name} {mode} {arrival:.1f} ps over the {budget:g} ps budget at {pin}")
            if hold is None:
                misses.append(f"{name} {mode}: no hold path")
            elif hold[0] < 0:
                misses.append(f"{name} {mode} hold {hold[0]:.1f} ps")
            keep_least("input", spare, f"{name}, {mode}")

    # tied pins need no budget, only a tie cell
    for name in sorted(name for name, kind in kinds.items() if kind == "tied"):
        print(f"  PASS {name}: {len(members[name])} pins driven by tie cells, so no arrival is budgeted")

    # tile to spine
    for name in sorted(name for name, kind in kinds.items() if kind == "tile to spine"):
        for mode in MODES:
            slow = sessions.get((mode, "slow"))
            fast = sessions.get((mode, "fast"))
            if slow is None or fast is None:
                misses.append(f"{name}, {mode}: no sessions")
                continue
            setup = class_slack(slow, name)
            hold = class_slack(fast, name)
            judged = mode == own_mode(name)
            parts = []
            failed = False
            for check, corner, entry in (("setup", "SS", setup), ("hold", "FF", hold)):
                if entry is None:
                    parts.append(f"no {check} path")
                    failed = True
                    if judged:
                        misses.append(f"{name} {mode}: no {check} path")
                    continue
                parts.append(f"flat {check} slack {entry[0]:.1f} ps at {corner} ({entry[1]} to {entry[2]})")
                if entry[0] < 0:
                    failed = True
                    if judged:
                        misses.append(f"{name} {mode} {check} {entry[0]:.1f} ps")
                if judged:
                    keep_least("spine", entry[0], f"{name}, {mode} {check}")
            print(f"  {verdict(failed, judged)} {name}, {mode}: " + ", ".join(parts))

    # Every hop keeps the spare on top of its allowances.
    for key, kind in (("cover", "tile to tile"), ("input", "spine to tile"), ("spine", "tile to spine")):
        if key not in least:
            misses.append(f"no class of the {kind} kind")
        elif least[key][0] < options.spare:
            misses.append(f"{kind} {least[key][0]:+.1f} ps ({least[key][1]}) under the {options.spare:g} ps spare")

    parts = []
    if "cover" in least:
        parts.append(f"least tile-to-tile cover {least['cover'][0]:+g} ps ({least['cover'][1]})")
    if "input" in least:
        parts.append(f"least spine-to-tile spare {least['input'][0]:+.1f} ps ({least['input'][1]})")
    if "spine" in least:
        parts.append(f"least tile-to-spine slack {least['spine'][0]:.1f} ps ({least['spine'][1]})")
    line = f"{verdict(misses)} port budgets: " + (", ".join(parts) or "nothing judged")
    if misses:
        line += "; misses: " + "; ".join(dict.fromkeys(misses))
    print(line)
    return 1 if misses else 0


def tile_means_of(session):
    found = defaultdict(list)
    for kind, name, clock, mean, *_ in session["arrivals"]:
        if kind == "register" and clock == "clk" and name.startswith("u_tile_"):
            found[tile_of(name)].append(float(mean))
    return {tile: sum(values) / len(values) for tile, values in found.items()}


def class_slack(session, name):
    for row in session["figures"]:
        if row[0] == "class_path" and row[1] == name:
            return None if row[3] == "none" else (float(row[3]), row[4], row[5])
    return None


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL port budgets: cannot read its inputs ({error!r})")
        sys.exit(1)
