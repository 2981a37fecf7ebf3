import random

import pytest

from engine_model import (
    ADDR_CONTROL, ADDR_EVICT_COUNT, ADDR_ID, ADDR_LATE_COUNT, ADDR_MATCH_COUNT,
    ADDR_MISS_COUNT, ADDR_REJECT_COUNT, ADDR_TOLERANCE, FLAG_CROSSED, FLAG_MATCHED,
    FLAG_NO_RECORD, FLAG_OUTSIDE_TOLERANCE, ID_VALUE, MASK24, MASK48, Engine,
    key_for, key_hash, key_place, key_unhash, make_event, make_quote, make_reference,
    record_ts, run,
)

KEY = 0x00C0DE
OTHER_KEY = 0x123456


def flush(engine, ts):
    engine.push_reference(ts, watermark=True)
    engine.push_event(ts, watermark=True)


def flags(engine):
    return [record.flags for record in engine.egress]


def quotes(engine):
    return [record.quote for record in engine.egress]


# tie rule

def test_event_goes_first_on_equal_timestamps():
    engine = Engine()
    engine.push_reference(make_reference(100, KEY, 0xAA))
    engine.push_event(make_event(100, KEY))
    assert flags(engine) == [FLAG_NO_RECORD]
    assert engine.references.pending

    flush(engine, 1000)
    assert engine.lookup(KEY).quote == 0xAA


def test_exact_match_lets_equal_reference_first():
    engine = Engine(exact_match=True)
    engine.push_reference(make_reference(100, KEY, 0xAA))
    engine.push_event(make_event(100, KEY))
    flush(engine, 1000)
    assert flags(engine) == [FLAG_MATCHED]
    assert quotes(engine) == [0xAA]


@pytest.mark.parametrize("reference_first", [True, False])
def test_exact_match_order_does_not_depend_on_arrival(reference_first):
    engine = Engine(exact_match=True)
    if reference_first:
        engine.push_reference(make_reference(100, KEY, 0xAA))
        engine.push_event(make_event(100, KEY))
    else:
        engine.push_event(make_event(100, KEY))
        engine.push_reference(make_reference(100, KEY, 0xAA))
    flush(engine, 1000)
    assert flags(engine) == [FLAG_MATCHED]
    assert quotes(engine) == [0xAA]


def test_exact_match_event_waits_for_watermark_above_it():
    engine = Engine(exact_match=True)
    engine.push_event(make_event(100, KEY))
    engine.push_reference(100, watermark=True)
    assert engine.egress == []

    engine.push_reference(make_reference(100, KEY, 0xBB))
    engine.push_reference(101, watermark=True)
    assert quotes(engine) == [0xBB]


def test_largest_timestamp_is_released_only_in_the_base():
    for options, released in [({}, True), ({"exact_match": True}, False)]:
        engine = Engine(**options)
        engine.push_reference(make_reference(MASK48, KEY, 0xAA))
        engine.push_event(make_event(MASK48, KEY))
        flush(engine, MASK48)
        assert bool(engine.egress) == released
        assert bool(engine.events.pending) != released


def test_exact_match_reference_leaves_on_level_watermark():
    engine = Engine(exact_match=True)
    engine.push_reference(make_reference(100, KEY, 0xCC))
    engine.push_event(99, watermark=True)
    assert engine.references.pending

    engine.push_event(100, watermark=True)
    assert not engine.references.pending
    assert engine.lookup(KEY).quote == 0xCC


# watermarks and floors

def test_event_waits_for_reference_watermark():
    engine = Engine()
    engine.push_reference(make_reference(10, KEY, 0x11))
    engine.push_event(make_event(50, KEY))
    assert engine.egress == []

    engine.push_reference(49, watermark=True)
    assert engine.egress == []

    engine.push_reference(50, watermark=True)
    assert flags(engine) == [FLAG_MATCHED]
    assert quotes(engine) == [0x11]


