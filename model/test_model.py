#!/usr/bin/env python3
import sys
import traceback

from track import INTERVAL_BITS, MARK, MARK_BITS, SLOT_BITS, Track, codeword_bits, decode_codeword, resync_field, soft_values
from tsd_lane import FifoWord, Lane, STATUS_CLEAN, STATUS_NONE, STATUS_SUSPECT
from tsd_aligner import Aligner


def lane_words(track, sigma=2.0, phase=0, seed=5, **options):
    lane = Lane(**options)
    lane.run(soft_values(track.bits(), 16, sigma, seed=seed)[phase:])
    truth = {word.start - phase: word for word in track.truth() if word.start is not None}
    return lane, truth


def framed(word, truth):
    sent = truth.get(word.start)
    return (sent is not None and sent.intact and sent.interval == word.interval
            and sent.codeword == word.codeword and sent.data == word.data)


def check_round_trip(track, sigma=2.0, phase=0):
    lane, truth = lane_words(track, sigma, phase)
    words = [word for word in lane.words if word.slot == lane.words[0].slot]
    assert len(words) >= 16 * (track.intervals - 2), len(words)
    for word in words:
        assert framed(word, truth), word
        assert not word.slip and word.confidence == 3 and not word.parity_error, word
        expected = STATUS_NONE if word is words[0] else STATUS_CLEAN if word.codeword == 0 else STATUS_NONE
        assert word.status == expected, word


def test_codeword_format():
    field = resync_field(0xA5)
    assert int("".join(map(str, field[:24])), 2) == MARK
    assert sum(field[24:]) % 2 == 0
    for data in (0, 0xFFFFFFFF, 0x12345678):
        bits = codeword_bits(data)
        assert sum(bits) % 2 == 1
        assert decode_codeword(bits) == (data, False)
    assert codeword_bits(0)[16] == 1


def test_clean_round_trip():
    check_round_trip(Track(6, first_index=252, seed=1), phase=37)


def test_single_slip_followed():
    track = Track(6, first_index=10, seed=2)
    track.delete(2, 7, 11)
    lane, truth = lane_words(track)
    by_interval = {}
    for word in lane.words:
        by_interval.setdefault(word.interval, []).append(word)
    assert [w.status for w in by_interval[13] if w.codeword == 0] == [STATUS_SUSPECT]
    assert all(framed(word, truth) for word in by_interval[13])
    assert all(framed(word, truth) for word in by_interval[11])
    assert sum(word.slip for word in by_interval[12]) == 1
    assert ("recentre", 1257 + 561, 0, -1) in [e[:4] for e in lane.events if e[0] == "recentre"]


def test_all_zero_slip_is_suspect():
    track = Track(4, first_index=40, data="zero", seed=3)
    track.insert(1, 9, 0, 0)
    lane, truth = lane_words(track)
    arrivals = [(word.time, 0, word) for word in lane.words]
    aligner = Aligner()
    aligner.run(arrivals)
    suspect = [item for item in aligner.released if item[1] == 41]
    assert len(suspect) == 16
    assert all(slip == 1 and confidence == 0 for _, _, _, _, slip, confidence, _, _, _ in suspect)


def test_drift_stays_framed():
    track = Track(7, first_index=200, seed=21)
    for count, slot in ((1, 6), (2, 11), (3, 4), (4, 9)):
        track.delete(count, slot, 12)
    lane, truth = lane_words(track, sigma=4.0)
    assert not [e for e in lane.events if e[0] in ("miss", "drop") and e[3] != "other confirmed"]
    assert all(framed(word, truth) for word in lane.words if word.interval == 205)


def test_false_mark_before_true_mark():
    track = Track(5, first_index=60, seed=11)
    track.plant(0, 13, 22, 66)
    lane, truth = lane_words(track, phase=1)
    confirmed = [e for e in lane.events if e[0] == "confirm"]
    assert confirmed and confirmed[0][3] == 61
    first = [word for word in lane.words if word.interval == 61 and word.slot == confirmed[0][2]]
    assert first[0].time + 1 == 560 + 5 * 33 + 3 + 1


