# Alyara-CFE reference model

import zlib
from dataclasses import dataclass, field

# Link format
MAXIMUM_FRAME = 1522
VLAN_ETHERTYPE = 0x8100
AVTP_ETHERTYPE = 0x22F0
CVF_SUBTYPE = 0x03
AVTP_HEADER = 24

# Reorder window
WINDOW = 4
SEQUENCE_SPACE = 256
AHEAD_LIMIT = 128
LOST_FIELD_LIMIT = 7

# Sizes and defaults
PORTS = 4
ENTRY_STRIDE = 16
KEY_MASK = 0xFFFFFFFF
DEFAULT_MAX_TRANSIT = 2_000_000

# Close status
STATUS_GOOD = "GOOD"
STATUS_FRAME_ERROR = "FRAME_ERROR"
STATUS_LENGTH_ERROR = "LENGTH_ERROR"
STATUS_OVERFLOW = "OVERFLOW"

PORT_COUNTERS = ("GOOD", "CRC_ERROR", "UNKNOWN_STREAM", "BAD_FORMAT", "OVERFLOW",
                 "LENGTH_ERROR", "ABORTED")
TOP_COUNTERS = ("POOL_DROP", "LOST", "DUPLICATE", "TIMEOUT", "LATE", "EARLY", "RECORDS")


@dataclass
class StreamEntry:
    stream_id: int
    format_code: int
    enable: bool = True


@dataclass
class Frame:
    data: bytes
    now: int = 0
    xgmii_error: bool = False
    abort: bool = False
    overflow: bool = False
    pool_drop: bool = False


@dataclass
class AgeOut:
    entry: int
    now: int = 0


@dataclass
class Fragment:
    entry: int
    seq: int
    tv: bool
    ptime: int
    payload: bytes
    status: str


@dataclass
class Record:
    port: int
    entry: int
    seq: int
    tv: bool
    ptime: int
    payload: bytes
    lost: int = 0
    late: bool = False
    early: bool = False
    key: int = 0

    @property
    def stream(self):
        return self.port * ENTRY_STRIDE + self.entry

    @property
    def length(self):
        return len(self.payload)


@dataclass
class Result:
    records: dict = field(default_factory=lambda: {port: [] for port in range(PORTS)})
    port_counters: dict = field(
        default_factory=lambda: {port: dict.fromkeys(PORT_COUNTERS, 0) for port in range(PORTS)})
    top_counters: dict = field(
        default_factory=lambda: {port: dict.fromkeys(TOP_COUNTERS, 0) for port in range(PORTS)})


def before(first, second):
    return ((first - second) & KEY_MASK) >= 1 << 31


def crc_good(data):
    if len(data) < 4:
        return False
    return zlib.crc32(data[:-4]) == int.from_bytes(data[-4:], "little")


def match_entry(table, stream_id):
    for entry in sorted(table):
        if table[entry].enable and table[entry].stream_id == stream_id:
            return entry
    return None


def parse_frame(frame, table, counters):
    data = frame.data
    overlong = len(data) > MAXIMUM_FRAME
    body = data[:MAXIMUM_FRAME] if overlong else data[:-4]

    # Count a frame that carries no descriptor
    def close_without_descriptor(decided):
        if frame.abort:
            return None
        if frame.xgmii_error or not crc_good(data):
            counters["CRC_ERROR"] += 1
        elif not decided:
            counters["LENGTH_ERROR"] += 1
        return None

    # Read Ethernet and VLAN header
    if len(body) < 14:
        return close_without_descriptor(False)
    offset = 12
    ethertype = int.from_bytes(body[offset:offset + 2], "big")
    if ethertype == VLAN_ETHERTYPE:
        if len(body) < 18:
            return close_without_descriptor(False)
        offset += 4
        ethertype = int.from_bytes(body[offset:offset + 2], "big")
    avtp = offset + 2

    # A frame that ends before the stream ID position is a length error even when its
    # EtherType already shows that it is not AVTP.
    if len(body) < avtp + 12:
        return close_without_descriptor(False)

    # Check EtherType, subtype and sv
    if ethertype != AVTP_ETHERTYPE or body[avtp] != CVF_SUBTYPE or not body[avtp + 1] & 0x80:
        return close_without_descriptor(True)

    # Match the stream ID
    entry = match_entry(table, int.from_bytes(body[avtp + 4:avtp + 12], "big"))
    if entry is None:
        counters["UNKNOWN_STREAM"] += 1
        return close_without_descriptor(True)

    # Check the format against the matched entry
    if len(body) < avtp + 18:
        return close_without_descriptor(False)
    if int.from_bytes(body[avtp + 16:avtp + 18], "big") != table[entry].format_code:
        counters["BAD_FORMAT"] += 1
        return close_without_descriptor(True)

    # Take the descriptor fields
    tv = bool(body[avtp + 1] & 0x01)
    seq = body[avtp + 2]
    ptime = int.from_bytes(body[avtp + 12:avtp + 16], "big")

    # Keep exactly stream_data_length payload bytes
    start = avtp + AVTP_HEADER
    short = len(body) < avtp + 22
    if not short:
        length = int.from_bytes(body[avtp + 20:avtp + 22], "big")
        short = len(body) < start + length
    payload = b"" if short else bytes(body[start:start + length])

    # An over-long fragment closes at its 1,523rd byte, so its FCS is never checked.
    frame_error = frame.xgmii_error or (not overlong and not crc_good(data))

    # Close with the highest-priority status
    if frame.abort:
        status, counter = STATUS_FRAME_ERROR, "ABORTED"
    elif frame_error:
        status, counter = STATUS_FRAME_ERROR, "CRC_ERROR"
    elif frame.overflow:
        status, counter = STATUS_OVERFLOW, "OVERFLOW"
    elif overlong or short:
        status, counter = STATUS_LENGTH_ERROR, "LENGTH_ERROR"
    else:
        status, counter = STATUS_GOOD, "GOOD"
    counters[counter] += 1
    return Fragment(entry, seq, tv, ptime, payload, status)


