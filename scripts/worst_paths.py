#!/usr/bin/env python3
"""Worst path of each mode, corner and check from sign-off's timing reports.

Usage: worst_paths.py TIMING_DIR RUN COMMIT > runs/RUN-paths.txt

TIMING_DIR is the timing folder of a sign-off run (build/signoff/bte/timing),
with MODE/CORNER/setup.rpt and hold.rpt. Each report lists paths in groups;
the path with the least slack of each report is printed whole. A report that
is missing or holds no slack line fails the script.
"""
import re
import sys
from pathlib import Path

REPORTS = [
    ("func", "SS", "setup"),
    ("func", "FF", "setup"),
    ("func", "SS", "hold"),
    ("func", "FF", "hold"),
    ("shift", "SS", "hold"),
    ("shift", "FF", "hold"),
]

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    """Paths of a report, each a list of lines from Startpoint to its slack."""
    found = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            continue
        if current is None:
            continue
        current.append(line)
        match = SLACK.match(line)
        if match:
            found.append((float(match.group(1)), current))
            current = None
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    timing, run, commit = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    print(f"Worst paths of run {run} (commit {commit}, final database), one for each mode,")
    print("corner and check, taken from sign-off's timing reports (times in ns).")
    print(f"Written by scripts/worst_paths.py from the sign-off run's timing folder.")
    for mode, corner, check in REPORTS:
        report = timing / mode / corner / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"worst_paths: no report {report}")
        found = paths(report.read_text())
        if not found:
            sys.exit(f"worst_paths: no slack line in {report}")
        slack, lines = min(found, key=lambda item: item[0])
        print()
        print(f"== {mode}, {corner}, {check}, worst of {len(found)} paths reported")
        print("\n".join(lines))


if __name__ == "__main__":
    main()
