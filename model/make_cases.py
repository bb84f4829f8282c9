#!/usr/bin/env python3
import os

import numpy as np

from track import (INTERVAL_BITS, MARK_BITS, SLOT_BITS, Track, codeword_bits, decode_codeword,
                   resync_field, soft_values)
from tsd_lane import Lane, STATUS_BAD, STATUS_CLEAN, STATUS_SUSPECT
from tsd_aligner import Aligner, codeword_word
from acquisition_sweep import copy_track

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CORE_PER_GROUP_CYCLE = 133.0 / 180.0
WRITE_LATENCY = 12
AMPLITUDE = 16

# the design's setting of NUM_PHASES
NUM_PHASES = 5

# expect-file flags: a track may start at this codeword 0, and it does so
# after a withdrawal, so the words before it may be missing
START = 1
REJOIN = 2
START_INTERVALS = 3


class CaseTrack:
    """One track of the group: its bits, soft values from reset release, and its truth."""

    def __init__(self, track, soft, phase):
        self.track = track
        self.soft = soft[phase:]
        self.phase = phase
        self.truth = {word.start - phase: word for word in track.truth() if word.start is not None}


def weak_errors(track, rng, per_interval):
    errors = []
    for count in range(track.intervals):
        for _ in range(per_interval):
            slot = int(rng.integers(1, 17))
            bit = int(rng.integers(0, SLOT_BITS))
            try:
                errors.append(track.locate(count, slot, bit))
            except KeyError:
                pass
    return errors


def strong_error(track, soft, count, codeword, bit):
    """A word of strong bits with one strong wrong bit, so its parity cost is high."""
    for position in range(SLOT_BITS):
        index = track.locate(count, codeword + 1, position)
        wrong = position == bit
        one = track.cells[index][0] ^ wrong
        soft[index] = (-20 if one else 20) if wrong else (-26 if one else 26)


def track_release(number, words):
    """Words the aligner releases for one active track, in order, as (flags, interval, output word).

    Follows the bank writer: the close status of a codeword 0 closes the row
    before it as it stands in the bank, a bad row is passed over, and a first
    word with status 00 on a confirmed track is a withdrawal.
    """
    bank = {}
    confirmed = False
    starts = 0
    rejoin = False
    entries = []
    for word in words:
        if word.codeword == 0:
            closing = (word.interval - 1) & 0xFF
            if word.status in (STATUS_CLEAN, STATUS_SUSPECT, STATUS_BAD):
                if not confirmed:
                    confirmed = True
                    starts = START_INTERVALS
                if word.status != STATUS_BAD:
                    for codeword in range(16):
                        stored = bank.get((closing & 15) << 4 | codeword)
                        if stored is None or stored.interval != closing or stored.codeword != codeword:
                            continue
                        flags = START if starts else 0
                        if rejoin and codeword == 0:
                            flags |= REJOIN
                        entries.append((flags, closing,
                                        codeword_word(number, stored, word.status == STATUS_SUSPECT)))
                    rejoin = False
                starts = max(starts - 1, 0)
            elif confirmed:
                confirmed = False
                rejoin = True
        bank[(word.interval & 15) << 4 | word.codeword] = word
    return entries


def build(name, comment, lanes, seed, gap_rate, flushes=()):
    """flushes: bit positions ahead of which every lane is flushed, between two valid bits."""
    rng = np.random.default_rng(seed)
    length = min(len(lane.soft) for lane in lanes)
    valid = []
    while sum(valid) < length:
        valid.append(0 if rng.random() < gap_rate else 1)
    lines_of_bit = [line for line, flag in enumerate(valid) if flag]

    # a flush line carries no bit, and the bench drops lock for one group cycle there
    soft_lines = []
    position = 0
    for flag in valid:
        if flag and position in flushes:
            soft_lines.append(1 << 25)
        word = flag << 24
        for number, lane in enumerate(lanes):
            value = int(lane.soft[position]) if flag else int(rng.integers(-32, 32))
            word |= (value & 0x3F) << (6 * number)
        soft_lines.append(word)
        position += flag

    # The restart latency counts to the first write of each track's first
    # confirmed interval, for the last of the four tracks, and it stays 0
    # while a track has closed no interval.
    arrivals = []
    expect = []
    latency = 0
    silent = False
    for number, lane in enumerate(lanes):
        model = Lane(num_phases=NUM_PHASES)
        for position in range(length):
            if position in flushes:
                model.flush()
            model.push(int(lane.soft[position]))
        for word in model.words:
            cycle = int(lines_of_bit[word.time] * CORE_PER_GROUP_CYCLE) + WRITE_LATENCY
            arrivals.append((cycle, number, word))
        expect.append(track_release(number, model.words))
        closing = next((word for word in model.words
                        if word.codeword == 0 and word.status in (STATUS_CLEAN, STATUS_SUSPECT, STATUS_BAD)), None)
        if closing is None:
            silent = True
            continue
        first = closing.interval if closing.status == STATUS_BAD else (closing.interval - 1) & 0xFF
        written = next(word for word in model.words if word.interval == first)
        latency = max(latency, int(lines_of_bit[written.time] * CORE_PER_GROUP_CYCLE) + WRITE_LATENCY)
    if silent:
        latency = 0
    aligner = Aligner()
    aligner.run(arrivals)

    # The model's aligner releases a part of each track's list, and the bench
    # needs each track to reach that part's end.
    flagged = 0
    unflagged = []
    last = [-1] * len(lanes)
    for track, interval, codeword, data, slip, confidence, parity_error, _, word in aligner.released:
        sent = lanes[track].truth.get(word.start)
        wrong = sent is None or not sent.intact or sent.interval != interval or sent.codeword != codeword
        flagged += wrong
        if wrong and not slip and confidence != 0:
            unflagged.append((track, interval, codeword, confidence, parity_error))
        out = (track << 43 | codeword << 39 | (interval & 7) << 36 | slip << 35 | confidence << 33
               | parity_error << 32 | data)
        index = next(i for i in range(last[track] + 1, len(expect[track]))
                     if expect[track][i][1:] == (interval, out))
        last[track] = index

    expect_lines = []
    for track, entries in enumerate(expect):
        for index, (flags, interval, out) in enumerate(entries):
            required = 4 if index <= last[track] else 0
            expect_lines.append((flags | required) << 60 | interval << 48 | out)
    counts = aligner.counts
    expect_lines.append(8 << 60 | latency << 48 | counts["drop"] << 36 | counts["skew"] << 24 | counts["overflow"] << 12
                        | counts["lost"])

    os.makedirs(CASES, exist_ok=True)
    header = f"// generated by model/make_cases.py: {comment}\n"
    with open(os.path.join(CASES, f"{name}_soft.mem"), "w") as handle:
        handle.write(header)
        handle.write("// valid in bit 24, a one-cycle lock drop before the line in bit 25, track t in bits 6t+5:6t\n")
        handle.writelines(f"{line:08x}\n" for line in soft_lines)
    with open(os.path.join(CASES, f"{name}_expect.mem"), "w") as handle:
        handle.write(header)
        handle.write("// per track, every word released while the track is active, as the output word in bits 47:0 "
                     "with its full interval in 55:48; flags in 63:60: a start may be made here (1), after a "
                     "withdrawal (2), the model's aligner releases the word (4); the last line (8) holds the "
                     "restart latency in core cycles from the first line, then the model's DROP_COUNT, "
                     "SKEW_COUNT, OVERFLOW_COUNT and LOST_COUNT, in 12 bits each\n")
        handle.writelines(f"{line:016x}\n" for line in expect_lines)
    print(f"{name}: {len(soft_lines)} cycles, {len(expect_lines)} words listed, "
          f"{len(aligner.released)} released by the model, {flagged} framed wrongly, counts {aligner.counts}")
    if unflagged:
        print(f"{name}: framed wrongly without slip flag or confidence 0 (track, interval, codeword, "
              f"confidence, parity error): {unflagged}")


