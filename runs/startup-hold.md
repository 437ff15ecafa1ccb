# Start-up hold at the MAC

## 1 Cause

On commit e423cde (the 64-entry descriptor cache) the six rate runs with
completions in any order still fail, and every late interval lies near the
start of a port (PSN 0 to 5, mostly PSN 0 to 1) or between the first frames
of the queues of `any_all_queues`. All four ports start together, the link
is saturated, and each port's 4,096-byte read window is full. A piece can
then wait 40 to 75 µs because later pieces are sent ahead of it (descriptor
cache record, Section 3). The ROB retires in order, so the frame after a
port's first frame is not whole when the first leaves the wire.

## 2 Change

Commit 8e6d12d holds a whole frame in the MAC when no frame has been on the
wire for 4,096 cycles of `eth_tx_clk` (32.8 µs). The hold ends when the frame
FIFO holds 496 beats or more, when a second frame is whole, or after
`HOLD_CYCLES` cycles, whichever comes first. The fill level is a registered
`core_clk` flag that reaches `eth_tx_clk` through `sync_bit`, and the
crossing is listed in Spec. 10.7. The second-frame test uses the Gray count
of whole frames that the FIFO already crosses.

The hold time was chosen from Spec. 11.9. With every port started together,
the first fetch waits behind the fetches of the four ports only, 4 x 8 x 256
= 8,192 bytes, or 11.5 µs at 0.71 GB/s. The first frame is then whole at
most (10 + 11.5) + (10 + 37.5) + 2.7 = 71.7 µs after its START, which leaves
97.7 - 71.7 = 26.0 µs below *L*. `HOLD_CYCLES` is 3,200 (25.6 µs), so the
first frame starts at most 97.3 µs after its START in that model.

The change was made on a branch and not kept. `runs/startup-hold.patch`
holds it as a diff against commit e423cde (RTL, testbench, unit tests and
specification text), and `git apply runs/startup-hold.patch` on a checkout
of e423cde gives the tree of the runs below. The figures of Section 2 use
the first-frame bound of that commit, *L* = 97.7 µs at *R* = 10 µs; the
specification now counts one 512-byte re-read in the queued completions
and gives 100.5 µs.

## 3 Runs

Every run used Verilator 5.046 and cocotb 2.1.0, with the six any-order
tests in `ALL_TESTS` of the command below (and the five others for the
holds of 25.6 µs and 6.4 µs), `TB_PARALLEL` 4 to 6, at a load average of
22 to 40.

```
make -C tests/tb all TB_PARALLEL=6 ALL_TESTS="test_rate_any_order_seed_1 ..."
python tests/tb/scripts/check_rates.py build/tb/rates.json
```

The baseline ran on e423cde unchanged. The hold ran on 8e6d12d with the
testbench of 2a76f74, which adds the first-frame figures. The holds of
12.8 µs and 6.4 µs are the tree of 2186a3e with `HOLD_CYCLES` set to 1,600
and 800, not committed. `any_order_1`, `any_order_2`, `any_all_queues` and
`any_queue_per_port` ran twice with the hold of 25.6 µs and gave the same
intervals both times. The first-frame figure is the time from the START of
the queue of a port's first frame to that frame's preamble, taken as the
time the sink model delivers the frame less its bytes, preamble and SFD at
8 ns a byte. For e423cde it was derived from the end of the first frame,
because that testbench does not record it, and the START times were taken
from the runs of 2a76f74.

The table gives the intervals above the wire time that Spec. 11.9 does not
excuse, the longest interval, and the latest first frame of the 24 ports
of the four gather seeds and 8 ports of the two others.

| Run                  | e423cde          | Hold 25.6 µs     | Hold 12.8 µs     | Hold 6.4 µs      |
|----------------------|------------------|------------------|------------------|------------------|
| `any_order_1`        | 2, 46.59 µs      | 0, 33.32 µs      | 2, 35.85 µs      | 1, 37.48 µs      |
| `any_order_2`        | 3, 49.32 µs      | 1, 68.86 µs      | 1, 34.47 µs      | 0, 33.32 µs      |
| `any_order_3`        | 2, 59.44 µs      | 1, 34.07 µs      | 1, 46.87 µs      | 2, 54.58 µs      |
| `any_order_4`        | 4, 37.40 µs      | 0, 33.32 µs      | 0, 33.32 µs      | 1, 33.35 µs      |
| `any_all_queues`     | 8, 71.58 µs      | 3, 43.48 µs      | 9, 43.17 µs      | 6, 57.35 µs      |
| `any_queue_per_port` | 6, 39.28 µs      | 0, 33.32 µs      | 0, 33.32 µs      | 1, 33.45 µs      |
| Late intervals       | 25               | 5                | 13               | 11               |
| Latest first frame   | 89.74 µs         | 106.85 µs        | 102.53 µs        | 96.13 µs         |
| First frames after L | 0 of 32          | 6 of 32          | 1 of 32          | 0 of 32          |

