# Slow-read excuse of the random-order rate runs

## 1 Rule

In the random-order rate runs the bridge picks each piece at random among
all ready pieces, so a piece can be passed over any number of times. A
190-byte read of `test_rate_any_order_seed_2` took 98 µs, while Spec. 11.6
bounds a read at *T* = *R* + 38.9 µs (48.9 µs at *R* = 10 µs) only for a
bridge that sends no piece ahead of one that was ready before it. The rate
check of these runs now excuses an interval that only such a read explains.

An interval after a port's first frame that exceeds the wire time fails a
random-order run, unless it ends in a queue's first frame after a recent
START (Spec. 11.9), or a read that its frame waited for took longer than
*T* from its MRD to its last piece. A frame waits for the data reads of
itself and of the frame before it, and for the port's descriptor reads
that ended from the wire start of the frame before to the wire end of the
frame. That window includes the gap between the two frames. Excused
intervals are left out of the port rate, as those of Spec. 11.9 are. The
interleaved runs keep the plain rule and excuse only by Spec. 11.9.

## 2 Records and check

Each any-order run in `rates.json` now carries the round trip *R*, every
data frame of each port (queue, PSN, wire start and end, length, payload
and the Spec. 11.9 flag of the interval that ends in it) and every read
(port, pool, address, length, MRD and last-piece time, and for a data read
the frames it carries bytes of). A read's frames come from the host address
ranges of the model's frame plans. The last-piece time is when the bridge
model hands the piece to the link, as in the fetch figures. A
random-order test judges itself by the function of `check_rates.py`.

`check_rates.py` recomputes the late intervals and the Spec. 11.9 rate of
every port from the frame list, and fails the run when they differ from
the testbench's figures. It also fails on a missing round trip, frame or
read list, an unreadable frame or read, a read without a last piece, or a
data read that carries no frame.

## 3 Unit tests and planted rules

`tests/unit/test_any_order_excuse.py` holds 29 tests on hand-written
records. Each was seen to fail on at least one rule planted in a copy of
`check_rates.py`, as the table below shows. The 40 tests of
`test_check_rates.py` ran beside them on every plant.

| Planted rule                                  | New tests that failed |
|-----------------------------------------------|-----------------------|
| no bound (any waited read excuses)            | 7 (late without a slow read, other frame, other port, at most *T*, both outside the window, round trip) and 2 older tests |
| a read of exactly *T* excuses                 | `test_read_of_at_most_t_is_late` |
| *T* fixed at 48.9 µs                          | `test_bound_follows_the_round_trip` |
| data reads of any frame                       | `test_slow_read_of_another_frame_is_late` |
| the frame before left out                     | `test_slow_read_of_the_frame_before_excuses` |
| reads of every port                           | `test_slow_read_of_another_port_is_late` |
| every descriptor read                         | `test_descriptor_read_outside_the_wire_time_is_late` (both) |
| descriptor window of the frame alone          | `test_descriptor_read_ended_on_the_wire_excuses` (frame before, gap) |
| descriptor window ends before the frame end   | `test_descriptor_read_ended_on_the_wire_excuses` (frame) |
| only the last frame of a read                 | `test_read_feeding_two_frames_excuses` |
| interleaved runs excused                      | `test_interleaved_run_is_never_excused` |
| excused interval kept in the rate             | 8 tests that expect an excuse |
| each of 11 data checks removed                | the matching case of `test_missing_rule_data_fails` (all 14 cases caught) |

On the `rates.json` of Section 4 the rule without a bound also excuses
the interval of `any_all_queues`, and the check then fails because that run
is listed as a miss.

## 4 Runs

The first run was made on commit 4f23956 with

    make -C tests/tb all TB_PARALLEL=6 ALL_TESTS="test_rate_any_order_seed_1 ... _4 \
        test_rate_any_order_all_queues test_rate_any_order_one_queue_per_port \
        test_rate_interleaved_seed_1"

and took 86 to 457 s per test. Six tests passed, and
`test_rate_any_order_all_queues` failed. `make -C tests/tb rates
TB_PARALLEL=6` then ran on commit 5d28c9d in 25 min 41 s. It passed 25
tests, with `test_rate_any_order_all_queues` failing as the one listed
miss, and `check_rates.py` passed. Every figure of the any-order runs was
the same in both runs and the same as in the start-up reserve record
(44f9eed). The any-order lines of `check_rates.py`:

```
any_order_2             3     0     1     0     2    57.86  excused, data read of port 3 at 0x803ca00, MRD at 313.78 us, 97.99 us
any_all_queues          2     1     0     2     0    39.00  late, slowest descriptor read of port 2 at 0x1058400, MRD at 465.22 us, 42.02 us
```

The table below gives each random-order run and `interleaved_1` under the
plain rule (start-up reserve record) and under the new one (5d28c9d).

| Run                  | Plain rule                                  | Slow-read excuse                                         |
|----------------------|---------------------------------------------|----------------------------------------------------------|
| `any_order_1`        | pass                                        | pass                                                     |
| `any_order_2`        | miss, port 3 at 117.81 MB/s, PSN 1-2 57.86 µs | pass, excused by a read of PSN 2 that took 97.99 µs    |
| `any_order_3`, `_4`  | pass                                        | pass                                                     |
| `any_all_queues`     | miss, port 2 at 122.75 MB/s, 39.00 µs       | miss, no waited read above 42.02 µs                      |
| `any_queue_per_port` | pass                                        | pass                                                     |
| `interleaved_1`      | pass                                        | pass (plain rule)                                        |

Reads slower than *T* occur in every random-order run (9 to 18 of 1,909
to 8,399 reads, the longest 97.99 µs). Only the one above lies under a late
interval. No read of `interleaved_1` took longer than 38.97 µs.
`test_rate_any_order_seed_2` left `RATE_MISSES`, and
`test_rate_any_order_all_queues` stays in it.

## 5 The interval left

The late interval of `any_all_queues` ends in the first frame of queue 2 on
port 2, on the wire from 512.96 to 546.20 µs, after queue 1's first frame
(473.97 to 507.20 µs). The 15 data reads of the frame (4,096 bytes) had
their MRDs between 415.36 and 434.90 µs, and their last pieces were sent by
458.72 µs, 54.2 µs before the frame started. The slowest took 28.05 µs.
The frame before had its data by 418.40 µs. The 15 descriptor reads of
port 2 that ended in the window took at most 42.02 µs. The wait therefore
lies in the adapter after the data was sent, not in the bridge. It was not
traced in the RTL.

These read times took a read's end from its piece with the last flag. The
random bridge sends a read's pieces in any order, so that piece can leave
before the final one, and one read of this frame ended 85.28 µs after its
MRD. The sixteen-queue wait record traces it and gives the fix.

## 6 Not run

The directed set, CI and `make release` were not run, but `make unit`
(2,581 passed) and `make -C tests/tb short` (28 harness unit tests, the
2 short tests and the 5 hold points passed) were. One run was made of each
rate test, on the seeds of the earlier records. Under the narrower reading
of the descriptor window (the two wire times without the gap) the verdicts
are the same. The excusing read of `any_order_2` is a data read, and
none of the 15 descriptor reads in the window of `any_all_queues` took
longer than *T*. The `late` column of the port table still counts the
intervals that Spec. 11.9 does not excuse, so `any_order_2` shows one late
interval beside "meets line rate". A replayed frame would share its queue
and PSN with the first copy, so the reads of both copies would count for
each. No rate run replays.