def slips_and_noise():
    rng = np.random.default_rng(7)
    tracks = []

    # random data, single slips of both kinds
    track = Track(32, first_index=250, seed=1)
    track.delete(4, 7, 12)
    track.insert(11, 4, 0)
    track.delete(19, 12, 30)
    track.insert(25, 2, 9)
    tracks.append((track, 0, []))

    # weak bit errors and a slip inside a dropout
    track = Track(32, first_index=250, seed=2)
    track.insert(8, 10, 17)
    dropout = [(track.locate(8, 10, 0), 45, 3)]
    tracks.append((track, 200, dropout))

    # all-zero data with one bit between codewords 7 and 8
    track = Track(32, first_index=250, seed=3,
                  data=lambda count, codeword: 0 if 4 <= count <= 7 else int(rng.integers(0, 1 << 32)))
    track.insert(5, 9, 0, 0)
    tracks.append((track, 350, []))

    # drift of one bit in each of four dropouts
    track = Track(32, first_index=250, seed=4)
    dropouts = []
    for count, slot in ((6, 5), (7, 12), (8, 3), (9, 8)):
        track.delete(count, slot, 14)
        dropouts.append((track.locate(count, slot, 13) - 20, 40, 3))
    tracks.append((track, 500, dropouts))

    lanes = []
    for number, (track, phase, dropouts) in enumerate(tracks):
        errors = weak_errors(track, rng, 1 if number in (1, 3) else 0)
        soft = soft_values(track.bits(), AMPLITUDE, 5.0, seed=20 + number, dropouts=dropouts,
                           keep_sign=True, errors=errors)
        if number == 0:
            strong_error(track, soft, 14, 6, 9)
            strong_error(track, soft, 22, 11, 25)
        lanes.append(CaseTrack(track, soft, phase))
    build("slips_noise", "group 0, slips, dropouts, all-zero data and weak bit errors", lanes, 8, 0.08)


def false_mark():
    lanes = []

    # false mark at bit 450, true mark at bit 560, other row
    track = Track(8, first_index=60, seed=11)
    track.plant(0, 13, 22, 61 + 5)
    lanes.append(CaseTrack(track, soft_values(track.bits(), AMPLITUDE, 3.0, seed=31, keep_sign=True), 1))

    # false mark in data after the true mark, other row
    track = Track(8, first_index=60, seed=12)
    track.plant(1, 9, 5, 61 + 7)
    lanes.append(CaseTrack(track, soft_values(track.bits(), AMPLITUDE, 3.0, seed=32, keep_sign=True), 400))

    # false mark at bit 450 on the true mark's row, which leaves at its next mark
    track = Track(8, first_index=60, seed=13)
    track.plant(0, 13, 22, 61 + 48)
    lanes.append(CaseTrack(track, soft_values(track.bits(), AMPLITUDE, 3.0, seed=33, keep_sign=True), 1))

    # mark on the first valid bit, then a 30-bit dropout while the candidate is open
    track = Track(8, first_index=60, seed=14)
    soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=34, keep_sign=True, dropouts=[(200, 30, 0)])
    lanes.append(CaseTrack(track, soft, 0))
    build("false_mark", "group 0, false marks before and after the true mark after reset release",
          lanes, 9, 0.05)


def wrong_bits(track, soft, rng, per_interval, low, high, intervals=None):
    """Inverted bits of magnitudes low to high in codewords, per_interval of them an interval."""
    for count in intervals if intervals is not None else range(track.intervals):
        for _ in range(per_interval):
            try:
                position = track.locate(count, int(rng.integers(1, 17)), int(rng.integers(0, SLOT_BITS)))
            except KeyError:
                continue
            magnitude = int(rng.integers(low, high + 1))
            soft[position] = magnitude if track.cells[position][0] else -magnitude


def dim_mark(track, soft, count, magnitude):
    for bit in range(24):
        position = track.locate(count, 0, bit)
        soft[position] = -magnitude if track.cells[position][0] else magnitude


def trellis():
    rng = np.random.default_rng(41)
    lanes = []

    # slips of one and two bits both ways, so words are cut at every offset
    # before the mark recentres them, and two slips that cancel
    track = Track(18, first_index=120, seed=51)
    track.delete(3, 6, 10)
    track.delete(3, 6, 11)
    track.insert(5, 9, 5)
    track.insert(5, 9, 6)
    track.delete(8, 3, 7)
    track.delete(8, 12, 20)
    track.insert(10, 4, 1)
    track.delete(10, 13, 30)
    track.insert(13, 2, 16)
    soft = soft_values(track.bits(), AMPLITUDE, 4.0, seed=61, keep_sign=True)
    wrong_bits(track, soft, rng, 2, 1, 12)

    # the first mark after the start is near, 288 against 320, and opens a slot alone
    dim_mark(track, soft, 1, 12)
    lanes.append(CaseTrack(track, soft, 40))

    # strong soft values with many inverted bits, so every metric passes the
    # top bit and the edge states saturate while slips wait for their mark
    track = Track(18, first_index=120, seed=52)
    track.insert(4, 8, 3)
    track.insert(6, 2, 3)
    track.insert(6, 14, 3)
    track.delete(9, 5, 5)
    track.delete(9, 5, 6)
    track.delete(11, 10, 9)
    soft = soft_values(track.bits(), 28, 3.0, seed=62, keep_sign=True)
    wrong_bits(track, soft, rng, 6, 2, 20)
    lanes.append(CaseTrack(track, soft, 100))

    # dim marks, one alone and two in a row, which withdraw the lane
    track = Track(18, first_index=120, seed=53)
    soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=63, keep_sign=True)
    dim_mark(track, soft, 3, 5)
    dim_mark(track, soft, 7, 3)
    dim_mark(track, soft, 8, 4)
    wrong_bits(track, soft, rng, 1, 3, 16)
    lanes.append(CaseTrack(track, soft, 0))

    # inverted bits of high magnitude, alone and in pairs, for every confidence code
    track = Track(18, first_index=120, seed=54)
    soft = soft_values(track.bits(), 20, 3.0, seed=64, keep_sign=True)
    wrong_bits(track, soft, rng, 3, 10, 31)
    for count in range(1, 18, 3):
        strong_error(track, soft, count, int(rng.integers(0, 16)), int(rng.integers(0, SLOT_BITS)))
    lanes.append(CaseTrack(track, soft, 70))

    # one group cycle of lock low in the middle of interval 14 of every track,
    # which flushes the lanes without a group reset
    flush = 14 * INTERVAL_BITS + 330
    build("trellis", "group 0, slips of one and two bits, strong and noisy tracks, dim marks, "
          "inverted bits of every magnitude and a lock drop that flushes the lanes",
          lanes, 10, 0.05, flushes=(flush,))


