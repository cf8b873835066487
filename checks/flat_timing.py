#!/usr/bin/env python3
"""Judges the flat timing sessions: no negative slack, the stall paths to every tile, and the chain hops."""

import argparse
import sys
from pathlib import Path

SESSIONS = [("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "slow", "setup"), ("shift", "fast", "hold")]


def read_figures(path):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3:
            rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    folder = parser.parse_args().folder

    misses = []
    worst = {}
    stall = []
    hops = []
    for mode, corner, check in SESSIONS:
        path = folder / f"{mode}_{corner}" / "figures.tsv"
        if not path.is_file():
            misses.append(f"no {mode} {corner} session ({path})")
            continue
        for name, key, value, *rest in read_figures(path):
            if name == "worst_slack":
                worst[(mode, check)] = float(value)
            elif name == "problem":
                misses.append(value)
            elif name == "stall_slack" and mode == "func" and corner == "slow":
                stall.append((key, None if value == "none" else float(value), rest))
            elif name == "hop_hold":
                hops.append((key, float(value), rest[0]))

    for (mode, check), slack in sorted(worst.items()):
        print(f"  {mode} {check}: worst slack {slack:.1f} ps")
        if slack < 0:
            misses.append(f"{mode} {check} {slack:.1f} ps")

    # stall register to the clock-gate enables of each tile
    for tile, slack, (reached, enables) in stall:
        shown = "no path" if slack is None else f"{slack:.1f} ps"
        print(f"  stall to {tile}: {shown} ({reached} of {enables} enables)")
    late = [tile for tile, slack, _ in stall if slack is not None and slack < 0]
    if late:
        misses.append(f"the stall misses setup at {len(late)} tiles")
    if not stall:
        misses.append("no stall paths were timed")

    # tile to tile hops at fast-corner hold
    # A hop from a tile to itself is the loop-back at a chain's far end, not a hop between neighbors.
    chain = [hop for hop in hops if hop[0].startswith("u_tile_") and hop[0].split(">")[0] != hop[0].split(">")[1]]
    for key, slack, group in sorted(hops, key=lambda hop: hop[1]):
        print(f"  hold {key} ({group}): {slack:.1f} ps")

    parts = [f"{mode} {check} {slack:.1f} ps" for (mode, check), slack in sorted(worst.items())]
    timed = [entry for entry in stall if entry[1] is not None]
    if timed:
        tile, slack, _ = min(timed, key=lambda entry: entry[1])
        parts.append(f"worst stall {slack:.1f} ps ({tile})")
    if chain:
        key, slack, group = min(chain, key=lambda hop: hop[1])
        parts.append(f"worst chain-hop hold {slack:.1f} ps ({key.replace('>', ' to ')}, {group})")
        if slack < 0:
            misses.append(f"chain-hop hold {slack:.1f} ps")
    else:
        misses.append("no chain hop was timed")

    verdict = "FAIL" if misses else "PASS"
    line = f"{verdict} flat timing: " + (", ".join(parts) or "nothing timed")
    if misses:
        line += "; misses: " + "; ".join(dict.fromkeys(misses))
    print(line)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
