from collections import deque

from tsd_lane import STATUS_NONE, STATUS_BAD, STATUS_CLEAN, STATUS_SUSPECT

TRACKS = 16
BUFFER_ENTRIES = 8
FAR_SPREAD = 14
JOIN_BEHIND = 6
JOIN_AHEAD = 7
JOIN_LEAD = 12
OVERWRITE_SPREAD = 16
HELD_SPAN = 13
STALL_CLOSES = 9
EVENT_QUEUE = 255
WAIT_CLOSES = 3


def ahead(interval, base):
    """Modulo-256 distance of interval ahead of base, negative when behind."""
    distance = (interval - base) & 0xFF
    return distance if distance < 128 else distance - 256


def codeword_word(track, word, suspect):
    slip = 1 if suspect else int(word.slip)
    confidence = 0 if suspect else word.confidence
    return (0 << 47 | (track & 15) << 43 | (word.codeword & 15) << 39 | (word.interval & 7) << 36
            | slip << 35 | confidence << 33 | int(word.parity_error) << 32 | (word.data & 0xFFFFFFFF))


def event_word(interval, number):
    return 1 << 47 | 1 << 46 | 1 << 42 | (interval & 0xFF) << 32 | (number & 0xFFFF)


class Row:
    __slots__ = ("closed", "suspect", "bad", "interval")

    def __init__(self):
        self.closed = False
        self.suspect = False
        self.bad = False
        self.interval = None


class BankWriter:
    def __init__(self, track):
        self.track = track
        self.bank = [None] * 256
        self.in_reset = False
        self.stall_closes = 0
        self.moved_since = False
        self.stale_seen = False
        self.clear()

    def clear(self):
        self.rows = [Row() for _ in range(16)]
        self.first_confirmed = None
        self.first_ending = False
        self.newest_closed = None

    def close(self, interval, suspect):
        row = self.rows[interval & 15]
        row.closed = True
        row.suspect = suspect
        row.bad = False
        row.interval = interval
        self.newest_closed = interval
        if self.first_confirmed is None:
            self.first_confirmed = interval
            self.first_ending = False
        else:
            # one spare close left before the first confirmed interval moves on
            span = ahead(interval, self.first_confirmed)
            self.first_ending = HELD_SPAN - 1 <= span <= HELD_SPAN
            if span > HELD_SPAN:
                self.first_confirmed = (interval - HELD_SPAN) & 0xFF

    def ready(self, interval):
        row = self.rows[interval & 15]
        return row.closed and not row.bad and row.interval == interval

    def skipped(self, interval):
        row = self.rows[interval & 15]
        return row.closed and row.bad and row.interval == interval

    def far(self, interval):
        return self.newest_closed is not None and ahead(self.newest_closed, interval) >= FAR_SPREAD

    def stalled(self, interval):
        # a waiting track near the end of its bank needs fewer closes
        waiting = ahead(interval, self.first_confirmed) < 0
        return (self.stall_closes >= STALL_CLOSES
                or (self.first_ending and waiting and self.stall_closes >= WAIT_CLOSES))


