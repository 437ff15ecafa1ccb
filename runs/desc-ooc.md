# Descriptor unit and register bus out-of-context timing

## 1 Run

The descriptor unit of one port (`desc`, files in `rtl/desc/files.f`) and the
register bus (`regbus`) were synthesized with Yosys and placed and routed alone
with nextpnr-ecp5 for the LFE5U-85F in CABGA381 at speed 8, against 125 MHz, a
third above the 93.75 MHz core clock. The commands were run by hand; outputs
are in `build/desc/`.

```
yosys -p "read_slang $(tr '\n' ' ' < rtl/desc/files.f); hierarchy -top desc;
          synth_ecp5 -nowidelut -top desc -json desc.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 \
             --json desc.json --seed <n>
```

The same commands were run for `regbus`, and Yosys was run once more with
`read_slang --top <module>` for the submodules of `desc` to split its area.

## 2 Results

The register bus meets 125 MHz with margin. The descriptor unit meets the
93.75 MHz core clock on every seed, with 28 to 38 % to spare, and the 125 MHz
check on four seeds of five. Seed 2 misses it by 0.3 ns. The table gives the
last post-route line of each run.

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|------|--------|--------|--------|--------|--------|
| regbus | 143.97 MHz | 146.05 MHz | not run | not run | not run |
| desc | 129.43 MHz | 120.28 MHz | 126.86 MHz | 129.35 MHz | 126.53 MHz |

Resources from synthesis and from the packer (seed 1):

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | TRELLIS_COMB |
|------|------|-------|---------|----|-----|--------------|
| regbus | 997 | 86 | 0 | 918 | 2 | 1,195 |
| desc | 4,655 | 443 | 55 | 3,153 | 6 | 6,213 |
| desc_engine (alone) | 4,039 | 331 | 55 | 2,487 | 0 | |
| desc_slots (alone) | 565 | 112 | 0 | 652 | 0 | |
| desc_sched (alone) | 85 | 0 | 0 | 21 | 0 | |

The six EBR of `desc` are the descriptor cache (four) and the per-queue state
RAM (two). The two EBR of `regbus` hold the 64 queue windows and contexts.

## 3 Cause and fix

The first descriptor unit kept its sixteen queues' counters in registers with
parallel update logic and had one sequencer per job. It synthesized to 9,993
LUT4 and 1,116 CCU2C and reached 68 MHz. It was rebuilt around one sequencer
that holds the row of one queue in registers and keeps the rows of all queues
in LUT RAM, with the state RAM output, the RAM write port, the job choice, the
plans, the checks and the host request registered. That design reached 118 to
124 MHz. The later steps below moved the remaining paths, while the walk-error
order, the frame-error handling and the core-reset rules of the specification
were added.

| Step | Fmax seeds 1 / 2 / 3 |
|------|----------------------|
| single sequencer, before this round | 118.2 / 119.6 / 123.2 MHz |
| slot lookup compared per slot, checkpoint compared in halves as read, take copy decoded on the step itself, row-write steps decoded a cycle early | 128.5 / 124.0 / 128.6 MHz |
| walk errors after the transfer, frame errors with an error entry, generations kept through reset | 126.4 / 119.9 / 119.2 MHz |
| response end compares, slot faults and piece completion registered, per-slot cache address | 125.9 / 120.9 / 122.1 MHz |
| step decodes of the take, chain and store states from the early row-write step | 129.4 / 120.3 / 126.9 MHz |

The remaining paths have eight or nine LUT levels, and routing is about three
quarters of the delay:

```
seed 2: 9 logic levels, 2.02 ns logic, 6.30 ns routing,
        engine.step -> engine.ram_write_data
```

They run from the step counter into the state RAM write-data multiplexer,
which selects among about thirty sources by state and step, and from the job
choice into the per-queue running, pending and stopped flags. Both would need
a registered source select to gain a further level.

## 4 Sequencer pipelining

The registered QUEUE_STATUS word was added to the engine after the runs
above, and the same commands on that tree gave 130.80, 127.08, 117.91,
131.98 and 133.37 MHz on seeds 1 to 5. The critical paths of all five seeds
were read (reports in `build/desc/closure/`). Seeds 1 and 2 ran from `step`
into `ram_write_data`, where the binary step was decoded inside a priority
multiplexer of about thirty sources. Seeds 3 to 5 ran from `queue`, `step`
and the START logic into the per-queue flags and the registered job choices.
There the START dispatch indexed `pending` and the START condition by the
job queue and compared the START pointers, the stop of a queue indexed
`stopped` by the binary queue, and the frame job indexed `queue_ready` by
the grant. Each path had eight or nine logic levels, with routing between 70
and 78 % of the delay.