def test_field_copy_keeps_true_grid():
    # A copy of the resync field with the interval's own index at bit 445 of
    # every interval. The lane meets a copy first, whose next copy carries the
    # next index, but about half of that grid's windows fail parity.
    track = Track(8, first_index=20, seed=23)
    for count in range(8):
        track.plant(count, 13, 16, 20 + count)
    lane, truth = lane_words(track, sigma=0.0, phase=100, num_phases=5)
    confirmed = [e for e in lane.events if e[0] == "confirm"]
    assert confirmed and confirmed[0][3] == 21, confirmed
    kept = [word for word in lane.words if word.slot == confirmed[0][2] and word.interval >= 21]
    assert len(kept) >= 16 * 5 and all(framed(word, truth) for word in kept), kept[:2]


def test_field_copy_beside_slot_grid():
    # A copy one bit after a slot boundary: the copy's trellis covers the true
    # grid, whose words pass parity, but its path must leave the copy's offset
    # for them and come back at the next copy.
    track = Track(10, first_index=20, seed=496005)
    for count in range(10):
        track.plant(count, 15, 1, 20 + count)
    lane, truth = lane_words(track, sigma=0.0, phase=5, num_phases=5)
    confirmed = [e for e in lane.events if e[0] == "confirm"]
    assert confirmed and confirmed[0][3] == 21, confirmed
    kept = [word for word in lane.words if word.slot == confirmed[0][2] and word.interval >= 21]
    assert kept and all(framed(word, truth) for word in kept), kept[:2]


def test_field_copies_before_first_mark():
    # Two copies with unrelated indices 105 and 70 bits before the first true
    # mark score as it does and fill both slots. The mark takes one of them.
    track = Track(6, first_index=40, seed=24)
    for before, index in ((105, 140), (70, 217)):
        track.plant(0, *divmod(INTERVAL_BITS - before, SLOT_BITS), index)
    lane, truth = lane_words(track, sigma=0.0, phase=200, num_phases=5)
    confirmed = [e for e in lane.events if e[0] == "confirm"]
    assert confirmed and confirmed[0][3] == 41, confirmed


def test_failed_candidate_leaves_at_its_mark():
    # Two full false fields fill both slots ahead of a near true mark, which
    # is ignored. Their next marks fall in data 100 and 50 bits ahead of the
    # next true mark, also near, and they leave there, so that mark opens.
    track = Track(6, first_index=70, seed=25)
    track.plant(0, 13, 32, 150)
    track.plant(0, 15, 16, 180)
    soft = soft_values(track.bits(), 16, 0.0)
    for count in (1, 2):
        mark = track.locate(count, 0, 0)
        for bit in range(24):
            soft[mark + bit] = -12 if MARK_BITS[bit] else 12
    lane = Lane(num_phases=5)
    lane.run(soft[1:])
    assert [e[3] for e in lane.events if e[0] == "drop" and e[3] == "missed mark"] == ["missed mark"] * 2
    confirmed = [e for e in lane.events if e[0] == "confirm"]
    assert confirmed and confirmed[0][3] == 72, confirmed


def test_false_field_on_true_row():
    # A full field with the index 16 later opens after the true mark on its
    # bank row. Its first word is refused, so the true interval closes clean.
    track = Track(5, first_index=60, seed=26)
    track.plant(1, 6, 10, 61 + 16)
    lane, truth = lane_words(track, sigma=0.0, phase=300, num_phases=5)
    assert [e[0] for e in lane.events if e[0] == "refused"] == ["refused"]
    closing = [word for word in lane.words if word.interval == 62 and word.codeword == 0]
    assert closing and closing[0].status == STATUS_CLEAN, closing


