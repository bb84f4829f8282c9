#!/usr/bin/env python3
"""Fails unless a written Liberty timing view has timing arcs related to
each named clock pin.

usage: scripts/check_view_arcs.py VIEW.lib CLOCK...

A view written while a clock is held constant by case analysis has no arc
related to it, and the level above then times nothing on that clock. A
missing or unreadable file, or a file with no timing group at all, fails too.
"""
import re
import sys


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    path, clocks = argv[1], argv[2:]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"check_view_arcs: {path}: {error}", file=sys.stderr)
        return 1
    timing_groups = len(re.findall(r"^\s*timing\s*\(\s*\)", text, re.M))
    related = re.findall(r'^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;', text, re.M)
    counts = {clock: related.count(clock) for clock in clocks}
    for clock in clocks:
        print(f"{path}: {counts[clock]} arcs related to {clock}")
    failed = False
    if timing_groups == 0:
        print(f"check_view_arcs: {path}: no timing group", file=sys.stderr)
        failed = True
    for clock, count in counts.items():
        if count == 0:
            print(f"check_view_arcs: {path}: no arc related to {clock}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
