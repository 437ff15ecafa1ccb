# Go-back-N timer scan registered

## 1 Cause

In release 1.1 (commit 100a5f0) `core_clk` closed at 105.17 to 109.40 MHz,
and three of the four seeds were limited by the timer scan of port 3's
go-back-N unit. The path ran from the scan counter through the deadline LUT
RAM, the 16-bit age subtraction and two LUTs of the expiry decision to the
engine state. Seed 3 is quoted below (release `nextpnr.log`).

```
Info:   clk-to-q  0.40  0.40 Source ports[3].engine.xport_unit.gbn.scan_TRELLIS_FF_Q_3.Q
Info:    routing  2.28  2.68 Net ports[3].engine.xport_unit.gbn.scan[2] (104,71) -> (88,51)
Info:                          Sink ports[3].engine.xport_unit.gbn.deadline.0.0$DPRAM_COMB1.C
Info:      logic  0.29  4.97 Source ports[3].engine.xport_unit.gbn.deadline.0.3_DO_3_CCU2C_B1$CCU2_COMB1.F
Info:    routing  2.81  7.77 Net ports[3].engine.xport_unit.gbn.deadline.0.3_DO_3_CCU2C_B1_S1[0] (89,48) -> (104,87)
Info:      setup  0.00  9.51 Source ports[3].engine.xport_unit.gbn.state_TRELLIS_FF_Q_5.DI
Info: 2.15 ns logic, 7.35 ns routing
```

| Seed | `core_clk` | Worst path                                |
|------|------------|-------------------------------------------|
| 1    | 106.02 MHz | port 1 descriptor picks, 9.43 ns          |
| 2    | 109.40 MHz | port 3 `gbn.scan` to `gbn.state`, 9.14 ns |
| 3    | 105.17 MHz | port 3 `gbn.scan` to `gbn.state`, 9.51 ns |
| 4    | 108.80 MHz | port 3 `gbn.scan` to `gbn.state`, 9.19 ns |

## 2 Fix

Two structures were built. In the first (commit 2837cc1) the whole verdict,
queue flags and age compare, is registered with its queue (`scan_expired`,
`expiry_queue`) and withheld for the queue that the engine is busy with and
during a link down (`scan_hazard`). In the second (commit 9e6fc6c) only the age
compare is registered (`scan_late`, `scan_held`), the flags are read at the
take, and the compare is discarded when the engine was busy with the scanned
queue (`scan_fresh`). Spec. 7.4 gives the argument for the second.

The second structure is kept. On the whole chip the first still left the scan
as the worst path of seed 3 at 110.98 MHz (Section 5), because its register was
placed beside the engine and not beside the RAM and carry chain. With the second
(commit a24ad07) no seed is limited by the scan, and seed 3 is limited by the
top-level `fence_done` path at 102.69 MHz. The second also needs no link-down
term, because a link down writes no deadline and the take reads the flags that
it clears.