def test_aligner_track_order():
    arrivals = []
    for number in range(4):
        track = Track(6, first_index=100, seed=40 + number)
        lane, _ = lane_words(track, phase=50 * number + 5, seed=number)
        arrivals += [(word.time, number, word) for word in lane.words]
    aligner = Aligner()
    aligner.run(arrivals)
    assert aligner.counts == {"drop": 0, "skew": 0, "overflow": 0, "lost": 0}
    keys = [(item[1], item[2], item[0]) for item in aligner.released]
    assert keys == sorted(keys, key=lambda key: ((key[0] - 101) & 0xFF, key[1], key[2]))
    assert {item[0] for item in aligner.released} == {0, 1, 2, 3}


def test_aligner_reload_event():
    arrivals = []
    for number, (intervals, first_index) in enumerate([(6, 100), (24, 110)]):
        track = Track(intervals, first_index=first_index, seed=60 + number)
        lane, _ = lane_words(track, phase=5, seed=number)
        arrivals += [(word.time, number, word) for word in lane.words]
    aligner = Aligner()
    aligner.run(arrivals)
    assert aligner.counts["skew"] == 1, aligner.counts
    events = [word for word in aligner.output if word >> 46 == 3]
    assert len(events) == 1, [hex(word) for word in events]
    code, interval, number = events[0] >> 42 & 15, events[0] >> 32 & 0xFF, events[0] & 0xFFFF
    position = aligner.output.index(events[0])
    following = aligner.output[position + 1]
    assert (code, number) == (1, 1)
    assert following >> 47 == 0 and following >> 43 & 15 == 1 and following >> 39 & 15 == 0
    assert following >> 36 & 7 == interval & 7
    assert 110 <= interval < 120, interval
    earlier = [word for word in aligner.output[:position] if word >> 47 == 0]
    assert earlier and all(word >> 43 & 15 == 0 for word in earlier)



