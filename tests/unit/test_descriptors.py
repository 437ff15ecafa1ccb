# ============================================================================
# test_descriptors.py : descriptor layout, status entries and chain loops
# ============================================================================

import random
import struct

import pytest

from rnicmodel import descriptors
from rnicmodel.descriptors import Descriptor
from rnicmodel.engine import PortEngine
from rnicmodel.memory import HostMemory

from support import (DEST_MAC, PORT_MAC, DataArea, WorkRequest, descriptor_bytes,
                     expected_queue_frames, is_data_tag, link_last, run_port, write_table)

CHAIN_LOOP = 0x05

FIELDS = ("src", "dest", "length", "header", "next_valid", "next_no_interrupt",
          "next_done_all", "magic", "next_last_ptr", "desc_id", "next_table")


def fields_of(entry):
    return {name: getattr(entry, name) for name in FIELDS}


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def test_constants():
    assert descriptors.MAGIC == 0xAD4B
    assert descriptors.STATUS_TABLE_BYTES == 0x200


def test_default_magic():
    assert Descriptor().magic == 0xAD4B
    assert Descriptor().pack()[0x14:0x18] == bytes.fromhex("00 00 4b ad")


def test_gather_descriptor_exact_bytes():
    entry = Descriptor(src=0x0000_0001_1000_0000, dest=0x5000_0000, length=0x10000,
                       next_valid=True, next_done_all=True, next_last_ptr=2, desc_id=0,
                       next_table=0x0000_0002_F000_0000)
    assert entry.pack().hex(" ") == (
        "00 00 00 10 01 00 00 00"
        " 00 00 00 50 00 00 00 00"
        " 00 00 01 a0 00 02 4b ad"
        " 00 00 00 f0 02 00 00 00")


def test_header_descriptor_exact_bytes():
    entry = Descriptor(src=0xCAFE_F00D, dest=0x0000_7FFF_0000_1000, length=8192, header=True,
                       desc_id=0x7F)
    assert entry.pack().hex(" ") == (
        "0d f0 fe ca 00 00 00 00"
        " 00 10 00 00 ff 7f 00 00"
        " 00 20 00 10 7f 00 4b ad"
        " 00 00 00 00 00 00 00 00")


@pytest.mark.parametrize("flag,bit", [("next_valid", 31), ("next_no_interrupt", 30),
                                      ("next_done_all", 29), ("header", 28)])
def test_length_flags(flag, bit):
    packed = Descriptor(length=1, **{flag: True}).pack()
    assert struct.unpack_from("<I", packed, 0x10)[0] == (1 << bit) | 1
    assert Descriptor.unpack(packed) == Descriptor(length=1, **{flag: True})


def test_longest_length():
    packed = Descriptor(length=2**28 - 1).pack()
    assert struct.unpack_from("<I", packed, 0x10)[0] == 0x0FFF_FFFF


def test_desc_id_fields():
    packed = Descriptor(next_last_ptr=0x7F, desc_id=0x55).pack()
    assert struct.unpack_from("<I", packed, 0x14)[0] == 0xAD4B_7F55


@pytest.mark.parametrize("seed", range(20))
def test_pack_unpack_round_trip(seed):
    generator = random.Random(seed)
    entry = Descriptor(src=generator.getrandbits(64), dest=generator.getrandbits(64),
                       length=generator.randrange(1, 2**28), header=generator.random() < 0.5,
                       next_valid=generator.random() < 0.5,
                       next_no_interrupt=generator.random() < 0.5,
                       next_done_all=generator.random() < 0.5,
                       magic=generator.choice([0xAD4B, generator.getrandbits(16)]),
                       next_last_ptr=generator.randrange(128), desc_id=generator.randrange(128),
                       next_table=generator.getrandbits(64) & ~3)
    packed = entry.pack()
    assert len(packed) == 32
    assert packed == descriptor_bytes(**fields_of(entry))
    assert Descriptor.unpack(packed) == entry


def test_unpack_keeps_a_bad_magic():
    packed = descriptor_bytes(length=4, magic=0x1234)
    assert Descriptor.unpack(packed).magic == 0x1234


def test_build_table_places_descriptors_after_status_table():
    memory = HostMemory()
    entries = [Descriptor(src=0x1000 * i, length=i + 1, desc_id=i) for i in range(5)]
    descriptors.build_table(memory, 0x0004_0000, entries)
    assert memory.read(0x0004_0000, 0x200) == bytes(0x200)
    for i, entry in enumerate(entries):
        assert memory.read(0x0004_0200 + 32 * i, 32) == descriptor_bytes(**fields_of(entry))


