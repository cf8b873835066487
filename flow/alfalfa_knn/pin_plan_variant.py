#!/usr/bin/env python3
"""Signal pin plan of the top for another tile outline, mapped from the released plan."""

import argparse
import math
import os
import sys

PREFIX = "pin plan variant"
COLUMNS = "# pin\tlayer\tx0\ty0\tx1\ty1 (um)"

# slot grid, as flow/alfalfa_knn/grid.tcl computes it
X_GRID = 0.432
Y_GRID = 2.16
CHANNEL = 12.0
SLOT_COLUMNS = 6
SLOT_ROWS = 3
SPINE_COLUMN = 2
KEEPOUT_SIZE = 32.0
KEEPOUT_FLOOR = 2 * Y_GRID
ESCAPE_WIDTH = 14 * X_GRID
EDGES = ("west", "north", "east", "south")


def fail(message):
    sys.exit(f"{PREFIX}: {message}")


def tcl_round(value):
    # Tcl rounds halves away from zero, Python to even.
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def nanometers(microns):
    return tcl_round(microns * 1000)


def microns(value):
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def span(low, high):
    return f"{microns(low)} to {microns(high)} um"


def slot_grid(tile_width, tile_height):
    column_pitch = math.floor((tile_width + CHANNEL) / X_GRID) * X_GRID
    row_pitch = math.floor((tile_height + CHANNEL) / Y_GRID) * Y_GRID
    x_margin = math.ceil(CHANNEL / 2 / X_GRID) * X_GRID
    y_margin = math.ceil(CHANNEL / 2 / Y_GRID) * Y_GRID
    die_width = 2 * x_margin + (SLOT_COLUMNS - 1) * column_pitch + tile_width
    die_height = 2 * y_margin + (SLOT_ROWS - 1) * row_pitch + tile_height

    spine_x0 = x_margin + SPINE_COLUMN * column_pitch
    spine_x1 = spine_x0 + tile_width
    row1_y0 = y_margin + row_pitch
    row1_y1 = row1_y0 + tile_height
    keepout_x0 = tcl_round((spine_x0 + (tile_width - KEEPOUT_SIZE) / 2) / X_GRID) * X_GRID
    keepout_y0 = y_margin + KEEPOUT_FLOOR
    keepout_x1 = keepout_x0 + KEEPOUT_SIZE
    escape_x0 = keepout_x0 + tcl_round((KEEPOUT_SIZE - ESCAPE_WIDTH) / 2 / X_GRID) * X_GRID
    escape_x1 = escape_x0 + ESCAPE_WIDTH

    grid = {
        "tile": (tile_width, tile_height),
        "die": (nanometers(die_width), nanometers(die_height)),
        "escape": (nanometers(escape_x0), 0, nanometers(escape_x1), nanometers(keepout_y0)),
        "regions": {
            "row 1": (nanometers(row1_y0), nanometers(row1_y1)),
            "the spine": (nanometers(spine_x0), nanometers(spine_x1)),
            "the spine strip west of the keep-out": (nanometers(spine_x0), nanometers(keepout_x0)),
            "the spine strip east of the keep-out": (nanometers(keepout_x1), nanometers(spine_x1)),
        },
    }
    return grid