```
seed 3 before: 8 logic levels, 1.84 ns logic, 6.65 ns routing,
               engine.queue -> per-queue flag register
seed 2 before: engine.step -> engine.ram_write_data, 1.84 ns logic, 6.03 ns routing
```

The engine was changed in the following ways:

1. A one-hot copy of `step` (`step_hot`) is advanced and cleared with `step`,
   and the state RAM write data is an AND-OR of one-hot state and step terms.
2. The current queue is kept one-hot as well (`queue_hot`), and `running`,
   `pending`, `stopped` and `fenced` are read and written through it.
3. The START decision (pending and START condition of the START queue, the
   pointer compare and the one-hot START queue) and the readiness of the
   granted queue are registered in every cycle and used in `S_DISPATCH`.
   Nothing they read changes between `S_IDLE` and `S_DISPATCH`, and the START
   inputs are held while `start_valid` waits.
4. The frame job is chosen from the grant and queue readiness of the cycle
   before. The grant is checked again in `S_DISPATCH`, so a stale choice costs
   two idle cycles and never starts a frame. This is the only change of
   cycle timing.
5. The frame comparison of the write-back cleanup is registered from the next
   queue, and the fetch retirement and the frame completion entry are loaded
   in every idle cycle instead of only when their job is chosen.
6. The row bypass is limited to a fence, because `S_DISPATCH` follows an idle
   cycle that writes no row and the sweep never loads the row it has just
   written.

The table gives the last post-route Fmax line of each seed.

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|------|--------|--------|--------|--------|--------|
| before, registered status word | 130.80 MHz | 127.08 MHz | 117.91 MHz | 131.98 MHz | 133.37 MHz |
| changes 1 to 5 | 131.30 MHz | 141.40 MHz | 136.72 MHz | 134.05 MHz | 141.52 MHz |
| changes 1 to 6 | 143.25 MHz | 144.38 MHz | 142.86 MHz | 137.46 MHz | 145.37 MHz |

In the middle row seed 1 still ran from `job_queue` through the next-queue
multiplexer, the row bypass compare and the LUT RAM read into `c_code`. With
the bypass limited to a fence, the worst path of seed 1 runs from `count`
into `judged_code` (143.25 MHz), and that of seeds 2 to 5 from
`slots.write_word` into `protocol_error` of `desc_slots` (137.46 to
145.37 MHz), which the engine changes did not touch. The descriptor unit
now synthesizes to 4,587 LUT4 and 3,227 FF, against 4,649 and 3,169 before.

The smoke tests (`python3 tests/rtl/desc/run.py`) pass 14 of 14. A
simulation copy of the engine with checks added compared `step_hot`,
`queue_hot`, the registered START decision, the grant check, the cleanup
frame comparison and the row bypass with the expressions they replace in
every cycle of the 14 tests, and none differed. The copy was seen to fail
when its step copy was cleared to step 1 instead of step 0, and
single_queue_chain then failed as well. Verilator `-Wall`, Icarus `-g2012`
and Yosys `read_slang` report nothing new.

## 5 Not checked

Hold was not checked: these logs contain no hold analysis. The units were not
placed with the rest of the design, so the routes to the link, splitter and
transport are not in these figures.

The changed engine was placed only out of context with the five seeds above.
The changes were not checked by a formal equivalence tool, and the checks of
the simulation copy cover only the cases the smoke tests reach. The
`desc_slots` path now limiting seeds 2 to 5 was not worked on.

## 6 Interrupt moderation

The moderation unit (`desc_moderation`) was added to the descriptor unit and
the same flow was run with `--placer static` on seeds 1 and 2. Three trees
were synthesized: the committed descriptor unit, that unit with the
moderation unit alone added, and the working tree with the moderation unit
and the replay and board-reset changes of the engine that were in progress
at the same time. The working tree reads `rtl/common/files.f` as well,
because the engine now instantiates `reset_sync`. Reports are in
`build/moderation-s2/`.

The first version decided in one cycle. It read the held count and the
threshold by queue, compared them and loaded the held write from the
result, and it missed 125 MHz by a wide margin on both seeds:

```
seed 1: 3.08 ns logic, 7.55 ns routing,
        moderator.decide_queue -> count and threshold -> compare -> moderator.flush_address (CE)
Max frequency for clock 'clk': 94.09 MHz (FAIL at 125.00 MHz)
```

