# Rate runs with the pending doorbell

## 1 Runs

The pending doorbell rate tests were run on commit 7179c61, whose RTL is
that of release 1.1 (commit 100a5f0). The later commits change these tests
only in the planted variant of Section 5 and the text of one message. Each port runs one queue whose work
arrives in batches, every batch a table of its own with CONTROL 0. A message
is a header descriptor and seven gather segments of 256 bytes or more at
random byte alignments, so a batch of 8 descriptors holds one 4,096-byte
message and a batch of 32 holds four. Every port sends 128 frames. The host
answers every read after 10 µs with completions cut at 64-byte boundaries,
and the peer returns each ACK 10 or 40 µs after the end of its frame.

The testbench posts batch *k* + 1 as software would. It writes the window and
START once the adapter reads the descriptor group that holds descriptor
*n* / 2 of batch *k*. For a batch of 8 that is the batch's only read, and for
a batch of 32 it is the third group of 8, issued when half of the batch has
been fetched. Batch *k* is then running and holds no doorbell, so the START
must be captured as pending.

The four tests ran at once in one build folder, with Verilator 5.046 and
cocotb 2.1.0:

```
make -C tests/tb BUILD=<build folder> TB_PARALLEL=4 rates RATE_TESTS= RATE_EXTRA_TESTS=
```

The `make` ended with exit 1, because `check_rates.py` lists the ten other
rate runs as not run. `check_results.py` was then run on the four results
and passed them. The tests are listed below. The wall times were taken on a
machine with a load average of 37 to 54.

| Test                           | Batches  | ACK delay | Simulated | Frames  | Wall time |
|--------------------------------|----------|-----------|-----------|---------|-----------|
| `test_rate_doorbell_8_ack_10`  | 128 x 8  | 10 µs     | 9.77 ms   | 4 x 128 | 825 s     |
| `test_rate_doorbell_8_ack_40`  | 128 x 8  | 40 µs     | 13.62 ms  | 4 x 128 | 957 s     |
| `test_rate_doorbell_32_ack_10` | 32 x 32  | 10 µs     | 5.91 ms   | 4 x 128 | 634 s     |
| `test_rate_doorbell_32_ack_40` | 32 x 32  | 40 µs     | 6.86 ms   | 4 x 128 | 694 s     |

No line rate is promised for this load. A run fails if a frame or posted
write differs from the model, if a port's PSNs are not one pass over the
chains, or if a START was not held as pending. `check_rates.py` fails if a
run or any of its figures is missing.

## 2 Results

All four tests passed. Every frame and posted write matched the reference
model, and every START after the first (127 per port with batches of 8, 31
with batches of 32) read back PENDING. `check_rates.py` printed the tables
below. The intervals run from frame end to frame end, "read" is the time
from the last frame of a chain to the first descriptor read of the next,
and "lead" is the shortest time by which a START preceded the end of the
chain before it.

```
run                   frames     ms                 port 0                 port 1                 port 2                 port 3  verdict
                                       MB/s  longest  late    MB/s  longest  late    MB/s  longest  late    MB/s  longest  late
doorbell_8_ack_10        128   9.77     55.26   75.58   127     55.18   77.94   127     55.12   78.05   127     55.10   79.45   127  measured
doorbell_8_ack_40        128  13.62     39.32  105.56   127     39.31  105.93   127     39.27  107.43   127     39.22  111.76   127  measured
doorbell_32_ack_10       128   5.91     94.45   75.69    31     94.15   81.74    31     93.68   84.53    31     93.20   88.98    31  measured
doorbell_32_ack_40       128   6.86     80.88  105.76    31     80.61  108.73    31     79.97  121.00    31     80.19  114.58    31  measured

run                  port    MB/s  chains     min    mean     max  inside    read    lead
doorbell_8_ack_10       0   55.26     128   73.42   74.12   75.58           11.96   60.98
doorbell_8_ack_10       1   55.18     128   73.40   74.23   77.94           11.96   61.13
doorbell_8_ack_10       2   55.12     128   73.42   74.32   78.05           11.97   61.11
doorbell_8_ack_10       3   55.10     128   73.36   74.34   79.45           11.98   61.01
doorbell_8_ack_40       0   39.32     128  103.38  104.17  105.56           41.96   61.06
doorbell_8_ack_40       1   39.31     128  103.45  104.20  105.93           41.96   61.17
doorbell_8_ack_40       2   39.27     128  103.47  104.32  107.43           41.97   61.15
doorbell_8_ack_40       3   39.22     128  103.36  104.45  111.76           41.97   60.97
doorbell_32_ack_10      0   94.45      32   73.46   74.47   75.69   33.32   11.96  147.71
doorbell_32_ack_10      1   94.15      32   73.55   75.03   81.74   33.32   11.96  147.84
doorbell_32_ack_10      2   93.68      32   73.62   75.93   84.53   33.32   11.99  147.65
doorbell_32_ack_10      3   93.20      32   73.58   76.85   88.98   33.32   11.98  147.73
doorbell_32_ack_40      0   80.88      32  103.37  104.28  105.76   33.32   41.96  147.77
doorbell_32_ack_40      1   80.61      32  103.48  104.98  108.73   33.32   41.96  147.93
doorbell_32_ack_40      2   79.97      32  103.44  106.64  121.00   33.32   41.99  147.80
doorbell_32_ack_40      3   80.19      32  104.09  106.06  114.58   33.32   41.99  147.61
```