def near_mark():
    """The first mark of track 0 is near, and the restart latency shows a start one interval late."""
    lanes = []
    for number in range(4):
        track = Track(5, first_index=29, seed=91 + number)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=95 + number, keep_sign=True)

        # 288 against 320, at an even index whose next mark reads it plus one
        if number == 0:
            dim_mark(track, soft, 1, 12)
        lanes.append(CaseTrack(track, soft, 100))
    build("near_mark", "group 0, a near first mark on track 0 that must open a slot and keep it",
          lanes, 13, 0.03)


def slip_plan(rng, intervals):
    """Slips of one or two bits each way, two in one interval, or one each side of a mark."""
    plan = []
    for count in intervals:
        kind = int(rng.integers(0, 7))
        slot = int(rng.integers(1, 16))
        bit = int(rng.integers(0, 31))
        if kind == 0:
            plan.append((count, slot, bit, 1))
        elif kind == 1:
            plan.append((count, slot, bit, 2))
        elif kind == 2:
            plan.append((count, slot, bit, -1))
        elif kind == 3:
            plan.append((count, slot, bit, -2))
        elif kind == 4:
            sign = 1 if rng.random() < 0.5 else -1
            plan.append((count, slot // 2 + 1, bit, sign))
            plan.append((count, slot // 2 + 8, bit, sign))
        elif kind == 5:
            sign = 1 if rng.random() < 0.5 else -1
            plan.append((count, 16, bit, sign))
            plan.append((count + 1, 1, bit, sign))
    return plan


def slots():
    rng = np.random.default_rng(44)
    lanes = []
    marks = []

    # slot 1 holds the track in intervals 2 to 14, slot 0 from interval 18
    plan = slip_plan(rng, [3, 4, 6, 7, 8, 9, 10, 12, 13]) + slip_plan(rng, range(19, 29))
    for number in range(4):
        # interval 16 has index 0, and its first data bit is 0 too
        track = Track(31, first_index=240, seed=71 + number,
                      data=lambda count, codeword: int(rng.integers(0, 1 << 31 if count == 16 else 1 << 32)))

        # A false field one bit after a slot boundary opens slot 0, so the true
        # mark takes slot 1 and both cut their words a bit apart. The slot
        # alternates, so a true word meets either FIFO entry parity.
        track.plant(0, 14 - number % 2, 1, 240 + 37 + number)

        for count, slot, bit, size in plan:
            for step in range(abs(size)):
                if size > 0:
                    track.insert(count, slot, bit)
                else:
                    track.delete(count, slot, bit + step)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=81 + number, keep_sign=True)

        # enough inverted bits in slot 1's time that every metric passes 512
        wrong_bits(track, soft, rng, 8, 4, 14, intervals=range(2, 15))
        wrong_bits(track, soft, rng, 3, 2, 14, intervals=range(15, 31))
        dim_mark(track, soft, 5, 4)
        dim_mark(track, soft, 11, 5)

        # a near mark after the flush, 288 against the threshold of 320
        dim_mark(track, soft, 16, 12)
        start = track.locate(0, 0, 3)
        marks.append(track.locate(16, 0, 23) - start)
        lanes.append(CaseTrack(track, soft, start))

    # The lanes start three bits into a mark. A lock drop in interval 15
    # flushes them, and a second one lands between the near mark of
    # interval 16 and the opening it would make.
    assert len(set(marks)) == 1
    first = 15 * INTERVAL_BITS + 300
    second = marks[0] + 6
    build("slots", "group 0, start inside a mark, a false field one bit off the slot grid, slips of one and "
          "two bits each way in both slots, dim and near marks and two lock drops that flush the lanes",
          lanes, 12, 0.0, flushes=(first, second))


def corners():
    """Events at the edges of acquisition and of the trellis range, each on the track and slot that meets it."""
    rng = np.random.default_rng(101)
    lanes = []

    # A false field of middling score opens slot 0 and a near mark slot 1.
    # The next mark outscores both and takes slot 0, because slot 1 holds
    # the candidate that it confirms. After the flush a slip of one bit
    # before a mark and two back after it leave the survivor path of slot 0
    # at the bottom of the range, read through the recentring. The first
    # three bits of the words after the slips alternate between 000 and 100
    # and their last bits between 0 and 1, so every window but the true one
    # fails parity.
    edges = np.random.default_rng(111)

    def alternate(count, codeword):
        value = int(edges.integers(0, 1 << 32))
        if count == 8 and 1 <= codeword <= 9:
            value = (value & 0x1FFFFFFE) | (codeword & 1) << 31 | (codeword & 1)
        return value

    track = Track(11, first_index=61, seed=111, data=alternate)
    track.plant(0, 15, 1, 61 + 9)
    track.insert(7, 16, 31)
    track.delete(8, 1, 31)
    track.delete(8, 2, 1)
    soft = soft_values(track.bits(), 20, 1.0, seed=121, keep_sign=True)
    dim_mark(track, soft, 1, 12)
    for bit in range(24):
        position = track.locate(0, 15, 1 + bit)
        soft[position] = -14 if track.cells[position][0] else 14
    lanes.append(CaseTrack(track, soft, 470))

    track = Track(11, first_index=61, seed=112)
    soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=122, keep_sign=True)
    lanes.append(CaseTrack(track, soft, 450))

    # A false field ahead of the true mark puts the track in slot 1. The
    # words start with 0, but for word 6 of interval 3, so a window one bit
    # late passes parity once the first bits of words 6 and 7 are inverted,
    # while the true window fails. That state then has the lowest metric
    # and the true one the second lowest. After the flush a mark whose every
    # bit ahead of a transition is 0 costs nothing one bit early but for the
    # bit before it, and words that end in 1 keep that offset level with
    # the true one.
    def pattern(count, codeword):
        value = int(rng.integers(0, 1 << 31)) & 0x7FFFFFFE
        if count == 3 and codeword == 6:
            value |= 1 << 31
        if count == 6 or (count == 5 and codeword == 15) or (count == 3 and codeword in (5, 6, 7)):
            value |= 1
        return value

    track = Track(11, first_index=61, seed=113, data=pattern)
    track.plant(0, 13, 22, 61 + 5)
    soft = soft_values(track.bits(), 24, 1.0, seed=123, keep_sign=True)
    soft[track.locate(3, 7, 0)] = 20
    soft[track.locate(3, 8, 0)] = -20
    mark = track.locate(6, 0, 0)
    for bit in range(24):
        small = bit < 23 and MARK_BITS[bit] != MARK_BITS[bit + 1]
        soft[mark + bit] = 0 if small else (-31 if MARK_BITS[bit] else 31)
    soft[mark - 1] = -31
    lanes.append(CaseTrack(track, soft, 450))

    track = Track(11, first_index=61, seed=114)
    soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=124, keep_sign=True)
    lanes.append(CaseTrack(track, soft, 450))
    build("corners", "group 0, a kept candidate, the survivor path at the range's edge after a recentring, a "
          "lowest metric one bit late and a mark on the first bit after a flush", lanes, 14, 0.0,
          flushes=(mark - 450,))


def bad_row():
    """Full false fields that open after the true mark on its bank row.

    Their first words are refused while the true candidate leads on parity.
    On tracks 2 and 3 a strong error in its codeword 0 comes before the false
    field opens, so it does not count against the true candidate's lead, and
    the first interval still closes clean.
    """
    lanes = []

    # Track 0 starts an interval ahead of the others, so the read position
    # loads at their first interval and passes over the bad ones.
    track = Track(7, first_index=59, seed=131)
    track.plant(1, 2, 10, 60)
    lanes.append(CaseTrack(track, soft_values(track.bits(), AMPLITUDE, 3.0, seed=141, keep_sign=True),
                           INTERVAL_BITS - 40))

    # the false field opens in slot 1 while the true candidate holds slot 0
    track = Track(6, first_index=60, seed=132)
    track.plant(1, 2, 10, 61)
    lanes.append(CaseTrack(track, soft_values(track.bits(), AMPLITUDE, 3.0, seed=142, keep_sign=True), 1))

    # a near false field takes slot 0 first, the true mark opens slot 1, and
    # the full false field on its row then displaces the near one
    near = list(MARK_BITS)
    for position in (3, 11, 19):
        near[position] ^= 1
    track = Track(6, first_index=60, seed=133)
    track.plant(0, 8, 12, 90, pattern=near)
    track.plant(1, 2, 20, 61)
    soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=143, keep_sign=True)
    for bit in range(24):
        position = track.locate(0, *divmod(8 * SLOT_BITS + 12 + bit, SLOT_BITS))
        soft[position] = -17 if near[bit] else 17
    strong_error(track, soft, 1, 0, 12)
    lanes.append(CaseTrack(track, soft, 1))

    # the false field opens late in the interval, over codewords 0 to 9 of the true one
    track = Track(6, first_index=60, seed=134)
    track.plant(1, 10, 7, 61)
    soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=144, keep_sign=True)
    strong_error(track, soft, 1, 0, 20)
    lanes.append(CaseTrack(track, soft, 1))
    build("bad_row", "group 0, a full false field after the true mark on its bank row, with the true "
          "candidate in slot 0 and in slot 1, and a strong error ahead of the field, refused", lanes, 15, 0.03)


