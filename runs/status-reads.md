# Status read marks of the completion records

## Cause

`desc_reads` kept one mark per queue, and the sequencer marked the queue at every `S_DONE`
with the issue count of that cycle. The write-back of a queue waited for the last mark
(`back_wanted` = `back_row` & `reads_settled`), so the status of a work request also waited for
every read that the queue had issued for later work requests by the time of the last report.
While the queue kept streaming, each report moved the mark on, no record was written back and
the ring of 16 completion records filled. The ring term of `ready_next` then kept the queue
from starting its next work request, a condition that Spec. 6.1 did not list.

## Fix

Each completion record of a first walk now keeps its own issue mark, written by
`S_FRAME_RECORD` into a LUT RAM of `desc_reads` at {queue, ring index}. The head record's mark
is read at `S_BACK_START` and judged against the queue's return count in `S_BACK_HEAD_WAIT`.
`S_BACK_HEAD` takes the record only when its reads have returned, and otherwise marks the queue
with the record's own count, so the write-back waits on the existing flag. Reports on a running
queue without error no longer mark. Stops, replayed frames and reports of a queue in error
still mark the whole queue, and no write-back of a queue is chosen while its frame job commands
a replayed frame. A return that leaves a queue with no read out now also clears its wait,
which bounds the false wait of a record judged 64 or more returns after it settled. The ring
term of `ready_next` stays and is a rule of Spec. 6.1.

A first fix held every pending mark in `desc_reads`, the two oldest in registers and the rest
in a FIFO, so that a record settled at the return that reached it. It was correct in the bench
but cost too much and was dropped.

| Version of `desc_reads` | desc LUT4 | seed 1 Fmax | worst path |
|---|---|---|---|
| FIFO of 16 marks per queue, counters in flip-flops | 7,037 | 93.29 MHz | return queue, FIFO read, compare |
| same with the two oldest marks in registers | 7,531 | 84.57 MHz | return queue, FIFO read, next-mark load |
| mark per record, judged at the write-back (kept) | 6,082 | 129.38 MHz | not in `desc_reads` |

## Link protocol model

The model was brought to the rule first (commit 48acffc). `make model` passed every run and
caught every broken variant in about 35 min at a load average of about 12:

```
link_two_requests                  pass        12 s     23 s  968527 states, 5101448 rules fired
link_one_record                    pass         3 s      6 s  294385 states, 1357975 rules fired
link_two_requests_bound            pass        12 s     25 s  989455 states, 5210914 rules fired
link_status_before_reads_two_requests caught       0 s      1 s  6923 states, 20398 rules fired  Assertion failed: ...: done status posted while a read of the work request is outstanding
link_status_wrong_request          caught       1 s      0 s  30020 states, 102194 rules fired  Assertion failed: ...: done status posted while a read of the work request is outstanding
link_status_waits_for_queue        caught      19 s     19 s  957127 states, 4682908 rules fired  cover "done status posted while a later work request has a read out" not hit
```

With PROGRESS_BOUND one lower the good model failed its bound in `link_progress_one_start`
(31), `link_fault_progress` (44) and `link_fault_start_progress` (37). The same check of
`link_progress` (38) with one thread reached the CPU limit of 300 s undecided.

The counterexample of `link_status_wrong_request`: both frames of work request 0 are read and
sent, only the first is acknowledged, the walk issues frame 0 of work request 1, the timer
replays frame 1 of work request 0, the ACK of the first copy arrives, and the status of work
request 0 is posted while the replayed read is out. Two work requests with two STARTs ran past
the CPU limit of 600 s and is not a run.

## Descriptor unit

`make -C tests/rtl desc` passed: test_desc 24 of 24, moderation 4 of 4, the scheduler and pick
benches, start at link down 5 of 5, restore sweep 20 of 20, and the race sample 42 passed with
the 2 listed misses `acked_past_fault_at_0` and `_200` failing as listed, as before.
`make -C tests/rtl desc-sweeps` passed: every race point 346 passed with the 3 listed misses
`acked_past_fault_at_0`, `_100` and `_200` failing as listed, the restore sweep at every offset
65 of 65, and `pending_start_at_fence` and `weight_change_in_turn`.

The new test `status_before_later_reads` fails on the previous RTL:

```
AssertionError: entries written ahead of the next work request's reads: set(), first entry {0: 3444, 1: 3533, 2: 3700, 3: 3880, 4: 4070, 5: 4239}, last return {0: 2082, 1: 2345, 2: 2591, 3: 2847, 4: 3106, 5: 3356}
```

Every entry came after the last read of the last work request had returned. With the fix it
passes. The bench's data-read model now fails a test when one queue has more than 64 reads out,
and it did so on the same test with every read held for 3,000 cycles:

```
AssertionError: queue 4 has more than 64 data reads out
```

## Top level

`make -C tests/tb short` passed on the branch: `test_single_frame_smoke` and
`test_short_frames`, and the hold sample of four points with both sides of its race reached.

## Size and timing

The unit was synthesized and placed out of context with `tests/rtl/desc/desc_ooc.sh` on the
tree of main (f34baf8) and on this branch, seeds 1 to 3, against 125 MHz.

| | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|
| before | 5,884 | 513 | 102 | 4,195 | 11 | 133.83 MHz | 134.39 MHz | 129.99 MHz |
| after | 6,082 | 525 | 136 | 4,217 | 11 | 129.38 MHz | 123.96 MHz | 123.52 MHz |

`desc_reads` alone went from 299 to 439 LUT4 and from 10 to 44 DPR16X4, 32 of them the record
marks. The mark RAM carries `ram_style = "distributed"`, because Yosys otherwise takes its
registered read into one more EBR per port. Seeds 2 and 3 miss 125 MHz by 0.07 and 0.10 ns on
paths of the sequencer that the change did not touch (`step` into the state RAM address,
`queue_hot` through `done_replace_c` into the current row). All three seeds meet the core clock
of 93.75 MHz.

One whole port was also placed out of context with `tests/rtl/port/port_ooc.sh 1`. Its
core_clk reached 122.41 MHz against 125 (eth_tx_clk 209.07, eth_rx_clk 229.20 MHz against
167), where the release 1.2 RTL gave 128.83 MHz on seed 1. The worst path, 8.17 ns with 6.33 ns
of routing, runs from `queue_hot` through `done_replace_c` into the current row, which the
change did not touch. Seeds 2 and 3 of the port were not run.

```
ERROR: Max frequency for clock   'core_clk': 122.41 MHz (FAIL at 125.00 MHz)
```

## Not run

The full top-level directed set, `make rates` and a place and route of the whole design were
not run. No top-level test of the round-robin case was written or run. The record marks were
not model checked at the cycle level, and a record judged 64 or more returns after it settled
was not reached in any test.
