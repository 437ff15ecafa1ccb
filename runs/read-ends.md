# Sixteen-queue random-order wait

## 1 Cause

The sixteen-queue random-order load (`test_rate_any_order_all_queues`,
seed 31) had one interval of 38.99 µs on port 2, from queue 1's first
frame to queue 2's. The slow-read rule of Spec. 11.9 did not excuse it,
because every read that the frame waited for seemed to have ended by
458.72 µs, 54.2 µs before the frame started. That figure was wrong. The
testbench took a read's end from the first piece after its MRD that carried
the last flag. With pieces cut at 64-byte host boundaries, the last flag
sits on the piece at the read's end address, and the random bridge sends
the pieces of one read in any order. The flagged piece can therefore leave
long before the piece that completes the read.

Traces in the RTL of port 2 (patch `runs/read-ends-trace.patch`, applied
to a74775f) show where the frame's data waited. The frame's seventh ROB
slot holds a 395-byte read (tag 257, host address 0x811f275, MRD at
425.29 µs): an 11-byte piece and six of 64 bytes. Its piece with the last
flag reached the ROB at 447.64 µs, but one middle piece of 64 bytes was
passed over by the bridge until 510.6 µs and reached the ROB at
511.12 µs, 85.8 µs after the MRD. The ROB retired the frame's last nine
slots from 511.45 to 512.85 µs, the framer committed the frame at
512.88 µs and the MAC took it at 512.93 µs. No stage of the adapter held
data that had arrived.

| Event (port 2, queue 2, PSN 0)                         | Time (µs) |
|--------------------------------------------------------|-----------|
| MRD of the read of tag 257 (395 bytes)                 | 425.29    |
| its piece with the last flag at the ROB                | 447.64    |
| ROB has retired six slots of the frame, then waits     | 454.55    |
| six of its seven pieces at the ROB                     | 457.76    |
| its final piece at the ROB                             | 511.12    |
| last slot of the frame retired                         | 512.85    |
| frame whole in the frame FIFO                          | 512.88    |
| MAC takes the frame                                    | 512.93    |

## 2 Fix

`read_ends` in `tests/tb/link.py` ends each read at the piece that brings
its bytes to its length, or at its error piece, from the time and byte
count of every piece that the link driver sends. The rate records of the
random-order runs and the descriptor fetch figures use it. The interval of
`any_all_queues` is then excused by the read above (85.28 µs from MRD to
the final piece leaving the bridge, against *T* = 48.9 µs), and the run
meets the rule of Spec. 11.9. It has left `RATE_MISSES`, which is now
empty. The descriptor fetches of the same run take 9.29 to 83.86 µs, mean
26.88 µs, against 9.01 to 83.86 µs, mean 18.14 µs, under the old measure.
With the interleaving bridge a read's pieces leave in address order, so
the flagged piece is the final one and those figures do not change.

## 3 Checks

`tests/unit/test_read_ends.py` holds seven tests of `read_ends`. Each
planted rule below, applied to a copy by `runs/read-ends-plants.sh`, fails
at least one of them, and every test fails under at least one rule.

| Planted rule                                  | Tests that failed |
|-----------------------------------------------|-------------------|
| a read ends at its piece with the last flag   | 1 (the flagged piece sent early) |
| a read ends at its first piece                | 6 |
| an error piece does not end a read            | 1 |
| pieces sent before the MRD count              | 1 |
| pieces of every tag count                     | 1 |
| a read ends only past its length              | 5 |

## 4 Runs

Both runs were made in a worktree of a74775f with the trace patch, one
simulator process each (Verilator 5.046, cocotb 2.1.0).

| Run                                   | Measure of a read's end | Result | Port 2 interval | Verdict |
|---------------------------------------|-------------------------|--------|-----------------|---------|
| `test_rate_any_order_all_queues` (1,511 s) | piece with the last flag | failed | 38.99 µs, slowest waited read 42.02 µs (descriptor) | late |
| `test_rate_any_order_all_queues` (1,286 s) | final piece             | passed | 38.99 µs, data read of 85.28 µs | excused |

The second run's `check_rates.py` lines:

    any_all_queues           128   4.79    122.91   33.32     0    122.91   33.32     0    122.75   38.99     1    122.91   33.32     0  meets line rate
    any_all_queues          2     1     0     2     0    38.99  excused, data read of port 2 at 0x811f275, MRD at 425.29 us, 85.28 us

The other random-order runs were not rerun here. Their verdicts under the
new measure come from the `make rates` of the release record.