def double_hit():
    """A first mark that also scores a full hit two bits early, whose index read early fails its next check."""
    lanes = []
    for number in range(4):
        track = Track(5, first_index=60, seed=161 + number)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=171 + number, keep_sign=True)

        # Bits where the mark differs from the bit two later carry nothing,
        # and neither do the two bits before the mark, so the window two bits
        # early agrees wherever it reads anything and scores as the mark does.
        # A hit one bit after an opening hit is held off by the opening
        # itself, so two bits is the only spacing that tests the count.
        mark = track.locate(1, 0, 0)
        soft[mark - 2] = 0
        soft[mark - 1] = 0
        for bit in range(24):
            small = bit < 22 and MARK_BITS[bit] != MARK_BITS[bit + 2]
            soft[mark + bit] = 0 if small else (-31 if MARK_BITS[bit] else 31)
        lanes.append(CaseTrack(track, soft, 400 + 7 * number))
    build("double_hit", "group 0, a first mark whose window two bits early also scores a full hit",
          lanes, 16, 0.03)


def kept_mark():
    """A dim first mark whose own next mark finds both slots held and would displace it, were it not kept."""
    lanes = []
    for number in range(4):
        track = Track(6, first_index=60, seed=181 + number)
        field = (1, 5 + 6 * (number % 2), 10, 70 + number)
        track.plant(*field)
        near = list(MARK_BITS)
        for position in (3, 11, 19):
            near[position] ^= 1
        if number >= 2:
            track.plant(0, 8, 12, 90 + number, pattern=near)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=191 + number, keep_sign=True)

        # the true first mark scores 336, the false field 432 and the next mark about 384
        dim_mark(track, soft, 1, 14)
        for bit in range(24):
            position = track.locate(1, *divmod(field[1] * SLOT_BITS + field[2] + bit, SLOT_BITS))
            soft[position] = -18 if MARK_BITS[bit] else 18

        # on tracks 2 and 3 a near field (306) holds slot 0 first, so the true candidate opens slot 1
        if number >= 2:
            for bit in range(24):
                position = track.locate(0, *divmod(8 * SLOT_BITS + 12 + bit, SLOT_BITS))
                soft[position] = -17 if near[bit] else 17
        lanes.append(CaseTrack(track, soft, 1))
    build("kept_mark", "group 0, a dim first mark kept against its own next mark while a stronger false field "
          "holds the other slot", lanes, 17, 0.03)


def acquisition_rules():
    """A near field that scores under the dim candidate it would displace, and a false field whose look-back fails parity."""
    near = list(MARK_BITS)
    for position in (3, 11, 19):
        near[position] ^= 1

    lanes = []
    for number in range(4):
        if number % 2 == 0:
            # A dim true mark (336) opens slot 0 and a false field (432)
            # slot 1. The near field that follows (306) finds both slots
            # held and scores under the dim candidate, so it must be turned
            # away. Above seven eighths of the threshold the two scores
            # read 26 and 56, which differ in the bit of 32. The mark
            # before is too dim for a hit, so every track starts at
            # interval 62.
            track = Track(5, first_index=60, seed=281 + number)
            false_field = (2, 5, 10, 70 + number)
            near_field = (2, 10, 12, 100 + number)
            track.plant(*false_field)
            track.plant(*near_field, pattern=near)
            soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=291 + number, keep_sign=True)
            dim_mark(track, soft, 1, 4)
            dim_mark(track, soft, 2, 14)
            for (count, slot, bit, _), pattern, magnitude in ((false_field, MARK_BITS, 18), (near_field, near, 17)):
                for offset in range(24):
                    position = track.locate(count, *divmod(slot * SLOT_BITS + bit + offset, SLOT_BITS))
                    soft[position] = -magnitude if pattern[offset] else magnitude
        else:
            # A full field with the next mark's index opens slot 0 40 bits
            # ahead of that mark, which opens slot 1. Two of the three
            # windows before the field fail parity, and the field's grid
            # passes parity until after the true candidate's first word.
            # Only the look-back then puts the true candidate in the lead,
            # so the field, whose codeword 0 comes first, may not refuse
            # the true one's.
            seed = 314 if number == 1 else 319
            track = Track(5, first_index=60, seed=seed)
            track.plant(1, 15, 26, 62)
            soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=seed + 1000, keep_sign=True)
            dim_mark(track, soft, 1, 4)
        lanes.append(CaseTrack(track, soft, 1))
    build("acquisition_rules", "group 0, a near field under a dim candidate with both slots held, and a false "
          "field ahead of the true mark on its row whose look-back fails parity", lanes, 23, 0.03)


