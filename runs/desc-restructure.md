# Descriptor unit restructure

## 1 Run

The descriptor sequencer was split into blocks of its own (Spec. 6.7): the
queue rows (`desc_rows`), the replay points with the replay requests and the
restore span (`desc_replay`), the completion FIFO (`desc_done_fifo`) and the
queue choices (`desc_picks`). The sequencer (`desc_engine`) keeps the job
states, the rules that form a row, the state RAM write port and the job
contexts. The unit before is commit 11f0f3a. The split alone is commit
7508073, and commit 23c4476 also deepens the completion FIFO to 128
entries after review D8 (Section 5). Main then changed the unit twice:
descriptor fetches end at a 256-byte host boundary (96c1951), and an unfit
replay request parks a restore that still has copies to command (366e8fa,
review H2). The merges cab61cc and a1c02b1 carry these changes into the
split. The final figures compare main at a78cd31, which holds both, with
a1c02b1. The merge 033c1ef then carried main's per-queue fault isolation
(320bb87 and 6de4380, a fault inside a frame closes and cancels it) into
the split. Its tests are in Section 6, and its size and timing were not
measured.

Each unit was synthesized alone with `scripts/synth.tcl` (`TOP=desc`,
`synth_ecp5 -nowidelut`), as `make unit-sizes` does, and placed and routed
out of context on seeds 1 to 3 against 125 MHz with
`tests/rtl/desc/desc_ooc.sh`, which runs the commands of the descriptor
timing record Section 7 (`--placer static`). The LUT4 figure counts two per
carry cell and four per LUT-RAM cell, as the unit table of Spec. 1.2 does.
Reports are in `build/before/` and `build/ooc-r*/`.

```
tests/rtl/desc/desc_ooc.sh <out> 1 2 3
RTL="..." TOP=desc OUT=<out> yosys -c scripts/synth.tcl
make -C tests/rtl desc-lockstep DESC_REFERENCE=11f0f3a
```

## 2 Lockstep

The lockstep run (descriptor bench README) builds the unit of 11f0f3a
beside the unit under test in the descriptor bench and compares, before
every rising edge outside reset, the 28 output ports of `desc` and the write
ports of the state RAM and of the replay point RAM, 34 signals in all. It
stops at the first difference. It was run over every scenario of
`test_desc` (23 tests), `test_moderation` (4), `test_start_link_down` (5)
and `test_replay_restore` (65) on commits 9a91752, fa78e8d and 7508073, and
no signal differed in any cycle. On 23c4476 it ran over the same 97 tests
and passed, and on 233778d over 98, with `weight_change_in_turn` of main.
After the merge of the fetch change it was run on cab61cc against main at
f971130 over `test_desc` (24), `test_moderation` (4),
`test_start_link_down` (5), `test_replay_restore` (65) and the full sweeps
of `test_races` (275, `DESC_RACES=full`). No signal differed. Every test
passed but `unfit_replay_hold_at_224`, which failed its own checks in both
units alike (review H2, then open). On a1c02b1, with the H2 fix, it was run
against main at a78cd31 over the same 373 tests, and every test passed
with no signal differing. The new test `report_burst` is left out of every
lockstep run, because the reference unit loses reports there (Section 5).

A wrong enable was planted in a copy of 7508073: the point writer's queue
and PSN registers were loaded while a point was being written as well as at
the frame's first command. The lockstep run stopped in `single_queue_chain`,
a test that passes with the fault:

```
lockstep: engine.replay.points.write_address differs at 13330000, cycle 1333: unit 011, reference 001
```

The plain bench run on the same copy passed 17 of its 23 tests and failed
the six replay tests.

## 3 Sizes and timing

The table gives the synthesized size of each unit and the last post-route
Fmax line of each seed.

