from track import MARK_BITS, SLOT_BITS, SLOTS, INTERVAL_BITS

METRIC_MAX = 1023
METRIC_TOP = 512

STATUS_NONE = 0b00
STATUS_BAD = 0b01
STATUS_CLEAN = 0b10
STATUS_SUSPECT = 0b11

MARK_SIGNS = tuple(-1 if bit else 1 for bit in MARK_BITS)

# The design checks a mark and writes a word eight bits after the exchange at
# which the model does, while its acquisition keeps step with the model's.
CUT_DELAY = 8

# The weakest magnitude of a strong window is a sixty-fourth of the threshold.
# A parity failure costs the weakest magnitude of its slot's span, at most
# two strong levels, and an interval closes clean with a fault cost of at
# most three strong levels, which takes one strong bit error.
STRONG_SHIFT = 6
FAULT_CAP = 2
FAULT_LIMIT = 3

# A candidate confirms at its first check only with a fault cost of zero.
# Up to the limit it is held unconfirmed, and each interval it is held
# closes suspect. A held candidate confirms at the first check whose
# interval costs at most half a strong level, rounded down, and leaves at
# one that fails.
FAULT_CLEAR = 0

# windows before a candidate's mark that count against its lead
LOOK_BACK = 3

# Bits from the other candidate's hit to a check, in the model's time, from
# which a candidate must lead on parity to pass its check: the other
# candidate has then been open for six codeword slots when the design's
# check is cut.
SETTLED = 200

# Bits from the window end of the latest offset at a candidate's next mark,
# and from the window end of a strong failure at its nominal offset, to the
# acquisition step that sees the design's slot leave or its doubt.
MISSED_DELAY = 2
DOUBT_DELAY = 2


def confidence_code(margin, penalty):
    if margin >= penalty:
        return 3
    if margin >= penalty - (penalty >> 2):
        return 2
    if margin >= penalty >> 1:
        return 1
    return 0


class FifoWord:
    __slots__ = ("data", "interval", "codeword", "slip", "confidence", "parity_error",
                 "status", "time", "slot", "start", "margin")

    def __init__(self, **fields):
        for name in self.__slots__:
            setattr(self, name, fields.get(name))

    def stored(self):
        return ((self.interval & 0xFF) << 40 | (self.codeword & 0xF) << 36 | int(self.slip) << 35
                | (self.confidence & 3) << 33 | int(self.parity_error) << 32 | (self.data & 0xFFFFFFFF))

    def pack(self):
        return (self.status & 3) << 48 | self.stored()

    def __repr__(self):
        return (f"FifoWord(t={self.time}, slot={self.slot}, interval={self.interval}, "
                f"codeword={self.codeword}, data={self.data:#010x}, slip={int(self.slip)}, "
                f"confidence={self.confidence}, parity_error={int(self.parity_error)}, "
                f"status={self.status:02b}, start={self.start})")


