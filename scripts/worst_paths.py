#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from the timing reports of sign-off runs.

Reads MODE/CORNER/setup.rpt and hold.rpt under the timing folder of each run given, and prints one
line a run, mode, corner and check: the smallest slack, its startpoint and endpoint. Used for the
excerpts of the run records; it judges nothing. A missing report, a path without a slack line or a
report without paths stops it with an error.
"""

import argparse
import os
import re
import sys

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"worst_paths: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_paths(path):
    """(slack in ns, startpoint, endpoint) of each path in one report."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    paths, start, end = [], None, None
    for number, line in enumerate(lines, 1):
        if match := START.match(line):
            if start is not None:
                fail(f"{path}:{number}: a path without a slack line ends here")
            start, end = match.group(1), None
        elif match := END.match(line):
            end = match.group(1)
        elif match := SLACK.match(line):
            if start is None or end is None:
                fail(f"{path}:{number}: a slack line without its startpoint and endpoint")
            paths.append((float(match.group(1)), start, end))
            start, end = None, None
    if start is not None:
        fail(f"{path}: the last path has no slack line")
    if not paths:
        fail(f"{path}: no paths")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with timing/")
    args = parser.parse_args()
    print("run  mode  corner  check  slack_ps  startpoint  endpoint")
    for run in args.runs:
        name = os.path.basename(os.path.normpath(run))
        for mode in args.modes.split(","):
            for corner in args.corners.split(","):
                for check in ("setup", "hold"):
                    report = os.path.join(run, "timing", mode, corner, f"{check}.rpt")
                    slack, start, end = min(read_paths(report))
                    print(f"{name}  {mode}  {corner}  {check}  {slack * 1000:+.1f}  {start}  {end}")


if __name__ == "__main__":
    main()
