# Core clock paths after release 1.1

## 1 Path listing

nextpnr reports one critical path per clock, so the worst `core_clk` endpoints of the
release 1.1 run (commit 100a5f0, seeds 1 to 4) and of seeds 6 and 8 of the same RTL were
listed from their routed designs. Each
routed JSON was loaded again without packing, placing or routing, written out as SDF, and
`scripts/sdf_paths.py` propagated the maximum delays from every `core_clk` register to every
setup check, one path per endpoint and without clock skew, as nextpnr's own report does.

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json routed.json \
    --sdc constraints/rnic_top.sdc --no-pack --no-place --no-route --sdf routed.sdf
python3 scripts/sdf_paths.py routed.sdf routed.json --period 10.666 --count 60
```

Without `--no-pack` nextpnr stops in the packer (`Assertion failure: bel != BelId()`). The
SDF gives the carry between the two halves of a CCU2C the slice step of 0.06 ns, which
nextpnr's timer treats as free. With that step the script found a 9.53 ns path on seed 1
that nextpnr does not report, so the script now drops it. Its worst path then equals
nextpnr's on seed 1 (9.43 ns) and is 0.03 to 0.04 ns longer on seeds 2 to 4 and 6, where the path
ends at the sum output of the upper half of a CCU2C. The script was seen to exit with an
error on an SDF cut short with a PATHPULSE line appended, on the clock name `core_clock`
and on a missing JSON file.

Table 1 groups the 60 worst endpoints of each seed by their launching and capturing
registers and gives the longest delay of each group in ns (10.666 ns allowed). A dash
means that the group is not among the 60 worst endpoints of that seed.

| Path                                                        | Unit        | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 6 | Seed 8 | Action      |
|-------------------------------------------------------------|-------------|--------|--------|--------|--------|--------|--------|-------------|
| go-back-N `scan` to the engine `state` and `queue`          | transport   | 9.19   | 9.18   | 9.54   | 9.23   | 9.16   | 8.86   | Section 2.2 |
| sequencer flags and next row to the `replay_parked` enables | descriptor  | 9.43   | 8.68   | 8.66   | -      | 8.53   | 8.68   | Section 2.1 |
| hold and training counts to the link `state`                | host link   | -      | 9.12   | 9.32   | 8.64   | 8.93   | 8.47   | Section 2.3 |
| current row frame count to the sequencer flags              | descriptor  | 9.25   | 8.36   | 8.59   | 8.30   | 8.86   | 10.18  | left        |
| `status_queue` read mux to the link transmit FIFO entry     | regbus      | 9.03   | 8.78   | 8.98   | 8.45   | 8.56   | 8.49   | left        |
| top-level `fence_done` to the `link_reset_n` enables        | host link   | 8.70   | 8.87   | 9.23   | -      | 8.70   | 8.80   | left        |
| transmit FIFO gray pointer to `host_request_ready`          | host link   | 8.84   | 8.50   | 8.67   | 8.40   | 8.67   | 9.19   | left        |
| shared START queue to `start_held_open`                     | descriptor  | 8.47   | 8.72   | 8.48   | 8.39   | 8.54   | 8.63   | left        |
| slot records to the sequencer                               | descriptor  | -      | 8.47   | 9.03   | -      | 8.48   | -      | left        |
| port frame done to the frame FIFO write pointer             | transport   | -      | 8.66   | 8.68   | 8.34   | 8.67   | -      | left        |
| scheduler `grant_queue` to itself                           | descriptor  | 8.84   | 8.38   | -      | -      | -      | 8.55   | left        |
| splitter request to its own registers                       | splitter    | 8.83   | -      | 8.35   | -      | -      | -      | left        |
| slot write word to the slot registers                       | descriptor  | -      | -      | -      | -      | -      | 9.00   | left        |

The transport path runs in port 3 on every seed and the `replay_parked` path in port 1
(port 0 on seed 2). The run before the release run (commit 076f10d) was limited by the same
transport path on all four seeds, at 10.04 to 10.49 ns.

## 2 Changes

### 2.1 Descriptor unit

A queue whose restore is parked by an unfit replay request is released by a row write that
leaves no copy to command. The release decoded `row_write` and `n_behind == 0` of the next
row into the enables of sixteen `replay_parked` flags, so the whole next-row logic drove a
fan-out across the port. The release now follows the row write by a cycle, from the
registered queue (`written_hot`), the registered `flag_write` and a registered compare
(`written_released`), as the summary flags of the written row do. A row written in
`S_REPLAY_SET` never releases, because the park it sets has priority. This can hold a
queue's readiness for one cycle longer.

### 2.2 Transport unit

The go-back-N timer check of the scanned queue read the deadline LUT RAM, subtracted it
from the tick count and decided the engine's next state in one cycle. The age compare is
now registered with the scanned queue (`scan_late`, `scan_held`), and the queue's flags are
read a cycle later. An event of the scanned queue can rewrite its deadline in that cycle,
so a scan taken while the engine was busy with the same queue is skipped
(`scan_fresh`) and the queue is checked again sixteen cycles later. An expiry is seen one
cycle later than before, well inside one tick of 96 cycles.

### 2.3 Host link core

The link state decode compared the 17-bit training count with `TRAIN_TIMEOUT_CYCLES` and the
hold count with `RESET_HOLD_CYCLES`. Both compares are now registered beside their counts
(`train_expired`, `hold_reached`), each formed against the value the count is given in the
same cycle, so the cycle timing of the link is unchanged.

## 3 Paths left

The frame count path runs from `c_frames` of the current row through the frame count
carry and the next-row logic into the sequencer registers, in port 1 on every seed. It is
among the worst endpoints of all six seeds, and on seed 8 it is the worst path at 10.18 ns
(nextpnr gives 98.20 MHz), below the 100 MHz aimed for on every seed. It ends in the
sequencer's stop decision, which is being changed at the same time for the fault hold of a
replayed frame, and registering it moves the cycle in which a queue stops, so it needs a
lockstep round of its own. It was found after the changes of Section 2 had been made and
was not worked on in this round. It is the next path to restructure. The
`fence_done` path (1.43 ns on seed 3) starts at a top-level register that is placed near the
ports and ends in the link core. The `status_queue` read path (1.63 ns) and the shared START
queue (1.94 ns) cross the die from the register bus to the ports and back. A fix of any of
these adds a cycle to the link restart or to a register access, and none was made in this
round. The transmit FIFO pointer path to `host_request_ready` has 1.47 ns of slack on
seed 8, the slot record path 1.63 ns on seed 3, and the other groups 1.8 ns or more. Paths
that appear on one seed only, such as the slot write word on seed 8 (9.00 ns), were not
worked on, because the next placement moves them.

## 4 Results

The descriptor unit was placed alone with `tests/rtl/desc/desc_ooc.sh` and the whole port
with `tests/rtl/port/port_ooc.sh`, each on seeds 1 to 3, from exports of the commits. Table 2
gives the post-route `core_clk` figures against the 125 MHz check.

| Run                            | Commit  | Seed 1     | Seed 2     | Seed 3     |
|--------------------------------|---------|------------|------------|------------|
| descriptor unit, before        | 70f209a | 142.47 MHz | 137.31 MHz | 139.94 MHz |
| descriptor unit, after         | 24d7685 | 141.48 MHz | 136.95 MHz | 140.51 MHz |
| port, before                   | 70f209a | 138.60 MHz | 133.73 MHz | 132.22 MHz |
| port, after                    | a24ad07 | 140.19 MHz | 132.10 MHz | 136.04 MHz |

The descriptor unit alone moves by less than its seed noise, because its flags lie close
together when it is placed alone. Before the change its worst path ended at a
`replay_parked` flag on seeds 1 and 2, and the port's on seeds 2 and 3. After the change
the worst paths of the unit run from `done_entry` to `done_stop`, from the current row to
`queue_error_any` and from the completion slot to the captured ID RAM. Those of the port
all run from `piece_q_received` of the ROB to `check_open` or `protocol_error`, 7.13 to
7.57 ns with 4.92 to 5.24 ns of routing.

The whole chip of commit a24ad07 was synthesized with `make synth` and placed and routed with
the flags of the `pnr` rule on seeds 1 to 3 side by side, with reports in `build/pnr/`.
Table 3 gives the `core_clk` figure of `check_timing.py` against the release run of commit
100a5f0. Every clock and crossing passed on all three seeds.

| Seed | Commit 100a5f0 | Commit a24ad07 | Worst path of a24ad07                                        |
|------|----------------|----------------|--------------------------------------------------------------|
| 1    | 106.02 MHz     | 108.45 MHz     | top-level `fence_done` to the link core, 8.11 ns of routing   |
| 2    | 109.40 MHz     | 111.51 MHz     | completion router `entry_second` to `check_short`            |
| 3    | 105.17 MHz     | 102.69 MHz     | top-level `fence_done` to the link core, 8.62 ns of routing   |

Seeds 1 and 2 gained 2.4 and 2.1 MHz, and seed 3 lost 2.5 MHz. On seeds 1 and 3 the worst
path is now the `fence_done` path that Section 3 left, from the register at the top level
through 8.1 to 8.6 ns of routing to the link core, so it is the next path to fix together
with the frame count path. On seed 2 none of the three changed groups is among the 60 worst
endpoints any more. Its list is led by the completion router (8.97 ns), the counter bank
(8.84 ns) and the frame count path (8.56 ns). The committed seed 1 reaches 108.45 MHz
against the 103 MHz aimed for, and seed 3 meets 100 MHz with 0.26 ns to spare. Seeds 4 to 8
of this commit were not run.

## 5 Checks

The descriptor unit of commit 24d7685 was run in lockstep beside the unit of commit 70f209a
over every descriptor bench scenario with the full race and restore sweeps
(`make -C tests/rtl desc-lockstep DESC_REFERENCE=70f209a`).

The units were equal in every module and every test passed its own checks: 24 tests of
`test_desc` (`report_burst` is left out by the runner), 4 of `test_moderation`, 5 of
`test_start_link_down`, 65 of `test_replay_restore` and 293 of `test_races`, in 41 min.
So the later release of Section 2.1 changed no output and no RAM write in any scenario of
the benches, the `unfit_replay_hold` races included.

The transport bench (`make -C tests/rtl xport`) passes 33 of 33 on commit 9e6fc6c. With the
skip of Section 2.2 left out, `frames_of_every_short_length` fails with an unexpected replay
(`unexpected replays [(8, 0)]`), and with the expiry taken for `scan` instead of `scan_held`
13 of 33 fail. The hlink bench passes on commit a24ad07, also in a copy that compares
`hold_reached` and `train_expired` with the old expressions in every cycle. That copy stops
at 2,874.666 ns when the hold compare is planted one count early. The bench never reaches
the training timeout, so `train_expired` was compared only while it is low.

On commit a24ad07 `make lint` is clean, `make unit` passes 2,480 tests, `make rtl-smoke`
passes every bench (15 min) and `make tb-short` passes 2 of 2. Eight directed top-level
tests of the go-back-N timer and the link training were run as well and pass:
`test_replay_timeout`, `test_replay_retry_limit`, `test_replay_timer_after_abort`,
`test_replay_ack_during_replay`, `test_completion_timeout_retrains`,
`test_train_late_framing`, `test_train_late_framing_at_bound` and
`test_link_drop_mid_message`. The rest of the directed set was not run.

## 6 Not checked

Hold was not checked out of context. Seeds 4 to 8 of commit a24ad07 were not placed, and
seeds 5 and 7 of the release RTL were still routing when this record was written. The
training timeout compare was not exercised at its limit, and no test aims at a deadline
rewritten in the cycle after its scan. The directed top-level set was run only in part.
