#!/usr/bin/env python3
import argparse
from multiprocessing import Pool

from track import Track, soft_values
from tsd_lane import Lane, STATUS_CLEAN, STATUS_NONE, STATUS_SUSPECT

AMPLITUDE = 16.0
INTERVALS = 200


# Words leave as the writer and the aligner release them: an interval closed
# clean leaves as cut, one closed suspect with the slip flag and confidence 0,
# and one closed bad or never closed does not leave.
def released(lane):
    waiting = {}
    out = []
    for word in lane.words:
        if word.codeword == 0:
            previous = waiting.pop(word.slot, [])
            if word.status in (STATUS_CLEAN, STATUS_SUSPECT):
                closing = (word.interval - 1) & 0xFF
                out += [(w, word.status) for w in previous if w.interval == closing]
            if word.status == STATUS_NONE:
                previous = []
        waiting.setdefault(word.slot, []).append(word)
    return out


def chunk(job):
    sigma, seed, copy = job
    track = Track(INTERVALS, first_index=seed % 256, seed=seed)
    if copy is not None:
        for count in range(INTERVALS):
            track.plant(count, *divmod(copy, 33), (seed + count) % 256)
    phase = 37 + seed % 500
    lane = Lane(threshold=320, slip_penalty=32, miss_limit=2, num_phases=5)
    lane.run(soft_values(track.bits(), AMPLITUDE, sigma, seed=seed + 7919)[phase:])
    start = {(w.interval, w.codeword): w.start - phase for w in track.truth() if w.start is not None}
    counts = {"released": 0, "clean": 0, "misframed": 0, "quiet": 0, "quiet_parity_ok": 0}
    for word, status in released(lane):
        counts["released"] += 1
        if status != STATUS_CLEAN:
            continue
        counts["clean"] += 1
        if start.get((word.interval, word.codeword)) == word.start:
            continue
        counts["misframed"] += 1
        if not word.slip and word.confidence >= 1:
            counts["quiet"] += 1
            if not word.parity_error:
                counts["quiet_parity_ok"] += 1
    return sigma, counts


def main():
    parser = argparse.ArgumentParser(description="misframed words that leave unflagged, over a noise sweep")
    parser.add_argument("--sigma", type=float, nargs="+", default=[4.0, 6.0, 8.0, 10.0])
    parser.add_argument("--chunks", type=int, default=40, help="tracks of 200 intervals per noise level")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--copy", type=int, help="bit of every interval that starts a copy of its resync field")
    args = parser.parse_args()

    jobs = [(sigma, 1000 * i + 17, args.copy) for sigma in args.sigma for i in range(args.chunks)]
    totals = {sigma: {} for sigma in args.sigma}
    with Pool(args.jobs) as pool:
        for sigma, counts in pool.imap_unordered(chunk, jobs):
            for key, value in counts.items():
                totals[sigma][key] = totals[sigma].get(key, 0) + value

    print(f"amplitude {AMPLITUDE:.0f}, threshold 320, slip penalty 32, NUM_PHASES 5, "
          f"{args.chunks} tracks of {INTERVALS} intervals per level"
          + (f", a copy of the resync field at bit {args.copy}" if args.copy is not None else ""))
    print("sigma  released  clean-closed  misframed  unflagged conf 1-3  per million  of them parity clean")
    for sigma in args.sigma:
        t = totals[sigma]
        rate = 1e6 * t["quiet"] / t["released"] if t["released"] else float("nan")
        print(f"{sigma:5.1f}  {t['released']:8d}  {t['clean']:12d}  {t['misframed']:9d}  {t['quiet']:18d}"
              f"  {rate:11.1f}  {t['quiet_parity_ok']:20d}")


if __name__ == "__main__":
    main()
