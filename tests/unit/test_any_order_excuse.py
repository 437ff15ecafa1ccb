# ============================================================================
# test_any_order_excuse.py : slow-read excuse of the random-order rate runs
# ============================================================================

import pytest

from test_check_rates import any_order_run, good_data, run

T_NS = 10_000 + 38_900
LATE_ROW = [0, 1, 0, 2, 57.86, 0.0, False]


def late_run(host_order="any"):
    """Port 3 with one interval of 57.86 us from PSN 1 to PSN 2 of queue 0."""
    return any_order_run([(3, list(LATE_ROW))], host_order=host_order)


def frame_at(record, port, queue, psn):
    return next(frame for frame in record["wire_frames"][str(port)]
                if (frame["queue"], frame["psn"]) == (queue, psn))


def add_read(record, port=3, pool="data", frames=((0, 2),), us=98.0, last_piece_ns=None,
             address=0x0812_3400):
    """A read of the port that took us from its MRD to its last piece, by default ending
    at the start of the late frame."""
    if last_piece_ns is None:
        last_piece_ns = frame_at(record, 3, 0, 2)["start_ns"]
    read = {"port": port, "pool": pool, "address": address, "bytes": 190,
            "mrd_ns": last_piece_ns - us * 1000, "last_piece_ns": last_piece_ns,
            "frames": [list(key) for key in frames]}
    if pool == "descriptor":
        read["reread"] = False
    record["reads"].append(read)
    return read


def judged(tmp_path, record, name="any_order_2", misses=()):
    data = good_data()
    data[name] = record
    code, out = run(tmp_path, data, misses=misses)
    rows = [line for line in out.splitlines()
            if line.startswith(f"{name} ") and "  57.86  " in line]
    table = [line for line in out.splitlines()
             if line.startswith(f"{name} ") and line.split()[1].isdigit()
             and "  57.86  " not in line]
    return code, out, rows, table


# ----------------------------------------------------------------------------
# Excused
# ----------------------------------------------------------------------------

def test_slow_read_of_the_frame_excuses(tmp_path):
    record = late_run()
    add_read(record)
    code, out, rows, table = judged(tmp_path, record)
    assert code == 0, out
    assert rows == ["any_order_2             3     0     1     0     2    57.86  excused, data "
                    "read of port 3 at 0x8123400, MRD at 59.96 us, 98.00 us"], out
    assert table and table[0].endswith("meets line rate"), out


def test_slow_read_of_the_frame_before_excuses(tmp_path):
    record = late_run()
    add_read(record, frames=((0, 1),), last_piece_ns=frame_at(record, 3, 0, 1)["start_ns"])
    code, out, rows, table = judged(tmp_path, record)
    assert code == 0, out
    assert rows and "excused, data read of port 3" in rows[0], out


def test_read_feeding_two_frames_excuses(tmp_path):
    record = late_run()
    add_read(record, frames=((0, 2), (0, 3)))
    code, out, rows, table = judged(tmp_path, record)
    assert code == 0, out
    assert rows and "excused, data read" in rows[0], out


@pytest.mark.parametrize("where", ["frame_before", "gap", "frame"])
def test_descriptor_read_ended_on_the_wire_excuses(tmp_path, where):
    record = late_run()
    before, frame = frame_at(record, 3, 0, 1), frame_at(record, 3, 0, 2)
    end = {"frame_before": before["start_ns"] + 100.0,
           "gap": before["end_ns"] + 5000.0, "frame": frame["end_ns"]}[where]
    add_read(record, pool="descriptor", frames=(), us=52.0, last_piece_ns=end,
             address=0x0100_4200)
    code, out, rows, table = judged(tmp_path, record)
    assert code == 0, out
    assert rows and "excused, descriptor read of port 3 at 0x1004200" in rows[0], out
    assert "52.00 us" in rows[0]


def test_bound_follows_the_round_trip(tmp_path):
    record = late_run()
    add_read(record, us=T_NS / 1000 + 0.01)
    code, out, rows, table = judged(tmp_path, record)
    assert code == 0, out
    record = late_run()
    record["round_trip_ns"] = 20_000
    add_read(record, us=T_NS / 1000 + 0.01)
    code, out, rows, table = judged(tmp_path, record)
    assert code == 1
    assert rows and rows[0].split("  ")[-1].startswith("late, slowest data read"), out


def test_excused_listed_miss_fails(tmp_path):
    record = late_run()
    add_read(record)
    code, out, rows, table = judged(tmp_path, record, misses=["any_order_2"])
    assert code == 1
    assert table and table[0].endswith("meets line rate, but listed as a miss"), out


