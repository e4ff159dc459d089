# Top-level reference model

from lane_model import MASK40, pack_record, unpack_record, stamp_difference

SOURCE_AUX_A = 8
SOURCE_AUX_B = 9
SOURCE_CORRELATOR = 10
SOURCE_TRIGGER = 15

# Tie order of the whole stream
TIE_ORDER = [SOURCE_AUX_A, SOURCE_AUX_B, SOURCE_CORRELATOR, 0, 4, 1, 5, 2, 6, 3, 7, SOURCE_TRIGGER]
SOURCE_RANK = {source: rank for rank, source in enumerate(TIE_ORDER)}

CODE_REQUEST = 0x20
CODE_REPLY = 0x21
CODE_AUX_ERROR = 0x2E
CODE_LOST = 0x0F
CODE_TPS_WRITE = 0x40
CODE_CLASS_MISMATCH = 0x41
CODE_LOCK_MISMATCH = 0x42
CODE_TRIGGER = 0x60

TOP_REGISTERS = [
    # byte address, name, reset, writable bits, kind
    (0x0000, "ID", 0x4C544D01, 0x00000000, "ro"),
    (0x0004, "TS_CTRL", 0x00000000, 0x00000000, "command"),
    (0x0008, "TS_LO", 0x00000000, 0x00000000, "status"),
    (0x000C, "TS_HI", 0x00000000, 0x00000000, "status"),
    (0x0010, "FREEZE", 0x00000000, 0x00000000, "command"),
    (0x0014, "TRIG_CTRL", 0x00000000, 0x000000FF, "rw"),
    (0x0018, "TRIG_COUNT", 0x00000000, 0x00000000, "counter"),
    (0x001C, "TRIG_DROPS", 0x00000000, 0x00000000, "counter"),
    (0x0020, "TRIG_MASK_0", 0x00000000, 0xFFFFFFFF, "rw"),
    (0x0024, "TRIG_MASK_1", 0x00000000, 0xFFFFFFFF, "rw"),
    (0x0028, "TRIG_MASK_2", 0x00000000, 0xFFFFFFFF, "rw"),
    (0x002C, "TRIG_MASK_3", 0x00000000, 0xFFFFFFFF, "rw"),
    (0x0030, "TRIG_MASK_HI_0", 0x00000000, 0x0000FFFF, "rw"),
    (0x0034, "TRIG_MASK_HI_1", 0x00000000, 0x0000FFFF, "rw"),
    (0x0038, "TRIG_MASK_HI_2", 0x00000000, 0x0000FFFF, "rw"),
    (0x003C, "TRIG_MASK_HI_3", 0x00000000, 0x0000FFFF, "rw"),
    (0x0040, "AUX_CFG", 0x00000190, 0x0000FFF1, "rw"),
    (0x0044, "AUX_A_DROPS", 0x00000000, 0x00000000, "counter"),
    (0x0048, "AUX_B_DROPS", 0x00000000, 0x00000000, "counter"),
    (0x0050, "CORR_CFG", 0x00000298, 0x000007FF, "rw"),
    (0x0054, "CORR_TPS_ADDR", 0x00000102, 0x000FFFFF, "rw"),
    (0x0058, "CORR_STATUS_ADDR", 0x00000202, 0x000FFFFF, "rw"),
    (0x005C, "CORR_CLASS_MAP", 0x00004688, 0x00FFFFFF, "rw"),
    (0x0060, "CORR_WINDOW", 0x00000064, 0x0000FFFF, "rw"),
    (0x0064, "CORR_DROPS", 0x00000000, 0x00000000, "counter"),
    (0x0070, "STREAM_COUNT", 0x00000000, 0x00000000, "counter"),
]


def address_window(address):
    """Window of a 20-bit byte address: ('top', offset), ('lane', n, word) or ('decerr',)."""
    address &= 0xFFFFF
    if address < 0x10000:
        return ("top", address & 0xFFFC)
    n = (address >> 16) - 1
    offset = address & 0xFFFF
    if n <= 7 and offset < 0x4000:
        return ("lane", n, (offset >> 2) & 0xFFF)
    return ("decerr",)


# Stream order

def in_stream_order(earlier, later):
    """True when record word 'later' may follow 'earlier' in the merged stream."""
    s1, src1, _, _ = unpack_record(earlier)
    s2, src2, _, _ = unpack_record(later)
    diff = stamp_difference(s2, s1)
    if diff != 0:
        return diff > 0
    return SOURCE_RANK[src2] >= SOURCE_RANK[src1]


