# ============================================================================
# test_check_rates.py : rate table and its judgement
# ============================================================================

import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tests" / "tb" / "scripts" / "check_rates.py"
LINE_RATE = 122.899


def rate_run(promised=True, mb_s=122.91, longest_ns=33328.0, late=0):
    ports = [str(port) for port in range(4)]
    return {"ports_mb_s": {p: mb_s for p in ports},
            "longest_frame_to_frame": {p: {"ns": longest_ns, "ended_at_ns": 1e6} for p in ports},
            "late_intervals": {p: late for p in ports},
            "frames_per_port": {p: 128 for p in ports},
            "simulated_ns": 4.9e6, "promised": promised}


def shares(weights, grants_per_round, rounds):
    total = sum(max(1, w) for w in weights.values())
    return {str(port): {"grants": rounds * total + grants_per_round, "first_grant": 3,
                        "mb_s": 122.91,
                        "queues": {str(queue): {"weight": weight,
                                                "granted": rounds * max(1, weight)
                                                + (grants_per_round if k == 0 else 0),
                                                "longest_turn": max(1, weight)}
                                   for k, (queue, weight) in enumerate(sorted(weights.items()))}}
            for port in range(4)}


def heavy_shares(rounds=8, heavy_turn=9):
    """Weights 1, 3, 17 and 255 with the two heavy queues ending every turn at WINDOW."""
    weights = {0: 1, 4: 3, 9: 17, 11: 255}
    granted = {queue: rounds * (weight if weight < 8 else heavy_turn)
               for queue, weight in weights.items()}
    return {str(port): {"grants": sum(granted.values()), "first_grant": 20, "mb_s": 122.91,
                        "queues": {str(queue): {"weight": weight, "granted": granted[queue],
                                                "longest_turn": min(weight, heavy_turn)}
                                   for queue, weight in weights.items()}}
            for port in range(4)}


def spread(count, low, high):
    return {"count": count, "min_ns": low, "mean_ns": (low + high) / 2, "max_ns": high}


def doorbell_run(batch, ack_delay_ns):
    per_batch, batches = batch // 8, 128 // (batch // 8)
    boundary = 64_000.0 + ack_delay_ns
    chains = {str(port): {"boundary": spread(batches - 1, boundary, boundary + 900.0),
                          "inside": spread(batches * (per_batch - 1), 33324.5, 33324.9)
                          if per_batch > 1 else {"count": 0},
                          "fetch_after_last_frame": spread(batches - 1, ack_delay_ns + 1900.0,
                                                           ack_delay_ns + 2100.0),
                          "posted_before_chain_end": spread(batches - 1, 61000.0, 76000.0),
                          "starts_pending": batches - 1}
              for port in range(4)}
    return dict(rate_run(False, 4096e3 * per_batch / (boundary + 33328.0 * (per_batch - 1))),
                batch_descriptors=batch, messages_per_batch=per_batch, batches=batches,
                ack_delay_ns=ack_delay_ns, chains=chains, doorbell_problems=[])


def one_port_run(boundary_ns=70_000.0, inside_ns=33324.7):
    """Port 0 alone, eight batches of four messages, the other ports idle."""
    chains = {"0": {"boundary": spread(7, boundary_ns - 40.0, boundary_ns),
                    "inside": spread(24, inside_ns - 0.2, inside_ns),
                    "fetch_after_last_frame": spread(7, 11900.0, 12100.0),
                    "posted_before_chain_end": spread(7, 99000.0, 100000.0),
                    "starts_pending": 7,
                    "boundary_starts_ns": [boundary_ns] * 7,
                    "inside_starts_ns": [[inside_ns] * 3 for _ in range(8)]}}
    run = rate_run(False, 31 * 4096e3 / (7 * boundary_ns + 24 * inside_ns))
    for key in ("ports_mb_s", "longest_frame_to_frame", "late_intervals"):
        run[key] = {"0": run[key]["0"]}
    run["frames_per_port"] = {"0": 32, "1": 0, "2": 0, "3": 0}
    return dict(run, batch_descriptors=32, messages_per_batch=4, batches=8,
                ack_delay_ns=10_000, chains=chains, doorbell_problems=[])


