#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from multiprocessing import Pool

import numpy as np

from track import MARK_BITS, INTERVAL_BITS, SLOT_BITS, Track, soft_values
from tsd_lane import Lane, STATUS_BAD, STATUS_CLEAN, STATUS_SUSPECT, STATUS_NONE
from tsd_aligner import Aligner

AMPLITUDE = 16
CONDITIONS = {"clean": 2.0, "moderate": 5.0, "heavy": 8.0}
BUDGET = 2 * INTERVAL_BITS
CORE_PER_BIT = 133.0 / 180.0
WORKERS = 2


def first_confirmed(words):
    for word in words:
        if word.codeword == 0 and word.status in (STATUS_CLEAN, STATUS_SUSPECT):
            return (word.interval - 1) & 0xFF
        if word.codeword == 0 and word.status == STATUS_BAD:
            return word.interval
    return None


def restart_latency(words):
    interval = first_confirmed(words)
    if interval is None:
        return None
    return min(word.time for word in words if word.interval == interval) + 1


def framed(words, track, shift=0):
    truth = {word.start: word for word in track.truth() if word.start is not None}
    result = []
    for word in words:
        sent = truth.get(word.start + shift)
        good = (sent is not None and sent.intact
                and sent.interval == word.interval and sent.codeword == word.codeword)
        result.append(good)
    return result


# acquisition threshold
def threshold_table(thresholds, amplitudes, intervals=4000, marks=20000):
    signs = np.array([-1 if bit else 1 for bit in MARK_BITS])
    rng = np.random.default_rng(1)
    rows = []
    for amplitude in amplitudes:
        for name, sigma in CONDITIONS.items():
            bits = rng.integers(0, 2, INTERVAL_BITS * intervals)
            soft = soft_values(bits, amplitude, sigma, seed=int(rng.integers(1 << 30)))
            score = np.correlate(soft, signs, "valid")
            ones = np.concatenate([[0], np.cumsum(soft < 0)])
            usable = len(score) - 9
            parity = (ones[np.arange(usable) + 33] - ones[np.arange(usable) + 24]) & 1
            mark = soft_values(np.tile(MARK_BITS, marks), amplitude, sigma,
                               seed=int(rng.integers(1 << 30))).reshape(marks, 24)
            mark_score = mark @ signs
            for threshold in thresholds:
                false = ((score[:usable] >= threshold) & (parity == 0)).sum() / intervals
                miss = (mark_score < threshold).mean()
                rows.append((amplitude, name, threshold, false, miss))
    return rows


# restart latency
def restart_case(arguments):
    phase, sigma, plant, rule, seed = arguments
    track = Track(6, first_index=int(np.random.default_rng(seed).integers(0, 256)), seed=seed)
    real = (INTERVAL_BITS - phase) % INTERVAL_BITS
    for position, index in planted_marks(plant, phase, real, track.first_index):
        grid = position + phase
        count, within = divmod(grid, INTERVAL_BITS)
        slot, bit = divmod(within, SLOT_BITS)
        track.plant(count, slot, bit, index)
    soft = soft_values(track.bits(), AMPLITUDE, sigma, seed=seed + 7)
    lane = Lane(bad_rule=rule)
    lane.run(soft[phase:phase + 5 * INTERVAL_BITS])
    latency = restart_latency(lane.words)
    confirms = [e for e in lane.events if e[0] == "confirm"]
    opens = {e[2]: e[3] for e in lane.events if e[0] == "open" and (not confirms or e[1] <= confirms[0][1])}
    if latency is None or not confirms:
        why = "no confirmation"
    elif any(w.codeword == 0 and w.status == STATUS_BAD for w in lane.words if w.time < latency + 1):
        why = "interval bad, row shared with a false candidate"
    elif opens.get(confirms[0][2], 0) > real + 23 + 10:
        why = "first real mark not taken"
    else:
        why = "other"
    kept = [w for w in lane.words if latency is not None and w.time >= latency - 1 and confirms
            and w.slot == confirms[0][2]]
    return phase, latency, all(framed(kept, track, phase)), why