HOLE = object()


class ReorderStream:
    def __init__(self):
        self.base = None
        self.slots = {}
        self.skipped = 0


class TopModel:
    def __init__(self, max_transit, result):
        self.max_transit = max_transit
        self.result = result
        self.streams = {}
        self.previous_key = {}

    def stream(self, port, entry):
        return self.streams.setdefault((port, entry), ReorderStream())

    # Ingress

    def take_fragment(self, port, fragment, frame):
        counters = self.result.top_counters[port]
        state = self.stream(port, fragment.entry)
        if fragment.status != STATUS_GOOD or frame.pool_drop:
            counters["POOL_DROP"] += 1
            self.place(port, state, fragment.seq, HOLE, frame.now)
            return
        record = Record(port, fragment.entry, fragment.seq, fragment.tv, fragment.ptime,
                        fragment.payload)
        self.place(port, state, fragment.seq, record, frame.now)

    # Reorder

    def place(self, port, state, seq, item, now):
        counters = self.result.top_counters[port]

        # Mark a hole only in an empty slot of the window, so a lost report never sets a
        # base, ends a wait or counts as a duplicate.
        if item is HOLE:
            if state.base is None or seq in state.slots:
                return
            if (seq - state.base) % SEQUENCE_SPACE >= WINDOW:
                return
            state.slots[seq] = HOLE
            self.drain(port, state, now)
            return

        if state.base is None:
            state.base = seq
        distance = (seq - state.base) % SEQUENCE_SPACE

        # Drop a stale or repeated number
        if distance >= AHEAD_LIMIT:
            counters["DUPLICATE"] += 1
            return

        # End the wait for a number far ahead
        if distance >= WINDOW:
            new_base = (seq - (WINDOW - 1)) % SEQUENCE_SPACE
            while state.base != new_base:
                self.pass_head(port, state, now)

        # Store unless the slot is taken
        if seq in state.slots:
            counters["DUPLICATE"] += 1
            return
        state.slots[seq] = item
        self.drain(port, state, now)

    def pass_head(self, port, state, now):
        item = state.slots.pop(state.base, None)
        if isinstance(item, Record):
            self.release(port, state, item, now)
        else:
            state.skipped += 1
            self.result.top_counters[port]["LOST"] += 1
        state.base = (state.base + 1) % SEQUENCE_SPACE

    def drain(self, port, state, now):
        while state.base in state.slots:
            self.pass_head(port, state, now)

    def age_out(self, port, event):
        counters = self.result.top_counters[port]
        state = self.stream(port, event.entry)
        waiting = any(isinstance(item, Record) for item in state.slots.values())

        # Restart an empty window on the next commit
        if not waiting:
            state.base = None
            state.slots.clear()
            return

        # Pass every number before the first committed slot
        while not isinstance(state.slots.get(state.base), Record):
            counters["TIMEOUT"] += 1
            self.pass_head(port, state, event.now)
        self.drain(port, state, event.now)

    # Release queue

    def release(self, port, state, record, now):
        counters = self.result.top_counters[port]
        record.lost = min(state.skipped, LOST_FIELD_LIMIT)
        state.skipped = 0
        record.key, record.late, record.early = self.clamp(port, record, now)
        self.previous_key[port] = record.key
        counters["RECORDS"] += 1
        counters["LATE"] += record.late
        counters["EARLY"] += record.early
        self.result.records[port].append(record)

    def clamp(self, port, record, now):
        now_key = now & KEY_MASK
        limit = (now + self.max_transit) & KEY_MASK
        if not record.tv:
            previous = self.previous_key.get(port)
            if previous is not None and not before(previous, now_key):
                return previous, False, False
            return now_key, False, False
        if before(record.ptime, now_key):
            return now_key, True, False
        if before(limit, record.ptime):
            return limit, False, True
        return record.ptime, False, False


def run(tables, traffic, max_transit=DEFAULT_MAX_TRANSIT):
    result = Result()
    top = TopModel(max_transit, result)
    for port, item in traffic:
        if isinstance(item, AgeOut):
            top.age_out(port, item)
            continue
        fragment = parse_frame(item, tables.get(port, {}), result.port_counters[port])
        if fragment is not None:
            top.take_fragment(port, fragment, item)
    return result


def merge_order(result):
    queues = {port: list(records) for port, records in result.records.items()}
    order = []
    while any(queues.values()):
        heads = [port for port in sorted(queues) if queues[port]]

        # Pick the earliest head, lowest port on a tie or with no winner
        winner = heads[0]
        for port in heads:
            key = queues[port][0].key
            if not any(before(queues[other][0].key, key) for other in heads):
                winner = port
                break
        order.append(queues[winner].pop(0))
    return order
