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

Two tests were written from the specification and the finding, on branch tb-k1 over main at
commit acc9b32, and run on the unit of main and on the unit with the fix (commit 685172d on
this branch, a copy of 1937124).

- `replay_with_full_ring` on the descriptor bench (Icarus, seed 191). Queue 10 runs twenty
  single-frame work requests with done-all at WINDOW 8, the completion router holds the
  write-back re-reads, and the peer loses PSN 15.
- `test_replay_with_full_completion_ring` on the top-level testbench (Verilator, seed 112,
  GBN_TIMEOUT 200 ticks, or 204.8 µs). Port 0 queue 0 runs the same kind of chain, the
  completion server holds the re-reads, and the peer loses PSN 15.

On both units the first restore found 16 records in use and a span of two frames, so the case
was made. On the unit of main the copy of PSN 16 was not granted, and it was sent only after
the go-back-N timer asked for a replay from PSN 16, whose restore sets the flag again.

```
main, tb_desc: restore at 2680: 16 records in use, 2 frames behind
main, tb_desc: restore at 6951: 16 records in use, 1 frames behind
main, tb_desc: AssertionError: [(2651, 10, 15), (6922, 10, 16)]
main, tb_top:  2 replay requests at cycles [34961, 55328], expected the NAK's alone
main, tb_top:  the copy of PSN 16 ended 220394 ns after the copy of PSN 15, more than half the go-back-N timeout
main, tb_top:  QUEUE_REPLAYS reads 2, expected 1
fix,  tb_desc: work request start at 2899: 16 records in use, 1 behind, in-work-request flag 0
fix,  tb_top:  replay requests [(34961, 0)], full-ring restores [(34989, 0)], work requests started with the ring full and frames behind [(35266, 0)]
```

The results are given in the table below.

| Test | Unit of main | With the fix |
|---|---|---|
| `replay_with_full_ring` | fail, replay requests for PSNs 15 and 16, 4,271 cycles apart | pass, one request |
| `test_replay_with_full_completion_ring` | fail, two requests, QUEUE_REPLAYS 2, copy of PSN 16 220.4 µs after PSN 15 (41 s) | pass (28 s) |

In both runs on the unit of main the wire carried the same PSNs as with the fix (0 to 16, then
15 to 19), every status entry was written and the queue ended idle without an error. The
queue therefore lost one go-back-N timeout, not its work. The review row expects the queue to
wait for a fence, which did not happen here. At the top level the second request came 20,367
core cycles (217 µs) after the first, about one GBN_TIMEOUT. That fits Spec. 7.4, where the
commit of the copy of PSN 15 ends the unsent state and restarts the timer, but the transport
unit was not traced.

## Not run

A span of three or more work requests, in which each work request after the first would cost
one more timeout on the unit of main, was not run. Neither was a replay from the timer, a
WINDOW other than 8 or a ring filled by held ACKs. The go-back-N model of the descriptor bench
does not hold its timer while a replay is unsent, so only the top-level run shows the
transport unit's own timer. `make all`, `make short` and the coverage run were not run with
the new test.