def usable_plant_position(position):
    within = position % INTERVAL_BITS
    slot, bit = divmod(within, SLOT_BITS)
    return slot >= 1 and bit != 0 and slot * SLOT_BITS + bit + 33 <= INTERVAL_BITS


def planted_marks(plan, phase, real, first_index):
    """False resync fields as (position after release, index) for one restart."""
    if plan is None:
        return []
    kind, collide = plan
    real_index = (first_index + (1 if phase else 0)) & 0xFF
    rng = np.random.default_rng(phase + (5000 if kind == "after" else 0))
    if collide:
        index = (real_index + 16 * int(rng.integers(1, 15))) & 0xFF
    else:
        index = (real_index + int(rng.integers(1, 16))) & 0xFF
    if kind == "before":
        choices = [p for p in range(30, real - 40) if usable_plant_position(p + phase)]
    elif kind == "after":
        choices = [p for p in range(real + 40, real + INTERVAL_BITS - 40) if usable_plant_position(p + phase)]
    elif kind == "two":
        return [(p, (real_index + step) & 0xFF) for p, step in ((30, 3), (real - 300, 5))
                if usable_plant_position(p + phase)]
    else:
        return [(kind, index)]
    return [(int(rng.choice(choices)), index)] if choices else []


def sweep(pool, sigma, plant, rule, phases=range(0, INTERVAL_BITS)):
    jobs = [(phase, sigma, plant, rule, 10000 + phase) for phase in phases]
    return pool.map(restart_case, jobs, chunksize=8)


def describe(results, label):
    latencies = [latency for _, latency, _, _ in results if latency is not None]
    worst = max((item for item in results if item[1] is not None), key=lambda item: item[1])
    wrong = sum(1 for _, latency, good, _ in results if latency is not None and not good)
    causes = Counter(why for _, latency, _, why in results if latency is None or latency > BUDGET)
    print(f"  {label:44s} worst {worst[1]} bits ({100 * worst[1] / BUDGET:.1f}%) at phase {worst[0]},"
          f" over budget {sum(causes.values())}/{len(results)}, mean {np.mean(latencies):.0f},"
          f" misframed {wrong}")
    if causes:
        print("    over budget: " + ", ".join(f"{name} {count}" for name, count in causes.most_common()))
    clean = [latency for _, latency, _, why in results if why == "other"]
    if clean:
        print(f"    without a missed mark or a shared row: worst {max(clean)} bits ({100 * max(clean) / BUDGET:.1f}%)")
    return worst


# traceback depth and slip localisation
def slip_case(arguments):
    depth, sigma, seed = arguments
    rng = np.random.default_rng(seed)
    track = Track(5, seed=seed)
    codeword = int(rng.integers(1, 14))
    bit = int(rng.integers(1, SLOT_BITS))
    kind = "delete" if rng.integers(2) else "insert"
    getattr(track, kind)(2, codeword + 1, bit)
    soft = soft_values(track.bits(), AMPLITUDE, sigma, seed=seed + 3)
    lane = Lane(depth=depth)
    lane.run(soft)
    good = framed(lane.words, track)
    words = [(word, ok) for word, ok in zip(lane.words, good) if word.slot == 0]
    hit = [(word, ok) for word, ok in words if word.interval == 2]
    after = [ok for word, ok in words if word.interval == 3]
    close = [word.status for word, _ in words if word.interval == 3 and word.codeword == 0]
    wrong = [word.codeword for word, ok in hit if not ok and word.codeword != codeword]
    unflagged = [word.codeword for word, ok in hit
                 if not ok and word.codeword != codeword and not word.slip and word.confidence > 0]
    flagged = [word.codeword for word, _ in hit if word.slip]
    if not flagged:
        error = None
    else:
        error = flagged[0] - codeword
    return dict(wrong=len(wrong), unflagged=len(unflagged), error=error,
                suspect=close == [STATUS_SUSPECT], followed=all(after) and len(after) == 16)


