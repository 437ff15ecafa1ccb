# Judged pending doorbell runs

## 1 Runs

The four pending doorbell runs of rate run record 5 are now judged against
release 1.3. Every port must reach the rate of the slowest port of the same
run in that record, compared at the 0.01 MB/s to which its figures are
given. A new run, `test_rate_doorbell_one_port_seed_1` to `_4`, loads port 0
alone with one queue at WINDOW 8 and weight 1. It posts eight batches of 32
descriptors (four 4,096-byte messages of a header and seven gathers of 256
bytes or more at random byte offsets), each a table of its own with CONTROL
0. The window and START of batch *k* + 1 are written once the first frame of
batch *k* has left the MAC, and QUEUE_STATUS must then read RUNNING and
PENDING. The bridge answers every read 10 µs after its MRD, cut at 64-byte
boundaries, and the peer acknowledges each frame 10 µs after its end. Port 0
must reach 93.20 MB/s, the floor of `doorbell_32_ack_10`. Every chain
boundary, from the start of the last frame of batch *k* to the start of the
first frame of batch *k* + 1, must be no longer than the longest that the
RTL of release 1.3 gives on the same seed.

The runs were made with Verilator 5.046 and cocotb 2.1 on two simulators,
one built from the RTL of main (63a094f) and one from a scratch worktree not
committed, whose `rtl/` was replaced by the tree of 1937124 (release 1.3). The
four earlier runs on main used the testbench of 63a094f, and on release 1.3
two of them used it and two used that of 2a06a5a. These tests are the same
in both. The one-port runs used the testbench of 2a06a5a. Every table below
is the output of `check_rates.py` of commit bfb4360 on the files of the runs.
The commands were, on main:

```
make -C tests/tb rates RATE_TESTS= RATE_EXTRA_TESTS= RATE_ANY_ORDER_TESTS= \
    RATE_INTERLEAVED_TESTS= RATE_MISS_RUNS= RATE_MISSES= TB_PARALLEL=4
make -C tests/tb rates RATE_TESTS= RATE_EXTRA_TESTS= RATE_ANY_ORDER_TESTS= \
    RATE_INTERLEAVED_TESTS= RATE_MISS_RUNS= RATE_MISSES= TB_PARALLEL=3 \
    RATE_DOORBELL_TESTS="test_rate_doorbell_one_port_seed_1 ... _seed_4"
```

On release 1.3 the first command was run with `TB_PARALLEL=2`. The one-port
tests ran there through `scripts/run_tests.py` with the arguments of the
rates target and build folders of their own, because the first command was
still using `build/tb`. Each `make` ended with exit 1, because
`check_rates.py` lists the other rate runs as not run, and
`check_results.py` then passed every test on its results (4 of 4 in each
group). The earlier runs took 439 to 897 s of wall time and the one-port runs
90 to 124 s, at a load average of 5 to 14.

## 2 Results

The rates of the four earlier runs are listed below as the range over the
four ports, in MB/s.

| Run                  | Floor | Release 1.3 RTL | Main RTL       | Main   |
|----------------------|-------|-----------------|----------------|--------|
| `doorbell_8_ack_10`  | 55.10 | 55.10 to 55.26  | 55.10 to 55.26 | passes |
| `doorbell_8_ack_40`  | 39.22 | 39.22 to 39.32  | 39.22 to 39.32 | passes |
| `doorbell_32_ack_10` | 93.20 | 93.40 to 94.63  | 87.61 to 88.74 | misses |
| `doorbell_32_ack_40` | 79.97 | 79.98 to 80.95  | 75.68 to 76.79 | misses |

The one-port runs give the figures below. The bound of each seed is the
longest boundary of release 1.3 rounded up to 10 ns.