| Unit | LUT4 cells | CCU2C | DPR16X4 | LUT4 | FF | EBR | Seed 1 | Seed 2 | Seed 3 |
|------|-----------|-------|---------|------|----|-----|--------|--------|--------|
| before, 11f0f3a | 6,088 | 535 | 109 | 7,594 | 4,305 | 10 | 132.21 MHz | 132.28 MHz | 137.89 MHz |
| current row read from LUT RAM, 9a91752 | 6,004 | 535 | 105 | 7,494 | 4,206 | 10 | 113.08 MHz | 124.78 MHz | 118.09 MHz |
| current row in registers, fa78e8d | 6,119 | 535 | 105 | 7,609 | 4,305 | 10 | 139.33 MHz | 123.12 MHz | 123.14 MHz |
| split, 7508073 | 6,125 | 535 | 105 | 7,615 | 4,306 | 10 | 139.02 MHz | 131.48 MHz | 136.09 MHz |
| FIFO of 128 entries, 23c4476 | 6,101 | 533 | 85 | 7,507 | 4,350 | 11 | 136.95 MHz | 131.91 MHz | 137.78 MHz |
| before, main f971130 with the fetch change | 6,121 | 530 | 109 | 7,617 | 4,304 | 10 | 142.33 MHz | 139.68 MHz | 146.48 MHz |
| cab61cc, with the fetch change | 6,116 | 530 | 85 | 7,516 | 4,349 | 11 | 130.11 MHz | 137.23 MHz | 124.67 MHz (fail) |
| before, main a78cd31 with the fetch change and the H2 fix | 6,193 | 530 | 109 | 7,689 | 4,320 | 10 | 139.90 MHz | 135.54 MHz | 133.80 MHz |
| after, a1c02b1 | 6,179 | 530 | 85 | 7,579 | 4,365 | 11 | 138.06 MHz | 120.67 MHz (fail) | 127.86 MHz |

The 9a91752 and fa78e8d rows are from their out-of-context synthesis, which
gives the same counts as `scripts/synth.tcl` for the other rows.
The 128-entry FIFO is read into a register, so Yosys places it in one
DP16KD instead of the 20 DPR16X4 of the 64-entry FIFO, which gives 108 LUT4
fewer than the split and one EBR more. Against main with the same unit
changes the unit after (a1c02b1) is 110 LUT4 smaller and has 45 flip-flops
and one EBR more. It misses 125 MHz on seed 2 by 0.29 ns, from the current
row's frame count through the next-row logic, and cab61cc missed on seed 3
by 0.02 ns on a path inside the moderation unit, which the restructure did
not change. The same paths placed above 125 MHz in the unit before and on
the other seeds, so the margin depends on placement, as the descriptor
timing record found for the unit before (Section 9 there):

```
a1c02b1, seed 2: 2.45 ns logic, 5.84 ns routing, engine.queue_rows.current_row -> n_frames carry
                 -> engine.status_word (names of shared LUTs)
cab61cc, seed 3: 1.65 ns logic, 6.37 ns routing, moderator.target_queue -> moderator.due
                 -> moderator.decide_release -> host request register
```

The worst paths of the split alone are these:

```
seed 1: 3.22 ns logic, 3.97 ns routing, engine.link_next_valid -> engine.request_address_q
seed 2: 2.27 ns logic, 5.34 ns routing, engine.queue_rows.current_row -> queue_error_any
seed 3: 1.65 ns logic, 5.69 ns routing, engine.queue_hot -> engine.frame_replayed (CE)
```

In fa78e8d seeds 2 and 3 ran from the current row's frame count through the
`S_DONE` decode into the sixteen report counters of `desc_replay`. The unit
before had the same path and placed it better. Commit 7508073 decides in
`S_DONE_CHECK` whether a report counts, as the other outcomes of a report are
decided there, and the worst path of each seed moved elsewhere.

The blocks of commit 7508073, each synthesized alone, give the split below
(LUT4 with carry and LUT-RAM cells counted as above). The FIFO there still
has 64 entries in LUT RAM.

| Block | LUT4 | FF |
|-------|------|----|
| `desc_engine` with its four blocks | 5,900 | 3,247 |
| of which `desc_rows` | 377 | 323 |
| of which `desc_replay` | 868 | 333 |
| of which `desc_picks` | 172 | 28 |
| of which `desc_done_fifo` | 158 | 31 |
| `desc_slots` | 794 | 659 |
| `desc_moderation` | 694 | 304 |
| `desc_reads` | 379 | 93 |
| `desc_sched` | 148 | 50 |

## 4 Area attempts

The aim was below 4,000 LUT4 by the way state is stored, and it was not met.
The unit after is 7,579 LUT4, 110 fewer than main with the same unit
changes, and the whole saving comes from the completion FIFO moving into an
EBR. Three further attempts were made on the split, the third on main after
the merge of the fault isolation (Section 4.1).

1. The current row read straight from the row LUT RAM in the cycle after a
   queue change, and from the last-row register otherwise, which removes the
   100 current-row flip-flops and their three-way load. Against the same
   split with the row in registers (fa78e8d) it saved 115 LUT4 and 99
   flip-flops, and every lockstep scenario passed. It placed at
   113.08, 124.78 and 118.09 MHz, because the LUT RAM read then sits in
   front of the report counters and the state RAM address:

   ```
   seed 1: 2.30 ns logic, 6.54 ns routing, engine.queue -> row LUT RAM -> engine.replay.replay_retired (LSR)
   seed 3: 1.83 ns logic, 6.64 ns routing, engine.queue -> row LUT RAM -> queue_state read address
   ```

   It was taken back in fa78e8d.
