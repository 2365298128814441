import os
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate  # noqa: E402
import qle_model as qle  # noqa: E402


def response_segment(model, queue_pair, sequence, payload, beat_cycles, nvme_port=qle.NVME_PORT_RESET):
    frame = generate.tcp_frame(payload, nvme_port, 50000, sequence)
    return model.frame(frame, queue_pair, beat_cycles)


def command_segment(model, queue_pair, sequence, payload, beat_cycles):
    frame = generate.tcp_frame(payload, 50000, qle.NVME_PORT_RESET, sequence)
    return model.frame(frame, queue_pair, beat_cycles)


# HASH

@pytest.mark.parametrize("queue_pair", [0, 1, 3, 512, 1023])
@pytest.mark.parametrize("first", [0, 1, 700, 64512])
def test_sequential_cids_fill_every_bank_evenly(queue_pair, first):
    banks = [0] * qle.BANKS
    for cid in range(first, first + 1024):
        banks[qle.bank_of(queue_pair, cid & 0xFFFF)] += 1
    assert banks == [256] * qle.BANKS


@pytest.mark.parametrize("queue_pair", [0, 5, 1023])
def test_aligned_run_visits_every_set_once(queue_pair):
    places = {(qle.bank_of(queue_pair, cid), qle.set_of(queue_pair, cid)) for cid in range(2048, 3072)}
    assert len(places) == 1024


@pytest.mark.parametrize("first", [0, 1, 2047, 3000])
def test_compact_bulk_cids_hold_at_most_four_entries_of_a_set(first):
    places = {}
    for number in range(first, first + 4095):
        cid = generate.bulk_cid(number, compact=True)
        place = (qle.bank_of(77, cid), qle.set_of(77, cid))
        places[place] = places.get(place, 0) + 1
    assert len({generate.bulk_cid(number, compact=True) for number in range(4096)}) == 4096
    assert max(places.values()) == 4


def test_queue_pair_bit_zero_lands_on_hash_bit_nine():
    assert qle.key_hash(1, 0) == 1 << 9
    assert qle.key_hash(0, 1 << 10) == 1


# LATENCY AND STATISTICS

def test_latency_wraps_modulo_stamp_counter():
    model = qle.QleModel()
    issue = qle.STAMP_MODULUS - 10
    model.event(qle.Event(False, 3, 7, issue, namespace=2, opcode=1))
    model.event(qle.Event(True, 3, 7, qle.STAMP_MODULUS + 30, status=0))
    assert model.records[0].latency == 40


@pytest.mark.parametrize("latency,shift,expected", [
    (0, 6, 0), (63, 6, 0), (64, 6, 1), (127, 6, 1), (128, 6, 2),
    ((1 << 20) - 1, 6, 14), (1 << 20, 6, 15), (qle.LATENCY_MAXIMUM, 6, 15),
    (0, 0, 0), (1, 0, 1), (2, 0, 2), ((1 << 14) - 1, 0, 14), (1 << 14, 0, 15),
    (30000, 15, 0), (1 << 15, 15, 1),
])
def test_histogram_bins(latency, shift, expected):
    assert qle.histogram_bin(latency, shift) == expected


def test_cleared_namespace_record():
    words = qle.NamespaceRecord().words()
    assert words[2] == 0x3FFFFF << 16 & 0xFFFFFFFF
    assert words[3] == 0x3FFFFF >> 16
    assert sum(words) == words[2] + words[3]


def test_namespace_record_fields():
    record = qle.NamespaceRecord()
    for latency in (100, 5, 70):
        record.update(latency, 6)
    value = record.pack()
    assert value & 0xFFFFFFFF == 3
    assert value >> 32 & (1 << 48) - 1 == 175
    assert value >> 80 & 0x3FFFFF == 5
    assert value >> 102 & 0x3FFFFF == 100
    assert value >> 127 & 1 == 1
    assert [value >> (128 + 16 * k) & 0xFFFF for k in range(3)] == [1, 2, 0]


def test_histogram_bin_saturates_and_sets_its_flag():
    record = qle.NamespaceRecord()
    for _ in range(qle.BIN_MAXIMUM):
        record.update(9000, 0)
    assert record.bins[14] == qle.BIN_MAXIMUM and not record.bin_saturated
    record.update(9000, 0)
    record.update(100, 0)
    assert record.bins[14] == qle.BIN_MAXIMUM and record.bins[7] == 1
    assert record.bin_saturated and record.count == qle.BIN_MAXIMUM + 2


@pytest.mark.parametrize("nsid,index", [(1, 0), (127, 126), (0, 127), (128, 127), (0xFFFFFFFF, 127)])
def test_namespace_index(nsid, index):
    assert qle.namespace_index(nsid) == index


