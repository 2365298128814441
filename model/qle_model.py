from collections import OrderedDict
from dataclasses import dataclass

STAMP_MODULUS = 1 << 22
SEQUENCE_MODULUS = 1 << 14
COUNTER_MAXIMUM = (1 << 32) - 1
SUM_MAXIMUM = (1 << 48) - 1
BIN_MAXIMUM = 0xFFFF
LATENCY_MAXIMUM = STAMP_MODULUS - 1

WAYS = 4
SETS = 256
BANKS = 4
NAMESPACES = 128
RESYNC_ENTRIES = 32
CUT_SLOTS = 4
BEAT_BYTES = 64

# REGISTER MAP
ID = 0x000
CONTROL = 0x004
NVME_PORT = 0x008
AGE_LIMIT = 0x00C
HIST_SHIFT = 0x010
STATUS = 0x014
SEGMENTS_WALKED = 0x020
SEGMENTS_SKIPPED = 0x024
HEADERS_INVALID = 0x028
EVENTS_LOST = 0x02C
EVENTS_OVERFLOW = 0x030
EVENTS = 0x034
RECORDS_SENT = 0x038
RECORDS_DROPPED = 0x03C
BANK_BASE = 0x100
BANK_STRIDE = 0x20
BANK_INSERTS = 0x00
BANK_MATCHED = 0x04
BANK_MISSES = 0x08
BANK_OVERFLOW = 0x0C
BANK_AGED = 0x10
BANK_FLAGS = 0x14
STATS_COMMAND = 0x200
SNAPSHOT = 0x240
SNAPSHOT_WORDS = 12

ID_VALUE = 0x514C4501
NVME_PORT_RESET = 4420
AGE_LIMIT_RESET = 0x100000
AGE_LIMIT_CEILING = 0x200000
HIST_SHIFT_RESET = 6

GLOBAL_COUNTERS = (SEGMENTS_WALKED, SEGMENTS_SKIPPED, HEADERS_INVALID, EVENTS_LOST,
                   EVENTS_OVERFLOW, EVENTS, RECORDS_SENT, RECORDS_DROPPED)
BANK_COUNTERS = (BANK_INSERTS, BANK_MATCHED, BANK_MISSES, BANK_OVERFLOW, BANK_AGED)

# PDU TYPES
CAPSULE_COMMAND = 0x04
CAPSULE_RESPONSE = 0x05
HEADER_LENGTHS = {0x00: 128, 0x01: 128, 0x02: 24, 0x03: 24, 0x04: 72,
                  0x05: 24, 0x06: 24, 0x07: 24, 0x09: 24}
HEADER_BYTES = 24
STRICT_RESPONSE = bytes([0x05, 0x00, 0x18, 0x00, 0x18, 0x00, 0x00, 0x00])


def bank_register(bank, offset):
    return BANK_BASE + BANK_STRIDE * bank + offset


def reverse_bits(value, width):
    result = 0
    for i in range(width):
        result |= ((value >> i) & 1) << (width - 1 - i)
    return result


def key_hash(queue_pair, cid):
    return (cid & 0x3FF) ^ (cid >> 10) ^ reverse_bits(queue_pair & 0x3FF, 10)


def bank_of(queue_pair, cid):
    return key_hash(queue_pair, cid) >> 8


def set_of(queue_pair, cid):
    return key_hash(queue_pair, cid) & 0xFF


def namespace_index(nsid):
    return nsid - 1 if 1 <= nsid <= 127 else 127


def histogram_bin(latency, shift):
    if latency < (1 << shift):
        return 0
    return min(latency.bit_length() - shift, 15)


def little_endian(data, offset, length):
    return int.from_bytes(data[offset:offset + length], "little")


def big_endian(data, offset, length):
    return int.from_bytes(data[offset:offset + length], "big")


def header_is_valid(header):
    expected = HEADER_LENGTHS.get(header[0])
    plen = little_endian(header, 4, 4)
    return expected is not None and header[2] == expected and expected <= plen < (1 << 24)


