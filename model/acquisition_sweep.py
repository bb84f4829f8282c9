#!/usr/bin/env python3
"""Rates of the mark check over many acquisitions, with a copy of the resync field in every interval.

Each run is a track of nine intervals whose data carries, at one random bit
of every interval, a copy of that interval's own resync field, with
Gaussian noise on a soft amplitude of 16. The lane starts at a random bit of
the first interval, as at power-up or after a restart. A confirmation is
false when most words of the interval it closes were cut off the true grid.
Words leave as in model/misframe_sweep.py.
"""
import argparse
from multiprocessing import Pool

import numpy as np

from misframe_sweep import released
from track import INTERVAL_BITS, SLOT_BITS, Track, soft_values
from tsd_lane import Lane, STATUS_CLEAN, STATUS_SUSPECT

AMPLITUDE = 16.0
INTERVALS = 9


def copy_track(seed, copy=True):
    """The track of one run and the bit at which its lane starts."""
    rng = np.random.default_rng(seed)
    track = Track(INTERVALS, first_index=int(rng.integers(0, 256)), seed=seed + 1)
    if copy:
        while True:
            bit = int(rng.integers(SLOT_BITS + 1, INTERVAL_BITS - SLOT_BITS))
            if bit % SLOT_BITS:
                break
        for count in range(INTERVALS):
            track.plant(count, *divmod(bit, SLOT_BITS), track.first_index + count)
    return track, int(rng.integers(0, INTERVAL_BITS))


def run(job):
    sigma, seed, copy = job
    track, phase = copy_track(seed, copy)
    lane = Lane(threshold=320, slip_penalty=32, miss_limit=2, num_phases=5)
    lane.run(soft_values(track.bits(), AMPLITUDE, sigma, seed=seed + 7919)[phase:])
    truth = {(w.interval, w.codeword): w.start - phase for w in track.truth() if w.start is not None}

    counts = {"runs": 1, "confirmed": 0, "false": 0, "deferred": 0, "released": 0, "misframed": 0}
    for event in lane.events:
        if event[0] not in ("confirm", "defer"):
            continue
        _, t, number, interval = event
        words = [w for w in lane.words if w.slot == number and w.interval == interval and w.time <= t]
        off = sum(1 for w in words if truth.get((w.interval, w.codeword)) != w.start)
        if event[0] == "defer":
            counts["deferred"] += 1
            continue
        counts["confirmed"] += 1
        counts["false"] += bool(words) and 2 * off > len(words)
    # restart: the first word of the first interval that closes, against
    # two resync intervals from the lane's first bit
    closing = next((w for w in lane.words if w.codeword == 0 and w.status in (STATUS_CLEAN, STATUS_SUSPECT)), None)
    first = None
    if closing is not None:
        first = next(w.time for w in lane.words if w.slot == closing.slot and w.interval == (closing.interval - 1) & 0xFF)
    counts["late"] = int(first is None or first > 2 * INTERVAL_BITS)
    for word, status in released(lane):
        counts["released"] += 1
        if (status == STATUS_CLEAN and truth.get((word.interval, word.codeword)) != word.start
                and not word.slip and word.confidence >= 1):
            counts["misframed"] += 1
    return sigma, counts


def main():
    parser = argparse.ArgumentParser(description="false confirmations and misframed words over many acquisitions")
    parser.add_argument("--sigma", type=float, nargs="+", default=[0.0, 2.0, 4.0, 6.0, 8.0])
    parser.add_argument("--runs", type=int, default=6000, help="tracks of nine intervals per noise level")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-copy", action="store_true", help="leave the data without copies of the field")
    args = parser.parse_args()

    jobs = [(sigma, 100003 * i + 11, not args.no_copy) for sigma in args.sigma for i in range(args.runs)]
    totals = {sigma: {} for sigma in args.sigma}
    with Pool(args.jobs) as pool:
        for sigma, counts in pool.imap_unordered(run, jobs, chunksize=8):
            for key, value in counts.items():
                totals[sigma][key] = totals[sigma].get(key, 0) + value

    print(f"amplitude {AMPLITUDE:.0f}, threshold 320, slip penalty 32, NUM_PHASES 5, {args.runs} tracks of "
          f"{INTERVALS} intervals per level, each lane started at a random bit"
          + ("" if args.no_copy else ", a copy of each interval's field at a random bit of every interval"))
    print("sigma  confirmations  false  deferrals  released  misframed unflagged  late")
    for sigma in args.sigma:
        t = totals[sigma]
        print(f"{sigma:5.1f}  {t['confirmed']:13d}  {t['false']:5d}  {t['deferred']:9d}  {t['released']:8d}"
              f"  {t['misframed']:19d}  {t['late']:4d}")


if __name__ == "__main__":
    main()
