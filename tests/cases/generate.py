#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import qle_model as qle  # noqa: E402

# SCRIPT FORMAT
#
# Every line is one 128-bit word. An operation word has its code in bits 127:120,
# flags in 119:112, a 16-bit auxiliary field in 111:96, the cycle in 95:64, a data
# field in 63:32 and an argument in 31:0. Frame bytes follow their FRAME word,
# 16 bytes a line with byte 0 in bits 7:0.

OP_FRAME = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_RECORD = 0x04
OP_CHECK_RECORDS = 0x05
OP_SNAPSHOT_SAVE = 0x06
OP_SNAPSHOT_SUM = 0x07
OP_REC_READY = 0x08
OP_RESET = 0x09
OP_WAIT_READY = 0x0A
OP_BULK = 0x0B
OP_WINDOW = 0x0C
OP_ACCUMULATOR = 0x0D
OP_FIGURES = 0x0E
OP_END = 0x0F
OP_LOSS_CHECK = 0x10
OP_PAIR = 0x11

READ_EXACT = 0
READ_DELTA = 1
READ_ANY = 2
READ_ADD_VALUE = 3
READ_ADD_DELTA = 4
READ_AT_LEAST = 5
READ_AT_MOST = 6
READ_SUBTRACT_DELTA = 7

ACCUMULATOR_CLEAR = 0
ACCUMULATOR_EQUALS = 1
ACCUMULATOR_EQUALS_RECORDS = 2
ACCUMULATOR_ADD_RECORDS = 3

REC_READY_HIGH = 0
REC_READY_LOW = 1
REC_READY_RANDOM = 2

RESET_CORE = 0x01
RESET_FABRIC = 0x02
RESET_READ = 0x04
RESET_WRITE = 0x08
RESET_AT_LEAST = 0x10

CHECK_SUBSET = 0x01
CHECK_LATENCY = 0x02

# Frames and records are queued this many cycles ahead of their time, so that the
# bench sequencer can block on register accesses without starving the stream.
LEAD = 400
ACCESS_CYCLES = 60
RESET_CYCLES = 500
SETTLE_CYCLES = 400
START_CYCLE = 500

HOST_PORT_BASE = 49152
NVME_PORT = qle.NVME_PORT_RESET
PAYLOAD_MAXIMUM = 1448


# FRAME BUILDING

