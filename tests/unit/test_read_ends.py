# ============================================================================
# test_read_ends.py : final piece of each read in the link driver's records
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "tb"))

from link import ReadRequest, read_ends  # noqa: E402
from rnicmodel.link import STATUS_OK, STATUS_UR  # noqa: E402

TAG = 257


def read(time_ns, length, tag=TAG):
    return ReadRequest(time_ns=time_ns, tag=tag, address=0x0812_0875, length=length)


def ends(requests, pieces):
    """read_ends over pieces given as (time, tag, length, status, last)."""
    sent = [(tag, 0x75, length, status, last) for _, tag, length, status, last in pieces]
    return read_ends(requests, sent, [piece[0] for piece in pieces])


def test_final_piece_ends_a_read_whose_last_flag_came_early():
    # 11 bytes and six of 64, the piece at the end address (last flag) sent second
    sent = [(447_100, TAG, 64, STATUS_OK, False), (447_900, TAG, 64, STATUS_OK, True),
            (452_400, TAG, 64, STATUS_OK, False), (457_200, TAG, 11, STATUS_OK, False),
            (458_000, TAG, 64, STATUS_OK, False), (460_000, TAG, 64, STATUS_OK, False),
            (511_100, TAG, 64, STATUS_OK, False)]
    assert ends([read(425_300, 395)], sent) == [511_100]


def test_pieces_of_other_tags_are_not_counted():
    sent = [(1_000, TAG, 100, STATUS_OK, False), (1_500, TAG + 1, 200, STATUS_OK, True),
            (2_000, TAG, 100, STATUS_OK, True)]
    assert ends([read(500, 200), read(600, 200, tag=TAG + 1)], sent) == [2_000, 1_500]


def test_error_piece_ends_a_read():
    sent = [(1_000, TAG, 64, STATUS_OK, False), (1_200, TAG, 0, STATUS_UR, True)]
    assert ends([read(500, 256)], sent) == [1_200]


def test_ok_piece_of_length_0_does_not_end_a_read():
    sent = [(1_000, TAG, 0, STATUS_OK, False), (1_200, TAG, 128, STATUS_OK, True)]
    assert ends([read(500, 128)], sent) == [1_200]


def test_a_reused_tag_starts_after_its_earlier_read():
    sent = [(1_000, TAG, 128, STATUS_OK, True), (3_000, TAG, 64, STATUS_OK, False),
            (3_400, TAG, 64, STATUS_OK, True)]
    assert ends([read(500, 128), read(2_000, 128)], sent) == [1_000, 3_400]


def test_pieces_before_the_mrd_belong_to_no_read():
    sent = [(400, TAG, 128, STATUS_OK, True), (1_000, TAG, 128, STATUS_OK, True)]
    assert ends([read(500, 128)], sent) == [1_000]


def test_unfinished_read_has_no_end():
    sent = [(1_000, TAG, 64, STATUS_OK, False)]
    assert ends([read(500, 128)], sent) == [None]
