#!/usr/bin/env python3
"""Binned maps of static IR drop and cell power from sign-off output folders, drawn side by side as one PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np
import pandas as pd

RAILS = ("VDD", "VSS")

# 5 x 7 glyphs, one hex byte a row, top row first
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E11111F111111", "B": "1E11111E11111E",
    "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C",
    "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111",
    "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04",
    "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408", "-": "0000001F000000",
    ":": "000C0C000C0C00", "%": "18190204081303", "(": "02040808080402", ")": "08040202020408",
    "/": "00010204081000", "=": "00001F001F0000",
}
GLYPHS = {char: [int(rows[2 * i:2 * i + 2], 16) for i in range(7)] for char, rows in GLYPHS.items()}

# blue to red, with a dark low end so that small drops stay readable
COLOR_STOPS = np.array([
    [0.00, 25, 25, 70],
    [0.25, 40, 90, 200],
    [0.50, 40, 180, 170],
    [0.75, 240, 210, 40],
    [1.00, 200, 30, 30],
])
EMPTY = (225, 225, 225)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
STRAP = (255, 255, 255)
MARK = (255, 0, 255)


class Unreadable(Exception):
    pass


def colors(values):
    values = np.clip(values, 0.0, 1.0)
    channels = [np.interp(values, COLOR_STOPS[:, 0], COLOR_STOPS[:, k]) for k in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def text(image, x, y, string, scale=1, color=INK):
    for char in string.upper():
        rows = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = color
        x += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


# sign-off output
def read_rail(folder, rail):
    ir = Path(folder) / "ir"
    try:
        nodes = pd.read_csv(ir / f"{rail}.voltage.csv")
        script = (ir / f"{rail}.tcl").read_text()
    except (OSError, pd.errors.ParserError, pd.errors.EmptyDataError) as error:
        raise Unreadable(f"{folder}: {error}")
    if nodes.shape[1] != 6 or nodes.empty:
        raise Unreadable(f"{ir / (rail + '.voltage.csv')}: expected six columns and at least one node")
    nodes.columns = ["instance", "terminal", "layer", "x", "y", "voltage"]
    volts = re.search(r'set ::so::volts "([0-9.]+)"', script)
    sources = re.search(r"set ::so::sources (.*)", script)
    if not volts or not sources:
        raise Unreadable(f"{ir / (rail + '.tcl')}: no supply voltage or source list")
    supply = float(volts.group(1))
    nodes["ir"] = supply - nodes.voltage if rail == "VDD" else nodes.voltage
    nodes["instance"] = nodes.instance.str.replace("\\", "", regex=False)
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', sources.group(1))
    if not boxes:
        raise Unreadable(f"{ir / (rail + '.tcl')}: the source list holds no boxes")
    straps = sorted({(int(x0) + int(x1)) / 2000 for layer, x0, _, x1, _ in boxes})
    return nodes, straps, supply


def read_power(folder):
    path = Path(folder) / "power" / "instances.tsv"
    try:
        power = pd.read_csv(path, sep="\t")
    except (OSError, pd.errors.ParserError, pd.errors.EmptyDataError) as error:
        raise Unreadable(f"{folder}: {error}")
    if "instance" not in power or "total_w" not in power:
        raise Unreadable(f"{path}: no instance or total_w column")
    power["instance"] = power.instance.str.replace("\\", "", regex=False)
    return power.set_index("instance").total_w


def binned(nodes, column, extent, size, reduce):
    columns, rows = int(np.ceil(extent[0] / size)), int(np.ceil(extent[1] / size))
    ix = np.clip((nodes.x / size).astype(int), 0, columns - 1)
    iy = np.clip((nodes.y / size).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), np.nan)
    frame = pd.DataFrame({"ix": ix, "iy": iy, "value": nodes[column]})
    values = frame.groupby(["iy", "ix"]).value.agg(reduce)
    grid[values.index.get_level_values(0), values.index.get_level_values(1)] = values.values
    return grid[::-1]


def panel(grid, scale, pixels):
    filled = np.where(np.isnan(grid), 0.0, grid / scale)
    image = colors(filled)
    image[np.isnan(grid)] = EMPTY
    return np.repeat(np.repeat(image, pixels, axis=0), pixels, axis=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off output folder with ir/ and power/, and the label to draw over it")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--pixels", type=int, default=4, help="pixels a bin")
    parser.add_argument("--east", type=float, help="also sum the power east of this x, in um")
    options = parser.parse_args()

    # read every run first, so that all panels share one scale
    runs = []
    try:
        for item in options.run:
            label, separator, folder = item.partition("=")
            if not separator:
                raise Unreadable(f"--run {item}: expected LABEL=FOLDER")
            power = read_power(folder)
            rails = {rail: read_rail(folder, rail) for rail in RAILS}
            runs.append((label, power, rails))
    except Unreadable as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    extent = [0.0, 0.0]
    for _, _, rails in runs:
        for nodes, _, _ in rails.values():
            extent = [max(extent[0], nodes.x.max()), max(extent[1], nodes.y.max())]
    extent = [np.ceil(value / options.bin) * options.bin + options.bin for value in extent]

    # maps and worst nodes
    drop_maps, power_maps, notes = [], [], []
    for label, power, rails in runs:
        for rail, (nodes, straps, supply) in rails.items():
            worst = nodes.loc[nodes["ir"].idxmax()]
            nearest = min(abs(worst.x - strap) for strap in straps)
            percent = 100 * worst.ir / supply
            drop_maps.append((label, rail, binned(nodes, "ir", extent, options.bin, "max") * 1e3, straps, worst))
            print(f"{label} {rail}: worst {worst.ir * 1e3:.3f} mV ({percent:.3f}%) at ({worst.x:.3f}, "
                  f"{worst.y:.3f}) um, {nearest:.2f} um from the nearest of {len(straps)} straps "
                  f"({straps[0]:.3f} to {straps[-1]:.3f} um), cell {worst.instance}")
        nodes = rails["VDD"][0]
        cells = nodes.drop_duplicates("instance").copy()
        cells["power"] = cells.instance.map(power).fillna(0.0) * 1e6
        total = cells.power.sum()
        power_maps.append((label, binned(cells, "power", extent, options.bin, "sum")))
        if options.east is not None:
            east = cells[cells.x > options.east].power.sum()
            notes.append(f"{label}: {total / 1e3:.3f} mW placed, {east / 1e3:.3f} mW ({100 * east / total:.1f}%) "
                         f"east of x = {options.east:g} um")
    for note in notes:
        print(note)

    drop_scale = max(np.nanmax(grid) for _, _, grid, _, _ in drop_maps)
    # A few clock buffers draw far more than any other bin, so the power scale stops at the 99th percentile.
    power_scale = max(np.nanpercentile(grid, 99) for _, grid in power_maps)

    # page
    pixels = options.pixels
    height, width = (int(round(value / options.bin)) * pixels for value in reversed(extent))
    gap, title, bar = 12, 34, 40
    columns = len(drop_maps)
    page_width = columns * width + (columns + 1) * gap
    page_height = 2 * (title + height + bar) + gap
    page = np.full((page_height, page_width, 3), BACKGROUND, dtype=np.uint8)

    # drop row
    for index, (label, rail, grid, straps, worst) in enumerate(drop_maps):
        left, top = gap + index * (width + gap), title
        image = panel(grid, drop_scale, pixels)
        for strap in straps:
            column = int(strap / options.bin * pixels)
            image[:, column:column + 1] = STRAP
        row = height - 1 - int(worst.y / options.bin * pixels)
        column = int(worst.x / options.bin * pixels)
        for offset in range(-6, 7):
            image[np.clip(row + offset, 0, height - 1), max(column - 1, 0):column + 2] = MARK
            image[max(row - 1, 0):row + 2, np.clip(column + offset, 0, width - 1)] = MARK
        page[top:top + height, left:left + width] = image
        text(page, left, 4, f"{label} {rail}", 2)
        text(page, left, 22, f"WORST {worst.ir * 1e3:.2f} MV")
    scale_top = title + height + 10
    ramp = colors(np.linspace(0, 1, page_width - 2 * gap))[None, :, :]
    page[scale_top:scale_top + 10, gap:page_width - gap] = ramp
    text(page, gap, scale_top + 14, "DROP 0 MV")
    label = f"{drop_scale:.2f} MV (WORST BIN), WHITE LINES: M5 STRAPS OF THE RAIL, CROSS: WORST NODE"
    text(page, page_width - gap - 6 * len(label), scale_top + 14, label)

    # power row, one map a run
    base = title + height + bar + gap
    for index, (label, grid) in enumerate(power_maps):
        left = gap + 2 * index * (width + gap) + (width + gap) // 2
        page[base + title:base + title + height, left:left + width] = panel(grid, power_scale, pixels)
        text(page, left, base + 4, f"{label} POWER", 2)
        text(page, left, base + 22, f"{np.nansum(grid) / 1e3:.3f} MW")
    scale_top = base + title + height + 10
    page[scale_top:scale_top + 10, gap:page_width - gap] = ramp
    text(page, gap, scale_top + 14, "CELL POWER A BIN 0 UW")
    label = f"{power_scale:.1f} UW (99TH PERCENTILE BIN) AND OVER"
    text(page, page_width - gap - 6 * len(label), scale_top + 14, label)

    write_png(options.out, page)
    print(f"wrote {options.out} ({page_width} x {page_height}, bins of {options.bin:g} um, drop scale "
          f"{drop_scale:.3f} mV, power scale {power_scale:.1f} uW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
