#!/usr/bin/env python3
"""SLVT share of the standard cells at each level and over the whole block."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Fill and taps are physical cells, not logic, and ASAP7 has fill cells in the SLVT library too.
EXCLUDED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def masters(path):
    counts = Counter()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    counts[words[2]] += 1
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return counts


def share(counts, blocks):
    cells = slvt = excluded = 0
    for master, count in counts.items():
        if master in blocks:
            continue
        if EXCLUDED.match(master):
            excluded += count
            continue
        cells += count
        if SLVT.search(master):
            slvt += count
    return cells, slvt, excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=Path, required=True)
    parser.add_argument("--tile-name", default="query_tile")
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=35.0)
    options = parser.parse_args()

    misses = []
    levels = {}
    for name, path in (("tile", options.tile), ("top", options.top)):
        try:
            levels[name] = masters(path)
        except (OSError, ValueError) as error:
            misses.append(f"cannot read the {name} layout ({error})")
    if misses:
        print("FAIL SLVT share: " + "; ".join(misses))
        return 1

    copies = levels["top"][options.tile_name]
    if copies == 0:
        misses.append(f"the top has no {options.tile_name} instance")
    tile = share(levels["tile"], {options.tile_name})
    top = share(levels["top"], {options.tile_name})
    whole = (top[0] + copies * tile[0], top[1] + copies * tile[1], top[2] + copies * tile[2])

    parts = []
    for label, (cells, slvt, excluded) in (("tile", tile), ("top", top), (f"block with {copies} tiles", whole)):
        percent = 100.0 * slvt / cells if cells else 100.0
        print(f"  {label}: {slvt} SLVT of {cells} standard cells, {percent:.1f}% ({excluded} fill and tap cells left out)")
        parts.append(f"{label} {percent:.1f}%")
        if not cells:
            misses.append(f"{label}: no standard cells")
        elif percent > options.limit:
            misses.append(f"{label} {percent:.1f}% over {options.limit:g}%")

    verdict = "FAIL" if misses else "PASS"
    line = f"{verdict} SLVT share: " + ", ".join(parts) + f" (limit {options.limit:g}%, fill and taps left out)"
    if misses:
        line += "; misses: " + "; ".join(misses)
    print(line)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
