import numpy as np

MARK = 0x15836F
MARK_BITS = tuple((MARK >> (23 - i)) & 1 for i in range(24))
SLOT_BITS = 33
SLOTS = 17
INTERVAL_BITS = SLOTS * SLOT_BITS


def msb_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def resync_field(index, mark=MARK_BITS):
    index_bits = msb_bits(index & 0xFF, 8)
    return list(mark) + index_bits + [sum(index_bits) & 1]


def codeword_bits(data):
    high = msb_bits(data >> 16, 16)
    low = msb_bits(data & 0xFFFF, 16)
    parity = 1 ^ ((sum(high) + sum(low)) & 1)
    return high + [parity] + low


def decode_codeword(bits):
    data = 0
    for bit in list(bits[0:16]) + list(bits[17:33]):
        data = (data << 1) | int(bit)
    parity_error = (sum(int(bit) for bit in bits) & 1) == 0
    return data, parity_error


def near_mark(errors, rng):
    pattern = list(MARK_BITS)
    for position in rng.choice(24, size=errors, replace=False):
        pattern[position] ^= 1
    return pattern


class TrackWord:
    __slots__ = ("count", "interval", "codeword", "data", "start", "intact")

    def __init__(self, count, interval, codeword, data, start, intact):
        self.count = count
        self.interval = interval
        self.codeword = codeword
        self.data = data
        self.start = start
        self.intact = intact

    def __repr__(self):
        return (f"TrackWord(interval={self.interval}, codeword={self.codeword}, "
                f"data={self.data:#010x}, start={self.start}, intact={self.intact})")


class Track:
    """Hard bits of one track, built on the interval grid and then edited.

    Every bit keeps its grid tag (interval count, slot, bit) through slips,
    so the true start of each codeword is known after bits are deleted or
    inserted.
    """

    def __init__(self, intervals, first_index=0, data="random", seed=0):
        self.rng = np.random.default_rng(seed)
        self.intervals = intervals
        self.first_index = first_index
        self.data = {}
        self.cells = []
        for count in range(intervals):
            index = (first_index + count) & 0xFF
            for bit, value in enumerate(resync_field(index)):
                self.cells.append([value, (count, 0, bit)])
            for codeword in range(16):
                value = self.word_data(data, count, codeword)
                self.data[(count, codeword)] = value
                for bit, bit_value in enumerate(codeword_bits(value)):
                    self.cells.append([bit_value, (count, codeword + 1, bit)])
        self.planted = {}

    def word_data(self, data, count, codeword):
        if data == "random":
            return int(self.rng.integers(0, 1 << 32))
        if data == "zero":
            return 0
        return data(count, codeword) & 0xFFFFFFFF

    def locate(self, count, slot, bit):
        tag = (count, slot, bit)
        guess = min(count * INTERVAL_BITS + slot * SLOT_BITS + bit, len(self.cells) - 1)
        for distance in range(0, 64):
            for position in (guess - distance, guess + distance):
                if 0 <= position < len(self.cells) and self.cells[position][1] == tag:
                    return position
        for position, cell in enumerate(self.cells):
            if cell[1] == tag:
                return position
        raise KeyError(tag)

    # slips
    def delete(self, count, slot, bit):
        del self.cells[self.locate(count, slot, bit)]

    def insert(self, count, slot, bit, value=None):
        if value is None:
            value = int(self.rng.integers(0, 2))
        self.cells.insert(self.locate(count, slot, bit), [value, None])

    # a resync pattern written over codeword data, starting at a grid bit
    def plant(self, count, slot, bit, index, pattern=MARK_BITS):
        assert slot >= 1 and bit != 0, "pattern must not cover a whole codeword or a resync field"
        field = resync_field(index, pattern)
        touched = set()
        for offset, value in enumerate(field):
            position = slot * SLOT_BITS + bit + offset
            target_slot, target_bit = divmod(position, SLOT_BITS)
            assert 1 <= target_slot < SLOTS, "pattern must stay inside one interval's codewords"
            self.cells[self.locate(count, target_slot, target_bit)][0] = value
            touched.add((target_slot, target_bit))
        for target_slot in sorted({s for s, _ in touched}):
            bits = [self.cells[self.locate(count, target_slot, b)][0] for b in range(SLOT_BITS)]
            if sum(bits) & 1 == 0:
                free = [b for b in range(SLOT_BITS) if (target_slot, b) not in touched and b != 16]
                fix = free[0] if free[0] > 0 else free[-1]
                self.cells[self.locate(count, target_slot, fix)][0] ^= 1
                bits[fix] ^= 1
            self.data[(count, target_slot - 1)] = decode_codeword(bits)[0]
        self.planted[(count, slot, bit)] = index & 0xFF

    def bits(self):
        return np.array([cell[0] for cell in self.cells], dtype=np.int8)

    def mark_starts(self):
        starts = []
        for position, cell in enumerate(self.cells):
            tag = cell[1]
            if tag is not None and tag[1] == 0 and tag[2] == 0:
                starts.append((tag[0], position))
        return starts

    def truth(self):
        where = {}
        for position, cell in enumerate(self.cells):
            if cell[1] is not None:
                where[cell[1]] = position
        words = []
        for count in range(self.intervals):
            for codeword in range(16):
                slot = codeword + 1
                positions = [where.get((count, slot, bit)) for bit in range(SLOT_BITS)]
                start = positions[0]
                intact = None not in positions and positions == list(range(start, start + SLOT_BITS))
                words.append(TrackWord(count, (self.first_index + count) & 0xFF, codeword,
                                       self.data[(count, codeword)], start, intact))
        return words


def soft_values(bits, amplitude=16.0, sigma=0.0, seed=0, dropouts=(), keep_sign=False, errors=()):
    """6-bit soft values: negative means 1, amplitude and Gaussian noise in LSBs.

    dropouts holds (start, length, amplitude) over stream positions. With
    keep_sign, noise changes magnitudes only, and errors lists the positions
    that get a weak value of the wrong sign.
    """
    rng = np.random.default_rng(seed)
    bits = np.asarray(bits)
    level = np.full(len(bits), float(amplitude))
    for start, length, low in dropouts:
        level[max(start, 0):max(start + length, 0)] = low
    values = level * (1 - 2 * bits.astype(float)) + sigma * rng.standard_normal(len(bits))
    values = np.clip(np.rint(values), -32, 31).astype(int)
    if keep_sign:
        ones = bits == 1
        values[ones] = np.minimum(values[ones], -1)
        values[~ones] = np.maximum(values[~ones], 0)
        for position in errors:
            values[position] = 2 if bits[position] else -2
    return values