ANY_ORDER = ("any_order_1", "any_order_2", "any_order_3", "any_order_4", "any_all_queues",
             "any_queue_per_port")
INTERLEAVED = tuple(f"interleaved_{seed}" for seed in range(1, 7))


FRAME_BYTES = 4146
WIRE_NS = (FRAME_BYTES + 20) * 8.0
DATA_BASE = 0x0800_0000


def wire_frame(queue, psn, end_ns, first_frame=False):
    return {"queue": queue, "psn": psn, "start_ns": end_ns - (FRAME_BYTES + 8) * 8.0,
            "end_ns": end_ns, "bytes": FRAME_BYTES, "payload": 4096, "first_frame": first_frame}


def port_frames(rows, count=18):
    """Frames of one port, back to back at the wire time but for the late rows, each of
    which gets its two frames and its end time here."""
    frames, end = [], 100_000.0
    for row in rows:
        queue_before, psn_before, queue, psn, us = row[:5]
        end += WIRE_NS
        frames.append(wire_frame(queue_before, psn_before, end))
        end += us * 1000
        frames.append(wire_frame(queue, psn, end, row[-1]))
        row[5] = end
    filler = 0
    while len(frames) < count:
        end += WIRE_NS
        frames.append(wire_frame(15, 1000 + filler, end))
        filler += 1
    return frames


def frame_reads(port, frames, us=15.0):
    """One data read of every frame, MRD 20 us before its start, and one descriptor read
    ending within it."""
    reads = []
    for k, frame in enumerate(frames):
        issued = frame["start_ns"] - 20_000.0
        reads.append({"port": port, "pool": "data", "address": DATA_BASE + 0x10000 * port + 0x100 * k,
                      "bytes": 256, "mrd_ns": issued, "last_piece_ns": issued + us * 1000,
                      "frames": [[frame["queue"], frame["psn"]]]})
        reads.append({"port": port, "pool": "descriptor", "address": 0x0100_0200 + 0x40 * k,
                      "bytes": 64, "mrd_ns": frame["start_ns"] - 10_000.0,
                      "last_piece_ns": frame["start_ns"] + 1000.0, "reread": False,
                      "frames": []})
    return reads


def plain_rate(frames):
    """Rate over the intervals that do not end in an excused first frame."""
    judged = [(b["payload"], b["end_ns"] - a["end_ns"]) for a, b in zip(frames, frames[1:])
              if not b["first_frame"]]
    return round(sum(p for p, gap in judged) * 1000.0 / sum(gap for p, gap in judged), 3)


def any_order_run(late_rows=(), host_order="any"):
    late = {str(port): [] for port in range(4)}
    for port, row in late_rows:
        late[str(port)].append(row)
    frames = {port: port_frames(rows) for port, rows in late.items()}
    run = rate_run(late=0)
    run["late_intervals"] = {port: sum(not row[-1] for row in rows) for port, rows in late.items()}
    run.update(host_order=host_order, any_order_ns=[9000, 10000], late_frames=late,
               judged_mb_s={port: plain_rate(entries) for port, entries in frames.items()},
               descriptor_reads={"fetches": spread(150, 9100.0, 18000.0),
                                 "rereads": spread(20, 9040.0, 12000.0),
                                 "longest_fetches": []},
               round_trip_ns=10000, wire_frames=frames,
               reads=[read for port, entries in frames.items()
                      for read in frame_reads(int(port), entries)])
    return run


