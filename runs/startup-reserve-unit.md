# Start-up reserve in the transport bench

## 1 Tests

The start-up reserve of commit d2c278c (Spec. 7.7) is checked by six tests in
`tests/rtl/xport/test_xport.py`. A probe in the bench stamps, in `eth_tx_clk`
cycles, the cycle in which each frame's commit count reaches the MAC
(`frames_committed_seen`), each `frame_take` and each `frame_sent`, and the
`core_clk` time at which `occupancy` first reaches 496 beats. A frame's wait is
the number of cycles from the first of these to the second. The bench writes
payload beats one at a time, so it can slow a frame down, stall it, or hold its
last beat until a chosen number of cycles after the previous frame ended. The
streaming tests also check, at each frame's whole cycle, that `filling` was
high, so that a frame was being written behind it.

The tests ran on Verilator 5.046 and Icarus with cocotb 2.1.0, and every figure
below was the same in both simulators.

| Test                               | Case                                                              | Result                                                               |
|------------------------------------|-------------------------------------------------------------------|----------------------------------------------------------------------|
| `reserve_lone_jumbo_after_reset`   | one 4,096-byte frame after reset, nothing behind it               | started 0 cycles after it was whole                                  |
| `reserve_waits_for_nearly_full`    | second jumbo frame fed one beat every 16 `core_clk` cycles        | waited 39.85 µs, started 26.7 ns after the fill point, frames 4,166 cycles apart |
| `reserve_ends_at_hold_limit`       | second jumbo frame stalled 60 µs after 50 beats                   | waited 6,464 cycles                                                  |
| `reserve_ends_at_two_whole_frames` | 200 and 300-byte frames 5 µs apart, a third frame held behind     | waited 650 cycles, started in the cycle the second was whole         |
| `reserve_not_while_streaming`      | 1,000-byte frames whole 1,249, 40, 3,125, 3,900 and 3,999 cycles after the last end | no wait                                            |
| `reserve_after_quiet_gap`          | 600-byte frames, one whole 4,200 cycles after the last end        | that frame waited 800 cycles for the next, later frames did not wait |

The fill check allows one `core_clk` cycle and three `eth_tx_clk` cycles
(34.7 ns) for the registered flag and its two-flop synchronizer, and the other
checks allow 2 cycles. The wire interval of 4,166 cycles is the preamble, the
4,146-byte frame and the 12-byte gap, so the second frame leaves no idle wire
after the first. The streaming gaps hold `QUIET_CYCLES` to between 4,000 and
4,200 cycles.

All 43 transport tests passed with `make -C tests/rtl xport` in 90.6 s, the
six new ones in 6.8 s of it. No earlier transport test changed its outcome
under the reserve.

## 2 Planted faults

`tests/rtl/xport/reserve_plants.py` copies the tree into `build/`, changes one
line of the MAC or the frame FIFO in the copy, runs the six tests, and passes
only if exactly the listed tests fail. All seven plants failed exactly their
listed tests in both simulators.

```
python tests/rtl/xport/reserve_plants.py verilator --jobs 2
reserve_plants.py: 7 of 7 plants failed exactly their listed tests
```

| Plant            | Change                                  | Failing tests and first assertion                                                                     |
|------------------|-----------------------------------------|-------------------------------------------------------------------------------------------------------|
| `hold_half`      | `HOLD_CYCLES` 3,232                     | hold limit: "first frame waited 3232 cycles, limit 6464"; nearly full: "the FIFO never held 496 beats, the first frame waited 3232 cycles" |
| `quiet_short`    | `QUIET_CYCLES` 3,584                    | streaming: "frame 4, whole 3899 cycles after the last end, waited 6464 cycles"                       |
| `quiet_long`     | `QUIET_CYCLES` 4,608                    | quiet gap: "frame 2 waited 0 cycles and started -800 cycles after frame 3 was whole"                 |
| `quiet_at_reset` | `quiet_count` cleared by reset          | nearly full, hold limit ("first frame waited 0 cycles"), two whole ("started -650 cycles after the second was whole") |
| `no_filling`     | `filling` left out of `hold`            | lone frame: "lone frame started 6464 cycles after it was whole"; nearly full: "started 11882.7 ns after the FIFO reached 496 beats" |
| `no_two_whole`   | `frame_behind` left out of `hold`       | two whole: "first frame started 5815 cycles after the second was whole"; quiet gap: "frame 2 waited 6464 cycles" |
| `fill_early`     | `NEARLY_FULL` DEPTH - 64                | nearly full: "the FIFO never held 496 beats, the first frame waited 3958 cycles"                      |

The script itself failed, as it must, on a plant whose text is not in the file
and on a plant given the wrong set of failing tests.

## 3 Not checked

No test puts a replayed copy behind a quiet wire, so the reserve of a replay
is not tested. The term `!info_empty` of `frame_following` has no test of its
own, because the framer takes waiting information within a few cycles and no
test keeps it idle with information queued. The top-level testbench was not
run on this RTL, and the plant script is not part of CI.