def plain_words(track, intervals, start, period=400):
    """One clean interval per period from start, closing the one before at codeword 0."""
    arrivals = []
    for number, interval in enumerate(intervals):
        for codeword in range(16):
            status = STATUS_NONE if number == 0 or codeword else STATUS_CLEAN
            word = FifoWord(data=interval << 8 | codeword, interval=interval & 0xFF, codeword=codeword, slip=False,
                            confidence=3, parity_error=False, status=status,
                            time=start + number * period + codeword * period // 16)
            arrivals.append((word.time, track, word))
    return arrivals


def test_aligner_join_drop_not_active():
    # Track 4 is read alone and stops after interval 109 closes, so the read
    # position waits at 110. Track 0 runs 14 intervals behind and loses its
    # confirmation at every close until it closes 104, its ninth close since
    # the move, so it joins and the stall rule drops it in one step. Group 1
    # then leaves, and the load from track 0 is a fresh start.
    arrivals = plain_words(4, range(100, 111), 1000) + plain_words(0, range(90, 109), 2400)
    aligner = Aligner()
    aligner.run(arrivals, resets=[(8401, 20000, 1)])
    joins = [entry[0] for entry in aligner.log if entry[1:3] == ("join", 0)]
    drops = [entry[0] for entry in aligner.log if entry[1:3] == ("skew", 0)]
    assert joins and drops and joins[0] == drops[0] == 8400, aligner.log
    loads = [entry[1:] for entry in aligner.log if entry[1] == "load"]
    assert loads == [("load", 4, 100), ("load", 0, 105)], loads
    events = [word for word in aligner.output if word >> 46 == 3]
    assert not events, [hex(word) for word in events]
    assert aligner.released[-1][:3] == (0, 107, 15), aligner.released[-1][:3]


def test_aligner_event_queue_full():
    # Track 0 runs alone while the output stalls for 300 intervals, so the
    # discards outrun the queue of 255 events. The oldest events are dropped
    # and their numbers never sent, and the last event word names the
    # interval of the codeword that follows it.
    arrivals = plain_words(0, range(320), 1000)
    stall_end = 1000 + 300 * 400
    aligner = Aligner(tracks=1)
    aligner.run(arrivals, ready=lambda cycle: cycle >= stall_end, cycles=1000 + 330 * 400)
    discards = aligner.counts["overflow"]
    events = [(position, word) for position, word in enumerate(aligner.output) if word >> 46 == 3]
    numbers = [word & 0xFFFF for _, word in events]
    assert discards > 255, discards
    assert numbers == list(range(discards - 254, discards + 1)), numbers[:3]
    position, last = events[-1]
    following = aligner.output[position + 1]
    assert following >> 47 == 0 and following >> 39 & 15 == 0, hex(following)
    assert following >> 36 & 7 == (last >> 32) & 7, (hex(following), hex(last))
    codewords_before = sum(1 for word in aligner.output[:position] if word >> 47 == 0)
    assert aligner.released[codewords_before][1:3] == ((last >> 32) & 0xFF, 0)


def released_intervals(aligner, track):
    return [item[1] for item in aligner.released if item[0] == track and item[2] == 0]


def test_aligner_leading_track_stays_out():
    # Tracks 1 to 3 run together from interval 100. Track 0 carries indices
    # 14 higher and confirms a little later, so the read position reaches its
    # first confirmed interval 114 with track 0 13 ahead. It must stay out,
    # and tracks 1 to 3 must be released throughout with no skew drop.
    arrivals = plain_words(0, range(114, 150), 1030)
    for track in range(1, 4):
        arrivals += plain_words(track, range(100, 136), 1000)
    aligner = Aligner()
    aligner.run(arrivals)
    assert aligner.counts["skew"] == 0, (aligner.counts, [entry for entry in aligner.log if entry[1] != "join"])
    assert not released_intervals(aligner, 0), released_intervals(aligner, 0)[:4]
    for track in range(1, 4):
        assert released_intervals(aligner, track) == list(range(100, 135)), (track, released_intervals(aligner, track))


def test_aligner_reload_oldest_first():
    # Track 4 is read alone and stops after interval 109 closes, so the read
    # position waits at 110. Track 12 confirms 111 and track 8 confirms 113,
    # at the same tape position. The stall rule drops track 4, and the reload
    # must start at 111, track 12's first confirmed interval, not at track
    # 8's (review case 16).
    arrivals = plain_words(4, range(100, 111), 1000)
    arrivals += plain_words(12, range(111, 140), 5400)
    arrivals += plain_words(8, range(113, 140), 6200)
    aligner = Aligner()
    aligner.run(arrivals)
    loads = [entry[1:] for entry in aligner.log if entry[1] == "load"]
    assert loads == [("load", 4, 100), ("load", 12, 111)], loads
    assert released_intervals(aligner, 12) == list(range(111, 139)), released_intervals(aligner, 12)
    assert released_intervals(aligner, 8) == list(range(113, 139)), released_intervals(aligner, 8)


def test_aligner_stall_after_backlog():
    # Track 0 is read alone and stops after interval 109 closes. Track 4 runs
    # five intervals ahead and confirms 111. The output stops before track 0
    # closes 108 and runs again once track 4 has closed 116, so the read
    # position reaches 110 late. The stall rule must still drop track 0
    # before track 4's first confirmed interval leaves its bank (review case
    # 18).
    arrivals = plain_words(0, range(100, 111), 1000) + plain_words(4, range(111, 140), 3400)
    aligner = Aligner()
    aligner.run(arrivals, ready=lambda cycle: not 4500 <= cycle < 6000)
    loads = [entry[1:] for entry in aligner.log if entry[1] == "load"]
    assert loads == [("load", 0, 100), ("load", 4, 111)], loads
    assert released_intervals(aligner, 4) == list(range(111, 139)), released_intervals(aligner, 4)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"pass {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
