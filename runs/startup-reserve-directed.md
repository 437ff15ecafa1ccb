# Start-up reserve in the directed set

## 1 Cause

The start-up reserve of Spec. 7.7 was reached only by the rate runs with an
interleaving or random bridge and by the transport bench. The directed
top-level set never left eight ROB slots partly received, so `spread_count`
of `xport.sv` and `hold_count` of `xport_mac_tx.sv` were not covered by it,
and no top-level test checked a rule of Spec. 7.7 directly.

## 2 Tests

Commit 9c06774 adds four tests of the directed set. Each runs port 0 alone
from reset, with one queue and a chain of messages gathered from 256-byte
segments 0 to 15 bytes apart. A probe in `tb_top.sv` stamps, at each port's
MAC, the `eth_tx_clk` cycle in which each frame is seen whole and in which it
is taken, and on `core_clk` the times at which the frame FIFO reaches 496
beats and `reads_spread` rises and falls. Three tests use the interleaving
bridge of the rate runs (reads ready 9 to 10 µs after arrival, one piece of
each ready read in turn). The limit test holds back the piece that carries
byte 1,024 of the second message for 60 µs with the new host option
`hold_pieces`, which is far inside the completion timeout of 999 µs at the
reset value of LINK_TIMEOUT. The last test answers the pieces of each read
together 10 µs after its request, as the bridge of the rate runs does.

The runs of this record were made on the testbench of 9c06774 with the RTL
of 06ca225, before cadd08d, whose frame FIFO is proven equal to that of
06ca225 (release 1.4 record, Section 8). The table below gives the figures
of those runs. Times are
simulated, and a wait runs from the cycle in which the MAC sees the frame
whole to the cycle in which it takes it.

| Test                                    | Chain, bytes         | Frame 0 whole | Frame 0 taken | Wait                      | Ended by                                                       |
|-----------------------------------------|----------------------|---------------|---------------|---------------------------|----------------------------------------------------------------|
| `test_reserve_waits_for_frame_behind`   | 4,096, 4,096         | 243,767.5 ns  | 254,406.4 ns  | 1,330 cycles, 10.64 µs    | the FIFO at 496 beats 26.7 ns before the start, frame 1 whole 919.9 ns after it |
| `test_reserve_ends_at_two_whole_frames` | 4,096, 1,000, 4,096  | 243,751.5 ns  | 249,806.7 ns  | 757 cycles, 6.06 µs       | frame 1 whole 1 cycle before the start, the FIFO at 496 beats only 10.4 µs after it |
| `test_reserve_ends_at_hold_limit`       | 3 x 4,096            | 244,223.4 ns  | 295,938.4 ns  | 6,465 cycles, 51.71 µs    | the limit, with the piece held from 250,511 to 310,600 ns, frame 1 whole at 313,312.7 ns and `reads_spread` last high 41.58 µs before the start |
| `test_reserve_not_with_reads_together`  | 4,096, 4,096         | 244,247.4 ns  | 244,247.4 ns  | 0 cycles                  | no wait, `reads_spread` never rose, frame 1 whole 10.89 µs later |

In the first two tests frame 1 was taken 4,166 cycles after frame 0, its
wire time, and ended 33,324.7 and 8,559.1 ns after it with a gap of 12
bytes, the wire times of 4,146 and 1,050 bytes at the clock offset of the
bench. In the limit test frame 1 followed frame 0 at the same gap. The
preamble reached the PHY model 30.5 to 30.9 ns after the take. With one
port, `reads_spread` was high only while the first frame was fetched, for
2.2 µs in the first test, and in the limit test also in four pulses over
1.4 µs while the frames behind were fetched. The spread window of 49.2 µs therefore closed
7.6 µs after the limit in that test, which is the margin by which its case
is made on this seed.

## 3 Planted faults

`tests/tb/scripts/reserve_plants.py` copies the tree under
`build/tb-plants/reserve`, changes one line in the copy, and runs the four
tests there. It passed in 473 s.

```
reserve_plants.py: 8 of 8 plants failed exactly their listed tests
```

The table below gives each plant and the first failure lines.