def merge_streams(per_source):
    """Merged stream of complete per-source record lists (each already in order)."""
    merged = []
    heads = {source: 0 for source in per_source}
    while True:
        best = None
        for source, records in per_source.items():
            if heads[source] >= len(records):
                continue
            word = records[heads[source]]
            if best is None or not in_stream_order(best[1], word):
                best = (source, word)
        if best is None:
            return merged
        merged.append(best[1])
        heads[best[0]] += 1


class MergeInput:
    def __init__(self, source, chain=False):
        self.source = source
        self.chain = chain
        self.queue = []
        self.idle = True
        self.horizon = 0
        self.live = not chain

    def show(self, idle, horizon=None):
        """Take the input's idle flag; an idle input shows its horizon, which it keeps when it leaves idle."""
        self.idle = idle
        if idle and not self.chain:
            self.horizon = horizon
            self.live = True

    def push(self, word):
        """Take a record; its stamp bounds every later stamp of a source input."""
        self.queue.append(word)
        if not self.idle and not self.chain:
            self.horizon = unpack_record(word)[0]
            self.live = True

    def follow(self, bound, live):
        """Take the previous node's registered bound as the horizon of a chain input."""
        self.horizon = bound
        self.live = live

    def retire(self):
        """Mark a horizon not renewed for two to three steps of count bit 37."""
        self.live = False

    def restart(self):
        """Clear the kept horizon, as a timestamp start does."""
        self.horizon = 0


def eligible_input(inputs):
    """Index of the input whose head may leave under the merge rule, or None."""
    for i, candidate in enumerate(inputs):
        if not candidate.queue:
            continue
        stamp = unpack_record(candidate.queue[0])[0]
        rank = SOURCE_RANK[candidate.source]
        ok = True
        for j, other in enumerate(inputs):
            if j == i:
                continue
            other_rank = SOURCE_RANK[other.source]
            if other.queue:
                other_stamp = unpack_record(other.queue[0])[0]
            elif not other.live:
                ok = False
                break
            else:
                other_stamp = other.horizon
            diff = stamp_difference(stamp, other_stamp)
            if diff > 0 or (diff == 0 and rank > other_rank):
                ok = False
                break
        if ok:
            return i
    return None


def node_bound(inputs, held=None):
    """Bound on the stamps that a node can still deliver, and whether it is live.

    A record in the output register ('held') went before every head and every
    empty input's horizon when it was selected, so its stamp is the bound.
    Otherwise the bound is the least of each input's head and the horizon of
    each empty input. The bound is live while every empty input's horizon is live.
    """
    candidates = []
    live = True
    for merge_input in inputs:
        if merge_input.queue:
            candidates.append(unpack_record(merge_input.queue[0])[0])
        else:
            candidates.append(merge_input.horizon)
            live = live and merge_input.live
    if held is not None:
        return unpack_record(held)[0], live
    least = candidates[0]
    for stamp in candidates[1:]:
        if stamp_difference(stamp, least) < 0:
            least = stamp
    return least, live


class MergeNode:
    """One merge node by cycles: an output register and the bound registered from the cycle before."""

    def __init__(self, inputs):
        self.inputs = inputs
        self.held = None
        self.bound = 0
        self.bound_live = False

    def cycle(self, ready=True):
        """Deliver the output register if ready, load an eligible head, and register the bound."""
        bound, live = node_bound(self.inputs, self.held)
        delivered = None
        if self.held is not None and ready:
            delivered = self.held
            self.held = None
        if self.held is None:
            index = eligible_input(self.inputs)
            if index is not None:
                self.held = self.inputs[index].queue.pop(0)
        self.bound = bound
        self.bound_live = live
        return delivered


# AUX Manchester line

def manchester_bits(byte_values):
    bits = []
    for value in byte_values:
        for i in range(7, -1, -1):
            bits.append((value >> i) & 1)
    return bits


def manchester_encode(byte_values, bit_ns, invert=False, preamble_bits=16, error_bit=None):
    """Line segments (level, ns) of one AUX transaction.

    The line idles at aux_idle_level(invert) before and after the segments.
    An inverted transaction is the plain one with every level flipped, the
    preamble, sync end, data and stop pattern alike, and keeps its times.
    Returns segments, the event time of each byte (mid-bit transition of its
    last bit) from the start, and the window in which an injected error (the
    mid-bit transition of data bit error_bit removed) must be found.
    """
    half = bit_ns // 2
    segments = []

    def level(value, duration):
        if segments and segments[-1][0] == value:
            segments[-1] = (value, segments[-1][1] + duration)
        else:
            segments.append((value, duration))

    # Draw the plain line
    for _ in range(preamble_bits):
        level(0, half)
        level(1, half)
    level(1, 2 * bit_ns)
    level(0, 2 * bit_ns)
    data_start = preamble_bits * bit_ns + 4 * bit_ns
    events = []
    error_window = None
    bits = manchester_bits(byte_values)
    for n, bit in enumerate(bits):
        start = data_start + n * bit_ns
        if error_bit is not None and n == error_bit:
            level(bit, bit_ns)
            error_window = (start + half, start + 2 * bit_ns)
            continue
        level(bit, half)
        level(1 - bit, half)
        if n % 8 == 7:
            events.append(start + half)
    level(1, 2 * bit_ns)
    level(0, 2 * bit_ns)

    # Flip every level of an inverted line
    if invert:
        segments = [(1 - value, duration) for value, duration in segments]
    return segments, events, error_window