def ipv4_checksum(header):
    total = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, len(header), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def tcp_frame(payload, source_port, destination_port, sequence, *, flags=0x18, vlan=None,
              ipv6=False, ip_option_words=0, tcp_option_words=0, padding=b"",
              fragment=False, protocol=6, next_header=6):
    frame = bytearray(bytes.fromhex("020000000001 020000000002"))
    if vlan is not None:
        frame += (0x8100).to_bytes(2, "big") + vlan.to_bytes(2, "big")
    tcp_length = 20 + 4 * tcp_option_words
    if ipv6:
        frame += (0x86DD).to_bytes(2, "big")
        ip = bytearray(40)
        ip[0] = 0x60
        ip[4:6] = (tcp_length + len(payload)).to_bytes(2, "big")
        ip[6] = next_header
        ip[7] = 64
        ip[8:24] = bytes.fromhex("fd000000000000000000000000000001")
        ip[24:40] = bytes.fromhex("fd000000000000000000000000000002")
    else:
        frame += (0x0800).to_bytes(2, "big")
        ihl = 5 + ip_option_words
        ip = bytearray(4 * ihl)
        ip[0] = 0x40 | ihl
        ip[2:4] = (4 * ihl + tcp_length + len(payload)).to_bytes(2, "big")
        ip[6:8] = (0x2000 if fragment else 0x4000).to_bytes(2, "big")
        ip[8] = 64
        ip[9] = protocol
        ip[12:16] = bytes([10, 0, 0, 1])
        ip[16:20] = bytes([10, 0, 0, 2])
        for i in range(20, 4 * ihl):
            ip[i] = 0x01
        ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")
    tcp = bytearray(tcp_length)
    tcp[0:2] = source_port.to_bytes(2, "big")
    tcp[2:4] = destination_port.to_bytes(2, "big")
    tcp[4:8] = (sequence & 0xFFFFFFFF).to_bytes(4, "big")
    tcp[12] = (tcp_length // 4) << 4
    tcp[13] = flags
    tcp[14:16] = (0xFFFF).to_bytes(2, "big")
    for i in range(20, tcp_length):
        tcp[i] = 0x01
    frame += ip + tcp + payload + padding
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    return bytes(frame)


def udp_frame(length):
    frame = bytearray(bytes.fromhex("020000000001 020000000002 0800"))
    ip = bytearray(20)
    ip[0] = 0x45
    ip[2:4] = (length - 14).to_bytes(2, "big")
    ip[8] = 64
    ip[9] = 17
    frame += ip
    frame += (4420).to_bytes(2, "big") + (4420).to_bytes(2, "big")
    frame += (length - 34).to_bytes(2, "big") + bytes(2)
    frame += bytes(length - len(frame))
    return bytes(frame)


def arp_frame():
    frame = bytearray(bytes.fromhex("ffffffffffff 020000000002 0806"))
    frame += bytes.fromhex("0001 0800 06 04 0001 020000000002 0a000001 000000000000 0a000002")
    return bytes(frame) + bytes(60 - len(frame))


def capsule_command(cid, nsid, opcode, data_length=0, digest=False):
    header_digest = 4 if digest else 0
    pdo = 0 if data_length == 0 else 72 + header_digest
    plen = 72 + header_digest + data_length
    pdu = bytearray(plen)
    pdu[0] = qle.CAPSULE_COMMAND
    pdu[1] = 0x01 if digest else 0x00
    pdu[2] = 72
    pdu[3] = pdo
    pdu[4:8] = plen.to_bytes(4, "little")
    pdu[8] = opcode
    pdu[10:12] = cid.to_bytes(2, "little")
    pdu[12:16] = nsid.to_bytes(4, "little")
    pdu[16:24] = bytes.fromhex("0011223344556677")
    for i in range(72 + header_digest, plen):
        pdu[i] = (i * 37 + cid) & 0xFF
    return bytes(pdu)


def capsule_response(cid, status, digest=False):
    plen = 28 if digest else 24
    pdu = bytearray(plen)
    pdu[0] = qle.CAPSULE_RESPONSE
    pdu[1] = 0x01 if digest else 0x00
    pdu[2] = 24
    pdu[4:8] = plen.to_bytes(4, "little")
    pdu[16:18] = (cid & 0x7F).to_bytes(2, "little")
    pdu[20:22] = cid.to_bytes(2, "little")
    pdu[22:24] = status.to_bytes(2, "little")
    return bytes(pdu)


def data_pdu(kind, length, fill=0x5A):
    plen = 24 + length
    pdu = bytearray(plen)
    pdu[0] = kind
    pdu[2] = 24
    pdu[3] = 24
    pdu[4:8] = plen.to_bytes(4, "little")
    for i in range(24, plen):
        pdu[i] = (fill + i * 13) & 0xFF
    return bytes(pdu)


def ready_to_transfer():
    pdu = bytearray(24)
    pdu[0] = 0x09
    pdu[2] = 24
    pdu[4:8] = (24).to_bytes(4, "little")
    return bytes(pdu)


def connection_request(kind):
    pdu = bytearray(128)
    pdu[0] = kind
    pdu[2] = 128
    pdu[4:8] = (128).to_bytes(4, "little")
    return bytes(pdu)


def invalid_pdu(length=72):
    pdu = bytearray(length)
    pdu[0] = 0x0A
    pdu[2] = 24
    pdu[4:8] = length.to_bytes(4, "little")
    return bytes(pdu)


def beat_count(length):
    return (length + qle.BEAT_BYTES - 1) // qle.BEAT_BYTES


# BULK TRAFFIC
#
# The bench builds bulk traffic itself from these same rules, because its frames
# would not fit in the case files.

BULK_COMMANDS = 20
BULK_COMMAND_BEATS = beat_count(54 + 72 * BULK_COMMANDS)
BULK_RESPONSE_BEATS = beat_count(54 + 24 * BULK_COMMANDS)


def bulk_cid(number, compact=False):
    mixed = (number * 0x9E5B) & (0xFFF if compact else 0xFFFF)
    return mixed ^ (mixed >> 7)


def bulk_fields(number, namespaces, compact=False):
    return {"cid": bulk_cid(number, compact),
            "nsid": 1 + number % namespaces,
            "opcode": 0x02 if number % 2 == 0 else 0x01,
            "status": (number & 0xFF) << 1}


def bulk_sequence_start(queue_pair, direction):
    return (queue_pair << 20) | (direction << 19)


def bulk_frame(payload, queue_pair, direction, sequence):
    host_port = HOST_PORT_BASE + queue_pair
    frame = bytearray(54 + len(payload))
    frame[0:14] = bytes.fromhex("020000000001 020000000002 0800")
    frame[14] = 0x45
    frame[16:18] = (40 + len(payload)).to_bytes(2, "big")
    frame[22] = 64
    frame[23] = 6
    if direction:
        frame[34:36] = NVME_PORT.to_bytes(2, "big")
        frame[36:38] = host_port.to_bytes(2, "big")
    else:
        frame[34:36] = host_port.to_bytes(2, "big")
        frame[36:38] = NVME_PORT.to_bytes(2, "big")
    frame[38:42] = sequence.to_bytes(4, "big")
    frame[46] = 0x50
    frame[47] = 0x18
    frame[54:] = payload
    return bytes(frame)


def bulk_rounds(rounds, lag, queue_pair_base, queue_pair_count, namespaces, compact=False):
    """Yields (round, kind, queue pair, payload) in stream order; kind 0 commands, 1 responses."""
    for r in range(rounds + lag):
        if r < rounds:
            queue_pair = queue_pair_base + r % queue_pair_count
            payload = b""
            for j in range(BULK_COMMANDS):
                fields = bulk_fields(BULK_COMMANDS * r + j, namespaces, compact)
                pdu = bytearray(72)
                pdu[0:8] = bytes([0x04, 0x00, 0x48, 0x00, 72, 0, 0, 0])
                pdu[8] = fields["opcode"]
                pdu[10:12] = fields["cid"].to_bytes(2, "little")
                pdu[12:16] = fields["nsid"].to_bytes(4, "little")
                payload += pdu
            yield r, 0, queue_pair, payload
        if r >= lag:
            q = r - lag
            queue_pair = queue_pair_base + q % queue_pair_count
            payload = b""
            for j in reversed(range(BULK_COMMANDS)):
                fields = bulk_fields(BULK_COMMANDS * q + j, namespaces, compact)
                pdu = bytearray(24)
                pdu[0:8] = qle.STRICT_RESPONSE
                pdu[20:22] = fields["cid"].to_bytes(2, "little")
                pdu[22:24] = fields["status"].to_bytes(2, "little")
                payload += pdu
            yield r, 1, queue_pair, payload


# SCRIPT

class Script:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.entries = []
        self.order = 0
        self.phase = 0
        self.model = qle.QleModel()
        self.now = START_CYCLE
        self.checked = 0
        self.offered = 0
        self.baselines = {}
        self.group = 0
        self.stream_end = 0
        self.invalid_cuts = []

    def add(self, key, words):
        self.entries.append((self.phase, key, self.order, words))
        self.order += 1

    @staticmethod
    def word(op, cycle=0, data=0, argument=0, flags=0, auxiliary=0):
        return (op << 120 | (flags & 0xFF) << 112 | (auxiliary & 0xFFFF) << 96
                | (cycle & 0xFFFFFFFF) << 64 | (data & 0xFFFFFFFF) << 32 | argument & 0xFFFFFFFF)

    # STREAM

    def frame(self, data, queue_pair=0, gap=0, bubbles=0):
        start = self.now + gap
        if start < self.stream_end:
            raise RuntimeError(f"{self.name}: frame at cycle {start} overlaps the previous one")
        beats = beat_count(len(data))
        cycles = []
        cycle = start
        for i in range(beats):
            cycles.append(cycle)
            cycle += 1 + (bubbles >> i & 1 if i < 16 else 0)
        self.now = cycle
        self.stream_end = cycle
        before = len(self.model.events)
        self.model.frame(data, queue_pair, cycles)
        self.offered += len(self.model.events) - before
        stored = len(data.rstrip(b"\0"))
        words = [self.word(OP_FRAME, start, bubbles | stored << 16,
                           len(data) | (queue_pair & 0x3FF) << 16)]
        for offset in range(0, stored, 16):
            words.append(int.from_bytes(data[offset:offset + 16], "little"))
        self.add(start - LEAD, words)
        return cycles

    def idle(self, cycles):
        self.now += cycles

    def bulk(self, rounds, gap, lag, queue_pair_base, queue_pair_count, namespaces, compact=False):
        start = self.now
        period = BULK_COMMAND_BEATS + BULK_RESPONSE_BEATS + gap
        sequences = {}
        for r, kind, queue_pair, payload in bulk_rounds(rounds, lag, queue_pair_base,
                                                         queue_pair_count, namespaces, compact):
            connection = (queue_pair, kind)
            sequence = sequences.get(connection, bulk_sequence_start(queue_pair, kind))
            sequences[connection] = (sequence + len(payload)) & 0xFFFFFFFF
            data = bulk_frame(payload, queue_pair, kind, sequence)
            first = start + r * period + kind * BULK_COMMAND_BEATS
            before = len(self.model.events)
            self.model.frame(data, queue_pair, list(range(first, first + beat_count(len(data)))))
            self.offered += len(self.model.events) - before
        self.add(start - LEAD, [self.word(OP_BULK, start,
                                          queue_pair_base | queue_pair_count << 10 | namespaces << 20,
                                          rounds | gap << 16 | lag << 24, flags=int(compact))])
        self.now = start + (rounds + lag) * period
        self.stream_end = self.now
        self.checked = len(self.model.records)
        return start, period

    # REGISTERS

    def write_word(self, address, value, size=2, error=False):
        if not error:
            self.model.write(address, value)
        return self.word(OP_WRITE, self.now, value, address | size << 12, flags=int(error))

    def read_word(self, address, mode=READ_EXACT, expected=None, size=2, error=False):
        if expected is None:
            expected = self.model.read(address)
            if mode == READ_DELTA:
                expected = (expected - self.baselines.get(address, 0)) & 0xFFFFFFFF
        return self.word(OP_READ, self.now, expected, address | size << 12, flags=int(error),
                         auxiliary=mode)

    def write(self, address, value, size=2, error=False):
        self.add(self.now, [self.write_word(address, value, size, error)])
        self.now += ACCESS_CYCLES

    def read(self, address, mode=READ_EXACT, expected=None, size=2, error=False):
        self.add(self.now, [self.read_word(address, mode, expected, size, error)])
        self.now += ACCESS_CYCLES

    def pair(self, first, second):
        """Two accesses back to back, the second address phase during the first data phase."""
        words = []
        for kind, address, value, size, error in (first, second):
            if kind == "write":
                words.append(self.write_word(address, value, size, error))
            else:
                words.append(self.read_word(address, size=size, error=error))
        self.add(self.now, [self.word(OP_PAIR, self.now)] + words)
        self.now += 2 * ACCESS_CYCLES

    def rebase(self):
        """Takes the counters as they are now as the base of later delta reads."""
        addresses = list(qle.GLOBAL_COUNTERS)
        for bank in range(qle.BANKS):
            addresses += [qle.bank_register(bank, offset) for offset in qle.BANK_COUNTERS]
        for address in addresses:
            self.read(address, READ_ANY)
            self.baselines[address] = self.model.read(address)

    @staticmethod
    def counter_addresses():
        addresses = list(qle.GLOBAL_COUNTERS)
        for bank in range(qle.BANKS):
            addresses += [qle.bank_register(bank, offset)
                          for offset in qle.BANK_COUNTERS + (qle.BANK_FLAGS,)]
        return addresses

    def read_counters(self, mode=READ_EXACT, aged_mode=None, reverse=False):
        addresses = self.counter_addresses()
        for address in reversed(addresses) if reverse else addresses:
            offset = (address - qle.BANK_BASE) % qle.BANK_STRIDE if address >= qle.BANK_BASE else None
            if offset == qle.BANK_FLAGS:
                this_mode = READ_EXACT
            elif offset == qle.BANK_AGED and aged_mode is not None:
                this_mode = aged_mode
            else:
                this_mode = mode
            self.read(address, this_mode)

    def snapshot(self, namespace, clear=False):
        self.write(qle.STATS_COMMAND, namespace | int(clear) << 8)
        for w in range(qle.SNAPSHOT_WORDS):
            self.read(qle.SNAPSHOT + 4 * w)

    def accumulate(self, mode, value=0):
        self.add(self.now, [self.word(OP_ACCUMULATOR, self.now, value, mode)])

    def rec_ready(self, mode, duty=0):
        self.add(self.now, [self.word(OP_REC_READY, self.now, 0, mode | duty << 8)])

    # RECORDS

    def expect_records(self):
        """Expected records, queued ahead of their responses and tagged with their check."""
        for record in self.model.records[self.checked:]:
            words = [OP_RECORD << 120 | (record.response_cycle & 0xFFFFFFFF) << 88
                     | (self.group & 0x7F) << 81 | record.pack()]
            self.add(record.response_cycle - LEAD, words)
        self.checked = len(self.model.records)

    def check_records(self, subset=False, latency=False, settle=SETTLE_CYCLES, cycle=None):
        self.now += settle
        if cycle is None:
            cycle = self.now
        self.expect_records()
        flags = (CHECK_SUBSET if subset else 0) | (CHECK_LATENCY if latency else 0)
        self.add(cycle, [self.word(OP_CHECK_RECORDS, cycle, 0, self.group & 0x7F, flags=flags)])
        self.group += 1

    def settle(self, cycles=SETTLE_CYCLES):
        self.now += cycles

    # RESETS

    def reset(self, core, fabric, access=None, address=0, data=0, core_delay=0,
              fabric_delay=0, at_least=False, cycle=None):
        """A reset of one or both domains, while an access started at cycle is in flight."""
        if cycle is None:
            cycle = self.now
        flags = (RESET_CORE if core else 0) | (RESET_FABRIC if fabric else 0)
        if access == "read":
            flags |= RESET_READ
        elif access == "write":
            flags |= RESET_WRITE
        if at_least:
            flags |= RESET_AT_LEAST
        self.add(cycle, [self.word(OP_RESET, cycle, data, address | fabric_delay << 16,
                                   flags=flags, auxiliary=core_delay)])
        self.now = max(self.now, cycle + RESET_CYCLES)
        if core:
            self.check_records(subset=True, settle=0, cycle=cycle)
            self.phase += 1
            self.model.reset()
            self.checked = 0
            self.offered = 0
            self.baselines = {}
            self.group = 0
            self.stream_end = 0
            self.now = START_CYCLE
            self.add(0, [self.word(OP_WAIT_READY)])

    def end(self):
        self.now += SETTLE_CYCLES
        self.add(self.now, [self.word(OP_END, self.now)])

    def write_file(self, directory):
        self.entries.sort(key=lambda entry: (entry[0], entry[1], entry[2]))
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as file:
            file.write(f"// Generated by tests/cases/generate.py: {self.title}\n")
            for _, _, _, words in self.entries:
                for word in words:
                    file.write(f"{word:032x}\n")
        return path


# CONNECTIONS

class Connection:
    """The byte stream of one direction of one queue pair."""

    def __init__(self, queue_pair, direction, sequence):
        self.queue_pair = queue_pair
        self.direction = direction
        self.sequence = sequence & 0xFFFFFFFF
        self.pending = bytearray()
        self.sent = []
        self.nvme_port = NVME_PORT
        self.taken = 0
        self.invalid = []

    @property
    def ports(self):
        host = HOST_PORT_BASE + self.queue_pair
        return (self.nvme_port, host) if self.direction else (host, self.nvme_port)

    def push(self, pdu, invalid=False):
        if invalid:
            self.invalid.append(self.taken + len(self.pending))
        self.pending += pdu

    def invalid_depth(self, length):
        """Bytes of a failed header that a segment of this length ends inside, or 0."""
        end = self.taken + length
        return next((end - start for start in self.invalid if start < end < start + 24), 0)

    def invalid_ahead(self):
        """Offset in the pending bytes of the next failed header, or None."""
        return next((start - self.taken for start in self.invalid if start >= self.taken), None)

    def build(self, length, **options):
        source, destination = self.ports
        return tcp_frame(bytes(self.pending[:length]), source, destination, self.sequence, **options)

    def take(self, length):
        payload = bytes(self.pending[:length])
        del self.pending[:length]
        self.taken += len(payload)
        sequence = self.sequence
        self.sequence = (self.sequence + len(payload)) & 0xFFFFFFFF
        self.sent.append((sequence, payload))
        return sequence, payload

    def segment(self, length, **options):
        frame = self.build(length, **options)
        self.take(length)
        return frame


class KeyPool:
    """Fresh keys, spread evenly over the banks and sets."""

    def __init__(self, rng, queue_pairs):
        self.rng = rng
        self.queue_pairs = list(queue_pairs)
        self.used = set()
        self.next_bank = 0

    def take(self, queue_pair=None, bank=None, avoid_sets=()):
        if bank is None:
            bank = self.next_bank
            self.next_bank = (self.next_bank + 1) % qle.BANKS
        while True:
            qp = self.rng.choice(self.queue_pairs) if queue_pair is None else queue_pair
            cid = self.rng.randrange(1 << 16)
            if (qp, cid) in self.used or qle.bank_of(qp, cid) != bank:
                continue
            if (bank, qle.set_of(qp, cid)) in avoid_sets:
                continue
            self.used.add((qp, cid))
            return qp, cid


# RUNS

def isolated_pairs(script, rng, pairs, keys):
    """Command and response with nothing else in flight, over every bank and several alignments."""
    for i in range(pairs):
        queue_pair, cid = keys.take(bank=i % qle.BANKS)
        host = Connection(queue_pair, 0, rng.randrange(1 << 32))
        controller = Connection(queue_pair, 1, rng.randrange(1 << 32))
        host.push(capsule_command(cid, 1 + i % 4, 0x02))
        script.frame(host.segment(72, vlan=(i % 3 == 0) and 100 or None), queue_pair, gap=20)
        script.idle(150)
        controller.push(capsule_response(cid, 0))
        options = [{}, {"vlan": 7}, {"ip_option_words": 10, "tcp_option_words": 10},
                   {"ipv6": True, "tcp_option_words": 3}][i % 4]
        script.frame(controller.segment(24, **options), queue_pair, gap=0)
        script.idle(150)


class Peer:
    """Both directions of one queue pair, with the commands still waiting for a response."""

    def __init__(self, rng, queue_pair):
        self.queue_pair = queue_pair
        self.host = Connection(queue_pair, 0, rng.randrange(1 << 32))
        self.controller = Connection(queue_pair, 1, rng.randrange(1 << 32))
        self.waiting = []


def peers_for(rng, queue_pairs):
    return {qp: Peer(rng, qp) for qp in queue_pairs}


def command_frames(script, peer, commands, per_frame=20, gap=0, **options):
    """Whole capsules, per_frame to a segment; commands are (cid, nsid, opcode)."""
    for first in range(0, len(commands), per_frame):
        chunk = commands[first:first + per_frame]
        for cid, nsid, opcode in chunk:
            peer.host.push(capsule_command(cid, nsid, opcode))
            peer.waiting.append(cid)
        script.frame(peer.host.segment(72 * len(chunk), **options), peer.queue_pair, gap=gap)


def response_frames(script, peer, cids, per_frame=60, gap=0, status=0, **options):
    for first in range(0, len(cids), per_frame):
        chunk = cids[first:first + per_frame]
        for cid in chunk:
            peer.controller.push(capsule_response(cid, status ^ cid))
            if cid in peer.waiting:
                peer.waiting.remove(cid)
        script.frame(peer.controller.segment(24 * len(chunk), **options), peer.queue_pair, gap=gap)


def filler(script, beats, gap=0):
    script.frame(udp_frame(64 * beats), 0, gap=gap)


def bank_spread_cids(keys, queue_pair, count):
    return [keys.take(queue_pair=queue_pair)[1] for _ in range(count)]


def counter_sum_check(script, offsets, events_delta=True):
    """The sum of the named bank counter deltas equals the EVENTS delta."""
    script.accumulate(ACCUMULATOR_CLEAR)
    for bank in range(qle.BANKS):
        for offset in offsets:
            script.read(qle.bank_register(bank, offset), READ_ADD_DELTA)
    if events_delta:
        script.read(qle.EVENTS, READ_SUBTRACT_DELTA)
        script.accumulate(ACCUMULATOR_EQUALS, 0)


def run_workload(rng):
    script = Script("workload", "sustained workload and figures")
    keys = KeyPool(rng, range(1, 600))
    isolated_pairs(script, rng, 16, keys)
    script.check_records(latency=True)
    script.read_counters()

    offered = script.offered
    start, _ = script.bulk(rounds=420, gap=0, lag=6, queue_pair_base=600,
                           queue_pair_count=48, namespaces=16)
    end = script.now
    script.add(start + 2000, [Script.word(OP_WINDOW, start + 2000, 0, 0)])
    script.add(start + 12000, [Script.word(OP_WINDOW, start + 12000, 0, 1)])
    script.now = end
    script.check_records(subset=True)

    # every offered event is written or counted as overflow
    script.accumulate(ACCUMULATOR_CLEAR)
    script.read(qle.EVENTS, READ_ADD_DELTA)
    script.read(qle.EVENTS_OVERFLOW, READ_ADD_DELTA)
    script.accumulate(ACCUMULATOR_EQUALS, script.offered - offered)
    script.read(qle.EVENTS_OVERFLOW, READ_AT_LEAST, 1)

    # every written event reaches a bank
    counter_sum_check(script, (qle.BANK_INSERTS, qle.BANK_MATCHED, qle.BANK_MISSES,
                               qle.BANK_OVERFLOW))

    # every match leaves as a record
    script.accumulate(ACCUMULATOR_CLEAR)
    for bank in range(qle.BANKS):
        script.read(qle.bank_register(bank, qle.BANK_MATCHED), READ_ADD_DELTA)
    script.accumulate(ACCUMULATOR_EQUALS_RECORDS)
    script.accumulate(ACCUMULATOR_CLEAR)
    script.read(qle.RECORDS_SENT, READ_ADD_DELTA)
    script.accumulate(ACCUMULATOR_EQUALS_RECORDS)
    script.read(qle.RECORDS_DROPPED, READ_EXACT, 0)
    script.add(script.now, [Script.word(OP_FIGURES, script.now)])
    script.end()
    return script


NSIDS = (1, 2, 3, 4, 17, 64, 127, 128, 0, 0xFFFFFFFF)
OPCODES = (0x00, 0x01, 0x02, 0x08, 0x09)


def frame_options(rng):
    options = {}
    if rng.random() < 0.2:
        options["vlan"] = rng.randrange(1, 4095)
    if rng.random() < 0.2:
        options["ipv6"] = True
    elif rng.random() < 0.25:
        options["ip_option_words"] = rng.randint(1, 10)
    if rng.random() < 0.3:
        options["tcp_option_words"] = rng.randint(1, 10)
    return options


def passing_frame(rng):
    """A frame that the parser must let pass without reading its payload."""
    strict = qle.STRICT_RESPONSE + bytes(16)
    choice = rng.randrange(7)
    if choice == 0:
        return udp_frame(rng.randint(60, 700))
    if choice == 1:
        return arp_frame()
    if choice == 2:
        return tcp_frame(strict * 3, 50000, 80, rng.randrange(1 << 32))
    if choice == 3:
        return tcp_frame(strict * 3, HOST_PORT_BASE, NVME_PORT, rng.randrange(1 << 32), fragment=True)
    if choice == 4:
        return tcp_frame(strict * 3, HOST_PORT_BASE, NVME_PORT, rng.randrange(1 << 32),
                         ipv6=True, next_header=0)
    if choice == 5:
        return tcp_frame(strict * 3, HOST_PORT_BASE, NVME_PORT, rng.randrange(1 << 32), protocol=17)
    frame = bytearray(tcp_frame(strict * 3, HOST_PORT_BASE, NVME_PORT, rng.randrange(1 << 32)))
    frame[14] = 0x44
    return bytes(frame)


def send_segment(script, connection, frame, depth, **options):
    """Sends a segment, and notes the bytes of a failed header that its end cuts where
    the walk reaches that header and judges it."""
    model = script.model
    invalid = model.counters[qle.HEADERS_INVALID]
    script.frame(frame, connection.queue_pair, **options)
    judged = model.counters[qle.HEADERS_INVALID] > invalid
    entry = model.table.get((connection.queue_pair, connection.direction))
    if depth >= 8 and judged and entry is None:
        script.invalid_cuts.append(depth)
    elif 0 < depth < 8 and entry is not None and len(entry.saved) == depth:
        script.invalid_cuts.append(depth)


def segment_frames(script, rng, connections, last):
    """Cuts the pending bytes of the connections into interleaved segments of any length."""
    model = script.model
    while True:
        busy = [c for c in connections if c.pending]
        if not busy:
            return last
        cut = [c for c in busy
               if model.table.get((c.queue_pair, c.direction)) is not None
               and model.table[(c.queue_pair, c.direction)].saved]
        if cut and rng.random() < 0.7:
            connection = rng.choice(cut)
        elif last in busy and rng.random() < 0.3:
            connection = last
        else:
            connection = rng.choice(busy)
        queue_pair = connection.queue_pair

        # retransmission of the segment just sent
        if last is connection and connection.sent and rng.random() < 0.08:
            sequence, payload = connection.sent[-1]
            source, destination = connection.ports
            frame = tcp_frame(payload, source, destination, sequence)
            if not model.probe(frame, queue_pair, [0] * beat_count(len(frame))):
                script.frame(frame, queue_pair)

        if rng.random() < 0.08:
            script.frame(passing_frame(rng), rng.randrange(1024), gap=rng.choice((0, 1, 3)))

        # a lost segment, where the gap leaves no open question
        entry = model.table.get((queue_pair, connection.direction))
        if entry is not None and len(connection.pending) > 200:
            cut_capsule = len(entry.saved) >= 8 and entry.saved[0] in (4, 5)
            if rng.random() < (0.4 if cut_capsule else 0.04 if not entry.saved else 0):
                connection.take(rng.randint(1, 200))

        # cut inside a failed header
        failed = connection.invalid_ahead()
        for _ in range(40):
            roll = rng.random()
            if failed is not None and failed + 23 <= PAYLOAD_MAXIMUM and rng.random() < 0.6:
                length = failed + 1 + len(script.invalid_cuts) % 23
            elif roll < 0.12:
                length = rng.randint(1, 8)
            elif roll < 0.5:
                length = rng.randint(9, 400)
            else:
                length = rng.randint(400, PAYLOAD_MAXIMUM)
            length = min(length, len(connection.pending))
            options = frame_options(rng)
            if length <= 5 and rng.random() < 0.5:
                options["padding"] = qle.STRICT_RESPONSE + bytes(16)
            depth = connection.invalid_depth(length)
            frame = connection.build(length, **options)
            if not model.probe(frame, queue_pair, [0] * beat_count(len(frame))):
                break
        else:
            raise RuntimeError(f"no clear cut for queue pair {queue_pair}")
        connection.take(length)
        bubbles = rng.randrange(1 << 16) & rng.randrange(1 << 16) if rng.random() < 0.2 else 0
        send_segment(script, connection, frame, depth, gap=rng.choice((0, 0, 0, 1, 2, 6)),
                     bubbles=bubbles)
        last = connection


def alignment_sweep(script, rng, queue_pair):
    """Segments whose last beat holds a header at every window position, ending before,
    inside or after it, and failed headers there followed by a capsule or a cut capsule."""
    peer = Peer(rng, queue_pair)
    keys = KeyPool(rng, [queue_pair])
    for shift in range(qle.BEAT_BYTES):
        for case in range(6):
            cids = [keys.take()[1] for _ in range(2)]
            header = 24 + shift
            peer.host.push(data_pdu(0x06, shift))
            if case >= 4:
                peer.host.push(invalid_pdu(24), invalid=True)
            for cid in cids:
                peer.host.push(capsule_command(cid, 1 + (shift + case) % 8, 0x02))
            cut = (header, header + 1 + shift % 23, header + 72, header + 73 + (shift + 11) % 23,
                   header + 24 + 72, header + 24 + 73 + (shift + 5) % 23)[case]
            for length in (cut, len(peer.host.pending)):
                frame = peer.host.build(length)
                if script.model.probe(frame, queue_pair, [0] * beat_count(len(frame))):
                    raise RuntimeError(f"alignment sweep leaves a case open at shift {shift}, case {case}")
                peer.host.take(length)
                script.frame(frame, queue_pair, gap=2)
            for cid in cids:
                peer.controller.push(capsule_response(cid, shift << 8 | case))
            script.frame(peer.controller.segment(48), queue_pair, gap=2)


def cut_holders(script, rng, queue_pairs):
    """Each connection holds a cut capsule header until its next segment completes it.
    Beyond four holders a new cut takes the least recently written slot, and the header
    that held it is lost."""
    holders = [Peer(rng, qp) for qp in queue_pairs]
    keys = KeyPool(rng, queue_pairs)
    for i, holder in enumerate(holders):
        for _ in range(2):
            cid = keys.take(queue_pair=holder.queue_pair)[1]
            holder.host.push(capsule_command(cid, 2, 0x02))
            holder.controller.push(capsule_response(cid, i))
        script.frame(holder.host.segment(72 + 8 + 2 * i), holder.queue_pair, gap=2)
    for holder in holders:
        script.frame(holder.host.segment(len(holder.host.pending)), holder.queue_pair, gap=2)
    for holder in holders:
        script.frame(holder.controller.segment(48), holder.queue_pair, gap=2)
    script.check_records()
    script.read(qle.EVENTS_LOST)


def failed_before_cut(script, rng, queue_pair):
    """A failed header in the first half of a segment's last beat, followed by a capsule
    that the segment end cuts after 8 to 16 bytes. The search after the failed header
    finds that capsule, and the next segment completes it."""
    peer = Peer(rng, queue_pair)
    keys = KeyPool(rng, [queue_pair])
    cids = [keys.take()[1] for _ in range(33)]
    peer.host.push(capsule_command(cids[0], 4, 0x02))
    script.frame(peer.host.segment(72), queue_pair, gap=2)
    for i, position in enumerate(range(64, 96)):
        cut = min(8 + position % 9, 104 - position)

        # The failed header starts at payload byte position + 74, which is window
        # position `position` of the frame's third beat.
        length = position + 74 - len(peer.host.pending) - 24
        peer.host.push(data_pdu(0x06, length))
        peer.host.push(invalid_pdu(24), invalid=True)
        peer.host.push(capsule_command(cids[1 + i], 1 + i % 8, 0x01))
        frame = peer.host.build(position + 98 + cut)

        # The model leaves open a strict header that a search finds cut by the segment
        # end. Here its common header is whole, so the interface note's walk saves it as
        # any other cut header, and only that case is accepted.
        open_cases = script.model.probe(frame, queue_pair, [0] * beat_count(len(frame)))
        if any(case != "search finds a strict header cut by the segment end" for case in open_cases):
            raise RuntimeError(f"failed header before a cut leaves a case open at {position}")
        peer.host.take(position + 98 + cut)
        script.frame(frame, queue_pair, gap=2)
    script.frame(peer.host.segment(len(peer.host.pending)), queue_pair, gap=2)
    for first in range(0, len(cids), 20):
        for cid in cids[first:first + 20]:
            peer.controller.push(capsule_response(cid, first))
        script.frame(peer.controller.segment(len(peer.controller.pending)), queue_pair, gap=2)
    script.check_records()
    script.read(qle.HEADERS_INVALID)


def late_completions(script, rng, queue_pair):
    """Capsule headers cut after 1 to 23 bytes and completed by the next segment at once
    or one cycle later. That segment's own headers take 118 bytes, so the saved header
    completes in a later beat than the one that decides the segment."""
    peer = Peer(rng, queue_pair)
    keys = KeyPool(rng, [queue_pair])
    for cut in range(1, 24):
        cids = []
        for gap in (0, 1):
            cids += [keys.take()[1] for _ in range(2)]
            peer.host.push(capsule_command(cids[-2], 1 + cut % 8, 0x02))
            peer.host.push(capsule_command(cids[-1], 2 + cut % 8, 0x01))
            script.frame(peer.host.segment(72 + cut), queue_pair, gap=2)
            frame = peer.host.build(len(peer.host.pending), vlan=9, ipv6=True, tcp_option_words=10)
            if script.model.probe(frame, queue_pair, [0] * beat_count(len(frame))):
                raise RuntimeError(f"late completion leaves a case open after a cut of {cut}")
            peer.host.take(len(peer.host.pending))
            script.frame(frame, queue_pair, gap=gap)
        for cid in cids:
            peer.controller.push(capsule_response(cid, cut))
        script.frame(peer.controller.segment(len(peer.controller.pending)), queue_pair, gap=4)
    script.check_records()


def bare_acknowledgements(script, rng, queue_pair):
    """Segments without payload, in both directions, while each direction holds a cut
    PDU or a cut capsule header. They change nothing, so the walk resumes from the
    stored position."""
    peer = Peer(rng, queue_pair)
    keys = KeyPool(rng, [queue_pair])

    def acknowledge():
        for connection in (peer.host, peer.controller):
            source, destination = connection.ports
            script.frame(tcp_frame(b"", source, destination, connection.sequence, flags=0x10),
                         queue_pair, gap=1)

    for cut in (100, 80, 76):
        cids = [keys.take()[1] for _ in range(3)]
        for cid in cids:
            peer.host.push(capsule_command(cid, 3, 0x02))
        script.frame(peer.host.segment(cut), queue_pair, gap=2)
        acknowledge()
        script.frame(peer.host.segment(len(peer.host.pending)), queue_pair, gap=2)
        for cid in cids:
            peer.controller.push(capsule_response(cid, cut))
        script.frame(peer.controller.segment(cut - 60), queue_pair, gap=2)
        acknowledge()
        script.frame(peer.controller.segment(len(peer.controller.pending)), queue_pair, gap=2)
    script.check_records()
    script.read(qle.SEGMENTS_WALKED)
    script.read(qle.SEGMENTS_SKIPPED)


def reconnections(script, rng, queue_pairs):
    """A SYN behind every IP header length, each followed by a restart below the old
    sequence number, which only the removed entry lets through as a new connection."""
    variants = [{"ip_option_words": words} for words in range(11)]
    variants += [{"vlan": 5, "ip_option_words": 10}, {"ipv6": True}, {"ipv6": True, "vlan": 5}]
    keys = KeyPool(rng, queue_pairs)
    for queue_pair, options in zip(queue_pairs, variants):
        peer = Peer(rng, queue_pair)
        cids = [keys.take(queue_pair=queue_pair)[1] for _ in range(2)]
        peer.host.push(capsule_command(cids[0], 2, 0x01))
        script.frame(peer.host.segment(72), queue_pair, gap=2)
        peer.host.sequence = (peer.host.sequence - 100000) & 0xFFFFFFFF
        source, destination = peer.host.ports
        script.frame(tcp_frame(b"", source, destination, peer.host.sequence, flags=0x02, **options),
                     queue_pair, gap=2)
        peer.host.sequence = (peer.host.sequence + 1) & 0xFFFFFFFF
        peer.host.push(capsule_command(cids[1], 2, 0x02))
        script.frame(peer.host.segment(72), queue_pair, gap=2)
        for cid in cids:
            peer.controller.push(capsule_response(cid, queue_pair))
        script.frame(peer.controller.segment(48), queue_pair, gap=2)
    script.check_records()
    script.read(qle.SEGMENTS_SKIPPED)


def evictions_back_to_back(script, rng, queue_pairs):
    """Responses of 33 connections in turn, so that each segment's new entry evicts the
    connection that sends next, whose segment follows after 0 to 3 idle cycles. That
    segment is searched as a new connection, and its leading response with a digest,
    which is no strict header, gives no event."""
    peers = {qp: Peer(rng, qp) for qp in queue_pairs}
    keys = KeyPool(rng, queue_pairs)
    rounds = ((2, 0), (0, 0), (1, 0), (1, 44), (2, 44), (3, 44))
    cids = {}
    for qp in queue_pairs:
        cids[qp] = [keys.take(queue_pair=qp)[1] for _ in rounds]
        for cid in cids[qp]:
            peers[qp].host.push(capsule_command(cid, 6, 0x02))
        script.frame(peers[qp].host.segment(len(peers[qp].host.pending)), qp, gap=8)
    script.settle(200)
    for r, (gap, data) in enumerate(rounds):
        for qp in queue_pairs:
            controller = peers[qp].controller
            controller.push(capsule_response(keys.take(queue_pair=qp)[1], r, digest=True))
            controller.push(capsule_response(cids[qp][r], r))
            if data:
                controller.push(data_pdu(0x07, data))
            frame = controller.build(len(controller.pending))
            if script.model.probe(frame, qp, [0] * beat_count(len(frame))):
                raise RuntimeError(f"eviction round {r} leaves a case open")
            controller.take(len(controller.pending))
            script.frame(frame, qp, gap=gap)
    script.check_records()
    script.read(qle.EVENTS)
    script.read(qle.SEGMENTS_WALKED)


# A common header that fails validation: type 0x3C, HLEN 24, PLEN 100.
FAILED_COMMON = bytes([0x3C, 0x00, 0x18, 0x00, 0x64, 0x00, 0x00, 0x00])


def invalid_cut_completed(script, rng):
    """A segment cut 20 bytes into a failed header, with a strict CapsuleResp 8 bytes
    into it. The failed header counts at once, and the search after it saves the
    response as the cut header, which the next segment completes."""
    peer = Peer(rng, 208)
    if script.model.table.get((208, 0)) or script.model.table.get((208, 1)):
        raise RuntimeError("queue pair 208 is already known")
    peer.host.push(capsule_command(0x1008, 1, 0x02))
    script.frame(peer.host.segment(72), 208, gap=2)
    response = capsule_response(0x1008, 0x0077)
    peer.controller.push(capsule_response(0x9008, 0) + FAILED_COMMON + response)
    script.frame(peer.controller.segment(44), 208, gap=2)
    script.read(qle.HEADERS_INVALID)
    script.frame(peer.controller.segment(12), 208, gap=2)
    script.check_records()
    bank = qle.bank_of(208, 0x1008)
    for address in (qle.HEADERS_INVALID, qle.EVENTS_LOST, qle.bank_register(bank, qle.BANK_MATCHED),
                    qle.bank_register(bank, qle.BANK_MISSES)):
        script.read(address)


def invalid_cut_beside_holders(script, rng, queue_pairs):
    """Four connections hold a CapsuleResp cut after 12 bytes while a fifth ends 12 bytes
    into a failed CapsuleCmd header (HLEN 0x47). The failed header takes no slot, so all
    four complete, and a later gap on the fifth connection loses nothing."""
    holders = [Peer(rng, qp) for qp in queue_pairs[:4]]
    fifth = Peer(rng, queue_pairs[4])
    keys = KeyPool(rng, queue_pairs)
    cids = {}
    for peer in holders + [fifth]:
        cids[peer.queue_pair] = [keys.take(queue_pair=peer.queue_pair)[1] for _ in range(2)]
        for cid in cids[peer.queue_pair]:
            peer.host.push(capsule_command(cid, 3, 0x01))
        script.frame(peer.host.segment(144), peer.queue_pair, gap=2)
    for peer in holders:
        for cid in cids[peer.queue_pair]:
            peer.controller.push(capsule_response(cid, peer.queue_pair))
        script.frame(peer.controller.segment(36), peer.queue_pair, gap=2)
    failed = bytes([0x04, 0x00, 0x47, 0x00, 0x48, 0x00, 0x00, 0x00]) + bytes(64)
    first, second = cids[fifth.queue_pair]
    fifth.controller.push(capsule_response(first, 1) + failed)
    script.frame(fifth.controller.segment(36), fifth.queue_pair, gap=2)
    script.read(qle.EVENTS_LOST)
    for peer in holders:
        script.frame(peer.controller.segment(12), peer.queue_pair, gap=2)
    fifth.controller.take(20)
    fifth.controller.push(capsule_response(second, 2))
    script.frame(fifth.controller.segment(len(fifth.controller.pending)), fifth.queue_pair, gap=2)
    script.check_records()
    for address in (qle.EVENTS_LOST, qle.HEADERS_INVALID, qle.SEGMENTS_WALKED):
        script.read(address)


def invalid_cut_at_segment_end(script, rng, queue_pair):
    """A failed header at every window position from 105 to 120 of a segment's last
    beat, cut after 8 to 23 bytes. It is reached by a hop in that beat or, with no hop,
    from the beat before. A strict CapsuleCmd after it, where one fits, is saved as the
    cut header. Otherwise the walk ends in a failed search and the next segment is
    searched. From 114 to 119 a strict CapsuleCmd also starts one byte into the failed
    header, behind a strict pattern in the data before it."""
    peer = Peer(rng, queue_pair)
    keys = KeyPool(rng, [queue_pair])
    peer.host.push(capsule_command(keys.take()[1], 2, 0x02))
    script.frame(peer.host.segment(72), queue_pair, gap=2)
    waiting = []
    for position in range(105, 121):
        for beats, data in ((2, position - 78), (3, position - 14)):
            for variant in ("none", "after", "inside"):
                gap = position % 4
                room = 128 - position - 16 - gap
                if variant == "after" and room < 0:
                    continue
                if variant == "inside" and (beats == 3 or not 114 <= position <= 119):
                    continue
                pdu = bytearray(data_pdu(0x06, data))
                if variant == "inside":
                    pdu[52:60] = capsule_command(0, 1, 0x02)[:8]
                peer.host.push(bytes(pdu))
                if variant == "none":
                    peer.host.push(FAILED_COMMON + bytes(16))
                    length = len(peer.host.pending) - 16 + (position * 5) % (128 - position - 7)
                else:
                    waiting.append(keys.take()[1])
                    command = capsule_command(waiting[-1], 1 + position % 8, 0x02)
                    if variant == "after":
                        peer.host.push(FAILED_COMMON + bytes(gap) + command)
                        length = len(peer.host.pending) - 72 + 8 + (position * 3) % (room + 1)
                    else:
                        peer.host.push(bytes([0x3C]) + command)
                        length = len(peer.host.pending) - 72 + 8 + position % (120 - position)
                frame = peer.host.build(length)
                if beat_count(len(frame)) != beats:
                    raise RuntimeError(f"segment end case at {position} spans {beat_count(len(frame))} beats")
                peer.host.take(length)
                script.frame(frame, queue_pair, gap=2)
                script.read(qle.HEADERS_INVALID)
                if variant == "none":
                    peer.host.pending.clear()
                    waiting.append(keys.take()[1])
                    peer.host.push(capsule_command(waiting[-1], 3, 0x01))
                script.frame(peer.host.segment(len(peer.host.pending)), queue_pair, gap=2)
    for first in range(0, len(waiting), 10):
        for cid in waiting[first:first + 10]:
            peer.controller.push(capsule_response(cid, 0x0105))
        script.frame(peer.controller.segment(len(peer.controller.pending)), queue_pair, gap=40)
    script.check_records()
    script.read(qle.EVENTS_LOST)


def invalid_cut_short(script, rng, queue_pair):
    """Segments of 8 to 10 bytes whose walk position holds a failed header at window
    position 118 to 120, with and without a strict CapsuleResp that starts inside it."""
    peer = Peer(rng, queue_pair)
    keys = KeyPool(rng, [queue_pair])
    peer.controller.push(capsule_response(keys.take()[1], 0))
    script.frame(peer.controller.segment(24), queue_pair, gap=2)
    for lead, length, strict in ((0, 8, False), (0, 10, False), (1, 9, False), (2, 10, False),
                                 (0, 9, True), (0, 10, True), (1, 10, True)):
        cid = keys.take()[1]
        peer.host.push(capsule_command(cid, 4, 0x02))
        script.frame(peer.host.segment(72), queue_pair, gap=2)
        peer.controller.push(data_pdu(0x07, 30))
        script.frame(peer.controller.segment(54 - lead), queue_pair, gap=2)
        if strict:
            peer.controller.push(bytes([0x3C]) + capsule_response(cid, lead << 4 | length))
        else:
            peer.controller.push(FAILED_COMMON + bytes(16))
        script.frame(peer.controller.segment(length), queue_pair, gap=2)
        script.read(qle.HEADERS_INVALID)
        if not strict:
            peer.controller.pending.clear()
            peer.controller.push(capsule_response(cid, 0x0200 | lead << 4 | length))
        script.frame(peer.controller.segment(len(peer.controller.pending)), queue_pair, gap=2)
    script.check_records()


def invalid_cut_merged(script, rng, queue_pair):
    """A header cut after 1 to 7 bytes that the next segment brings to 8 to 23 bytes,
    where it fails. That segment is searched from its first byte, and a strict
    CapsuleResp found there is saved and completed by the segment after."""
    peer = Peer(rng, queue_pair)
    keys = KeyPool(rng, [queue_pair])
    peer.controller.push(capsule_response(keys.take()[1], 0))
    script.frame(peer.controller.segment(24), queue_pair, gap=2)
    for cut in range(1, 8):
        for strict in (False, True):
            cid = keys.take()[1]
            peer.host.push(capsule_command(cid, 5, 0x02))
            script.frame(peer.host.segment(72), queue_pair, gap=2)
            peer.controller.push(data_pdu(0x07, 10 + cut))
            peer.controller.push(FAILED_COMMON)
            if strict:
                peer.controller.push(capsule_response(cid, 0x0300 | cut))
                length = 16 - cut + cut % 3
            else:
                peer.controller.push(bytes(16))
                length = 8 - cut + (cut * 5) % 16
            script.frame(peer.controller.segment(34 + 2 * cut), queue_pair, gap=2)
            script.frame(peer.controller.segment(length), queue_pair, gap=2)
            script.read(qle.HEADERS_INVALID)
            if not strict:
                peer.controller.pending.clear()
                peer.controller.push(capsule_response(cid, 0x0400 | cut))
            script.frame(peer.controller.segment(len(peer.controller.pending)), queue_pair, gap=2)
    script.check_records()
    script.read(qle.EVENTS_LOST)


def run_random(seed):
    rng = random.Random(seed)
    script = Script(f"random_{seed}", f"mixed traffic, seed {seed}")
    queue_pairs = rng.sample(range(1, 1024), 44)
    peers = peers_for(rng, queue_pairs)
    keys = KeyPool(rng, queue_pairs)
    introduced = set()
    last = None

    # a one-beat segment straight after the previous segment of its connection
    peer = peers[queue_pairs[0]]
    peer.host.push(capsule_command(keys.take(queue_pair=peer.queue_pair)[1], 1, 0x02))
    peer.host.push(data_pdu(0x06, 600))
    script.frame(peer.host.segment(100), peer.queue_pair)
    script.frame(peer.host.segment(4), peer.queue_pair)
    script.frame(peer.host.segment(len(peer.host.pending)), peer.queue_pair, gap=20)
    script.settle(200)
    script.read(qle.SEGMENTS_WALKED)
    script.read(qle.SEGMENTS_SKIPPED)

    # a cut command header whose connection is replaced in the resync table
    peer = peers[queue_pairs[1]]
    for _ in range(2):
        peer.host.push(capsule_command(keys.take(queue_pair=peer.queue_pair)[1], 1, 0x02))
    script.frame(peer.host.segment(72 + 10), peer.queue_pair)
    for qp in queue_pairs[2:2 + qle.RESYNC_ENTRIES]:
        peers[qp].controller.push(capsule_response(keys.take(queue_pair=qp)[1], 0))
        script.frame(peers[qp].controller.segment(24), qp, gap=2)
    script.frame(peer.host.segment(len(peer.host.pending)), peer.queue_pair, gap=2)
    script.settle(200)
    script.read(qle.EVENTS_LOST)
    script.read(qle.SEGMENTS_SKIPPED)

    script.rec_ready(REC_READY_RANDOM, 192)
    for episode in range(8):
        if episode == 3:
            script.write(qle.NVME_PORT, 8009)
        if episode == 4:
            script.write(qle.NVME_PORT, NVME_PORT)
        port = 8009 if episode == 3 else NVME_PORT
        active = rng.sample(queue_pairs, 22)

        # reconnect with SYN and a lower sequence number
        if episode == 5:
            for qp in active[:3]:
                peer = peers[qp]
                for connection in (peer.host, peer.controller):
                    entry = script.model.table.get((qp, connection.direction))
                    if connection.pending or (entry is not None and entry.saved):
                        continue
                    connection.sequence = (connection.sequence - 100000 - rng.randrange(1 << 20)) & 0xFFFFFFFF
                    source, destination = connection.ports
                    flags = 0x12 if connection.direction else 0x02
                    script.frame(tcp_frame(b"", source, destination, connection.sequence, flags=flags), qp)
                    connection.sequence = (connection.sequence + 1) & 0xFFFFFFFF
                    connection.push(connection_request(connection.direction))
                peer.waiting.clear()

        for qp in active:
            peer = peers[qp]
            peer.host.nvme_port = port
            peer.controller.nvme_port = port
            if qp not in introduced:
                peer.host.push(connection_request(0x00))
                peer.controller.push(connection_request(0x01))
                introduced.add(qp)

            # responses to commands of earlier episodes
            rng.shuffle(peer.waiting)
            for cid in peer.waiting[:rng.randint(0, len(peer.waiting))]:
                roll = rng.random()
                if roll < 0.2:
                    peer.controller.push(data_pdu(0x07, rng.randint(1, 300)))
                elif roll < 0.3:
                    peer.controller.push(ready_to_transfer())
                peer.controller.push(capsule_response(cid, rng.randrange(1 << 16),
                                                      digest=rng.random() < 0.1))
                peer.waiting.remove(cid)
            if rng.random() < 0.3:
                peer.controller.push(capsule_response(keys.take(queue_pair=qp)[1], 0x4002))

            # short PDUs, up to three headers a beat
            if rng.random() < 0.3:
                for _ in range(rng.randint(5, 30)):
                    roll = rng.random()
                    if roll < 0.4:
                        peer.controller.push(ready_to_transfer())
                    elif roll < 0.7 or not peer.waiting:
                        peer.controller.push(data_pdu(0x07, rng.randint(0, 40)))
                    else:
                        peer.controller.push(capsule_response(peer.waiting.pop(), rng.randrange(1 << 16)))
                    peer.host.push(data_pdu(0x06, rng.randint(0, 30)))

            # new commands
            for _ in range(rng.randint(1, 10)):
                cid = keys.take(queue_pair=qp)[1]
                length = rng.choice((0, 0, 0, rng.randint(4, 600)))
                peer.host.push(capsule_command(cid, rng.choice(NSIDS), rng.choice(OPCODES), length,
                                               digest=rng.random() < 0.1))
                peer.waiting.append(cid)
                if rng.random() < 0.2:
                    peer.host.push(data_pdu(0x06, rng.randint(1, 400)))
            if rng.random() < 0.25:
                peer.host.push(invalid_pdu(rng.choice((24, 72, 100))), invalid=True)

        connections = [c for qp in active for c in (peers[qp].host, peers[qp].controller)]
        last = segment_frames(script, rng, connections, last)
        script.check_records()
        if episode in (2, 5):
            script.read_counters()

    # every header position of a segment's last beat
    spare = [qp for qp in range(1, 1024) if qp not in queue_pairs]
    alignment_sweep(script, rng, spare[0])
    script.check_records()

    # cut capsule headers held by four connections at once, then by eight
    cut_holders(script, rng, spare[1:5])
    cut_holders(script, rng, spare[5:13])

    # failed headers, late completions, empty segments, reconnections and evictions
    failed_before_cut(script, rng, spare[13])
    late_completions(script, rng, spare[14])
    bare_acknowledgements(script, rng, spare[15])
    reconnections(script, rng, spare[16:30])
    evictions_back_to_back(script, rng, spare[30:63])

    # failed headers cut by the segment end after their common header
    invalid_cut_completed(script, rng)
    invalid_cut_beside_holders(script, rng, spare[63:68])
    invalid_cut_at_segment_end(script, rng, spare[68])
    invalid_cut_short(script, rng, spare[69])
    invalid_cut_merged(script, rng, spare[70])

    peak = qle.event_fifo_peak(script.model.events)
    if peak > 40:
        raise RuntimeError(f"random run offers too dense a burst (event FIFO {peak})")
    if len(script.invalid_cuts) < 10:
        raise RuntimeError(f"random run ends only {len(script.invalid_cuts)} segments inside failed headers")
    script.end()
    return script


def run_dense(rng):
    script = Script("dense", "frames of 60 CapsuleResps")
    queue_pairs = rng.sample(range(1, 1024), 7)
    peers = peers_for(rng, queue_pairs)
    keys = KeyPool(rng, queue_pairs)

    # frames of 60 responses at an average of one event per cycle
    cids = {}
    for qp in queue_pairs[:3]:
        cids[qp] = bank_spread_cids(keys, qp, 60)
        command_frames(script, peers[qp], [(cid, 1 + cid % 8, 0x02) for cid in cids[qp]], gap=30)
    script.settle(200)
    first = len(script.model.events)
    for qp in queue_pairs[:3]:
        response_frames(script, peers[qp], cids[qp][::-1])
        filler(script, 18)
        filler(script, 18)
    peak = qle.event_fifo_peak(script.model.events[first:])
    if peak > 40:
        raise RuntimeError(f"dense frames fill the event FIFO to {peak}")
    script.check_records()
    script.read_counters()

    # a longer burst overflows the event FIFO
    burst = {}
    for qp in queue_pairs[3:6]:
        burst[qp] = bank_spread_cids(keys, qp, 60)
        command_frames(script, peers[qp], [(cid, 9, 0x01) for cid in burst[qp]], gap=30)
    script.check_records()
    script.rebase()
    offered = script.offered
    for qp in queue_pairs[3:6]:
        response_frames(script, peers[qp], burst[qp])
    script.check_records(subset=True)
    script.accumulate(ACCUMULATOR_CLEAR)
    script.read(qle.EVENTS, READ_ADD_DELTA)
    script.read(qle.EVENTS_OVERFLOW, READ_ADD_DELTA)
    script.accumulate(ACCUMULATOR_EQUALS, script.offered - offered)
    script.read(qle.EVENTS_OVERFLOW, READ_AT_LEAST, 1)
    counter_sum_check(script, (qle.BANK_MATCHED, qle.BANK_MISSES))
    script.accumulate(ACCUMULATOR_CLEAR)
    for bank in range(qle.BANKS):
        script.read(qle.bank_register(bank, qle.BANK_MATCHED), READ_ADD_DELTA)
    script.accumulate(ACCUMULATOR_EQUALS_RECORDS)
    script.accumulate(ACCUMULATOR_CLEAR)
    script.read(qle.RECORDS_SENT, READ_ADD_DELTA)
    script.accumulate(ACCUMULATOR_EQUALS_RECORDS)

    # normal operation after the overflow, away from the sets of the lost responses
    script.rebase()
    orphan_sets = {(qle.bank_of(qp, cid), qle.set_of(qp, cid)) for qp in burst for cid in burst[qp]}
    qp = queue_pairs[6]
    cids = [keys.take(queue_pair=qp, bank=i % qle.BANKS, avoid_sets=orphan_sets)[1] for i in range(60)]
    command_frames(script, peers[qp], [(cid, 3, 0x02) for cid in cids], gap=30)
    script.settle(100)
    response_frames(script, peers[qp], cids)
    script.check_records()
    script.read_counters(READ_DELTA)
    script.read(qle.RECORDS_DROPPED, READ_EXACT, 0)
    script.end()
    return script


def same_set_cid(cid, step):
    """Another CID of the same queue pair that hashes to the same bank and set."""
    return cid ^ (step << 10) ^ step


def run_duplicate(rng):
    script = Script("duplicate", "reused command identifiers")
    peer = Peer(rng, 77)
    other = Peer(rng, 78)
    keys = KeyPool(rng, [77])

    def command(cid, nsid=5, target=peer, gap=10):
        command_frames(script, target, [(cid, nsid, 0x02)], gap=gap)

    def response(cid, target=peer, gap=10):
        response_frames(script, target, [cid], gap=gap)

    def copies_in_ways(cid, ways, younger=()):
        """Copies of one key in the given ways, oldest first. The ways in younger get other
        keys inserted after the copies, and the remaining ways are left empty."""
        fillers = [same_set_cid(cid, step) for step in range(1, 9)]
        for way in range(qle.WAYS):
            command(fillers[way])
        for way in ways:
            response(fillers[way])
            command(cid, nsid=way + 1)
        for way in younger:
            response(fillers[way])
            command(fillers[way + 4], nsid=way + 5)
        for way in range(qle.WAYS):
            if way not in ways and way not in younger:
                response(fillers[way])
        for _ in range(len(ways) + 1):
            response(cid)
        for way in younger:
            response(fillers[way + 4])

    # every bank, copies in lower and higher ways, every age order
    for bank in range(qle.BANKS):
        for ways, younger in (((0, 1), ()), ((1, 0), ()), ((3, 1), ()), ((0, 2, 3), ()), ((2, 0), ()),
                              ((3, 2, 1, 0), ()), ((1, 3, 0, 2), ()), ((0, 2), (1, 3)),
                              ((3, 1), (0, 2)), ((2, 0, 3), (1,)), ((1, 2), (0, 3))):
            copies_in_ways(keys.take(bank=bank)[1], ways, younger)
            script.idle(60)
    script.check_records()
    script.read_counters()

    # same set, other key
    cid = keys.take(bank=3)[1]
    command(cid)
    response(same_set_cid(cid, 5))
    response(cid)

    # same CID on another queue pair
    command(cid, target=other)
    command(cid)
    response(cid, target=other)
    response(cid)
    script.check_records()
    script.read_counters()

    # a full set
    cid = keys.take(bank=1)[1]
    for step in range(5):
        command(same_set_cid(cid, step), nsid=step + 1, gap=100)
    script.settle(100)
    script.read_counters()
    response(same_set_cid(cid, 4))
    for step in range(4):
        response(same_set_cid(cid, step), gap=100)
    script.check_records()
    script.read_counters()
    script.write(qle.CONTROL, 1)
    script.read_counters()
    for namespace in (0, 1, 2, 3, 4):
        script.snapshot(namespace)
    script.end()
    return script


# Bin 14 at HIST_SHIFT 0 holds latencies of 8,192 to 16,383 cycles. A lag of 196 rounds of
# 42 cycles puts every latency there with at most 3,940 commands outstanding, below the 4,096
# at which compact CIDs repeat. 3,277 rounds of 20 completions take the bin past 65,535.
SATURATION_ROUNDS = 3277


def run_stats(rng):
    script = Script("stats", "statistics forwarding and host operations")
    queue_pairs = rng.sample(range(1, 1024), 8)
    peers = peers_for(rng, queue_pairs)
    keys = KeyPool(rng, queue_pairs)
    a, b, c = 4, 10, 0
    late = (queue_pairs[7], keys.take(queue_pair=queue_pairs[7])[1])
    command_frames(script, peers[late[0]], [(late[1], 127, 0x02)])

    def burst(qps, weights, midway=None):
        """Dense frames whose responses alternate between namespaces at every distance."""
        plans = {}
        for qp in qps:
            nsids = rng.choices((a, b, c, 128, 0xFFFFFFFF, 1), weights=weights, k=60)
            cids = bank_spread_cids(keys, qp, 60)
            plans[qp] = cids
            command_frames(script, peers[qp], list(zip(cids, nsids, [0x02] * 60)),
                           gap=rng.randint(20, 200))
        script.settle(300)
        for i, qp in enumerate(qps):
            if midway is not None and i == len(qps) - 1:
                script.add(script.now + 10, [Script.word(OP_WRITE, script.now + 10, midway,
                                                         qle.STATS_COMMAND | 2 << 12)])
            response_frames(script, peers[qp], plans[qp])
            filler(script, 40)
        script.check_records()

    def snapshots(namespaces):
        for index in namespaces:
            script.snapshot(index)

    burst(queue_pairs[:4], (50, 30, 20, 0, 0, 0))
    snapshots((qle.namespace_index(a), qle.namespace_index(b), qle.namespace_index(c), 50))
    script.snapshot(qle.namespace_index(a), clear=True)
    script.snapshot(qle.namespace_index(a))

    # read and clear in the middle of a burst
    index = qle.namespace_index(a)
    burst(queue_pairs[4:6], (70, 20, 0, 5, 5, 0), midway=index | 0x100)
    script.add(script.now, [Script.word(OP_SNAPSHOT_SAVE, script.now, 0, 0)])
    script.now += qle.SNAPSHOT_WORDS * ACCESS_CYCLES
    script.write(qle.STATS_COMMAND, index)
    script.add(script.now, [Script.word(OP_SNAPSHOT_SAVE, script.now, 0, 1)])
    script.now += qle.SNAPSHOT_WORDS * ACCESS_CYCLES
    total = script.model.namespaces[index].pack()
    script.add(script.now, [Script.word(OP_SNAPSHOT_SUM, script.now)]
               + [(total >> (128 * i)) & ((1 << 128) - 1) for i in range(3)])
    script.write(qle.STATS_COMMAND, index | 0x100)
    snapshots((qle.namespace_index(b), 127))

    # a second histogram base, with a namespace whose snapshot words all differ
    spread_peer = Peer(rng, 900)
    spread_nsid = 101
    counts = {2: 3, 3: 1, 4: 2, 5: 3, 6: 1, 7: 2, 8: 3, 9: 1, 10: 2, 11: 3, 12: 1, 13: 2}
    latencies = [rng.randint(1 << (k - 1), (1 << k) - 1) for k, n in counts.items() for _ in range(n)]
    shift_cycle = max(script.now + 8400, 17500)
    occupied = []
    plan = []
    for latency in sorted(latencies, reverse=True):
        response = shift_cycle + ACCESS_CYCLES
        while (response - latency < script.now
               or any(abs(response - o) < 3 or abs(response - latency - o) < 3 for o in occupied)):
            response += 1
        occupied += [response, response - latency]
        cid = len(plan)
        plan += [(response - latency, 0, cid), (response, 1, cid)]
    shifted = False
    for start, kind, cid in sorted(plan):
        if start >= shift_cycle and not shifted:
            script.now = max(script.now, shift_cycle)
            script.write(qle.HIST_SHIFT, 0)
            shifted = True
        if kind == 0:
            spread_peer.host.push(capsule_command(cid, spread_nsid, 0x02))
            script.frame(spread_peer.host.segment(72), 900, gap=start - script.now)
        else:
            spread_peer.controller.push(capsule_response(cid, 0))
            script.frame(spread_peer.controller.segment(24), 900, gap=start - script.now)
    script.check_records()
    words = script.model.namespaces[qle.namespace_index(spread_nsid)].words()
    if any(a == b for a, b in zip(words, words[1:])):
        raise RuntimeError(f"neighbouring snapshot words are equal: {words}")
    script.snapshot(qle.namespace_index(spread_nsid))
    response_frames(script, peers[late[0]], [late[1]])
    burst(queue_pairs[6:7], (30, 30, 10, 10, 10, 10))
    snapshots((qle.namespace_index(a), qle.namespace_index(b), 126, 127, 0))
    script.read_counters()

    # one histogram bin driven past saturation
    saturated = 14
    script.snapshot(0, clear=True)
    script.write(qle.HIST_SHIFT, 0)
    queue_pair = min(set(range(1, 1024)) - set(queue_pairs) - {900})
    before = len(script.model.records)
    script.bulk(rounds=SATURATION_ROUNDS, gap=9, lag=196, queue_pair_base=queue_pair,
                queue_pair_count=1, namespaces=1, compact=True)
    bins = {qle.histogram_bin(record.latency, 0) for record in script.model.records[before:]}
    record = script.model.namespaces[0]
    if bins != {saturated} or record.bins[saturated] != qle.BIN_MAXIMUM or not record.bin_saturated:
        raise RuntimeError(f"saturation traffic reaches bins {bins}, bin {saturated} holds "
                           f"{record.bins[saturated]}")
    if any(bank.counters[qle.BANK_OVERFLOW] for bank in script.model.banks):
        raise RuntimeError("saturation traffic overflows a set")
    script.settle()
    script.snapshot(0)
    script.read_counters()
    peak = qle.event_fifo_peak(script.model.events)
    if peak > 40:
        raise RuntimeError(f"stats run fills the event FIFO to {peak}")
    script.end()
    return script


UNMAPPED = (0x018, 0x01C, 0x040, 0x0FC, 0x118, 0x11C, 0x17C, 0x180, 0x1FC, 0x204, 0x23C,
            0x270, 0x7FC, 0xFFC)
READ_ONLY = (qle.ID, qle.STATUS, qle.SEGMENTS_WALKED, qle.RECORDS_DROPPED,
             qle.bank_register(2, qle.BANK_AGED), qle.bank_register(3, qle.BANK_FLAGS),
             qle.SNAPSHOT, qle.SNAPSHOT + 44)


def every_register(script):
    for address in (qle.ID, qle.CONTROL, qle.NVME_PORT, qle.AGE_LIMIT, qle.HIST_SHIFT,
                    qle.STATUS, qle.STATS_COMMAND):
        script.read(address)
    script.read_counters()
    for w in range(qle.SNAPSHOT_WORDS):
        script.read(qle.SNAPSHOT + 4 * w)


def run_registers(rng):
    script = Script("registers", "register map")
    every_register(script)
    for address in UNMAPPED:
        script.read(address)
        script.write(address, 0xFFFFFFFF)
        script.read(address)
    for address in READ_ONLY:
        script.write(address, 0xA5A5A5A5)
        script.read(address)

    # fields and the age limit ceiling
    for address, value in ((qle.NVME_PORT, 0xFFFF1234), (qle.NVME_PORT, 4420),
                           (qle.AGE_LIMIT, 0x1234), (qle.AGE_LIMIT, 0x200000),
                           (qle.AGE_LIMIT, 0x200001), (qle.AGE_LIMIT, 0x3FFFFF),
                           (qle.AGE_LIMIT, 0x2ABCDE), (qle.AGE_LIMIT, 0x1FFFFF),
                           (qle.AGE_LIMIT, 0x100000), (qle.HIST_SHIFT, 0xFFFFFFF9),
                           (qle.HIST_SHIFT, 6), (qle.CONTROL, 0)):
        script.write(address, value)
        script.read(address)

    # sizes other than a word
    for size in (0, 1, 3):
        script.read(qle.ID, size=size, error=True)
        script.write(qle.NVME_PORT, 0x1111, size=size, error=True)
        script.write(qle.STATS_COMMAND, 0x100, size=size, error=True)
    script.read(qle.NVME_PORT)

    # back-to-back transfers, also behind an ERROR response
    for first, second in (
            (("read", qle.ID, 0, 2, False), ("read", qle.NVME_PORT, 0, 2, False)),
            (("write", qle.HIST_SHIFT, 3, 2, False), ("read", qle.HIST_SHIFT, 0, 2, False)),
            (("read", qle.ID, 0, 0, True), ("read", qle.AGE_LIMIT, 0, 2, False)),
            (("write", qle.NVME_PORT, 7, 1, True), ("write", qle.HIST_SHIFT, 6, 2, False)),
            (("read", 0x7FC, 0, 2, False), ("read", qle.STATUS, 0, 2, False)),
            (("write", qle.AGE_LIMIT, 0x123456, 2, False), ("read", qle.AGE_LIMIT, 0, 3, True)),
            (("read", qle.HIST_SHIFT, 0, 1, True), ("write", qle.AGE_LIMIT, 0x100000, 0, True)),
            (("write", 0x204, 1, 2, False), ("read", qle.AGE_LIMIT, 0, 2, False))):
        script.pair(first, second)

    # traffic that gives every counter its own value
    keys = KeyPool(rng, range(5, 9))
    peers = peers_for(rng, (5, 6, 7, 8))
    peer = peers[5]
    commands = []
    answers = []
    for bank in range(qle.BANKS):
        full = keys.take(queue_pair=5, bank=bank)[1]
        set_members = [same_set_cid(full, step) for step in range(5)]
        others = [keys.take(queue_pair=5, bank=bank)[1] for _ in range(bank + 1)]
        commands += set_members + others
        answers += set_members[:3] + others[:bank] + [set_members[4], keys.take(queue_pair=5, bank=bank)[1]]
    command_frames(script, peer, [(cid, 2, 0x01) for cid in commands], gap=20)
    sequence, payload = peer.host.sent[-1]
    source, destination = peer.host.ports
    script.frame(tcp_frame(payload, source, destination, sequence), 5, gap=20)
    script.frame(tcp_frame(payload, source, destination, sequence), 5, gap=20)
    peer.host.push(invalid_pdu())
    peer.host.push(capsule_command(keys.take(queue_pair=5)[1], 3, 0x02))
    peer.host.push(invalid_pdu(24))
    peer.host.push(capsule_command(keys.take(queue_pair=5)[1], 3, 0x02))
    script.frame(peer.host.segment(72 + 72 + 24 + 72), 5, gap=20)
    for _ in range(3):
        peers[6].host.push(capsule_command(keys.take(queue_pair=6)[1], 3, 0x02))
    script.frame(peers[6].host.segment(72 + 12), 6, gap=20)
    peers[6].host.take(60)
    script.frame(peers[6].host.segment(72), 6, gap=20)
    peers[7].host.push(data_pdu(0x06, 100))
    script.frame(peers[7].host.segment(60), 7, gap=20)
    script.settle(200)

    # more records than the record FIFO holds
    script.rec_ready(REC_READY_LOW)
    response_frames(script, peer, answers, per_frame=20, gap=20)
    script.settle(300)
    script.rec_ready(REC_READY_HIGH)
    script.check_records(subset=True)
    dropped = len(script.model.records) - 16
    script.model.counters[qle.RECORDS_SENT] -= dropped
    script.model.counters[qle.RECORDS_DROPPED] += dropped
    late = keys.take(queue_pair=5, bank=3)[1]
    command_frames(script, peer, [(late, 2, 0x01)], gap=20)
    response_frames(script, peer, [late], gap=40)
    script.check_records()
    script.add(script.now, [Script.word(OP_LOSS_CHECK, script.now, 1, flags=1)])
    values = [script.model.read(address) for address in script.counter_addresses()]
    if any(a == b for a, b in zip(values, values[1:])):
        raise RuntimeError(f"neighbouring counters hold the same value: {values}")
    every_register(script)
    script.read_counters(reverse=True)
    script.snapshot(1)

    # clear
    script.write(qle.CONTROL, 1)
    every_register(script)
    script.snapshot(1, clear=True)
    script.snapshot(1)
    script.end()
    return script


def run_record_stall(rng):
    script = Script("record_stall", "record FIFO full for more than 2^14 records")
    rounds, gap, lag = 860, 12, 4
    script.rec_ready(REC_READY_LOW)
    script.settle(50)
    start, period = script.bulk(rounds=rounds, gap=gap, lag=lag, queue_pair_base=100,
                                queue_pair_count=40, namespaces=8)
    end = script.now
    release = start + (rounds - 30) * period
    script.add(release, [Script.word(OP_REC_READY, release, 0, REC_READY_HIGH)])
    script.now = end
    script.check_records(subset=True)
    script.add(script.now, [Script.word(OP_LOSS_CHECK, script.now, 1, flags=1)])
    script.accumulate(ACCUMULATOR_CLEAR)
    script.read(qle.RECORDS_SENT, READ_ADD_VALUE)
    script.accumulate(ACCUMULATOR_EQUALS_RECORDS)
    script.read(qle.RECORDS_DROPPED, READ_ADD_VALUE)
    script.accumulate(ACCUMULATOR_EQUALS, rounds * BULK_COMMANDS)
    script.read(qle.RECORDS_DROPPED, READ_AT_LEAST, (1 << 14) + 1)
    for address in (qle.SEGMENTS_WALKED, qle.SEGMENTS_SKIPPED, qle.EVENTS, qle.EVENTS_OVERFLOW):
        script.read(address)
    for bank in range(qle.BANKS):
        for offset in qle.BANK_COUNTERS:
            script.read(qle.bank_register(bank, offset))
    for index in range(8):
        script.snapshot(index)
    script.end()
    return script


def run_skew(rng):
    script = Script("skew", "keys of one bank until its credits run out")
    queue_pairs = rng.sample(range(1, 1024), 4)
    peers = peers_for(rng, queue_pairs)
    keys = KeyPool(rng, queue_pairs)
    plans = {}
    for qp in queue_pairs[:2]:
        hot = [keys.take(queue_pair=qp, bank=0)[1] for _ in range(56)]
        cold = [keys.take(queue_pair=qp, bank=1 + i % 3)[1] for i in range(4)]
        plans[qp] = hot[:14] + cold[:1] + hot[14:28] + cold[1:2] + hot[28:42] + cold[2:] + hot[42:]
        command_frames(script, peers[qp], [(cid, 20, 0x02) for cid in plans[qp]], gap=60)
    script.check_records()
    script.read_counters()
    script.rebase()
    saved = copy.deepcopy(script.model)
    offered = script.offered
    for qp in queue_pairs[:2]:
        response_frames(script, peers[qp], plans[qp])
    script.check_records(subset=True)
    script.accumulate(ACCUMULATOR_CLEAR)
    script.read(qle.EVENTS, READ_ADD_DELTA)
    script.read(qle.EVENTS_OVERFLOW, READ_ADD_DELTA)
    script.accumulate(ACCUMULATOR_EQUALS, script.offered - offered)
    script.read(qle.EVENTS_OVERFLOW, READ_AT_LEAST, 1)
    counter_sum_check(script, (qle.BANK_MATCHED, qle.BANK_MISSES))
    script.accumulate(ACCUMULATOR_CLEAR)
    for bank in range(qle.BANKS):
        script.read(qle.bank_register(bank, qle.BANK_MATCHED), READ_ADD_DELTA)
    script.accumulate(ACCUMULATOR_EQUALS_RECORDS)
    script.accumulate(ACCUMULATOR_CLEAR)
    script.accumulate(ACCUMULATOR_ADD_RECORDS)

    # the responses again, slowly: every command is matched once over both passes
    script.model = saved
    script.checked = len(saved.records)
    script.rebase()
    for qp in queue_pairs[:2]:
        for first in range(0, 120, 10):
            response_frames(script, peers[qp], plans[qp][first:first + 10], gap=40)
    script.check_records(subset=True)
    script.accumulate(ACCUMULATOR_ADD_RECORDS)
    script.accumulate(ACCUMULATOR_EQUALS, 120)
    script.read(qle.EVENTS_OVERFLOW, READ_DELTA)
    script.read(qle.RECORDS_DROPPED, READ_EXACT, 0)
    for bank in range(qle.BANKS):
        script.read(qle.bank_register(bank, qle.BANK_OVERFLOW), READ_EXACT, 0)
        script.read(qle.bank_register(bank, qle.BANK_FLAGS), READ_EXACT, 1)

    # A backlog in bank 3 while the other banks match at full rate, so that results
    # arrive faster than the merge takes them. The statistics read is timed to take its
    # merge cycle while the bank 3 queue holds three results, which fills the queue.
    qp = queue_pairs[2]
    backlog = [keys.take(queue_pair=qp, bank=3)[1] for _ in range(24)]
    backlog += [keys.take(queue_pair=qp, bank=i % 3)[1] for i in range(36)]
    command_frames(script, peers[qp], [(cid, 30, 0x01) for cid in backlog], gap=60)
    script.settle(200)
    read_cycle = script.now + 40
    script.add(read_cycle, [Script.word(OP_WRITE, read_cycle, qle.namespace_index(30),
                                        qle.STATS_COMMAND | 2 << 12)])
    response_frames(script, peers[qp], backlog)
    script.check_records()
    script.read(qle.EVENTS_OVERFLOW, READ_DELTA)
    script.read(qle.RECORDS_DROPPED, READ_EXACT, 0)
    script.end()
    return script


def response_at(script, peer, cid, stamp):
    """A single response whose byte 23 is accepted exactly at cycle stamp."""
    peer.controller.push(capsule_response(cid, 0))
    beat = (54 + 23) // qle.BEAT_BYTES
    if stamp - beat < script.now:
        raise RuntimeError(f"response for cycle {stamp} comes too late")
    script.now = stamp - beat
    script.frame(peer.controller.segment(24), peer.queue_pair)


def command_at(script, peer, cid, nsid, stamp):
    """A single command whose byte 23 is accepted exactly at cycle stamp."""
    peer.host.push(capsule_command(cid, nsid, 0x02))
    beat = (54 + 23) // qle.BEAT_BYTES
    if stamp - beat < script.now:
        raise RuntimeError(f"command for cycle {stamp} comes too late")
    script.now = stamp - beat
    script.frame(peer.host.segment(72), peer.queue_pair)
    return stamp


def run_aging(rng):
    script = Script("aging", "age limit and scrubber")
    limit = 3000
    peers = peers_for(rng, (40, 41))
    peer = peers[40]
    keys = KeyPool(rng, (40,))
    script.write(qle.AGE_LIMIT, limit)
    cids = [keys.take()[1] for _ in range(16)]
    stamps = [command_at(script, peer, cid, 7, script.now + 31) for cid in cids]

    # a full set whose oldest way ages just as a fifth command arrives, in every bank
    full = [keys.take(bank=bank)[1] for bank in range(qle.BANKS)]
    oldest = [command_at(script, peer, cid, 10, script.now + 31) for cid in full]
    script.idle(400)
    for cid in full:
        for step in range(1, 4):
            command_at(script, peer, same_set_cid(cid, step), 10 + step, script.now + 31)

    # matched below the limit, missed at it
    response_at(script, peer, cids[0], stamps[0] + 1500)
    response_at(script, peer, cids[1], stamps[1] + 1501)
    response_at(script, peer, cids[2], stamps[2] + limit - 1)
    response_at(script, peer, cids[3], stamps[3] + limit)
    response_at(script, peer, cids[4], stamps[4] + limit + 1)
    for bank, cid in enumerate(full):
        command_at(script, peer, same_set_cid(cid, 4), 14, oldest[bank] + limit + bank % 2)

    # a reused key whose first copy has aged
    reused = cids[6]
    cycle = command_at(script, peer, reused, 8, stamps[6] + limit + 600)
    response_at(script, peer, reused, cycle + 250)
    response_at(script, peer, cids[5], stamps[5] + 2 * limit)
    for cid in full:
        for step in range(5):
            response_frames(script, peer, [same_set_cid(cid, step)], gap=10)

    # a full set whose only aged entry stands in each way in turn, in every bank
    cases = []
    for bank in range(qle.BANKS):
        for way in range(qle.WAYS):
            cid = keys.take(bank=bank)[1]
            members = [same_set_cid(cid, step) for step in range(9)]
            command_frames(script, peer, [(members[step], 15, 0x02) for step in range(qle.WAYS)], gap=10)
            response_frames(script, peer, [members[way]], gap=10)
            aged = command_at(script, peer, members[4], 16, script.now + 31)
            for other in range(qle.WAYS):
                if other != way:
                    response_frames(script, peer, [members[other]], gap=10)
                    command_frames(script, peer, [(members[5 + other - (other > way)], 17, 0x02)], gap=10)
            cases.append((aged, members))
    for aged, members in cases:
        command_at(script, peer, members[8], 18, aged + limit)
    for _, members in cases:
        response_frames(script, peer, [members[8]] + members[5:8], gap=10)
    script.check_records()
    script.read_counters(aged_mode=READ_ANY)

    # every aged entry is scrubbed within one sweep
    script.now += 16384 + 600
    script.model.scrub(script.now)
    for bank in range(qle.BANKS):
        script.baselines[qle.bank_register(bank, qle.BANK_AGED)] = 0
        address = qle.bank_register(bank, qle.BANK_AGED)
        replaced = 1 + int(bank == qle.bank_of(40, reused))
        script.read(address, READ_AT_LEAST)
        script.read(address, READ_AT_MOST, script.model.read(address) + replaced)
    for cid in cids[7:10]:
        peer.controller.push(capsule_response(cid, 0))
    script.frame(peer.controller.segment(72), 40)
    script.write(qle.AGE_LIMIT, qle.AGE_LIMIT_RESET)
    fresh = [keys.take()[1] for _ in range(8)]
    command_frames(script, peer, [(cid, 9, 0x02) for cid in fresh], gap=20)
    script.idle(500)
    response_frames(script, peer, fresh)
    script.check_records()
    for bank in range(qle.BANKS):
        for offset in (qle.BANK_INSERTS, qle.BANK_MATCHED, qle.BANK_MISSES, qle.BANK_OVERFLOW):
            script.read(qle.bank_register(bank, offset))
    for index in (6, 7, 8, 10, 11, 12, 13):
        script.snapshot(index)
    held_completions(script, rng, limit)
    script.end()
    return script


def held_completions(script, rng, limit):
    """Completions held at the event FIFO head behind a bank without credits."""
    wait_bank, busy_bank = 3, 1
    peers = peers_for(rng, (100, 101))
    keys = KeyPool(rng, (100, 101))
    script.write(qle.AGE_LIMIT, limit)

    # sixteen commands for the waiting bank in one frame, every sixteenth set
    held = []
    sets = set()
    while len(held) < 16:
        cid = rng.randrange(1 << 16)
        number = qle.set_of(100, cid)
        if qle.bank_of(100, cid) == wait_bank and number % 16 == 0 and number not in sets:
            sets.add(number)
            held.append(cid)
    first = len(script.model.events)
    command_frames(script, peers[100], [(cid, 3, 0x02) for cid in held], gap=20)
    issued = script.model.events[first + len(held) - 1].stamp

    # fifty keys sent twice to the busy bank, at about 0.35 events a cycle
    busy = [keys.take(queue_pair=101, bank=busy_bank)[1] for _ in range(50)]
    script.idle(2100)
    for cid in busy + busy:
        command_frames(script, peers[101], [(cid, 4, 0x02)], gap=1)

    # A dense frame of double matches drains the busy bank's credits, and the
    # waiting bank's completions queue behind it at the FIFO head for about 150
    # cycles. The youngest command is 40 cycles inside the limit when its
    # completion is stamped.
    dense_beats = beat_count(54 + 24 * 48)
    response_start = issued + limit - 40 - (54 + 23) // qle.BEAT_BYTES
    script.now = response_start - dense_beats
    response_frames(script, peers[101], busy[:48])
    response_frames(script, peers[100], held)
    script.check_records()
    script.read_counters(aged_mode=READ_ANY)


class Traffic:
    """Commands and responses over a few queue pairs, for runs that interrupt them."""

    def __init__(self, script, rng, queue_pairs):
        self.script = script
        self.rng = rng
        self.peers = peers_for(rng, queue_pairs)
        self.keys = KeyPool(rng, queue_pairs)

    def exchange(self, commands=20, gap=0):
        """Responses to everything waiting on one queue pair, then new commands on another."""
        qp = self.rng.choice(list(self.peers))
        peer = self.peers[qp]
        if peer.waiting:
            response_frames(self.script, peer, list(peer.waiting), gap=gap)
        qp = self.rng.choice(list(self.peers))
        cids = bank_spread_cids(self.keys, qp, commands)
        nsids = [self.rng.choice((1, 2, 3)) for _ in cids]
        command_frames(self.script, self.peers[qp], list(zip(cids, nsids, [0x02] * commands)), gap=gap)

    def forget(self):
        for peer in self.peers.values():
            peer.waiting.clear()


def reset_iteration(script, traffic, core, fabric, core_delay, fabric_delay, access, full):
    """Known state, a burst, a reset while it and an access are in flight, then the reset state."""
    script.write(qle.HIST_SHIFT, 9)
    for _ in range(2):
        traffic.exchange(commands=8)
    script.check_records()
    walked = script.model.read(qle.SEGMENTS_WALKED)
    if full:
        script.read_counters()
    else:
        script.read(qle.SEGMENTS_WALKED)

    for _ in range(2):
        traffic.exchange(commands=12)
    filler(script, 64)
    cycle = script.now - 62
    if access == 0:
        script.reset(core, fabric, "read", qle.HIST_SHIFT, 9, core_delay, fabric_delay, cycle=cycle)
    elif access == 1:
        script.reset(core, fabric, "read", qle.SEGMENTS_WALKED, walked, core_delay, fabric_delay,
                     at_least=True, cycle=cycle)
    else:
        script.reset(core, fabric, "write", qle.AGE_LIMIT, 0x1ABCDE, core_delay, fabric_delay,
                     cycle=cycle)
    traffic.forget()
    for address in (qle.HIST_SHIFT, qle.AGE_LIMIT, qle.SEGMENTS_WALKED, qle.EVENTS):
        script.read(address)
    if full:
        every_register(script)


def final_phase(script, traffic):
    for _ in range(4):
        traffic.exchange(gap=10)
    script.check_records()
    script.read_counters()
    for index in range(3):
        script.snapshot(index)
    script.end()


def run_reset_core(rng):
    script = Script("reset_core", "core reset alone")
    traffic = Traffic(script, rng, rng.sample(range(1, 1024), 6))
    for delay in range(28):
        reset_iteration(script, traffic, True, False, delay, 0, delay % 3, delay % 9 == 0)
    final_phase(script, traffic)
    return script


def run_reset_both(rng):
    script = Script("reset_both", "both resets, together and overlapping")
    traffic = Traffic(script, rng, rng.sample(range(1, 1024), 6))
    for i in range(18):
        delay = rng.randint(0, 24)
        overlap = rng.randint(1, 15)
        core_delay, fabric_delay = [(delay, delay), (delay, delay + overlap),
                                    (delay + overlap, delay)][i % 3]
        reset_iteration(script, traffic, True, True, core_delay, fabric_delay, i % 3, i % 6 == 0)
    final_phase(script, traffic)
    return script


def run_reset_fabric(rng):
    script = Script("reset_fabric", "fabric reset alone while traffic goes on")
    traffic = Traffic(script, rng, rng.sample(range(1, 1024), 6))
    traffic.exchange()
    script.settle(200)
    accesses = [("read", qle.ID, qle.ID_VALUE), ("read", qle.HIST_SHIFT, qle.HIST_SHIFT_RESET),
                ("write", qle.HIST_SHIFT, qle.HIST_SHIFT_RESET), ("write", qle.AGE_LIMIT, 0x1F0000)]
    for delay in range(32):
        cycle = script.now + 20
        kind, address, data = accesses[delay % 4]
        traffic.exchange(commands=10)
        script.reset(False, True, kind, address, data, 0, delay, cycle=cycle)
    script.write(qle.AGE_LIMIT, qle.AGE_LIMIT_RESET)
    script.read(qle.AGE_LIMIT)
    final_phase(script, traffic)
    return script


RUNS = {
    "workload": run_workload,
    "dense": run_dense,
    "duplicate": run_duplicate,
    "stats": run_stats,
    "registers": run_registers,
    "record_stall": run_record_stall,
    "skew": run_skew,
    "aging": run_aging,
    "reset_core": run_reset_core,
    "reset_fabric": run_reset_fabric,
    "reset_both": run_reset_both,
}
RANDOM_SEEDS = (1,)


def main():
    parser = argparse.ArgumentParser(description="Writes the bench cases of Oronoco-QLE.")
    parser.add_argument("--output", default=HERE)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS) + [f"random_{seed}" for seed in RANDOM_SEEDS]
    for name in names:
        if name.startswith("random_"):
            script = run_random(int(name.split("_")[1]))
        else:
            script = RUNS[name](random.Random(name))
        path = script.write_file(arguments.output)
        print(f"{path}: {len(script.model.records)} records in the last phase, "
              f"{script.now} cycles in the last phase")
        if script.invalid_cuts:
            depths = " ".join(str(depth) for depth in sorted(script.invalid_cuts))
            print(f"{path}: {len(script.invalid_cuts)} segment ends inside failed headers, "
                  f"after {depths} bytes")


if __name__ == "__main__":
    main()