def reopened_slot():
    """Slot 1 reopens on the true mark behind an early full field of the same index, after an earlier candidate wrote from it."""
    lanes = []
    for number in range(4):
        track = Track(6, first_index=60, seed=201 + number)

        # two full false fields on other rows fill both slots, write, and fail their checks
        track.plant(1, 1, 10, 90 + number)
        track.plant(1, 4, 10, 100 + number)

        # A full field with the next mark's index opens slot 0 40 bits ahead
        # of that mark, which opens slot 1 and must close its interval clean.
        # On track 2 the field's grid passes parity until the true
        # candidate's first word, which it then refuses.
        track.plant(2, 15, 26, 63)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=211 + number, keep_sign=True)
        dim_mark(track, soft, 1, 4)
        dim_mark(track, soft, 2, 4)
        lanes.append(CaseTrack(track, soft, 1))
    build("reopened_slot", "group 0, slot 1 reopened behind an early full field on its row, after a false "
          "candidate in that slot wrote and failed its check", lanes, 19, 0.03)


def upward_drift():
    """Tracks held by slot 1 whose slips leave the state filled in above the range at a recentring on the survivor path."""
    near = list(MARK_BITS)
    for position in (3, 11, 19):
        near[position] ^= 1

    # seed, index of the near field, slips (interval, slot, bit, bits inserted) and inverted bits (position, soft value)
    drifts = {
        516: (54, ((1, 2, 0, 1), (2, 16, 32, 1), (3, 1, 8, -2), (3, 12, 21, 1), (5, 16, 32, -1), (6, 1, 21, 2),
                   (6, 16, 32, -1), (7, 1, 2, 2), (8, 15, 14, -1)),
              ((2183, 12),)),
        3234: (69, ((1, 16, 32, 1), (2, 1, 0, -2), (2, 10, 2, 2), (3, 16, 32, 1), (4, 1, 0, -2), (4, 16, 26, 1),
                    (5, 16, 32, -1), (6, 1, 13, 2), (6, 3, 19, -2), (7, 16, 32, -1), (8, 1, 9, 2)),
               ((808, 13), (2861, -7), (668, -10), (827, 12), (4010, -2), (1554, -11), (1969, 9), (2097, 13),
                (4770, -9))),
    }

    # tracks 2 and 3 repeat tracks 0 and 1, so slot 1 of every lane holds a drifting track
    lanes = []
    for seed in (3234, 516, 3234, 516):
        field, slips, inverted = drifts[seed]
        track = Track(10, first_index=35, seed=seed)

        # a near field (306) holds slot 0 first, so the true candidate opens slot 1
        track.plant(0, 8, 12, field, pattern=near)
        for count, slot, bit, size in slips:
            for step in range(abs(size)):
                if size > 0:
                    track.insert(count, slot, bit)
                else:
                    track.delete(count, slot, bit + step)
        soft = soft_values(track.bits(), AMPLITUDE, 1.0, seed=seed + 1, keep_sign=True)
        for bit in range(24):
            position = track.locate(0, *divmod(8 * SLOT_BITS + 12 + bit, SLOT_BITS))
            soft[position] = -17 if near[bit] else 17
        for position, value in inverted:
            soft[position] = value
        lanes.append(CaseTrack(track, soft, 1))
    build("upward_drift", "group 0, tracks in slot 1 that slip both ways, one or two bits at a time, whose "
          "recentrings fill states above the range that later carry the survivor path", lanes, 18, 0.03)


def two_bit_slips():
    """Slips of two bits up and then down on tracks held by slot 0, which the survivor path follows through the state between."""
    lanes = []
    for number in range(4):
        track = Track(7, first_index=40, seed=221 + number)

        # The state two bits up is held at 2P over the lowest metric only
        # through the state between, and it must be that low to win at the
        # mark after the slip. The slip down does the same on the other side.
        slot = 4 + 3 * number
        for step in range(2):
            track.insert(2, slot, 10)
            track.delete(4, slot, 10 + step)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=231 + number, keep_sign=True)
        lanes.append(CaseTrack(track, soft, 1))
    build("two_bit_slips", "group 2, a slip of two bits up and, two intervals later, one of two bits down, "
          "inside the interval, on tracks held by slot 0", lanes, 20, 0.03)


def saturation():
    """An inverted mark while the lowest metric stands near 400, so the centre state's add must saturate."""
    lanes = []
    for number in range(4):
        rng = np.random.default_rng(241 + number)
        track = Track(6, first_index=70, seed=241 + number,
                      data=lambda count, codeword: 0 if count == 2 and codeword <= 12 else int(rng.integers(0, 1 << 32)))
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=251 + number, keep_sign=True)

        # Words 0 to 12 of interval 2 are zero with the parity bit inverted,
        # all at magnitude 31, so every window there fails parity and the
        # metrics rise together by about 400. The mark of interval 3 is then
        # inverted at full magnitude and costs the centre state 744, which
        # takes its sum past 1023.
        for codeword in range(13):
            for bit in range(SLOT_BITS):
                position = track.locate(2, codeword + 1, bit)
                one = track.cells[position][0] ^ (bit == 16)
                soft[position] = -31 if one else 31
        mark = track.locate(3, 0, 0)
        for bit in range(24):
            soft[mark + bit] = 31 if MARK_BITS[bit] else -31
        lanes.append(CaseTrack(track, soft, 1 + 5 * number))
    build("saturation", "group 0, an inverted mark at full magnitude while the lowest metric stands near 400, "
          "on tracks held by slot 0", lanes, 21, 0.03)