The decision was split into three registered steps (read, judge, act),
which adds two cycles to every interrupt offer, and the queue chosen for a
held write is now registered a cycle ahead and its due bit checked again
when the write starts. The table gives the last post-route Fmax line of
each run.

| Tree | LUT4 | FF | DPR16X4 | Seed 1 | Seed 2 |
|------|------|----|---------|--------|--------|
| committed unit | 4,587 | 3,227 | 55 | 142.27 MHz | 137.53 MHz |
| committed unit with moderation | 5,034 | 3,527 | 94 | 143.62 MHz | 143.23 MHz |
| working tree, first moderation version | 4,993 | 3,488 | 94 | 94.09 MHz | 94.63 MHz |
| working tree, moderation split in three steps | 6,528 | 4,117 | 99 | 137.36 MHz | 133.40 MHz |

The two working-tree rows were taken some forty minutes apart, and the
engine grew between them. The moderation unit alone synthesizes to 423 LUT4, 396 FF, 39 DPR16X4 and
46 CCU2C, of which about 120 LUT4 are the request merge. After the split,
the worst paths of all four runs lie outside it, in `desc_slots` and the
engine (`slots.write_word`, `engine.free_slot`, `engine.step`).

Hold was not checked, and the unit was not placed with the rest of the
design. The working-tree figures include engine changes that were not
finished when they were taken.

## 7 Replay points

The descriptor unit now stores a replay point for every frame it starts and restores a
queue to it on a replay request. The same round fenced queues that still show RUNNING
through unacknowledged frames, cleared the generations at a board reset, held a frame
closed by a descriptor error until the queue's earlier frames are acknowledged, and made
status writes wait for the data reads issued before them. The unit was synthesized and
placed alone as in Section 1, with `--placer static`, from a copy of the working tree that
also holds the interrupt moderation unit (`desc_moderation`) of the same round. Reports
are in `build/desc-s2/ooc/`.

```
yosys -p "read_slang $(cat rtl/common/files.f rtl/desc/files.f); hierarchy -top desc;
          synth_ecp5 -nowidelut -top desc -json desc.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 \
             --json desc.json --placer static --seed <n>
```

The replay points take 2,048 words of 36 bits (four DP16KD), indexed by queue, PSN
modulo 8 and word. Each holds 13 words: the consumed table, its pointers and the work
request number, the work request context, the message and segment offsets, the descriptor
count, and the walker state of the consumed table, which the frame job now follows link by
link as the fetch side did. The table gives the figures from synthesis.

| Tree | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|------|------|-------|---------|----|-----|
| Section 4, before this round | 4,587 | | | 3,227 | 6 |
| fixes and moderation, no replay | 5,021 | 488 | 94 | 3,488 | 6 |
| replay points and read gating | 6,532 | 639 | 99 | 4,117 | 10 |

The first placement of the replay tree gave 117.05 MHz on seed 1. Its path ran from `step`
through two carry chains into the state RAM read address, because the frame load and
store shared one word select in which the store added a further offset. The load and
store selects were split, and the restore's word tables written as cases instead of
sums.

| Tree | Seed 1 | Seed 2 |
|------|--------|--------|
| fixes and moderation, no replay | 91.28 MHz | not run |
| replay points, first | 117.05 MHz | not run |
| replay points, selects split | 135.74 MHz | 131.13 MHz |

```
seed 1: 1.48 ns logic, 5.89 ns routing, moderator.scan -> moderator.decide_release
seed 2: 2.72 ns logic, 4.91 ns routing, slots.write_word -> cache write register
```

Neither final path runs through the replay logic. The 91.28 MHz of the first row came
from the first version of the moderation unit (Section 6).

Not checked: seeds 3 to 5, hold, and the routes to the other units of the port.

## 8 Frame errors in queue order

A READ_ERROR or PARITY report from the transport unit used to stop its queue at once. The
queue then refused the replay of an earlier frame that was still unacknowledged, and it
wrote the error entry while that frame was lost. The engine now labels every frame at its
first command instead of every work request at its header, so an error report names its
frame, and the frames before it still to be acknowledged are counted exactly. The queue
keeps running while that count is above zero, commands only frames of a replay, and stops
when the last of them is reported. The liveness check of a report now compares its label
with the oldest unreported frame, so the separate row of the first live label was removed.
The unit was synthesized and placed as in Section 7, from copies of the trees before and
after the change, with `--placer static`. Reports are in `build/readerr-s2/`.

The table gives the figures from synthesis and the last post-route Fmax line of each seed.

