# Lane reference model

from dataclasses import dataclass, field

MASK40 = (1 << 40) - 1
MASK128 = (1 << 128) - 1
BLOCK_BITS = 132
WORD_BITS = 20
FIFO_DEPTH = 512
FIFO_RESUME_FREE = 64

CODE_LOCK = 0x01
CODE_LOSS = 0x02
CODE_CLASS = 0x03
CODE_ERRORS = 0x04
CODE_HIT = 0x05
CODE_BLOCK = 0x06
CODE_LOST = 0x0F


def popcount(value):
    return bin(value).count("1")


def parity(value):
    return popcount(value) & 1


# Partition register map: word, name, reset, writable bits, kind
# Kinds: rw, ro (fixed), counter (cleared by any write), status (changes with traffic)
LANE_REGISTERS = [
    (0x000, "LANE_ID", 0x4C4E0000, 0x00000000, "lane_id"),
    (0x001, "CTRL", 0x00000003, 0x00000007, "rw"),
    (0x002, "STATUS", 0x00000000, 0x00000000, "status"),
    (0x003, "LOCK_CFG", 0x04401040, 0x0FFFFFFF, "rw"),
    (0x004, "SYNC_HDR", 0x000000C3, 0x000000FF, "rw"),
    (0x005, "SCR_POLY", 0x00210125, 0x007FFFFF, "rw"),
    (0x006, "SCR_SEED", 0x007FFFFF, 0x007FFFFF, "rw"),
    (0x007, "SCR_CTRL", 0x000001FF, 0x000001FF, "rw"),
    (0x008, "CLASS_CFG", 0x00000008, 0x00000FFF, "rw"),
    (0x009, "LOCK_EVENTS", 0x00000000, 0x00000000, "counter"),
    (0x00A, "DROPS", 0x00000000, 0x00000000, "counter"),
    (0x00B, "RING_PTR", 0x00000000, 0x00000000, "status"),
]
for _k in range(1, 5):
    for _w in range(4):
        LANE_REGISTERS.append((0x010 + 4 * (_k - 1) + _w, "CLASS_PATTERN_%d_%d" % (_k, _w), 0, 0xFFFFFFFF, "rw"))
for _k in range(0, 5):
    LANE_REGISTERS.append((0x020 + _k, "CLASS_BLOCKS_%d" % _k, 0, 0, "counter"))
for _k in range(1, 5):
    LANE_REGISTERS.append((0x028 + _k, "CLASS_ERRORS_%d" % _k, 0, 0, "counter"))


def comparator_registers(count):
    regs = []
    for c in range(count):
        for w in range(4):
            regs.append((0x040 + 16 * c + w, "CMP_VALUE_%d_%d" % (c, w), 0, 0xFFFFFFFF, "rw"))
            regs.append((0x044 + 16 * c + w, "CMP_MASK_%d_%d" % (c, w), 0, 0xFFFFFFFF, "rw"))
        regs.append((0x048 + 16 * c, "CMP_CTRL_%d" % c, 0, 0x3, "rw"))
        regs.append((0x049 + 16 * c, "CMP_HITS_%d" % c, 0, 0, "counter"))
    return regs


@dataclass
class Comparator:
    value: int = 0
    mask: int = 0
    enable: bool = False
    raw: bool = False

    def matches(self, payload):
        return ((payload ^ self.value) & self.mask) == 0


@dataclass
class LaneConfig:
    lane: int = 0
    capture: bool = True
    error_records: bool = True
    block_records: bool = False
    lock_count: int = 64
    loss_count: int = 16
    window: int = 64
    slip_wait: int = 4
    data_header: int = 0x3
    control_header: int = 0xC
    scr_poly: int = 0x210125
    scr_seed: int = 0x7FFFFF
    reset_code: int = 0xFF
    scr_enable: bool = True
    threshold: int = 8
    raw_classes: int = 0
    patterns: list = field(default_factory=lambda: [0, 0, 0, 0])
    comparators: list = field(default_factory=list)

    def ctrl_word(self):
        return int(self.capture) | (int(self.error_records) << 1) | (int(self.block_records) << 2)

    def lock_cfg_word(self):
        return self.lock_count | (self.loss_count << 8) | (self.window << 16) | (self.slip_wait << 24)

    def register_writes(self):
        """Word address and value of every register that differs from reset, comparators aside."""
        writes = [
            (0x003, self.lock_cfg_word()),
            (0x004, self.data_header | (self.control_header << 4)),
            (0x005, self.scr_poly),
            (0x006, self.scr_seed),
            (0x007, self.reset_code | (int(self.scr_enable) << 8)),
            (0x008, self.threshold | (self.raw_classes << 8)),
        ]
        for k in range(4):
            for w in range(4):
                writes.append((0x010 + 4 * k + w, (self.patterns[k] >> (32 * w)) & 0xFFFFFFFF))
        return writes

    def comparator_writes(self):
        writes = []
        for c, comp in enumerate(self.comparators):
            for w in range(4):
                writes.append((0x040 + 16 * c + w, (comp.value >> (32 * w)) & 0xFFFFFFFF))
                writes.append((0x044 + 16 * c + w, (comp.mask >> (32 * w)) & 0xFFFFFFFF))
            writes.append((0x048 + 16 * c, int(comp.enable) | (int(comp.raw) << 1)))
        return writes