def slot_rules():
    """A rule of the slot that each track's candidate holds: a refusal, the strong failure count, the recentring fill and a return of the offset."""
    near = list(MARK_BITS)
    for position in (3, 11, 19):
        near[position] ^= 1

    # first bits of codewords 0 to 4 of interval 63 on track 2 alternate
    rng = np.random.default_rng(4126)

    def alternate(count, codeword):
        value = int(rng.integers(0, 1 << 32))
        if count == 3 and codeword <= 4:
            value = (value & 0x7FFFFFFF) | (codeword & 1) << 31
        return value

    lanes = []
    for number in range(4):
        if number == 2:
            track = Track(5, first_index=60, seed=4126, data=alternate)
        else:
            track = Track(5, first_index=60, seed=261 + number)

        # a near field (306) holds slot 0 first, so the true candidate opens slot 1
        track.plant(0, 8, 12, 90 + number, pattern=near)

        # Track 0: a full field on the true candidate's row displaces the near
        # one in slot 0, and its first word is refused, because the true
        # candidate has no doubt and has written codeword 0 of that row.
        if number == 0:
            track.plant(1, 2, 20, 61)

        # Track 2: the mark of interval 63 lies one bit up, and its index
        # parity bit is taken out, so the codewords stay in place. Their
        # windows one bit up fail parity, and the check recentres one bit up
        # while the lowest metric is back at the true offset. The fill then
        # comes from state 4, and the offset climbs three bits to it.
        if number == 2:
            track.insert(3, 0, 0)
            track.delete(3, 0, 32)
            for slot, bit in ((4, 26), (7, 5), (8, 8)):
                track.insert(3, slot, bit)

        # Track 3: the inserted bit fails parity at the mark's offset, so
        # codeword 0 of interval 62 is cut one bit up, and codeword 8 comes
        # back down. The offset returns, so the interval closes suspect.
        if number == 3:
            track.insert(2, 1, 0, 1 - (track.data[(2, 0)] & 1))
            track.delete(2, 9, 3)

        # track 1: a weak parity failure, which leaves interval 62 clean
        errors = []
        if number == 1:
            errors.append(track.locate(2, 6, 14))
        if number == 2:
            soft = soft_values(track.bits(), 20, 1.0, seed=4127, keep_sign=True)
        else:
            soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=271 + number, keep_sign=True, errors=errors)
        for bit in range(24):
            position = track.locate(0, *divmod(8 * SLOT_BITS + 12 + bit, SLOT_BITS))
            soft[position] = -17 if near[bit] else 17
        lanes.append(CaseTrack(track, soft, 1))
    build("slot_rules", "group 0, true candidates in slot 1 behind a near field, with a weak parity failure, a "
          "recentring whose fill carries the survivor path and a return of the offset, and in slot 0 against a "
          "refused full field", lanes, 22, 0.03)


def field_soft(track, soft, count, slot, bit, magnitude, pattern=MARK_BITS):
    for offset in range(24):
        position = track.locate(count, *divmod(slot * SLOT_BITS + bit + offset, SLOT_BITS))
        soft[position] = -magnitude if pattern[offset] else magnitude


def doubt_tie():
    """Three fields of equal score, the first in doubt, and a strong error after the confirmation.

    A full field opens slot 0 and fails parity strongly at its nominal
    offset, so it is in doubt. The true mark opens slot 1, and a third full
    field after it must take slot 0, because the candidate in doubt goes
    first on equal scores, before the newer one. The true candidate then
    confirms in slot 1, and a strong error in its second interval costs two
    strong levels, within the limit, so that interval closes clean.
    """
    track = Track(4, first_index=60, seed=301)
    track.plant(0, 3, 10, 90)
    track.plant(1, 2, 10, 100)
    soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=302, keep_sign=True)

    # every field scores 432
    field_soft(track, soft, 0, 3, 10, 18)
    field_soft(track, soft, 1, 2, 10, 18)
    dim_mark(track, soft, 1, 18)
    strong_error(track, soft, 2, 6, 12)

    lanes = [CaseTrack(track, soft, 1) for _ in range(4)]
    build("doubt_tie", "group 0, three full fields of equal score, of which the first is in doubt, and a strong "
          "error in the second interval of the true candidate, confirmed in slot 1", lanes, 23, 0.03)


def alternating(seed, offset):
    """Data on which every window offset bits into the grid fails parity in intervals 0 and 1.

    Interval 1 is meant to follow a bit inserted ahead of its codeword 0, so
    there the windows of the grid before the slip fail as well. A window
    that takes the bits from k on of one codeword and the bits before k of
    the next fails parity when the parities of the two codewords' bits from
    k on differ, so they alternate from codeword to codeword.
    """
    rng = np.random.default_rng(seed)

    def tail(value, start):
        return sum(codeword_bits(value)[start:]) & 1

    def data(count, codeword):
        while True:
            value = int(rng.integers(0, 1 << 32))
            if count == 0 and tail(value, offset) == codeword & 1:
                return value
            if count == 1 and value & 1 == codeword & 1 and tail(value, offset - 1) == codeword & 1:
                return value
            if count > 1:
                return value

    return data


def lead_sums():
    """Parity sums of two candidates on one row that decide which of them the guard refuses.

    Tracks 0 and 1: a full false field on the true row opens slot 0 at the
    end of interval 60, and the true mark opens slot 1. A bit inserted ahead
    of codeword 0 moves every true word one bit up, and the data makes every
    window at both nominal offsets fail parity strongly, so both sums pass
    128. The false field's sum starts one strong level higher and stops at
    135, and the true sum at 130, so the true candidate leads and is
    confirmed. A sum that ran on would reach 140 and hand the lead to the
    false field, which then refuses the true words.

    Tracks 2 and 3: a near field holds slot 0 first, so a full false field on
    the true row opens slot 1, and the true mark displaces the near field.
    The false field passes parity on its three windows and from the true
    opening to the first true word, so only a failure in its last four
    windows puts the true candidate ahead, and its words are not refused.
    """
    near = list(MARK_BITS)
    for position in (3, 11, 19):
        near[position] ^= 1

    lanes = []
    for seed in (315, 319):
        track = Track(4, first_index=60, seed=seed, data=alternating(seed, 17))
        track.plant(0, 15, 17, 61)
        track.insert(1, 1, 0)

        # two weak errors before the true mark start its sum at two strong levels
        errors = [track.locate(0, 14, 20), track.locate(0, 16, 20)]
        soft = soft_values(track.bits(), AMPLITUDE, 1.0, seed=seed + 1, keep_sign=True, errors=errors)
        field_soft(track, soft, 0, 15, 17, 18)
        lanes.append(CaseTrack(track, soft, 1))

    for seed, slot, bit in ((404, 12, 5), (437, 11, 20)):
        track = Track(4, first_index=60, seed=seed)
        track.plant(0, 3, 12, 90, pattern=near)
        track.plant(0, slot, bit, 61)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=seed + 1, keep_sign=True)
        field_soft(track, soft, 0, 3, 12, 17, near)
        lanes.append(CaseTrack(track, soft, 1))

    build("lead_sums", "group 0, a full false field on the true row beside the true candidate, with both parity "
          "sums past 128, and with the false field's sum taken from its last four windows", lanes, 24, 0.03)