class Aligner:
    def __init__(self, tracks=TRACKS, clear_rows_on_reset=True):
        self.writers = [BankWriter(track) for track in range(tracks)]
        self.clear_rows_on_reset = clear_rows_on_reset
        self.active = set()
        self.read_interval = 0
        self.read_codeword = 0
        self.cursor = 0
        self.started = False
        self.buffer = deque()
        self.pending_events = deque()
        self.event_number = 0
        self.oldest_event_interval = 0
        self.kept = set()
        self.output = []
        self.released = []
        self.counts = {"drop": 0, "skew": 0, "overflow": 0, "lost": 0}
        self.log = []

    # bank writer
    def write(self, track, word, cycle):
        writer = self.writers[track]
        if track in self.active and ahead(word.interval, self.read_interval) >= OVERWRITE_SPREAD:
            self.counts["drop"] += 1
            return
        if word.codeword == 0:
            closing = (word.interval - 1) & 0xFF
            if word.status != STATUS_NONE and self.active:
                writer.stall_closes += 1
            if word.status in (STATUS_CLEAN, STATUS_SUSPECT):
                writer.close(closing, word.status == STATUS_SUSPECT)
            elif word.status == STATUS_BAD:
                first = writer.first_confirmed
                writer.close(closing, False)
                writer.rows[closing & 15].bad = True
                writer.first_confirmed = word.interval if first is None else first
            elif writer.first_confirmed is not None:
                # a fresh candidate after confirmation means the lane withdrew
                writer.first_confirmed = None
                writer.newest_closed = None
                self.remove(track, cycle, "withdrawn")
            row = writer.rows[word.interval & 15]
            row.closed = False
            row.suspect = False
            row.bad = False
        writer.bank[(word.interval & 15) << 4 | word.codeword] = word

    def remove(self, track, cycle, reason):
        if track in self.active:
            self.active.discard(track)
            self.log.append((cycle, "remove", track, reason))

    def reset_group(self, group, cycle, asserted):
        for track in range(4 * group, 4 * group + 4):
            writer = self.writers[track]
            writer.in_reset = asserted
            writer.stall_closes = 0
            if asserted:
                self.kept.discard(track)
                self.remove(track, cycle, "group reset")
                if self.clear_rows_on_reset:
                    writer.clear()
                else:
                    writer.first_confirmed = None
                    writer.newest_closed = None

    # aligner
    def confirmed(self, track):
        writer = self.writers[track]
        return writer.first_confirmed is not None and not writer.in_reset

    def closed_read(self, track, interval):
        writer = self.writers[track]
        return writer.ready(interval) or writer.skipped(interval)

    def in_window(self, track, lead):
        newest = self.writers[track].newest_closed
        return (newest is not None and ahead(self.read_interval, newest) <= JOIN_BEHIND
                and ahead(newest, self.read_interval) <= lead)

    def moved(self):
        for writer in self.writers:
            writer.stall_closes = 0
            writer.moved_since = True

    def trails(self, track):
        newest = self.writers[track].newest_closed
        return newest is not None and ahead(self.read_interval, newest) >= 2

    def ahead_of_read(self, track, spread):
        newest = self.writers[track].newest_closed
        return newest is not None and ahead(newest, self.read_interval) >= spread

    def drop(self, track, cycle, joined):
        self.active.discard(track)
        # a track dropped in the step it joins has not been active
        if track in joined:
            self.kept.discard(track)
        self.writers[track].clear()
        self.log.append((cycle, "skew", track, self.read_interval))

    def queue_event(self, interval):
        # a full queue drops its oldest event, whose number is never sent
        if not self.pending_events:
            self.oldest_event_interval = interval
        elif len(self.pending_events) == EVENT_QUEUE:
            self.pending_events.popleft()
            self.oldest_event_interval = (self.oldest_event_interval + 1) & 0xFF
        self.event_number += 1
        self.pending_events.append((interval, self.event_number))

    def issue_event(self):
        # the last waiting event names its own interval, the others count on from the oldest
        interval, number = self.pending_events.popleft()
        if self.pending_events:
            interval = self.oldest_event_interval
        self.oldest_event_interval = (self.oldest_event_interval + 1) & 0xFF
        self.buffer.append(event_word(interval, number))

    def next_codeword(self):
        self.cursor = 0
        self.started = False
        if self.read_codeword == 15:
            self.read_codeword = 0
            self.read_interval = (self.read_interval + 1) & 0xFF
            self.moved()
        else:
            self.read_codeword += 1

    def step(self, cycle):
        if not self.active:
            self.moved()
            candidates = [track for track in range(len(self.writers)) if self.confirmed(track)]
            if not candidates:
                return
            # the oldest first confirmed interval, the lowest track on a tie
            first = candidates[0]
            for track in candidates[1:]:
                if ahead(self.writers[track].first_confirmed, self.writers[first].first_confirmed) < 0:
                    first = track
            interval = self.writers[first].first_confirmed
            # a load that does not continue from the last release, other than a fresh start
            if self.kept and (interval != self.read_interval or self.read_codeword != 0 or self.started):
                self.queue_event(interval)
            self.read_interval = interval
            self.read_codeword = 0
            self.cursor = 0
            self.started = False
            self.active.add(first)
            self.kept.add(first)
            self.log.append((cycle, "load", first, self.read_interval))

        # A track left out that falls too far behind gives up its confirmation
        # at the next move, and at once when a move leaves it behind. Those
        # that have closed since the move count against the active tracks.
        behind = 0
        for track in range(len(self.writers)):
            writer = self.writers[track]
            stale = (track not in self.active and self.confirmed(track) and writer.newest_closed is not None
                     and JOIN_BEHIND < ahead(self.read_interval, writer.newest_closed))
            if stale and writer.stale_seen:
                writer.clear()
                self.log.append((cycle, "expire", track, self.read_interval))
                stale = False
            elif stale and writer.stall_closes and not writer.moved_since:
                behind += 1
            writer.stale_seen = stale and (writer.stale_seen or writer.moved_since)
            writer.moved_since = False

        # outvoted active tracks leave, and the load starts from the others
        if behind > len(self.active):
            for track in sorted(self.active):
                self.drop(track, cycle, set())
            self.counts["skew"] += 1
            return

        # the ahead tracks hold joiners and the far bits only while they are at least half
        ahead_count = sum(1 for track in self.active if self.ahead_of_read(track, JOIN_AHEAD))
        ahead_major = 2 * ahead_count >= len(self.active)
        held = ahead_count > 0 and ahead_major
        joined = set()
        # only a track that has not closed the read interval waits for the hold
        if self.read_codeword == 0 and not self.started:
            following_read = (self.read_interval + 1) & 0xFF
            edge_clear = all(self.closed_read(track, following_read) for track in self.active)
            trailing = any(self.trails(track) for track in self.active)
            for track in range(len(self.writers)):
                if (track not in self.active and self.confirmed(track) and self.in_window(track, JOIN_LEAD)
                        and 0 <= ahead(self.read_interval, self.writers[track].first_confirmed) < 128):
                    edge_clear = edge_clear and self.closed_read(track, following_read)
                    trailing = trailing or self.trails(track)
            for track in range(len(self.writers)):
                if track not in self.active and self.confirmed(track):
                    writer = self.writers[track]
                    # one past the window while every member and joiner has closed ri + 1
                    caught_up = self.in_window(track, JOIN_LEAD + 1 if edge_clear else JOIN_LEAD)
                    closed = self.closed_read(track, self.read_interval)
                    # an ahead joiner waits while a member or joiner lags ri by two or more
                    if trailing and self.ahead_of_read(track, JOIN_AHEAD):
                        continue
                    if (caught_up and (closed or not held)
                            and 0 <= ahead(self.read_interval, writer.first_confirmed) < 128):
                        if track not in self.kept:
                            joined.add(track)
                        self.active.add(track)
                        self.kept.add(track)
                        self.log.append((cycle, "join", track, self.read_interval))

        far_tracks = [track for track in sorted(self.active) if self.writers[track].far(self.read_interval)]
        if far_tracks and not ahead_major:
            for track in far_tracks:
                self.drop(track, cycle, joined)
            self.counts["skew"] += 1
            return

        following = [track for track in sorted(self.active) if track >= self.cursor]
        if not following:
            self.next_codeword()
            following = [track for track in sorted(self.active) if track >= self.cursor]
            if not following:
                return
        track = following[0]
        writer = self.writers[track]
        ready = writer.ready(self.read_interval)
        far = any(self.writers[other].far(self.read_interval) for other in self.active)
        stalled = any(self.confirmed(other) and self.writers[other].stalled(self.read_interval)
                      for other in range(len(self.writers)))
        credit = len(self.buffer) < BUFFER_ENTRIES

        if (far and not ready) or (stalled and not ready and not writer.skipped(self.read_interval)):
            self.drop(track, cycle, joined)
            self.counts["skew"] += 1
            return
        if far and ready and not credit:
            self.read_interval = (self.read_interval + 1) & 0xFF
            self.read_codeword = 0
            self.cursor = 0
            self.started = False
            self.moved()
            self.counts["overflow"] += 1
            self.queue_event(self.read_interval)
            self.log.append((cycle, "discard", self.read_interval))
            return
        if not credit:
            return
        if self.pending_events:
            self.issue_event()
            return
        if writer.skipped(self.read_interval):
            self.cursor = track + 1
            self.started = True
            if not any(other > track for other in self.active):
                self.next_codeword()
            return
        if not ready:
            return

        word = writer.bank[(self.read_interval & 15) << 4 | self.read_codeword]
        interval = self.read_interval
        codeword = self.read_codeword
        self.cursor = track + 1
        self.started = True
        if not any(other > track for other in self.active):
            self.next_codeword()
        if word is None or word.interval != interval or word.codeword != codeword:
            self.counts["lost"] += 1
            return
        suspect = writer.rows[interval & 15].suspect
        self.buffer.append(codeword_word(track, word, suspect))
        self.released.append((track, word.interval, word.codeword, word.data,
                              1 if suspect else int(word.slip), 0 if suspect else word.confidence,
                              int(word.parity_error), cycle, word))

    def run(self, arrivals, resets=(), ready=None, cycles=None):
        """arrivals: (cycle, track, FifoWord); resets: (start, end, group) in core cycles."""
        queues = [deque() for _ in self.writers]
        arrivals = sorted(arrivals, key=lambda item: item[0])
        if cycles is None:
            cycles = (arrivals[-1][0] if arrivals else 0) + 40 * 16 * 16
        position = 0
        for cycle in range(cycles):
            for start, end, group in resets:
                if cycle == start:
                    self.reset_group(group, cycle, True)
                    for track in range(4 * group, 4 * group + 4):
                        queues[track].clear()
                if cycle == end:
                    self.reset_group(group, cycle, False)
            while position < len(arrivals) and arrivals[position][0] <= cycle:
                _, track, word = arrivals[position]
                if not self.writers[track].in_reset:
                    queues[track].append(word)
                position += 1
            for track, queue in enumerate(queues):
                if queue:
                    self.write(track, queue.popleft(), cycle)
            self.step(cycle)
            if self.buffer and (ready is None or ready(cycle)):
                self.output.append(self.buffer.popleft())
        return self.output