def aux_idle_level(invert=False):
    """Level of an idle AUX line at the pin: low, or high when inverted."""
    return 1 if invert else 0


def sample_line(segments, sample_ns, offset_ns=0.0):
    """Line levels at sample times offset + k * sample_ns over the whole waveform."""
    total = sum(d for _, d in segments)
    samples = []
    edges = []
    t = 0
    for value, duration in segments:
        edges.append((t, value))
        t += duration
    k = 0
    index = 0
    while True:
        time = offset_ns + k * sample_ns
        if time >= total:
            return samples
        while index + 1 < len(edges) and edges[index + 1][0] <= time:
            index += 1
        samples.append(edges[index][1])
        k += 1


def manchester_decode(samples, invert=False, min_preamble=8):
    """Sample-level decoder used to check the encoder: returns (bytes, error).

    The samples are taken at the pin. With invert every sample is flipped
    first, as AUX_CFG.invert flips the sampled line.
    """
    if invert:
        samples = [1 - value for value in samples]
    edges = [i for i in range(1, len(samples)) if samples[i] != samples[i - 1]]
    if len(edges) < 2 * min_preamble:
        return [], "no preamble"
    spacing = [b - a for a, b in zip(edges, edges[1:])]
    half = sum(spacing[:2 * min_preamble - 2]) / (2 * min_preamble - 2)
    bit = 2 * half
    # sync end: the first high run of about two bit periods, then a low run
    index = None
    for n, (a, b) in enumerate(zip(edges, edges[1:])):
        if samples[a] == 1 and b - a > 1.5 * bit:
            index = n
            break
    if index is None:
        return [], "no sync"
    middle = edges[index + 1]
    data_start = middle + 2 * bit
    bits = []
    while True:
        start = data_start + len(bits) * bit
        first_index = int(start + bit * 0.25)
        second_index = int(start + bit * 0.75)
        if second_index >= len(samples):
            return decode_bytes(bits), "truncated"
        first = samples[first_index]
        second = samples[second_index]
        if first == second:
            if len(bits) % 8 == 0 and first == 1:
                return decode_bytes(bits), None
            return decode_bytes(bits), "missing transition"
        bits.append(first)