# Descrambler

def lfsr_key(state, poly, steps=128):
    """Key bits (bit i is step i's output) and the state after the steps."""
    key = 0
    for i in range(steps):
        key |= (state & 1) << i
        new_bit = parity(state & poly)
        state = (state >> 1) | (new_bit << 22)
    return key, state


class Descrambler:
    """The taps in use are taken at each seed load, so a change of
    cfg.scr_poly applies from the next seed load."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.load_seed()

    def load_seed(self):
        self.state = self.cfg.scr_seed
        self.poly = self.cfg.scr_poly

    def block(self, header, payload):
        """Payload after descrambling; control blocks pass and may reload the seed.

        A block with a bad header passes raw and leaves the key where it is.
        """
        if header == self.cfg.data_header:
            key, self.state = lfsr_key(self.state, self.poly)
            if self.cfg.scr_enable:
                return payload ^ key
            return payload
        if header == self.cfg.control_header and (payload & 0xFF) == self.cfg.reset_code:
            self.load_seed()
        return payload


# Line format and gearbox

def block_line_bits(header, payload):
    """132-bit block with bit i the i-th bit on the line."""
    return (header & 0xF) | ((payload & MASK128) << 4)


def split_line_bits(bits):
    return bits & 0xF, (bits >> 4) & MASK128


class Gearbox:
    """Assembles 132-bit blocks from 20-bit words, bit 0 first, skipping invalid words."""

    def __init__(self):
        self.bits = 0
        self.count = 0

    def push(self, word, valid):
        if not valid:
            return []
        self.bits |= (word & 0xFFFFF) << self.count
        self.count += WORD_BITS
        blocks = []
        while self.count >= BLOCK_BITS:
            blocks.append(self.bits & ((1 << BLOCK_BITS) - 1))
            self.bits >>= BLOCK_BITS
            self.count -= BLOCK_BITS
        return blocks


class PhyStream:
    """Transmit side of one lane: a bit stream cut into words, with the one-bit slip."""

    def __init__(self, bits, length):
        self.bits = bits
        self.length = length
        self.position = 0

    def slip(self):
        self.position += 1

    def word(self):
        if self.position + WORD_BITS > self.length:
            return None
        word = (self.bits >> self.position) & 0xFFFFF
        self.position += WORD_BITS
        return word


# Block lock

class BlockLock:
    """Header hunt, lock and loss counting at the level that the interface states.

    Loss is judged over consecutive windows of cfg.window blocks, the first
    starting with the block after the one that gave lock. A lock count of 0
    acts as 1, a loss count of 0 loses lock at the first bad header and a
    window of 0 means 256.
    """

    def __init__(self, cfg):
        self.cfg = cfg
        self.locked = False
        self.good = 0
        self.wait = 0
        self.slips = 0
        self.window_blocks = 0
        self.window_bad = 0

    def good_header(self, header):
        return header in (self.cfg.data_header, self.cfg.control_header)

    def block(self, header):
        """Test one block header; returns (event, slip) with event None, 'lock' or 'loss'."""
        good = self.good_header(header)
        if not self.locked:
            if self.wait > 0:
                self.wait -= 1
                return None, False
            if good:
                self.good += 1
                if self.good >= max(self.cfg.lock_count, 1):
                    self.locked = True
                    self.window_blocks = 0
                    self.window_bad = 0
                    return "lock", False
                return None, False
            self.good = 0
            self.slips += 1
            self.wait = self.cfg.slip_wait
            return None, True
        self.window_blocks += 1
        if not good:
            self.window_bad += 1
        if not good and self.window_bad >= max(self.cfg.loss_count, 1):
            self.locked = False
            self.good = 0
            self.slips = 0
            self.wait = 0
            return "loss", False
        if self.window_blocks >= (self.cfg.window or 256):
            self.window_blocks = 0
            self.window_bad = 0
        return None, False


def hunt_slips(offset):
    """Slips needed when the partition's boundary lies offset bits before a true block start."""
    return offset % BLOCK_BITS


