#!/usr/bin/env python3
"""Clock skew over every register of both levels, from the flat timing sessions' clock arrivals."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
WORST_CASE_SESSIONS = ["func_slow", "func_fast"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--limit", type=float, default=100.0)
    parser.add_argument("--tiles-target", type=float, default=25.0)
    parser.add_argument("--neighbors-target", type=float, default=10.0)
    parser.add_argument("--worst-case-aim", type=float, default=None)
    parser.add_argument("--sessions", nargs="+", default=SESSIONS)
    options = parser.parse_args()

    misses = []
    worst = None
    worst_case = None
    worst_tiles = None
    worst_neighbors = None
    neighbors = set()
    hops = options.folder / "func_fast" / "figures.tsv"
    if hops.is_file():
        for line in hops.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "hop_hold":
                sender, receiver = fields[1].split(">")
                if sender.startswith("u_tile_") and sender != receiver:
                    neighbors.add(tuple(sorted((sender, receiver))))
    if not neighbors:
        misses.append("no chain neighbors known (no func fast session)")

    for session in options.sessions:
        figures = options.folder / session / "figures.tsv"
        if figures.is_file():
            for line in figures.read_text().splitlines():
                fields = line.split("\t")
                if fields[:2] == ["problem", "input"]:
                    misses.append(f"{session}: {fields[2]}")
        path = options.folder / session / "arrivals.tsv"
        if not path.is_file():
            misses.append(f"no clock arrivals for {session} ({path})")
            continue
        registers = defaultdict(list)
        bounds = defaultdict(list)
        tiles = defaultdict(dict)
        for line in path.read_text().splitlines():
            kind, name, clock, time, early, late = line.split("\t")
            if kind == "register":
                registers[clock].append((float(time), name))
                bounds[clock].append((float(early), float(late), name))
            else:
                tiles[clock][name] = float(time)
        if not registers:
            misses.append(f"{session}: no register clock pins")

        # every register, per clock
        for clock, arrivals in sorted(registers.items()):
            early, first = min(arrivals)
            late, last = max(arrivals)
            skew = late - early
            print(f"  {session} {clock}: {skew:.1f} ps over {len(arrivals)} registers ({first} to {last})")
            if worst is None or skew > worst[0]:
                worst = (skew, session, clock)
            if skew > options.limit:
                misses.append(f"{session} {clock} {skew:.1f} ps")

        # latest late arrival against the earliest early one, with the derates in
        if session in WORST_CASE_SESSIONS:
            for clock, arrivals in sorted(bounds.items()):
                early, _, first = min(arrivals)
                _, late, last = max(arrivals, key=lambda entry: entry[1])
                spread = late - early
                print(f"  {session} {clock}: worst case {spread:.1f} ps from early {early:.1f} ps ({first}) "
                      f"to late {late:.1f} ps ({last})")
                if worst_case is None or spread > worst_case[0]:
                    worst_case = (spread, session, clock)
                if spread > options.limit:
                    misses.append(f"{session} {clock} worst case {spread:.1f} ps")

        # tile clock pins, and neighbors on a chain
        for clock, pins in sorted(tiles.items()):
            if len(pins) < 2:
                continue
            spread = max(pins.values()) - min(pins.values())
            print(f"  {session} {clock}: {spread:.1f} ps between the {len(pins)} tile clock pins")
            if worst_tiles is None or spread > worst_tiles[0]:
                worst_tiles = (spread, session)
            if spread > options.tiles_target:
                misses.append(f"{session} {clock} tile clock pins {spread:.1f} ps over {options.tiles_target:g} ps")
            for pair in sorted(neighbors):
                if all(tile in pins for tile in pair):
                    gap = abs(pins[pair[0]] - pins[pair[1]])
                    if worst_neighbors is None or gap > worst_neighbors[0]:
                        worst_neighbors = (gap, session, pair)
                    if gap > options.neighbors_target:
                        later, earlier = sorted(pair, key=lambda tile: pins[tile], reverse=True)
                        print(f"  {session} {clock}: {later} {pins[later]:.1f} ps, {earlier} {pins[earlier]:.1f} ps, "
                              f"{gap:.1f} ps apart on a chain")
                        misses.append(f"{session} chain neighbors {pair[0]} and {pair[1]} {gap:.1f} ps "
                                      f"over {options.neighbors_target:g} ps")

    parts = []
    if worst:
        parts.append(f"worst {worst[0]:.1f} ps ({worst[2]}, {worst[1].replace('_', ' ')}; limit {options.limit:g} ps)")
    if worst_case:
        spread, session, clock = worst_case
        parts.append(f"worst case {spread:.1f} ps ({clock}, {session.replace('_', ' ')}, "
                     f"latest late less earliest early; limit {options.limit:g} ps)")
        if options.worst_case_aim is not None and spread > options.worst_case_aim:
            misses.append(f"worst case {spread:.1f} ps over the {options.worst_case_aim:g} ps aim")
    elif any(session in WORST_CASE_SESSIONS for session in options.sessions):
        misses.append("no early and late arrivals")
    if worst_tiles:
        parts.append(f"tile clock pins {worst_tiles[0]:.1f} ps (target {options.tiles_target:g} ps)")
    if worst_neighbors:
        gap, session, pair = worst_neighbors
        parts.append(f"chain neighbors {gap:.1f} ps ({pair[0]} and {pair[1]}, target {options.neighbors_target:g} ps)")
    verdict = "FAIL" if misses else "PASS"
    line = f"{verdict} clock skew: " + (", ".join(parts) or "nothing timed")
    if misses:
        line += "; misses: " + "; ".join(misses)
    print(line)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL clock skew: cannot read its inputs ({error!r})")
        sys.exit(1)