The first version of the whole-verdict register wrote the idle test as
`state != E_IDLE`. Yosys reduced the compare with zero to a reduction, after
which `fsm_detect` no longer recoded `gbn.state` ("Users of register don't seem
to benefit from recoding"), at a cost of 54 LUT4. Commit 2837cc1 writes it as
`!(state == E_IDLE)`. The kept structure writes `state == E_IDLE ||
queue != scan` and the state is recoded.

## 3 Check of the argument

The transport bench counts, in `xport_tb.sv`, every expiry that the engine
takes on a queue that is not armed, is stopped or unsent, or holds a deadline
other than the one the scan compared in the cycle before. Every test checks
the count of its own run through `check_wire` or `check_done`. A guard hit is
a late compare of an armed, running queue that `scan_fresh` discarded. Three
tests put an engine event of one queue in the scan's first visit past its
deadline. Each round arms the queue, reads the scan position and the tick
prescaler, and starts its event a number of cycles (the lead) ahead of that
visit.

| Test                                     | Event                                    | Timeout | Leads          |
|------------------------------------------|------------------------------------------|---------|----------------|
| `new_generation_at_expiry_scan`          | frame of a new generation started        | 3 ticks | 1 to 40 cycles |
| `acknowledgement_at_expiry_scan`         | ACK that retires the queue's one frame   | 4 ticks | 100 to 132     |
| `partial_acknowledgement_at_expiry_scan` | ACK that retires the first of two frames | 4 ticks | 100 to 132     |

The ACK leads come from a probe run, in which the frame was retired 116
cycles after the peer model began to send the ACK. With the flags read at the
take, an event that disarms the queue is harmless, so the hazard of the kept
structure is a deadline renewed while the queue stays armed. In the generation
test that is the sent report of the new frame, which arms the queue over the
old deadline. The single-frame ACK disarms the queue, so its test cannot fail
on this structure, and the partial ACK test was added for a retirement that
keeps the queue armed.

`tests/rtl/xport/unguarded.sh` runs the generation and partial ACK tests on a
copy of the tree with `scan_fresh` removed from the take, and needs both to
fail on the expiry count. A round that stalls checks the expiry count before
it reports its own error. The results on commit 2fb2a66 are given below.

| Tree                         | Result        | Expiries taken | Compares discarded | Expiry errors |
|------------------------------|---------------|----------------|--------------------|---------------|
| 2fb2a66, generation          | pass          | 19             | 1                  | 0             |
| 2fb2a66, ACK                 | pass          | 11             | 5                  | 0             |
| 2fb2a66, partial ACK         | pass          | 11             | 5                  | 0             |
| 2fb2a66, 37 tests            | 37 of 37 pass |                |                    | 0             |
| no `scan_fresh`, generation  | fail          |                |                    | 1             |
| no `scan_fresh`, partial ACK | fail          |                |                    | 1             |
| no `scan_fresh`, ACK         | pass          | 11             | 5                  | 0             |

```
AssertionError: queue 6 never armed
AssertionError: 1 timer expiries taken on a queue changed since its scan
AssertionError: queue 11 never armed
AssertionError: 1 timer expiries taken on a queue changed since its scan
** TESTS=2 PASS=0 FAIL=2 SKIP=0                                  933562.61          17.37      53739.47  **
unguarded.sh: expiry check failed in both tests on the planted copy, as it must
```

The ACK row without `scan_fresh` is from a run of the two original tests on
the planted copy, before the partial ACK test was written. A copy of the
script without the sed step, run on the unchanged tree, ended with status 1
and "expected both tests to fail on the expiry check". A close, a replay and a
commit that ends an unsent replay in the visit cycle are covered by the
argument and the per-test count only.

## 4 Out-of-context timing

The unit was timed with `tests/rtl/xport/ooc.sh N`, the commands and clock
targets of the transport OOC record with `--placer static`, on seeds 1 to 3 in
parallel. The table gives `core_clk` after routing against the 125 MHz target.
Every Ethernet clock passed at 189.68 MHz or above.

| Tree                              | Seed 1     | Seed 2     | Seed 3     | LUT4  | Flip-flops |
|-----------------------------------|------------|------------|------------|-------|------------|
| 70f209a, scan not registered      | 150.88 MHz | 148.57 MHz | 149.48 MHz | 2,344 | 2,082      |
| 50d863a, state unrecoded          | 136.00 MHz | 137.34 MHz | 148.65 MHz | 2,398 | 2,078      |
| 2837cc1, whole verdict registered | 145.16 MHz | 145.90 MHz | 153.05 MHz | 2,375 | 2,087      |
| 2fb2a66, age compare registered   | 141.66 MHz | 145.31 MHz | 137.29 MHz | 2,341 | 2,089      |

On 70f209a, seed 1 was limited by the scan verdict, from `gbn.scan` through
the queue flags and the age compare to the engine's queue register (6.63 ns,
1.65 ns logic). On 2837cc1 no seed reports a path from `gbn.scan`. Seeds 1
and 2 end at the same queue register from the framer's frame events through
the event selection (6.88 ns and 6.85 ns), and seed 3 runs from an engine
register to the queue flags (6.53 ns). On 2fb2a66 no seed reports a path from
`gbn.scan` either. All three end at the engine's queue register, from the
frame FIFO's sent pointer crossing (seeds 1 and 3, 7.06 ns and 7.28 ns) or the
sent log read pointer (seed 2, 6.88 ns), with 5.2 to 5.5 ns of routing. The
ACK FIFO of 2fb2a66 also registers its accepted-ACK count, which the other
trees do not. Out of context the two registered structures are within
the spread between seeds of each other, and seed 3 of 2fb2a66 is the lowest
figure of both.