def grid_lead():
    """Copies of the resync field in every interval's data, under noise of sigma 6, where a false grid trails.

    On each track a copy of each interval's own field stands at one bit of
    every interval's data, and Gaussian noise of sigma 6 is added to the soft
    values. In each, the copy's grid opens first and the true mark opens in
    the other slot. The copy's check holds on score, index and fault cost
    (0 to 6 in soft magnitude), but over the stretch since the true
    candidate opened the false grid failed more of its windows, so it
    trails on parity and fails its check. The true candidate is confirmed
    at its own check on track 0. On tracks 1 to 3 it is deferred for the
    fault cost of its first interval; it is confirmed at its next check on
    tracks 1 and 2, and on track 3, whose later intervals each cost 3, it
    stays deferred to the end of the case, every interval closing suspect.
    Without the lead at
    the check, the false grid was confirmed on these tracks and its
    interval closed clean with misframed words.
    """
    lanes = []
    for seed in (1307, 1383, 1968, 2336):
        rng = np.random.default_rng(seed + 555)
        track = Track(6, first_index=60, seed=seed)
        while True:
            bit = int(rng.integers(34, INTERVAL_BITS - 33))
            if bit % 33:
                break
        for count in range(6):
            track.plant(count, *divmod(bit, 33), 60 + count)
        phase = int(rng.integers(0, INTERVAL_BITS))
        soft = soft_values(track.bits(), AMPLITUDE, 6.0, seed=seed + 7919)
        lanes.append(CaseTrack(track, soft, phase))
    build("grid_lead", "group 0, a copy of each interval's field in every interval's data under noise of sigma 6, "
          "where the copy's grid opens first and trails the true candidate on parity at its check", lanes, 25, 0.03)


def zero_ends(track, soft, cells):
    """Soft value 0 on the last bit of each listed (interval count, slot) where that bit is 0."""
    for count, slot in cells:
        position = track.locate(count, slot, SLOT_BITS - 1)
        if track.cells[position][0] == 0:
            soft[position] = 0


def passing_look_back(make_track, count, slot, bit):
    """A track from make_track(seed) whose three windows before the field at (count, slot, bit) pass parity."""
    seed = 0
    while True:
        track = make_track(seed)
        bits = track.bits()
        start = track.locate(count, slot, bit)
        if all(sum(bits[start - SLOT_BITS * (window + 1):start - SLOT_BITS * window]) & 1 for window in range(3)):
            return track
        seed += 1


def own_mark():
    """A hit at a trailing candidate's next mark, which may not take the leading candidate's slot.

    The true mark of interval 61 opens slot 0, and a weak wrong bit in each
    of codewords 13 to 15 before it fails its three look-back windows, so
    its sum starts at three strong levels. A dim full field (336) in the
    data of interval 61 then opens slot 1 with three passing look-back
    windows. Every codeword from codeword 12 of interval 60 to codeword 7
    of interval 62 ends in a 0 of magnitude 0, which every window of the
    field's grid takes, so its failures cost nothing, its sum stays 0 and
    it leads. The true mark of interval 62 lies on the trailing candidate's
    own grid, so it may not open, and the true candidate fails its check.
    The field misses its next mark, and the track is confirmed at the mark
    of interval 64. A hit that took the field's slot would put the true
    candidate on its own grid, and it would be confirmed at the mark of
    interval 62.
    """
    lanes = []
    for number in range(4):
        def make_track(attempt):
            rng = np.random.default_rng(331 + number + 10 * attempt)

            def data(count, codeword):
                value = int(rng.integers(0, 1 << 32))
                return value & ~1 if (count, codeword) >= (0, 12) and (count, codeword) <= (2, 7) else value

            track = Track(5, first_index=60, seed=341 + number + 10 * attempt, data=data)
            track.plant(1, 10, 5, 90)
            return track

        track = passing_look_back(make_track, 1, 10, 5)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=351 + number, keep_sign=True)
        field_soft(track, soft, 1, 10, 5, 14)
        for codeword in (13, 14, 15):
            position = track.locate(0, codeword + 1, 20)
            soft[position] = 2 if track.cells[position][0] else -2
        zero_ends(track, soft, [(0, slot) for slot in range(13, 17)] + [(1, slot) for slot in range(1, 17)]
                  + [(2, slot) for slot in range(0, 9)])
        lanes.append(CaseTrack(track, soft, 280))
    build("own_mark", "group 0, a true candidate in slot 0 that trails a false field on parity, whose next "
          "mark may not take the field's slot", lanes, 26, 0.03)


def older_tie():
    """Two candidates that tie on parity, of which the older one leads.

    A dim full field (336) with index 90 opens slot 0 56 bits ahead of the
    true mark of interval 65, which opens slot 1. A copy with index 91 at
    288 stands one interval on, so the field meets its next mark, and as the
    copy does not outscore the true candidate, it leaves it in place. Every codeword from codeword 10 of interval 64 to codeword 7 of
    interval 66, and the index parity bits of intervals 65 and 66, end in a
    0 of magnitude 0, which every window of the field's grid takes, so both
    sums stay 0. On the tie the older field leads, so the true mark of
    interval 66, on the younger candidate's own grid, may not take its slot,
    and the field is confirmed at its check and holds the track, with every
    word flagged. Were the younger candidate to lead, that mark would
    displace the field and the true candidate would be confirmed.
    """
    lanes = []
    for number in range(4):
        def make_track(attempt):
            rng = np.random.default_rng(361 + number + 10 * attempt)

            def data(count, codeword):
                value = int(rng.integers(0, 1 << 32))
                return value & ~1 if (count, codeword) >= (0, 10) and (count, codeword) <= (2, 7) else value

            track = Track(3, first_index=64, seed=371 + number + 10 * attempt, data=data)
            track.plant(0, 15, 10, 90)
            track.plant(1, 15, 10, 91)
            return track

        track = passing_look_back(make_track, 0, 15, 10)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=381 + number, keep_sign=True)
        field_soft(track, soft, 0, 15, 10, 14)
        field_soft(track, soft, 1, 15, 10, 12)
        zero_ends(track, soft, [(0, slot) for slot in range(11, 17)] + [(1, slot) for slot in range(0, 17)]
                  + [(2, slot) for slot in range(0, 9)])
        lanes.append(CaseTrack(track, soft, 330))
    build("older_tie", "group 2, a false field in slot 0 that ties with the younger true candidate on parity "
          "and so keeps its slot at the true candidate's next mark", lanes, 27, 0.03)


def confidence_edge():
    """Words whose margin lies at half the slip penalty.

    The bits stand at magnitude 24 with noise of sigma 1, but for one
    inverted bit of magnitude 17 in interval 72 of each track. The true offset's window there fails parity
    at a cost of 17, so where a neighbour passes the margin is P - 17, one
    under P/2, and the word leaves with confidence 0. A penalty one higher
    gives it confidence 1.
    """
    rng = np.random.default_rng(401)
    lanes = []
    for number in range(4):
        track = Track(4, first_index=70, seed=90 + number)
        soft = soft_values(track.bits(), 24, 1.0, seed=95 + number, keep_sign=True)
        wrong_bits(track, soft, rng, 1, 17, 17, intervals=[2])
        lanes.append(CaseTrack(track, soft, 440))
    build("confidence_edge", "group 3, one inverted bit of magnitude 17 an interval, which leaves its word with "
          "a margin one under half the slip penalty", lanes, 28, 0.03)


