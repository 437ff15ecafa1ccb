# Descriptor unit frame count below zero

## What was run

The queue row of the descriptor unit holds a 7-bit frame count, raised at a frame's first
command and lowered by its `frame_done` report (Spec. 6.7, 8.2). S_DONE lowers it only while it
is above zero, because reports can arrive at a count of zero (review row Q2). Two other writes
lower it without that guard: the filler drop in S_FRAME_FILLER, taken at a count of 1 or
less, and the cancel taken back at the filler's response in S_FRAME_RESPONSE. The probe asked
whether either can run at a count of zero.

A checker was added to the descriptor bench (`tb_desc`) and a sweep to `test_races.py`, on
branch framecount (commits 09c27e3 and 27f1302). The RTL is that of main at commit 1fc4dbd and
was not changed. Every run used Icarus with cocotb 2.1.0.

## Sequence

A replayed copy is not counted again while the row's replay count is above zero (S_FRAME_CHECK),
because every frame counts once whichever of its copies was sent, and a report of an earlier
copy's ACK still lowers the count (Spec. 8.2). The sequence
below reaches the filler drop with a count of zero. Cycles are counted from the replay request
of `acked_copy_fault_delay_40` (seed 1400).

1. Queue 6 runs one work request of six frames at WINDOW 4. Frames 0 to 3 are delivered, and
   every ACK is lost. The count is 4.
2. The timer asks for a replay from PSN 0 (cycle 0). The restore fits, so the walk resumes at
   frame 0 with a replay count of 4, and the next four frames commanded are copies.
3. The replay reads descriptors 8 to 15 again (cycle 58), and that read fails. The first walk
   had read them without error.
4. The copy of frame 0 reaches the peer, which answers the duplicate with ACK 3 after a round
   trip of 40 cycles. Its four reports (cycles 293 to 296) take the count from 4 to 0.
5. The copy of frame 2 commands its segments from descriptors 6 and 7 and then meets the failed
   group (DESC_READ_ERROR). Its frame has started, so the unit closes it with the filler. The
   count is 0, which is at most 1, so the filler drop moves the epoch and writes the count as
   0 - 1 = 127 (cycle 418).
6. S_FRAME_RELEASE does not find the count clear, so it sets the descriptor-error hold and
   keeps the queue running. No report is left to come, and the transport unit has nothing
   unacknowledged, so no replay request follows.

The cancel path is reached when the reports arrive after the filler has been decided with a
count above 1 but before its response is taken. The frame job decides the filler with a count
of 4 and cancels the copy, the four reports are served first (completions lead the job
priority), and the response then writes 0 - 1 = 127. At a delay of 140 the reports arrive at
cycles 393 to 396 and the filler command is taken at 394.

```
delay 40: replay requests [(2948, 0)], failed reads [(3006, 4395631360, 256)], reports at [293, 294, 295, 296], filler command at 418, cancels [], frame count queue 6: frame count written from 0 to 127 by the filler drop in state 33 at cycle 3366
delay 140: replay requests [(2948, 0)], failed reads [(3006, 4395631360, 256)], reports at [393, 394, 395, 396], filler command at 394, cancels [(6, 2)], frame count queue 6: frame count written from 0 to 127 by the cancel at the filler's response in state 26 at cycle 3370
delay 200: replay requests [(2948, 0)], failed reads [(3006, 4395631360, 256)], reports at [453, 454, 455, 456], filler command at 394, cancels [(6, 2)], frame count None
```

A second route was read from the RTL and not run. Reports of an ACK taken after the request
that reach the unit before the restore lower the count to zero, and the restore still fits
because they are added back for its bound (Spec. 7.5). Every copy is then walked with a count
of zero.

## Queue afterwards

With a count of 127 the queue never drains, because the cleanup and the doorbell take both wait
for a count of zero. The descriptor-error hold keeps it from the scheduler, and the replay count,
left at 1 (read from the RTL), keeps the write-back away. Each failing point ends as below.

| Check | Seen |
|---|---|
| QUEUE_STATUS after 12,000 quiet cycles | RUNNING, code 0, generation 1 |
| entries and interrupts posted | none (expected the DESC_READ_ERROR entry at descriptor 8 and its interrupt) |
| START on the held queue | RUNNING and PENDING, nothing commanded in 2,000 cycles |
| link down and retrain | STOPPED with LINK_DOWN (0x0B), the pending doorbell dropped |
| START after the fence | a new chain runs in generation 2 with its entries and interrupt |