2. The report counts of the replay requests in LUT RAM with a clear flag per
   queue, and one incrementer for the sixteen replay epochs. It synthesized to
   7,613 LUT4 and 4,262 flip-flops, 2 LUT4 and 44 flip-flops below the
   split (7508073). It was not placed or run in lockstep, and it was not kept.
3. The consumed table and walker checkpoint of the frame job, and the queue,
   cache entry, length and first word of each pool slot's fetch, in LUT RAM.
   It saves 419 LUT4 and 218 flip-flops against main at af5934a, passes the
   lockstep and places above 125 MHz on seeds 1 to 3 (Section 4.1).

After the third attempt the unit is 7,220 LUT4 (46b4187), and the aim stays
missed. The cause of the size is in the logic, not in the storage. The
per-queue bits still in flip-flops (RUNNING, PENDING, STOPPED,
START_REJECTED, fenced, replay wanted, the epochs, the replay marks
and the seven summary bits) are read for all sixteen queues in one cycle by
the scheduler, the picks and the replay marks, so a RAM with one read port
would need the choices made one queue a cycle and would change the cycle
timing that the lockstep holds. The sequencer itself is about 4,300 LUT4:
the next-row rules, the AND-OR write data of the state RAM and the 64-bit
table, address and context registers of the frame, fetch, walk and
write-back jobs, each loaded from two or three sources. Halving the unit
would need those contexts in RAM or a narrower datapath, which changes the
cycle timing.

Wide multiplexers are the largest single cost, because `-nowidelut` leaves
no PFU multiplexer and a choice among *n* sources takes about *n* - 1 LUT4
per bit. `desc_replay` alone is 832 LUT4 cells. With its word select held
at one source it is 366, so the 13-way select of the point words, which
the frame store shares, costs 466. Without the sixteen report counters it
is 530, so they cost 302. The AND-OR write data of the state RAM, with
about thirty sources of up to 36 bits, is of the same kind.

### 4.1 Third attempt

The third attempt moves two groups of registers into LUT RAM, both read at
one word or one slot per cycle, so no cycle of the unit changes. It was
measured on main at af5934a before it was built. Each LUT4 of the unit
synthesized alone was charged in equal parts to the registers and RAM ports
that its output reaches, which gives the largest costs below.

| Function (main, af5934a) | LUT4 |
|---|---|
| AND-OR write data of the state RAM | 571 |
| point word select (`point_write_data`) | 312 |
| next-row rules (`last_row`) | 237 |
| host request address and its adder | 217 |
| loads of the consumed table and checkpoint (`use_table`, `use_check`) | 135 |
| slot lookup of a completion write and of a retirement (`desc_slots`) | about 350 |

The consumed table and the walker checkpoint of the frame job (128
flip-flops) are read only as point words 0, 1, 10 and 11, by the point
writer and the frame store. They now sit in a LUT RAM of `desc_replay` of
four 32-bit words, two slots of two halves (8 DPR16X4), read by the point
word index. The load writes the checkpoint to slot 1 and the table to slot
0. A table link whose hop count reaches the power points the checkpoint at
the table's slot, and any other link moves the table to the other slot when
the two share one, so a link writes only the table. The new table is
written from the state RAM write register in the two cycles after
`S_FRAME_LINK`, where no point or frame store reads it (Spec. 6.7.3). This
takes the 2:1 loads off 128 bits and four of the thirteen sources off the
point word select.

The queue, cache entry and first word of a pool slot's fetch were held per
slot in flip-flops, and every slot formed its own word offset and cache
entry before the completion's slot was selected. They are read only at the
slot of a completion write and at the slot offered for retirement, so they
now sit in LUT RAM (9 DPR16X4, two read ports for the queue, the entry and
the length). The length is kept there as well, beside the flip-flop copy
that every slot's piece count compares with. One subtraction and one
addition after the read replace the eight per-slot ones and three 8:1
selects.

The table gives the size of the unit, from `scripts/synth.tcl` as
`make unit-sizes` runs it (`make build/units/desc/stat.json` for the
branch), and the last post-route Fmax line of each seed from
`tests/rtl/desc/desc_ooc.sh`.