# ----------------------------------------------------------------------------
# Not excused
# ----------------------------------------------------------------------------

def assert_late(code, out, rows, table):
    assert code == 1
    assert rows and "  57.86  late" in rows[0], out
    assert table and "ports [3] below 122.90 MB/s" in table[0] \
        and "ports [3] with intervals above the wire time" in table[0], out


def test_late_without_slow_read_fails(tmp_path):
    assert_late(*judged(tmp_path, late_run()))


def test_slow_read_of_another_frame_is_late(tmp_path):
    record = late_run()
    add_read(record, frames=((15, 1003),))
    add_read(record, frames=((0, 0),))
    assert_late(*judged(tmp_path, record))


def test_slow_read_of_another_port_is_late(tmp_path):
    record = late_run()
    add_read(record, port=2)
    add_read(record, port=2, pool="descriptor", frames=(), address=0x0100_4200)
    assert_late(*judged(tmp_path, record))


def test_read_of_at_most_t_is_late(tmp_path):
    record = late_run()
    add_read(record, us=T_NS / 1000)
    add_read(record, pool="descriptor", frames=(), us=T_NS / 1000)
    code, out, rows, table = judged(tmp_path, record)
    assert_late(code, out, rows, table)
    assert rows[0].endswith("48.90 us"), out


@pytest.mark.parametrize("offset_ns", [-1.0, 1.0])
def test_descriptor_read_outside_the_wire_time_is_late(tmp_path, offset_ns):
    record = late_run()
    before, frame = frame_at(record, 3, 0, 1), frame_at(record, 3, 0, 2)
    end = before["start_ns"] + offset_ns if offset_ns < 0 else frame["end_ns"] + offset_ns
    add_read(record, pool="descriptor", frames=(), us=98.0, last_piece_ns=end,
             address=0x0100_4200)
    assert_late(*judged(tmp_path, record))


def test_interleaved_run_is_never_excused(tmp_path):
    record = late_run(host_order="interleave")
    add_read(record)
    add_read(record, pool="descriptor", frames=(), address=0x0100_4200)
    code, out, rows, table = judged(tmp_path, record, name="interleaved_2")
    assert code == 1
    assert rows == ["interleaved_2           3     0     1     0     2    57.86  late"], out
    assert table and "ports [3] with intervals above the wire time" in table[0], out


# ----------------------------------------------------------------------------
# Records the rule cannot read
# ----------------------------------------------------------------------------

def drop(path):
    def edit(record):
        *keys, last = path
        for key in keys:
            record = record[key]
        del record[last]
    return edit


def change(path, value):
    def edit(record):
        *keys, last = path
        for key in keys:
            record = record[key]
        record[last] = value
    return edit


MISSING = {
    "round_trip": (drop(["round_trip_ns"]), "no round trip (None)"),
    "frame_list": (drop(["wire_frames"]), "no frame list for every port"),
    "frames_of_a_port": (drop(["wire_frames", "2"]), "no frame list for every port"),
    "read_list": (drop(["reads"]), "no read list"),
    "empty_read_list": (change(["reads"], []), "no read list"),
    "frame_end": (drop(["wire_frames", "1", 4, "end_ns"]),
                  "port 1 has an unreadable frame list"),
    "first_frame_flag": (change(["wire_frames", "1", 4, "first_frame"], 0),
                         "port 1 has an unreadable frame list"),
    "read_pool": (drop(["reads", 3, "pool"]), "unreadable read"),
    "last_piece": (change(["reads", 3, "last_piece_ns"], None), "has no last piece"),
    "frames_of_a_data_read": (change(["reads", 2, "frames"], []), "carries no frame"),
    "late_row": (change(["late_frames", "0"], [[0, 0, 0, 1, 39.2, 1.0, False]]),
                 "port 0: late intervals ending at [1.0] ns are not in the frame list"),
    "late_list": (drop(["late_frames"]), "no readable late-interval list for every port"),
    "judged_rate": (change(["judged_mb_s", "2"], 122.5),
                    "port 2: the frame list gives 122.899"),
    "late_frame": (change(["wire_frames", "0", 9, "end_ns"], 500_000.0),
                   "port 0: the interval ending at 500000.0 ns in the frame list is not in "
                   "the late list as None"),
}


@pytest.mark.parametrize("case", sorted(MISSING))
def test_missing_rule_data_fails(tmp_path, case):
    edit, message = MISSING[case]
    data = good_data()
    edit(data["any_queue_per_port"])
    code, out = run(tmp_path, data)
    assert code == 1, out
    assert any(line.startswith("rates: any_queue_per_port: ") and message in line
               for line in out.splitlines()), out