A fence or a core reset is therefore the only recovery. At the registers the queue reads
RUNNING for good, as in the hold of review row Q1.

## Checker

`tb_desc.sv` latches the first row write of a test that takes a count from 0 to 127, or from
127 to 0 outside the reset sweep and the end of a cleanup, with the path that wrote it.
`Environment` fails the test at that write, and `acked_copy_fault_delay_N` records it and
checks the outcome itself. Two faults were planted in scratch copies of `desc_engine.sv`
(with `DESC_RTL_ROOT`, not committed).

| Fault | Result |
|---|---|
| a frame's first command lowers the count instead of raising it | single_queue_chain fails: `queue 0: frame count written from 0 to 127 by the write below zero in state 25 at cycle 1326` |
| S_DONE lowers the count without its guard | acked_copy_fault_delay_200 fails: `frame count written from 0 to 127 by the write below zero in state 2`, and the queue holds RUNNING |

With the S_DONE guard removed, every test of `test_desc` (25 passed) and the full
`test_replay_restore` sweep (65 passed) still pass, so the guard was not covered before this
sweep. A write past 127 was not seen to fail.

## Results

The sweep was run at 40, 80, 100, every delay from 120 to 150, and 160, 170, 180, 200 and 300.
The committed sweep keeps 18 of those points, and CI takes 40, 140 and 200.

| Delays | Path at a count of 0 | Result on 1fc4dbd |
|---|---|---|
| 40, 80, 100, 120 to 133 | filler drop | fail |
| 134 to 145 | cancel at the filler's response | fail |
| 146 to 150, 160, 170, 180, 200, 300 | none, the cancel leaves 3 and the third report stops the queue | pass |

| Target on 27f1302 | Result |
|---|---|
| `make -C tests/rtl desc` | fails at its last step as listed: test_desc 23 pass, moderation 4 pass, tb_moderation, tb_sched and tb_picks pass, start at link down 5 pass, restore sample 20 pass, races 28 pass and 2 fail (acked_copy_fault_delay_40 and _140), 112 s |
| `make -C tests/rtl desc-sweeps`, step `desc-races` | 280 pass and 13 fail, every failure a point of `acked_copy_fault_delay` from 40 to 145, 347 s |
| its restore sweep at every offset, run by hand | 65 pass, 89 s |
| its two release tests of `test_desc`, run by hand | 2 pass, 116 s |

`desc-sweeps` stops after `desc-races` fails, so its last two steps were run by hand with the
same commands. The lockstep run against an earlier unit was not made, and no top-level test
was written.

## Top-level test

The top-level bench has the parts for this case. A test would run one work request of six
frames at WINDOW 4 with frame 2 spanning descriptors 6 to 8, hold or drop every ACK of the
queue so that the timer replays from PSN 0 and the peer answers the copy with a cumulative
ACK, and fail the host read of descriptor 8 only at its second read (`error_addresses` with
`good_reads`, as `test_fault_at_oldest_replayed_copy` does). Spec. 8.2 gives QUEUE_STATUS
STOPPED with DESC_READ_ERROR (0x08) and the error entry at descriptor 8. On this RTL the queue
would read RUNNING with code 0 and post nothing until a fence.

## Fix

The filler drop and the cancel taken back at the filler's response now lower the count only
while it is above zero, as S_DONE does (review row Q11). In the sequence above the count stays
at zero, S_FRAME_RELEASE finds it clear and the queue stops with DESC_READ_ERROR and its entry
at descriptor 8, as Spec. 8.2 gives. The table gives the runs on the fixed RTL, in the working
tree of the fix commit.

| Target | Result |
|---|---|
| `make -C tests/rtl desc-sweeps` | races 293 of 293 pass, every `acked_copy_fault_delay` point among them, restore sweep 65 of 65, the two release tests pass, 550 s |
| `make -C tests/rtl desc` (CI sample) | test_desc 23, moderation 4, start at link down 5, restore sample 20 and races 30 pass, tb_moderation, tb_sched and tb_picks pass, 133 s |
| `make lint` | clean |
