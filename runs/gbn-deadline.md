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

The scan's verdict (queue flags, deadline compare) is now registered with
the queue it belongs to, and the engine takes the expiry from that register
in the next cycle (commit 50d863a). The verdict is withheld for the queue that
the engine is busy with in the compare cycle and for every queue during a link
down, because only those can change a queue between the compare and the
expiry. Spec. 7.4 gives the argument.

The first version wrote the idle test as `state != E_IDLE`. Yosys reduced the
compare with zero to a reduction, after which `fsm_detect` no longer recoded
`gbn.state` ("Users of register don't seem to benefit from recoding"), at a
cost of 54 LUT4. Commit 2837cc1 writes it as `!(state == E_IDLE)` and the state
is recoded again, as on main.

## 3 Check of the argument

The transport bench counts, in `xport_tb.sv`, every expiry that the engine
takes on a queue that is not armed, is stopped or unsent, or holds a deadline
other than the one the scan compared in the cycle before. Every test checks
the count of its own run through `check_wire` or `check_done`. Two tests put
an engine write of one queue in the scan's first visit past its deadline.
Each round arms the queue, reads the scan position and the tick prescaler,
and starts its event a number of cycles (the lead) ahead of that visit.

| Test                             | Event                              | Timeout | Leads          |
|----------------------------------|------------------------------------|---------|----------------|
| `new_generation_at_expiry_scan`  | frame of a new generation started  | 3 ticks | 1 to 40 cycles |
| `acknowledgement_at_expiry_scan` | ACK that retires the queue's frame | 4 ticks | 100 to 132     |

The ACK leads come from a probe run, in which the frame was retired 116
cycles after the peer model began to send the ACK.
`tests/rtl/xport/unguarded.sh` runs both tests on a copy of the tree with
`!scan_hazard` removed from the verdict and needs both to fail on the expiry
count. The results on commit 4e22c0a are given below.

| Tree                 | Result        | Expiries taken | Verdicts withheld | Expiry errors |
|----------------------|---------------|----------------|-------------------|---------------|
| 4e22c0a, generation  | pass          | 19             | 1                 | 0             |
| 4e22c0a, ACK         | pass          | 11             | 5                 | 0             |
| 4e22c0a, 35 tests    | 35 of 35 pass |                |                   | 0             |
| no guard, generation | fail          |                |                   | 1             |
| no guard, ACK        | fail          |                |                   | 1             |

```
AssertionError: 1 timer expiries taken on a queue changed since its scan
AssertionError: 1 timer expiries taken on a queue changed since its scan
** TESTS=2 PASS=0 FAIL=2 SKIP=0                         1305362.59          20.00      65257.59  **
unguarded.sh: expiry check failed in both tests on the planted copy, as it must
```

A copy of the script without the sed step, run on the unchanged tree, ended
with status 1 and "expected both tests to fail on the expiry check", so the
script does not pass on a tree that keeps the guard. The 33 older tests do
not reach the hazard. Before the new tests were written they all passed on a
copy of the 50d863a tree without the guard. A close, a sent report and a
replay in the visit cycle are covered by the argument and the per-test count
only.

## 4 Out-of-context timing

The unit was timed with `tests/rtl/xport/ooc.sh N`, the commands and clock
targets of the transport OOC record with `--placer static`, on seeds 1 to 3 in
parallel. The table gives `core_clk` after routing against the 125 MHz target.
Every Ethernet clock passed at 189.68 MHz or above.

| Tree                     | Seed 1     | Seed 2     | Seed 3     | LUT4  | Flip-flops |
|--------------------------|------------|------------|------------|-------|------------|
| 70f209a (main)           | 150.88 MHz | 148.57 MHz | 149.48 MHz | 2,344 | 2,082      |
| 50d863a, state unrecoded | 136.00 MHz | 137.34 MHz | 148.65 MHz | 2,398 | 2,078      |
| 2837cc1                  | 145.16 MHz | 145.90 MHz | 153.05 MHz | 2,375 | 2,087      |

On main, seed 1 was limited by the scan verdict, from `gbn.scan` through the
queue flags and the age compare to the engine's queue register (6.63 ns,
1.65 ns logic). On 2837cc1 no seed reports a path from `gbn.scan`. Seeds 1
and 2 end at the same queue register from the framer's frame events through
the event selection (6.88 ns and 6.85 ns), and seed 3 runs from an engine
register to the queue flags (6.53 ns). Out of context the unit moves by -5.7,
-2.7 and +3.6 MHz, which is within the spread between seeds.

## 5 Top-level place and route

The whole design of commit 2837cc1 was placed and routed with the release
commands (`make pnr`, seeds 2 and 3 side by side). Both met every clock and
`check_timing` passed. The table compares `core_clk` with release 1.1.

| Seed | Release 1.1 (100a5f0) | 2837cc1    | Worst path on 2837cc1                                              |
|------|-----------------------|------------|--------------------------------------------------------------------|
| 2    | 109.40 MHz            | 105.46 MHz | port 3 `port_link_down` to frame FIFO write pointer, 9.48 ns       |
| 3    | 105.17 MHz            | 110.98 MHz | port 3 `gbn.scan` through the deadline RAM to the verdict, 9.01 ns |

On seed 3 the scan path still limits, now ending at the verdict register.
The register was placed beside the engine and not beside the RAM, so the
3.18 ns route from the carry chain at (96,48) to (113,89) stayed in the
path (7.09 ns of routing in all).

```
Info:   clk-to-q  0.40  0.40 Source ports[3].engine.xport_unit.gbn.scan_TRELLIS_FF_Q_1.Q
Info:    routing  2.38  2.77 Net ...  Sink ports[3].engine.xport_unit.gbn.deadline.0.0$DPRAM_COMB3
Info:    routing  3.18  8.21 Net ports[3].engine.xport_unit.gbn.deadline.0.3_DO_2_CCU2C_B1_S1[1] (96,48) -> (113,89)
Info:      setup  0.00  9.01 Source ...
```

## 6 Not checked

Seeds 1 and 4 of the top level were not run. The top-level replay, NAK,
timer, fault and late-ACK tests (18 pass, the two listed misses fail at
2,071,224 ns and 3,226,155 ns as recorded before) were run on commit 50d863a,
whose RTL differs from 2837cc1 only in how the idle test is written. Hold
time and the Icarus build of the transport bench were not run.
