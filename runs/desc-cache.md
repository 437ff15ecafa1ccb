# Descriptor cache of 64 entries

## 1 Change

The descriptor cache grew from 16 to 64 entries per queue (commit e49cdb9),
because a fetch's completion can wait in the bridge behind the queued reads
of every port and 16 entries hold less than one message of 256-byte
segments. Spec. 11.6 derives the size. Queues that hold fewer than 16
descriptors, cached or in flight, are picked first and may take the last
free fetch slot, so that the deeper refills of one queue do not hold back
the first fetch of a queue started after it (Spec. 6.2). Commit 0888d84
moved the class selection behind the two round-robin searches and
registered the spare-slot flag, with the same choices, after the
out-of-context run of Section 3 lost about 15 MHz.

## 2 Rates

`make -C tests/tb rates TB_PARALLEL=3` ran on the tree of commit 616a572
(the RTL of e49cdb9 with the any-order runs of the testbench merged at
c9d7b1d), with the any-order tests named first in `RATE_TESTS` and
`RATE_ANY_ORDER_TESTS` empty, so the same twenty tests ran in another order.
The any-order runs of the table below are compared with the run of the same
tests on the release 1.2 RTL (any-order rate record, Section 2), whose bridge
model is the same.

| Run                  | Late intervals, 1.2 | Longest, 1.2 | Late intervals, 64 entries | Longest, 64 entries |
|----------------------|---------------------|--------------|----------------------------|---------------------|
| `any_order_1`        | 1                   | 53.17 µs     | 5                          | 43.44 µs            |
| `any_order_2`        | 2                   | 40.64 µs     | 3                          | 39.38 µs            |
| `any_order_3`        | 2                   | 46.87 µs     | 3                          | 49.90 µs            |
| `any_order_4`        | 2                   | 48.24 µs     | 1                          | 39.50 µs            |
| `any_all_queues`     | 5                   | 71.40 µs     | 9                          | 53.17 µs            |
| `any_queue_per_port` | 3                   | 51.44 µs     | 4                          | 47.57 µs            |

No late interval of the 64-entry runs lies at a table link. Every late
interval of the four gather seeds ends in PSN 1 to 4 of its port.
Descriptor fetches took 9.06 to 67.62 µs from their MRD to the piece that
the bridge model flags as last (mean 16.05 to 17.59 µs). The longest fetch
of a gather seed was 48.74 to 67.62 µs, against 30.41 to 42.00 µs on the
release 1.2 RTL, which issued at most two fetches per queue at the STARTs
where the 64-entry cache issues six.

The six any-order tests ran again on the tree of commit 7cd6dda (the RTL of
0888d84 and the testbench of e64456c, whose bridge also wakes on credits
and new requests while the link is busy), with `RATE_TESTS` naming them
alone and `TB_PARALLEL=4`. They failed again, with the late intervals below,
every one ending in PSN 0 to 5 of its queue.

| Run                  | Late intervals | Longest   | Longest fetch |
|----------------------|----------------|-----------|---------------|
| `any_order_1`        | 2              | 46.59 µs  | 44.50 µs      |
| `any_order_2`        | 2              | 34.59 µs  | 62.00 µs      |
| `any_order_3`        | 2              | 59.67 µs  | 46.32 µs      |
| `any_order_4`        | 4              | 51.19 µs  | 50.35 µs      |
| `any_all_queues`     | 9              | 71.58 µs  | 62.52 µs      |
| `any_queue_per_port` | 6              | 39.28 µs  | 33.93 µs      |

In the first run, the fourteen earlier rate tests passed. `check_rates.py` gave every
promised run (all_queues, one_queue_per_port, one_queue_256, weights,
host_stalls, weights_odd, weights_heavy) 122.91 MB/s on every port with
every interval at 33.32 µs. The measured runs gave segments_128 122.91 MB/s
(33.32 µs), segments_64 122.22 to 122.87 MB/s (longest 34.06 to 57.28 µs),
window_bound 114.02 to 114.07 MB/s, and the pending-doorbell runs 55.10 to
55.26, 39.22 to 39.32, 93.40 to 94.63 and 79.98 to 80.95 MB/s for batches
of 8 and 32 at ACK delays of 10 and 40 µs. `make rates` exited 1 on the six
any-order tests, 14 passed and 6 failed.

## 3 Cause of the late intervals left

A diagnostic test outside the tree repeated `test_rate_any_order_seed_1`
and logged the time of every completion piece, so that a read's completion
is the time of its last piece sent and not that of the piece with the
highest address, which the bridge model flags as last. Those differ by more
than 1 µs for 51 % of the reads and by up to 60.8 µs. With every piece
counted, fetches took 25.0 µs on average and 59.8 µs at most, and data
reads 22.2 µs on average and 76.5 µs at most.

