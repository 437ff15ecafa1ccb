# Descriptor unit smoke tests

These developer tests drive the register bus and the descriptor unit of port 0 together
(`tb_desc.sv`) under Icarus with cocotb. They are not the independent top-level testbench.

Run every test, or name some:

```
python3 tests/rtl/desc/run.py
python3 tests/rtl/desc/run.py chain_loops fast_completion
```

The runner prints `N passed, N failed` and exits non-zero when a test fails. The build goes to
`build/desc/tb_icarus`.

## CI and release runs

CI (`make -C tests/rtl desc`) runs every test of `test_desc` but
`pending_start_at_fence` and `weight_change_in_turn`, the restore sweep at
every fourth busy offset (`DESC_RESTORE` unset) and the sample of the race
sweeps. `make -C tests/rtl desc-sweeps`, a step of `make release`, runs those
two tests, the restore sweep at every offset (`DESC_RESTORE=full`) and every
point of the race sweeps. After the split the CI target took 140 s with a
load average of about 14. The full set was not timed alone.

## Models

`desc_models.py` holds the models that stand around the unit.

| Model | Behaviour |
|---|---|
| host memory | sparse bytes, descriptor tables written by the tests |
| completion router | serves every MRD after a random delay, cut into pieces at random points or at 64-byte boundaries, pieces of all tags in random order, 16-byte writes at host alignment, drops pieces of an old link epoch, error status for configured address ranges, completions of the write-back re-read (descriptor slot 7) held back while a test asks |
| splitter | takes each segment command, consumes up to the frame end, answers after 1 to 6 cycles; it numbers work requests by the headers the unit accepts and maps each frame label to one, so that the checks are made per work request |
| transport | reports every frame after a delay, drops it unreported when the queue's replay epoch moved on, and checks that no queue has more than WINDOW frames outstanding; planted frame errors report READ_ERROR or PARITY at once and RETRY_LIMIT when the frame is the oldest, and drop the queue's later frames |
| go-back-N transport (replay tests) | gives PSNs as the transport unit does (oldest unacknowledged plus an offset, a skip count for frames acknowledged during a replay, stale epochs dropped), a peer that loses chosen PSNs once, NAKs a gap once and ACKs in order, ACKs lost until one late cumulative ACK, a timer, and replay requests with the oldest unacknowledged PSN; a READ_ERROR or PARITY frame is reported at once and closes the queue at its PSN, later frames are dropped and earlier ones keep their timer |
| data reads | one read per segment command, returned in issue order after a fixed delay, on the unit's read inputs; a test fails if one queue has more than 64 out, the bound of a port's tag pool on which the unit's 7-bit read counts rely |
| management and counter units | answer forwarded register accesses after 40 and 6 cycles, reads return a pattern with the offset, one offset is refused |
| reference walk | replays the chain walk of one START in Python, Brent's method included, and gives the segment commands, work requests and error |

Each test compares the segment commands of every queue and the posted writes (status entries
and interrupts) with the reference exactly (the replay tests compare the frames that the peer
accepted in order, and the commands as the reference followed by its tail from the replayed
frame), checks that every descriptor read stays within one
512-byte window and within the pointers of a table, and reads QUEUE_STATUS back.

## Tests

