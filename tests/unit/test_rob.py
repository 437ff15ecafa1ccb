# ============================================================================
# test_rob.py : reorder buffer pieces, parity and in-order retirement
# ============================================================================

import random

import pytest

from rnicmodel import rob
from rnicmodel.rob import ProtocolError, Rob


def parity_bits(word):
    return sum((bin(byte).count("1") & 1) << i for i, byte in enumerate(word))


def expected_words(start, data, frame_last, queue):
    """(first_byte, last_byte, slot_last, frame_last, queue, valid bytes) per word."""
    end = start + len(data) - 1
    words = []
    for word in range(start >> 4, (end >> 4) + 1):
        first = start & 15 if word == start >> 4 else 0
        last = end & 15 if word == end >> 4 else 15
        lane_zero = word * 16 - start
        words.append((first, last, word == end >> 4, frame_last and word == end >> 4, queue,
                      data[lane_zero + first:lane_zero + last + 1]))
    return words


def observed(word):
    assert len(word.data) == 16
    assert 0 <= word.first_byte <= word.last_byte <= 15
    return (word.first_byte, word.last_byte, bool(word.slot_last), bool(word.frame_last),
            word.queue, bytes(word.data[word.first_byte:word.last_byte + 1]))


def random_cuts(generator, length):
    count = generator.randrange(1, min(length, 12) + 1)
    cuts = sorted(generator.sample(range(1, length), count - 1)) if length > 1 else []
    edges = [0] + cuts + [length]
    return list(zip(edges, edges[1:]))


# ----------------------------------------------------------------------------
# Parity
# ----------------------------------------------------------------------------

def test_byte_parity_examples():
    assert rob.byte_parity(bytes(16)) == 0
    assert rob.byte_parity(b"\x01" + bytes(15)) == 0x0001
    assert rob.byte_parity(b"\x03" + bytes(15)) == 0x0000
    assert rob.byte_parity(bytes(15) + b"\x80") == 0x8000
    assert rob.byte_parity(b"\xff" * 16) == 0x0000
    assert rob.byte_parity(b"\x07" * 16) == 0xFFFF


def test_byte_parity_random():
    generator = random.Random(9)
    for _ in range(2000):
        word = generator.randbytes(16)
        assert rob.byte_parity(word) == parity_bits(word)


# ----------------------------------------------------------------------------
# Retirement
# ----------------------------------------------------------------------------

def test_single_request_words():
    buffer = Rob()
    data = bytes(range(40))
    slot = buffer.allocate(0x1F4 & 0x1FF, 12, True, 3)
    buffer.write_piece(slot, 0x1F4, data[:12])
    words = buffer.retire()
    assert [observed(w) for w in words] == [(4, 15, True, True, 3, data[:12])]
    assert not words[0].error and not words[0].parity_error


def test_request_spanning_two_words():
    buffer = Rob()
    data = bytes(range(100, 120))
    slot = buffer.allocate(0x0F, 20, False, 1)
    buffer.write_piece(slot, 0x0F + 5, data[5:20])
    assert buffer.retire() == []
    buffer.write_piece(slot, 0x0F, data[:5])
    assert [observed(w) for w in buffer.retire()] == [
        (15, 15, False, False, 1, data[0:1]),
        (0, 15, False, False, 1, data[1:17]),
        (0, 2, True, False, 1, data[17:20]),
    ]


def test_full_slot_retires_32_words():
    buffer = Rob()
    data = random.Random(1).randbytes(512)
    slot = buffer.allocate(0, 512, True, 0)
    buffer.write_piece(slot, 0, data)
    words = buffer.retire()
    assert [observed(w) for w in words] == expected_words(0, data, True, 0)
    assert len(words) == 32


def test_slots_are_a_ring():
    buffer = Rob()
    for round_index in range(3):
        slots = [buffer.allocate(16 * (i % 32), 16, False, 0) for i in range(64)]
        assert slots == list(range(64))
        for slot in reversed(slots):
            buffer.write_piece(slot, 16 * (slot % 32), bytes([slot]) * 16)
        words = buffer.retire()
        assert [bytes(w.data) for w in words] == [bytes([i]) * 16 for i in range(64)]


@pytest.mark.parametrize("seed", range(25))
def test_any_order_and_cuts_give_the_same_words(seed):
    generator = random.Random(seed)
    buffer = Rob()
    requests = []
    for index in range(generator.randrange(1, 65)):
        start = generator.randrange(512)
        length = generator.randrange(1, 512 - start + 1)
        data = generator.randbytes(length)
        frame_last = generator.random() < 0.3
        queue = generator.randrange(16)
        slot = buffer.allocate(start, length, frame_last, queue)
        assert slot == index
        requests.append((slot, start, data, frame_last, queue))

    pieces = []
    for slot, start, data, frame_last, queue in requests:
        for low, high in random_cuts(generator, len(data)):
            pieces.append((slot, start + low, data[low:high]))
    generator.shuffle(pieces)

    remaining = {slot: len(data) for slot, start, data, frame_last, queue in requests}
    retired = []
    for slot, address_low, data in pieces:
        buffer.write_piece(slot, address_low, data)
        remaining[slot] -= len(data)
        retired += [observed(w) for w in buffer.retire()]

        # only the complete prefix of slots may have retired
        prefix = 0
        while prefix < len(requests) and remaining[requests[prefix][0]] == 0:
            prefix += 1
        expected_count = sum(len(expected_words(r[1], r[2], r[3], r[4])) for r in requests[:prefix])
        assert len(retired) == expected_count

    expected = []
    for slot, start, data, frame_last, queue in requests:
        expected += expected_words(start, data, frame_last, queue)
    assert retired == expected


