# Alyara-CFE reference model

import zlib
from dataclasses import dataclass, field

# Link format
MAXIMUM_FRAME = 1522
VLAN_ETHERTYPE = 0x8100
AVTP_ETHERTYPE = 0x22F0
CVF_SUBTYPE = 0x03
AVTP_DECIDED = 18
AVTP_LENGTH_END = 22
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
    close_pending: bool = False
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


def avtp_header(body):
    # Find the AVTP header behind at most one VLAN tag
    if len(body) < 14:
        return None, None
    ethertype = int.from_bytes(body[12:14], "big")
    if ethertype != VLAN_ETHERTYPE:
        return ethertype, body[14:]
    if len(body) < 18:
        return None, None
    return int.from_bytes(body[16:18], "big"), body[18:]


def parse_frame(frame, table, counters):
    data = frame.data
    overlong = len(data) > MAXIMUM_FRAME
    body = data[:MAXIMUM_FRAME] if overlong else data[:-4]

    # An over-long frame is closed at its 1,523rd byte, so its FCS, its end code and a later
    # rx reset are never seen.
    bad_fcs = not overlong and (frame.xgmii_error or not crc_good(data))
    aborted = frame.abort and not overlong

    # Count the end of a frame without a fragment
    def close_without_fragment(counter=None):
        if aborted:
            return None
        if bad_fcs:
            counters["CRC_ERROR"] += 1
        elif counter is not None:
            counters[counter] += 1
        return None

    # Ignore a frame that is not AVTP or ends before its sv bit
    ethertype, avtp = avtp_header(body)
    if ethertype != AVTP_ETHERTYPE or len(avtp) < 2:
        return close_without_fragment()
    if avtp[0] != CVF_SUBTYPE or not avtp[1] & 0x80:
        return close_without_fragment()

    # Count an AVTP frame that ends before byte 17
    if len(avtp) < AVTP_DECIDED:
        return close_without_fragment("LENGTH_ERROR")

    # Decide stream, format and cell buffer at byte 17
    entry = match_entry(table, int.from_bytes(avtp[4:12], "big"))
    if entry is None:
        refusal = "UNKNOWN_STREAM"
    elif int.from_bytes(avtp[16:18], "big") != table[entry].format_code:
        refusal = "BAD_FORMAT"
    elif frame.close_pending:
        refusal = "OVERFLOW"
    else:
        refusal = None
    if refusal is not None:
        counters[refusal] += 1
        return close_without_fragment()

    # Take the descriptor fields
    tv = bool(avtp[1] & 0x01)
    seq = avtp[2]
    ptime = int.from_bytes(avtp[12:16], "big")

    # Check that the frame holds its last stated payload byte
    length = None
    if len(avtp) >= AVTP_LENGTH_END:
        length = int.from_bytes(avtp[20:22], "big")
    short = length is None or (length > 0 and len(avtp) < AVTP_HEADER + length)

    # Close with the highest-priority status
    if aborted:
        status, counter = STATUS_FRAME_ERROR, "ABORTED"
    elif bad_fcs:
        status, counter = STATUS_FRAME_ERROR, "CRC_ERROR"
    elif frame.overflow:
        status, counter = STATUS_OVERFLOW, "OVERFLOW"
    elif overlong or short:
        status, counter = STATUS_LENGTH_ERROR, "LENGTH_ERROR"
    else:
        status, counter = STATUS_GOOD, "GOOD"
    counters[counter] += 1

    # Keep exactly stream_data_length bytes of a good fragment
    payload = bytes(avtp[AVTP_HEADER:AVTP_HEADER + length]) if status == STATUS_GOOD else b""
    return Fragment(entry, seq, tv, ptime, payload, status)


HOLE = object()


class ReorderStream:
    def __init__(self):
        self.base = 0
        self.slots = {}
        self.skipped = 0

        # A core reset leaves every stream waiting for a restart
        self.expired = True

    def committed(self):
        return any(isinstance(item, Record) for item in self.slots.values())

    def waiting(self):
        return self.expired and not self.committed()

    def distance(self, seq):
        return (seq - self.base) % SEQUENCE_SPACE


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
        state = self.stream(port, fragment.entry)
        if fragment.status != STATUS_GOOD or frame.pool_drop:
            self.result.top_counters[port]["POOL_DROP"] += 1
            self.report_lost(port, state, fragment.seq, frame.now)
            return
        record = Record(port, fragment.entry, fragment.seq, fragment.tv, fragment.ptime,
                        fragment.payload)
        self.commit(port, state, record, frame.now)

    # Reorder

    def report_lost(self, port, state, seq, now):
        # Ignore a loss while waiting, outside the window or on a filled slot
        if state.waiting() or state.distance(seq) >= WINDOW or seq in state.slots:
            return

        # Mark the hole and pass it if it is at the base
        state.slots[seq] = HOLE
        self.drain(port, state, now)

    def commit(self, port, state, record, now):
        counters = self.result.top_counters[port]

        # Restart on the first commit after the age ran out, without counting what the
        # window held
        if state.waiting():
            state.base = record.seq
            state.slots.clear()
            state.skipped = 0

        # Drop a stale number, a duplicate or a commit to a hole
        distance = state.distance(record.seq)
        if distance >= AHEAD_LIMIT or (distance < WINDOW and record.seq in state.slots):
            counters["DUPLICATE"] += 1
            return

        # Move the base up to seq - 3
        while state.distance(record.seq) >= WINDOW:
            self.pass_head(port, state, now)

        # Store and release from the base
        state.slots[record.seq] = record
        state.expired = False
        self.drain(port, state, now)

    def pass_head(self, port, state, now, timeout=False):
        counters = self.result.top_counters[port]
        item = state.slots.pop(state.base, None)
        if isinstance(item, Record):
            self.release(port, state, item, now)
        else:
            state.skipped += 1
            counters["LOST"] += 1
            counters["TIMEOUT"] += timeout
        state.base = (state.base + 1) % SEQUENCE_SPACE

    def drain(self, port, state, now):
        while state.base in state.slots:
            self.pass_head(port, state, now)

    def age_out(self, port, event):
        state = self.stream(port, event.entry)

        # Wait for a restart when no slot is committed
        if not state.committed():
            state.expired = True
            return

        # Pass every number before the first committed slot
        while not isinstance(state.slots.get(state.base), Record):
            self.pass_head(port, state, event.now, timeout=True)
        self.drain(port, state, event.now)

    # Release queue

    def release(self, port, state, record, now):
        counters = self.result.top_counters[port]
        state.expired = False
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
            if previous is not None and (previous - now_key) & KEY_MASK <= (limit - now_key) & KEY_MASK:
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
