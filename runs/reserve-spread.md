# Start-up reserve for spread reads

## 1 Cause

The start-up reserve of commit d2c278c held the first frame after a quiet
wire until the frame behind it was nearly written. A chain taken from a
pending doorbell always starts on a quiet wire (Spec. 8.4), and its frame
behind was whole 9 to 24 µs later, well within the first frame's 33.3 µs on
the wire, so the wait only lengthened every chain boundary. On 63a094f the
batch-32 doorbell runs fell to 87.61 to 88.74 MB/s (ACKs after 10 µs) and
75.68 to 76.79 MB/s (40 µs), and the one-port runs to 91.02 to 91.11 MB/s
with boundaries of 84.33 to 85.77 µs (judged doorbell record).

The wait is needed where the reads of one frame finish together. That
happens when the bridge serves many ready reads piece by piece, as the
interleaving and random bridges of the rate runs do, and it leaves many ROB
slots partly received at once. A bridge that sends each read's pieces
together completes them one after another and leaves few slots partly
received.

## 2 Attempts

Each attempt was a copy of main with the judged doorbell runs, not
committed. "Doorbell" is the batch-32 runs and the one-port runs against
the figures of release 1.3, "late" the intervals above the wire time after
each port's first frame.

| Reserve applies while                                   | Doorbell               | Interleaved 1-6           | Random order, late                        |
|---------------------------------------------------------|------------------------|---------------------------|-------------------------------------------|
| always (d2c278c)                                        | all below              | 0 late                    | seed 2 1, sixteen-queue 1                 |
| a piece of another port followed an unfinished piece    | 88.40 to 90.22 MB/s    | 0 late                    | as d2c278c                                |
| for the fetch time less the wire time of the frame      | at release 1.3         | seed 5 port 0, 35.95 µs   | seed 3 1, sixteen-queue 6, one-queue 2    |
| the frame's fetch took longer than its wire time        | at release 1.3         | seed 5 port 0, 35.95 µs   | seed 2 1, sixteen-queue 5, one-queue 2    |
| eight or more ROB slots partly received (kept, 470bd61) | at release 1.3         | 0 late                    | seed 2 1 (excused), sixteen-queue 1       |

The flag of the second row comes from the completion router, which sees
every piece. The bridge of the default rate runs picks a random subset of
its ripe reads and mixes their pieces, so the flag was set at most chain
starts. A count of open reads by the CPL last flag in the router was also
tried and dropped before any rate figure: that bridge sends the pieces of
one read in shuffled order, and the last flag marks the piece that holds
the final byte, not the final piece (Spec. 4.3), so the counts only grew.
The two fetch-time rules fail on port 0 of interleaved seed 5, whose first
frame was fetched in 26.4 µs, faster than several doorbell chains
(29.9 µs), while its third frame then took 38.9 µs. No rule on the first
frame's own fetch separates the two.

## 3 Change

Commit 470bd61 counts partly received slots in each ROB, from the piece
that first leaves a slot's byte count between zero and its length to the
piece that completes it. The ROB raises `reads_spread` while it holds eight
or more, and the transport lets the reserve wait only within 4,608 core
cycles (49.2 µs) of it (Spec. 6.5, 7.7, 10.5, 11.9). The wait itself, its
limit of 51.7 µs and the MAC are unchanged, and the flag joins the one
that already crosses to `eth_tx_clk`.

## 4 Runs

The trace below is the rate tests of `make -C tests/tb rates` with
`reserve-spread-trace.patch` applied to the RTL of 470bd61, on a tree whose
testbench still listed the doorbell runs as misses, so `check_rates.py`
failed only because those runs met their figures. The figures are printed
by `reserve-spread-trace.py`.

| Runs                       | Starts after a quiet wire | Fetch of the first frame | Frame behind whole after | Wait            | Most slots partly received |
|----------------------------|---------------------------|--------------------------|--------------------------|-----------------|----------------------------|
| doorbell, batches of 32    | 256                       | 16.5 to 29.9 µs          | 9.2 to 23.8 µs           | 0.0 to 0.1 µs   | 4 to 5                     |
| doorbell, one port         | 32                        | 16.5 to 17.9 µs          | 10.2 to 11.9 µs          | 0.0 to 0.1 µs   | 3 to 4                     |
| other default-bridge runs  | 20                        | 17.2 to 42.6 µs          | 12.8 to 57.4 µs          | 0.0 to 0.1 µs   | 2 to 4                     |
| interleaved, seeds 1 to 6  | 24                        | 26.2 to 46.5 µs          | 24.5 to 39.2 µs          | 23.6 to 38.4 µs | 18 to 24                   |
| random order, six runs     | 24                        | 18.4 to 75.8 µs          | 18.0 to 61.4 µs          | 17.2 to 51.8 µs | 13 to 22                   |

Excerpt of `check_rates.py` from the same run:

```
doorbell_32_ack_10      3   93.40      32   73.51   76.46   86.57   33.32   11.98  160.94   93.20  at least
doorbell_32_ack_40      3   79.98      32  103.49  106.60  119.16   33.32   41.98  161.39   79.97  at least
doorbell_one_port_1   bound   73.92  boundaries  73.90  73.91  73.65  73.64  73.80  73.67  73.51  within
interleaved_5             18   0.95    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
any_order_2             3     0     1     0     2    57.86  excused, data read of port 3 at 0x803ca00, MRD at 313.78 us, 97.99 us
any_all_queues          2     1     0     2     0    39.00  late, slowest descriptor read of port 2 at 0x1058400, MRD at 465.22 us, 42.02 us
```

Every doorbell port is at or above its release 1.3 figure, 93.40 to 94.63
and 79.98 to 80.95 MB/s for batches of 32 and 96.12 to 96.50 MB/s for the
one-port runs, each boundary within release 1.3's on its seed. The
interleaved and random runs give the figures of d2c278c. The batch-8 runs
were not in this trace; they have no frame behind their first frame and
gave 55.10 to 55.26 and 39.22 to 39.32 MB/s with the fetch-time rules.

On 470bd61 before the commit: `make -C tests/rtl xport` 46 of 46 and
`reserve_plants.py verilator`, 11 of 11 plants failing exactly their listed
tests, among them four of the spread window (ignored, 4,096 cycles, never
set, not reloaded while set). `make -C tests/rtl port` passed, with no test
of `reads_spread` in the ROB bench at that commit.

## 5 Not run

No out-of-context timing of the ROB or the transport unit was run for this
change; the full layout is in the release 1.4 record. The count of partly
received slots has no model run. A slot freed without its last piece, if
any path allows it, would stay counted until the next link down and let
the reserve apply to that port; no test looks for such a slot.