def decode_bytes(bits):
    values = []
    for n in range(len(bits) // 8):
        value = 0
        for b in bits[8 * n: 8 * n + 8]:
            value = (value << 1) | b
        values.append(value)
    return values


def aux_byte_records(byte_values, code, ended=True):
    """(code, data) of the byte records of one decoded transaction.

    The last byte is flagged only when a stop pattern ended the transaction.
    """
    records = []
    for n, value in enumerate(byte_values):
        first = 1 if n == 0 else 0
        last = 1 if ended and n == len(byte_values) - 1 else 0
        records.append((code, (first << 11) | (last << 10) | (value & 0xFF)))
    return records


class AuxChannelModel:
    """Request and reply alternation of one AUX decoder, at transaction level."""

    def __init__(self, reply_timeout_us=25):
        self.reply_timeout_ns = reply_timeout_us * 1000
        self.expect_request = True
        self.last_end = None
        self.last_was_request = False

    def reset(self):
        self.expect_request = True
        self.last_end = None
        self.last_was_request = False

    def transaction(self, byte_values, start_ns, end_ns, error=False):
        """Records (code, data) of one transaction.

        An error in the data (a missing or misplaced transition, a low line where
        a stop pattern would begin) ends it with 0x2E, and no byte is flagged last.
        """
        if self.last_was_request and self.last_end is not None:
            if start_ns - self.last_end > self.reply_timeout_ns:
                self.expect_request = True
        code = CODE_REQUEST if self.expect_request else CODE_REPLY
        records = aux_byte_records(byte_values, code, ended=not error)
        if error:
            records.append((CODE_AUX_ERROR, 0))
        self.last_was_request = self.expect_request
        self.expect_request = not self.expect_request
        self.last_end = end_ns
        return records


def aux_request_fields(byte_values):
    """Command and address of a native AUX request header."""
    if len(byte_values) < 3:
        return None, None
    command = byte_values[0] >> 4
    address = ((byte_values[0] & 0xF) << 16) | (byte_values[1] << 8) | byte_values[2]
    return command, address


class CorrelatorModel:
    """Correlation of the transactions that leave the AUX FIFOs.

    A transaction of which a record was lost (lost=True) gives no record and
    leaves no status read pending.
    """

    def __init__(self, write_cmd=0x8, read_cmd=0x9, lock_bit=2, tps_addr=0x102,
                 status_addr=0x202, class_map=0x4688, window_us=100):
        self.write_cmd = write_cmd
        self.read_cmd = read_cmd
        self.lock_bit = lock_bit
        self.tps_addr = tps_addr
        self.status_addr = status_addr
        self.class_map = class_map
        self.window_us = window_us
        self.pending_status = [False, False]

    def expected_class(self, value):
        k = value & 7
        return (self.class_map >> (3 * k)) & 7

    def request(self, link, byte_values, lost=False):
        """Records of a decoded request: the 0x40 record and the class expected later."""
        if lost:
            self.pending_status[link] = False
            return [], None
        command, address = aux_request_fields(byte_values)
        self.pending_status[link] = command == self.read_cmd and address == self.status_addr
        if command == self.write_cmd and address == self.tps_addr and len(byte_values) >= 5:
            value = byte_values[4]
            return [(CODE_TPS_WRITE, (link << 11) | value)], self.expected_class(value)
        return [], None

    def class_check(self, link, expected, lane_classes):
        disagree = 0
        for lane in range(4):
            if lane_classes[lane] != expected:
                disagree |= 1 << lane
        if disagree:
            return [(CODE_CLASS_MISMATCH, (link << 11) | (disagree << 4) | (expected & 7))]
        return []

    def reply(self, link, byte_values, lane_locks, lost=False):
        """0x42 record of a status reply, given the observed lock of the link's lanes."""
        pending = self.pending_status[link] and not lost
        self.pending_status[link] = False
        if not pending or len(byte_values) < 3:
            return []
        reported = 0
        for lane in range(4):
            status = byte_values[1 + lane // 2]
            nibble = (status >> (4 * (lane & 1))) & 0xF
            reported |= ((nibble >> self.lock_bit) & 1) << lane
        observed = 0
        for lane in range(4):
            observed |= (lane_locks[lane] & 1) << lane
        differ = reported ^ observed
        if differ:
            return [(CODE_LOCK_MISMATCH, (link << 11) | (differ << 4) | observed)]
        return []


class TriggerUnitModel:
    def __init__(self):
        self.masks = [0, 0, 0, 0]
        self.enable = 0
        self.freeze_on = 0
        self.frozen = False
        self.count = 0

    def cycle(self, hits):
        """hits[lane] is the 4-bit hit vector of each lane in one cycle.

        Returns (fired mask, record data or None).
        """
        fired = 0
        lanes = 0
        for n in range(4):
            if not (self.enable >> n) & 1:
                continue
            selected = False
            for lane in range(8):
                if (self.masks[n] >> (4 * lane)) & 0xF & hits[lane]:
                    selected = True
                    lanes |= 1 << lane
            if selected:
                fired |= 1 << n
        if not fired:
            return 0, None
        if fired & self.freeze_on:
            self.frozen = True
        self.count = min(self.count + 1, 0xFFFFFFFF)
        columns = 0
        for lane in range(8):
            if lanes >> lane & 1:
                columns |= 1 << (2 * (lane % 4) + lane // 4)
        return fired, (fired << 8) | columns

    def rearm(self):
        self.frozen = False


class RecordQueue:
    """Output queue of the trigger unit, the correlator or an AUX crossing.

    A record that finds the queue full is lost and counted; the next record
    delivered is preceded by a 0x0F record with that record's stamp and the
    number lost, saturated at 0xFFF.
    """

    def __init__(self, source, depth):
        self.source = source
        self.depth = depth
        self.entries = []
        self.lost = 0
        self.lost_counter = 0

    def push(self, record):
        if len(self.entries) >= self.depth:
            self.lost += 1
            self.lost_counter = min(self.lost_counter + 1, 0xFFFFFFFF)
            return
        if self.lost:
            stamp = unpack_record(record)[0]
            self.entries.append(pack_record(stamp, self.source, CODE_LOST, min(self.lost, 0xFFF)))
            self.lost = 0
        self.entries.append(record)

    def pop(self):
        return self.entries.pop(0) if self.entries else None


def aux_stamp_error_ns(stamp, zero_time_ns, period_ns, event_ns):
    """Distance between an AUX record's stamp and its line event."""
    return abs(zero_time_ns + stamp * period_ns - event_ns)


def wrap_ordered(stamps):
    """True when consecutive stamps never decrease under the modulo-2^40 comparison."""
    return all(stamp_difference(b, a) >= 0 for a, b in zip(stamps, stamps[1:]))