def header_is_strict(common):
    if common == STRICT_RESPONSE:
        return True
    if common[0] != CAPSULE_COMMAND or common[2] != 0x48:
        return False
    flags = common[1]
    pdo = common[3]
    plen = little_endian(common, 4, 4)
    if flags & 0xFC or not (pdo == 0 or pdo >= 0x48) or not 72 <= plen < (1 << 16):
        return False
    if pdo == 0:
        return plen == (76 if flags & 1 else 72)
    return True


# RECORDS AND STATISTICS

@dataclass(frozen=True)
class Record:
    latency: int
    queue_pair: int
    cid: int
    namespace: int
    opcode: int
    status: int
    bank: int
    command_cycle: int
    response_cycle: int

    def pack(self):
        return (self.latency
                | self.queue_pair << 22
                | self.cid << 32
                | self.namespace << 48
                | self.opcode << 55
                | self.status << 63
                | self.bank << 79)


def unpack_record(value):
    return {
        "latency": value & 0x3FFFFF,
        "queue_pair": (value >> 22) & 0x3FF,
        "cid": (value >> 32) & 0xFFFF,
        "namespace": (value >> 48) & 0x7F,
        "opcode": (value >> 55) & 0xFF,
        "status": (value >> 63) & 0xFFFF,
        "bank": (value >> 79) & 0x3,
        "lost": (value >> 81) & 1,
        "sequence": (value >> 82) & 0x3FFF,
    }


class NamespaceRecord:
    def __init__(self):
        self.clear()

    def clear(self):
        self.count = 0
        self.total = 0
        self.minimum = LATENCY_MAXIMUM
        self.maximum = 0
        self.count_saturated = False
        self.sum_saturated = False
        self.bin_saturated = False
        self.seen = False
        self.bins = [0] * 16

    def update(self, latency, shift):
        if self.count == COUNTER_MAXIMUM:
            self.count_saturated = True
        else:
            self.count += 1
        if self.total + latency > SUM_MAXIMUM:
            self.total = SUM_MAXIMUM
            self.sum_saturated = True
        else:
            self.total += latency
        self.minimum = min(self.minimum, latency)
        self.maximum = max(self.maximum, latency)
        self.seen = True
        k = histogram_bin(latency, shift)
        if self.bins[k] == BIN_MAXIMUM:
            self.bin_saturated = True
        else:
            self.bins[k] += 1

    def pack(self):
        value = (self.count
                 | self.total << 32
                 | self.minimum << 80
                 | self.maximum << 102
                 | int(self.count_saturated) << 124
                 | int(self.sum_saturated) << 125
                 | int(self.bin_saturated) << 126
                 | int(self.seen) << 127)
        for k, count in enumerate(self.bins):
            value |= count << (128 + 16 * k)
        return value

    def words(self):
        value = self.pack()
        return [(value >> (32 * w)) & 0xFFFFFFFF for w in range(SNAPSHOT_WORDS)]


# TRACKING BANKS

@dataclass
class Entry:
    key: int
    stamp: int
    namespace: int
    opcode: int


@dataclass
class Event:
    completion: bool
    queue_pair: int
    cid: int
    stamp: int
    namespace: int = 0
    opcode: int = 0
    status: int = 0

    @property
    def key(self):
        return self.queue_pair << 16 | self.cid

    @property
    def bank(self):
        return bank_of(self.queue_pair, self.cid)

    @property
    def set(self):
        return set_of(self.queue_pair, self.cid)


class Bank:
    def __init__(self, number):
        self.number = number
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.counters = dict.fromkeys(BANK_COUNTERS, 0)
        self.overflow_seen = False

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAXIMUM)

    def apply(self, event, age_limit):
        ways = self.ways[event.set]

        def age(entry):
            return (event.stamp - entry.stamp) % STAMP_MODULUS

        if not event.completion:
            for way in range(WAYS):
                entry = ways[way]
                if entry is None or age(entry) >= age_limit:
                    ways[way] = Entry(event.key, event.stamp, event.namespace, event.opcode)
                    self.count(BANK_INSERTS)
                    return None
            self.count(BANK_OVERFLOW)
            self.overflow_seen = True
            return None

        matches = [way for way in range(WAYS)
                   if ways[way] is not None and ways[way].key == event.key
                   and age(ways[way]) < age_limit]
        if not matches:
            self.count(BANK_MISSES)
            return None
        way = min(matches, key=lambda w: age(ways[w]))
        entry = ways[way]
        ways[way] = None
        self.count(BANK_MATCHED)
        return entry

    def outstanding(self):
        return sum(entry is not None for ways in self.ways for entry in ways)