| Plant             | Change                                                     | Failing tests and first lines |
|-------------------|------------------------------------------------------------|-------------------------------|
| `reserve_off`     | `frame_following` tied low in `xport.sv`                    | frame behind: "frame 0 started 0 cycles after it was whole without the FIFO reaching 496 beats"; two whole: "frame 0 started at 243751.5 ns, -756 cycles from frame 1 whole at 249798.7 ns, expected 0 to 2 cycles after it"; limit: "frame 0 waited 0 cycles, expected 6464 to 6467" |
| `spread_ignored`  | `frame_following` without `spread_count`                    | reads together: "frame 0 started 1300 cycles after it was whole, expected 0 to 2" |
| `hold_short`      | `HOLD_CYCLES` 6,448                                         | limit: "frame 0 waited 6449 cycles, expected 6464 to 6467" |
| `hold_long`       | `HOLD_CYCLES` 6,480                                         | limit: "frame 0 waited 6481 cycles, expected 6464 to 6467" |
| `no_two_whole`    | `frame_behind` left out of `hold`                           | two whole: "frame 0 started at 255206.3 ns, 676 cycles from frame 1 whole at 249798.7 ns, expected 0 to 2 cycles after it", "the FIFO reached 496 beats before frame 0 started, so the case was not made" |
| `fill_early`      | `NEARLY_FULL` DEPTH - 64                                    | frame behind: "frame 0 started 1196 cycles after it was whole without the FIFO reaching 496 beats" |
| `quiet_at_reset`  | `quiet_count` cleared by reset                              | none, as listed |
| `held_piece_off`  | `hold_pieces` ignored in `tests/tb/link.py`                 | limit: "frame 0 waited 1479 cycles, expected 6464 to 6467", "the case was not made: the held piece [] was not held past the start at 256054.2 ns, the FIFO reached 496 beats" |

The first frame of every test is whole about 244 µs after the board reset,
after link training, so a quiet count cleared at reset has filled long
before it and `quiet_at_reset` is equivalent at the top level.
It stays listed with no failing test, so the script fails if it ever
fails one. The transport bench catches it (start-up reserve unit record).

The three harness unit tests of `hold_pieces` (`make -C tests/tb units`)
failed on a scratch copy of `link.py` that never holds a piece and on one
that releases it at once, each with all three tests failing.

## 4 Coverage

The four tests ran alone in the coverage build, and
`verilator_coverage --annotate` gave the counts below. The full coverage
target was not run, so the figure of the directed set is not updated.

| Line                                           | Count  |
|------------------------------------------------|--------|
| `spread_count <= 13'(SPREAD_CYCLES);`          | 865    |
| `spread_count <= spread_count - 13'd1;`        | 16,010 |
| `hold_count <= hold_count + 13'd1;`            | 8,552  |

The transport unit takes its port number as a parameter, so each port's
copy of `xport.sv` has its own coverage points. The counts of `spread_count`
above are all of port 0, and ports 1 to 3 have none. The MAC's points are
shared by the four ports.

## 5 Runs

The table below lists what ran.

| Command                                                      | Result |
|--------------------------------------------------------------|--------|
| `make -C tests/tb all TB_PARALLEL=4`                         | 119 of 119 passed in 24 min 43 s, the four new tests in 23 to 29 s each with the figures of Section 2 |
| `make -C tests/tb coverage` with the four new tests alone     | 4 passed, figure 79.6 % over those four, below the target as expected |
| `tests/tb/scripts/reserve_plants.py --parallel 4`            | 8 of 8 plants failed exactly their listed tests |
| `make -C tests/tb short`                                     | passed, with the 46 unit tests, the 2 CI tests and the 5 points of the hold sample |
| `make -C tests/tb units`                                     | 46 passed |
| `make unit`                                                  | 2,608 passed |
| `make -C tests/tb standin`                                   | 3 passed |
| `make lint`                                                  | clean |

## 6 Coverage run on 667d9f8

`make -C tests/tb coverage TB_PARALLEL=3` was run on 667d9f8, whose RTL is
that of cadd08d, in a fresh clone beside the release run on cfc1ae8. All
119 directed tests passed, and the four reserve tests gave the waits of
Section 2 to the cycle (1,330, 757, 6,465 and 0 cycles). Line coverage rose
from 5,104 to 5,108 of 5,382 lines, which the release run on cfc1ae8 gave
for the 115 tests without them:

```
cfc1ae8  total   5382   5104   94.8   line coverage 94.8 % meets the 90 % target
667d9f8  total   5382   5108   94.9   line coverage 94.9 % meets the 90 % target
```

## 7 Not checked

Each test runs one seed on port 0. The reserve of a replay on a quiet wire,
frame information queued while the framer is idle, and a wait ended by the
spread window are not tested at the top level. The limit test makes its case
by 7.6 µs of the spread window, and a change of bridge latency can close the
window first, which fails the test rather than passing it. `make rates` and
`make netlist` were not run on the testbench of these tests.
