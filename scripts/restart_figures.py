#!/usr/bin/env python3
"""Per-group restart latencies of one bench run, from its log."""
import argparse
import csv
import math
import re
import sys

RESTARTS_PER_GROUP = 3
GROUPS = 4


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="bench log of the workload run")
    parser.add_argument("--csv", help="CSV to write")
    parser.add_argument("--rst", help="reStructuredText table to write")
    args = parser.parse_args()

    with open(args.log) as stream:
        lines = stream.read().splitlines()

    # run header, verdict and the worst figure the bench prints itself
    header = [re.match(r"test (\S+), seed (\d+), core_clk ([\d.]+) ns$", line) for line in lines]
    header = [match for match in header if match]
    if len(header) != 1:
        fail(f"{args.log}: {len(header)} test lines")
    test, seed, period = header[0].groups()
    if "BENCH PASS" not in lines:
        fail(f"{args.log}: no BENCH PASS")
    worst_lines = [line.split()[2] for line in lines if line.startswith("FIGURE restart_worst_pct ")]
    if len(worst_lines) != 1:
        fail(f"{args.log}: {len(worst_lines)} FIGURE restart_worst_pct lines")

    restarts = {group: [] for group in range(GROUPS)}
    pattern = re.compile(r"([\d.]+) ns restart of group (\d): latency (\d+) core cycles, ([\d.]+)% of two resync intervals$")
    for line in lines:
        match = pattern.match(line)
        if match:
            time, group, cycles, share = match.groups()
            restarts[int(group)].append((float(time), int(cycles), float(share)))
        elif "restart of group" in line and "latency" in line:
            fail(f"{args.log}: unparsed line: {line}")
    for group, found in restarts.items():
        if len(found) != RESTARTS_PER_GROUP:
            fail(f"{args.log}: group {group} has {len(found)} restarts, not {RESTARTS_PER_GROUP}")

    # The bench prints its worst share as int'(share + 0.999), which rounds to
    # the nearest, so the figure is one above the share rounded up whenever
    # the share's fraction is under 0.5 percent. The lines give a tenth.
    worst = max(share for found in restarts.values() for _, _, share in found)
    lowest = math.floor(worst - 0.05 + 0.999 + 0.5)
    highest = math.floor(worst + 0.05 + 0.999 + 0.5)
    if not lowest <= int(worst_lines[0]) <= highest:
        fail(f"{args.log}: worst restart {worst}% does not give FIGURE restart_worst_pct {worst_lines[0]}")

    rows = []
    for group, found in restarts.items():
        for index, (time, cycles, share) in enumerate(found, 1):
            rows.append([str(group), str(index), f"{time:.1f}", str(cycles), f"{share:.1f}"])

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["test", "seed", "group", "restart", "time_ns", "latency_core_cycles", "pct_of_two_intervals"])
            for row in rows:
                writer.writerow([test, seed] + row)

    header_row = ["group", "restart", "at (ns)", "latency (core cycles)", "share of two resync intervals (%)"]
    widths = [max(len(row[i]) for row in rows + [header_row]) for i in range(len(header_row))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header_row, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    text = "\n".join(table) + "\n"
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(text)
    print(f"{test} run, seed {seed}, core_clk {period} ns: {len(rows)} restarts, worst {worst:.1f}%")
    print(text, end="")


if __name__ == "__main__":
    main()