def depth_table(pool, depths, trials):
    rows = []
    for depth in depths:
        for name in ("clean", "moderate"):
            results = pool.map(slip_case, [(depth, CONDITIONS[name], 500 + n) for n in range(trials)], chunksize=8)
            errors = [r["error"] for r in results if r["error"] is not None]
            exact = sum(1 for e in errors if e in (0, 1))
            within = sum(1 for e in errors if -1 <= e <= 2)
            rows.append((depth, name, np.mean([r["wrong"] for r in results]),
                         exact / trials, within / trials,
                         sum(r["unflagged"] for r in results) / trials,
                         sum(r["suspect"] for r in results) / trials,
                         sum(r["followed"] for r in results) / trials,
                         INTERVAL_BITS - 1 + (depth + 1) * SLOT_BITS + 36 + 1))
    return rows


# two slips that cancel inside one interval
def cancel_case(arguments):
    sigma, seed = arguments
    rng = np.random.default_rng(seed)
    track = Track(5, first_index=30, seed=seed)
    first = int(rng.integers(1, 8))
    second = int(rng.integers(first + 2, 16))
    early, late = int(rng.integers(1, SLOT_BITS)), int(rng.integers(1, SLOT_BITS))
    if rng.random() < 0.5:
        track.delete(2, first, early)
        track.insert(2, second, late)
    else:
        track.insert(2, first, early)
        track.delete(2, second, late)
    lane = Lane(num_phases=5)
    lane.run(soft_values(track.bits(), AMPLITUDE, sigma, seed=seed + 5))
    words = [word for word in lane.words if word.interval == 32]
    close = [word.status for word in lane.words if word.interval == 33 and word.codeword == 0]
    unflagged = [word for word, ok in zip(words, framed(words, track)) if not ok and not word.slip and word.confidence]
    return close[:1] == [STATUS_CLEAN] and bool(unflagged)


# confidence codes
def confidence_case(arguments):
    sigma, slips, seed = arguments
    rng = np.random.default_rng(seed)
    track = Track(12, seed=seed)
    dropouts = []
    if slips:
        for count in (2, 5, 8):
            slot = int(rng.integers(2, 16))
            bit = int(rng.integers(1, SLOT_BITS))
            getattr(track, "delete" if rng.integers(2) else "insert")(count, slot, bit)
            start = track.locate(count, slot, bit - 1) - 20
            dropouts.append((start, 40, 4))
    soft = soft_values(track.bits(), AMPLITUDE, sigma, seed=seed + 11, dropouts=dropouts)
    lane = Lane()
    lane.run(soft)
    good = framed(lane.words, track)
    return [(word.margin, ok, word.parity_error) for word, ok in zip(lane.words, good)]


THRESHOLD_SETS = {"P, P/2, P/4": (32, 16, 8), "P, 3P/4, P/2": (32, 24, 16)}


def confidence_table(pool, trials):
    rows = []
    for slips in (False, True):
        for name, sigma in CONDITIONS.items():
            results = pool.map(confidence_case, [(sigma, slips, 900 + n) for n in range(trials)], chunksize=4)
            words = [item for result in results for item in result]
            for label, limits in THRESHOLD_SETS.items():
                def code(margin):
                    return 3 if margin >= limits[0] else 2 if margin >= limits[1] else 1 if margin >= limits[2] else 0
                codes = Counter(code(margin) for margin, _, _ in words)
                wrong = Counter(code(margin) for margin, ok, _ in words if not ok)
                rows.append((label, name, slips, len(words), codes, wrong))
    return rows


# second-review cases
def case_zero_slip():
    track = Track(4, first_index=40, data="zero", seed=3)
    track.insert(1, 9, 0, 0)
    soft = soft_values(track.bits(), AMPLITUDE, CONDITIONS["clean"], seed=4)
    lane = Lane()
    lane.run(soft)
    good = framed(lane.words, track)
    arrivals = [(int(word.time * CORE_PER_BIT), 0, word) for word in lane.words]
    aligner = Aligner()
    aligner.run(arrivals)
    released = {(interval, codeword): (slip, confidence) for _, interval, codeword, _, slip, confidence, _, _, _
                in aligner.released}
    rows = []
    for word, ok in zip(lane.words, good):
        if word.interval == 41:
            rows.append((word.codeword, ok, int(word.slip), word.confidence, released.get((41, word.codeword))))
    close = [word.status for word in lane.words if word.interval == 42 and word.codeword == 0]
    return rows, close


