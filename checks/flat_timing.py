#!/usr/bin/env python3
"""Judges the flat timing sessions: no negative slack, the stall paths to every tile, the hop classes, and the
clk inputs' reference against the pad of the top's hold repair."""

import argparse
import sys
from pathlib import Path

SESSIONS = [("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "slow", "setup"), ("shift", "fast", "hold")]
TIMED_KINDS = {"tile to tile", "spine to tile", "tile to spine", "loop-back"}
UNTIMED = {
    "tied": "driven by tie cells",
    "clock": "the clock, which the skew check covers",
    "from a port": "driven from a top port, not a hop between registers",
    "to a tile": "counted with the receiving pins",
    "unloaded": "no load in the top",
}


def read_figures(path):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3:
            rows.append(fields)
    return rows


def shown_path(entry):
    slack, start, end = entry
    return f"{slack:.1f} ps ({start} to {end})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--setup-aim", type=float, default=0.0)
    parser.add_argument("--hold-aim", type=float, default=0.0)
    parser.add_argument("--clk-input-pad", type=float, required=True)
    options = parser.parse_args()
    folder = options.folder

    misses = []
    worst = {}
    stall = []
    hops = []
    classes = {}
    class_paths = {}
    tile_ids = []
    references = []
    for mode, corner, check in SESSIONS:
        path = folder / f"{mode}_{corner}" / "figures.tsv"
        if not path.is_file():
            misses.append(f"no {mode} {corner} session ({path})")
            continue
        if not (folder / f"{mode}_{corner}" / "paths.rpt").is_file():
            misses.append(f"no path report for {mode} {corner}")
        for name, key, value, *rest in read_figures(path):
            if name == "worst_slack":
                worst[(mode, check)] = float(value)
            elif name == "problem":
                misses.append(f"{mode} {corner}: {value}")
            elif name == "stall_slack" and mode == "func" and corner == "slow":
                stall.append((key, None if value == "none" else float(value), rest))
            elif name == "hop_hold":
                hops.append((key, float(value), rest[0]))
            elif name == "class":
                classes[key] = (value, int(rest[0]), int(rest[1]))
            elif name == "class_path":
                slack, start, end, reached, members, required = rest
                timed = None if slack == "none" else (float(slack), start, end)
                class_paths[(key, mode, check)] = (timed, int(reached), int(members), required == "1")
            elif name == "tile_id" and mode == "func" and corner == "slow":
                tile_ids.append((key, int(value), int(rest[0]), int(rest[1])))
            elif name == "clk_reference" and mode == "func" and corner == "fast":
                delay, ports, spine, spine_early = rest
                references.append((key, float(value), float(delay), int(ports), spine, float(spine_early)))

    # The aims are the release's goals for the worst slack of each mode, above the limit of 0.
    for (mode, check), slack in sorted(worst.items()):
        print(f"  {mode} {check}: worst slack {slack:.1f} ps")
        aim = max(0.0, options.setup_aim if check == "setup" else options.hold_aim)
        if slack < 0:
            misses.append(f"{mode} {check} {slack:.1f} ps")
        elif slack < aim:
            misses.append(f"{mode} {check} {slack:.1f} ps under the {aim:g} ps aim")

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

    # hop classes
    # Setup comes from the slow session of a mode and hold from its fast one. A class is timed in its own
    # mode (scan hops in shift, the others in func) and shown in the other where it has paths.
    timed_classes = 0
    for name, (kind, pins, tiles) in sorted(classes.items()):
        head = f"  class {name}: {pins} pins on {tiles} tiles"
        if kind not in TIMED_KINDS:
            reason = UNTIMED.get(kind, f"of kind {kind}")
            if name == "tile_id tied":
                tied = sum(entry[2] for entry in tile_ids)
                bits = sum(entry[3] for entry in tile_ids)
                matching = sum(1 for tile, value, *_ in tile_ids if int(tile.rsplit("_", 1)[1]) == value)
                reason = (f"{tied} of {bits} pins driven by tie cells, "
                          f"{matching} of {len(tile_ids)} tiles tied to their own number")
                if not tile_ids or tied != bits or matching != len(tile_ids):
                    misses.append(f"tile_id: {reason}")
            elif kind == "unknown":
                misses.append(f"class {name}: pins with no source found")
            print(f"{head}, {reason}")
            continue
        for mode in ("func", "shift"):
            parts = []
            own = False
            for check, corner in (("setup", "SS"), ("hold", "FF")):
                entry = class_paths.get((name, mode, check))
                if entry is None:
                    misses.append(f"class {name}: no {mode} {check} figures")
                    continue
                timed, reached, members, required = entry
                own = own or required
                if timed is None:
                    parts.append(f"{check} no path")
                    continue
                parts.append(f"{check} {shown_path(timed)} at {corner}, {reached} of {members} tiles")
                if timed[0] < 0:
                    misses.append(f"class {name} {mode} {check} {timed[0]:.1f} ps")
            if not own and all(part.endswith("no path") for part in parts):
                print(f"{head}, {mode}: no path in this mode")
                continue
            if own:
                timed_classes += 1
            print(f"{head}, {mode}{'' if own else ' (not its own mode)'}: " + ", ".join(parts))

    # clk input reference at fast-corner hold
    # The offset is how much later the flat reference, with its minimum input delay, launches the clk inputs
    # than the spine's reference does. The top's hold repair allowed for an offset down to the pad.
    pad = options.clk_input_pad
    offsets = []
    for pin, early, delay, ports, spine, spine_early in references:
        offset = early + delay - spine_early
        offsets.append(offset)
        print(f"  clk inputs: {ports} ports count from {pin} (early arrival {early:.1f} ps, minimum input delay "
              f"{delay:g} ps), the top alone from {spine} ({spine_early:.1f} ps), offset {offset:.1f} ps against "
              f"the {pad:g} ps pad")
    if not references:
        misses.append("no reference of the clk inputs was measured")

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
    if timed_classes:
        parts.append(f"{timed_classes} hop classes timed in their own modes")
    else:
        misses.append("no hop class was timed")
    if offsets:
        parts.append(f"clk-input reference offset {min(offsets):.1f} ps (pad {pad:g} ps)")
        if min(offsets) < pad:
            misses.append(f"clk-input reference offset {min(offsets):.1f} ps below the {pad:g} ps pad of the "
                          "top's hold repair")

    verdict = "FAIL" if misses else "PASS"
    line = f"{verdict} flat timing: " + (", ".join(parts) or "nothing timed")
    if misses:
        line += "; misses: " + "; ".join(dict.fromkeys(misses))
    print(line)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL flat timing: cannot read its inputs ({error!r})")
        sys.exit(1)
