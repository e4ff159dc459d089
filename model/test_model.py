#!/usr/bin/env python3
# Reference model tests

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lane_model import (BLOCK_BITS, CODE_BLOCK, CODE_CLASS, CODE_ERRORS, CODE_HIT, CODE_LOCK, CODE_LOSS,
                        CODE_LOST, FIFO_DEPTH, MASK40, MASK128, BlockLock, ClassTracker, Comparator,
                        Descrambler, Gearbox, LaggedCount, LaneConfig, LaneModel, PayloadRing, TraceFifo,
                        block_events, block_line_bits, check_loss_sequence, classify, comparator_hits,
                        comparator_matches, lfsr_key, pack_record, popcount, run_hunt, split_line_bits,
                        stamp_difference, unpack_record)
from top_model import (CODE_AUX_ERROR, CODE_CLASS_MISMATCH, CODE_LOCK_MISMATCH, CODE_REPLY, CODE_REQUEST,
                       CODE_TPS_WRITE, SOURCE_AUX_A, SOURCE_AUX_B, SOURCE_CORRELATOR, SOURCE_TRIGGER,
                       AuxChannelModel, CorrelatorModel, MergeInput, MergeNode, RecordQueue, TriggerUnitModel,
                       address_window, aux_idle_level, aux_stamp_error_ns, eligible_input, in_stream_order,
                       manchester_decode, manchester_encode, merge_streams, node_bound, sample_line, wrap_ordered)
import gen_vectors

HUNT_HEADER = 0xC
BAD_HEADER = 0xA
HUNT_PAYLOAD = gen_vectors.HUNT_PAYLOAD


# Descrambler

def serial_lfsr(state, poly, steps):
    """Independent bit-list form of the LFSR step."""
    cells = [(state >> i) & 1 for i in range(23)]
    taps = [i for i in range(23) if (poly >> i) & 1]
    out = []
    for _ in range(steps):
        out.append(cells[0])
        new = 0
        for t in taps:
            new ^= cells[t]
        cells = cells[1:] + [new]
    return out


def test_lfsr_matches_serial_form():
    rng = random.Random(1)
    for _ in range(20):
        poly = rng.getrandbits(23)
        seed = rng.getrandbits(23)
        key, _ = lfsr_key(seed, poly)
        bits = serial_lfsr(seed, poly, 128)
        assert key == sum(b << i for i, b in enumerate(bits))


def test_default_polynomial_taps():
    poly = 0x00210125
    assert [i for i in range(23) if (poly >> i) & 1] == [0, 2, 5, 8, 16, 21]


def test_descrambler_round_trip_and_reseed():
    cfg = LaneConfig(scr_poly=0x1234567 & 0x7FFFFF, scr_seed=0x2A5A5A, reset_code=0x5C)
    tx = Descrambler(cfg)
    rx = Descrambler(cfg)
    rng = random.Random(2)
    for n in range(40):
        if n % 9 == 0:
            payload = (rng.getrandbits(128) & ~0xFF) | 0x5C
            header = cfg.control_header
        elif n % 7 == 0:
            payload = rng.getrandbits(128) | 0xFF
            header = cfg.control_header
        else:
            payload = rng.getrandbits(128)
            header = cfg.data_header
        line = tx.block(header, payload)
        assert rx.block(header, line) == payload
    # a reseed block makes the next data block use the key from the seed
    rx.block(cfg.control_header, 0x5C)
    key, _ = lfsr_key(cfg.scr_seed, cfg.scr_poly)
    assert rx.block(cfg.data_header, 0) == key


def test_tap_write_applies_from_the_next_seed_load():
    cfg = LaneConfig()
    rx = Descrambler(cfg)
    rx.block(cfg.data_header, 0)
    state = rx.state
    cfg.scr_poly = 0x440003
    key, _ = lfsr_key(state, 0x210125)
    assert rx.block(cfg.data_header, 0) == key
    rx.block(cfg.control_header, cfg.reset_code)
    key, _ = lfsr_key(cfg.scr_seed, 0x440003)
    assert rx.block(cfg.data_header, 0) == key


def test_control_block_passes_and_holds_key():
    cfg = LaneConfig()
    rx = Descrambler(cfg)
    state = rx.state
    assert rx.block(cfg.control_header, 0x1234) == 0x1234
    assert rx.state == state


def test_descrambler_disabled_passes_payload():
    cfg = LaneConfig(scr_enable=False)
    rx = Descrambler(cfg)
    assert rx.block(cfg.data_header, 0xABCDEF) == 0xABCDEF


# Line order and gearbox

