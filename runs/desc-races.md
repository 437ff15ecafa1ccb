# Descriptor unit race sweeps

## What was run

`tests/rtl/desc/test_races.py` was run on the descriptor bench (`tb_desc`, Icarus) on commit
9ffb1c3, the release RTL with the new tests, and again after the fetch fix of commit 96c1951.
It sweeps the replay restore with a frame error pending, a request left over from a chain
whose doorbell is then taken, and an earlier ACK whose reports still wait in the report FIFO,
and the descriptor-error hold with DESC_READ_ERROR, CHAIN_LOOP, BAD_POINTER, a frame error, a
link down and a request that fails the restore bound. Every check is made at the unit's ports.
Three top-level tests of the holds were run in Verilator, on 9ffb1c3 and on 96c1951.

## DESC_READ_ERROR during a hold

On 9ffb1c3 every point of `desc_read_hold_delay` failed the same way. The header after a work
request of three frames opens the table's second fetch group (descriptors 8 and 9), and that
read fails, so the queue holds at descriptor 8 while frame 0 is replayed. The replay resumes
at the first gather, and its fetch ran from descriptor 1 to descriptor 8 because a fetch then
ended only at a 512-byte boundary. That read failed as a whole, the descriptors of the replay
were unreadable, and nothing was commanded again.

```
desc_read, delay 8: replay requests [(1500, 0), (3000, 0), (4500, 0), ...]
reads [('0x40', '0x102000200', 256, 1196), ('0x41', '0x102000300', 64, 1209), ('0x40', '0x102000220', 256, 1625), ...]
queues still running: {2: {'running': 1, ..., 'code': 0, 'generation': 1}}
```

At the top level the transport unit holds the timer of an unsent replay, so queue 0 of
`test_hold_desc_read_error_and_chain_loop` sent PSNs 0 to 2 once and stayed RUNNING.

```
port 0 source queue 0: PSNs on the wire [0, 1, 2], delivered [0]
AssertionError: queues still busy after 3000000 ns: [(0, 0, {'running': True, ..., 'error_code': 0, 'generation': 1})]
```

The fix ends every descriptor fetch at a 256-byte host boundary (`fetch_to_window` in
`desc_engine.sv`, Spec. 6.2), so the groups are the same from any start. The bench's reference
walk and the reference model's fetch follow the same rule.

| Run | 9ffb1c3 | 96c1951 |
|---|---|---|
| `desc_read_hold_delay`, 15 points | 15 fail | 15 pass |
| `test_hold_desc_read_error_and_chain_loop` | fail (queue 0 busy after 3 ms) | pass, 32 s |
| `make -C tests/rtl desc-races`, 275 tests | | 274 pass, 1 fail, 4 min 53 s |
| `make -C tests/rtl desc` with the sample of 26 | | pass, 4 min 10 s |
| `test_hold_bad_pointer_and_frame_error`, `test_hold_link_down` | | pass, 43 s each |
| nine earlier top-level tests of descriptors and replays | | pass |
| reference-model and script unit tests | | 2,437 pass |

## Planted faults

Seven faults planted in copies of `desc_engine.sv` were each caught by the bench (listed in
`tests/rtl/desc/README.md`). Two of them were also built into the top level and caught there:
with a frame error no longer replacing a held descriptor error,
`test_hold_bad_pointer_and_frame_error` fails with queue 1 still busy after 3 ms, and with no
LINK_DOWN code written at a fence, `test_hold_link_down` reads the queue STOPPED with code
0x01 instead of 0x0B.

## Other failures

`link_down_hold_at_220` to `_320` first failed after the fence, with the restarted chain
never writing its status. The bench still reported reads of the fenced queue as returned
after the fence had emptied the unit's counts, which a port never does. With those reads
marked dropped all 32 points pass.

`unfit_replay_hold_at_224` failed on 96c1951 and f971130 (review H2). The request arrives
while the copy of frame 1 from the NAK's replay is in the pipeline, its epoch move drops that
copy, and the copy of frame 2 followed in the new epoch and was numbered PSN 1. Commit 366e8fa
ends a restore that still has copies to command when a request fails the bound
(`replay_parked` in `desc_engine.sv`, Spec. 7.5), so the queue sends nothing until the
timer's request for PSN 1 restores it again. The point now passes, in 2 s, and has joined the
CI sample. With the park planted so that a request that fits does not release it, the point
fails with only PSN 0 delivered and the timer asking for PSN 1 every 1,500 cycles.

```
f971130: replays [(1553, 2, 1), (3352, 2, 2)], reports [(1416, 2, 0, 0), (1852, 2, 4, 0), (3612, 2, 5, 0)]
366e8fa: replays [(1553, 2, 1), (3053, 2, 1)], reports [(1416, 2, 0, 0), (3379, 2, 4, 0), (3435, 2, 5, 0)]
```

| Run on 366e8fa | Result |
|---|---|
| `make -C tests/rtl desc-races`, 275 tests | 275 pass, 5 min 32 s |
| `make -C tests/rtl desc` with the sample of 27 | pass, 5 min 33 s (load average about 15) |
| `test_hold_*` and `test_replay_*` at the top level, and `test_desc_error_after_lost_frame`, `test_late_ack_after_fence` | 14 pass, 621 s one at a time |
| `make lint` | clean |
| `desc` synthesized alone (`scripts/synth.tcl`) | 6,193 LUT4, 4,320 flip-flops, 10 DP16KD, against 6,121, 4,304 and 10 on f971130 |

## Not run

The rate runs, synthesis, place and route and the full top-level list were not run on
96c1951. A fetch that starts inside a 256-byte block now reads fewer descriptors, which adds
descriptor reads, and its effect on the rates was not measured. On 366e8fa only the runs in
the table above and the descriptor unit synthesized alone were made. CI, the rate runs, place
and route and the rest of the top-level list were not run, and no test places a stop, a fence
or a new generation while a restore is parked.