The table below sums the four ports of each configuration. Inside a chain
every interval is the line-rate 33.32 µs, so a boundary of *B* µs leaves
the wire idle for *B* − 33.3 µs, and a batch of *m* messages runs at
4,096 *m* / ((*m* − 1) 33.33 + *B*) bytes per µs.

| Batch | ACK delay | Port rates           | Share of 122.9 MB/s | Boundary, mean        | Boundary, min to max  | Idle wire per boundary |
|-------|-----------|----------------------|---------------------|-----------------------|-----------------------|------------------------|
| 8     | 10 µs     | 55.10 to 55.26 MB/s  | 45 %                | 74.12 to 74.34 µs     | 73.36 to 79.45 µs     | 41 µs                  |
| 8     | 40 µs     | 39.22 to 39.32 MB/s  | 32 %                | 104.17 to 104.45 µs   | 103.36 to 111.76 µs   | 71 µs                  |
| 32    | 10 µs     | 93.20 to 94.45 MB/s  | 76 to 77 %          | 74.47 to 76.85 µs     | 73.46 to 88.98 µs     | 41 to 44 µs            |
| 32    | 40 µs     | 79.97 to 80.88 MB/s  | 65 to 66 %          | 104.28 to 106.64 µs   | 103.37 to 121.00 µs   | 71 to 73 µs            |

Each START was posted at least 61 µs (batches of 8) or 148 µs (batches of
32) before its chain ended, so no boundary waited for software.

### 2.1 The other rate runs

The ten earlier rate tests were run on commit fea732a in a build folder of
their own, with `RATE_DOORBELL_TESTS=` and `TB_PARALLEL=5`, in 20 min 46 s.
All ten passed, and every row of their table equals the one of the release
1.1 record. Their `make`
ended with exit 1 because the doorbell runs were missing from its file.
`check_rates.py` over both files printed every promised run at line rate
and the doorbell rows above, and exited with 0.

```
python3 tests/tb/scripts/check_rates.py <others>/rates.json <doorbell>/rates.json
```

## 3 Cause

The doorbell is taken only once every frame of the queue is acknowledged,
as Spec. 8.4 requires. In the descriptor unit a queue's row reads idle
only with no frame left unacknowledged, no descriptor reserved and no more
than 10 completion records in use, and S_TAKE starts the new chain only
then. Nothing of the new chain is fetched before the take, because the
descriptor cache is filled by the walk that the take starts. Every boundary
therefore runs the ACK delay, the take, a descriptor round trip, a data
round trip, the fill of the frame FIFO and the first frame's wire time one
after another.

A scratch copy of the test under `build/` that also records when the host
answered each read was run for both batch-32 configurations. It gave the
same rates and boundary figures as the recorded runs. The times after the
end of the last frame of a chain, over the 124 boundaries of each run, are
given below.