def test_work_request_length():
    request = descriptors.WorkRequest(remote_address=0x10, remote_key=7,
                                      segments=[(0x1000, 100), (0x3003, 4000), (0x9000, 1)])
    assert request.message_length == 4101


# ----------------------------------------------------------------------------
# Status entries
# ----------------------------------------------------------------------------

def test_status_entry_examples():
    assert descriptors.status_entry(True, False, 0, 0) == 0x0000_0001
    assert descriptors.status_entry(False, True, 0x05, 3) == 0x0003_0502
    assert descriptors.status_entry(True, False, 0, 0x7F) == 0x007F_0001
    assert descriptors.status_entry(False, True, 0x0C, 0x40) == 0x0040_0C02


def test_status_entry_exhaustive():
    for done in (False, True):
        for error in (False, True):
            for code in range(0x0D):
                for desc_id in range(128):
                    value = descriptors.status_entry(done, error, code, desc_id)
                    assert value == int(done) | (int(error) << 1) | (code << 8) | (desc_id << 16)
                    assert value & 0xFF80_00FC == 0
                    decoded = descriptors.decode_status(value)
                    assert bool(decoded["done"]) == done
                    assert bool(decoded["error"]) == error
                    assert decoded["code"] == code
                    assert decoded["desc_id"] == desc_id


# ----------------------------------------------------------------------------
# Host memory
# ----------------------------------------------------------------------------

def test_memory_is_sparse_and_byte_exact():
    memory = HostMemory()
    assert memory.read(0xFFFF_FFF0_0000_0000, 8) == bytes(8)
    memory.write(0x1FFE, b"\x01\x02\x03\x04")
    assert memory.read(0x1FFC, 8) == b"\x00\x00\x01\x02\x03\x04\x00\x00"


def test_memory_pattern_is_seeded():
    first, second, third = HostMemory(), HostMemory(), HostMemory()
    first.fill_pattern(0x1000, 256, 5)
    second.fill_pattern(0x1000, 256, 5)
    third.fill_pattern(0x1000, 256, 6)
    assert first.read(0x1000, 256) == second.read(0x1000, 256)
    assert first.read(0x1000, 256) != third.read(0x1000, 256)


# ----------------------------------------------------------------------------
# Loop bound of the chain walker
# ----------------------------------------------------------------------------

def brent_hop(bases):
    """Hop at which the walker's rule first flags the given walk, or None."""
    checkpoint, power, hops = bases[0], 1, 1
    for hop in range(1, len(bases)):
        if bases[hop] == checkpoint:
            return hop
        if hops == power:
            checkpoint, power, hops = bases[hop], power * 2, 0
        hops += 1
    return None


def loop_walk(before, loop, length):
    return [k if k < before + loop else before + (k - before) % loop for k in range(length)]


def test_brent_rule_meets_its_bound():
    for before in range(0, 64):
        for loop in range(1, 64):
            bound = 2 * max(before, loop) + loop
            hop = brent_hop(loop_walk(before, loop, bound + 1))
            assert hop is not None and hop <= bound, (before, loop, hop)


def test_brent_rule_never_flags_distinct_tables():
    assert brent_hop(list(range(5000))) is None


LOOP_CASES = [(0, 1), (0, 2), (0, 5), (0, 17), (1, 1), (3, 1), (1, 4), (2, 3), (5, 2),
              (4, 9), (9, 4), (12, 12), (20, 3)]


def build_loop(memory, before, loop):
    area = DataArea(memory, 0x0800_0000, seed=before * 100 + loop)
    tables = [0x0100_0000 + 0x1000 * k for k in range(before + loop)]
    segments, requests = [], []
    for k, base in enumerate(tables):
        segment = area.segment(16, offset=0)
        request = WorkRequest(0x7000_0000 + 0x100 * k, 0x1234, [segment])
        entries = request.descriptors(first_id=2 * k)
        target = tables[k + 1] if k + 1 < len(tables) else tables[before]
        entries[-1] = link_last(entries[-1], target, 1)
        write_table(memory, base, entries)
        segments.append(segment[0])
        requests.append(request)
    return tables, segments, requests