def test_reference_waits_for_later_event_watermark():
    engine = Engine()
    engine.push_reference(make_reference(50, KEY, 0x22))
    engine.push_event(50, watermark=True)
    assert engine.references.pending

    engine.push_event(51, watermark=True)
    assert not engine.references.pending
    assert engine.lookup(KEY).ts == 50


def test_watermark_below_floor_has_no_effect():
    engine = Engine()
    engine.push_event(make_event(300, KEY))
    engine.push_event(200, watermark=True)
    assert engine.events.floor == 300
    assert engine.counters["late"] == 0


def test_watermark_does_not_overtake_record_in_flight():
    engine = Engine()
    engine.push_reference(make_reference(50, KEY, 0x50))
    engine.push_reference(make_reference(200, KEY, 0x200))
    engine.push_event(make_event(100, KEY))
    engine.push_event(300, watermark=True)
    engine.push_event(make_event(300, KEY))
    flush(engine, 1000)
    assert quotes(engine) == [0x50, 0x200]


def test_late_records_are_raised_and_counted():
    engine = Engine()
    engine.push_reference(make_reference(500, KEY, 0x1))
    engine.push_reference(make_reference(400, OTHER_KEY, 0x2))
    engine.push_event(make_event(700, KEY))
    engine.push_event(make_event(600, OTHER_KEY, payload=0x77))
    flush(engine, 1000)

    assert engine.lookup(OTHER_KEY).ts == 500
    assert [record_ts(record.record) for record in engine.egress] == [700, 700]
    assert engine.egress[1].record >> 72 == 0x77
    assert engine.read_register(ADDR_LATE_COUNT) == 2


def test_result_does_not_depend_on_arrival_interleaving():
    generator = random.Random(5)
    keys = [generator.getrandbits(24) for _ in range(20)]
    references = []
    events = []
    ts = 0
    for _ in range(400):
        ts += generator.choice([0, 0, 1, 2, 5])
        key = generator.choice(keys)
        if generator.random() < 0.5:
            references.append((make_reference(ts, key, generator.getrandbits(128)), False))
        else:
            events.append((make_event(ts, key, generator.getrandbits(184)), False))
    references.append((ts + 1, True))
    events.append((ts + 1, True))

    expected = run(references, events).egress
    for trial in range(5):
        engine = Engine()
        reference_index = 0
        event_index = 0
        while reference_index < len(references) or event_index < len(events):
            take_reference = event_index == len(events) or (
                reference_index < len(references) and generator.random() < 0.5)
            if take_reference:
                engine.push_reference(*references[reference_index])
                reference_index += 1
            else:
                engine.push_event(*events[event_index])
                event_index += 1
        assert engine.egress == expected


# update rule and eviction

def test_equal_or_older_update_loses():
    engine = Engine()
    engine.push_reference(make_reference(100, KEY, 0xA))
    engine.push_reference(make_reference(100, KEY, 0xB))
    engine.push_reference(make_reference(90, KEY, 0xC))
    engine.push_event(make_event(200, KEY))
    flush(engine, 1000)
    assert quotes(engine) == [0xA]

    engine = Engine(exact_match=True)
    engine.push_reference(make_reference(100, KEY, 0xA))
    engine.push_reference(make_reference(100, KEY, 0xB))
    flush(engine, 1000)
    assert engine.lookup(KEY).quote == 0xB


def test_exact_match_keeps_later_of_equal_updates():
    engine = Engine(exact_match=True)
    for quote in (0xA, 0xB, 0xC):
        engine.push_reference(make_reference(100, KEY, quote))
    engine.push_event(make_event(100, KEY))
    flush(engine, 1000)
    assert quotes(engine) == [0xC]

    # a late reference is raised to the floor, so it ties and replaces too
    engine = Engine(exact_match=True)
    engine.push_reference(make_reference(100, KEY, 0xA))
    engine.push_reference(make_reference(90, KEY, 0xD))
    engine.push_event(make_event(100, KEY))
    flush(engine, 1000)
    assert quotes(engine) == [0xD]
    assert engine.read_register(ADDR_LATE_COUNT) == 1