| Unit | LUT4 cells | CCU2C | DPR16X4 | LUT4 | FF | EBR | Seed 1 | Seed 2 | Seed 3 |
|------|-----------|-------|---------|------|----|-----|--------|--------|--------|
| before, main af5934a | 6,223 | 538 | 85 | 7,639 | 4,378 | 11 | 129.38 MHz | 129.08 MHz | 133.35 MHz |
| table and checkpoint in LUT RAM, ec1930d | 5,983 | 538 | 93 | 7,431 | 4,254 | 11 | 137.21 MHz | 137.44 MHz | 127.32 MHz |
| after, slot records in LUT RAM as well, 46b4187 | 5,806 | 503 | 102 | 7,220 | 4,160 | 11 | 137.82 MHz | 128.83 MHz | 139.70 MHz |

The unit after is 419 LUT4 and 218 flip-flops smaller than main, 5.5 % of
its LUT4, or 1,676 LUT4 over the four ports. The blocks synthesized alone
(the flow of `desc_ooc.sh`) split the saving as below.

| Block | LUT4 before | LUT4 after | FF before | FF after |
|-------|-------------|------------|-----------|----------|
| `desc_engine` with its four blocks | 5,932 | 5,805 | 3,319 | 3,195 |
| of which `desc_replay` | 877 | 794 | 349 | 349 |
| `desc_slots` | 794 | 563 | 659 | 558 |

Every seed of both commits meets 125 MHz, and no worst path passes through
either new LUT RAM. The paths of the unit after lie in the next-row rules
and the moderation unit, as on main (names of shared LUTs):

```
af5934a, seed 1: 1.84 ns logic, 5.89 ns routing, engine.take_bad -> next row (n_behind) -> queue ready bit (CE)
af5934a, seed 2: 1.84 ns logic, 5.91 ns routing, the same path
af5934a, seed 3: 2.21 ns logic, 5.28 ns routing, engine.queue_rows.current_row -> frame count carry -> engine.picks take choice
46b4187, seed 1: 1.65 ns logic, 5.60 ns routing, engine.queue -> queue_next -> row LUT RAM -> engine.queue_rows.current_row
46b4187, seed 2: 1.65 ns logic, 6.11 ns routing, moderator.target_queue -> moderator.scan_queue -> host request ready
46b4187, seed 3: 1.65 ns logic, 5.50 ns routing, sequencer register -> done_replace_c -> n_epoch -> n_frames -> frame_here -> sequencer register
```

The lockstep ran the unit of 46b4187 beside main at af5934a over
`test_desc` (24), `test_moderation` (4), `test_start_link_down` (5),
`test_replay_restore` (65, `DESC_RESTORE=full`) and `test_races` (275,
`DESC_RACES=full`), 373 tests, and no signal differed in any cycle and
every test passed. The unit of ec1930d passed the same run with the restore
sweep at every fourth offset (328 tests). The reference now has the
128-entry FIFO, so `report_burst` was also run in lockstep, with the
runner's list of left-out tests emptied for that run only, and passed with
no difference.

```
make -C tests/rtl desc-lockstep DESC_REFERENCE=af5934a DESC_RESTORE=full
```

Two wrong enables were planted in copies of 46b4187 and run in lockstep
over `test_desc` with `DESC_RTL_ROOT`.

| Fault | Lockstep | Plain bench |
|-------|----------|-------------|
| the checkpoint slot follows every table link, not only a link whose hop count reaches the power | stopped in `many_queues_random`: `engine.replay.points.write_data differs at 68840000, cycle 6885: unit 003004180, reference 003002000` | all 25 tests of `test_desc` pass |
| the slot records written at a fetch only, not at a re-read | failed, 22 of 24 tests failed their own checks (`protocol_error` read as X), no difference recorded | fails alike |

The second fault shows a limit of the runner. A unit output that goes X is
stopped by the bench's own monitor in the cycle it appears, the next test
starts in reset, and the compare never reports it. The run still fails.

The other runs on 46b4187 are listed below.

| Run | Result |
|-----|--------|
| `make -C tests/rtl desc` | `test_desc` 23, `test_moderation` 4, `test_start_link_down` 5, `test_replay_restore` 20 and the `test_races` sample 27 pass, `tb_moderation`, `tb_sched` and `tb_picks` pass |
| `make lint` | clean |
| `make -C tests/tb short` | 2 of 2 pass |
| `make unit` | 2,472 pass |
| `make synth port-paths` | 63,883 LUT4 (76.4 %), 42,549 FF and 142 EBR for the chip, against 65,292 LUT4 (78.1 %) and 43,421 FF in the release 1.1 record on 2fc3cc1, whose RTL main still holds, and no gate path between the port engines |

