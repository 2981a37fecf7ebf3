"""Transaction-level reference model of the as-of join engine."""

from dataclasses import dataclass, field

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

HASH_MULTIPLIER = 0x9E3779
HASH_INVERSE = 0xB382C9

BANKS = 4
SETS = 256
WAYS = 2

ID_VALUE = 0x414A4501
# low byte of ID in each revision
REVISION_ID = {"exact_match": 0x02, "crossed_quote": 0x03}
CONTROL_RESET = 0x00000003
TOLERANCE_RESET = 0xFFFFFFFF

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0004
ADDR_TOLERANCE = 0x0008
ADDR_STATUS = 0x000C
ADDR_MATCH_COUNT = 0x0010
ADDR_MISS_COUNT = 0x0014
ADDR_REJECT_COUNT = 0x0018
ADDR_EVICT_COUNT = 0x001C
ADDR_LATE_COUNT = 0x0020

COUNTER_ADDRESSES = {
    ADDR_MATCH_COUNT: "match",
    ADDR_MISS_COUNT: "miss",
    ADDR_REJECT_COUNT: "reject",
    ADDR_EVICT_COUNT: "evict",
    ADDR_LATE_COUNT: "late",
}

FLAG_MATCHED = 0x01
FLAG_NO_RECORD = 0x02
FLAG_OUTSIDE_TOLERANCE = 0x04
FLAG_CROSSED = 0x08


# key hash

def key_hash(key):
    x1 = key ^ (key >> 12)
    x2 = (x1 * HASH_MULTIPLIER) & MASK24
    return x2 ^ (x2 >> 12)


def key_unhash(hashed):
    x2 = hashed ^ (hashed >> 12)
    x1 = (x2 * HASH_INVERSE) & MASK24
    return x1 ^ (x1 >> 12)


def key_place(key):
    hashed = key_hash(key)
    return hashed & 0x3, (hashed >> 2) & 0xFF, hashed >> 10


def key_for(bank, set_index, tag):
    return key_unhash((tag << 10) | (set_index << 2) | bank)


# record fields

def record_ts(record):
    return record & MASK48


def record_key(record):
    return (record >> 48) & MASK24


def record_quote(record):
    return (record >> 72) & ((1 << 128) - 1)


def with_ts(record, ts):
    return (record & ~MASK48) | (ts & MASK48)


def make_quote(bid_price, bid_size, ask_price, ask_size):
    return bid_price | (bid_size << 32) | (ask_price << 64) | (ask_size << 96)


def quote_bid_price(quote):
    return quote & MASK32


def quote_ask_price(quote):
    return (quote >> 64) & MASK32


def make_reference(ts, key, quote, reserved=0):
    return (ts & MASK48) | ((key & MASK24) << 48) | (quote << 72) | (reserved << 200)


def make_event(ts, key, payload=0):
    return (ts & MASK48) | ((key & MASK24) << 48) | (payload << 72)


@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    ts: int = 0
    quote: int = 0


@dataclass
class Egress:
    data: int
    flags: int

    @property
    def record(self):
        return self.data & ((1 << 256) - 1)

    @property
    def quote(self):
        return self.data >> 256


@dataclass
class Stream:
    floor: int = 0
    pending: list = field(default_factory=list)