def test_exact_match_leaves_eviction_order():
    keys = [key_for(1, 200, tag) for tag in (1, 2, 3)]
    engine = Engine(exact_match=True)
    for index, key in enumerate(keys):
        engine.push_reference(make_reference(40, key, index + 1))
    flush(engine, 100)
    assert engine.lookup(keys[0]) is None
    assert engine.store[1][200][0].quote == 3
    assert engine.read_register(ADDR_EVICT_COUNT) == 1


def test_exact_match_tie_evicts_record_of_previous_reference():
    first, second, third, fourth = (key_for(0, 33, tag) for tag in (21, 22, 23, 24))
    engine = Engine(exact_match=True)
    for index, key in enumerate((first, second, third, fourth)):
        engine.push_reference(make_reference(10, key, index + 1))
    for key in (first, second, third, fourth):
        engine.push_event(make_event(10, key))
    flush(engine, 100)

    assert flags(engine) == [FLAG_NO_RECORD, FLAG_MATCHED, FLAG_NO_RECORD, FLAG_MATCHED]
    assert quotes(engine) == [0, 2, 0, 4]
    assert engine.read_register(ADDR_EVICT_COUNT) == 2


class LossWatch(Engine):
    def __init__(self, **options):
        self.losses = 0
        super().__init__(**options)

    def update_wins(self, ts, stored_ts):
        wins = super().update_wins(ts, stored_ts)
        self.losses += not wins
        return wins


@pytest.mark.parametrize("exact_match", [False, True])
def test_update_loss_reached_only_in_the_base(exact_match):
    generator = random.Random(11)
    keys = [key_for(bank, 5, tag) for bank in range(4) for tag in range(3)]
    engine = LossWatch(exact_match=exact_match)
    ts = 1000
    for _ in range(5000):
        ts += generator.choice([0, 0, 1, 2])
        record_ts = ts - generator.randint(1, 20) if generator.random() < 0.1 else ts
        key = generator.choice(keys)
        if generator.random() < 0.6:
            engine.push_reference(make_reference(record_ts, key, generator.getrandbits(128)))
        else:
            engine.push_event(make_event(record_ts, key))
        if generator.random() < 0.05:
            engine.push_reference(ts - generator.randint(0, 3), watermark=True)
        if generator.random() < 0.05:
            engine.push_event(ts - generator.randint(0, 3), watermark=True)
    flush(engine, ts + 1)

    assert engine.read_register(ADDR_LATE_COUNT) > 0
    assert (engine.losses == 0) == exact_match


def test_set_conflict_evicts_older_way():
    first, second, third = (key_for(2, 17, tag) for tag in (5, 6, 7))
    engine = Engine()
    engine.push_reference(make_reference(10, second, 0x2))
    engine.push_reference(make_reference(11, first, 0x1))
    engine.push_reference(make_reference(12, third, 0x3))
    flush(engine, 100)

    assert engine.lookup(second) is None
    assert engine.lookup(first).quote == 0x1
    assert engine.store[2][17][0].tag == 7
    assert engine.read_register(ADDR_EVICT_COUNT) == 1


def test_equal_timestamps_evict_way_zero():
    keys = [key_for(1, 200, tag) for tag in (1, 2, 3)]
    engine = Engine()
    for index, key in enumerate(keys):
        engine.push_reference(make_reference(40, key, index + 1))
    flush(engine, 100)
    assert engine.lookup(keys[0]) is None
    assert engine.store[1][200][0].quote == 3
    assert engine.store[1][200][1].quote == 2


# tolerance and egress flags