def good_data():
    data = {name: rate_run() for name in ("all_queues", "one_queue_per_port", "one_queue_256")}
    data.update({name: any_order_run() for name in ANY_ORDER})
    data.update({name: any_order_run(host_order="interleave") for name in INTERLEAVED})
    data.update({name: rate_run(False, 122.7) for name in ("segments_128", "segments_64")})
    data["weights"] = dict(rate_run(), shares=shares({2: 1, 5: 2, 9: 4, 14: 8}, 1, 7),
                           order_problems={str(port): [] for port in range(4)})
    data["weights_odd"] = dict(rate_run(), shares=shares({3: 1, 6: 3, 8: 5, 13: 7}, 1, 6),
                               order_problems={str(port): [] for port in range(4)})
    data["weights_heavy"] = dict(rate_run(), shares=heavy_shares(), spare_weight=7,
                                 order_problems={str(port): [] for port in range(4)})
    data["window_bound"] = dict(rate_run(False, 120.5),
                                shares=shares({1: 255, 4: 1, 7: 1, 12: 1}, 0, 1))
    data["host_stalls"] = dict(rate_run(), round_trip_ns=6000, round_trip_bound_ns=10000,
                               round_trip_max_ns=9800.0, round_trip_mean_ns=7100.0,
                               stalls=310, requests=4200, stall_ns=[500, 4000])
    for batch in (8, 32):
        for delay in (10, 40):
            data[f"doorbell_{batch}_ack_{delay}"] = doorbell_run(batch, delay * 1000)
    for seed in range(1, 5):
        data[f"doorbell_one_port_{seed}"] = one_port_run()
        data[f"zero_piece_{seed}"] = dict(one_port_run(), zero_piece_reads=12,
                                          zero_pieces_sent=12)
    data["line_rate_mb_s"] = LINE_RATE
    return data