def opening_rival():
    """A field that opens three slots before the check of a true candidate that trails it on parity.

    A full false field at the end of interval 60 opens slot 0, so the true
    mark of interval 61 opens slot 1. The field misses its next mark and
    leaves, and a copy with index 80 in codeword 15 of interval 61 opens
    slot 0 after it, before the true mark of interval 62. Codewords 11 to 14
    of interval 61 each hold one wrong bit of magnitude 1, so the true
    candidate's last four windows fail and its sum starts four strong levels
    above the copy's, whose look-back holds at most three. From codeword 15
    of interval 61 to codeword 2 of interval 62 every codeword ends in a 0
    of magnitude 0, which every window of the copy's grid takes, so the
    copy's sum stays under the true one. The copy has been open for under
    six codeword slots at the true candidate's check, so the true candidate
    passes its check at the mark of interval 62 with a fault cost of four,
    is deferred for that cost, and is confirmed at its next check.
    """
    lanes = []
    for number in range(4):
        track = Track(4, first_index=60, seed=411 + number)
        track.plant(0, 15, 2, 90)
        track.plant(1, 15, 20, 80)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=421 + number, keep_sign=True)
        for codeword in (11, 12, 13, 14):
            position = track.locate(1, codeword + 1, 10)
            soft[position] = 1 if track.cells[position][0] else -1
        zero_ends(track, soft, [(1, 16)] + [(2, slot) for slot in range(0, 4)])
        lanes.append(CaseTrack(track, soft, 280))
    build("opening_rival", "group 3, a false field that opens three slots before the check of a true candidate "
          "that trails it on parity", lanes, 29, 0.03)


def older_window():
    """A field on the true candidate's codeword grid, which opens as the true candidate's window over it ends.

    The true mark of interval 61 opens slot 0. A full field with index 90
    fills one codeword of interval 61, at codeword 5, 7, 9 or 11, with one
    mark bit inverted, so it scores 352 and the true candidate's window over
    it passes parity. It opens slot 1 in the bit in which that window ends,
    so the window is the last of the four that the true candidate's sum
    takes, and the three before it pass as well. A wrong bit of magnitude 1
    fails the window before those four, which counts for neither candidate,
    and both sums start at 0, so the older, true candidate leads. A 0 of
    magnitude 0 in the mark of interval 62 leaves the field grid's window
    over that mark without cost. The true mark of interval 62 then
    displaces the field or, on track 3, finds no slot, and the true
    candidate passes its check with the fault cost of the weak failure.
    Were the fifth window counted, the field would lead, the mark of
    interval 62 would be ignored as the true candidate's own, and the true
    candidate would fail its check.
    """
    lanes = []
    for number, (slot, inverted) in enumerate(((6, 0), (8, 5), (10, 11), (12, 17))):
        seed = 431 + number
        track = Track(5, first_index=60, seed=seed)
        pattern = list(MARK_BITS)
        pattern[inverted] ^= 1
        field = resync_field(90, pattern)
        for bit, value in enumerate(field):
            track.cells[track.locate(1, slot, bit)][0] = value
        track.data[(1, slot - 1)] = decode_codeword(field)[0]
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=seed + 10, keep_sign=True)
        field_soft(track, soft, 1, slot, 0, 16, pattern)
        position = track.locate(1, slot - 4, 10)
        soft[position] = 1 if track.cells[position][0] else -1
        position = track.locate(2, 0, MARK_BITS.index(0))
        soft[position] = 0
        lanes.append(CaseTrack(track, soft, 280))
    build("older_window", "group 0, a field on the true candidate's codeword grid that opens as one of its windows "
          "ends, with a failed window just before the four that count", lanes, 30, 0.03)


def slip_traceback():
    """Slips of one or two bits up and back down, after which the lowest metric leaves the survivor path for a slot.

    Each track slips up inside interval 42 and back down at the same
    codeword of interval 44, by one bit on track 0 and by two on the
    others, and slot 0 holds it throughout. At one of the two slips (the
    slip up on track 1, the slip down on the others) the lowest metric of
    an exchange or two lies off the path that the traceback follows three
    slots later, so a word cut at the offset of the lowest metric would be
    framed wrongly.
    """
    lanes = []
    for seed, slot, size in ((243, 12, 1), (262, 14, 2), (266, 12, 2), (268, 14, 2)):
        track = Track(7, first_index=40, seed=seed)
        for step in range(size):
            track.insert(2, slot, 10)
        for step in range(size):
            track.delete(4, slot, 10 + step)
        soft = soft_values(track.bits(), AMPLITUDE, 3.0, seed=seed + 10, keep_sign=True)
        lanes.append(CaseTrack(track, soft, 1))
    build("slip_traceback", "group 0, slips of one or two bits up and back down, where the lowest metric leaves "
          "the survivor path for a slot, on tracks held by slot 0", lanes, 20, 0.03)


def copy_confirm():
    """Copies of the resync field at a random bit of every interval, under noise of sigma 6, each checked first.

    Each track is run 1882, 7199, 8492 or 8526 of model/acquisition_sweep.py
    at sigma 6: nine intervals whose data carries a copy of each interval's
    own field at one random bit off the slot grid, with the lane started at
    a random bit. On each, a candidate of the copy's grid reaches its check
    with a fault cost above zero but within one strong level, its failing
    windows having gone through weakest bits of magnitude 0 to 2. A
    candidate is confirmed at its first check only with a fault cost of
    zero, so the copy's candidate is deferred and its interval closes
    suspect. Its next interval costs over one strong level, so it stays
    deferred or, over three levels, is dropped: on tracks 0, 1 and 3 its
    second check fails with a cost of 16, and on track 2 its second
    interval (14) closes suspect too and its third check fails (19). The
    true grid is confirmed later, at once or after its own deferral. Were
    a fault cost of one strong level enough at the first check, the copy's
    grid would be confirmed and 16 or more misframed words of its interval
    would leave clean.
    """
    lanes = []
    for run in (1882, 7199, 8492, 8526):
        seed = 100003 * run + 11
        track, phase = copy_track(seed)
        soft = soft_values(track.bits(), AMPLITUDE, 6.0, seed=seed + 7919)
        lanes.append(CaseTrack(track, soft, phase))
    build("copy_confirm", "group 0, a copy of each interval's field at a random bit of every interval's data under "
          "noise of sigma 6, where the copy's grid reaches its first check with a fault cost within one strong level",
          lanes, 32, 0.03)


if __name__ == "__main__":
    slips_and_noise()
    false_mark()
    trellis()
    slots()
    near_mark()
    corners()
    bad_row()
    double_hit()
    kept_mark()
    acquisition_rules()
    upward_drift()
    reopened_slot()
    two_bit_slips()
    saturation()
    slot_rules()
    doubt_tie()
    lead_sums()
    grid_lead()
    own_mark()
    older_tie()
    confidence_edge()
    opening_rival()
    slip_traceback()
    older_window()
    copy_confirm()