def test_gearbox_word_order():
    rng = random.Random(3)
    blocks = [block_line_bits(rng.choice([3, 0xC]), rng.getrandbits(128)) for _ in range(10)]
    stream = sum(b << (BLOCK_BITS * i) for i, b in enumerate(blocks))
    gearbox = Gearbox()
    out = []
    for n in range(BLOCK_BITS * len(blocks) // 20):
        valid = n % 7 != 3
        if not valid:
            out += gearbox.push(rng.getrandbits(20), False)
        out += gearbox.push((stream >> (20 * n)) & 0xFFFFF, True)
    assert out == blocks[:len(out)]
    assert len(out) == 10
    header, payload = split_line_bits(blocks[0])
    assert blocks[0] & 1 == header & 1


def test_header_line_order():
    # data header 0b0011 with bit 0 first on the line: the line carries 1, 1, 0, 0
    bits = block_line_bits(0x3, 0)
    assert [(bits >> i) & 1 for i in range(4)] == [1, 1, 0, 0]


# Block lock

def hunt_stream(insert, blocks=900):
    """A bad block, then 'insert' filler bits, then hunt blocks: the lock run's splice."""
    bits = block_line_bits(BAD_HEADER, HUNT_PAYLOAD)
    length = BLOCK_BITS
    for i in range(insert):
        bits |= (i & 1) << length
        length += 1
    for _ in range(blocks):
        bits |= block_line_bits(HUNT_HEADER, HUNT_PAYLOAD) << length
        length += BLOCK_BITS
    return bits, length


def test_hunt_pattern_has_no_false_header():
    for insert in range(BLOCK_BITS):
        bits, length = hunt_stream(insert, blocks=3)
        aligned = {BLOCK_BITS + insert + BLOCK_BITS * k for k in range(3)}
        for position in range(length - 4):
            window = (bits >> position) & 0xF
            if position in aligned:
                assert window == 0xC
            else:
                assert window not in (0x3, 0xC), (insert, position)


def test_lock_from_every_offset():
    cfg = LaneConfig(lock_count=5, slip_wait=2)
    for insert in range(BLOCK_BITS):
        bits, length = hunt_stream(insert)
        # drop the bad block so the hunt starts at the splice
        result = run_hunt(bits >> BLOCK_BITS, length - BLOCK_BITS, cfg)
        assert result is not None
        slips, _ = result
        assert slips == insert, (insert, slips)


def test_lock_loss_window():
    cfg = LaneConfig(lock_count=3, loss_count=2, window=4, slip_wait=1)
    lock = BlockLock(cfg)
    events = [lock.block(0xC)[0] for _ in range(3)]
    assert events[-1] == "lock"
    # one bad header per window never loses lock
    for n in range(12):
        assert lock.block(0xA if n % 4 == 0 else 0xC)[0] is None
    assert lock.block(0xA)[0] is None
    assert lock.block(0xA)[0] == "loss"
    event, slip = lock.block(0xA)
    assert slip and lock.slips == 1


def test_lock_settings_of_zero():
    lock = BlockLock(LaneConfig(lock_count=0, loss_count=0, window=0))
    assert lock.block(0xC)[0] == "lock"
    assert lock.block(0xA)[0] == "loss"
    lock = BlockLock(LaneConfig(lock_count=1, loss_count=2, window=0))
    lock.block(0xC)
    for n in range(256):
        assert lock.block(0xA if n == 0 else 0xC)[0] is None
    # the 256-block window has ended, so its single bad header no longer counts
    assert lock.block(0xA)[0] is None
    assert lock.block(0xA)[0] == "loss"


def test_burst_split_across_windows_keeps_lock():
    lock = BlockLock(LaneConfig(lock_count=1, loss_count=3, window=4))
    lock.block(0xC)
    headers = [0xC, 0xC, 0xA, 0xA, 0xA, 0xC, 0xC, 0xC]
    assert [lock.block(h)[0] for h in headers] == [None] * 8


def test_bad_header_leaves_the_key():
    cfg = LaneConfig()
    rx = Descrambler(cfg)
    state = rx.state
    assert rx.block(0xA, 0x1234) == 0x1234
    assert rx.state == state


def test_slip_wait_skips_blocks():
    cfg = LaneConfig(lock_count=2, slip_wait=3)
    lock = BlockLock(cfg)
    assert lock.block(0xA) == (None, True)
    for _ in range(3):
        assert lock.block(0xA) == (None, False)
    assert lock.block(0xA) == (None, True)


# Classifier and events

def test_classifier_lowest_class_and_threshold():
    rng = random.Random(4)
    patterns = [rng.getrandbits(128) for _ in range(4)]
    cfg = LaneConfig(threshold=5, patterns=patterns)
    assert classify(patterns[2], 0, cfg) == (3, 0)
    assert classify(patterns[2] ^ 0b11111, 0, cfg) == (3, 5)
    assert classify(patterns[2] ^ 0b111111, 0, cfg) == (0, 0)
    cfg.patterns[0] = patterns[2] ^ 0b11
    assert classify(patterns[2], 0, cfg) == (1, 2)


def test_classifier_raw_classes():
    rng = random.Random(5)
    patterns = [rng.getrandbits(128) for _ in range(4)]
    cfg = LaneConfig(threshold=3, patterns=patterns, raw_classes=0b0100)
    assert classify(patterns[2], rng.getrandbits(128), cfg) == (0, 0)
    assert classify(rng.getrandbits(128), patterns[2] ^ 1, cfg) == (3, 1)


def test_class_tracker_needs_four_agreeing():
    tracker = ClassTracker()
    assert [tracker.update(c) for c in [1, 1, 1]] == [None, None, None]
    assert tracker.update(1) == (0, 1)
    assert tracker.update(2) is None
    assert tracker.update(1) is None
    assert [tracker.update(2) for _ in range(4)] == [None, None, None, (1, 2)]
    assert tracker.update(0) is None


def test_comparators_masked_and_raw():
    comps = [Comparator(value=0xF0, mask=0xFF, enable=True), Comparator(value=0x0F, mask=0x0F, enable=True, raw=True),
             Comparator(value=0, mask=0, enable=False)]
    desc_m, raw_m = comparator_matches(0x12F0, 0x3F, comps)
    assert desc_m & 1 and not raw_m & 1
    assert raw_m & 2 and not desc_m & 2
    assert comparator_hits(desc_m, raw_m, comps, 4) == 0b11
    assert comparator_hits(desc_m, raw_m, comps, 1) == 0b01


def test_block_event_order():
    cfg = LaneConfig(block_records=True)
    events = block_events(cfg, 0x3, 2, 3, (1, 2), 0b101)
    assert [code for code, _ in events] == [CODE_CLASS, CODE_ERRORS, CODE_HIT, CODE_BLOCK]
    assert events[0][1] == 0x12
    assert events[1][1] == 0x203
    assert events[3][1] == (0x3 << 8) | (2 << 4) | 3
    assert block_events(cfg, 0x3, 0, 0, None, 0) == [(CODE_BLOCK, 0x300)]
    cfg.capture = False
    assert block_events(cfg, 0x3, 2, 3, (1, 2), 1) == []
    cfg = LaneConfig(error_records=False)
    assert block_events(cfg, 0x3, 2, 3, None, 0) == []
    big = block_events(LaneConfig(block_records=True), 0x3, 1, 40, None, 0)
    assert big[-1][1] & 0xF == 15 and big[0][1] == 0x128


def test_lane_model_lock_and_records():
    cfg = LaneConfig(lock_count=2, block_records=True)
    lane = LaneModel(cfg)
    assert lane.block(0xC, HUNT_PAYLOAD)[0] == []
    records, _, _ = lane.block(0xC, HUNT_PAYLOAD)
    assert records == [(CODE_LOCK, 0)]
    records, _, _ = lane.block(0xC, HUNT_PAYLOAD)
    assert records == [(CODE_BLOCK, 0xC00)]
    assert lane.ring.pointer_register() == 1
    lane.cfg.loss_count = 1
    # the block that loses lock is received in lock, so its own records follow the loss record
    assert lane.block(0xA, HUNT_PAYLOAD)[0] == [(CODE_LOSS, 0), (CODE_BLOCK, 0xA00)]
    assert lane.ring.pointer_register() == 2


# Trace FIFO and the overflow rule

def offered_records(count, lane=2):
    return [pack_record(10 * n, lane, 0x06, n & 0xFFF) for n in range(count)]


def run_fifo(offer_every, pop_every, cycles, lane=2):
    fifo = TraceFifo()
    fifo.lane = lane
    offered = []
    delivered = []
    n = 0
    for cycle in range(cycles):
        push = None
        if cycle % offer_every == 0:
            push = pack_record(cycle, lane, 0x06, n & 0xFFF)
            offered.append(push)
            n += 1
        out = fifo.cycle(push, cycle % pop_every == 0)
        if out is not None:
            delivered.append(out)
        if len(fifo.entries) > FIFO_DEPTH:
            raise AssertionError("FIFO above its depth")
    while fifo.entries:
        delivered.append(fifo.cycle(None, True))
    return fifo, offered, delivered


def test_fifo_no_overflow_keeps_everything():
    fifo, offered, delivered = run_fifo(7, 1, 5000)
    assert delivered == offered
    assert fifo.drop_counter == 0


def test_fifo_overflow_hysteresis():
    fifo, offered, delivered = run_fifo(2, 3, 40000)
    losses = [w for w in delivered if unpack_record(w)[2] == CODE_LOST]
    assert losses, "sustained overload must drop"
    assert check_loss_sequence(offered, delivered) == []
    dropped = sum(unpack_record(w)[3] for w in losses)
    assert dropped == fifo.drop_counter
    assert len(delivered) - len(losses) + dropped == len(offered)
    # between loss records the lane delivers long runs of real records, not single ones
    runs = []
    count = 0
    for w in delivered:
        if unpack_record(w)[2] == CODE_LOST:
            runs.append(count)
            count = 0
        else:
            count += 1
    assert min(runs[1:]) >= 63


def test_fifo_push_in_loss_cycle_is_counted():
    fifo = TraceFifo()
    for n in range(FIFO_DEPTH):
        fifo.cycle(pack_record(n, 0, 6, 0), False)
    fifo.cycle(pack_record(1000, 0, 6, 0), False)
    assert fifo.dropping and fifo.dropped == 1
    for _ in range(63):
        fifo.cycle(None, True)
    fifo.cycle(pack_record(1001, 0, 6, 0), True)
    assert not fifo.dropping
    loss = fifo.entries[-1]
    assert unpack_record(loss) == (1000, 0, CODE_LOST, 2)


def test_loss_check_fails_on_bad_sequence():
    offered = offered_records(300)
    good = offered[:100] + [pack_record(unpack_record(offered[100])[0], 2, CODE_LOST, 70)] + offered[170:]
    assert check_loss_sequence(offered, good) == []
    wrong_count = offered[:100] + [pack_record(unpack_record(offered[100])[0], 2, CODE_LOST, 69)] + offered[170:]
    assert check_loss_sequence(offered, wrong_count)
    wrong_stamp = offered[:100] + [pack_record(unpack_record(offered[101])[0], 2, CODE_LOST, 70)] + offered[170:]
    assert check_loss_sequence(offered, wrong_stamp)
    short_run = offered[:100] + [pack_record(1000, 2, CODE_LOST, 10)] + offered[110:120] + \
        [pack_record(1200, 2, CODE_LOST, 10)] + offered[130:]
    assert check_loss_sequence(offered, short_run)


# Stamps near zero and across the wrap

def test_stamp_clamped_until_warm():
    counter = LaggedCount(16)
    values = []
    for _ in range(20):
        values.append(counter.value())
        counter.tick()
    assert values[:16] == [0] * 16
    assert values[16:] == [0, 1, 2, 3]


def test_stamp_across_the_wrap():
    counter = LaggedCount(16, count=MASK40 - 5, warm=True)
    values = []
    for _ in range(40):
        values.append(counter.value())
        counter.tick()
    assert values[0] == MASK40 - 21
    # the lagged value keeps counting through the wrap instead of clamping at zero
    assert all(stamp_difference(b, a) == 1 for a, b in zip(values, values[1:]))
    assert values[22] == 1 - 1 + 1 - 1 and values[21] == MASK40
    assert wrap_ordered(values)
    # a record stamped just after the wrap follows one stamped just before it
    before = pack_record(MASK40 - 2, 0, 6, 0)
    after = pack_record(3, 1, 6, 0)
    assert in_stream_order(before, after)
    assert not in_stream_order(after, before)


def test_warm_flag_survives_wrap_but_not_clear():
    counter = LaggedCount(8, count=MASK40, warm=True)
    counter.tick()
    assert counter.count == 0 and counter.warm
    assert counter.value() == (MASK40 - 7)
    counter.clear()
    assert counter.value() == 0
    for _ in range(8):
        counter.tick()
    assert counter.value() == 0
    counter.tick()
    assert counter.value() == 1


def test_stamp_difference_signed():
    assert stamp_difference(5, MASK40 - 4) == 10
    assert stamp_difference(MASK40 - 4, 5) == -10
    assert stamp_difference(1 << 38, 0) == 1 << 38


# Merge

def test_merge_tie_order():
    records = {}
    for source in [15, 7, 3, 6, 2, 5, 1, 4, 0, 10, 9, 8]:
        records[source] = [pack_record(100, source, 0x06, 0)]
    merged = merge_streams(records)
    assert [unpack_record(w)[1] for w in merged] == [8, 9, 10, 0, 4, 1, 5, 2, 6, 3, 7, 15]


def test_merge_orders_by_stamp_then_source():
    rng = random.Random(6)
    per_source = {}
    for source in range(8):
        stamps = sorted(rng.randrange(1000) for _ in range(50))
        per_source[source] = [pack_record(s, source, 6, 0) for s in stamps]
    merged = merge_streams(per_source)
    assert len(merged) == 400
    assert all(in_stream_order(a, b) for a, b in zip(merged, merged[1:]))


def test_merge_eligibility_rule():
    a = MergeInput(0)
    b = MergeInput(4)
    a.queue = [pack_record(50, 0, 6, 0)]
    b.show(True, 50)
    assert eligible_input([a, b]) == 0          # lane A0 precedes B0 at equal stamps
    b.show(True, 49)
    assert eligible_input([a, b]) is None       # B0 could still deliver stamp 49
    b.queue = [pack_record(50, 4, 6, 0)]
    assert eligible_input([a, b]) == 0
    a.queue = [pack_record(51, 0, 6, 0)]
    assert eligible_input([a, b]) == 1


def test_merge_pending_input_keeps_its_horizon():
    # an AUX input with a byte pending: empty, not idle, last idle at horizon 1000
    aux = MergeInput(SOURCE_AUX_A)
    lane = MergeInput(0)
    aux.show(True, 1000)
    aux.show(False)
    lane.queue = [pack_record(stamp, 0, 6, 0) for stamp in (990, 999, 1000, 1001)]
    left = []
    while eligible_input([lane, aux]) == 0:
        left.append(unpack_record(lane.queue.pop(0))[0])
    assert left == [990, 999]                   # AUX A precedes lane A0 at stamp 1000
    aux.queue = [pack_record(1000, SOURCE_AUX_A, 6, 0)]
    assert eligible_input([lane, aux]) == 1     # the byte's record first
    aux.queue.pop(0)
    assert eligible_input([lane, aux]) is None  # AUX A could still deliver stamp 1000
    aux.show(True, 1002)
    assert eligible_input([lane, aux]) == 0
    aux.show(False)
    aux.push(pack_record(1010, SOURCE_AUX_A, 6, 0))
    aux.queue.pop(0)
    lane.queue = [pack_record(1009, 0, 6, 0), pack_record(1010, 0, 6, 0)]
    assert eligible_input([lane, aux]) == 0     # a delivered stamp bounds later ones
    lane.queue.pop(0)
    assert eligible_input([lane, aux]) is None
    aux.show(False)
    aux.restart()
    lane.queue = [pack_record(3, 0, 6, 0)]
    assert eligible_input([lane, aux]) is None  # after a timestamp start nothing passes a pending input


def test_merge_bound_is_the_output_or_the_least_input():
    aux_a = MergeInput(SOURCE_AUX_A)
    aux_b = MergeInput(SOURCE_AUX_B)
    corr = MergeInput(SOURCE_CORRELATOR)
    aux_a.show(True, 500)
    aux_b.show(True, 480)
    corr.show(True, 520)
    assert node_bound([aux_a, aux_b, corr]) == (480, True)
    # a head counts, not the later horizon that the input's last record left
    aux_b.show(False)
    aux_b.push(pack_record(490, SOURCE_AUX_B, 6, 0))
    aux_b.push(pack_record(495, SOURCE_AUX_B, 6, 0))
    assert aux_b.horizon == 495
    assert node_bound([aux_a, aux_b, corr]) == (490, True)
    # the output register's stamp is the bound while it holds a record
    assert node_bound([aux_a, aux_b, corr], pack_record(470, SOURCE_AUX_A, 6, 0)) == (470, True)
    assert node_bound([aux_a, aux_b, corr], pack_record(495, SOURCE_AUX_A, 6, 0)) == (495, True)
    # the least is taken modulo 2^40
    aux_a.show(True, MASK40 - 2)
    aux_b.queue = []
    aux_b.show(True, 3)
    corr.show(True, 5)
    assert node_bound([aux_a, aux_b, corr]) == (MASK40 - 2, True)


def test_merge_bound_live_only_with_live_empty_inputs():
    aux_a = MergeInput(SOURCE_AUX_A)
    aux_b = MergeInput(SOURCE_AUX_B)
    aux_a.show(True, 100)
    aux_b.show(True, 200)
    aux_b.show(False)
    aux_b.retire()
    assert node_bound([aux_a, aux_b]) == (100, False)
    lane = MergeInput(0)
    lane.queue = [pack_record(150, 0, 6, 0)]
    assert eligible_input([lane, aux_b]) is None    # a retired horizon blocks every head
    aux_b.queue = [pack_record(300, SOURCE_AUX_B, 6, 0)]
    assert node_bound([aux_a, aux_b]) == (100, True)  # an input with a head needs no horizon
    chain = MergeInput(6, chain=True)
    chain.follow(90, False)
    assert node_bound([chain, aux_a]) == (90, False)


def test_merge_chain_input_takes_the_bound():
    # the chain input of column 3 ranks as lane B of column 2, the last source before it
    chain = MergeInput(6, chain=True)
    trigger = MergeInput(SOURCE_TRIGGER)
    trigger.queue = [pack_record(1200, SOURCE_TRIGGER, 0x60, 0)]
    chain.follow(5000, False)
    assert eligible_input([chain, trigger]) is None  # a bound that is not live holds every head
    chain.follow(1100, True)
    assert eligible_input([chain, trigger]) is None
    chain.follow(1200, True)
    assert eligible_input([chain, trigger]) is None  # the chain input wins the tie
    chain.follow(1201, True)
    assert eligible_input([chain, trigger]) == 1
    # records and idle flags leave a chain input's horizon alone
    chain.show(True, 9000)
    chain.push(pack_record(1300, SOURCE_AUX_A, 0x20, 0))
    assert chain.horizon == 1201 and chain.live


def run_chain(west_inputs, column_inputs, chain, cycles, stale=None, dead=None, feed=None):
    """Run the west node into column 3 by cycles; the chain input follows the west bound.

    The bound reaches the chain input some cycles late where 'stale' says so, and
    not live with a later value where 'dead' says so. Returns the column's records
    and checks that no record of either node leaves after a live bound of that
    node that is later than it.
    """
    west = MergeNode(west_inputs)
    column = MergeNode(column_inputs)
    history = []
    latest = [None, None]
    stream = []
    for cycle in range(cycles):
        if feed is not None:
            feed(cycle)
        registered = (west.bound, west.bound_live)
        history.insert(0, registered)
        del history[5:]
        moved = west.cycle()
        out = column.cycle()
        if moved is not None:
            chain.push(moved)
        if dead is not None and dead(cycle):
            chain.follow((registered[0] + 500) & MASK40, False)
        elif stale is not None:
            chain.follow(*history[min(stale(cycle), len(history) - 1)])
        else:
            chain.follow(*registered)
        for slot, (node, record) in enumerate(((west, moved), (column, out))):
            if node.bound_live and (latest[slot] is None or stamp_difference(node.bound, latest[slot]) > 0):
                latest[slot] = node.bound
            if record is not None and latest[slot] is not None:
                stamp = unpack_record(record)[0]
                assert stamp_difference(stamp, latest[slot]) >= 0, (cycle, hex(record), latest[slot])
        if out is not None:
            stream.append(out)
    return stream


def test_merge_chain_passes_trigger_records_during_an_aux_byte():
    aux_a = MergeInput(SOURCE_AUX_A)
    aux_b = MergeInput(SOURCE_AUX_B)
    corr = MergeInput(SOURCE_CORRELATOR)
    chain = MergeInput(6, chain=True)
    lane_a = MergeInput(3)
    lane_b = MergeInput(7)
    trigger = MergeInput(SOURCE_TRIGGER)
    # AUX B's byte is pending at its kept horizon 1500 and AUX A has delivered its byte at 1000
    aux_b.show(True, 1500)
    aux_b.show(False)
    aux_a.show(False)
    aux_a.push(pack_record(1000, SOURCE_AUX_A, 0x20, 0))
    aux_a.show(True, 2100)
    corr.show(True, 2200)
    for merge_input in (lane_a, lane_b):
        merge_input.show(True, 2200)
    trigger.show(False)
    for stamp in (1100, 1200, 1499):
        trigger.push(pack_record(stamp, SOURCE_TRIGGER, 0x60, 0))
    stream = run_chain([aux_a, aux_b, corr], [chain, lane_a, lane_b, trigger], chain, 12)
    assert [unpack_record(w)[0] for w in stream] == [1000, 1100, 1200, 1499]
    # the former rule kept the last stamp that the chain delivered while the west node was busy
    former = MergeInput(6)
    former.show(False)
    former.push(pack_record(1000, SOURCE_AUX_A, 0x20, 0))
    former.queue = []
    trigger.queue = [pack_record(1100, SOURCE_TRIGGER, 0x60, 0)]
    assert eligible_input([former, lane_a, lane_b, trigger]) is None


def test_merge_chain_random_traffic():
    rng = random.Random(7)
    lags = {SOURCE_AUX_A: 39, SOURCE_AUX_B: 39, SOURCE_CORRELATOR: 2, 3: 17, 7: 17, SOURCE_TRIGGER: 8}
    sources = {source: MergeInput(source) for source in lags}
    chain = MergeInput(6, chain=True)
    floor = {source: 0 for source in lags}
    busy = {source: False for source in lags}
    sent = []
    start = MASK40 - 3000
    for source, merge_input in sources.items():
        floor[source] = (start - lags[source]) & MASK40
        merge_input.show(True, floor[source])

    def feed(cycle):
        count = (start + cycle) & MASK40
        for source, merge_input in sources.items():
            horizon = (count - lags[source] + 1) & MASK40
            if cycle >= 4000:
                busy[source] = False
            elif rng.randrange(80 if busy[source] else 50) == 0:
                busy[source] = not busy[source]
            if cycle < 4000 and rng.randrange(6) == 0:
                # a busy source may deliver a record as old as its kept horizon, as a pending AUX byte does
                lowest = floor[source]
                reach = lags[source]
                if busy[source]:
                    reach += 200
                elif stamp_difference(horizon, lowest) > 0:
                    lowest = horizon
                stamp = (count - rng.randrange(reach + 1)) & MASK40
                if stamp_difference(stamp, lowest) < 0:
                    stamp = lowest
                floor[source] = stamp
                merge_input.show(False)
                word = pack_record(stamp, source, 6, len(sent) & 0xFFF)
                merge_input.push(word)
                sent.append(word)
            elif not busy[source]:
                merge_input.show(True, horizon)
                if stamp_difference(horizon, floor[source]) > 0:
                    floor[source] = horizon
            else:
                merge_input.show(False)

    west_inputs = [sources[SOURCE_AUX_A], sources[SOURCE_AUX_B], sources[SOURCE_CORRELATOR]]
    column_inputs = [chain, sources[3], sources[7], sources[SOURCE_TRIGGER]]
    stream = run_chain(west_inputs, column_inputs, chain, 4400, stale=lambda cycle: rng.choice([0, 0, 0, 1, 3]),
                       dead=lambda cycle: cycle % 500 < 20, feed=feed)
    assert len(stream) == len(sent) > 3000
    assert sorted(stream) == sorted(sent)
    assert all(in_stream_order(a, b) for a, b in zip(stream, stream[1:]))


# AUX line

def test_manchester_round_trip():
    for invert in (False, True):
        for bit_ns in (200, 500, 1000):
            values = [0x80, 0x01, 0x02, 0x00, 0xA7]
            segments, events, _ = manchester_encode(values, bit_ns, invert)
            samples = sample_line(segments, 10, 3.7)
            decoded, error = manchester_decode(samples, invert)
            assert error is None and decoded == values, (invert, bit_ns, decoded, error)
            assert len(events) == len(values)


def test_manchester_levels():
    segments, events, _ = manchester_encode([0x80], 200)
    # preamble zero: low then high; a one: high then low
    assert segments[0] == (0, 100)
    total = 0
    times = []
    for level, duration in segments:
        times.append((total, level))
        total += duration
    data_start = 16 * 200 + 4 * 200
    assert (data_start, 1) in times
    assert (data_start + 100, 0) in times
    assert events == [data_start + 7 * 200 + 100]
    assert segments[-1] == (0, 400) and segments[-2] == (1, 400 + 100)


def test_manchester_inverted_is_flipped():
    # every level flips, the stop pattern and the sync end included, and no time moves
    for error_bit in (None, 13):
        plain = manchester_encode([0x90, 0x00, 0x10], 200, error_bit=error_bit)
        inverted = manchester_encode([0x90, 0x00, 0x10], 200, invert=True, error_bit=error_bit)
        assert inverted[0] == [(1 - level, duration) for level, duration in plain[0]]
        assert inverted[1:] == plain[1:]
    segments, _, _ = manchester_encode([0x80], 200, invert=True)
    assert segments[0] == (1, 100)
    assert segments[-1] == (1, 400) and segments[-2] == (0, 400 + 100)
    assert aux_idle_level(False) == 0 and aux_idle_level(True) == 1


def test_manchester_error_found():
    segments, _, window = manchester_encode([0x90, 0x00, 0x10], 200, error_bit=13)
    decoded, error = manchester_decode(sample_line(segments, 10, 1.0))
    assert error == "missing transition"
    assert decoded == [0x90]
    assert window[0] < window[1]


def test_aux_request_reply_alternation():
    channel = AuxChannelModel(reply_timeout_us=25)
    first = channel.transaction([0x90, 0x02, 0x02, 0x01], 0, 10000)
    assert first[0] == (CODE_REQUEST, 0x800 | 0x90) and first[-1] == (CODE_REQUEST, 0x400 | 0x01)
    reply = channel.transaction([0x00], 20000, 25000)
    assert reply == [(CODE_REPLY, 0xC00)]
    channel.transaction([0x90], 30000, 31000)
    # a gap longer than the timeout after a request makes the next one a request again
    late = channel.transaction([0x90], 31000 + 25001, 60000)
    assert late[0][0] == CODE_REQUEST
    channel.reset()
    assert channel.transaction([0x00], 0, 1)[0][0] == CODE_REQUEST
    broken = AuxChannelModel().transaction([0x90], 0, 1, error=True)
    assert broken == [(CODE_REQUEST, 0x890), (CODE_AUX_ERROR, 0)]


def test_aux_line_low_after_byte():
    # the line returns to its idle level after byte 0 instead of starting a stop pattern
    for invert in (False, True):
        for value in (0x90, 0x91):
            full, events, _ = manchester_encode([value], 500, invert)
            cut = events[0] + 250
            segments = []
            t = 0
            for level, duration in full:
                if t + duration >= cut:
                    segments.append((level, cut - t))
                    break
                segments.append((level, duration))
                t += duration
            segments.append((aux_idle_level(invert), 20000))
            decoded, error = manchester_decode(sample_line(segments, 10, 2.3), invert)
            assert decoded == [value] and error == "missing transition", (invert, value, decoded, error)


def test_aux_stamp_error():
    assert aux_stamp_error_ns(100, 5.0, 1.0, 112.0) == 7.0


def test_correlator_records():
    corr = CorrelatorModel()
    records, expected = corr.request(0, [0x80, 0x01, 0x02, 0x00, 0x01])
    assert records == [(CODE_TPS_WRITE, 0x001)] and expected == 1
    assert corr.class_check(0, 1, [1, 1, 1, 1]) == []
    assert corr.class_check(1, 1, [1, 2, 1, 0]) == [(CODE_CLASS_MISMATCH, 0x800 | (0b1010 << 4) | 1)]
    assert corr.expected_class(3) == 3 and corr.expected_class(4) == 4 and corr.expected_class(5) == 0
    corr.request(1, [0x90, 0x02, 0x02, 0x01])
    assert corr.reply(1, [0x00, 0x44, 0x44], [1, 1, 1, 1]) == []
    corr.request(0, [0x90, 0x02, 0x02, 0x01])
    assert corr.reply(0, [0x00, 0x04, 0x40], [1, 1, 1, 1]) == [(CODE_LOCK_MISMATCH, (0b0110 << 4) | 0xF)]
    assert corr.reply(0, [0x00, 0x04, 0x40], [1, 1, 1, 1]) == []
    assert corr.request(0, [0x80, 0x01, 0x03, 0x00, 0x01]) == ([], None)


def test_correlator_lost_records():
    corr = CorrelatorModel()
    assert corr.request(0, [0x80, 0x01, 0x02, 0x00, 0x01], lost=True) == ([], None)
    corr.request(0, [0x90, 0x02, 0x02, 0x01])
    assert corr.reply(0, [0x00, 0x04, 0x40], [1, 1, 1, 1], lost=True) == []
    assert corr.reply(0, [0x00, 0x04, 0x40], [1, 1, 1, 1]) == []
    # a status read that lost a record arms nothing for the next reply
    corr.request(1, [0x90, 0x02, 0x02, 0x01], lost=True)
    assert corr.reply(1, [0x00, 0x04, 0x40], [1, 1, 1, 1]) == []


def test_trigger_unit():
    unit = TriggerUnitModel()
    unit.masks = [1 << (4 * 0 + 2), 1 << (4 * 5 + 0), 0xFFFFFFFF, 0]
    unit.enable = 0b0011
    unit.freeze_on = 0b0010
    fired, data = unit.cycle([0b0100, 0, 0, 0, 0, 0, 0, 0])
    assert fired == 1 and data == (1 << 8) | 0b1 and not unit.frozen
    fired, data = unit.cycle([0, 0, 0, 0, 0, 0b0001, 0, 0])
    # lane B1 is column 1's B lane, bit 3
    assert fired == 2 and data == (2 << 8) | (1 << 3) and unit.frozen
    fired, data = unit.cycle([0b1000, 0, 0, 0, 0, 0, 0, 0])
    assert fired == 0 and data is None
    assert unit.count == 2


def test_record_queue_losses():
    queue = RecordQueue(SOURCE_TRIGGER, 4)
    for n in range(7):
        queue.push(pack_record(10 + n, SOURCE_TRIGGER, 0x60, 0x101))
    assert queue.lost == 3 and queue.lost_counter == 3
    delivered = [queue.pop() for _ in range(4)]
    queue.push(pack_record(40, SOURCE_TRIGGER, 0x60, 0x102))
    loss = queue.pop()
    assert unpack_record(loss) == (40, SOURCE_TRIGGER, CODE_LOST, 3)
    assert unpack_record(queue.pop())[0] == 40
    assert all(in_stream_order(a, b) for a, b in zip(delivered + [loss], delivered[1:] + [loss]))


def test_address_windows():
    assert address_window(0x00070) == ("top", 0x70)
    assert address_window(0x0FFFF) == ("top", 0xFFFC)
    assert address_window(0x10000) == ("lane", 0, 0)
    assert address_window(0x13FFC) == ("lane", 0, 0xFFF)
    assert address_window(0x14000) == ("decerr",)
    assert address_window(0x8200C) == ("lane", 7, 0x803)
    assert address_window(0x90000) == ("decerr",)
    assert address_window(0xFFFFF) == ("decerr",)


def test_payload_ring_freeze_and_wrap():
    ring = PayloadRing()
    for n in range(300):
        ring.write(n, frozen=200 <= n < 210)
    assert ring.pointer_register() == ((290 & 0xFF) | 0x100)
    assert ring.entries[(290 - 1) & 0xFF] == 299


# Generated vectors

def read_hex(name):
    path = os.path.join(gen_vectors.CASES, name)
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by model/gen_vectors.py")
    return [int(line, 16) for line in lines[1:] if line and not line.startswith("//")]


def test_generated_blocks_match_model():
    if not os.path.exists(os.path.join(gen_vectors.CASES, "lane0_blocks.hex")):
        raise AssertionError("tests/cases is empty: run model/gen_vectors.py")
    configs, streams = gen_vectors.lanes(random.Random(20240611))
    for lane in (0, 3, 6):
        entries = read_hex("lane%d_blocks.hex" % lane)
        cfg = configs[lane]
        model = LaneModel(cfg, comparator_count=6)
        model.lock.locked = True
        for n, (header, line) in enumerate(streams[lane][0][:200]):
            word = entries[n]
            assert (word >> 284) & 0xF == header
            assert (word >> 156) & MASK128 == line
            desc = (word >> 28) & MASK128
            assert model.descrambler.block(header, line) == desc
            assert (word >> 24) & 0xF == classify(desc, line, cfg)[0]


def test_broken_transactions_cannot_resynchronise():
    # after the injected error the decoder hunts for a preamble: the rest of the
    # transaction must hold no run of eight zeros that it could take for one
    from top_model import manchester_bits
    for values, _, _, error_bit in gen_vectors.aux_transactions():
        if error_bit is None:
            continue
        rest = manchester_bits(values)[error_bit + 1:]
        run = 0
        for bit in rest:
            run = run + 1 if bit == 0 else 0
            assert run < 8


def test_generated_aux_table_in_step():
    # the bench plays transactions by index, so the file must be what the generator writes now
    words = read_hex("aux_transactions.hex")
    assert words == [int(line, 16) for line in gen_vectors.aux_lines()]
    assert len(words) <= 4096


def test_generated_config_round_trip():
    words = read_hex("lane_config.hex")
    assert words[-1] >> 56 == 0xFF
    lanes_seen = {(w >> 48) & 0xFF for w in words[:-1]}
    assert lanes_seen == set(range(8))


def main():
    tests = [(name, obj) for name, obj in sorted(globals().items()) if name.startswith("test_") and callable(obj)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
            print("PASS %s" % name)
        except Exception as error:  # report every failing test, not only the first
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