The chip saves 1,409 LUT4, less than four times the unit's 419, since the
units are synthesized together there. `make -C tests/tb all`, hold and a
place and route of the whole chip were not run on that branch. The change
was merged at commit 029a740 and is in release 1.1 (commit 100a5f0), whose
release run placed it with the whole chip and met core_clk at 105.17 to
109.40 MHz on all four seeds, passed the directed tests and the full
descriptor sweeps, and gave the unit 7,197 LUT4 alone with the guards of
review Q11 and Q13 (release record).

The rest of the unit cannot move into LUT RAM without a change of cycle
timing. After the attempt the largest costs are the AND-OR write data of
the state RAM (569 LUT4), the next-row rules (238), the point word select
with ten sources (223) and the host request address (217). Every register
set left in flip-flops is one of four kinds: an output port that the
splitter or the transport unit reads in every cycle (the segment fields
and the replay epochs), a word that a datapath reads whole in one cycle
(offsets, counts, hop counts, and the fetch and write-back tables at the
64-bit address adder), a value loaded 64 bits or more at once (the START
staging, the link and next tables, the captured next table), or a
per-queue bit that a choice reads for all sixteen queues. A LUT RAM with one
write port and one read port serves none of these. The largest change still
estimated is the fetch table, write-back table and interrupt address in one
LUT RAM in front of the address adder, about 64 LUT4, because the captured
next table still needs a second write source. It was not made.

## 5 Completion FIFO

Review D8 found that the completion FIFO of 64 entries can overflow, since
sixteen queues at WINDOW 8 can have 128 frames counted. The smoke test
`report_burst` holds the reports of twelve queues at WINDOW 8 until all 96
frames are commanded and then gives them one a cycle. On commit 1d191ac,
with 64 entries, 80 reports waited at the most, reports 64 apart
overwrote each other, and the test failed with a queue left RUNNING:

```
    assert status["running"] == 0 and status["pending"] == 0
AssertionError: assert (1 == 0)
```

Commit 23c4476 holds 128 entries with 8-bit pointers, and the test passes.
This is the one change of function in the restructure. It shows only when
more than 64 reports wait.

## 6 Tests

The table gives the test runs on the unit. Commit 233778d is the unit of
23c4476 with main of e1f6584 merged, which brings the descriptor test
`weight_change_in_turn` and further top-level tests but no change of
`rtl/desc`, so the reference 11f0f3a still holds the `rtl/desc` of main.

| Run | 7508073 | 233778d | cab61cc | a1c02b1 | 033c1ef |
|-----|---------|---------|---------|---------|---------|
| `make -C tests/rtl desc`: `test_desc`, `test_moderation`, `test_start_link_down`, `test_replay_restore` | 23, 4, 5 and 65 pass | 25, 4, 5 and 65 pass | 25, 4, 5 and 65 pass, `test_races` sample 26 pass | 25, 4, 5 and 65 pass, `test_races` sample 27 pass | 25, 4, 5 and 65 pass, `test_races` sample 27 pass |
| `tb_moderation`, `tb_sched`, `tb_picks` | pass, pass, not yet written | pass, pass, pass | pass, pass, pass | pass, pass, pass | pass, pass, pass |
| lockstep | 97 pass against 11f0f3a | 98 pass against 11f0f3a | no difference against f971130 in 373 tests, 372 pass | no difference against a78cd31 in 373 tests, all pass | no difference against 32d9721 in 373 tests, all pass |
| `make lint` | clean | clean | clean | clean | clean |
| `make unit` | 2,437 pass | 2,451 pass | 2,451 pass | 2,451 pass | 2,451 pass |
| `make -C tests/tb short` | 2 of 2 pass | 2 of 2 pass | 2 of 2 pass | 2 of 2 pass | 2 of 2 pass |
| `make -C tests/tb all TB_PARALLEL=3` | 58 of 58 pass (17 min) | 59 of 59 pass (15 min) | 62 of 62 pass (19 min) | 88 of 88 pass (25 min) | not complete: 49 of 88 had passed and none failed (TB_PARALLEL=2) when this record was written |

## 7 Not run

Seed 2 of the unit after misses 125 MHz by 0.29 ns, and no fix was tried.
Hold was not checked, and the unit was not placed with the rest of the
design, so the full-chip figures of the release are not rerun. The lockstep
covers the scenarios of the descriptor benches only, and no formal
equivalence check was made. The top-level tests ran on the unit after
without a reference beside it. No test sends reports of frames from before
a fence on top of a full FIFO, which the 128 entries assume never happens.
