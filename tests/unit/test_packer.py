# ============================================================================
# test_packer.py : realigner merge, frame flush and abort
# ============================================================================

import dataclasses
import random

import pytest

from rnicmodel.packer import Packer
from rnicmodel.rob import RetireWord

READ_ERROR = 0x07
PARITY = 0x09
FILLER = 0xEE


def slot_words(data, start_lane, *, frame_last, queue=0, error=False, parity_error=False):
    """Retire words of one slot whose first byte sits at start_lane."""
    words = []
    position, lane = 0, start_lane
    while position < len(data):
        count = min(16 - lane, len(data) - position)
        word = bytearray([FILLER] * 16)
        word[lane:lane + count] = data[position:position + count]
        position += count
        final = position == len(data)
        words.append(RetireWord(data=bytes(word), first_byte=lane, last_byte=lane + count - 1,
                                slot_last=final, frame_last=frame_last and final,
                                error=error, parity_error=parity_error, queue=queue))
        lane = 0
    return words


def push_all(packer, words):
    beats = []
    for word in words:
        beats += packer.push(word)
    return beats


def split_frames(beats):
    frames, current = [], []
    for beat in beats:
        assert 1 <= len(beat.data) <= 16
        current.append(beat)
        if beat.last:
            frames.append(current)
            current = []
    assert current == [], "beats after the last frame end"
    return frames


def check_clean_frame(beats, payload):
    assert all(len(beat.data) == 16 for beat in beats[:-1])
    assert [bool(beat.last) for beat in beats] == [False] * (len(beats) - 1) + [True]
    assert not any(beat.abort for beat in beats)
    assert b"".join(bytes(beat.data) for beat in beats) == payload


# ----------------------------------------------------------------------------
# Segments meeting in a word
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("end_lane", range(16))
@pytest.mark.parametrize("start_lane", range(16))
def test_two_segments_meet_at_every_offset_pair(end_lane, start_lane):
    generator = random.Random(end_lane * 16 + start_lane)
    for first_words in (1, 2, 3):
        first_start = generator.randrange(0, end_lane + 1) if first_words == 1 else generator.randrange(16)
        first_length = 16 * (first_words - 1) + end_lane - first_start + 1
        first = generator.randbytes(first_length)
        second_length = generator.choice([1, 16 - start_lane, 17, 40, 100])
        second = generator.randbytes(second_length)

        words = slot_words(first, first_start, frame_last=False)
        assert words[-1].last_byte == end_lane
        words += slot_words(second, start_lane, frame_last=True)
        assert words[len(slot_words(first, first_start, frame_last=False))].first_byte == start_lane

        packer = Packer()
        frames = split_frames(push_all(packer, words))
        assert len(frames) == 1
        check_clean_frame(frames[0], first + second)


@pytest.mark.parametrize("seed", range(30))
def test_many_slots_any_lanes(seed):
    generator = random.Random(100 + seed)
    packer = Packer()
    beats, payloads = [], []
    for _ in range(4):
        payload, words = b"", []
        slots = generator.randrange(1, 10)
        for index in range(slots):
            data = generator.randbytes(generator.choice([1, 2, 15, 16, 17, 100, 496, 512]))
            lane = generator.randrange(16)
            if lane + len(data) > 512:
                lane = 0
            words += slot_words(data, lane, frame_last=index == slots - 1)
            payload += data
        payloads.append(payload)
        beats += push_all(packer, words)
    frames = split_frames(beats)
    assert len(frames) == len(payloads)
    for frame, payload in zip(frames, payloads):
        check_clean_frame(frame, payload)


def test_one_word_in_at_most_two_beats_out():
    generator = random.Random(5)
    packer = Packer()
    for _ in range(200):
        words = slot_words(generator.randbytes(generator.randrange(1, 300)),
                           generator.randrange(16), frame_last=generator.random() < 0.2)
        for word in words:
            out = packer.push(word)
            assert len(out) <= (2 if word.frame_last else 1)


# ----------------------------------------------------------------------------
# Frame ends
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("length,sizes", [(1, [1]), (15, [15]), (16, [16]), (17, [16, 1]),
                                          (31, [16, 15]), (32, [16, 16]), (4096, [16] * 256),
                                          (4095, [16] * 255 + [15])])
def test_flush_sizes(length, sizes):
    data = bytes(i & 0xFF for i in range(length))
    words = []
    for position in range(0, length, 512):
        chunk = data[position:position + 512]
        words += slot_words(chunk, 7 if len(chunk) <= 505 else 0,
                            frame_last=position + 512 >= length)
    beats = push_all(Packer(), words)
    assert [len(beat.data) for beat in beats] == sizes
    check_clean_frame(beats, data)


def test_residue_never_leaks_into_the_next_frame():
    packer = Packer()
    beats = push_all(packer, slot_words(b"A" * 21, 9, frame_last=True))
    beats += push_all(packer, slot_words(b"B" * 3, 14, frame_last=True))
    beats += push_all(packer, slot_words(b"C" * 16, 0, frame_last=True))
    frames = split_frames(beats)
    assert [b"".join(bytes(b.data) for b in f) for f in frames] == [b"A" * 21, b"B" * 3, b"C" * 16]


# ----------------------------------------------------------------------------
# Abort
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("flag,code", [("error", READ_ERROR), ("parity_error", PARITY)])
@pytest.mark.parametrize("bad_slot", [0, 1, 2])
def test_flagged_slot_aborts_its_frame(flag, code, bad_slot):
    generator = random.Random(bad_slot)
    packer = Packer()
    words = []
    for index in range(3):
        words += slot_words(generator.randbytes(70), generator.randrange(16),
                            frame_last=index == 2, **({flag: True} if index == bad_slot else {}))
    clean = generator.randbytes(50)
    words += slot_words(clean, 3, frame_last=True)

    frames = split_frames(push_all(packer, words))
    assert len(frames) == 2
    aborted = frames[0]
    assert aborted[-1].last and aborted[-1].abort
    assert aborted[-1].error_code == code
    assert not any(beat.abort for beat in aborted[:-1])
    check_clean_frame(frames[1], clean)


@pytest.mark.parametrize("flags,code", [
    ([("parity_error",), ("error",)], PARITY),
    ([("error",), ("parity_error",)], READ_ERROR),
    ([("parity_error", "error"), ()], READ_ERROR),
])
def test_first_flagged_word_chooses_the_code(flags, code):
    words = []
    for index, names in enumerate(flags):
        words += slot_words(bytes(20), 0, frame_last=index == len(flags) - 1,
                            **{name: True for name in names})
    frames = split_frames(push_all(Packer(), words))
    assert frames[0][-1].abort and frames[0][-1].error_code == code


def test_error_on_one_word_of_a_slot_aborts():
    packer = Packer()
    words = slot_words(bytes(40), 0, frame_last=True)
    words[1] = dataclasses.replace(words[1], parity_error=True)
    frames = split_frames(push_all(packer, words))
    assert frames[0][-1].abort and frames[0][-1].error_code == PARITY