def test_record_packing_round_trip():
    record = qle.Record(latency=0x2ABCDE, queue_pair=0x3A5, cid=0xBEEF, namespace=0x55, opcode=0x81,
                        status=0xC001, bank=2, command_cycle=0, response_cycle=0)
    fields = qle.unpack_record(record.pack())
    assert fields["latency"] == 0x2ABCDE and fields["cid"] == 0xBEEF and fields["status"] == 0xC001
    assert fields["bank"] == 2 and fields["lost"] == 0


# TRACKING

def test_youngest_copy_of_a_reused_key_is_taken():
    model = qle.QleModel()
    model.event(qle.Event(False, 3, 7, 1000, namespace=1))
    model.event(qle.Event(False, 3, 7, 50000, namespace=1))
    model.event(qle.Event(True, 3, 7, 50400))
    model.event(qle.Event(True, 3, 7, 50500))
    assert [r.latency for r in model.records] == [400, 49500]


def test_aged_entry_misses_and_is_replaced():
    model = qle.QleModel()
    model.write(qle.AGE_LIMIT, 100)
    model.event(qle.Event(False, 1, 1, 0))
    model.event(qle.Event(True, 1, 1, 100))
    bank = model.banks[qle.bank_of(1, 1)]
    assert bank.counters[qle.BANK_MISSES] == 1
    model.event(qle.Event(False, 1, generate.same_set_cid(1, 1), 150))
    assert bank.counters[qle.BANK_INSERTS] == 2
    assert bank.outstanding() == 1


def test_full_set_overflows():
    model = qle.QleModel()
    for step in range(5):
        model.event(qle.Event(False, 9, generate.same_set_cid(40, step), step))
    bank = model.banks[qle.bank_of(9, 40)]
    assert bank.counters[qle.BANK_OVERFLOW] == 1
    assert model.read(qle.bank_register(bank.number, qle.BANK_FLAGS)) == 3
    model.write(qle.CONTROL, 1)
    assert model.read(qle.bank_register(bank.number, qle.BANK_FLAGS)) == 1


def test_age_limit_ceiling():
    model = qle.QleModel()
    model.write(qle.AGE_LIMIT, 0x3FFFFF)
    assert model.read(qle.AGE_LIMIT) == qle.AGE_LIMIT_CEILING


# PARSING

def test_header_cut_by_segment_end_is_completed_from_the_next():
    model = qle.QleModel()
    pdu = generate.capsule_response(0x1234, 0x55AA)
    command = generate.capsule_command(0x1234, 3, 0x02)
    command_segment(model, 4, 1000, command, [10, 11])
    response_segment(model, 4, 500, pdu[:10], [20, 21])
    response_segment(model, 4, 510, pdu[10:], [30, 31])
    assert model.counters[qle.SEGMENTS_WALKED] == 3
    assert len(model.records) == 1
    assert model.records[0].latency == 31 - 11


def test_header_with_plen_of_two_to_the_24_fails_validation():
    model = qle.QleModel()
    data = bytearray(generate.data_pdu(0x06, 40))
    data[4:8] = (1 << 24).to_bytes(4, "little")
    command_segment(model, 2, 0, generate.capsule_command(5, 1, 0x02) + bytes(data), [0, 1, 2])
    assert model.counters[qle.HEADERS_INVALID] == 1
    assert model.counters[qle.EVENTS] == 1


def test_retransmission_is_skipped():
    model = qle.QleModel()
    command = generate.capsule_command(9, 1, 0x02)
    for _ in range(2):
        command_segment(model, 2, 77, command, [0, 1])
    assert model.counters[qle.SEGMENTS_SKIPPED] == 1
    assert model.counters[qle.EVENTS] == 1


def test_search_starts_at_the_first_strict_header():
    model = qle.QleModel()
    payload = generate.data_pdu(0x06, 40)[10:] + generate.capsule_command(5, 1, 0x02)
    command_segment(model, 2, 0, payload, [0, 1, 2])
    assert model.counters[qle.SEGMENTS_WALKED] == 1
    assert model.counters[qle.EVENTS] == 1


def test_payload_with_no_strict_header_is_skipped():
    model = qle.QleModel()
    command_segment(model, 2, 0, generate.data_pdu(0x06, 40)[10:], [0, 1])
    assert model.counters[qle.SEGMENTS_SKIPPED] == 1
    assert (2, 0) not in model.table