def run_hunt(stream_bits, length, cfg, max_blocks=100000):
    """Gearbox and lock driven by a bit stream with an immediate slip response.

    Returns the number of slips and the index of the block that gave lock, or None.
    """
    phy = PhyStream(stream_bits, length)
    gearbox = Gearbox()
    lock = BlockLock(cfg)
    blocks = 0
    while blocks < max_blocks:
        word = phy.word()
        if word is None:
            return None
        for bits in gearbox.push(word, True):
            header, _ = split_line_bits(bits)
            event, slip = lock.block(header)
            blocks += 1
            if slip:
                phy.slip()
            if event == "lock":
                return lock.slips, blocks - 1
    return None


# Classifier

def classify(desc_payload, line_payload, cfg):
    """Lowest class whose pattern lies within the threshold; class 0 carries no error count."""
    for k in range(1, 5):
        raw = (cfg.raw_classes >> (k - 1)) & 1
        payload = line_payload if raw else desc_payload
        errors = popcount((payload ^ cfg.patterns[k - 1]) & MASK128)
        if errors <= cfg.threshold:
            return k, errors
    return 0, 0


class ClassTracker:
    def __init__(self):
        self.history = []
        self.current = 0

    def update(self, cls):
        """Returns (old, new) when the current class changes, else None."""
        self.history = (self.history + [cls])[-4:]
        if len(self.history) == 4 and all(c == cls for c in self.history) and cls != self.current:
            old = self.current
            self.current = cls
            return old, cls
        return None


def comparator_matches(desc_payload, line_payload, comparators):
    """Match bits of every comparator on both views: (descrambled, raw)."""
    desc_bits = 0
    raw_bits = 0
    for c, comp in enumerate(comparators):
        if comp.matches(desc_payload):
            desc_bits |= 1 << c
        if comp.matches(line_payload):
            raw_bits |= 1 << c
    return desc_bits, raw_bits


def comparator_hits(desc_matches, raw_matches, comparators, count):
    hits = 0
    for c in range(min(count, len(comparators))):
        comp = comparators[c]
        if not comp.enable:
            continue
        bit = (raw_matches if comp.raw else desc_matches) >> c & 1
        hits |= bit << c
    return hits


# Records

def pack_record(stamp, source, code, data):
    return ((stamp & MASK40) << 24) | ((source & 0xF) << 20) | ((code & 0xFF) << 12) | (data & 0xFFF)


def unpack_record(word):
    return (word >> 24) & MASK40, (word >> 20) & 0xF, (word >> 12) & 0xFF, word & 0xFFF


def block_events(cfg, header, cls, errors, class_change, hits, lock_event=None, lock_slips=0):
    """Records of one block, in the interface's order, as (code, data).

    The block that gives lock is not received in lock and writes only its lock
    record. The block that loses lock is received in lock, so its loss record
    is followed by its own records.
    """
    events = []
    if lock_event == "lock":
        events.append((CODE_LOCK, min(lock_slips, 0xFFF)))
        return events if cfg.capture else []
    if lock_event == "loss":
        events.append((CODE_LOSS, 0))
    if class_change is not None:
        old, new = class_change
        events.append((CODE_CLASS, (old << 4) | new))
    if cfg.error_records and 1 <= cls <= 4 and errors > 0:
        events.append((CODE_ERRORS, (cls << 8) | (errors & 0xFF)))
    if hits:
        events.append((CODE_HIT, hits & 0xFFF))
    if cfg.block_records:
        events.append((CODE_BLOCK, (header << 8) | (cls << 4) | min(errors, 15)))
    if not cfg.capture:
        return []
    return events


class LaneCounters:
    def __init__(self):
        self.class_blocks = [0] * 5
        self.class_errors = [0] * 5
        self.cmp_hits = [0] * 8

    def block(self, cls, errors, hits):
        self.class_blocks[cls] = min(self.class_blocks[cls] + 1, 0xFFFFFFFF)
        if cls:
            self.class_errors[cls] = min(self.class_errors[cls] + errors, 0xFFFFFFFF)
        for c in range(8):
            if hits >> c & 1:
                self.cmp_hits[c] = min(self.cmp_hits[c] + 1, 0xFFFFFFFF)


# Trace FIFO with the overflow hysteresis