| Test | Covers |
|---|---|
| register_access_rules | ID, masks, write-only, read-only and unmapped addresses, dropped write count, port and timer defaults, LINK_STATUS cause, MDIO, flash and counter forwarding with refused writes counted, soft reset alias, receive counters of a port in reset, reset status |
| single_queue_chain | two linked tables, work requests across frames and across the link, done-all and LAST_PTR entries, interrupts |
| many_queues_random | four queues with random work requests, table splits, alignment and control bits |
| descriptor_errors | BAD_MAGIC, ZERO_LENGTH, LENGTH_MISMATCH (three ways), MISSING_HEADER, DESC_READ_ERROR, misaligned link, LAST_PTR below FIRST_PTR |
| error_inside_frame | an error in the middle of a frame, with the queue's earlier frames unacknowledged, closes the frame at once with the one-byte request and cancels it by label and epoch, so the epoch stays; only that frame is dropped, the earlier work request completes and the queue then stops |
| chain_loops | self loop, loop to the first table, loop to a later table, twelve distinct tables, two tables reused with START |
| walk_errors_after_transfer | CHAIN_LOOP and BAD_POINTER after the linking descriptor's transfer: inside a frame (filler), at a header, at a frame end, and at the end of a work request (DONE entry, then DONE and ERROR) |
| frame_errors | READ_ERROR, PARITY and RETRY_LIMIT from frame_done: earlier work requests complete, the error entry goes to the failed work request's header, an earlier failure reported later replaces the error, restart |
| start_pending_reject | START while running, third START rejected, window write while running, pending START taken |
| fence_and_restart | link down in mid-traffic, fence_done, no host request while down, a queue whose walk ended but whose frame is unacknowledged also reads LINK_DOWN, restart with a new generation |
| start_in_fence_cycle | link down in the cycle in which the unit takes a START: on an idle queue the START is fenced with it (STOPPED, LINK_DOWN), on a pending queue it is rejected and the queue reads LINK_DOWN; both queues start again afterwards |
| fast_completion | frame completions reported right behind the segment commands |
| status_before_later_reads | six work requests of twelve gathers on one queue, every data read out for 600 cycles and frames reported after 20 to 40: no entry is written while a read of its own work request is out, and the entries of at least three work requests are written while reads of the next one are still out |
| restart_while_draining | START while a BAD_MAGIC between frames holds the queue for its two unacknowledged frames, read as RUNNING and PENDING, then the earlier entries, the error entry and STOPPED with the doorbell discarded, and a later START running the held chain in generation 2 |
| window_limit | WINDOW 2 limits the unacknowledged frames of two queues |
| core_reset | a core reset keeps the generations, a running and pending queue reads STOPPED with RESET, an idle one reads zero, the next START opens the next generation; a board reset then clears every generation and status, and the next START opens generation 1 |
| replay_mid_message | the fifth of nine frames is lost and NAKed; the replay resumes inside the second message, the peer receives every frame once and in order |
| replay_across_table_link | a chain of six two-descriptor tables; a frame in the third table is lost and the replay follows the links again without a CHAIN_LOOP |
| replay_ack_during_replay | the ACKs of a queue are lost until a cumulative ACK that arrives while the timer's replay is commanding frames again; the covered copies are dropped, and no status entry is written while a read issued for its work request is out |
| replay_first_frame | the first frame of the second message is lost; the replay fetches from its first gather, never the header |
| replay_during_error_hold | the last frame of a message is lost while a descriptor error holds the next frame open; the replay ends the hold, sends the lost frame again, and the queue then stops at the error |
| frame_error_after_lost_frame | READ_ERROR in the second frame of a message while its first frame is lost and nothing follows; the timer's replay sends the lost frame again, and the error entry and interrupt are written only after it is reported |
| replay_with_full_ring | twenty single-frame work requests at WINDOW 8 with done-all, and every write-back re-read held, so the records of work requests 1 to 16 fill the ring; PSN 15 is lost and the NAK's replay spans work requests 15 and 16. Both copies go out on that one request, the peer gets every frame once in order, and every status entry is written. The engine is watched for the restore (16 records in use, 2 frames behind) and for a work request started with 16 records in use, frames behind and the in-work-request flag clear, so the test fails if the case is not reached |
| replay_with_full_ring_tail_dropped | the case of replay_with_full_ring with PSN 14 lost, so the span holds work requests 14 to 16, and the frame of work request 16 is dropped for its epoch before the transport numbers it. The test fails if that frame was not dropped. The copies of all three go out on the one request, and two work requests start with 16 records in use and frames behind |
| pending_start_at_fence | a second START on a running queue against a link down from 2 cycles before its register request to 35 after: a START the port took in or before the link_down cycle leaves the queue STOPPED with LINK_DOWN in its generation, one taken later runs in the next generation, no doorbell survives the fence and a further START is taken |
| queue_weights | the weight of QUEUE_PARAM taken at an accepted START and at a START held as pending, kept at a rejected START, stored as 0 when written as 0, set back to 1 by a core reset; three queues of weights 3, 1 and 0 with 24 frames each are granted in the order 2, 2, 2, 7, 11 while all three have frames |
| weight_change_in_turn | queue 2 of weight 4 beside queue 7 of weight 1; a START held as pending with weight 2 is written at 38 offsets from the first grant of the third turn of queue 2, so the handshake falls after 0 to 4 grants of a turn (12, 4, 6, 4 and 12 times). Every turn of the old chain begun before the handshake has 4 frames and every later one 2 |
| report_burst | twelve queues at WINDOW 8 with one work request of eight 4,096-byte frames each; the transport holds every report until all 96 frames are commanded and then gives them one a cycle, and every queue completes with its status entries |
| start_two_before_link_down, start_one_before_link_down, start_at_link_down, start_one_after_link_down, start_two_after_link_down | START of an idle queue meeting a link down, in `test_start_link_down.py` (see below) |
| idle_ack_at_0 to idle_ack_at_3, busy_ack_at_0 to busy_ack_at_59, window_covered | an ACK of frames to be replayed between a replay request and the restore, in `test_replay_restore.py` (see below) |

Each test begins with a board reset, which asserts the core reset and the unit's
`board_reset` input together, so the rows that a core reset keeps are cleared by the unit itself.

The runner takes `DESC_BUILD_DIR` (a build folder), `DESC_RTL_ROOT` (a copy of the tree),
`DESC_TB` (another testbench file) and `DESC_TESTS` (another test module, default `test_desc`)
from the environment.

## Planted faults

`run.py` builds from another tree when `DESC_RTL_ROOT` is set (and `DESC_BUILD` names the
build folder), so a copy with one fault can be tested without touching the sources. Each fault
below was planted in a copy and caught.