@pytest.mark.parametrize("control, tolerance, difference, expected", [
    (0x3, 100, 100, FLAG_MATCHED),
    (0x3, 100, 101, FLAG_OUTSIDE_TOLERANCE),
    (0x3, 0xFFFFFFFF, 1 << 32, FLAG_OUTSIDE_TOLERANCE),
    (0x2, 0, 1 << 40, FLAG_MATCHED),
])
def test_tolerance(control, tolerance, difference, expected):
    engine = Engine()
    engine.write_register(ADDR_CONTROL, control)
    engine.write_register(ADDR_TOLERANCE, tolerance)
    engine.push_reference(make_reference(1000, KEY, 0xFEED))
    engine.push_event(make_event(1000 + difference, KEY))
    flush(engine, MASK48)

    assert flags(engine) == [expected]
    assert quotes(engine) == [0xFEED if expected == FLAG_MATCHED else 0]


def test_crossed_quote_is_off_by_default():
    crossed = make_quote(bid_price=120, bid_size=1, ask_price=100, ask_size=1)
    for options, control, expected in [
        ({}, 0x7, FLAG_MATCHED),
        ({"crossed_quote": True}, 0x3, FLAG_MATCHED),
        ({"crossed_quote": True}, 0x7, FLAG_CROSSED),
    ]:
        engine = Engine(**options)
        engine.write_register(ADDR_CONTROL, control)
        engine.push_reference(make_reference(10, KEY, crossed))
        engine.push_event(make_event(20, KEY))
        flush(engine, 100)
        assert flags(engine) == [expected]


@pytest.mark.parametrize("bid, ask, control, expected", [
    (99, 100, 0x7, FLAG_MATCHED),
    (100, 100, 0x7, FLAG_CROSSED),
    (101, 100, 0x7, FLAG_CROSSED),
    (0xFFFFFFFF, 0, 0x7, FLAG_CROSSED),
    (0, 0xFFFFFFFF, 0x7, FLAG_MATCHED),
    (0, 0, 0x7, FLAG_CROSSED),
    (0x80000000, 0x7FFFFFFF, 0x7, FLAG_CROSSED),
    (0x7FFFFFFF, 0x80000000, 0x7, FLAG_MATCHED),
    (101, 100, 0x3, FLAG_MATCHED),
    (101, 100, 0x4, FLAG_CROSSED),
])
def test_crossed_quote_compare(bid, ask, control, expected):
    quote = make_quote(bid_price=bid, bid_size=0xFFFFFFFF, ask_price=ask, ask_size=0)
    engine = Engine(crossed_quote=True)
    engine.write_register(ADDR_CONTROL, control)
    engine.push_reference(make_reference(10, KEY, quote))
    engine.push_event(make_event(20, KEY))
    flush(engine, 100)

    assert flags(engine) == [expected]
    assert quotes(engine) == [quote if expected == FLAG_MATCHED else 0]
    counted = engine.count_en
    assert engine.read_register(ADDR_MATCH_COUNT) == int(counted and expected == FLAG_MATCHED)
    assert engine.read_register(ADDR_REJECT_COUNT) == int(counted and expected == FLAG_CROSSED)


def test_crossed_quote_after_miss_and_tolerance():
    crossed = make_quote(bid_price=120, bid_size=1, ask_price=100, ask_size=1)
    engine = Engine(crossed_quote=True)
    engine.write_register(ADDR_CONTROL, 0x7)
    engine.write_register(ADDR_TOLERANCE, 50)
    engine.push_reference(make_reference(1000, KEY, crossed))
    engine.push_event(make_event(1040, KEY))
    engine.push_event(make_event(1060, KEY))
    engine.push_event(make_event(1060, OTHER_KEY))
    flush(engine, 2000)

    assert flags(engine) == [FLAG_CROSSED, FLAG_OUTSIDE_TOLERANCE, FLAG_NO_RECORD]
    assert engine.read_register(ADDR_REJECT_COUNT) == 2
    assert engine.read_register(ADDR_MISS_COUNT) == 1
    assert engine.read_register(ADDR_MATCH_COUNT) == 0