@pytest.mark.parametrize("before,loop", LOOP_CASES, ids=[f"m{m}-l{l}" for m, l in LOOP_CASES])
def test_chain_loop_found_within_bound(before, loop, time_limit):
    memory = HostMemory()
    tables, segments, requests = build_loop(memory, before, loop)
    engine = PortEngine(0, PORT_MAC, memory)
    engine.set_queue_context(0, DEST_MAC, 0x0042)
    assert engine.start(0, tables[0], 0, 1, 0) == "started"
    time_limit(10, run_port, engine, memory, seed=3)

    status = engine.queue_status(0)
    assert status["error_code"] == CHAIN_LOOP
    assert status["stopped"] and not status["running"]

    # the loop is reported at the linking descriptor of the last table visited,
    # after that descriptor's own transfer, so every visited table is sent
    bound = 2 * max(before, loop) + loop
    walk = loop_walk(before, loop, bound + 2)
    hop = brent_hop(walk)
    assert hop <= bound
    data_reads = [address for tag, address, length in engine.requests if is_data_tag(tag)]
    assert data_reads == [segments[k] for k in walk[:hop]]

    expected = expected_queue_frames([requests[k] for k in walk], port=0, queue=0,
                                     queue_pair=0x0042, generation=status["generation"])
    assert engine.frames == expected[:hop]

    linking = walk[hop - 1]
    flagged = [(address, value) for address, value in engine.status_writes if value & 2]
    assert flagged == [(tables[linking] + 4, 0x3 | (CHAIN_LOOP << 8) | ((2 * linking + 1) << 16))]


def test_long_chain_of_distinct_tables_is_no_loop(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x0800_0000, seed=77)
    count = 300
    tables = [0x0100_0000 + 0x1000 * k for k in range(count)]
    requests = []
    for k, base in enumerate(tables):
        request = WorkRequest(0x7000_0000 + 0x100 * k, 0x99, [area.segment(40)])
        entries = request.descriptors()
        if k + 1 < count:
            entries[-1] = link_last(entries[-1], tables[k + 1], 1)
        write_table(memory, base, entries)
        requests.append(request)

    engine = PortEngine(0, PORT_MAC, memory)
    engine.set_queue_context(0, DEST_MAC, 0x0042)
    engine.start(0, tables[0], 0, 1, 0)
    time_limit(120, run_port, engine, memory, seed=4)

    status = engine.queue_status(0)
    assert status["error_code"] == 0 and not status["stopped"]
    assert engine.frames == expected_queue_frames(requests, port=0, queue=0, queue_pair=0x0042,
                                                  generation=status["generation"])


def test_table_ring_restarted_by_start_streams(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x0800_0000, seed=78)
    first, second = 0x0100_0000, 0x0100_4000
    engine = PortEngine(0, PORT_MAC, memory)
    engine.set_queue_context(0, DEST_MAC, 0x0042)
    sent = []
    for round_index in range(24):
        one = WorkRequest(0x6000_0000 + round_index, 0x11, [area.segment(300)])
        two = WorkRequest(0x6100_0000 + round_index, 0x11, [area.segment(90), area.segment(5)])
        entries = one.descriptors()
        entries[-1] = link_last(entries[-1], second, 2)
        write_table(memory, first, entries)
        write_table(memory, second, two.descriptors())
        assert engine.start(0, first, 0, 1, 0) == "started"
        time_limit(30, run_port, engine, memory, seed=round_index)
        sent += [one, two]
        assert engine.queue_status(0)["error_code"] == 0

    generation = engine.queue_status(0)["generation"]
    assert engine.frames == expected_queue_frames(sent, port=0, queue=0, queue_pair=0x0042,
                                                  generation=generation)


def test_misaligned_next_table_is_bad_pointer():
    # Table bases are 32-byte aligned (Section 5.1); a link to a base whose low
    # five bits are not zero ends the walk with BAD_POINTER at the linking descriptor.
    first = Descriptor(src=0x10000, length=64, header=False, desc_id=0)
    linking = descriptors.link_descriptor(first, next_table=0x40008, next_last_ptr=0)
    tables = {0x20000: [linking]}

    def fetch(table, index, last_ptr):
        return tables.get(table, [Descriptor(src=0x30000, length=64)])[index]

    walk = descriptors.ChainWalk(0x20000, 0, 0, 0, fetch)
    results = []
    while True:
        item = walk.next()
        if item is None:
            break
        results.append(item)
        if isinstance(item, descriptors.WalkError):
            break
    assert isinstance(results[-1], descriptors.WalkError)
    assert results[-1].code == 0x06