def test_gap_discards_a_cut_capsule_header():
    model = qle.QleModel()
    pdu = generate.capsule_command(5, 1, 0x02)
    command_segment(model, 2, 0, pdu + pdu[:12], [0, 1, 2])
    command_segment(model, 2, 500, pdu, [5, 6])
    assert model.counters[qle.EVENTS_LOST] == 1
    assert model.counters[qle.EVENTS] == 2


def test_syn_removes_the_connection():
    model = qle.QleModel()
    pdu = generate.capsule_command(5, 1, 0x02)
    command_segment(model, 2, 1000, pdu, [0, 1])
    model.frame(generate.tcp_frame(b"", 50000, qle.NVME_PORT_RESET, 10, flags=0x02), 2, [3])
    command_segment(model, 2, 11, generate.capsule_command(6, 1, 0x02), [5, 6])
    assert model.counters[qle.SEGMENTS_SKIPPED] == 0
    assert model.counters[qle.EVENTS] == 2


def test_padding_is_not_payload():
    model = qle.QleModel()
    frame = generate.tcp_frame(b"", 50000, qle.NVME_PORT_RESET, 0, padding=qle.STRICT_RESPONSE + bytes(16))
    assert model.frame(frame, 1, [0]).payload == b""
    assert model.counters[qle.EVENTS] == 0


def test_failed_header_cut_after_its_common_header_is_searched_past():
    model = qle.QleModel()
    failed = bytes([0x3C, 0x00, 0x18, 0x00, 0x64, 0x00, 0x00, 0x00])
    response = generate.capsule_response(0x1008, 0x0077)
    command_segment(model, 208, 0, generate.capsule_command(0x1008, 1, 0x02), [10, 11])
    response_segment(model, 208, 500, generate.capsule_response(0x9008, 0) + failed + response[:12], [20, 21])
    assert model.counters[qle.HEADERS_INVALID] == 1
    assert model.table[(208, 1)].saved == response[:12]
    response_segment(model, 208, 544, response[12:], [30, 31])
    assert [(record.cid, record.status) for record in model.records] == [(0x1008, 0x0077)]
    assert model.counters[qle.EVENTS_LOST] == 0


def test_failed_header_cut_takes_no_slot():
    model = qle.QleModel()
    failed = bytes([0x04, 0x00, 0x47, 0x00, 0x48, 0x00, 0x00, 0x00, 0, 0, 0, 0])
    response_segment(model, 3, 0, generate.capsule_response(1, 0) + failed, [0, 1])
    assert model.counters[qle.HEADERS_INVALID] == 1
    assert (3, 1) not in model.table
    assert model.slots == []


@pytest.mark.parametrize("cut", range(1, 8))
def test_saved_header_failing_on_its_common_header_is_searched_past(cut):
    model = qle.QleModel()
    failed = bytes([0x3C, 0x00, 0x18, 0x00, 0x64, 0x00, 0x00, 0x00])
    command_segment(model, 5, 0, generate.capsule_command(0x77, 1, 0x02), [0, 1])
    response = generate.capsule_response(0x77, 0x0300)
    lead = generate.capsule_response(0x78, 0)
    response_segment(model, 5, 100, lead + failed[:cut], [2, 3])
    assert model.counters[qle.HEADERS_INVALID] == 0
    response_segment(model, 5, 124 + cut, failed[cut:] + response[:10], [4, 5])
    assert model.counters[qle.HEADERS_INVALID] == 1
    response_segment(model, 5, 142, response[10:], [6, 7])
    assert [record.cid for record in model.records] == [0x77]


def test_least_recently_used_connection_is_replaced():
    model = qle.QleModel()
    pdu = generate.capsule_command(5, 1, 0x02)
    for queue_pair in range(qle.RESYNC_ENTRIES + 1):
        command_segment(model, queue_pair, 0, pdu[:40], [0, 1])
    assert (0, 0) not in model.table
    assert len(model.table) == qle.RESYNC_ENTRIES


@pytest.mark.parametrize("header,strict", [
    (qle.STRICT_RESPONSE, True),
    (bytes([5, 1, 24, 0, 28, 0, 0, 0]), False),
    (bytes([4, 0, 72, 0, 72, 0, 0, 0]), True),
    (bytes([4, 1, 72, 0, 76, 0, 0, 0]), True),
    (bytes([4, 0, 72, 0, 80, 0, 0, 0]), False),
    (bytes([4, 0, 72, 72, 0, 16, 0, 0]), True),
    (bytes([4, 0, 72, 72, 0, 0, 1, 0]), False),
    (bytes([4, 4, 72, 0, 72, 0, 0, 0]), False),
])
def test_strict_headers(header, strict):
    assert qle.header_is_strict(header) == strict
