# Rate runs on the weighted round-robin scheduler

## 1 Run

The rate tests of the top-level testbench were run again on commit f42908b,
which adds the weighted round-robin scheduler with its registered queue
readiness, the registered boundaries of the descriptor read counts, slots
and moderation unit, the hold of a descriptor error between frames, and
the own-port loading of the ROB input registers. The tests and their
judgement are those of the first rate record, with every queue at its
reset weight of 1. The command was run in a clean export of the commit:

```
make -C tests/tb BUILD=<build folder> rates
```

## 2 Results

The table gives the figures printed by `check_rates.py`, in MB/s of payload
per port, with the longest interval between two frame ends in µs.

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Longest interval | Verdict |
|---|---|---|---|---|---|---|
| all_queues (16 x 8) | 122.91 | 122.91 | 122.91 | 122.91 | 33.32 | meets line rate |
| one_queue_per_port (1 x 128) | 122.91 | 122.91 | 122.91 | 122.91 | 33.32 | meets line rate |
| one_queue_256 (256 B segments) | 122.91 | 122.91 | 122.91 | 122.91 | 33.32 | meets line rate |
| segments_128 (measured) | 122.69 | 122.65 | 122.90 | 122.86 | 33.72 to 42.41 | measured |
| segments_64 (measured) | 122.82 | 122.91 | 122.91 | 122.77 | 33.32 to 38.09 | measured |

All five tests passed and every frame matched the reference model. The
three promised runs hold line rate with every interval at the wire time, as
on commit 4751552 with the read window. One interval above the wire time is
seen on all four ports with 128-byte segments and on two ports with 64-byte
segments, and no port falls below 122.65 MB/s. Each test took 261 to 294 s of wall time.

## 3 Not run

The weights were left at 1, so the rates under unequal weights were not
measured. As before, the runs use one seed, completions cut at 64 bytes and
no host stalls.