def run(tmp_path, *datas, misses=()):
    paths = []
    for k, data in enumerate(datas):
        path = tmp_path / f"rates{k}.json"
        path.write_text(json.dumps(data))
        paths.append(str(path))
    extra = ["--misses", *misses] if misses else []
    result = subprocess.run([sys.executable, str(SCRIPT), *paths, *extra], capture_output=True,
                            text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_good_results_pass(tmp_path):
    code, out = run(tmp_path, good_data())
    assert code == 0, out
    assert out.count("meets line rate") == 19
    assert "within one turn" in out and "outside" not in out
    assert "listed" in out and "310 stalls" in out


def test_groups_of_files_merge(tmp_path):
    data = good_data()
    first = {name: data[name] for name in ("all_queues", "weights", "line_rate_mb_s")}
    second = {name: value for name, value in data.items() if name not in first}
    second["line_rate_mb_s"] = LINE_RATE
    code, out = run(tmp_path, first, second)
    assert code == 0, out


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.json")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "was not written" in result.stderr


def test_short_share_fails(tmp_path):
    data = good_data()
    queues = data["weights"]["shares"]["2"]["queues"]
    queues["14"]["granted"] -= 9
    queues["2"]["granted"] += 9
    code, out = run(tmp_path, data)
    assert code == 1
    assert "weights: port 2 queue 14 granted 47 of 106, the formula gives 56.5 +/- 8" in out
    assert "outside one turn" in out


def test_order_problem_fails(tmp_path):
    data = good_data()
    data["weights"]["order_problems"]["1"] = ["port 1: grant 17 of 106 went to queue 5"]
    code, out = run(tmp_path, data)
    assert code == 1
    assert "rates: weights: port 1: grant 17 of 106 went to queue 5" in out


def test_weights_too_few_rounds_fails(tmp_path):
    data = good_data()
    data["weights"]["shares"] = shares({2: 1, 5: 2, 9: 4, 14: 8}, 0, 3)
    code, out = run(tmp_path, data)
    assert code == 1
    assert "fewer than 4 rounds of 15" in out


def test_weights_below_line_rate_fails(tmp_path):
    data = good_data()
    data["weights"]["ports_mb_s"]["3"] = 121.5
    code, out = run(tmp_path, data)
    assert code == 1
    assert "ports [3] below 122.90 MB/s" in out


# Every judged run that is missing fails, a listed miss included
@pytest.mark.parametrize("name, misses, line", [
    ("window_bound", [], "window_bound         not run"),
    ("weights_odd", [], "weights_odd          not run"),
    ("doorbell_8_ack_40", [], "doorbell_8_ack_40    not run"),
    ("doorbell_one_port_3", [], "doorbell_one_port_3  not run"),
    ("zero_piece_2", [], "zero_piece_2         not run"),
    ("zero_piece_4", ["zero_piece_4"], "zero_piece_4         not run"),
    ("doorbell_32_ack_10", ["doorbell_32_ack_10"], "doorbell_32_ack_10   not run"),
    ("any_order_3", [], "any_order_3          not run"),
    ("any_order_3", ["any_order_3"], "any_order_3          not run"),
    ("interleaved_5", [], "interleaved_5        not run"),
])
def test_run_not_run_fails(tmp_path, name, misses, line):
    data = good_data()
    del data[name]
    code, out = run(tmp_path, data, misses=misses)
    assert code == 1
    assert line in out


def test_window_bound_without_figures_fails(tmp_path):
    data = good_data()
    data["window_bound"]["shares"]["0"]["grants"] = 0
    del data["window_bound"]["ports_mb_s"]["2"]
    code, out = run(tmp_path, data)
    assert code == 1
    assert "window_bound: port 0 shares cannot be computed" in out
    assert "ports [2] without figures" in out


def test_window_bound_without_window_rate_fails(tmp_path):
    data = good_data()
    data["window_bound"]["shares"]["3"]["mb_s"] = None
    code, out = run(tmp_path, data)
    assert code == 1
    assert "window_bound: port 3 shares cannot be computed (258 grants, 4 queues, rate None)" in out


def test_window_bound_low_share_is_listed(tmp_path):
    data = good_data()
    for port in data["window_bound"]["shares"].values():
        port["queues"]["1"]["granted"] = 8
        port["grants"] = 11
    code, out = run(tmp_path, data)
    assert code == 0, out
    assert "72.7 %   98.8 %" in out


def test_stall_round_trip_beyond_bound_fails(tmp_path):
    data = good_data()
    data["host_stalls"]["round_trip_max_ns"] = 10400.0
    code, out = run(tmp_path, data)
    assert code == 1
    assert "host_stalls: a request waited 10400 ns, beyond the 10000 ns round trip" in out


def test_stall_run_without_stalls_or_figures_fails(tmp_path):
    data = good_data()
    data["host_stalls"]["stalls"] = 0
    code, out = run(tmp_path, data)
    assert code == 1 and "the host never stalled" in out
    del data["host_stalls"]["round_trip_max_ns"]
    code, out = run(tmp_path, data)
    assert code == 1 and "no round-trip figures" in out


def test_same_run_in_two_files_fails(tmp_path):
    data = good_data()
    other = copy.deepcopy(data)
    other["weights"]["ports_mb_s"]["0"] = 122.0
    code, out = run(tmp_path, data, {"weights": other["weights"]})
    assert code == 1
    assert "weights appears in more than one file" in out


def test_weights_odd_short_share_fails(tmp_path):
    data = good_data()
    queues = data["weights_odd"]["shares"]["0"]["queues"]
    queues["13"]["granted"] -= 8
    queues["3"]["granted"] += 8
    code, out = run(tmp_path, data)
    assert code == 1
    assert "weights_odd: port 0 queue 13 granted 34 of 97, the formula gives 42.4 +/- 7" in out


def test_weights_heavy_queues_listed_and_light_judged(tmp_path):
    code, out = run(tmp_path, good_data())
    assert code == 0, out
    rows = [line for line in out.splitlines() if line.startswith("weights_heavy ") and "%" in line]
    assert len(rows) == 16
    assert sum(row.endswith("within one turn") for row in rows) == 8
    assert sum(row.endswith("listed") for row in rows) == 8


def test_weights_heavy_light_share_fails(tmp_path):
    data = good_data()
    queues = data["weights_heavy"]["shares"]["3"]["queues"]
    queues["0"]["granted"] += 4
    queues["11"]["granted"] -= 4
    code, out = run(tmp_path, data)
    assert code == 1
    assert "weights_heavy: port 3 queue 0 granted 12 of 36, the formula gives 9.0 +/- 1" in out


def test_weights_heavy_too_few_rounds_fails(tmp_path):
    data = good_data()
    data["weights_heavy"]["shares"] = heavy_shares(rounds=3)
    code, out = run(tmp_path, data)
    assert code == 1
    assert "weights_heavy: port 0 has only 12 grants with every queue ready, fewer than 4 " \
        "rounds of 4" in out


def test_weights_heavy_without_spare_weight_fails(tmp_path):
    data = good_data()
    del data["weights_heavy"]["spare_weight"]
    code, out = run(tmp_path, data)
    assert code == 1
    assert "weights_heavy: no spare weight" in out


def test_weights_heavy_order_problem_fails(tmp_path):
    data = good_data()
    data["weights_heavy"]["order_problems"]["2"] = ["port 2: turn 9 of 40 gave queue 4 of "
                                                    "weight 3 2 frames"]
    code, out = run(tmp_path, data)
    assert code == 1
    assert "rates: weights_heavy: port 2: turn 9 of 40 gave queue 4 of weight 3 2 frames" in out


def test_doorbell_rows_printed(tmp_path):
    code, out = run(tmp_path, good_data())
    assert code == 0, out
    rows = [line for line in out.splitlines()
            if line.startswith("doorbell_") and "judged below" not in line]
    assert len(rows) == 16 + 4 * 10
    assert "doorbell_32_ack_40      2   80.32      32  104.00  104.45  104.90   33.32   42.00" \
        "   61.00   79.97  at least" in rows
    assert "doorbell_one_port_2     0   98.45       8   69.96   69.98   70.00   33.32   12.00" \
        "   99.00   93.20  at least" in rows
    assert "doorbell_one_port_4   batch       7  inside      33.32  33.32  33.32" in rows
    assert any(row.startswith("doorbell_one_port_1   bound ") and row.endswith(
        "boundaries  70.00  70.00  70.00  70.00  70.00  70.00  70.00  within") for row in rows)


def test_doorbell_without_chain_figures_fails(tmp_path):
    data = good_data()
    del data["doorbell_8_ack_10"]["chains"]["3"]
    del data["doorbell_32_ack_10"]["chains"]["1"]["boundary"]
    del data["doorbell_32_ack_40"]["ports_mb_s"]["0"]
    code, out = run(tmp_path, data)
    assert code == 1
    assert "doorbell_8_ack_10: chain figures missing (128 batches, 1 messages each, " \
        "ports ['0', '1', '2']" in out
    assert "doorbell_32_ack_10: port 1 boundary: None of 31" in out
    assert "ports [0] without figures" in out


def test_doorbell_short_boundaries_fail(tmp_path):
    data = good_data()
    chains = data["doorbell_32_ack_10"]["chains"]
    chains["2"]["boundary"] = spread(30, 74000.0, 75000.0)
    chains["0"]["inside"]["min_ns"] = 40000.0
    code, out = run(tmp_path, data)
    assert code == 1
    assert "doorbell_32_ack_10: port 2 boundary: 30 of 31" in out
    assert "doorbell_32_ack_10: port 0 inside: min, mean and max [40000.0, 33324.7, 33324.9]" in out


def test_doorbell_start_not_pending_fails(tmp_path):
    data = good_data()
    data["doorbell_8_ack_40"]["chains"]["2"]["starts_pending"] = 126
    code, out = run(tmp_path, data)
    assert code == 1
    assert "doorbell_8_ack_40: port 2 had 126 of 127 STARTs held as pending" in out


def test_doorbell_frames_or_problems_fail(tmp_path):
    data = good_data()
    data["doorbell_8_ack_10"]["frames_per_port"]["1"] = 127
    data["doorbell_32_ack_40"]["doorbell_problems"] = ["port 3: PSNs are not one pass"]
    code, out = run(tmp_path, data)
    assert code == 1
    assert "doorbell_8_ack_10: port 1 sent 127 frames, expected 128" in out
    assert "rates: doorbell_32_ack_40: port 3: PSNs are not one pass" in out
    del data["doorbell_32_ack_40"]["doorbell_problems"]
    code, out = run(tmp_path, data)
    assert code == 1 and "doorbell_32_ack_40: no doorbell problem list" in out


# Each port of a doorbell run at least the slowest port of release 1.3
def test_doorbell_below_release_floor_fails(tmp_path):
    data = good_data()
    data["doorbell_32_ack_10"]["ports_mb_s"]["3"] = 93.196
    data["doorbell_8_ack_40"]["ports_mb_s"]["1"] = 39.216
    code, out = run(tmp_path, data)
    assert code == 0, out
    data["doorbell_32_ack_10"]["ports_mb_s"]["3"] = 93.194
    data["doorbell_8_ack_40"]["ports_mb_s"]["1"] = 39.2
    code, out = run(tmp_path, data)
    assert code == 1
    assert "rates: doorbell_32_ack_10: port 3 at 93.19 MB/s, below the 93.20 MB/s of " \
        "release 1.3" in out
    assert "rates: doorbell_8_ack_40: port 1 at 39.20 MB/s, below the 39.22 MB/s of " \
        "release 1.3" in out
    assert "   93.20  below" in out


def test_doorbell_listed_miss(tmp_path):
    data = good_data()
    data["doorbell_32_ack_40"]["ports_mb_s"]["0"] = 76.5
    code, out = run(tmp_path, data, misses=["doorbell_32_ack_40"])
    assert code == 0, out
    assert "doorbell_32_ack_40: port 0 at 76.50 MB/s, below the 79.97 MB/s of release 1.3, " \
        "a listed miss" in out
    code, out = run(tmp_path, data, misses=["doorbell_32_ack_40", "doorbell_8_ack_10"])
    assert code == 1
    assert "rates: doorbell_8_ack_10: listed as a miss but meets its figures" in out
    data["doorbell_32_ack_40"]["chains"]["1"]["starts_pending"] = 30
    code, out = run(tmp_path, data, misses=["doorbell_32_ack_40"])
    assert code == 1
    assert "rates: doorbell_32_ack_40: port 1 had 30 of 31 STARTs held as pending" in out


def test_one_port_boundary_above_release_fails(tmp_path):
    data = good_data()
    boundaries = data["doorbell_one_port_2"]["chains"]["0"]["boundary_starts_ns"]
    boundaries[4] = 83_120.0
    code, out = run(tmp_path, data)
    assert code == 1
    assert "rates: doorbell_one_port_2: port 0 boundary of 83.12 us, above the " in out
    assert "83.12  70.00  70.00  above" in out
    code, out = run(tmp_path, data, misses=["doorbell_one_port_2"])
    assert code == 0, out
    assert "a listed miss" in out


def test_one_port_slow_or_incomplete_fails(tmp_path):
    data = good_data()
    data["doorbell_one_port_1"]["ports_mb_s"]["0"] = 89.5
    del data["doorbell_one_port_2"]["chains"]["0"]["inside_starts_ns"][3][2]
    data["doorbell_one_port_3"]["frames_per_port"]["2"] = 1
    data["doorbell_one_port_4"]["chains"]["1"] = data["doorbell_one_port_4"]["chains"]["0"]
    code, out = run(tmp_path, data)
    assert code == 1
    assert "rates: doorbell_one_port_1: port 0 at 89.50 MB/s, below the 93.20 MB/s of " \
        "release 1.3" in out
    assert "rates: doorbell_one_port_2: port 0 has no boundaries or intervals from frame " \
        "start" in out
    assert "rates: doorbell_one_port_3: port 2 sent 1 frames, expected 0" in out
    assert "rates: doorbell_one_port_4: chain figures missing (8 batches, 4 messages each, " \
        "ports ['0', '1'])" in out
    assert "doorbell_one_port_1" in out and "ports [1, 2, 3] without figures" not in out


def test_zero_piece_rows_printed(tmp_path):
    code, out = run(tmp_path, good_data())
    assert code == 0, out
    rows = [line for line in out.splitlines() if line.startswith("zero_piece_")]
    assert len(rows) == 4 + 4 * 10
    assert "zero_piece_3            0   98.45       8   69.96   69.98   70.00   33.32   12.00" \
        "   99.00   93.20  at least" in rows
    assert "zero_piece_1          bound   74.49  boundaries  70.00  70.00  70.00  70.00  70.00" \
        "  70.00  70.00  within" in rows


# Each seed has its own bound, measured in this run on release 1.3
@pytest.mark.parametrize("seed, boundary_ns, verdict", [
    (1, 74_000.0, "within"), (1, 74_490.0, "within"), (1, 74_500.0, "74.49"),
    (2, 75_700.0, "75.66"), (3, 76_240.0, "within"), (4, 74_530.0, "74.52"),
])
def test_zero_piece_boundary_against_its_bound(tmp_path, seed, boundary_ns, verdict):
    data = good_data()
    data[f"zero_piece_{seed}"]["chains"]["0"]["boundary_starts_ns"][2] = boundary_ns
    code, out = run(tmp_path, data)
    if verdict == "within":
        assert code == 0, out
        return
    assert code == 1
    assert f"rates: zero_piece_{seed}: port 0 boundary of {boundary_ns / 1000:.2f} us, above " \
        f"the {verdict} us of release 1.3" in out
    code, out = run(tmp_path, data, misses=[f"zero_piece_{seed}"])
    assert code == 0, out
    assert f"above the {verdict} us of release 1.3, a listed miss" in out


def test_zero_piece_slow_fails(tmp_path):
    data = good_data()
    data["zero_piece_4"]["ports_mb_s"]["0"] = 89.45
    code, out = run(tmp_path, data)
    assert code == 1
    assert "rates: zero_piece_4: port 0 at 89.45 MB/s, below the 93.20 MB/s of release 1.3" in out


def test_zero_piece_count_fails(tmp_path):
    data = good_data()
    data["zero_piece_1"]["zero_pieces_sent"] = 11
    del data["zero_piece_2"]["zero_piece_reads"]
    data["zero_piece_3"].update(zero_piece_reads=0, zero_pieces_sent=0)
    data["zero_piece_4"]["doorbell_problems"] = ["data read tag 0x003 at 0x8000010 got 2 OK "
                                                 "pieces of length 0"]
    code, out = run(tmp_path, data)
    assert code == 1
    assert "rates: zero_piece_1: 11 OK pieces of length 0 sent for 12 reads, not one for each " \
        "of the first 12" in out
    assert "rates: zero_piece_2: 12 OK pieces of length 0 sent for None reads" in out
    assert "rates: zero_piece_3: 0 OK pieces of length 0 sent for 0 reads" in out
    assert "rates: zero_piece_4: data read tag 0x003 at 0x8000010 got 2 OK pieces" in out
    data["zero_piece_1"]["chains"]["0"]["boundary_starts_ns"][0] = 83_000.0
    code, out = run(tmp_path, data, misses=["zero_piece_1"])
    assert code == 1
    assert "rates: zero_piece_1: 11 OK pieces of length 0 sent" in out
    assert "rates: doorbell_one_port_1" not in out


def test_any_order_late_interval_fails_and_is_listed(tmp_path):
    data = good_data()
    data["any_order_2"] = any_order_run([(0, [0, 0, 0, 1, 39.22, 350000.0, False]),
                                         (2, [0, 6, 0, 7, 37.84, 550000.0, False])])
    data["any_order_2"]["longest_frame_to_frame"]["0"]["ns"] = 39220.0
    code, out = run(tmp_path, data)
    assert code == 1
    assert "ports [0, 2] with intervals above the wire time" in out
    assert "any_order_2             0     0     0     0     1    39.22  late" in out
    assert "any_order_2             2     0     6     0     7    37.84  late" in out


def test_any_order_first_frame_excused_but_rate_judged(tmp_path):
    data = good_data()
    data["any_all_queues"] = any_order_run([(1, [4, 0, 5, 0, 51.31, 427615.1, True])])
    data["any_all_queues"]["ports_mb_s"]["1"] = 122.39
    code, out = run(tmp_path, data)
    assert code == 0, out
    assert "any_all_queues          1     4     0     5     0    51.31  excused, first frame" in out
    data["interleaved_3"]["judged_mb_s"]["3"] = 122.5
    code, out = run(tmp_path, data)
    assert code == 1
    assert "interleaved_3        " in out and "ports [3] below 122.90 MB/s" in out


def test_any_order_run_of_another_host_order_fails(tmp_path):
    data = good_data()
    data["any_all_queues"]["host_order"] = "request"
    del data["any_queue_per_port"]["descriptor_reads"]
    data["any_order_4"]["late_frames"]["1"].append([0, 3, 0, 4, 36.67, 400000.0, False])
    code, out = run(tmp_path, data)
    assert code == 1
    assert "any_all_queues: host order request with ready times [9000, 10000], not any " \
        "order at [9000, 10000] ns" in out
    assert "any_queue_per_port: no descriptor fetch figures" in out
    assert "any_order_4: port 1 lists 1 judged late intervals of 0" in out


def test_interleaved_run_of_another_host_order_fails(tmp_path):
    data = good_data()
    data["interleaved_2"]["host_order"] = "any"
    data["any_order_2"]["host_order"] = "interleave"
    code, out = run(tmp_path, data)
    assert code == 1
    assert "interleaved_2: host order any with ready times [9000, 10000], not interleave " \
        "order at [9000, 10000] ns" in out
    assert "any_order_2: host order interleave with ready times [9000, 10000], not any " \
        "order at [9000, 10000] ns" in out


def test_interleaved_late_interval_fails(tmp_path):
    data = good_data()
    data["interleaved_6"] = any_order_run([(3, [0, 4, 0, 5, 38.02, 380000.0, False])],
                                          host_order="interleave")
    data["interleaved_6"]["longest_frame_to_frame"]["3"]["ns"] = 38020.0
    code, out = run(tmp_path, data)
    assert code == 1
    assert "ports [3] with intervals above the wire time" in out
    assert "interleaved_6           3     0     4     0     5    38.02  late" in out


def test_any_order_unreadable_late_interval_fails(tmp_path):
    data = good_data()
    data["any_order_1"]["late_frames"]["2"] = [[0, 0, 1, 53.17, 357022.1]]
    code, out = run(tmp_path, data)
    assert code == 1
    assert "any_order_1: port 2 has unreadable late intervals" in out


def late_any_order(data, name):
    data[name] = any_order_run([(0, [0, 0, 0, 1, 39.22, 350000.0, False])])
    data[name]["longest_frame_to_frame"]["0"]["ns"] = 39220.0


def test_listed_miss_that_misses_passes(tmp_path):
    data = good_data()
    late_any_order(data, "any_order_2")
    code, out = run(tmp_path, data, misses=["any_order_2"])
    assert code == 0, out
    assert "with intervals above the wire time, a listed miss" in out


def test_listed_miss_that_meets_line_rate_fails(tmp_path):
    data = good_data()
    late_any_order(data, "any_order_2")
    code, out = run(tmp_path, data, misses=["any_order_2", "any_order_3"])
    assert code == 1
    assert "meets line rate, but listed as a miss" in out


def test_listed_miss_without_figures_fails(tmp_path):
    data = good_data()
    late_any_order(data, "any_order_2")
    del data["any_order_2"]["ports_mb_s"]["1"]
    code, out = run(tmp_path, data, misses=["any_order_2"])
    assert code == 1
    assert "but listed as a miss" in out


def test_unknown_listed_miss_fails(tmp_path):
    code, out = run(tmp_path, good_data(), misses=["segments_64"])
    assert code == 1
    assert "segments_64 listed as a miss but not a judged run" in out