class TraceFifo:
    """Cycle model of the 512-record FIFO and its overflow rule.

    Call cycle(push, pop_ready) once per cycle. push is a record word or None.
    Returns the record that leaves in this cycle, or None.
    """

    def __init__(self, depth=FIFO_DEPTH, resume_free=FIFO_RESUME_FREE):
        self.depth = depth
        self.resume_free = resume_free
        self.entries = []
        self.dropping = False
        self.dropped = 0
        self.first_stamp = 0
        self.drop_counter = 0
        self.lane = 0

    def cycle(self, push, pop_ready):
        out = None
        if pop_ready and self.entries:
            out = self.entries.pop(0)
        if self.dropping and self.depth - len(self.entries) >= self.resume_free:
            if push is not None:
                self.count_drop(push)
            loss = pack_record(self.first_stamp, self.lane, CODE_LOST, min(self.dropped, 0xFFF))
            self.entries.append(loss)
            self.dropping = False
            self.dropped = 0
            return out
        if push is None:
            return out
        if self.dropping or len(self.entries) >= self.depth:
            self.count_drop(push)
            return out
        self.entries.append(push)
        return out

    def count_drop(self, record):
        if not self.dropping:
            self.dropping = True
            self.first_stamp = unpack_record(record)[0]
        self.dropped += 1
        self.drop_counter = min(self.drop_counter + 1, 0xFFFFFFFF)


def check_loss_sequence(expected, delivered):
    """Check a lane's delivered records against the records it offered.

    Every run of missing records must be replaced by one loss record stamped
    with the first missing record and counting the run (saturated at 0xFFF),
    and every run of real records between two loss records holds at least
    FIFO_RESUME_FREE - 1 records. Returns a list of faults.
    """
    faults = []
    position = 0
    run = 0
    seen_loss = False
    i = 0
    while i < len(delivered):
        word = delivered[i]
        stamp, _, code, data = unpack_record(word)
        if code == CODE_LOST:
            if position >= len(expected):
                faults.append("loss record after the end of the offered records")
                break
            first_stamp = unpack_record(expected[position])[0]
            if stamp != first_stamp:
                faults.append("loss record stamp %d, first dropped %d" % (stamp, first_stamp))
            if seen_loss and run < FIFO_RESUME_FREE - 1:
                faults.append("only %d records between loss records" % run)
            skip = data
            if data == 0xFFF:
                nxt = delivered[i + 1] if i + 1 < len(delivered) else None
                skip = 0xFFF
                while nxt is not None and position + skip < len(expected) and expected[position + skip] != nxt:
                    skip += 1
            position += skip
            run = 0
            seen_loss = True
        else:
            if position >= len(expected) or expected[position] != word:
                faults.append("record %d: %016x not the next offered" % (i, word))
                break
            position += 1
            run += 1
        i += 1
    return faults


# Timestamp with the stamp rule near zero and across the wrap

class LaggedCount:
    """Count less a latency: held at zero until the count first passes it, then modulo 2^40."""

    def __init__(self, latency, count=0, warm=False):
        self.latency = latency
        self.count = count & MASK40
        self.warm = warm

    def clear(self):
        self.count = 0
        self.warm = False

    def tick(self):
        self.count = (self.count + 1) & MASK40
        if self.count >= self.latency:
            self.warm = True

    def value(self):
        if not self.warm:
            return 0
        return (self.count - self.latency) & MASK40


def stamp_difference(a, b):
    """Signed difference a - b of two 40-bit stamps."""
    diff = (a - b) & MASK40
    if diff >= 1 << 39:
        diff -= 1 << 40
    return diff


# Payload ring

class PayloadRing:
    def __init__(self):
        self.entries = [None] * 256
        self.pointer = 0
        self.wrapped = False

    def write(self, payload, frozen):
        if frozen:
            return
        self.entries[self.pointer] = payload
        self.pointer = (self.pointer + 1) & 0xFF
        if self.pointer == 0:
            self.wrapped = True

    def pointer_register(self):
        return self.pointer | (int(self.wrapped) << 8)


# Whole lane at block level

class LaneModel:
    """Block-level model of one partition, fed with aligned blocks in lock order."""

    def __init__(self, cfg, comparator_count=4):
        self.cfg = cfg
        self.comparator_count = comparator_count
        self.descrambler = Descrambler(cfg)
        self.lock = BlockLock(cfg)
        self.tracker = ClassTracker()
        self.counters = LaneCounters()
        self.ring = PayloadRing()
        self.frozen = False

    def block(self, header, payload):
        """One block at the partition's boundary; returns (records, slip, hits)."""
        was_locked = self.lock.locked
        event, slip = self.lock.block(header)
        if event == "lock":
            self.descrambler.load_seed()
            slips = self.lock.slips
            return block_events(self.cfg, header, 0, 0, None, 0, "lock", slips), slip, 0
        if not was_locked:
            return [], slip, 0
        desc = self.descrambler.block(header, payload)
        cls, errors = classify(desc, payload, self.cfg)
        change = self.tracker.update(cls)
        desc_m, raw_m = comparator_matches(desc, payload, self.cfg.comparators)
        hits = comparator_hits(desc_m, raw_m, self.cfg.comparators, self.comparator_count)
        self.counters.block(cls, errors, hits)
        self.ring.write(desc, self.frozen)
        return block_events(self.cfg, header, cls, errors, change, hits, event), slip, hits