Every late interval of the baseline and of the hold of 25.6 µs is listed below.

| Run                  | Tree         | Port | From (queue, PSN) | To (queue, PSN) | Interval  |
|----------------------|--------------|------|-------------------|-----------------|-----------|
| `any_order_1`        | e423cde      | 0    | 0, 2              | 0, 3            | 46.59 µs  |
| `any_order_1`        | e423cde      | 3    | 0, 1              | 0, 2            | 43.88 µs  |
| `any_order_2`        | e423cde      | 1    | 0, 2              | 0, 3            | 49.32 µs  |
| `any_order_2`        | e423cde      | 2    | 0, 1              | 0, 2            | 41.97 µs  |
| `any_order_2`        | e423cde      | 3    | 0, 0              | 0, 1            | 34.14 µs  |
| `any_order_2`        | hold 25.6 µs | 3    | 0, 1              | 0, 2            | 68.86 µs  |
| `any_order_3`        | e423cde      | 1    | 0, 0              | 0, 1            | 59.44 µs  |
| `any_order_3`        | e423cde      | 3    | 0, 0              | 0, 1            | 38.05 µs  |
| `any_order_3`        | hold 25.6 µs | 1    | 0, 0              | 0, 1            | 34.07 µs  |
| `any_order_4`        | e423cde      | 0    | 0, 0              | 0, 1            | 34.08 µs  |
| `any_order_4`        | e423cde      | 0    | 0, 2              | 0, 3            | 34.96 µs  |
| `any_order_4`        | e423cde      | 1    | 0, 0              | 0, 1            | 37.40 µs  |
| `any_order_4`        | e423cde      | 2    | 0, 0              | 0, 1            | 36.98 µs  |
| `any_all_queues`     | e423cde      | 1    | 0, 0              | 0, 1            | 41.28 µs  |
| `any_all_queues`     | e423cde      | 1    | 0, 1              | 1, 0            | 59.47 µs  |
| `any_all_queues`     | e423cde      | 1    | 3, 0              | 4, 0            | 38.88 µs  |
| `any_all_queues`     | e423cde      | 1    | 10, 0             | 11, 0           | 60.86 µs  |
| `any_all_queues`     | e423cde      | 2    | 0, 1              | 0, 2            | 39.95 µs  |
| `any_all_queues`     | e423cde      | 2    | 0, 2              | 1, 0            | 33.91 µs  |
| `any_all_queues`     | e423cde      | 2    | 1, 0              | 2, 0            | 40.80 µs  |
| `any_all_queues`     | e423cde      | 3    | 0, 0              | 0, 1            | 71.58 µs  |
| `any_all_queues`     | hold 25.6 µs | 1    | 12, 0             | 13, 0           | 40.03 µs  |
| `any_all_queues`     | hold 25.6 µs | 2    | 2, 0              | 3, 0            | 43.48 µs  |
| `any_all_queues`     | hold 25.6 µs | 3    | 1, 0              | 2, 0            | 36.44 µs  |
| `any_queue_per_port` | e423cde      | 0    | 0, 0              | 0, 1            | 38.79 µs  |
| `any_queue_per_port` | e423cde      | 0    | 0, 1              | 0, 2            | 34.91 µs  |
| `any_queue_per_port` | e423cde      | 1    | 0, 0              | 0, 1            | 39.28 µs  |
| `any_queue_per_port` | e423cde      | 1    | 0, 2              | 0, 3            | 35.74 µs  |
| `any_queue_per_port` | e423cde      | 2    | 0, 0              | 0, 1            | 37.15 µs  |
| `any_queue_per_port` | e423cde      | 3    | 0, 0              | 0, 1            | 38.93 µs  |

The late intervals of the two shorter holds are below, as port: queue/PSN before and
after, and the interval in µs.

