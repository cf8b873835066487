#!/usr/bin/env python3
"""Static IR drop of the tile and the top, summed, from each level's sign-off report."""

import argparse
import json
import sys
from pathlib import Path


def figure(path):
    report = json.loads(Path(path).read_text())
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        raise KeyError(f"{path} has no ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=3.0)
    options = parser.parse_args()

    drops = {}
    misses = []
    for level, path in (("tile", options.tile), ("top", options.top)):
        try:
            drops[level] = figure(path)
        except (OSError, ValueError, KeyError) as error:
            misses.append(f"no {level} figure ({error})")
    if misses:
        print("FAIL IR drop sum: " + "; ".join(misses))
        return 1

    total = drops["tile"] + drops["top"]
    verdict = "FAIL" if total > options.limit else "PASS"
    print(f"{verdict} IR drop sum: {total:.3f}% (tile {drops['tile']:.3f}%, top {drops['top']:.3f}%), limit {options.limit:g}%")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
