# Zero-piece doorbell runs

## 1 Runs

`test_rate_doorbell_zero_piece_seed_1` to `_4` repeat the one-port doorbell
runs of the judged doorbell run record on the same seeds. Port 0 alone, with
one queue at WINDOW 8 and weight 1, posts eight batches of 32 descriptors, and
the START of batch *k* + 1 is written once the first frame of batch *k* has
left the MAC. The bridge answers every read 10 µs after its MRD, cut at
64-byte boundaries, and the peer acknowledges each frame 10 µs after its end.
The bridge option `zero_piece_reads` is set to 12, so an OK CPL of length 0
with the read's tag, the last flag clear and the request's address low goes
ahead of the data of each of the first 12 data reads. Spec. 4.4 gives such a
piece no effect. The CPL is 2 words long and costs one completion credit
(Spec. 4.3, 4.5).

Each test fails unless every one of those 12 reads opened with exactly one
such piece on the wire and no other read got one. It then judges its rate and
boundaries with the code of `check_rates.py`, which also judges the runs in
`make rates`. Port 0 must reach 93.20 MB/s, and every chain boundary, from
frame start to frame start, must be no longer than the longest that the RTL
of release 1.3 gives in this run on the same seed, rounded up to 10 ns. The
pieces change the timing of the run, and the boundaries differ from those of
the one-port runs (74.48 µs against 73.91 µs on seed 1), so the bounds are
taken from these runs and not from the one-port runs.

The runs were made with Verilator 5.046 and cocotb 2.1.0 and the testbench of
commit 2888198, on three simulators. One was built from the RTL of that
commit, which is the RTL of a74775f. The other two were built from scratch
copies under `build/`, not committed, whose `rtl/` was replaced by the tree
of 1937124 (release 1.3) and by that of 9e145b3, where only
`rtl/port/rob.sv` differs from a74775f.

## 2 Results

The figures of each seed are listed below. Boundaries are given from the
shortest to the longest of the seven, in µs.

| Seed | Bound | 1.3 MB/s | 1.3 boundaries | 9e145b3 MB/s | 9e145b3 boundaries | a74775f MB/s | a74775f boundaries | a74775f |
|------|-------|----------|----------------|--------------|--------------------|--------------|--------------------|---------|
| 1    | 74.49 | 96.42    | 73.49 to 74.48 | 91.16        | 84.14 to 86.02     | 96.42        | 73.49 to 74.48     | passes  |
| 2    | 75.66 | 96.16    | 73.56 to 75.66 | 91.12        | 84.47 to 85.69     | 96.16        | 73.56 to 75.66     | passes  |
| 3    | 76.24 | 96.23    | 73.42 to 76.23 | 91.11        | 84.49 to 85.14     | 96.23        | 73.42 to 76.23     | passes  |
| 4    | 74.52 | 96.41    | 73.47 to 74.51 | 91.16        | 84.58 to 85.07     | 96.41        | 73.47 to 74.51     | passes  |

The RTL of a74775f gives every figure of `rates.json` that release 1.3 gives,
boundaries and intervals to 0.1 ns included. On all three RTLs every interval
inside a batch is 33.32 µs, every START was posted 99.48 to 99.97 µs before
the end of its chain and read back RUNNING and PENDING, 12 pieces of length 0
were sent, and the scoreboard reports `32 of 32 expected frames matched, 0
errors`. On the RTL of 9e145b3 all four tests fail and `check_rates.py`
ends with eight lines such as:

```
zero_piece_1          bound   74.49  boundaries  84.46  84.59  86.02  85.06  84.14  84.30  84.57  above
rates: zero_piece_1: port 0 at 91.16 MB/s, below the 93.20 MB/s of release 1.3
rates: zero_piece_1: port 0 boundary of 86.02 us, above the 74.49 us of release 1.3
```

The tests themselves end with `AssertionError: zero_piece_1: port 0 at 91.16
MB/s, below the 93.20 MB/s of release 1.3` and the like, and
`check_results.py` reports `0 passed, 4 failed`. On a74775f and on release
1.3 it reports `4 passed, 0 failed`, and `check_rates.py` prints no problem
line. It still exits 1, because it lists every other rate run as not run.