def test_crossed_quote_with_tolerance_check_off():
    crossed = make_quote(bid_price=120, bid_size=1, ask_price=100, ask_size=1)
    engine = Engine(crossed_quote=True)
    engine.write_register(ADDR_CONTROL, 0x6)
    engine.write_register(ADDR_TOLERANCE, 5)
    engine.push_reference(make_reference(1000, KEY, crossed))
    engine.push_event(make_event(2000, KEY))
    flush(engine, 3000)
    assert flags(engine) == [FLAG_CROSSED]
    assert engine.read_register(ADDR_REJECT_COUNT) == 1


def test_crossed_quote_enable_and_update():
    crossed = make_quote(bid_price=5, bid_size=1, ask_price=5, ask_size=1)
    plain = make_quote(bid_price=4, bid_size=9, ask_price=5, ask_size=1)
    engine = Engine(crossed_quote=True)
    engine.push_reference(make_reference(10, KEY, crossed))
    engine.push_event(make_event(11, KEY))
    flush(engine, 12)
    engine.write_register(ADDR_CONTROL, 0xFFFFFFFF)
    assert engine.read_register(ADDR_CONTROL) == 0x7
    engine.push_event(make_event(13, KEY))
    engine.push_reference(make_reference(14, KEY, plain))
    engine.push_event(make_event(15, KEY))
    flush(engine, 20)

    assert flags(engine) == [FLAG_MATCHED, FLAG_CROSSED, FLAG_MATCHED]
    assert quotes(engine) == [crossed, 0, plain]


def test_control_bit_two_reads_zero_without_crossed_quote():
    engine = Engine()
    engine.write_register(ADDR_CONTROL, 0xFFFFFFFF)
    assert engine.read_register(ADDR_CONTROL) == 0x3


# registers

def test_counters_and_count_enable():
    engine = Engine()
    engine.push_reference(make_reference(10, KEY, 0x1))
    engine.push_event(make_event(20, KEY))
    engine.push_event(make_event(20, OTHER_KEY))
    flush(engine, 100)
    assert engine.read_register(ADDR_MATCH_COUNT) == 1
    assert engine.read_register(ADDR_MISS_COUNT) == 1
    assert engine.read_register(ADDR_REJECT_COUNT) == 0

    engine.write_register(ADDR_MATCH_COUNT, 0x1234)
    assert engine.read_register(ADDR_MATCH_COUNT) == 0

    engine.write_register(ADDR_CONTROL, 0x1)
    engine.push_event(make_event(200, OTHER_KEY))
    flush(engine, 300)
    assert engine.read_register(ADDR_MISS_COUNT) == 1
    assert engine.read_register(ADDR_CONTROL) == 0x1
    assert engine.read_register(ADDR_ID) == ID_VALUE
    assert engine.read_register(0x0024) == 0


def test_revision_in_id_low_byte():
    assert Engine().read_register(ADDR_ID) == 0x414A4501
    assert Engine(exact_match=True).read_register(ADDR_ID) == 0x414A4502
    assert Engine(crossed_quote=True).read_register(ADDR_ID) == 0x414A4503
    with pytest.raises(ValueError):
        Engine(exact_match=True, crossed_quote=True)


# key hash

def test_hash_is_invertible():
    generator = random.Random(3)
    for key in [0, 1, MASK24, 0x800000] + [generator.getrandbits(24) for _ in range(20000)]:
        assert key_unhash(key_hash(key)) == key
        assert key_hash(key_unhash(key)) == key


def test_hash_example_and_placement():
    x1 = 0x123456 ^ 0x000123
    x2 = (x1 * 0x9E3779) & MASK24
    assert key_hash(0x123456) == x2 ^ (x2 >> 12)
    assert key_place(key_for(3, 0xAB, 0x1234)) == (3, 0xAB, 0x1234)