| Fault | Caught by |
|---|---|
| Brent comparison never matches | chain_loops (queue never goes idle) |
| fetch window bound one too large | many_queues_random (read crosses 512 bytes) |
| status entry takes the next descriptor's ID | single_queue_chain |
| pending START never rejected | start_pending_reject |
| zero length accepted | descriptor_errors |
| TABLE_LO low bits writable | register_access_rules |
| fenced queues report RESET instead of LINK_DOWN | fence_and_restart |
| WINDOW limit removed | window_limit |
| generation cleared by a core reset | core_reset |
| running queue not marked active for a core reset | core_reset |
| walk error entry without DONE after a completed work request | walk_errors_after_transfer, chain_loops |
| earlier frame error does not replace a later one | frame_errors |
| frame error does not wait for the earlier work requests | frame_errors |
| fence marks only queues still walking, not those with frames unacknowledged | fence_and_restart |
| board reset keeps the generations | core_reset |
| error inside a frame moves the epoch at once, without waiting for the earlier frames | error_inside_frame (the earlier frames are dropped and the queue never drains) |
| frame cancel never given (`cancel_valid` held low) | error_inside_frame (the closed frame is reported, and the queue's status writes differ) |
| restore leaves the fetch side's walker state as it was | replay_across_table_link (CHAIN_LOOP) |
| a work request ending in a replayed frame pushes its record again | replay_mid_message (queue never goes idle) |
| status written without waiting for the reads issued before the last report | replay_ack_during_replay |
| a replay request does not end a held error frame | replay_during_error_hold (queue never goes idle) |
| frame error stops the queue at once, before the earlier frames of its own message are acknowledged (the unit before frame labels) | frame_error_after_lost_frame (the replay is refused, queue never goes idle) |
| replay during a pending frame error restores the whole span up to the highest frame commanded | frame_error_after_lost_frame |
| descriptor error between frames stops the queue at once, before its earlier frames are acknowledged | restart_while_draining (the discarded doorbell is taken) |
| queue error keeps the pending doorbell | restart_while_draining (the discarded doorbell is taken) |
| fence keeps the pending doorbell | pending_start_at_fence (a START taken before the link down runs after it) |
| weight taken at a rejected START | queue_weights |
| weight read from QUEUE_PARAM[31:24] | queue_weights |
| scheduler turn always ends after one frame (plain round-robin) | queue_weights |
| scheduler counts a turn against the weight of the offered queue at each grant, in a copy of the tree given by `DESC_RTL_ROOT` | weight_change_in_turn (12 of 38 offsets: `queue 2 had 2 grants from cycle 1997, expected 4`) |
| fence posts no LINK_DOWN code | start_two_before_link_down, start_one_before_link_down |
| START taken while the link is down does nothing | start_one_after_link_down, start_two_after_link_down |
| START on a stopped queue does nothing | start_two_before_link_down (second START) |
| START taken in the cycle of a link down dropped by the fence (the unit before the fix) | start_in_fence_cycle (the idle queue reads zero) |
| restore never fits (`restore_fits` forced false) | all 64 offset tests of `test_replay_restore.py` |
| restore span bounded by the frame count at the restore, without the reports taken after the request (the unit before commit 72cdfad) | the 49 tests of `test_replay_restore.py` in which the late ACK is taken before the restore |
| completion FIFO of 64 entries (the unit before commit 23c4476) | report_burst (80 reports wait, and a queue stays RUNNING) |
| a copy that starts a work request after a replay needs a free completion record (the unit before the fix of review row K1) | replay_with_full_ring (the copy of PSN 16 waits for a second replay request from the timer), replay_with_full_ring_tail_dropped (after the timer's request for PSN 15 nothing is unacknowledged, so no request follows and the queue stays RUNNING) |

A first version of the Brent fault changed only the state transition after the comparison;
the loop was still reported, so it was not a fault and was replaced by the one above.

`restart_while_draining` was rewritten when a descriptor error between frames began to hold
its queue until the earlier frames are acknowledged, because the state it used to wait for,
a queue already stopped while its frames are in flight, no longer occurs. A fault between
frames makes no transfer at the unit's ports, so the test sees the walk reach it on the
engine's `error_pending`. With the early stop restored in a copy of the engine (the frame
count left out of the stop in `S_FRAME_RELEASE`), it fails as below.

```
AssertionError: the discarded doorbell was taken: reads ['0x103002200', '0x103002200'], commands [(642940345, 500, 0, 500)]
```

## START at a link down

`test_start_link_down.py` runs on the same `tb_desc`. Each of its five tests writes START to an
idle queue with a one-work-request chain and takes the link down so that the START handshake
at the port (`start_valid` and `start_ready`) falls 2 or 1 cycles before the link-down cycle,
in it, or 1 or 2 cycles after it. The cycle is found from a START of another queue written
the same way with the link up, and the test fails if the racing START is not offered in the
same cycle of its write. The link comes up again 600 cycles after the link down. The `desc` target of `tests/rtl/Makefile` runs them after
the scheduler bench, and they can be run alone as below (build in
`build/desc/tb_start_link_down`).

```
DESC_TESTS=test_start_link_down DESC_BUILD=tb_start_link_down python3 tests/rtl/desc/run.py
DESC_TESTS=test_start_link_down DESC_BUILD=tb_start_link_down python3 tests/rtl/desc/run.py start_at_link_down
```

A START that has completed its handshake must end in an outcome that software can see, as
listed below. A QUEUE_STATUS read right after the START write must already show the START,
and a second START on a new chain must then run it, in a new generation after LINK_DOWN and
in the same one after a chain that ran.

| Outcome | Seen as |
|---|---|
| fenced with its queue | QUEUE_STATUS STOPPED with code LINK_DOWN, no status entry |
| processed after the fence | the chain's status entries and interrupt, QUEUE_STATUS idle without an error |
| rejected | START_REJECTED set and START_REJECTS one higher |

A port may hold `start_ready` low around the link down. The bench then places only the cycle
in which the START is offered, and the log gives the cycle in which it was taken. The results
on the RTL of commit ea06d41 are listed below.

| Test | Taken at | Outcome | Result |
|---|---|---|---|
| start_two_before_link_down | -2 | LINK_DOWN | pass |
| start_one_before_link_down | -1 | LINK_DOWN | pass |
| start_at_link_down | 0 | none: QUEUE_STATUS reads idle in generation 0 after the write and after the retrain, nothing is written | fail |
| start_one_after_link_down | +20 | processed after the fence | pass |
| start_two_after_link_down | +20 | processed after the fence | pass |

`start_at_link_down` failed on that RTL. Section 8.1 of the specification allows a START to be
lost only while it is a register packet in the link FIFOs, and this one had been taken by the
port. With the fix of commit cfb6782 (a START taken in the cycle of the fence counts as executed
before it) all five tests pass, and `start_at_link_down` ends in LINK_DOWN (run on commit 534075c). The port holds `start_ready` low from the cycle after the link down until 20 cycles
later, so on this RTL the two tests after the link down only show a START that waited for
the fence.

A START fenced before its chain began leaves the generation at 0 here, and the next START
opens generation 1. The tests accept that, because the specification does not say whether a
fenced START has opened its generation.

## ACK between a replay request and its restore

`test_replay_restore.py` runs on the same `tb_desc` with a go-back-N transport and peer of its
own, written from Sections 7.4 and 7.5 of the specification, which place the replay request and
the ACKs at chosen cycles. Queue 4 runs three work requests of 4, 5 and 3 frames. PSNs 0 and 1
are acknowledged and the ACKs from PSN 2 on are lost, so the queue sends PSNs 2 to 9 and waits
at its WINDOW of 8. The transport then asks for a replay from PSN 2 and, a chosen number of
cycles later, takes a late ACK of PSN 3, whose two frame_done reports follow in consecutive
cycles.

The replay must command frames 2 to 9 again. The transport drops the copies of PSNs 2 and 3,
sends PSN 4 onward again, and frames 10 and 11 follow as PSNs 10 and 11. Each test checks the
points below.

| Check | Expected |
|---|---|
| segment commands | the reference up to frame 9, then the reference again from frame 2 |
| frames sent | every PSN carries the segment commands of its own frame |
| PSNs sent after the request | a run of copies from PSN 4, then PSNs 10 and 11 |
| replay requests | exactly one, for PSN 2 |
| status | every work request completes with its status entries, QUEUE_STATUS idle without an error |

The transport has no timer, so a queue that is never sent again fails as a unit that does not
go idle. On the transport unit the timer is held while a replay is unsent, so such a queue
would wait for the next START.

The offset counts the cycles from the replay request to the cycle in which the transport takes
the late ACK, and the reports of an ACK go out one a cycle behind any that are already waiting.
The unit serves frame_done reports ahead of a replay, so the late ACK is taken before the
restore when its first report arrives before the replay job is chosen. Two sweeps are run, as
listed below.

| Tests | Unit at the request | Offsets |
|---|---|---|
| idle_ack_at_N | idle | 0 to 3 |
| busy_ack_at_N | taking the eight reports of a cumulative ACK of queue 9, which arrives a cycle before the request | 0 to 59, first report at +7 to +59 |

The log of each test gives the cycles of the reports, of every S_DONE and of S_REPLAY_JUDGE
with the restore span, the frame count and `restore_fits`. `window_covered` runs last and
checks that each sweep starts with offsets at which the ACK is taken before the restore and
reaches past them. It fails when the sweeps have not run in the same session. The `desc`
target of `tests/rtl/Makefile` runs the module last, and it can be run alone as below (build
in `build/desc/tb_replay_restore`).

```
DESC_TESTS=test_replay_restore DESC_BUILD=tb_replay_restore python3 tests/rtl/desc/run.py
DESC_TESTS=test_replay_restore DESC_BUILD=tb_replay_restore python3 tests/rtl/desc/run.py idle_ack_at_0
```

The results before and after the fix (commit 72cdfad) are listed below. Cycles count from the
request, and the triple gives the restore span, the frame count and `restore_fits` at
S_REPLAY_JUDGE.

| Tests | ACK taken before the restore | 17e6635 | Result | 72cdfad | Result |
|---|---|---|---|---|---|
| idle_ack_at_0 | yes | +18 (8, 6, 0) | fail | +18 (8, 6, 1) | pass |
| idle_ack_at_1 to 3 | no | +6 (8, 8, 1) | pass | +6 (8, 8, 1) | pass |
| busy_ack_at_0 to 47 | yes | +65 (8, 6, 0) | fail | +65 (8, 6, 1) | pass |
| busy_ack_at_48 to 59 | no | +53 (8, 8, 1) | pass | +53 (8, 8, 1) | pass |
| window_covered | | | pass | | pass |

On 17e6635 every test in which the late ACK is taken before the restore fails in the same
way. The restore span from PSN 2 to the highest frame commanded is 8 frames, but the ACK has
already lowered the queue's frame count to 6, so `restore_fits` is false and S_REPLAY_SET only
moves the replay epoch. The unit goes on with frames 10 and 11 instead of frames 2 to 9, the
transport numbers them PSNs 2 and 3 and drops them as acknowledged copies, and PSNs 4 to 9 are
never sent again. Only the first work request completes.

```
offset 0 busy: late ACK before the restore (first report at 7, first S_DONE of queue 4 at 52, S_REPLAY_JUDGE at 65, span, frames, fits (8, 6, 0))
AssertionError: offset 0:
  unit did not go idle: {'state': '0x1', 'running': '0x0', ... 'done_write': '0xc', 'done_read': '0xc', ...}
  PSNs sent after the replay request [], expected copies from 4 then 10 to 11
  queue 4: work requests completed [0], status writes [('0x104000000', '0x1'), ('0x104000004', '0x10001'), ('0x104000008', '0x20001'), ('0x10400000c', '0x30001')]
```

The fix counts the reports of a queue that enter the completion FIFO after its replay request
and bounds the span by the frame count with them added back, which is the count at the request
(Section 7.5). The frame count shown in the log is still the one at the restore. The runner
reports `65 passed, 0 failed`, and the module takes about 2.5 minutes. With the old bound
(`restore_span_q <= {1'b0, c_frames}`) put back in a copy of the fixed engine, the runner
reports `16 passed, 49 failed` again, with the same 49 tests failing.

The same race while a frame error is pending, a request left over from an earlier chain and
an earlier ACK whose reports still wait in the FIFO are tested in `test_races.py` (below).

## Replay and hold races

`test_races.py` runs on the same `tb_desc`. Every check is made at the unit's ports: the
segment commands, the frames that a go-back-N transport and peer written from Sections 7.4
and 7.5 put on the wire and accept in order, the posted writes and QUEUE_STATUS. The unit is
taken as finished when the models are idle and QUEUE_STATUS shows no queue running, so no
internal signal is read. The restore tests use a transport of their own that places the
replay request, the ACKs, a wire loss and an abort at chosen cycles. The hold tests use the
go-back-N transport of `desc_models.py`, whose timer and NAK serve the lost frame.

| Sweep | Race | Expected |
|---|---|---|
| frame_error_ack_at_N | frames 2 to 9 out, PSN 6 lost, frame 7 aborted (frame error pending); replay request for PSN 2, late ACK of PSN 3 N cycles later while the unit takes eight reports of queue 9 | frames 2 to 6 commanded again, the peer gets 0 to 6 once in order, the first work request completes, READ_ERROR at the second one's header, STOPPED with READ_ERROR |
| leftover_ack_at_N | chain A (4 frames) with chain B as pending doorbell, PSNs 2 and 3 unacknowledged; replay request for PSN 2, ACK of PSN 3 N cycles later, which lets the doorbell be taken | chain B sent once after chain A (at most A's frames 2 and 3 commanded again), PSNs 0 to 6 in order, every entry of both chains, idle in generation 1 |
| earlier_ack_lead_N | ACK of PSN 3 taken N cycles before the replay request for PSN 4, its reports behind queue 9's eight reports for N of 1 to 4 | restore at PSN 4, frames 4 to 11 commanded, copies from PSN 4 then 10 and 11 |
| desc_read_hold_delay_N, chain_loop_hold_delay_N, bad_pointer_hold_delay_N | a fault at the frame boundary after a work request of three frames with frame 0 lost; the NAK comes N cycles after frame 1 is sent, before or after the walk reaches the fault | the three frames replayed and delivered once in order, the work request's entries, then the error entry (DESC_READ_ERROR with ID 0, or DONE and ERROR at the link), STOPPED with the code, nothing written before the last report and nothing past the fault commanded |
| frame_error_hold_delay_N | BAD_MAGIC after the work request, frame 1 lost, frame 2 aborted N cycles after its command | the abort replaces BAD_MAGIC: frame 1 replayed by the timer, no DONE entry, READ_ERROR at the header, STOPPED with READ_ERROR |
| link_down_hold_at_N | BAD_MAGIC hold, link down N cycles after the replay request | the writes are the start of the full sequence and none follow the link down, STOPPED with BAD_MAGIC if its entry was written and with LINK_DOWN otherwise, then a new chain runs in generation 2 |
| unfit_replay_hold_at_N | BAD_MAGIC hold, and N cycles after the last command of the work request a request for PSN 0xFFFFFA, whose span of 9 frames fails the bound | only the epoch moves and the hold stays, and a restore still commanding copies ends there, so the lost frame is replayed by the next request, the peer gets PSNs 0 to 2 once in order and the queue stops with BAD_MAGIC |
| acked_copy_fault_delay_N | a work request of six frames at WINDOW 4, frames 0 to 3 delivered and every ACK lost, the timer's replay for PSN 0, and the re-read of descriptor 8 (inside frame 2) failing once; the peer answers the copy of PSN 0 with ACK 3 after a round trip of N cycles, before or after the copy of frame 2 meets the fault | the count never crosses zero, the peer gets frames 0 to 3 once, the commands are frames 0 to 3 and then the copies up to the filler of frame 2, the DESC_READ_ERROR entry at descriptor 8 with no DONE entry, STOPPED with DESC_READ_ERROR |
| acked_before_restore_at_N | the case of acked_copy_fault_delay_N, but the transport takes ACK 3 N cycles after the timer's request, and queue 11 (four frames, ACKs lost) gets a cumulative ACK in the cycle of the request, so its four reports keep the unit from the replay job; up to N = 25 the four reports of ACK 3 are taken before the restore, which still fits because they are added back, and every copy is walked with a count of zero | as for acked_copy_fault_delay_N |
| boundary_copy_fault_delay_N | the same work request with its gathers cut so that descriptor 8 begins frame 2, the ACK of the copy of PSN 0 40 cycles after it, and the failed re-read of descriptor 8 completing N cycles after its request, so that its reports come before the walk finds the fault (count below the two frames still to command) or after it (stop at the report) | the count never crosses zero, the peer gets frames 0 to 3 once, the commands are frames 0 to 3 and then the copies of frames 0 and 1, the DESC_READ_ERROR entry at descriptor 8 with no DONE entry, STOPPED with DESC_READ_ERROR |
| sweeps_cross_the_race | runs last | each sweep but the frame-error and unfit-request holds reached both sides of its race in the session |

CI (`make -C tests/rtl desc`) runs a sample of 42 tests. `make -C tests/rtl
desc-races`, a step of `make release`, runs every point (340 tests). With `DESC_RACES=full`
the runner takes the full sweep:

```
DESC_TESTS=test_races DESC_BUILD=tb_races python3 tests/rtl/desc/run.py
DESC_TESTS=test_races DESC_BUILD=tb_races_full DESC_RACES=full python3 tests/rtl/desc/run.py link_down_hold_at_220
```

The results are listed below, on the RTL of commit 9ffb1c3 and with the fetch fix of review
H1 (commit 96c1951). The full sweep before the fix was run with the link-down sweep to 380
cycles and the ACK sweeps to 59 cycles, and the points added later were run on their own.
After the fix `make -C tests/rtl desc-races` reports `274 passed, 1 failed` in 4 min 53 s,
and `make -C tests/rtl desc` passes in 4 min 10 s with the sample of 26.

| Sweep | Points | 9ffb1c3 | With the fix |
|---|---|---|---|
| frame_error_ack_at | 0 to 59, 60 to 380 by 20 | pass | pass |
| leftover_ack_at | 0 to 59, 60 to 380 by 20 | pass | pass |
| earlier_ack_lead | 1 to 8 | pass | pass |
| desc_read_hold_delay | 0 to 112 by 8 | fail at every point | pass |
| chain_loop_hold_delay, bad_pointer_hold_delay | 0 to 112 by 8 | pass | pass |
| frame_error_hold_delay | 5 to 290 by 15 | pass | pass |
| link_down_hold_at | 0 to 620 by 20 | pass once the bench drops the reads of the fenced slots | pass |
| unfit_replay_hold_at | 0 to 224 by 16 | fail at 224, pass elsewhere | fail at 224, pass elsewhere |

Before the fix the DESC_READ_ERROR hold failed because a replay changed the fetch groups.
The first walk fetched descriptors 0 to 7 and then 8 and 9, and the second read failed. The
replay of frame 0 resumed at the first gather and fetched descriptors 1 to 8 in one read,
which failed as a whole, so the descriptors that the replay needed were unreadable. Nothing
more was commanded, the transport's timer asked for the same replay again and again, and the
queue never stopped.

```
desc_read, delay 8: replay requests [(1500, 0), (3000, 0), (4500, 0), ...]
reads [('0x40', '0x102000200', 256, 1196), ('0x41', '0x102000300', 64, 1209), ('0x40', '0x102000220', 256, 1625), ...]
queues still running: {2: {'running': 1, ..., 'code': 0, 'generation': 1}}
```

A fetch now ends at a 256-byte boundary (Spec. 6.2), so the replay fetches descriptors 1 to 7
and then 8 and 9 again, finds the failed group at descriptor 8, and the queue stops with
DESC_READ_ERROR there. `fetch_chunk_start` in `desc_models.py` follows the same rule.

In the first run of link_down_hold_at_220 to 320 the chain started after the fence in
generation 2 wrote no status and stayed RUNNING. Reads issued before the link down were still
reported as returned by the bench after the fence had emptied the unit's counts, which a port
never does, because the fence empties the ROB slots. The test now marks those reads dropped.

In unfit_replay_hold_at_224 the request arrives while the copy of frame 1 from the NAK's
replay is in the pipeline, so the epoch move drops it. Up to commit f971130 the copy of frame
2 followed in the new epoch, the transport numbered it PSN 1, and the queue never wrote the
BAD_MAGIC entry (review H2). The unit now ends a restore that still has copies to command when
a request fails the bound (`replay_parked` in `desc_engine.sv`, Spec. 7.5), and the timer's
request for PSN 1 restores the queue again. The point is also in the CI sample, and with
this change (commit 366e8fa) `make -C tests/rtl desc-races` reports `275 passed, 0 failed`
in 5 min 32 s.

```
f971130: replays [(1553, 2, 1), (3352, 2, 2)], reports [(1416, 2, 0, 0), (1852, 2, 4, 0), (3612, 2, 5, 0)]
366e8fa: replays [(1553, 2, 1), (3053, 2, 1)], reports [(1416, 2, 0, 0), (3379, 2, 4, 0), (3435, 2, 5, 0)]
```

Each fault below was planted in a copy of `desc_engine.sv` (with `DESC_RTL_ROOT`) and caught.

| Fault | Caught by |
|---|---|
| restore span with a frame error pending taken from the PSNs | frame_error_ack_at_0, _59 |
| restore never fits | earlier_ack_lead_1, _8, leftover_ack_at_0, _59 |
| doorbell taken with frames unacknowledged | leftover_ack_at_0, _59 (PENDING already clear at the request) |
| a restore keeps the descriptor-error hold | chain_loop_hold_delay_64, bad_pointer_hold_delay_64, unfit_replay_hold_at_0 |
| fence posts no LINK_DOWN code | link_down_hold_at_0, _200 |
| frame error does not replace a held descriptor error | frame_error_hold_delay_155 (the abort at 5 lands before the hold) |
| restore bounded by neither 8 frames nor the outstanding count | unfit_replay_hold_at_96 (not at 0) |
| a restore parked by an unfit request is not released by a request that fits | unfit_replay_hold_at_224 (not at 0 or 96) |

## Frame count checker

`tb_desc.sv` watches the 7-bit frame count of the queue rows in `port0`. The first row write of
a test that takes a count from 0 to 127, or from 127 to 0 outside the reset sweep and the end
of a cleanup, is latched with the queue, the state and the path that wrote it (the filler
drop of S_FRAME_FILLER, the cancel taken back at the filler's response in S_FRAME_RESPONSE,
or any other write). `Environment` fails the test at that write, so every module on `tb_desc`
carries the check. A test that clears `frame_count_fatal` gets the message in
`frame_count_fault` and checks the outcome itself, as `acked_copy_fault_delay_N` does.

Each fault below was planted in a copy of `desc_engine.sv` (with `DESC_RTL_ROOT`) and caught.

| Fault | Caught by |
|---|---|
| a frame lowers the count at its first command instead of raising it | single_queue_chain (`frame count written from 0 to 127 by the write below zero in state 25`) |
| S_DONE lowers the count without its guard against zero | acked_copy_fault_delay_200 (`written from 0 to 127 by the write below zero in state 2`, the fourth report of ACK 3 after the stop); every test of `test_desc` and the full `test_replay_restore` sweep still pass |
| the stop at a boundary error only when the count equals the frames still to command | boundary_copy_fault_delay_200 and _240 (`QUEUE_STATUS {'running': 1, ... 'code': 0 ...}, expected STOPPED with DESC_READ_ERROR`, the reports having taken the count to zero before the walk found the fault) |

`acked_copy_fault_delay_N` is a listed miss on the RTL of commit 1fc4dbd. The peer's ACK of the
copy of PSN 0 retires frames 0 to 3, so the count is 0 when the copy of frame 2, which was not
counted again, meets the fault. With the reports before the fault the filler drop writes the
count from 0 to 127, and with the reports between the filler and its response the cancel
does the same. The delays were run at 40, 80, 100 and every cycle from 120 to 150, then at
160, 170, 180, 200 and 300 (seed 1400). From delay 146 the reports come after
the response, the cancel leaves a count of 3, and the queue stops at the reports as expected.
A wrapped count never reaches zero again, so the queue keeps RUNNING with code 0, writes no
entry, and a START is only held as PENDING. A fence stops it with LINK_DOWN, and the next START
runs in generation 2. The frame count run record gives the sequence step by step.

| Delays | Path | Result |
|---|---|---|
| 40, 80, 100, 120 to 133 | filler drop at a count of 0 | fail, RUNNING with no entry until a fence |
| 134 to 145 | cancel at the filler's response at a count of 0 | fail, RUNNING with no entry until a fence |
| 146 to 150, 160, 170, 180, 200, 300 | cancel at a count of 4, stop at the third report | pass |

The second route to a count of zero is run by `acked_before_restore_at_N`. The
transport's model takes placed ACKs through `acks_after_replay` in `desc_models.py`. The
table gives the results on the RTL of release 1.1, run in the tree of commit 05e7007, and with both Q11
guards removed in a copy (`DESC_RTL_ROOT`). On commit 6df0818 `make -C tests/rtl
desc-races` passed 308 of 308 in 14 min 51 s on a loaded machine, and `make -C tests/rtl
desc` passed with its sample of 33. S_REPLAY_JUDGE saw a frame count of 0 and a fitting
restore at N = 1 to 25, and a count of 4 from N = 26.

| N | Reports of ACK 3 | Fixed RTL | Guards removed |
|---|---|---|---|
| 1, 2, 4, 8, 16, 24, 25 | before the restore (S_DONE at +30 to +48, judge at +55) | pass, STOPPED with DESC_READ_ERROR | 4 and 25 fail, `frame count written from 0 to 127 by the filler drop in state 33`, RUNNING with code 0 |
| 26, 27, 28, 32, 40, 48, 56, 64 | after the restore (judge at +31, S_DONE from +59) | pass | 26, 27 and 40 fail the same way |

## Stop at a frame-start fault

The tests below, in `test_races.py`, use a scripted transport (`ScriptedEnvironment`). It
keeps every frame of the current replay epoch and gives only the replay requests and
`frame_done` reports that the test queues, one a cycle, with the frame's own label. The next
descriptor read over a chosen range fails and returns 150 cycles later than other reads, and
every later read of it succeeds. Queue 5 runs work request A (frames 0 and 1, descriptors 0
to 7) and work request B from descriptor 8, the first of a fetch group. Frames 0 to 3 are
sent and nothing is reported. A replay request for PSN 0 then makes the replay read
descriptors 8 on again, and that read fails before any byte of frame 2.

| Sweep | Race | Expected |
|---|---|---|
| count_below_behind_N | B has three frames at WINDOW 4, and the four reports of frames 0 to 3 (ACK 3 of the copy of PSN 0) come N cycles after the request. From 0 to 320 they come before the failed re-read returns (at +326 or +327, +350 at 0 to 40), so the count is 0 with frames 2 and 3 still to command again, and from 340 to 400 after it, so the queue holds and stops at the report of frame 1 | copies of frames 0 and 1 only, the entries of A, then the DESC_READ_ERROR entry at descriptor 8 with ID 0, STOPPED with 0x08 |
| acked_past_fault_at_N | the same with B of frames 2 and 3, so that the reports complete B before the walk finds the fault | as above, with no entry of B |
| reports_after_stop_gap_N | B of two frames, the reports of frames 0 and 1 after the walk has found the fault, those of frames 2 and 3 N cycles after them; then a START of a one-request chain, the reports of frames 2 and 3 again after its first command, and its own reports 400 cycles later | as above, then the new chain in generation 2, its entries only after its own reports |
| link_down_in_restore_N | no fault, the link down N cycles after the copy of PSN 0 is sent; then the START and the reports of frames 0 to 3 after its first command, as above | STOPPED with LINK_DOWN and nothing written, then the new chain as above |

The results on the RTL of commit dbeb496 and with the label fix (commit 1a428c6) are listed
below.

| Tests | dbeb496 | 1a428c6 |
|---|---|---|
| count_below_behind, 0 to 400 by 20 | pass at 0, 200 and 400 (others not run) | pass |
| acked_past_fault_at 0, 100 and 200 | fail at 0, DONE entries of B, then the error entry at descriptor 8 | fail, the same |
| reports_after_stop_gap 0, 4, 40 and 200 | fail at 0 and 200, DONE entries of B; the new chain takes labels 2 and 3 | pass, new labels 4 and 5 |
| link_down_in_restore 0, 10, 40 and 120 | fail at 0 and 40, the new chain's entries before its own reports, then RUNNING for good | pass |

On dbeb496 a stop left next_request at the label that the restore had moved it back to, and
the fence sweep set done_next to that label. The reports of the frames from the cursor on
were taken after the stop and completed work request B, and the next START gave its frames
the labels that the transport unit still held for the old ones. A stop and the fence sweep
now move next_request past the frames still to command again (next_request plus behind), and
a stop that leaves no frame counted and the fence sweep set done_next to the same label.

`acked_past_fault_at_N` is a listed miss (`DESC_MISSES` of `tests/rtl/Makefile`, which
`run.py` requires to fail). The reports of frames 2 and 3 are taken while the restore holds
the write-back, so B is counted complete before the walk finds the fault at its header. The
stop then releases the write-back, which writes B's entries ahead of the error entry at
descriptor 8. The interface document (Section 4.2) expects nothing for B. A fix needs the
completion records to carry the label of the frame that ends each work request, so that the
cleanup can drop the records from the fault on, and it was not made.

Each fault below was planted in a copy of `desc_engine.sv` (with `DESC_RTL_ROOT`) and caught.

| Fault | Caught by |
|---|---|
| the stop compares count less behind with zero (in 7 bits), and a zero count stops only after a cancel | count_below_behind_0, _200 (RUNNING with nothing written); _400 passes |
| a stop keeps behind | count_below_behind_0, _400, reports_after_stop_gap_0 (write-back never released, nothing written) |

## Interrupt moderation

Two further benches cover the moderation unit, and the `desc` target of `tests/rtl/Makefile`
runs both after the tests above.

```
python3 tests/rtl/desc/run_moderation.py
iverilog -g2012 -o build/desc/tb_moderation.vvp rtl/desc/desc_moderation.sv \
    tests/rtl/desc/tb_moderation.sv && vvp -N build/desc/tb_moderation.vvp
```

`run_moderation.py` runs `test_moderation.py` on the same `tb_desc`, so INTR_MODERATION goes
through the register bus and every offer comes from the sequencer. `tb_moderation.sv` drives
`desc_moderation` alone, with the host stalled where a case needs it, and checks every host
write, its order and the delay of each timer write against its timer.

| Test | Covers |
|---|---|
| threshold_and_start | threshold 3 over two STARTs, the count kept by START, the held interrupt written to the latest START's target |
| timer_expiry | threshold 10 with a timer of 2 ticks, one interrupt 2,048 cycles after the first held one |
| error_interrupts | an error entry clears the held interrupts, its interrupt written at once or suppressed by the no-interrupt bit |
| rejected_start_context | the moderation threshold, timer and interrupt target taken at a START and at a START held as pending, kept at a rejected START (the unit's START stage, shared with the weights) |
| tb_moderation | thresholds 0, 1 and 3, timer 0, timer expiry and its timing, errors with and without the no-interrupt bit, START keeping the count and the running timer, START fields shown without the context write, fence and core reset dropping held interrupts, a waiting held write withdrawn, request order against the sequencer's stream, a release decided while the expiry scan holds its queue |

Each fault below was planted in a copy and caught, by `tb_moderation` for the unit faults and by
`run_moderation.py` (with `DESC_RTL_ROOT`) for the others.

| Fault | Caught by |
|---|---|
| threshold reached one table end late | tb_moderation |
| unmasked error keeps the held count | tb_moderation |
| masked error writes an interrupt | tb_moderation |
| fence keeps the held count | tb_moderation |
| timer restarted by every held interrupt | tb_moderation |
| context latched while its write is low | tb_moderation |
| rejected START latched by the START stage | rejected_start_context, queue_weights |
| moderation field left out of the START stage | threshold_and_start, timer_expiry, rejected_start_context |
| held write placed ahead of a sequencer request | tb_moderation |
| request choice not kept while waiting for ready | tb_moderation |
| release left to the sequencer's own target | tb_moderation |
| timer one tick short | tb_moderation |
| scan result kept across a decision, in either stage | tb_moderation |
| queue chosen for a held write not checked again when the write starts | tb_moderation |
| sequencer ignores the hold answer | all three moderation tests |
| masked error interrupt bypasses the unit | error_interrupts |
| INTR_MODERATION not latched at START | threshold_and_start, timer_expiry |
| timer field taken one bit low | timer_expiry |

## Scheduler

`tb_sched.sv` drives `desc_sched` alone, and the `desc` target of `tests/rtl/Makefile` runs it
last. It prints `tb_sched: passed` or stops with `$fatal`, so `vvp` exits non-zero on a failure.

```
iverilog -g2012 -o build/desc/tb_sched.vvp rtl/desc/desc_sched.sv tests/rtl/desc/tb_sched.sv && \
    vvp -N build/desc/tb_sched.vvp
```

A consumer takes each grant after a random number of cycles, 0 meaning in the first cycle it
is offered, and only while the queue is ready, as the engine does. The bench drives
`grant_weight` from its own weight table by the offered queue, as the descriptor unit does from
its LUT RAM. A reference model written from the turn rule of the specification runs alongside,
and the offer (valid and queue) is compared with it in every cycle of every case. The scheduler
registers `ready` before using it, and the model takes readiness a cycle late in the same way.

| Case | Covers |
|---|---|
| round-robin | every weight 1, queues 0, 3, 4 and 15, granted in plain order, with and without consumer delay |
| weights 3:1:2 | queues 1, 6 and 11 in the order 1, 1, 1, 6, 11, 11 and shares of 300, 100 and 200 in 600 grants, at three consumer delays |
| weight 0 | weights 0, 2 and 0 give the order 2, 4, 4, 7 |
| weight 255 | one queue alone keeps being granted, and with a second queue of weight 1 it is granted 255 frames between two of the other's |
| leave at the choice | a queue of weight 4 is not ready for two cycles after its second grant; the scheduler, which sees this a cycle late, offers it a third frame, chooses again, and the turn ends; the next turn of the queue gets its full weight |
| leave while held | the same queue leaves while its third grant is held, and the grant moves on |
| next turn withdrawn | the queue chosen for the next turn leaves before its grant is taken while the queue of the ended turn is ready again; the grant goes to the queue after, never back to the ended turn |
| weight change | queues 2 and 9 of weights 4 and 1, and the weight of queue 2 changed to 2 or to 6 at each cycle from the 3rd to the 40th after the reset, with consumer delays 0 and 2; every turn whose first grant was taken before the change has 4 frames and every later one the new weight. The writes fall after 0 to 4 grants of a turn, each position at least 4 times per setting |
| random | eight rounds of random readiness, weights from 0 to 5 (one round with 200), weight changes, consumer delays and pauses, against the model only |
| reset in mid-turn | a reset after two frames of a weight-3 turn starts again at queue 0 with a full turn |

Each fault below was planted in a copy of `desc_sched.sv` and caught. The exit code was 1 in
every case.

| Fault | Caught by |
|---|---|
| turn never ends (the count of frames left ignored) | model, round-robin, weights 3:1:2, weight 0, weight 255, leave at the choice, next turn withdrawn, reset in mid-turn |
| weight 0 taken as 256 | model, weight 0 |
| frames left not cleared when a new turn is chosen | model, next turn withdrawn |
| turn goes on while its queue is not ready | model, leave at the choice, leave while held, next turn withdrawn |
| turn one frame longer than its weight | model, round-robin, weights 3:1:2, weight 0, weight 255, leave at the choice, reset in mid-turn |
| registered readiness never clears a queue | model, leave at the choice, leave while held, next turn withdrawn |
| turn counted against the weight of the offered queue at each grant, not the weight at its first grant | model, next turn withdrawn, weight change (92 turns) |

## Queue choices

`tb_picks.sv` drives `desc_picks` alone with random candidate sets, sparse and dense, and
pointer moves to every queue for 20,000 cycles, and compares the four registered choices in
every cycle with a model of the rules of Spec. 6.7.4. It prints `tb_picks: passed` or stops
with `$fatal`, and the `desc` target of `tests/rtl/Makefile` runs it after the scheduler bench.

```
iverilog -g2012 -o build/desc/tb_picks.vvp rtl/desc/desc_picks.sv tests/rtl/desc/tb_picks.sv && \
    vvp -N build/desc/tb_picks.vvp
```

Each fault below was planted in a copy of `desc_picks.sv` and caught, with exit code 1.

| Fault | Caught at |
|---|---|
| round robin starts above the pointer instead of at it | cycle 2 |
| write-back pointer set to the served queue instead of the one after it | cycle 6 |

## Lockstep against an earlier unit

`lockstep/run_lockstep.py` runs the unit of the tree beside the unit of another git revision
on every descriptor bench scenario (`test_desc`, `test_moderation`, `test_start_link_down`,
`test_replay_restore` and `test_races` on `tb_desc`, the full race sweeps with
`DESC_RACES=full` as the make target sets it). It copies `rtl/desc` of that revision into the build
folder with every module and package renamed with the prefix `reference_`, and writes a copy
of `tb_desc.sv` in which the reference unit takes the same inputs as `port0`. Before every
rising edge outside reset the bench compares each output port of the two units, the write
port of the state RAM and the write port of the replay point RAM, and the first difference
stops the simulation with `$fatal`, so the test in progress and the module fail. The folder
of the tree under test follows `DESC_RTL_ROOT`, as for the other runners.

```
make -C tests/rtl desc-lockstep DESC_REFERENCE=<revision>
python3 tests/rtl/desc/lockstep/run_lockstep.py --reference <revision> --tests single_queue_chain -- test_desc
```

The run prints for each module whether the units differed, with the first difference, or
whether tests failed their own checks with the units equal, which happens when a test fails in
both units alike. It ends with `lockstep: pass` or names the failing modules and exits
non-zero, and a missing revision, a unit whose output ports differ from the reference's or a
module with no test result fails it. It compares the units only where the benches drive them, so a difference
in a state that no scenario reaches is not found. `report_burst` is left out, with its reason
printed, because a reference with the 64-entry completion FIFO loses reports in it.
