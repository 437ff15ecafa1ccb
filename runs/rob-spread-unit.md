# Partly received reads in the ROB bench

## 1 Checks

The ROB bench (`tests/rtl/port/rob_tb.sv`) keeps a model of the slots partly
received (Spec. 6.5) from the allocations and piece events at the ROB's
inputs. A slot enters the count with the piece that leaves its byte count
above zero and below its length, and leaves it with the piece that completes
it, an error completion included. An OK piece of length 0, a piece for a slot
that is free or complete and a piece that would overflow the slot do not
change the count. A link down clears the model. In every cycle the bench
compares `reads_spread` with the model's count of `SPREAD_DELAY` edges
before, and `slot_complete` with the model's completions of `PIECE_STAGE`
edges before.

The RTL meets the delay of Spec. 6.5 when the piece stage is timed by its
own output, `slot_complete`. That register is loaded 2 edges after the edge
that takes the piece event, the count 1 edge later and `reads_spread` 1 edge
after the count, so `PIECE_STAGE` is 2 and `SPREAD_DELAY` is 4. If the piece
stage is read as the cycle in which the piece sits in the ROB's second piece
register, the flag comes three cycles after it, not two. The RTL comment
("one cycle behind the piece stage") takes the first reading.

The directed cases below run after the fence sweep, each from a link down.
Every change of `reads_spread` that a case expects is also checked by hand
at exactly `SPREAD_DELAY` edges after its piece event.

| Case                                | Traffic and expected flag                                                                  |
|-------------------------------------|--------------------------------------------------------------------------------------------|
| single-piece reads                  | 16 reads outstanding, 5 ending with a lone error, and a descriptor piece on one slot; never high |
| first piece to last piece           | 7 reads held open, an eighth raises the flag with its first piece, 7 back-to-back and 3 spaced pieces and an OK piece of length 0 keep it, the last piece drops it |
| error completion after data         | 8 open reads, an error after data drops the flag, a lone error does not raise it, an error after two data pieces drops it again |
| eight reads partly received         | high at the eighth open read and not before, held with nine, one completion keeps it, the second drops it, a piece for a complete read raises `protocol_error` and no count |
| link down                           | low from the link down edge with 10 reads open, 7 new reads keep it low, the eighth raises it; the eighth first piece 0 to 5 edges before a link down raises it only at 5, for one cycle |
| ok_zero_piece (listed miss)         | 7 open reads and an OK piece of length 0 on an eighth must leave the flag low               |

The random traffic of the bench already serves its pieces in random order
across every allocated slot. Its two phases held up to 53 to 57 slots partly
received and took the flag across the threshold 43 to 65 times a run. The
bench fails if a traffic run never holds more than eight or never crosses the
threshold both ways.

## 2 Results

The runs below were made on the tree of commit 4dc3d61, whose RTL is that of
470bd61.

| Command                                         | Result                                                        |
|-------------------------------------------------|---------------------------------------------------------------|
| `make -C tests/rtl port` (Verilator 5.046)      | 10 of 10 passed, 3 min 3 s with every bench built, ok_zero_piece failed as listed in both ROB seeds |
| `tests/rtl/port/run.sh icarus 1 2` (Icarus 13.0) | 10 of 10 passed, 60 s, ok_zero_piece failed as listed in both ROB seeds    |
| `vvp` of the ROB bench, seed 3 (Icarus)          | passed                                                        |
| `tests/rtl/port/mutate.sh`, the 18 ROB mutants   | 18 of 18 caught                                               |

The Verilator seeds printed these lines.

```
traffic: at most 54 reads partly received, reads_spread high in 18205 of 29186 cycles, 43 rises, 43 falls
MISS ok_zero_piece: 47 errors, failed as listed
spread: 6 cases, reads_spread high in 262 cycles, 8 rises
PASS rob_tb seed 1: 2068 slots, 21105 words, ok_zero_piece failed as a listed miss
```

## 3 Listed miss

