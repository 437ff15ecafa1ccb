# Start-up reserve at the MAC

## 1 Cause

With a bridge that gives every ready read one piece in turn (issue order
across reads, address order within one), the six runs
`test_rate_interleaved_seed_1` to `_6` fail on release 1.3: 18 of 24 port
runs have an interval of 34.4 to 38.6 µs after PSN 0 or 1, and every later
interval is 33.32 µs (interleaved order record). The reads of the four
ports' first frames finish together, because each read gets the same share
of the link. The reads of each second frame leave only as the 4,096-byte
read window frees, all at once, and wait *R* and the queued completions
again, *R* + 26 to 39 µs in all, while the first frame needs 33.33 µs on
the wire. Once a frame is waiting in the frame FIFO the later reads are
covered, so the shortfall is the frame after the first.

## 2 Attempts

Each attempt was a copy of commit 8ee4097 with the interleaved-order
testbench of b635448, not committed. Seeds 5 to 12 of both orders ran only
in those copies, from the same test bodies with a wider seed loop. One run
per seed. Each cell is the number of late intervals over the runs, and the
longest.

| Tree                                   | Interleaved 1-6 | Interleaved 7-12 | Random 1-4    | Random 5-12   | Random, one queue / sixteen |
|----------------------------------------|-----------------|------------------|---------------|---------------|-----------------------------|
| release 1.3 (window 4,096 B)           | 20, 38.59 µs    | not run          | 11, 59.44 µs  | not run       | 6, 39.28 / 8, 71.58 µs      |
| window 6,144 B                         | not run         | not run          | 5, 71.67 µs   | not run       | 2, 53.72 µs / not run       |
| window 8,192 B                         | 21, 51.08 µs    | not run          | 2, 36.40 µs   | not run       | 0 / 3, 64.76 µs             |
| window 12,288 B                        | 18, 48.96 µs    | not run          | 7, 44.55 µs   | not run       | 1, 58.23 / 3, 48.60 µs      |
| window 16,384 B                        | 18, 48.96 µs    | not run          | 7, 44.55 µs   | not run       | 0 / 2, 48.43 µs             |
| hold of 25.6 µs (start-up hold record) | 0               | 0                | 2, 68.86 µs   | 2, 45.43 µs   | not run                     |
| hold of 25.6 µs, window 8,192 B        | 6, 34.68 µs     | 5, 40.57 µs      | 1, 39.08 µs   | 4, 44.28 µs   | not run                     |
| reserve as kept (d2c278c)              | 0               | 0                | 1, 57.86 µs   | 1, 45.43 µs   | 0 / 1, 39.00 µs             |

A larger window does not help the interleaving bridge. The port then reads
two frames at once, they again finish together, and the next two leave
together, so every round still waits *R* with the link idle. Windows of
12 KB and 16 KB give the same figures, because 64 tags hold only about 2.6
frames of 256-byte gathers. The hold of the start-up hold record removes
every late interval of the interleaved runs, and its misses with random
order are first intervals where the hold ran out at 25.6 µs, or a later
frame held up by a single read of up to 98 µs. The window stays at 4,096
bytes.

## 3 Change

Commit d2c278c keeps the hold with three differences. A frame waits only
while a frame behind it is being written (the framer busy or frame
information waiting), so a lone frame never waits. The bound is 6,464
cycles (51.7 µs), the time the frame behind can need at *R* = 10 µs
(Spec. 11.9), and the hold now also ends when the FIFO reaches 496 beats
of the frame behind. The flag is formed in `core_clk` and crosses through
one two-flop synchronizer (Spec. 7.7, 10.7).

## 4 Runs on 44f9eed

`make -C tests/tb rates TB_PARALLEL=5`: 24 passed, and
`test_rate_any_order_seed_2` and `test_rate_any_order_all_queues` failed
as listed misses. Excerpt of `check_rates.py`:

```
                                       MB/s  longest  late    MB/s  longest  late    MB/s  longest  late    MB/s  longest  late
all_queues               128   4.90    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
one_queue_per_port       128   4.57    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
one_queue_256            128   4.58    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
weights                  152   5.41    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
host_stalls              128   4.91    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
weights_odd              160   5.66    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
weights_heavy            220   7.66    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
any_order_1               18   0.96    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
any_order_2               18   0.98    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    117.81   57.86     1  ports [3] below 122.90 MB/s; ports [3] with intervals above the wir
any_order_3               18   0.97    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
any_order_4               18   0.96    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
any_all_queues           128   4.79    122.91   33.32     0    122.91   33.32     0    122.75   39.00     1    122.91   33.32     0  ports [2] below 122.90 MB/s; ports [2] with intervals above the wir
any_queue_per_port       128   4.60    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
interleaved_1             18   0.95    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
interleaved_2             18   0.95    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
interleaved_3             18   0.95    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
interleaved_4             18   0.94    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
interleaved_5             18   0.95    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
interleaved_6             18   0.94    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
segments_128             128   4.61    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  measured
segments_64              128   4.62    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  measured
window_bound             168   6.66    114.01  119.07    24    114.03  118.83    19    114.07  119.12    15    114.06  120.34    18  measured
doorbell_8_ack_10        128   9.77     55.26   75.58   127     55.18   77.94   127     55.12   78.05   127     55.10   79.45   127  measured
doorbell_8_ack_40        128  13.62     39.32  105.56   127     39.31  105.93   127     39.27  107.43   127     39.22  111.76   127  measured
doorbell_32_ack_10       128   6.29     88.74   94.22    31     88.36   96.58    31     87.79  104.61    31     87.61  109.21    31  measured
doorbell_32_ack_40       128   7.25     76.79  123.67    31     76.20  127.56    31     76.17  130.99    31     75.68  142.47    31  measured

```

Longest descriptor fetch, MRD to last piece, in the interleaved runs: 33.90
µs. The doorbell runs lose time at each chain boundary, because the first
frame of each chain now waits for the frame behind it: batches of 32 run at
87.61 to 88.74 MB/s (ACKs after 10 µs) and 75.68 to 76.79 MB/s (40 µs),
against 93.20 to 94.45 and 79.97 to 80.88 MB/s before (rate run record 5),
with boundaries of 84.1 to 109.2 and 114.1 to 142.5 µs. Batches of 8 are
unchanged at 55.10 to 55.26 and 39.22 to 39.32 MB/s.

Also run on this tree: the 115 directed tests (114 passed on d2c278c;
`test_fault_after_delivered_copies` failed because its run ended while the
copy of PSN 1 was still on the wire, and after the wait was lengthened in
44f9eed it and the five other replayed-fault tests passed), `make -C
tests/tb hold-sweeps` (103 of 103; the first sides were not compared with release 1.3),
and `make -C tests/rtl xport` (37 of 37).

## 5 Not run

No synthesis, place and route, sign-off or `make release` has run on this
RTL, so release 1.3 remains the placed and routed design. The directed set
ran without coverage. `make model` and the descriptor sweeps were not run;
no file they read changed.