def tile_size(lef_path):
    macro = None
    try:
        with open(lef_path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro == "query_tile" and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    return float(words[1]), float(words[3])
    except OSError as error:
        fail(f"cannot read the tile abstract: {error}")
    fail(f"no SIZE of MACRO query_tile in {lef_path}")


def read_tracks(path):
    tracks = {}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the kit's track definition: {error}")
    for line in text.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        layer = tracks.setdefault(words[1], {"x": [], "y": []})
        for axis in ("x", "y"):
            if f"-{axis}_offset" in options and f"-{axis}_pitch" in options:
                layer[axis].append((nanometers(float(options[f"-{axis}_offset"])),
                                    nanometers(float(options[f"-{axis}_pitch"]))))
    if not tracks:
        fail(f"no make_tracks line in {path}")
    return tracks


def read_plan(path):
    pins = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the released plan: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected pin, layer and four coordinates")
        try:
            x0, y0, x1, y1 = (nanometers(float(field)) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unreadable coordinate")
        pins.append({"name": fields[0], "layer": fields[1], "rect": [x0, y0, x1, y1]})
    if not pins:
        fail(f"no pin in {path}")
    return pins


# edges and track positions
def edge_of(rect, die):
    x0, y0, x1, y1 = rect
    if x0 == 0:
        return "west"
    if x1 == die[0]:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == die[1]:
        return "north"
    return None


def along(edge):
    # the coordinate that runs along the edge, and the track axis that holds it
    return (1, 3, "y") if edge in ("west", "east") else (0, 2, "x")


def track_sets(tracks, layer, axis):
    return tracks.get(layer, {}).get(axis, [])


def on_track(tracks, layer, axis, low, high):
    # centres are compared doubled, so that odd widths stay in integers
    return any((low + high - 2 * offset) % (2 * pitch) == 0 for offset, pitch in track_sets(tracks, layer, axis))


def snap(tracks, layer, axis, low, high, upward):
    width = high - low
    centres = []
    for offset, pitch in track_sets(tracks, layer, axis):
        steps = (low + high - 2 * offset) / (2 * pitch)
        step = math.ceil(steps) if upward else math.floor(steps)
        centres.append(2 * offset + 2 * step * pitch)
    centre = min(centres) if upward else max(centres)
    return (centre - width) // 2, (centre + width) // 2


def region_of(edge, rect, grid):
    if edge in ("west", "east"):
        return "row 1"
    if edge == "north":
        return "the spine"
    escape = grid["escape"]
    if rect[2] <= escape[0]:
        return "the spine strip west of the keep-out"
    if rect[0] >= escape[2]:
        return "the spine strip east of the keep-out"
    return None


# mapping
def map_pins(pins, old, new, tracks):
    problems = []
    mapped = []
    die_step = (new["die"][0] - old["die"][0], new["die"][1] - old["die"][1])
    for pin in pins:
        name, layer, rect = pin["name"], pin["layer"], pin["rect"]
        edge = edge_of(rect, old["die"])
        if edge is None:
            problems.append(f"{name}: released pin lies on no edge of the die for a tile of "
                            f"{old['tile'][0]:g} x {old['tile'][1]:g} um")
            continue
        low_index, high_index, axis = along(edge)
        low, high = rect[low_index], rect[high_index]
        if not on_track(tracks, layer, axis, low, high):
            problems.append(f"{name}: released pin is off the {layer} tracks")
            continue
        region = region_of(edge, rect, old)
        if region is None:
            problems.append(f"{name}: released pin lies in the escape")
            continue
        region_low, region_high = old["regions"][region]
        if low < region_low or high > region_high:
            problems.append(f"{name}: released pin at {span(low, high)} lies outside {region} "
                            f"({span(region_low, region_high)}), so it has no feature to keep its distance from")
            continue

        # keep the distance from the nearer end of the region
        # Grid steps of 0.432 and 2.16 um are not whole multiples of the M6 and M7 pitch (0.064 um), so a
        # moved feature can leave its pins between tracks. They go to the next track away from the feature,
        # which keeps each pin on its side of it at less than one pitch of extra distance.
        below, above = low - region_low, region_high - high
        new_low, new_high = new["regions"][region]
        if below <= above:
            target = (new_low + below, new_low + below + high - low)
        else:
            target = (new_high - above - (high - low), new_high - above)
        placed_low, placed_high = snap(tracks, layer, axis, *target, upward=below <= above)

        moved = list(rect)
        moved[low_index], moved[high_index] = placed_low, placed_high
        if edge == "east":
            moved[0] += die_step[0]
            moved[2] += die_step[0]
        elif edge == "north":
            moved[1] += die_step[1]
            moved[3] += die_step[1]
        mapped.append({"name": name, "layer": layer, "rect": moved, "old": rect, "edge": edge, "region": region,
                       "anchor": "low" if below <= above else "high", "shift": placed_low - low})
    return mapped, problems


# checks on the mapped plan
def check(mapped, grid, tracks):
    problems = []
    die_width, die_height = grid["die"]
    for pin in mapped:
        name, layer, edge = pin["name"], pin["layer"], pin["edge"]
        x0, y0, x1, y1 = pin["rect"]
        low_index, high_index, axis = along(edge)
        low, high = pin["rect"][low_index], pin["rect"][high_index]
        length = die_height if axis == "y" else die_width
        if edge_of(pin["rect"], grid["die"]) != edge:
            problems.append(f"{name}: no longer on the {edge} edge")
        if low < 0 or high > length:
            problems.append(f"{name}: {axis} {span(low, high)} leaves the {edge} edge (0 to {microns(length)} um)")
        if not on_track(tracks, layer, axis, low, high):
            problems.append(f"{name}: off the {layer} tracks at {axis} {span(low, high)}")
        region_low, region_high = grid["regions"][pin["region"]]
        if low < region_low or high > region_high:
            problems.append(f"{name}: {axis} {span(low, high)} leaves {pin['region']} "
                            f"({span(region_low, region_high)})")
        escape = grid["escape"]
        if x0 < escape[2] and x1 > escape[0] and y0 < escape[3] and y1 > escape[1]:
            problems.append(f"{name}: x {span(x0, x1)} enters the escape (x {span(escape[0], escape[2])})")

    # overlaps on one layer
    by_layer = {}
    for pin in mapped:
        by_layer.setdefault(pin["layer"], []).append(pin)
    for layer, group in by_layer.items():
        group.sort(key=lambda pin: (pin["rect"][0], pin["rect"][1]))
        for index, pin in enumerate(group):
            for other in group[index + 1:]:
                if other["rect"][0] > pin["rect"][2]:
                    break
                a, b = pin["rect"], other["rect"]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    problems.append(f"{pin['name']}: overlaps {other['name']} on {layer}")

    # order along each edge
    for edge in EDGES:
        low_index = along(edge)[0]
        group = sorted((pin for pin in mapped if pin["edge"] == edge), key=lambda pin: pin["old"][low_index])
        for before, after in zip(group, group[1:]):
            if after["rect"][low_index] <= before["rect"][low_index]:
                problems.append(f"{after['name']}: out of order on the {edge} edge, no longer after {before['name']}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--from-tile", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--tile-lef")
    target.add_argument("--to-tile", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tracks", help="the kit's make_tracks.tcl (default from PLATFORM_DIR or FLOW_HOME)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    if os.path.abspath(options.out) == os.path.abspath(options.plan):
        fail("the output would overwrite the released plan")
    tracks_path = options.tracks
    if tracks_path is None:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(
            os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        tracks_path = os.path.join(platform, "openRoad", "make_tracks.tcl")
    tracks = read_tracks(tracks_path)

    tile = tuple(options.to_tile) if options.to_tile else tile_size(options.tile_lef)
    if min(tile) <= 0 or min(options.from_tile) <= 0:
        fail("tile sizes must be positive")
    old = slot_grid(*options.from_tile)
    new = slot_grid(*tile)
    pins = read_plan(options.plan)
    mapped, problems = map_pins(pins, old, new, tracks)
    if not problems:
        problems = check(mapped, new, tracks)

    if problems:
        for problem in problems:
            print(f"{PREFIX}: {problem}", file=sys.stderr)
        if os.path.exists(options.out):
            os.remove(options.out)
        count = f"{len(problems)} violation" + ("s" if len(problems) != 1 else "")
        fail(f"{count} for a tile of {tile[0]:g} x {tile[1]:g} um, no plan written")

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as out:
        print(f"# pin plan: generated by flow/alfalfa_knn/pin_plan_variant.py from the released plan "
              f"{options.plan} (tile {options.from_tile[0]:g} x {options.from_tile[1]:g} um) for a tile of "
              f"{tile[0]:g} x {tile[1]:g} um, not edited by hand", file=out)
        print(COLUMNS, file=out)
        for pin in mapped:
            print("\t".join([pin["name"], pin["layer"]] + [microns(value) for value in pin["rect"]]), file=out)

    # moves by edge and reference
    print(f"{PREFIX}: tile {tile[0]:g} x {tile[1]:g} um, die {microns(new['die'][0])} x {microns(new['die'][1])} um "
          f"(released {microns(old['die'][0])} x {microns(old['die'][1])} um)")
    groups = {}
    for pin in mapped:
        key = (EDGES.index(pin["edge"]), pin["region"], pin["anchor"])
        groups.setdefault(key, []).append(pin["shift"])
    for (edge, region, anchor), shifts in sorted(groups.items()):
        end = {"row 1": ("bottom", "top")}.get(region, ("west end", "east end"))[anchor == "high"]
        moves = ", ".join(microns(shift) for shift in sorted(set(shifts)))
        print(f"{PREFIX}: {EDGES[edge]} edge, {len(shifts)} from the {end} of {region}: moved {moves} um")
    print(f"{PREFIX}: {len(mapped)} pins written to {options.out}")


if __name__ == "__main__":
    main()