class Engine:
    """The engine as a function of its two input sequences.

    exact_match flips event_first to < and update_wins to >=.
    crossed_quote builds CONTROL bit 2, which turns a match with
    bid price >= ask price into a crossed result (flag bit 3) that
    REJECT_COUNT counts. Each revision reads its own ID, so the two
    options are never set together.
    """

    def __init__(self, exact_match=False, crossed_quote=False):
        if exact_match and crossed_quote:
            raise ValueError("the revisions are applied to the base one at a time")
        self.exact_match = exact_match
        self.crossed_quote = crossed_quote
        self.reset()

    @property
    def id_value(self):
        if self.exact_match:
            return (ID_VALUE & ~0xFF) | REVISION_ID["exact_match"]
        if self.crossed_quote:
            return (ID_VALUE & ~0xFF) | REVISION_ID["crossed_quote"]
        return ID_VALUE

    def reset(self):
        self.references = Stream()
        self.events = Stream()
        self.store = [[[Way() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(BANKS)]
        self.egress = []
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.control = CONTROL_RESET
        self.tolerance = TOLERANCE_RESET

    # named terms

    def event_first(self, event_ts, reference_ts):
        if self.exact_match:
            return event_ts < reference_ts
        return event_ts <= reference_ts

    def update_wins(self, ts, stored_ts):
        if self.exact_match:
            return ts >= stored_ts
        return ts > stored_ts

    @property
    def tol_en(self):
        return bool(self.control & 0x1)

    @property
    def count_en(self):
        return bool(self.control & 0x2)

    @property
    def suppress_crossed(self):
        return self.crossed_quote and bool(self.control & 0x4)

    def count(self, name, amount=1):
        if self.count_en:
            self.counters[name] = (self.counters[name] + amount) & MASK32

    # ingress

    def push_reference(self, tdata, watermark=False):
        self._accept(self.references, tdata, watermark)
        self.release()

    def push_event(self, tdata, watermark=False):
        self._accept(self.events, tdata, watermark)
        self.release()

    def _accept(self, stream, tdata, watermark):
        ts = record_ts(tdata)
        if watermark:
            stream.floor = max(stream.floor, ts)
            return
        if ts < stream.floor:
            tdata = with_ts(tdata, stream.floor)
            self.count("late")
        else:
            stream.floor = ts
        stream.pending.append(tdata)

    # merge

    def release(self):
        while True:
            event = self.events.pending[0] if self.events.pending else None
            reference = self.references.pending[0] if self.references.pending else None
            if event is not None and reference is not None:
                if self.event_first(record_ts(event), record_ts(reference)):
                    self._dispatch_event(self.events.pending.pop(0))
                else:
                    self._dispatch_reference(self.references.pending.pop(0))
            elif event is not None:
                if not self.event_first(record_ts(event), self.references.floor):
                    return
                self._dispatch_event(self.events.pending.pop(0))
            elif reference is not None:
                if self.event_first(self.events.floor, record_ts(reference)):
                    return
                self._dispatch_reference(self.references.pending.pop(0))
            else:
                return

    # bank store

    def lookup(self, key):
        bank, set_index, tag = key_place(key)
        for way in self.store[bank][set_index]:
            if way.valid and way.tag == tag:
                return way
        return None

    def _dispatch_reference(self, record):
        ts = record_ts(record)
        quote = record_quote(record)
        bank, set_index, tag = key_place(record_key(record))
        ways = self.store[bank][set_index]

        for way in ways:
            if way.valid and way.tag == tag:
                if self.update_wins(ts, way.ts):
                    way.ts = ts
                    way.quote = quote
                return

        if not ways[0].valid:
            victim = 0
        elif not ways[1].valid:
            victim = 1
        else:
            victim = 1 if ways[1].ts < ways[0].ts else 0
            self.count("evict")
        ways[victim] = Way(True, tag, ts, quote)

    # result check and egress

    def _dispatch_event(self, record):
        ts = record_ts(record)
        way = self.lookup(record_key(record))

        if way is None:
            self.egress.append(Egress(record, FLAG_NO_RECORD))
            self.count("miss")
            return

        difference = (ts - way.ts) & MASK48
        if self.tol_en and difference > self.tolerance:
            self.egress.append(Egress(record, FLAG_OUTSIDE_TOLERANCE))
            self.count("reject")
            return

        if self.suppress_crossed and quote_bid_price(way.quote) >= quote_ask_price(way.quote):
            self.egress.append(Egress(record, FLAG_CROSSED))
            self.count("reject")
            return

        self.egress.append(Egress(record | (way.quote << 256), FLAG_MATCHED))
        self.count("match")

    # register port

    def read_register(self, address):
        if address == ADDR_ID:
            return self.id_value
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_TOLERANCE:
            return self.tolerance
        if address == ADDR_STATUS:
            return 1
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]]
        return 0

    def write_register(self, address, value):
        if address == ADDR_CONTROL:
            self.control = value & (0x7 if self.crossed_quote else 0x3)
        elif address == ADDR_TOLERANCE:
            self.tolerance = value & MASK32
        elif address in COUNTER_ADDRESSES:
            self.counters[COUNTER_ADDRESSES[address]] = 0


def run(reference_beats, event_beats, **options):
    """Feed two beat lists of (tdata, watermark) and return the engine."""
    engine = Engine(**options)
    for tdata, watermark in reference_beats:
        engine.push_reference(tdata, watermark)
    for tdata, watermark in event_beats:
        engine.push_event(tdata, watermark)
    return engine