class Slot:
    def __init__(self, number, hit, interval, num_phases):
        self.number = number
        self.hit = hit
        self.base = hit - 23
        self.centre = 0
        self.metrics = [0] * num_phases
        self.exchange = 0
        self.records = {}
        self.first_interval = interval
        self.writing_interval = interval
        self.written = set()
        self.row_hit = False
        self.weakest_span = {}
        self.fault_cost = 0
        self.went_up = False
        self.went_down = False
        self.doubt = None
        self.evidence = 0
        self.prior = 0
        self.recent = []
        self.younger = True
        self.lead = True
        self.led = True
        self.leave = None
        self.confirmed = False
        self.deferred = False
        self.misses = 0
        self.last_mark = None
        self.last_offset = None
        self.status = STATUS_NONE
        self.score = 0

    def interval_of(self, slot_count):
        return (self.first_interval + slot_count // SLOTS) & 0xFF


class Lane:
    def __init__(self, threshold=320, slip_penalty=32, miss_limit=2, num_phases=7, depth=3,
                 recentre=True, bad_rule="overwrite"):
        assert num_phases % 2 == 1
        self.threshold = threshold
        self.penalty = slip_penalty
        self.miss_limit = max(miss_limit, 1)
        self.num_phases = num_phases
        self.half = (num_phases - 1) // 2
        self.depth = depth
        self.recentre = recentre
        self.bad_rule = bad_rule
        self.strong_level = threshold >> STRONG_SHIFT
        self.fault_cap = FAULT_CAP * self.strong_level
        self.fault_limit = FAULT_LIMIT * self.strong_level
        self.fault_clear = FAULT_CLEAR * self.strong_level
        self.fault_clear_deferred = self.strong_level >> 1
        self.soft = []
        self.hard = []
        self.magnitude = []
        self.score = []
        self.cost = []
        self.flush_point = 0
        self.slots = [None, None]
        self.held = [0, 0]
        self.failed = [None, None]
        self.rows = [None, None]
        self.resume = 0
        self.pending = []
        self.words = []
        self.events = []

    # input
    def run(self, values):
        for value in values:
            self.push(int(value))
        return self.words

    def flush(self):
        self.flush_point = len(self.soft)
        self.slots = [None, None]
        self.held = [0, 0]
        self.failed = [None, None]
        self.resume = 0
        self.pending = []
        self.events.append(("flush", self.flush_point))

    def hard_at(self, position):
        return self.hard[position] if position >= self.flush_point else 0

    def magnitude_at(self, position):
        return self.magnitude[position] if position >= self.flush_point else 0

    def push(self, value):
        assert -32 <= value <= 31
        t = len(self.soft)
        self.soft.append(value)
        self.hard.append(1 if value < 0 else 0)
        self.magnitude.append(min(abs(value), 31))

        # correlator
        score = 0
        cost = 0
        for i in range(24):
            position = t - 23 + i
            if position < self.flush_point or position < 0:
                continue
            score += MARK_SIGNS[i] * self.soft[position]
            if self.hard[position] != MARK_BITS[i]:
                cost += self.magnitude[position]
        self.score.append(score)
        self.cost.append(cost)

        # which candidate leads on parity, as the design's guard sees it
        # eight bits later at a word's cut
        for number in (0, 1):
            slot = self.slots[number]
            other = self.slots[1 - number]
            if slot is not None:
                slot.led = slot.lead
                slot.lead = (other is None or slot.evidence < other.evidence
                             or (slot.evidence == other.evidence and not slot.younger))

        for number in (0, 1):
            if self.slots[number] is not None:
                self.step(self.slots[number], t)

        # a candidate whose next mark failed, or whose word was refused, leaves
        for number in (0, 1):
            slot = self.slots[number]
            if slot is not None and slot.leave is not None and slot.leave[0] <= t:
                self.slots[number] = None
                self.events.append(("drop", t, number, slot.leave[1]))
                if slot.leave[1] == "missed mark":
                    self.discard(number, t)

        if not any(slot is not None and (slot.confirmed or slot.deferred) for slot in self.slots):
            self.acquire(t)

    # acquisition
    def acquire(self, t):
        near = self.threshold - (self.threshold >> 3)
        if t - self.flush_point >= 23 and t >= self.resume and self.score[t] >= near:
            self.pending.append(t)
            self.events.append(("hit" if self.score[t] >= self.threshold else "near hit", t, self.score[t]))
        while self.pending and self.pending[0] + 9 <= t:
            hit = self.pending.pop(0)
            field = [self.hard_at(position) for position in range(hit + 1, hit + 10)]
            if sum(field) & 1:
                continue
            if any(slot is not None and 0 < hit - slot.hit <= self.half for slot in self.slots):
                continue
            # A hit on a candidate's own grid one interval on is its next mark,
            # which that candidate's check judges. It may not take the other
            # candidate's slot while the other one leads on parity.
            if any(slot is not None and not slot.led and abs(hit - slot.hit - INTERVAL_BITS) <= self.half
                   for slot in self.slots):
                self.events.append(("own mark", t, hit))
                continue
            index = 0
            for bit in field[:8]:
                index = (index << 1) | bit
            score = self.score[hit]
            # a candidate that failed its check holds its slot and blocks
            # displacement until the design's check
            free = [number for number in (0, 1) if self.slots[number] is None and self.held[number] <= t]
            # a near hit on the bank row of a candidate's first interval may
            # only take that candidate's slot
            rivals = [number for number in (0, 1) if number not in free]
            same_row = [number for number in rivals if self.rows[number] == index & 0xF]
            if score < self.threshold and same_row:
                free = []
                rivals = same_row
            number = free[0] if free else None
            if number is None and max(self.held) <= t:
                number = self.displaced(index, score, rivals, t)
                if number is not None:
                    self.slots[number] = None
                    self.events.append(("drop", t, number, "displaced"))
                    self.discard(number, t)
            if number is None:
                self.events.append(("busy", t, hit))
                continue
            other = self.slots[1 - number]
            if other is not None:
                # the older slot's last four nominal windows cover the newer
                # one's look-back and resync field
                other.evidence = other.prior + self.strong_level * sum(other.recent)
                other.younger = False
            slot = Slot(number, hit, index, self.num_phases)
            slot.score = score
            slot.prior = self.prior(hit)
            slot.evidence = slot.prior
            self.slots[number] = slot
            self.rows[number] = index & 0xF
            self.events.append(("open", t, number, hit, index))
            for position in range(max(hit - self.half, 0), t + 1):
                self.step(slot, position)

    def prior(self, hit):
        # Codewords of a true grid precede its mark and pass parity, while a
        # copy of the field in the data follows data off its grid. Each window
        # before the mark that fails parity costs a strong level, once the
        # lane has seen all of them since the last flush.
        if hit - SLOT_BITS * LOOK_BACK - 23 < self.flush_point:
            return 0
        cost = 0
        for window in range(LOOK_BACK):
            end = hit - 24 - SLOT_BITS * window
            ones = sum(self.hard[position] for position in range(end - SLOT_BITS + 1, end + 1))
            if ones & 1 == 0:
                cost += self.strong_level
        return cost

    def displaced(self, index, score, rivals, t):
        # Lower score first, then a candidate in doubt, then the newer one. A
        # hit as high as the candidate takes its slot, but a candidate whose
        # next mark would read this index is kept, and the other one must
        # then score lower than the hit.
        slots = [self.slots[number] for number in rivals]
        held = any(slot is not None and index == (slot.first_interval + 1) & 0xFF for slot in self.slots)
        order = sorted(slots, key=lambda slot: (slot.score, not self.in_doubt(slot, t), -slot.hit))
        for slot in order:
            if index == (slot.first_interval + 1) & 0xFF:
                continue
            beaten = score > slot.score if held else score >= slot.score
            return slot.number if beaten else None
        return None

    def in_doubt(self, slot, t):
        return slot.doubt is not None and slot.doubt <= t

    def discard(self, number, t):
        # words the design has not written yet; slot 1 waits a bit behind slot 0
        first = t - CUT_DELAY
        shared = {word.time for word in self.words if word.slot == 0 and word.time == first - 1}
        self.words = [word for word in self.words
                      if not (word.slot == number and (word.time >= first or (number == 1 and word.time in shared)))]

    # branch metrics
    def weakest(self, end, length):
        return min(self.magnitude_at(position) for position in range(end - length + 1, end + 1))

    def parity_cost(self, end, length):
        ones = 0
        weakest = 31
        for position in range(end - length + 1, end + 1):
            ones += self.hard_at(position)
            weakest = min(weakest, self.magnitude_at(position))
        failed = (ones & 1) == 1 if length == 9 else (ones & 1) == 0
        return weakest if failed else 0

    def branch(self, slot, state, t):
        offset = slot.centre + state - self.half
        grid = t - slot.base - offset
        if grid < 0:
            return 0

        # The model recentres at the exchange, the RTL some bits later. A state
        # shifted in above the range by a move of two or more would otherwise
        # take the cost of the slot just exchanged, one bit after the exchange.
        if grid // SLOT_BITS < slot.exchange:
            return 0

        within = grid % INTERVAL_BITS
        bit = within % SLOT_BITS
        if within == 23:
            return self.cost[t]
        if bit == SLOT_BITS - 1:
            return self.parity_cost(t, 9 if within == SLOT_BITS - 1 else SLOT_BITS)
        return 0

    # trellis
    def exchange_time(self, slot):
        return slot.base + slot.centre + SLOT_BITS * slot.exchange + SLOT_BITS + self.half

    def watch(self, slot, t):
        # weakest bit of each codeword slot's span, a strong failure at the
        # nominal offset, and the next mark of a candidate at every offset
        strong_level = self.strong_level
        for state in range(self.num_phases):
            offset = slot.centre + state - self.half
            grid = t - slot.base - offset
            if grid < 0 or grid // SLOT_BITS < slot.exchange:
                continue
            within = grid % INTERVAL_BITS
            if within % SLOT_BITS == SLOT_BITS - 1 and within != SLOT_BITS - 1:
                count = grid // SLOT_BITS
                weakest = self.weakest(t, SLOT_BITS)
                strong = weakest >= strong_level
                slot.weakest_span[count] = min(slot.weakest_span.get(count, self.fault_cap), weakest)
                if state == self.half and strong and self.parity_cost(t, SLOT_BITS) and slot.doubt is None:
                    slot.doubt = t + DOUBT_DELAY
                    self.events.append(("doubt", t, slot.number))
                if state == self.half and slot.evidence < 128:
                    slot.evidence += min(self.parity_cost(t, SLOT_BITS), self.fault_cap)
                if state == self.half:
                    slot.recent = slot.recent[-3:] + [self.parity_cost(t, SLOT_BITS) != 0]
            elif within == SLOT_BITS - 1 and state == self.half:
                slot.recent = slot.recent[-3:] + [False]
            if (state == self.num_phases - 1 and within == 23 and grid >= INTERVAL_BITS and not slot.confirmed
                    and slot.leave is None):
                near = self.threshold - (self.threshold >> 3)
                if all(self.score[t - self.num_phases + 1 + p] < near for p in range(self.num_phases)):
                    slot.leave = (t + MISSED_DELAY, "missed mark")

    def step(self, slot, t):
        self.watch(slot, t)
        metrics = slot.metrics
        normalize = min(metrics) >= METRIC_TOP
        if t == self.exchange_time(slot):
            assert all(self.branch(slot, state, t) == 0 for state in range(self.num_phases))
            self.exchange(slot, t, normalize)
            return
        for state in range(self.num_phases):
            metric = self.branch(slot, state, t)
            if metric:
                metrics[state] = min(METRIC_MAX, metrics[state] + metric)
        if normalize:
            slot.metrics = [metric - METRIC_TOP for metric in metrics]

    def exchange(self, slot, t, normalize):
        before = slot.metrics
        count = self.num_phases
        ranked = sorted(range(count), key=lambda state: (before[state], state))
        best = ranked[0]
        margin = before[ranked[1]] - before[best]
        after = []
        sources = []
        for state in range(count):
            metric = before[state]
            source = state
            if state > 0 and min(METRIC_MAX, before[state - 1] + self.penalty) < metric:
                metric = min(METRIC_MAX, before[state - 1] + self.penalty)
                source = state - 1
            if state < count - 1 and min(METRIC_MAX, before[state + 1] + self.penalty) < metric:
                metric = min(METRIC_MAX, before[state + 1] + self.penalty)
                source = state + 1
            after.append(metric - METRIC_TOP if normalize else metric)
            sources.append(slot.centre + source - self.half)
        slot.metrics = after
        current = slot.exchange
        slot.records[current] = (slot.centre, sources, slot.centre + best - self.half, margin)
        slot.exchange += 1
        slot.records.pop(current - self.depth - 1, None)
        if current < self.depth:
            return

        # traceback
        # A record from before a recentring can point below or above the
        # current range, and the step then stops at the range's edge.
        offset = slot.records[current][2]
        lowest = slot.centre - self.half
        highest = slot.centre + self.half
        for earlier in range(current - 1, current - self.depth - 1, -1):
            centre, sources, _, _ = slot.records[earlier]
            index = offset - centre + self.half
            if 0 <= index < count:
                offset = min(max(sources[index], lowest), highest)
        cut = current - self.depth
        start = slot.base + offset + SLOT_BITS * cut
        margin = slot.records[cut][3]
        if cut % SLOTS == 0:
            self.resync(slot, cut, offset, start, t)
        else:
            self.codeword(slot, cut, offset, start, margin, t)

    # framer
    def codeword(self, slot, cut, offset, start, margin, t):
        bits = [self.hard_at(position) for position in range(start, start + SLOT_BITS)]
        data = 0
        for bit in bits[0:16] + bits[17:33]:
            data = (data << 1) | bit
        interval = slot.interval_of(cut)
        codeword = cut % SLOTS - 1
        word = FifoWord(data=data, interval=interval, codeword=codeword,
                        slip=slot.last_offset is not None and offset != slot.last_offset,
                        confidence=confidence_code(margin, self.penalty), margin=margin,
                        parity_error=(sum(bits) & 1) == 0,
                        status=slot.status if codeword == 0 else STATUS_NONE,
                        time=t, slot=slot.number, start=start)
        if word.parity_error and slot.fault_cost <= self.fault_limit:
            slot.fault_cost += slot.weakest_span.get(cut, 0)
        self.moves(slot, offset, slot.last_mark if codeword == 0 else slot.last_offset)
        slot.last_offset = offset

        # A candidate that leads on parity refuses the other one's word on a
        # bank address that it has already written in its interval, and the
        # other one leaves. The design decides at its cut, eight bits later.
        guard = self.guard(1 - slot.number, t)
        if (guard is not None and not slot.confirmed and (interval & 15) == (guard.writing_interval & 15)
                and codeword <= max(guard.written)):
            self.events.append(("refused", t, slot.number, interval, codeword))
            if slot.leave is None:
                slot.leave = (t + CUT_DELAY + 1, "refused")
            return
        self.words.append(word)
        slot.written.add(codeword)
        other = self.slots[1 - slot.number]
        if other is not None and (interval & 15) == (other.writing_interval & 15):
            if self.bad_rule == "row" or codeword in other.written:
                other.row_hit = True

    def moves(self, slot, offset, previous):
        # directions of the traced offset's moves between the interval's marks
        if previous is not None:
            slot.went_up |= offset > previous
            slot.went_down |= offset < previous

    def guard(self, number, t):
        # the other slot's candidate as the design sees it at this word's cut
        slot = self.slots[number]
        if slot is None and self.failed[number] is not None and self.held[number] >= t + CUT_DELAY:
            slot = self.failed[number]
        if slot is None or slot.confirmed or not slot.written:
            return None
        if slot.leave is not None and slot.leave[0] < t + CUT_DELAY:
            return None
        if not slot.lead:
            return None
        return slot

    def resync(self, slot, cut, offset, start, t):
        field = [self.hard_at(position) for position in range(start + 24, start + 33)]
        index = 0
        for bit in field[:8]:
            index = (index << 1) | bit
        self.moves(slot, offset, slot.last_offset)
        cost = slot.fault_cost
        faults_ok = cost <= self.fault_limit and not (slot.went_up and slot.went_down)
        slot.fault_cost = 0
        slot.went_up = slot.went_down = False
        if cut == 0:
            slot.last_mark = offset
            slot.status = STATUS_NONE
            return
        expected = slot.interval_of(cut)
        score = self.score[start + 23]
        strong = score >= self.threshold
        near = not slot.confirmed and score >= self.threshold - (self.threshold >> 3)
        # A confirmed slot's faults at an unmoved mark count as a missed
        # mark, since a slip would have moved it.
        passed = ((strong or near) and sum(field) & 1 == 0 and index == expected
                  and (faults_ok or (slot.confirmed and offset != slot.last_mark)))
        # A candidate that trails on parity a candidate of another grid,
        # open for six codeword slots, fails its check: over the same stretch
        # of the track the other grid failed fewer of its windows. A
        # candidate opened on this one's next mark lies on its own grid.
        other = self.slots[1 - slot.number]
        if (not slot.confirmed and other is not None and not slot.lead and t - other.hit >= SETTLED
                and abs(other.hit - slot.hit - INTERVAL_BITS) > self.half):
            passed = False
        moved = offset != slot.last_mark or not strong or not faults_ok
        # a candidate with any fault cost at its first check defers its
        # confirmation, and a deferred one whose interval costs over half a
        # strong level stays deferred
        clear = self.fault_clear_deferred if slot.deferred else self.fault_clear
        defer = passed and not slot.confirmed and cost > clear
        if defer:
            status = STATUS_BAD if slot.row_hit else STATUS_SUSPECT
            slot.deferred = True
            self.events.append(("defer", t, slot.number, (expected - 1) & 0xFF))
            self.close_other(slot, t)
        elif passed:
            status = STATUS_BAD if slot.row_hit else STATUS_SUSPECT if moved else STATUS_CLEAN
            slot.misses = 0
            if not slot.confirmed:
                slot.confirmed = True
                slot.deferred = False
                self.events.append(("confirm", t, slot.number, (expected - 1) & 0xFF))
                self.close_other(slot, t)
        elif not slot.confirmed:
            self.events.append(("drop", t, slot.number, "check"))
            self.slots[slot.number] = None
            self.held[slot.number] = t + CUT_DELAY + 1
            self.failed[slot.number] = slot
            if slot.deferred:
                self.resume = t + CUT_DELAY + 1
            return
        else:
            status = STATUS_SUSPECT
            slot.misses += 1
            self.events.append(("miss", t, slot.number, expected))
            if slot.misses >= self.miss_limit:
                self.events.append(("drop", t, slot.number, "missed marks"))
                self.slots[slot.number] = None
                self.resume = t + CUT_DELAY + 1
                return
        slot.status = status
        slot.last_mark = offset
        slot.row_hit = False
        slot.written = set()
        slot.writing_interval = expected
        if passed and self.recentre and offset != slot.centre:
            self.shift(slot, offset, t)

    def close_other(self, slot, t):
        other = self.slots[1 - slot.number]
        self.pending = []
        if other is None:
            return
        self.slots[other.number] = None
        self.events.append(("drop", t, other.number, "other confirmed"))
        self.words = [word for word in self.words if not (word.time == t and word.slot == other.number)]

    # recentring
    def shift(self, slot, offset, t):
        move = offset - slot.centre
        count = self.num_phases
        kept = [slot.metrics[state + move] for state in range(count) if 0 <= state + move < count]
        fill = max(kept) if kept else 0
        slot.metrics = [slot.metrics[state + move] if 0 <= state + move < count else fill
                        for state in range(count)]
        slot.centre = offset
        self.events.append(("recentre", t, slot.number, move))