def case_drift(recentre):
    track = Track(7, first_index=200, seed=21)
    dropouts = []
    for count, slot in ((1, 6), (2, 11), (3, 4), (4, 9)):
        track.delete(count, slot, 12)
    for count, slot in ((1, 6), (2, 11), (3, 4), (4, 9)):
        start = track.locate(count, slot, 13) - 25
        dropouts.append((start, 50, 3))
    soft = soft_values(track.bits(), AMPLITUDE, CONDITIONS["moderate"], seed=22, dropouts=dropouts)
    lane = Lane(recentre=recentre)
    lane.run(soft)
    good = framed(lane.words, track)
    last = [ok for word, ok in zip(lane.words, good) if word.interval == 206]
    events = [e for e in lane.events if e[0] in ("confirm", "miss", "drop", "recentre")]
    return events, last


def lane_arrivals(track_number, soft, offset_cycles, first_bit=0):
    lane = Lane()
    lane.run(soft)
    return [(offset_cycles + int((word.time + first_bit) * CORE_PER_BIT), track_number, word)
            for word in lane.words], lane


def case_all_stop(clear_rows, restart_index, seed=60):
    """Four groups run, all stop, and restart on other data at restart_index.

    Track 0 runs two intervals ahead of the others, so the read position is
    loaded ahead of their first confirmed intervals.
    """
    rng = np.random.default_rng(seed)
    arrivals = []
    truth = {}
    resets = []
    for group in range(4):
        stop = 8 * INTERVAL_BITS + int(rng.integers(0, 200))
        gap = 3000 + int(rng.integers(0, 600))
        resets.append((int(stop * CORE_PER_BIT), int((stop + gap) * CORE_PER_BIT), group))
        for track_number in range(4 * group, 4 * group + 4):
            lead = 3 * INTERVAL_BITS - 40 if track_number == 0 else INTERVAL_BITS + int(rng.integers(0, 120))
            first = Track(14, first_index=10, seed=seed + track_number)
            soft = soft_values(first.bits(), AMPLITUDE, CONDITIONS["clean"], seed=seed + 100 + track_number)
            before, _ = lane_arrivals(track_number, soft[lead:lead + stop], 0)
            for word in first.truth():
                truth[(track_number, word.interval, word.codeword, 0)] = word.data
            second = Track(14, first_index=restart_index, seed=seed + 50 + track_number)
            soft = soft_values(second.bits(), AMPLITUDE, CONDITIONS["clean"], seed=seed + 200 + track_number)
            after, _ = lane_arrivals(track_number, soft[lead:], int((stop + gap) * CORE_PER_BIT) + 2)
            for word in second.truth():
                truth[(track_number, word.interval, word.codeword, 1)] = word.data
            arrivals += [item for item in before if item[0] < resets[group][0]] + after
    aligner = Aligner(clear_rows_on_reset=clear_rows)
    aligner.run(arrivals, resets=resets)
    restart_cycle = min(end for _, end, _ in resets)
    stale = wrong = after_count = 0
    for track_number, interval, codeword, data, _, _, _, cycle, _ in aligner.released:
        if cycle >= restart_cycle:
            after_count += 1
            if truth.get((track_number, interval, codeword, 1)) != data:
                wrong += 1
                stale += truth.get((track_number, interval, codeword, 0)) == data
    tracks = len({item[0] for item in aligner.released if item[7] >= restart_cycle})
    return aligner, after_count, tracks, wrong, stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="threshold,restart,depth,cancel,confidence,cases")
    parser.add_argument("--trials", type=int, default=300)
    options = parser.parse_args()
    parts = options.only.split(",")
    pool = Pool(WORKERS)

    if "threshold" in parts:
        print("acquisition threshold: false hits per interval on random data, missed marks")
        thresholds = (256, 288, 320, 352, 384, 416, 448, 480)
        rows = threshold_table(thresholds, (12, 16, 20, 24))
        for amplitude in (12, 16, 20, 24):
            for name in CONDITIONS:
                line = [r for r in rows if r[0] == amplitude and r[1] == name]
                print(f"  A={amplitude:2d} {name:8s} " + "  ".join(
                    f"{threshold}: {false:.4f}/{miss:.4f}" for _, _, threshold, false, miss in line))

    if "restart" in parts:
        print("restart latency in bits from release to the first write of a later-confirmed interval")
        for name in ("clean", "moderate", "heavy"):
            describe(sweep(pool, CONDITIONS[name], None, "row"), f"{name}, random data")
        for rule in ("row", "overwrite"):
            for collide in (False, True):
                label = f"false hit before, rule {rule}, {'same row' if collide else 'other row'}"
                describe(sweep(pool, CONDITIONS["moderate"], ("before", collide), rule), label)
                label = f"false hit after, rule {rule}, {'same row' if collide else 'other row'}"
                describe(sweep(pool, CONDITIONS["moderate"], ("after", collide), rule), label)
        describe(sweep(pool, CONDITIONS["moderate"], ("two", False), "row", phases=range(1, 200)),
                 "two false hits before the real mark")

        for collide in (False, True):
            for rule in ("row", "overwrite"):
                plan = (450, collide)
                phase, latency, good, why = restart_case((1, CONDITIONS["clean"], plan, rule, 77))
                print(f"  false mark at bit 450, true mark at 560, {'same row' if collide else 'other row'},"
                      f" rule {rule}: {latency} bits ({100 * latency / BUDGET:.1f}%), framed {good}, {why}")

    if "depth" in parts:
        print("traceback depth: slip in codewords 1 to 13 of an interval")
        for row in depth_table(pool, (2, 3, 4, 5), options.trials):
            depth, name, wrong, exact, within, unflagged, suspect, followed, latency = row
            print(f"  D={depth} {name:8s} misframed/slip {wrong:.2f}  flag at slip {exact:.2f}  within 1 {within:.2f}"
                  f"  unflagged {unflagged:.2f}  suspect {suspect:.2f}  framed after {followed:.2f}"
                  f"  worst restart {latency} bits ({100 * latency / BUDGET:.1f}%)")

    if "cancel" in parts:
        print("two slips that cancel in one interval, NUM_PHASES 5: pairs closed clean with unflagged misframed words")
        for sigma in (2.0, 5.0):
            results = pool.map(cancel_case, [(sigma, 100 + n) for n in range(options.trials)], chunksize=8)
            print(f"  sigma {sigma}: {sum(results)} of {len(results)}")

    if "confidence" in parts:
        print("confidence codes with P=32")
        for label, name, slips, total, codes, wrong in confidence_table(pool, max(options.trials // 10, 10)):
            shares = " ".join(f"{code}: {100 * codes[code] / total:5.2f}%" for code in (3, 2, 1, 0))
            misframed = " ".join(f"{code}: {wrong[code]}" for code in (3, 2, 1, 0))
            print(f"  {label:13s} {name:8s} {'slips' if slips else 'no slips':8s} {total:6d} words  {shares}"
                  f"   misframed by code {misframed}")

    if "cases" in parts:
        rows, close = case_zero_slip()
        print(f"all-zero data, one bit between codewords 7 and 8: close status {[f'{s:02b}' for s in close]}")
        for codeword, ok, slip, confidence, released in rows:
            print(f"  codeword {codeword:2d} framed {ok!s:5s} slip {slip} confidence {confidence} released {released}")
        for recentre in (True, False):
            events, last = case_drift(recentre)
            print(f"drift of one bit in each of four dropouts, recentring {recentre}: "
                  f"last interval framed {sum(last)}/{len(last)}")
            for event in events:
                print("  ", event)
        for clear_rows, index in ((True, 180), (True, 12), (False, 180), (False, 12)):
            aligner, after, tracks, wrong, stale = case_all_stop(clear_rows, index)
            print(f"all groups stopped, restart at index {index}, rows cleared by the group reset {clear_rows}: "
                  f"{after} words from {tracks} tracks after restart, {wrong} wrong ({stale} stale), "
                  f"counts {aligner.counts}")
            print("  ", [entry for entry in aligner.log if entry[1] in ("load", "skew")])
    pool.close()


if __name__ == "__main__":
    sys.exit(main())