| Tree | LUT4 | CCU2C | DPR16X4 | FF | Seed 1 | Seed 2 |
|------|------|-------|---------|----|--------|--------|
| before | 5,694 | 530 | 109 | 3,957 | 127.76 MHz | 129.65 MHz |
| after | 5,694 | 523 | 107 | 3,942 | 131.22 MHz | 130.79 MHz |

```
after, seed 1: 2.68 ns logic, 4.94 ns routing, engine.c_psn -> engine.restore_ok
after, seed 2: 1.84 ns logic, 5.81 ns routing, queue_running_any -> engine.entry_wanted
```

The worst path of seed 1 now runs through the replay span, which chooses the count of
frames before a pending error. Seeds 3 to 5, hold and the routes to the other units of the
port were not checked.

## 9 Descriptor errors between frames

A descriptor error found before any byte of a frame was commanded stopped its queue as
soon as the frame job released it, while frames before the error could still be
unacknowledged. This covers BAD_MAGIC, ZERO_LENGTH, LENGTH_MISMATCH and MISSING_HEADER at
the first descriptor of a frame, DESC_READ_ERROR there, and a walk error after a frame
end. A replay request for one of the earlier frames then found a stopped queue, which only
moved its replay epoch, so the lost frame was never sent again. About eight go-back-N
timeouts later the transport unit stopped the queue with RETRY_LIMIT, that code was
ignored because the descriptor error stood, and the queue wrote its error entry without
the status entries of the message before it. `test_desc_error_after_lost_frame` failed
this way on commit 29a1965:

```
port 0 queue 0: write 0 of 5 differs: expected status 0x1 at 0x1000000, seen 0x30102 at 0x100000c
port 0 queue 0: PSN 1 sent 1 times, expected 2
queue 0: QUEUE_REPLAYS reads 7, expected 1
```

The release now stops the queue only when none of its frames is outstanding. Otherwise
it keeps the error code in the row and sets a new row flag (`F_DESCRIPTOR_ERROR`). A
queue with the flag set is not ready for the scheduler, so it starts no frame, but it
stays running and takes replay requests. A restore clears the flag, and the replayed walk
finds the error again after the replayed frames. The report that brings the count of
earlier frames to zero stops the queue with the stored code, in the same way as for a
pending frame error, and the error entry is written at the descriptor as before. The
frame count is compared one cycle before the release, because the stop request feeds the
next-state logic of every state. A first version compared it in the release itself.

The unit was synthesized and placed as in Section 7, with `--placer static`, from copies
of the trees before and after the change. Reports are in `build/descfix/ooc/`. The table
gives the figures from synthesis and the last post-route Fmax line of each seed, in MHz.

| Tree | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|------|------|----|--------|--------|--------|--------|--------|
| before, 29a1965 | 5,694 | 3,942 | 131.22 | 130.79 | 135.96 | 136.48 | 127.50 |
| count compared in the release | 5,691 | 3,944 | 124.41 | 131.67 | not run | not run | not run |
| count compared a cycle earlier | 5,710 | 3,945 | 125.31 | 126.71 | 121.52 | 127.37 | 127.67 |

CCU2C (523), DPR16X4 (107) and DP16KD (10) did not change. The worst paths after the
change are the ones that limited the unit before, with more routing:

```
seed 1: 2.36 ns logic, 5.62 ns routing, engine.step -> engine.point_write_data
seed 2: 2.72 ns logic, 5.18 ns routing, engine.c_behind -> restore span -> engine.write_next
seed 3: 1.65 ns logic, 6.57 ns routing, engine.queue_next -> queue_replay_epoch (CE)
```

None of them passes through the logic that was added. Seeds 1 and 2 still meet 125 MHz,
but the mean of the five seeds fell from 132.4 to 125.7 MHz, and seed 3 misses by 0.23 ns.

`make lint`, `make -C tests/rtl all`, `make -C tests/tb short` and the directed top-level
set were run on the changed tree. 40 of the 42 directed tests pass. The two weighted
round-robin tests fail as before, because this tree still has the plain round-robin
scheduler. Of the desc smoke tests, `restart_while_draining` failed on this tree (19 of 20).
It waited for a queue stopped by BAD_MAGIC between frames while frames of its chain were
still in flight, and that state no longer occurs. The test was then rewritten to the rule of
Section 8.2 (a START during the hold is pending and is discarded at the stop), and the desc
smoke set passes 20 of 20 (descriptor test README).

Not checked: hold, and the routes to the other units of the port.
