# Replay with a full completion ring

## Cause

Review row K1 (review Section 12) describes a replay that starts while all 16 completion
records of a queue are in use. The restore sets the in-work-request flag, so the first copy
is granted. The copy that starts the next work request then meets the record term of
`ready_next` in `desc_rows` (a frame that starts a work request needs a free record), and no
write-back runs while frames are behind, so the queue is not ready. A replayed copy pushes no
record (Spec. 6.7.3), so the term should not apply while frames are behind. The fix adds
`behind != 0` to that term.

## What was run

Four tests were written from the specification and the finding, on branch tb-k1 over main at
commit acc9b32, and run on the unit of main and on the unit with the fix (commit 685172d on
this branch, a copy of 1937124).

- `replay_with_full_ring` on the descriptor bench (Icarus, seed 191). Queue 10 runs twenty
  single-frame work requests with done-all at WINDOW 8, the completion router holds the
  write-back re-reads, and the peer loses PSN 15.
- `replay_with_full_ring_tail_dropped` on the same bench, with PSN 14 lost instead. The span
  then holds work requests 14 to 16, and the frame of 16 is still before the transport's
  framer when the epoch moves, so it is dropped without a PSN.
- `test_replay_with_full_completion_ring` on the top-level testbench (Verilator, seed 112,
  GBN_TIMEOUT 200 ticks, or 204.8 µs). Port 0 queue 0 runs the same kind of chain, the
  completion server holds the re-reads, and the peer loses PSN 15.
- `test_replay_with_full_ring_tail_dropped` on the top-level testbench (seed 112), the same
  chain with a round trip of 150 µs and PSN 14 lost, so that the frame of message 16 is still
  in the pipeline at the NAK.

On both units the first restore found 16 records in use and a span of two frames (three with
PSN 14 lost), so the case was made. With PSN 15 lost, on the unit of main the copy of PSN 16 was not granted, and it was sent only after
the go-back-N timer asked for a replay from PSN 16, whose restore sets the flag again.

```
main, tb_desc: restore at 2680: 16 records in use, 2 frames behind
main, tb_desc: restore at 6951: 16 records in use, 1 frames behind
main, tb_desc: AssertionError: [(2651, 10, 15), (6922, 10, 16)]
main, tb_top:  2 replay requests at cycles [34961, 55328], expected the NAK's alone
main, tb_top:  the copy of PSN 16 ended 220394 ns after the copy of PSN 15, more than half the go-back-N timeout
main, tb_top:  QUEUE_REPLAYS reads 2, expected 1
main, tb_desc: (PSN 14 lost) replay requests [(2606, 10, 14), (6917, 10, 15)], ..., frames dropped (number, label) [(16, 16)]
main, tb_desc: (PSN 14 lost) AssertionError: unit did not go idle: {'state': '0x1', 'running': '0x400', ...
main, tb_top:  (PSN 14 lost, 150 us) PSNs on the wire [0, 1, ..., 13, 14, 15, 14, 15], delivered [0, 1, ..., 15]
main, tb_top:  (PSN 14 lost, 150 us) AssertionError: frames missing after 6000000 ns: port 0 queue 0: 16/20
fix,  tb_desc: work request start at 2899: 16 records in use, 1 behind, in-work-request flag 0
fix,  tb_top:  replay requests [(34961, 0)], full-ring restores [(34989, 0)], work requests started with the ring full and frames behind [(35266, 0)]
```

The results are given in the table below.

| Test | Unit of main | With the fix |
|---|---|---|
| `replay_with_full_ring` | fail, replay requests for PSNs 15 and 16, 4,271 cycles apart | pass, one request |
| `replay_with_full_ring_tail_dropped` | fail, requests for PSNs 14 and 15, then none, and queue 10 still RUNNING 60,000 cycles after the re-reads were released | pass, one request |
| `test_replay_with_full_completion_ring` | fail, two requests, QUEUE_REPLAYS 2, copy of PSN 16 220.4 µs after PSN 15 (41 s) | pass (28 s) |
| `test_replay_with_full_ring_tail_dropped` | fail, PSNs 0 to 15 and the copies of 14 and 15 on the wire, PSN 16 never sent, 16 of 20 frames after 6 ms (317 s) | pass, one request, two `full_start` events (226 s) |

The outcome on the unit of main depends on whether every frame of the span has a PSN. When
it has, as in `replay_with_full_ring` and at the top level, each work request of the span after
the first waits for a timer replay of its own, whose restore sets the flag again. The wire then
carried the same PSNs as with the fix (0 to 16, then 15 to 19), every status entry was written
and the queue ended idle without an error, one go-back-N timeout late. At the top level the
second request came 20,367 core cycles (217 µs) after the first, about one GBN_TIMEOUT. A top-level run with
PSN 14 lost, a copy of the test not kept, gave three requests, 21,125 and 20,352 cycles apart, and
QUEUE_REPLAYS 3. When the last frame of the span was dropped before it was numbered, as in
`replay_with_full_ring_tail_dropped` on both benches, the timer's request for PSN 15 is the
last, because nothing is unacknowledged once PSN 15 is, and the queue waits for a fence as the
review row says (Spec. 7.5). At the top level the tail is dropped only when the data round
trip is long against the wire time of a frame. With seed 113 instead of 112 PSN 16 reached the
wire before the NAK at the same round trip, and the test failed on its own check of that.

## Not run

A replay from the timer, a WINDOW other than 8 and a ring filled by held ACKs were not run.
The go-back-N model of the descriptor bench
does not hold its timer while a replay is unsent, so only the top-level run shows the
transport unit's own timer. `make short` passed with the two probe events added to
`tb_top.sv` (170 s). `make all` and the coverage run were not run with the new test.
