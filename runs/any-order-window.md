# Read window against completions in any order

## 1 Cause and change

With the bridge model of the any-order rate runs, which sends each piece
chosen at random among every ready piece of every port, the late intervals
left by the 64-entry descriptor cache end in PSN 0 to 5 and were traced to
data reads of up to 76.5 µs (descriptor cache record, Section 3). At those
reads the port's 4,096-byte read window was full. Under random service a
piece waits about as many link packets as there are ready pieces, so the
wait grows with the completions queued in the bridge, which are up to four
read windows less the bytes still in the host. A smaller window keeps fewer
pieces queued. At a 10 µs round trip one port needs 122.9 MB/s x 10 µs =
1.23 KB in flight (Spec. 11.5), so a window of 2,048 or 3,072 bytes still
covers the round trip of the requirements.

`READ_WINDOW` of `split.sv` was set to 2,048 and to 3,072 in two copies of
the tree of commit 394fd87 (the 64-entry cache and the per-record status
marks), and eight rate tests ran in each with
`make -C tests/tb all TB_PARALLEL=4 ALL_TESTS="..."`. Neither copy was
committed.

## 2 Results

Late intervals are those above the wire time that the first-frame rule of
Spec. 11.9 does not excuse. The 4,096-byte column is the run of the same
testbench on commit 7cd6dda (descriptor cache record, Section 2); the
promised FIFO-order runs passed there.

| Run                                      | 4,096 B    | 2,048 B              | 3,072 B              |
|------------------------------------------|------------|----------------------|----------------------|
| `test_rate_any_order_seed_1`             | 2, 46.59 µs | 1, 37.94 µs         | 1, 37.07 µs          |
| `test_rate_any_order_seed_2`             | 2, 34.59 µs | 0                   | 2, 40.04 µs          |
| `test_rate_any_order_seed_3`             | 2, 59.67 µs | 1, 34.50 µs         | 2, 54.65 µs          |
| `test_rate_any_order_seed_4`             | 4, 51.19 µs | 0                   | 1, 69.57 µs          |
| `test_rate_any_order_all_queues`         | 9, 71.58 µs | 25, 57.16 µs        | 14, 52.82 µs         |
| `test_rate_any_order_one_queue_per_port` | 6, 39.28 µs | 1, 38.40 µs         | 0                    |
| `test_rate_host_stalls` (promised)       | pass       | 9 late, 42.08 µs     | 1 late, 40.86 µs     |
| `test_rate_one_queue_per_port` (promised)| pass       | pass, 33.32 µs       | pass, 33.32 µs       |

Each cell gives the number of late intervals and the longest. With 2,048
bytes the one-queue runs improve, but the sixteen-queue any-order run gets
worse (25 late intervals, ports at 120.93 to 121.62 MB/s), because the first
frame of every queue in the first round now needs more window turns, and
the promised run with host stalls fails on ports 2 and 3 (122.27 and
122.47 MB/s). With 3,072 bytes the promised stall run still fails once.
Neither window holds every any-order run, and both lose a promised run, so
the window stays at 4,096 bytes.

## 3 Not run

One seed of each test per window. No timing or synthesis run was needed,
since only a compare constant changed.