The four one-port runs were run again on the RTL of a74775f with the new
testbench. They give 96.50, 96.33, 96.12 and 96.43 MB/s and boundaries of
73.51 to 73.91, 73.44 to 75.92, 73.58 to 76.23 and 73.29 to 74.50 µs, the
figures of release 1.3 in the judged doorbell run record, and pass.

## 3 Cause

On 9e145b3 the ROB counts a slot as partly received from any piece that finds
its byte count at zero without completing it. The OK piece of length 0 opens
the slot, and the first data piece, which still finds the count at zero,
opens it again, while the last piece closes it only once. Twelve reads leave
twelve counts behind, above the threshold of eight, so the port is taken as
spread until a link down and the start-up reserve of Spec. 7.7 waits at
every chain boundary. Each boundary grows by about 11 µs and the rest of each
batch is unchanged, as on main before the reserve was limited to spread
ports (91.02 to 91.11 MB/s, boundaries of 84.33 to 85.77 µs, judged doorbell
run record). With a74775f a slot opens only on a piece with bytes, and the
run is back at the figures of release 1.3. The one-port runs send no piece
of length 0, and for them the two ROBs are the same.

## 4 Checks seen to fail

Each new check was made to fail once, as listed below.

| Check | Bad input | Seen |
|-------|-----------|------|
| zero-piece rate and boundaries, in simulation | the RTL of 9e145b3 | all four tests failed, `check_rates.py` 8 problem lines |
| pieces of length 0 on the wire (`test_harness_units.py`) | ten hand-made wires: the piece after the data, with the last flag, at address low 0, missing, doubled, on the read that reuses a tag, on a descriptor read, a piece for a tag with no read open, 4 reads owed of 3 | each reported |
| zero pieces of the bridge model (`test_harness_units.py`) | the piece sent after the read's data | 3 of 43 tests failed |
| OK CPL of length 0 (`tests/unit/test_link.py`) | an encoder that sets the last flag on every CPL of length 0 | 3 of 216 tests failed |
| zero-piece judgement (`tests/unit/test_check_rates.py`) | no piece count, the bounds of the one-port runs, the runs left out of the judged list, the floor of `doorbell_32_ack_40`, a bound that excludes its own value, and the `check_rates.py` of a74775f | 1, 6, 8, 2, 2 and 8 of the 57 tests failed |

## 5 Commands

The simulators were built with:

```
V=/var/cache/sirsasana-build/ci-venv
PATH=$V/bin:$PATH make -C tests/tb $PWD/build/tb/verilator/obj/Vtop TB_JOBS=4 PYTHON=$V/bin/python
```

run in the worktree and in each scratch copy, with `$PWD` the real path.
Each group of four tests ran as:

```
PATH=$V/bin:$PATH $V/bin/python tests/tb/scripts/run_tests.py --simulator SIMULATOR \
    --results BUILD/results --module test_top --limit 3000 --jobs 2 --plusargs "" \
    --pythonpath "$PWD/tests/tb:$PWD/model" --tb-build BUILD \
    test_rate_doorbell_zero_piece_seed_1 ... _seed_4
$V/bin/python tests/tb/scripts/check_results.py BUILD/results TESTS
$V/bin/python tests/tb/scripts/check_rates.py BUILD/rates.json
```

with two groups at a time. The one-port group was judged together with the
zero-piece group of a74775f. The unit tests ran as `pytest tests/unit` (2,524
passed in 54 s) and `pytest test_harness_units.py` in `tests/tb` (43 passed).
A group took 298 to 365 s of wall time and a test 138 to 190 s, at a load
average of 25 to 37.

## 6 Not run

The full `make rates` was not run, nor any rate run other than these and the
one-port runs, so the rates target with the new tests in
`RATE_DOORBELL_TESTS` was seen only in its variable list. CI was not run.
The pieces of length 0 go only to the first 12 data reads of one port, all
in its first batch, with no link down. A piece of length 0 later in a read,
on a descriptor read or on several ports is not tried at the top level.