## 5 Top-level place and route

The whole design of commit 2837cc1 was placed and routed with the release
commands (`make pnr`, seeds 2 and 3 side by side). Both met every clock and
`check_timing` passed. The table compares `core_clk` with release 1.1 and
with commit a24ad07, whose go-back-N unit is that of 2fb2a66 (core clock path
record, Section 4).

| Seed | Release 1.1 (100a5f0) | 2837cc1    | a24ad07    | Worst path on 2837cc1                                              | Worst path on a24ad07                             |
|------|-----------------------|------------|------------|--------------------------------------------------------------------|---------------------------------------------------|
| 1    | 106.02 MHz            | not run    | 108.45 MHz |                                                                    | top-level `fence_done` to the link core           |
| 2    | 109.40 MHz            | 105.46 MHz | 111.51 MHz | port 3 `port_link_down` to frame FIFO write pointer, 9.48 ns       | completion router `entry_second` to `check_short` |
| 3    | 105.17 MHz            | 110.98 MHz | 102.69 MHz | port 3 `gbn.scan` through the deadline RAM to the verdict, 9.01 ns | top-level `fence_done` to the link core           |

On seed 3 of 2837cc1 the scan path still limits, now ending at the verdict
register. The register was placed beside the engine and not beside the RAM,
so the 3.18 ns route from the carry chain at (96,48) to (113,89) stayed in
the path (7.09 ns of routing in all). On a24ad07 the scan is not the worst
path of any seed, and seed 3 is lower only because of the `fence_done` path.

```
Info:   clk-to-q  0.40  0.40 Source ports[3].engine.xport_unit.gbn.scan_TRELLIS_FF_Q_1.Q
Info:    routing  2.38  2.77 Net ...  Sink ports[3].engine.xport_unit.gbn.deadline.0.0$DPRAM_COMB3
Info:    routing  3.18  8.21 Net ports[3].engine.xport_unit.gbn.deadline.0.3_DO_2_CCU2C_B1_S1[1] (96,48) -> (113,89)
Info:      setup  0.00  9.01 Source ...
```

## 6 Other runs

On commit 2fb2a66 `make lint` is clean, `make unit` passes 2,498 tests and
`make tb-short` passes 2 of 2 and the hold sample 3 of 3. The top-level
directed tests whose names hold replay, timer, fault or late_ack (20 tests,
`make -C tests/tb all` with that list) give 19 passes and the listed miss
`test_fault_at_replayed_frame_start`, which fails at 3,226,155 ns as recorded
before. No test of the directed set has nak or gbn in its name beyond
`test_replay_nak_mid_message`.

## 7 Not checked

Seed 1 of the top level was not run on 2837cc1, and seed 4 on neither tree.
The whole chip was not placed again for this merge. Its RTL differs from
that of a24ad07 only in the ACK FIFO, whose accepted-ACK count is now
registered. Hold time and the Icarus build of the
transport bench were not run. A link down in the cycle of the take itself is
not guarded by either structure. The engine then runs the expiry into a
replay request during the link down, as it does with a NAK in progress, and
neither case is aimed at by a test.
