#!/usr/bin/env python3
"""Times a level's routed database with its own constraints and with the
hand-off SDC written from them, per mode and corner, and fails unless every
worst slack agrees."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

TOLERANCE_NS = 0.0002
FIGURES = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]


def time_once(args, mode, corner, sdc, handoff=None):
    env = dict(os.environ, TSD_LEVEL=args.level, TSD_MODE=mode, TSD_CORNER=corner,
               TSD_BUILD=args.build, TSD_SPEF=os.path.join(args.build, "6_final.spef"), TSD_SDC=sdc)
    if args.group_views:
        env["TSD_GROUP_VIEWS"] = args.group_views
    if handoff:
        env["TSD_HANDOFF"] = handoff
    log = os.path.join(args.out, f"{os.path.basename(sdc)}.{mode}_{corner}.log")
    with open(log, "w") as stream:
        subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/handoff_sdc.tcl"],
                       env=env, stdout=stream, stderr=subprocess.STDOUT)
    figures = None
    ports = {}
    with open(log) as stream:
        for line in stream:
            words = line.split()
            if words[:4] == ["slack", args.level, mode, corner]:
                values = dict(zip(words[4::2], words[5::2]))
                if sorted(values) != sorted(FIGURES):
                    raise RuntimeError(f"{log}: figures {sorted(values)}")
                figures = {name: float(value) for name, value in values.items()}
            elif words[:1] == ["port"] and len(words) == 4:
                ports[words[1]] = words[2:]
    if figures is None or not ports:
        raise RuntimeError(f"{log}: no slack or port lines")
    return figures, ports


def port_differences(own, handoff):
    """Ports whose setup or hold slack differs, or that only one side times."""
    differing = []
    for port in sorted(set(own) | set(handoff)):
        pairs = zip(own.get(port, ["missing"] * 2), handoff.get(port, ["missing"] * 2))
        for mine, theirs in pairs:
            if mine == theirs:
                continue
            if "none" in (mine, theirs) or "missing" in (mine, theirs) or abs(float(mine) - float(theirs)) > TOLERANCE_NS:
                differing.append(port)
                break
    return differing


def check(args, mode, corner):
    own_sdc = f"constraints/{args.level}_{mode}.sdc"
    handoff = os.path.join(args.out, f"{args.level}_{mode}_{corner}.sdc")
    if args.handoff_dir:
        handoff = os.path.join(args.handoff_dir, f"{args.level}_{mode}_{corner}.sdc")
        own = time_once(args, mode, corner, own_sdc)
    else:
        own = time_once(args, mode, corner, own_sdc, handoff)
    with open(handoff) as stream:
        text = stream.read()
    if re.search(r"^\s*source\b|reference_pin|at_mean_arrival", text, re.M):
        raise RuntimeError(f"{handoff} still sources a file or refers to a reference pin")
    return own, time_once(args, mode, corner, handoff)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tsd_group", "tsd_top"])
    parser.add_argument("build", help="the level's build folder with 6_final.odb and 6_final.spef")
    parser.add_argument("out", help="folder for the logs and the hand-off SDC")
    parser.add_argument("--group-views", help="folder of the partition's Liberty views (top only)")
    parser.add_argument("--handoff-dir", help="time hand-off SDC already written there instead of writing them")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(cases, pool.map(lambda case: check(args, *case), cases)))

    failed = 0
    rows = []
    for (mode, corner), ((own, own_ports), (handoff, handoff_ports)) in results.items():
        differing = port_differences(own_ports, handoff_ports)
        print(f"{args.level} {mode} {corner}: {len(own_ports)} ports compared, {len(differing)} differ"
              + (f": {' '.join(differing[:8])}" if differing else ""))
        failed += len(differing)
        for name in FIGURES:
            difference = handoff[name] - own[name]
            if abs(difference) > TOLERANCE_NS:
                failed += 1
            rows.append([args.level, mode, corner, name, f"{own[name]:+.4f}", f"{handoff[name]:+.4f}",
                         f"{difference:+.4f}"])
    header = ["level", "mode", "corner", "worst slack", "own SDC (ns)", "hand-off SDC (ns)", "difference (ns)"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