| Seed | Bound    | 1.3 MB/s | 1.3 boundaries     | Main MB/s | Main boundaries    | Main   |
|------|----------|----------|--------------------|-----------|--------------------|--------|
| 1    | 73.92 µs | 96.50    | 73.51 to 73.91 µs  | 91.11     | 84.38 to 85.20 µs  | misses |
| 2    | 75.93 µs | 96.33    | 73.44 to 75.92 µs  | 91.02     | 84.54 to 85.77 µs  | misses |
| 3    | 76.24 µs | 96.12    | 73.58 to 76.23 µs  | 91.11     | 84.54 to 85.18 µs  | misses |
| 4    | 74.51 µs | 96.43    | 73.29 to 74.50 µs  | 91.10     | 84.33 to 85.69 µs  | misses |

On both RTLs every interval inside a batch is 33.32 µs (33,324.5 to
33,324.9 ns), every START was posted 99.5 to 100.0 µs before the end of its
chain and read back RUNNING and PENDING, and the first descriptor read of a
chain came 11.95 to 11.96 µs after the last frame of the one before, on
average over the chains of a run. On release 1.3
`check_rates.py` reports no doorbell problem. On main it ends with lines
such as:

```
doorbell_one_port_1   bound   73.92  boundaries  84.38  84.79  85.18  85.18  85.20  84.39  84.74  above
rates: doorbell_32_ack_10: port 3 at 87.61 MB/s, below the 93.20 MB/s of release 1.3
rates: doorbell_32_ack_40: port 3 at 75.68 MB/s, below the 79.97 MB/s of release 1.3
rates: doorbell_one_port_1: port 0 at 91.11 MB/s, below the 93.20 MB/s of release 1.3
rates: doorbell_one_port_1: port 0 boundary of 85.20 us, above the 73.92 us of release 1.3
```

There are 16 such lines on main, and with the misses of the rates target
(`RATE_MISS_RUNS` and `RATE_DOORBELL_MISS_RUNS`) each becomes `..., a listed
miss` with no other doorbell note.

## 3 Cause

With the start-up reserve of Spec. 7.7, the first frame of a chain taken
from a pending doorbell follows a quiet wire, so it waits for the frame
behind it. Each boundary grows by about 11 µs, from 73.3 to 76.2 µs to 84.3
to 85.8 µs, and the rest of each batch is unchanged. A batch of 8 is one
frame with nothing behind it, which starts at once, so the batch-8 runs give
the same figures on both RTLs. The six runs that miss stay in `make rates`
as listed misses, and the check fails once one of them meets its figures.

## 4 Checks seen to fail

The unit tests of `tests/unit/test_check_rates.py` feed fabricated files: a
port 0.006 MB/s below its floor, a one-port boundary of 83.12 µs, a one-port
rate of 89.50 MB/s, a batch with two inside intervals, frames on an idle
port, chain figures for a second port, a one-port run missing, a listed miss
that meets its figures and one that holds 30 of 31 STARTs as pending. Each
fails the check. Eight of the 46 tests fail on the `check_rates.py` of
63a094f.

In simulation, `test_rate_doorbell_one_port_seed_1` was run on the release
1.3 simulator with two planted faults, and both tests failed:

| Plant                                 | Seen                                                                                     |
|---------------------------------------|------------------------------------------------------------------------------------------|
| `TB_PLANT=doorbell-late`              | `the START of batch 1 was not held as pending (QUEUE_STATUS running True, pending False)`, 90.36 MB/s, and `check_rates.py` `port 0 had 0 of 7 STARTs held as pending` |
| `TB_PLANT=doorbell-other-queue`       | `QUEUE_STATUS did not read RUNNING after the START of batch 1` for batches 1 to 7, and the same pending line |

## 5 Not run

The full `make rates` was not run, nor any other rate run, so the check of
the rates target with every run present was seen only on these files. The
one-port run has four seeds, one posting point, no host stalls, no replay
no other queue on the port. The floors come from rate run record 5, whose
RTL was that of release 1.1. The RTL of release 1.3 gives the same batch-8
figures, and 93.40 and 79.98 MB/s on the slowest ports of the batch-32 runs,
so those two floors lie 0.20 and 0.01 MB/s below it. CI was not run on these
commits.