Each of the five late frames of that seed was whole only after a data read
that had taken 39.5 to 74.7 µs, and in four of them every descriptor of the
frame was cached before that read was issued.

| Port | PSN    | Interval | Descriptors cached | Last read issued | Read complete | Read time |
|------|--------|----------|--------------------|------------------|---------------|-----------|
| 1    | 0 to 1 | 40.81 µs | 234.72 µs          | 278.38 µs        | 332.50 µs     | 54.1 µs   |
| 2    | 1 to 2 | 43.44 µs | 274.20 µs          | 295.89 µs        | 370.58 µs     | 74.7 µs   |
| 2    | 2 to 3 | 36.24 µs | 274.20 µs          | 337.42 µs        | 408.05 µs     | 70.6 µs   |
| 3    | 0 to 1 | 37.98 µs | 235.12 µs          | 275.21 µs        | 314.69 µs     | 39.5 µs   |
| 3    | 1 to 2 | 38.18 µs | 296.28 µs          | 293.07 µs        | 351.77 µs     | 58.7 µs   |

In the last row the final descriptor group of the message landed after the
read that set the frame's end, so it delayed only reads that completed
earlier. The data reads of a late frame were issued over 19 to 37 µs. At
each of them 3,582 to 4,348 bytes of the port were incomplete, the new read
included, so every read left as soon as the read window let it, and one
window covers a read time of at most 33 µs (Spec. 11.5). The bridge model chooses every
piece uniformly among all ready pieces, so a piece can be passed by pieces
that became ready after it, and neither the fetch time nor the read time has
the bound of Spec. 11.6 and 11.9. The remaining misses therefore lie in the
read window and the host model's service order, outside the descriptor
cache, and nothing was changed for them.

## 4 Timing and size

`tests/rtl/port/port_ooc.sh` placed and routed one port out of context. The
table gives core_clk against its 125 MHz aim. The Ethernet clocks passed on
every run at 188.71 MHz and above.

| Tree                                                  | Seed 1     | Seed 2     | Seed 3     |
|-------------------------------------------------------|------------|------------|------------|
| main, commit f34baf8                                  | 128.83 MHz | 133.69 MHz | 134.08 MHz |
| commit e49cdb9                                        | 118.44 MHz | 113.42 MHz | 115.21 MHz |
| e49cdb9 with the cache storage held at 16 entries     | 119.33 MHz | not run    | not run    |
| commit 0888d84                                        | 132.87 MHz | 135.30 MHz | 135.98 MHz |

On e49cdb9 the worst path of seed 1 ran through the descriptor engine's
report and row-write logic into the START reject flag (8.44 ns, 6.25 ns of
routing), and those of seeds 2 and 3 through the ROB's piece accounting
(8.82 ns, 6.26 ns of routing). On 0888d84 they ran from the transport unit's
frame FIFO sent-pointer crossing into the go-back-N queue register (seed 1,
7.53 ns), from the descriptor engine's row-step flag into the current row
(seed 2, 7.40 ns) and from the go-back-N queue register into its skip
LUT RAM (seed 3, 7.35 ns), 5.56 to 5.70 ns of routing each.

`make synth` and `make build/units/desc/stat.json` gave the figures
below. LUT4 counts two per carry cell and four per LUT-RAM cell.

| Design                 | Commit  | LUT4   | FF     | EBR            |
|------------------------|---------|--------|--------|----------------|
| whole design           | e49cdb9 | 64,410 | 42,860 | 190 of 208     |
| whole design           | 0888d84 | 64,793 | 42,864 | 190 of 208     |
| descriptor unit alone  | e49cdb9 | 7,375  | 4,230  | 23             |
| descriptor unit alone  | 0888d84 | 7,415  | 4,231  | 23             |

The descriptor unit was 7,305 LUT4 and 11 EBR alone in the release 1.2
run. The other units are unchanged.

## 5 Checks seen to fail

| Check | Bad input | Seen |
|---|---|---|
| `tb_picks` fetch class | a copy of `desc_picks` under `build/` that takes the pick of all wanted queues whatever the class | `FATAL: tb_picks: cycle 6: ... fetch 1 6 ... expected ... 18` |
| hold sample side check | the sample of four points on e49cdb9 | `check_sides: acked_copy_fault_at: every point on one side (True)`, exit 1 |

## 6 Not run

The full place and route of the whole design was not run, so the fit of
190 EBR in the port regions of the floorplan is not shown. Seed 3 of the
variant with 16 entries was not run, nor the hold sweeps, the descriptor
sweeps (`desc-sweeps`), the directed set, `make model` and `make
unit-sizes` for the other units. The earlier fourteen rate tests ran on the RTL
of e49cdb9 only, not on that of 0888d84. The diagnostic of Section 3 covered one seed.