| Event                                           | ACK 10 µs, mean (min to max) | ACK 40 µs, mean (min to max) |
|-------------------------------------------------|------------------------------|------------------------------|
| first descriptor read of the next chain         | 11.97 (11.95 to 12.04) µs    | 41.97 (41.95 to 42.08) µs    |
| its answer from the host                        | 22.08 (21.96 to 22.19) µs    | 52.07 (51.95 to 52.23) µs    |
| first data read                                 | 24.23 (23.41 to 30.11) µs    | 54.21 (53.39 to 59.80) µs    |
| last read of the first message                  | 25.76 (24.92 to 31.67) µs    | 55.75 (54.86 to 61.51) µs    |
| its answer from the host                        | 35.86 (34.97 to 41.78) µs    | 65.85 (64.95 to 71.58) µs    |
| end of the first frame of the next chain        | 75.57 (73.46 to 88.98) µs    | 105.49 (103.37 to 121.00) µs |

About 2 µs pass from the ACK leaving the peer to the descriptor read, which
covers the ACK frame on the wire, its path to the descriptor unit and the
take. The two round trips, with about 4 µs to check the descriptors and
issue the reads between them, add 24 µs. The frame FIFO holds the whole
frame about 6 µs after the last answer, so the frame starts about 42 µs
after its predecessor ended, and the ACK delay adds to that one for one.

The spread at the boundaries comes after the descriptor answer, between it
and the first data read, and in the completions' wait on the shared link.
The longest quarter of the boundaries saw the other three ports request
9.4 KB of data (ACK 10 µs) and 8.7 KB (ACK 40 µs) from 5 µs before the
descriptor read to the first data read, against 4.5 to 4.7 KB and 2.3 to
5.0 KB in the other quarters. Up to 102 completion packets, those of the
answer included, were waiting for the link when a last answer was given.
A boundary is therefore longer when other ports refill at the same time.
The path inside the adapter between the descriptor answer and the first
data read was not traced.

## 4 Change to remove the gap

The gap would close if the doorbell were taken at the end of the walk, so
that the next chain's fetches and reads overlap the last frames of the
current chain and their ACKs. With a batch that lasts longer than the ACK
delay and two round trips, every boundary would then be a line-rate
interval. A replay of the current chain could then follow the take, and
Spec. 8.4 forbids that so that a replay never reaches back across a change
of chain. The replay points of Spec. 6.7.3, the walker checkpoint and the
status write-back would have to hold two chains at once, the replay block
and its protocol model would change, and the change would need a review.
Fetching only the next chain's first descriptor group during the wait
would save one round trip (about 10 µs of the 41 to 71 µs), but it also
changes how the cache is filled by the walk. Neither change is small, and
neither was made. The RTL was left as it is.

Until then the cost falls with the batch size, since it is paid once per
chain. From the boundaries above, a queue reaches 95 % of line rate with
batches of at least 24 messages at a 10 µs ACK delay and 41 messages at
40 µs. This is arithmetic on the measured boundary, not a run.

## 5 Checks seen to fail

Each new check was run once on a bad input, as listed below.

| Check | Bad input | Seen |
|---|---|---|
| doorbell figures in `check_rates.py` | the fabricated files of `tests/unit/test_check_rates.py`: a run missing, a port without chain figures, boundary figures or rate, 30 boundaries of 31, a minimum above its mean, 126 of 127 STARTs pending, 127 frames, a problem of the run, no problem list; the previous `check_rates.py`, and a scratch copy without the pending count | exit 1 on each bad file; the previous script fails 6 of the new tests and the scratch copy 1 |
| START held as pending, in simulation | `TB_PLANT=doorbell-late`, which posts each batch only once the queue no longer reads RUNNING, in scratch copies of `test_rate_doorbell_8_ack_10` and `_32_ack_40` cut to 8 frames per port (commit 6d6aac7) | `port 0: the START of batch 1 was not held as pending (QUEUE_STATUS running True, pending False)` on every port, both tests failed, and `check_rates.py` exit 1 with `port 0 had 0 of 7 STARTs held as pending` |

## 6 Not run

Each configuration used one seed and one queue per port. The STARTs were
posted only at the fetch of descriptor *n* / 2, not at other points of the
batch, and only at a 10 µs round trip without host stalls. No frame was
lost or refused, so a replay near a chain boundary was not exercised at
rate. The path between the descriptor answer and the first data read was
not traced in the RTL. The fourteen rate tests were not run by one `make
rates`, only in the two groups above.
