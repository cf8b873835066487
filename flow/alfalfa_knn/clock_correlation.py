#!/usr/bin/env python3
"""Clock nets and tile clock pins of the top: the flow's extraction against sign-off's."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = [
    ["u_tile_1", "u_tile_0"], ["u_tile_2", "u_tile_3", "u_tile_4"], ["u_tile_6", "u_tile_5"],
    ["u_tile_7", "u_tile_8", "u_tile_9"], ["u_tile_12", "u_tile_11", "u_tile_10"],
    ["u_tile_13", "u_tile_14", "u_tile_15"],
]
CLOCK_NET = re.compile(r"^(clk|hclk|clknet_.*)$")


class Unread(Exception):
    pass


# total capacitance (fF) and resistance (ohm) of each clock net in a SPEF
def spef_nets(path):
    names = {}
    nets = {}
    unit = None
    net = None
    section = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            section = "map"
        elif section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1].replace("\\", "")
        elif words[0] == "*D_NET":
            section = None
            name = names.get(words[1], words[1].replace("\\", ""))
            net = name if CLOCK_NET.match(name) else None
            if net is not None:
                if unit is None:
                    raise Unread(f"{path}: no *C_UNIT ahead of the nets")
                nets[net] = [float(words[2]) * unit, 0.0]
        elif words[0] == "*RES":
            section = "res"
        elif words[0] in ("*CAP", "*CONN"):
            section = None
        elif words[0] == "*END":
            net = None
            section = None
        elif section == "res" and net is not None:
            if len(words) != 4:
                raise Unread(f"{path}: unread resistor line '{line}'")
            nets[net][1] += float(words[3])
    if not nets:
        raise Unread(f"{path}: no clock nets")
    return nets


# late and early arrival (ps) at each tile clock pin, from a clock report of the flow
def tile_arrivals(path):
    arrivals = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(u_tile_\d+)/clk (\S+) (\S+)$", line)
        if match:
            arrivals[match.group(1)] = (float(match.group(3)), float(match.group(2)))
    if len(arrivals) != 16:
        raise Unread(f"{path}: {len(arrivals)} tile clock pins, not 16")
    return arrivals


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-spef", type=Path, required=True)
    parser.add_argument("--signoff-spef", type=Path, required=True)
    parser.add_argument("--flow-clocks", type=Path, required=True)
    parser.add_argument("--signoff-clocks", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()

    try:
        flow_nets = spef_nets(options.flow_spef)
        signoff_nets = spef_nets(options.signoff_spef)
        flow_pins = tile_arrivals(options.flow_clocks)
        signoff_pins = tile_arrivals(options.signoff_clocks)
    except (OSError, Unread, ValueError, KeyError) as error:
        print(f"FAIL clock correlation: {error}")
        return 1
    missing = sorted(set(flow_nets) ^ set(signoff_nets))
    if missing:
        print(f"FAIL clock correlation: nets in one extraction only: {' '.join(missing[:5])}")
        return 1

    # nets whose tile pin loads are reached through them
    net_rows = []
    ratios = []
    for name in sorted(flow_nets, key=lambda net: (len(net), net)):
        flow_cap, flow_res = flow_nets[name]
        signoff_cap, signoff_res = signoff_nets[name]
        ratio = signoff_cap / flow_cap if flow_cap else float("nan")
        ratios.append(ratio)
        net_rows.append([f"``{name}``", f"{flow_cap:.2f}", f"{signoff_cap:.2f}", f"{(ratio - 1) * 100:+.1f}%",
                         f"{flow_res:.1f}", f"{signoff_res:.1f}"])

    pin_rows = []
    for tile in sorted(flow_pins, key=lambda name: int(name.split("_")[-1])):
        flow_late = flow_pins[tile][0]
        signoff_late = signoff_pins[tile][0]
        pin_rows.append([tile, f"{flow_late:.1f}", f"{signoff_late:.1f}", f"{signoff_late - flow_late:+.1f}"])

    pair_rows = []
    offsets = []
    for chain in CHAINS:
        for near, far in zip(chain, chain[1:]):
            flow_gap = abs(flow_pins[near][0] - flow_pins[far][0])
            signoff_gap = abs(signoff_pins[near][0] - signoff_pins[far][0])
            offsets.append(signoff_gap - flow_gap)
            pair_rows.append([f"{near} and {far}", f"{flow_gap:.1f}", f"{signoff_gap:.1f}",
                              f"{signoff_gap - flow_gap:+.1f}"])

    flow_spread = max(value[0] for value in flow_pins.values()) - min(value[0] for value in flow_pins.values())
    signoff_spread = max(value[0] for value in signoff_pins.values()) - min(value[0] for value in signoff_pins.values())
    lines = [f"clock correlation: {len(flow_nets)} clock nets, sign-off's capacitance {min(ratios):.3f} to "
             f"{max(ratios):.3f} times the flow's; neighbor pairs {min(offsets):+.1f} to {max(offsets):+.1f} ps "
             f"wider at sign-off; tile pins spread {flow_spread:.1f} ps (flow) and {signoff_spread:.1f} ps (sign-off)",
             "", f"flow: {options.flow_spef}, {options.flow_clocks}",
             f"sign-off: {options.signoff_spef}, {options.signoff_clocks}", ""]
    lines += table(["net", "flow fF", "sign-off fF", "difference", "flow ohm", "sign-off ohm"], net_rows)
    lines += table(["tile clock pin", "flow late ps", "sign-off late ps", "difference"], pin_rows)
    lines += table(["neighbors", "flow ps", "sign-off ps", "sign-off wider by"], pair_rows)
    options.out.write_text("\n".join(lines))
    print(lines[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