The ROB opens a slot on any piece that finds its count at zero and does not
complete it, so an OK piece of length 0 on a fresh slot counts it. The slot's
first data piece then finds the count still at zero and counts it again, and
only one close follows. A single-piece read after such a piece is never
closed. Each OK piece of length 0 on a fresh slot therefore adds one to the
count until the next link down, against Spec. 4.4, which gives such a piece
no effect. Read from its RTL, the completion router passes an OK completion
of length 0 on as a piece event of 0 bytes, which no run has checked. In the bench the flag rose with seven reads open and
fell three cycles late.

A scratch copy of `rtl/port/rob.sv` that also requires `piece_sum` to be
non-zero for the open passed every check of the bench on seed 1 and failed
only with "ok_zero_piece passed, but is listed as a miss", which is the
check of the listed miss seen to fail. The RTL was not changed.

## 4 Planted faults

Each mutant of `tests/rtl/port/mutate.sh` is one edit of a copy of the RTL,
run on Icarus with seed 1. The table gives the cases that failed besides the
traffic, which failed for all six.

| Mutant                    | Edit                                             | Directed cases that failed                                  |
|---------------------------|--------------------------------------------------|-------------------------------------------------------------|
| `rob_spread_threshold_7`  | `SPREAD_READS` 7                                 | first to last, error after data, eight reads, link down, link down sweep |
| `rob_spread_threshold_9`  | `SPREAD_READS` 9                                 | the same, and ok_zero_piece passed while listed as a miss   |
| `rob_spread_error_close`  | no close on an error completion                  | error after data                                            |
| `rob_spread_link_down`    | count not cleared at link down                   | every case                                                  |
| `rob_spread_single_open`  | open on a piece that completes its slot          | single-piece reads, error after data                        |
| `rob_spread_single_close` | close on a completion that found the count at zero | single-piece reads, error after data                      |

The first lines of two of them show the traffic check.

```
mutant rob_spread_threshold_9: caught (ERROR 605000: traffic: reads_spread 0 expected 1 (8 partly received 5 edges before), slot_complete 0 expected )
mutant rob_spread_error_close: caught (ERROR 12695000: traffic: reads_spread 1 expected 0 (7 partly received 5 edges before), slot_complete 1 expecte)
```

The 12 earlier ROB mutants were still caught, `rob_bypass` now first by the
`slot_complete` timing check. The bench's own constants were also planted in
scratch copies on Icarus, seed 1. `SPREAD_DELAY` 3 and 5 failed with 138 and
143 errors in every case that moves the flag and in the traffic, and
`PIECE_STAGE` 1 with `SPREAD_DELAY` kept at 4 failed with 100 errors on
`slot_complete`.

## 5 Not run

The mutants and the planted constants ran on Icarus only and with one seed.
The top-level testbench, `make lint` and the rate runs were not run, because
no RTL changed. No case has an overflowing first piece, for which Spec. 4.4
gives a protocol error. Read from the RTL, the ROB counts such a slot until
the link down that follows.

## The OK piece of length 0, mended

`rtl/port/rob.sv` now opens a slot's partly received count only on a piece
that brings bytes (`piece_q_bytes != 0`), as Spec. 4.4 gives an OK piece of
length 0 no effect. The ROB bench's `ok_zero_piece` is a plain case, and the
listed-miss bookkeeping of the bench is gone with it.

| Run | Result |
|-----|--------|
| rob_tb seed 1 (Icarus 13.0) on the bench with the plain case, RTL before the mend | FAIL, 47 errors, the first `ok_zero_piece: OK piece of length 0 on a fresh read: reads_spread 1, expected 0` |
| rob_tb seed 1 (Icarus 13.0), RTL after the mend | PASS, 2067 slots, 25498 words, spread 6 cases |
| `make -C tests/rtl port` (Verilator 5.046), RTL after the mend | 10 of 10 passed |

The other users of the piece stage were read for the same assumption: the
ROB's count and flag update adds 0 bytes and leaves the slot open, the
descriptor unit's slots (`rtl/desc/desc_slots.sv`) add the piece to the count
and compare the sum with the length, and the completion router
(`rtl/hlink/cpl_router.sv`) forwards the piece with its byte count. None of
them counts a first piece apart from its bytes.