# RESYNC TABLE

@dataclass
class Connection:
    expected: int
    distance: int
    saved: bytes
    bytes_lost: bool = False  # the cut header's slot was taken


@dataclass
class Segment:
    queue_pair: int
    direction: int
    sequence: int
    syn: bool
    payload: bytes
    cycles: list
    truncated: bool = False


def parse_frame(data, queue_pair, beat_cycles, nvme_port):
    """The NVMe/TCP segment carried by a frame, or None for a frame that only passes through."""
    length = len(data)
    if length < 14:
        return None
    ethertype = big_endian(data, 12, 2)
    network = 14
    if ethertype == 0x8100:
        ethertype = big_endian(data, 16, 2)
        network = 18
    if ethertype == 0x0800:
        ihl = data[network] & 0x0F
        if ihl < 5 or data[network + 9] != 6 or big_endian(data, network + 6, 2) & 0x3FFF:
            return None
        transport = network + 4 * ihl
        transport_length = big_endian(data, network + 2, 2) - 4 * ihl
    elif ethertype == 0x86DD:
        if data[network + 6] != 6:
            return None
        transport = network + 40
        transport_length = big_endian(data, network + 4, 2)
    else:
        return None
    source_port = big_endian(data, transport, 2)
    destination_port = big_endian(data, transport + 2, 2)
    if nvme_port not in (source_port, destination_port):
        return None
    data_offset = data[transport + 12] >> 4
    if data_offset < 5:
        return None
    start = transport + 4 * data_offset
    stated = start + max(transport_length - 4 * data_offset, 0)
    end = max(min(stated, length), start)
    cycles = [beat_cycles[i // BEAT_BYTES] for i in range(start, end)]
    return Segment(queue_pair=queue_pair,
                   direction=int(source_port == nvme_port),
                   sequence=big_endian(data, transport + 4, 4),
                   syn=bool(data[transport + 13] & 0x02),
                   payload=bytes(data[start:end]),
                   cycles=cycles,
                   truncated=end < stated)


# BLOCK

class QleModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.nvme_port = NVME_PORT_RESET
        self.age_limit = AGE_LIMIT_RESET
        self.hist_shift = HIST_SHIFT_RESET
        self.counters = dict.fromkeys(GLOBAL_COUNTERS, 0)
        self.banks = [Bank(b) for b in range(BANKS)]
        self.namespaces = [NamespaceRecord() for _ in range(NAMESPACES)]
        self.snapshot = [0] * SNAPSHOT_WORDS
        self.table = OrderedDict()
        self.slots = []  # owners of the cut-header slots, least recently written first
        self.events = []
        self.records = []
        self.sequence = 0
        self.ambiguities = []
        self.probing = False

    # REGISTERS

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_MAXIMUM)

    def write(self, address, value):
        if address == CONTROL and value & 1:
            for name in self.counters:
                self.counters[name] = 0
            for bank in self.banks:
                bank.counters = dict.fromkeys(BANK_COUNTERS, 0)
                bank.overflow_seen = False
        elif address == NVME_PORT:
            self.nvme_port = value & 0xFFFF
        elif address == AGE_LIMIT:
            self.age_limit = min(value & 0x3FFFFF, AGE_LIMIT_CEILING)
        elif address == HIST_SHIFT:
            self.hist_shift = value & 0xF
        elif address == STATS_COMMAND:
            record = self.namespaces[value & 0x7F]
            self.snapshot = record.words()
            if value & 0x100:
                record.clear()

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == NVME_PORT:
            return self.nvme_port
        if address == AGE_LIMIT:
            return self.age_limit
        if address == HIST_SHIFT:
            return self.hist_shift
        if address == STATUS:
            return 1
        if address in self.counters:
            return self.counters[address]
        if BANK_BASE <= address < BANK_BASE + BANKS * BANK_STRIDE:
            bank = self.banks[(address - BANK_BASE) // BANK_STRIDE]
            offset = (address - BANK_BASE) % BANK_STRIDE
            if offset in bank.counters:
                return bank.counters[offset]
            if offset == BANK_FLAGS:
                return 1 | int(bank.overflow_seen) << 1
            return 0
        if SNAPSHOT <= address < SNAPSHOT + 4 * SNAPSHOT_WORDS:
            return self.snapshot[(address - SNAPSHOT) // 4]
        return 0

    def scrub(self, now):
        """Invalidates every entry aged at cycle now, as a full scrubber sweep does."""
        for bank in self.banks:
            for ways in bank.ways:
                for way, entry in enumerate(ways):
                    if entry is not None and (now - entry.stamp) % STAMP_MODULUS >= self.age_limit:
                        ways[way] = None
                        bank.count(BANK_AGED)

    # STREAM

    def probe(self, data, queue_pair, beat_cycles):
        """Cases of a frame that the specification leaves open, without changing any state."""
        table = OrderedDict((k, Connection(v.expected, v.distance, v.saved, v.bytes_lost))
                            for k, v in self.table.items())
        slots = list(self.slots)
        counters = dict(self.counters)
        ambiguities = self.ambiguities
        self.ambiguities = []
        self.probing = True
        try:
            self.frame(data, queue_pair, beat_cycles)
            found = self.ambiguities
        finally:
            self.table = table
            self.slots = slots
            self.counters = counters
            self.ambiguities = ambiguities
            self.probing = False
        return found

    def frame(self, data, queue_pair, beat_cycles):
        segment = parse_frame(data, queue_pair, beat_cycles, self.nvme_port)
        if segment is not None:
            self.segment(segment)
        return segment

    def segment(self, segment):
        connection = (segment.queue_pair, segment.direction)
        if segment.truncated:
            self.ambiguities.append("payload cut short by the frame end")
        if segment.syn:
            entry = self.remove(connection)
            if entry is not None and entry.saved:
                self.ambiguities.append("SYN discards a cut header")
            return
        if not segment.payload:
            return
        entry = self.table.get(connection)
        if entry is not None:
            difference = (segment.sequence - entry.expected) & 0xFFFFFFFF
            unknown_position = entry.bytes_lost and len(entry.saved) < 8
            if difference == 0 and not unknown_position:
                self.count(SEGMENTS_WALKED)
                self.walk(segment, entry.distance, entry.saved, entry.bytes_lost)
                return
            if difference & 0x80000000:
                if next(reversed(self.table)) != connection:
                    self.ambiguities.append("retransmission of a connection that is not the most recent")
                self.count(SEGMENTS_SKIPPED)
                return
            self.discard(entry, "gap")
        start = self.search(segment.payload, 0)
        if start is None:
            self.count(SEGMENTS_SKIPPED)
            self.remove(connection)
            return
        self.count(SEGMENTS_WALKED)
        self.walk(segment, start, b"")

    def search(self, payload, start):
        for position in range(start, len(payload) - 7):
            if header_is_strict(payload[position:position + 8]):
                if position + HEADER_BYTES > len(payload):
                    self.ambiguities.append("search finds a strict header cut by the segment end")
                return position
        return None

    def walk(self, segment, position, saved, bytes_lost=False):
        payload = segment.payload
        length = len(payload)
        connection = (segment.queue_pair, segment.direction)

        # complete a cut header
        if saved:
            needed = HEADER_BYTES - len(saved)
            header = saved + payload[:needed]
            if length < needed and not self.fails_early(header, len(saved)):
                if bytes_lost:
                    self.ambiguities.append("a cut header without its bytes is cut again")
                self.store(connection, segment, 0, header, bytes_lost)
                return
            if length < needed:
                self.count(HEADERS_INVALID)
                plen = None
            elif bytes_lost:
                plen = little_endian(header, 4, 4) if header_is_valid(header) else None
            else:
                plen = self.header(segment, header, segment.cycles[needed - 1])
            if plen is None:
                position = self.search(payload, 0)
            else:
                position = plen - len(saved)

        # walk whole headers
        while position is not None and position < length:
            if position + HEADER_BYTES > length:
                cut = payload[position:]
                if not self.fails_early(cut, 0):
                    self.store(connection, segment, 0, cut)
                    return
                self.count(HEADERS_INVALID)
                plen = None
            else:
                header = payload[position:position + HEADER_BYTES]
                plen = self.header(segment, header, segment.cycles[position + HEADER_BYTES - 1])
            if plen is None:
                following = self.search(payload, position + 1)
                if following is not None and following < position + HEADER_BYTES:
                    self.ambiguities.append("strict header inside a failed header")
                position = following
            else:
                position += plen

        if position is None:
            self.remove(connection)
            return
        self.store(connection, segment, position - length, b"")

    @staticmethod
    def fails_early(header, earlier):
        """True for a cut header whose common header is whole only now and fails validation."""
        return earlier < 8 <= len(header) and not header_is_valid(header)

    def store(self, connection, segment, distance, saved, bytes_lost=False):
        self.table.pop(connection, None)
        if len(self.table) == RESYNC_ENTRIES:
            evicted = next(iter(self.table))
            self.discard(self.remove(evicted), "eviction")
        expected = (segment.sequence + len(segment.payload)) & 0xFFFFFFFF
        self.table[connection] = Connection(expected, distance, bytes(saved), bytes_lost)
        if saved and not bytes_lost:
            self.take_slot(connection)
        elif connection in self.slots:
            self.slots.remove(connection)

    def remove(self, connection):
        if connection in self.slots:
            self.slots.remove(connection)
        return self.table.pop(connection, None)

    def take_slot(self, connection):
        """A cut header keeps its own slot, or takes a free one, or the least recently written one."""
        if connection in self.slots:
            self.slots.remove(connection)
        elif len(self.slots) == CUT_SLOTS:
            loser = self.table[self.slots.pop(0)]
            loser.bytes_lost = True
            if len(loser.saved) < 8:
                self.ambiguities.append("a cut header of fewer than eight bytes loses its slot")
            elif loser.saved[0] in (CAPSULE_COMMAND, CAPSULE_RESPONSE):
                self.count(EVENTS_LOST)
        self.slots.append(connection)

    def discard(self, entry, reason):
        """A cut capsule header that is given up counts as a lost event, unless its slot was taken before."""
        if not entry.saved or entry.bytes_lost:
            return
        if len(entry.saved) < 8 or entry.saved[0] not in (CAPSULE_COMMAND, CAPSULE_RESPONSE):
            self.ambiguities.append(f"{reason} discards a cut header that is not a whole capsule common header")
        else:
            self.count(EVENTS_LOST)

    def header(self, segment, header, stamp):
        """Validates one header and forms its event; returns PLEN, or None for a failed header."""
        if not header_is_valid(header):
            self.count(HEADERS_INVALID)
            return None
        kind = header[0]
        if kind == CAPSULE_COMMAND:
            event = Event(False, segment.queue_pair, little_endian(header, 10, 2), stamp,
                          namespace=namespace_index(little_endian(header, 12, 4)),
                          opcode=header[8])
            self.event(event)
        elif kind == CAPSULE_RESPONSE:
            event = Event(True, segment.queue_pair, little_endian(header, 20, 2), stamp,
                          status=little_endian(header, 22, 2))
            self.event(event)
        return little_endian(header, 4, 4)

    def event(self, event):
        if self.probing:
            return
        self.events.append(event)
        self.count(EVENTS)
        bank = self.banks[event.bank]
        entry = bank.apply(event, self.age_limit)
        if entry is None:
            return
        latency = (event.stamp - entry.stamp) % STAMP_MODULUS
        record = Record(latency=latency, queue_pair=event.queue_pair, cid=event.cid,
                        namespace=entry.namespace, opcode=entry.opcode, status=event.status,
                        bank=bank.number, command_cycle=entry.stamp, response_cycle=event.stamp)
        self.records.append(record)
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        self.count(RECORDS_SENT)
        self.namespaces[entry.namespace].update(latency, self.hist_shift)


def event_fifo_peak(events, depth=48):
    """Event FIFO occupancy with one event drained per cycle, from the header stamps."""
    arrivals = {}
    for event in events:
        arrivals[event.stamp] = arrivals.get(event.stamp, 0) + 1
    if not arrivals:
        return 0
    occupancy = 0
    peak = 0
    for cycle in range(min(arrivals), max(arrivals) + depth + 1):
        occupancy += arrivals.get(cycle, 0)
        peak = max(peak, occupancy)
        occupancy = max(occupancy - 1, 0)
    return peak