@pytest.mark.parametrize("start", list(range(0, 16)) + list(range(496, 512)))
def test_every_start_lane(start):
    generator = random.Random(start)
    buffer = Rob()
    for length in sorted({min(length, 512 - start) for length in [1, 15, 16, 17, 512]}):
        data = generator.randbytes(length)
        slot = buffer.allocate(start, length, True, 5)
        for low, high in random_cuts(generator, length):
            buffer.write_piece(slot, start + low, data[low:high])
        assert [observed(w) for w in buffer.retire()] == expected_words(start, data, True, 5)


# ----------------------------------------------------------------------------
# Error completions
# ----------------------------------------------------------------------------

def test_error_slot_retires_in_order_with_its_flag():
    buffer = Rob()
    first = buffer.allocate(0x20, 40, False, 1)
    failing = buffer.allocate(0x100, 64, False, 2)
    third = buffer.allocate(0x1F8, 8, True, 3)
    data_first, data_third = bytes(range(40)), bytes(range(200, 208))

    buffer.write_piece(third, 0x1F8, data_third)
    buffer.error(failing, 2)
    assert buffer.retire() == []

    buffer.write_piece(first, 0x20, data_first)
    words = buffer.retire()
    first_words = expected_words(0x20, data_first, False, 1)
    assert [observed(w) for w in words[:len(first_words)]] == first_words
    assert not any(w.error for w in words[:len(first_words)])

    # an error slot retires its whole word range, 0x100 to 0x13F
    error_words = [w for w in words[len(first_words):] if w.queue == 2]
    assert len(error_words) == 4
    assert all(w.error and not w.parity_error for w in error_words)
    assert [bool(w.slot_last) for w in error_words] == [False, False, False, True]
    assert not any(w.frame_last for w in error_words)

    tail = words[len(first_words) + len(error_words):]
    assert [observed(w) for w in tail] == expected_words(0x1F8, data_third, True, 3)
    assert not any(w.error for w in tail)


def test_error_after_some_pieces_completes_the_slot():
    buffer = Rob()
    slot = buffer.allocate(0x1F8, 8, True, 4)
    buffer.write_piece(slot, 0x1F8, bytes(3))
    assert buffer.retire() == []
    buffer.error(slot, 3)
    words = buffer.retire()
    assert len(words) == 1 and words[0].error
    assert words[0].slot_last and words[0].frame_last


def test_error_slot_carries_its_frame_flag():
    buffer = Rob()
    slot = buffer.allocate(0x0C, 40, True, 9)
    buffer.error(slot, 1)
    words = buffer.retire()
    assert len(words) == 4 and all(w.error for w in words)
    assert [bool(w.frame_last) for w in words] == [False, False, False, True]


# ----------------------------------------------------------------------------
# Protocol faults
# ----------------------------------------------------------------------------

def test_piece_before_request_is_a_fault():
    buffer = Rob()
    slot = buffer.allocate(0x10, 32, False, 0)
    with pytest.raises(ProtocolError):
        buffer.write_piece(slot, 0x0F, b"\x00")


def test_piece_past_request_is_a_fault():
    buffer = Rob()
    slot = buffer.allocate(0x10, 32, False, 0)
    with pytest.raises(ProtocolError):
        buffer.write_piece(slot, 0x10 + 31, b"\x00\x00")


def test_piece_twice_overflows_the_slot():
    buffer = Rob()
    slot = buffer.allocate(0x10, 32, False, 0)
    buffer.write_piece(slot, 0x10, bytes(20))
    with pytest.raises(ProtocolError):
        buffer.write_piece(slot, 0x10, bytes(20))


def test_piece_for_a_free_slot_is_a_fault():
    buffer = Rob()
    buffer.allocate(0, 16, False, 0)
    with pytest.raises(ProtocolError):
        buffer.write_piece(5, 0, bytes(4))


def test_piece_for_a_retired_slot_is_a_fault():
    buffer = Rob()
    slot = buffer.allocate(0, 16, True, 0)
    buffer.write_piece(slot, 0, bytes(16))
    assert len(buffer.retire()) == 1
    with pytest.raises(ProtocolError):
        buffer.write_piece(slot, 0, bytes(1))


def test_piece_for_a_complete_slot_is_a_fault():
    buffer = Rob()
    head = buffer.allocate(0, 16, False, 0)
    slot = buffer.allocate(0x40, 16, False, 0)
    buffer.write_piece(slot, 0x40, bytes(16))
    with pytest.raises(ProtocolError):
        buffer.write_piece(slot, 0x40, b"")
    buffer.error(head, 1)
    assert len(buffer.retire()) == 2


def test_empty_ok_piece_has_no_effect():
    buffer = Rob()
    slot = buffer.allocate(0x40, 16, True, 0)
    buffer.write_piece(slot, 0x48, b"")
    assert buffer.retire() == []
    buffer.write_piece(slot, 0x40, bytes(range(16)))
    assert [bytes(w.data) for w in buffer.retire()] == [bytes(range(16))]


# ----------------------------------------------------------------------------
# Link down
# ----------------------------------------------------------------------------

def test_flush_empties_every_slot():
    buffer = Rob()
    slots = [buffer.allocate(0, 32, False, 0) for _ in range(10)]
    buffer.write_piece(slots[0], 0, bytes(16))
    buffer.write_piece(slots[3], 0, bytes(32))
    buffer.flush()
    assert buffer.retire() == []
    with pytest.raises(ProtocolError):
        buffer.write_piece(slots[9], 0, bytes(4))

    data = bytes(range(48))
    slot = buffer.allocate(0x08, 48, True, 6)
    buffer.write_piece(slot, 0x08, data)
    assert [observed(w) for w in buffer.retire()] == expected_words(0x08, data, True, 6)
