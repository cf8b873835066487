#!/usr/bin/env python3
"""Verdict lines of the own checks' reports in a run's build folders.

python3 runs/checks_excerpt.py BUILD HEADER_FILE > runs/checks_N.txt

For each build folder of the own checks (checks, checks_1200, checks_k16) it prints the first PASS or FAIL
line of every check report (*.rpt, gaps.log, utilization.log) at most one folder below it, sorted by path;
deeper files are a session's path listings, not verdicts. A folder that is missing or
a report without a verdict line is printed as a FAIL line, so that the excerpt never hides a check that did
not end.
"""

import pathlib
import re
import sys

FOLDERS = [
    ("1,066 MHz grade", "checks"),
    ("1,200 MHz grade", "checks_1200"),
    ("derivative K16", "checks_k16"),
]
VERDICT = re.compile(r"^(PASS|FAIL) ")


def reports(folder):
    found = [p for p in folder.rglob("*.rpt")]
    found += [p for p in folder.rglob("gaps.log")] + [p for p in folder.rglob("utilization.log")]
    found = [p for p in found if len(p.relative_to(folder).parts) <= 2]
    return sorted(found, key=lambda p: str(p.relative_to(folder)))


def verdict(path):
    for line in path.read_text(errors="replace").splitlines():
        if VERDICT.match(line):
            return line.rstrip()
    return f"FAIL no verdict line in {path.name}"


def main(argv):
    build, header = pathlib.Path(argv[1]), pathlib.Path(argv[2])
    out = [header.read_text().rstrip(), ""]
    for label, name in FOLDERS:
        folder = build / name
        out.append(f"{label} (build folder {name}):")
        if not folder.is_dir():
            out.append(f"{name}: FAIL the folder is missing")
        else:
            for path in reports(folder):
                out.append(f"{str(path.relative_to(folder)) + ':':40s} {verdict(path)}")
        out.append("")
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main(sys.argv)