```
12.8 us  any_order_1          0: 0/2-0/3 33.99   3: 0/4-0/5 35.85
12.8 us  any_order_2          3: 0/3-0/4 34.47
12.8 us  any_order_3          1: 0/0-0/1 46.87
12.8 us  any_all_queues       1: 0/1-1/0 41.47   1: 2/0-3/0 35.94   1: 5/0-6/0 37.64   1: 12/0-13/0 42.83
                              2: 0/0-0/1 33.46   2: 2/0-3/0 40.75   3: 0/0-1/0 35.47   3: 1/0-2/0 33.45
                              3: 2/0-3/0 43.17
6.4 us   any_order_1          3: 0/1-0/2 37.48
6.4 us   any_order_3          1: 0/0-0/1 53.27   2: 0/4-0/5 54.58
6.4 us   any_order_4          0: 0/4-0/5 33.35
6.4 us   any_all_queues       1: 4/0-5/0 42.04   1: 11/0-12/0 41.87   2: 0/0-0/1 45.72   2: 1/0-2/0 46.32
                              2: 7/0-8/0 50.45   3: 1/0-0/0 57.35
6.4 us   any_queue_per_port   1: 0/0-0/1 33.45
```

With the hold of 25.6 µs, `check_rates.py` printed these first-frame rows.

```
any_order_1          first frame after START, ports 0 to 3: 90.68, 106.85, 95.89, 90.46 us, L 97.70 us
any_order_3          first frame after START, ports 0 to 3: 85.54, 99.99, 96.26, 106.26 us, L 97.70 us
any_order_4          first frame after START, ports 0 to 3: 83.22, 100.25, 91.76, 104.28 us, L 97.70 us
any_all_queues       first frame after START, ports 0 to 3: 62.39, 71.60, 101.82, 97.49 us, L 97.70 us
```

`test_rate_one_queue_per_port`, `test_rate_all_queues` and
`test_rate_host_stalls` met line rate on every port with every interval at
33.32 µs, and `test_single_frame_smoke` and `test_short_frames` passed, both
with the hold of 25.6 µs and with that of 6.4 µs. `make -C tests/tb short`
passed on 2186a3e and on e423cde, and `check_sides.py` gave the same first
sides on both (`acked_copy_fault_at` at 1 and 1180, `busy_ack_around_request_at`
at 90).

The directed set (`make -C tests/tb all TB_PARALLEL=3`, 113 tests) ran on
2186a3e with 112 passed and 1 failed. `test_fault_after_delivered_copies`
failed with the lines below and passed on e423cde. The replay after the ACK
time-out finds the wire quiet, so its copy of PSN 0 is held, and the copy
of PSN 1 was never sent. The cause was not traced further, and the test is
now a listed miss. `make lint` was clean and `python -m pytest -q tests/unit`
passed 2,452 tests.

```
queue 0 PSNs on the wire [0, 1, 2, 3, 0], delivered [0, 1, 2, 3], reads of the failing descriptor 3, replays 1, ...
AssertionError: queue 0: PSN 1 sent 1 times, expected 2
```

## 4 Result

The hold of 25.6 µs cuts the late intervals from 25 to 5, but it does not
bring the any-order runs to line rate, and 6 of the 32 first frames start
after *L*. On e423cde the first frames started 30.2 to 89.7 µs after their
START, against the 71.7 µs of the model in Section 2, because a host that
sends any ready piece first has no bound on its waits (Spec. 11.6). The
slack that the runs left was 97.7 - 89.7 = 8.0 µs. The hold of 6.4 µs keeps
every first frame before *L* and leaves 11 late intervals, and the hold of
12.8 µs leaves 13 with one first frame after *L*. No hold tried meets both
the wire time and *L*, and the hold of 25.6 µs also changes the outcome of
a directed replay test. The hold does not reach the late intervals between
the first frames of later queues in `any_all_queues`, because the wire is
not quiet there. The random draws of the host depend on the adapter's
timing, so each column ran with other draws on the same seeds.

## 5 Checks seen to fail

| Check | Bad input | Seen |
|---|---|---|
| first-frame figures in `check_rates.py` | `rates.json` of the e423cde run, which has none | `rates: any_order_1: no first-frame figures for every port` (all six), exit 1 |
| `test_any_order_first_frames_listed_and_missing_fails` | `check_rates.py` of e423cde | `AssertionError: assert 'any_order_3          first frame after START, ...' in ...`, 1 failed |

## 6 Not run

No timing run was made, so the new crossing has no routed delay. The hold
of 12.8 µs ran only the six any-order tests, and the directed set and
`make short` ran only with the hold of 25.6 µs. `make rates` as a whole, the
hold sweeps, the coverage and netlist runs and `make model` were not run.
Each any-order test ran on its own seed only. A frame that finds the wire
quiet is delayed by up to 25.6 µs even when it is the only frame, so a
lone message or a replay after an ACK time-out leaves later than before.
