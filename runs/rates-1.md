# Rate runs at full length, and the read window

## 1 Runs

The rate tests of the top-level testbench were run on the RTL of commit
4751552 (the same RTL as 3f8f3dd) and on the same commit with the read window
of Section 4 added. Both runs used the rate tests as they are now, with 128
frames of 4,146 bytes on every port, a 10 µs host round trip and completions
cut at 64-byte boundaries. Each tree was run with the command below, in a
checkout of its own, with Verilator 5.046 and cocotb 2.1.

```
make -C tests/tb BUILD=<build folder> rates
```

The runs are listed below. The simulated time counts from power-up, and the
rate of each port is measured from the end of its first frame (0.26 to
0.51 ms) to the end of its last, over 127 frame intervals of about 4.23 ms.

| Test                           | Queues x messages per port | Segments        | Simulated | Frames      | Wall time |
|--------------------------------|----------------------------|-----------------|-----------|-------------|-----------|
| `test_rate_all_queues`         | 16 x 8                     | 256 to 1,024 B  | 4.80 ms   | 4 x 128     | 7.2 min   |
| `test_rate_one_queue_per_port` | 1 x 128, 9 linked tables   | 256 to 1,024 B  | 4.54 ms   | 4 x 128     | 5.1 min   |
| `test_rate_one_queue_256`      | 1 x 128, 17 linked tables  | 256 B           | 4.54 ms   | 4 x 128     | 6.0 min   |
| `test_rate_segments_128`       | 4 x 32                     | 128 to 512 B    | 4.56 ms   | 4 x 128     | 6.4 min   |
| `test_rate_segments_64`        | 4 x 32                     | 64 to 256 B     | 4.56 ms   | 4 x 128     | 6.7 min   |

Every frame of every run matched the reference model. Until this record the
rate tests sent 32 frames per port (2 messages per queue) in 1.1 to 1.6 ms.
That is not a full-length run. The four ports fill their pipelines, with the
link at its limit, for the first 0.58 to 0.68 ms, which is 36 to 64 % of those
runs, no queue of the all-queues run refilled its descriptor cache in steady
state, and no run crossed a table link. The lengthened runs keep each test under
eight minutes against the four-hour limit of the target.

A run is judged whole. Only the time before the first frame ends is left out,
because it is the latency of the first START and no run of finite length could
include it in a rate. A promised test also fails if any interval between two
frame ends exceeds the wire time of 4,166 bytes (33.328 µs) by more than
200 ppm, so a long run cannot average a single stall away.

## 2 Results

The table below gives each port's payload rate against 122.9 MB/s and its
longest interval between two frame ends. Line rate shows as 122.91 MB/s and
33.32 µs because the Ethernet clock of the testbench runs about 100 ppm fast.

| Test                 | Port | Commit 4751552           | With the read window     |
|----------------------|------|--------------------------|--------------------------|
| all queues           | 0    | 122.70 MB/s, 40.48 µs    | 122.91 MB/s, 33.32 µs    |
|                      | 1    | 122.91 MB/s, 33.32 µs    | 122.91 MB/s, 33.32 µs    |
|                      | 2    | 122.91 MB/s, 33.32 µs    | 122.91 MB/s, 33.32 µs    |
|                      | 3    | 122.91 MB/s, 33.32 µs    | 122.91 MB/s, 33.32 µs    |
| one queue per port   | 0    | 122.91 MB/s, 33.32 µs    | 122.91 MB/s, 33.32 µs    |
|                      | 1    | 122.86 MB/s, 35.23 µs    | 122.91 MB/s, 33.32 µs    |
|                      | 2    | 122.91 MB/s, 33.32 µs    | 122.91 MB/s, 33.32 µs    |
|                      | 3    | 122.87 MB/s, 34.77 µs    | 122.91 MB/s, 33.32 µs    |
| one queue, 256 B     | 0-3  | 122.91 MB/s, 33.32 µs    | 122.91 MB/s, 33.32 µs    |
| segments of 128 B+   | 0    | 122.69 MB/s, 40.81 µs    | 122.69 MB/s, 41.00 µs    |
|                      | 1    | 122.22 MB/s, 57.37 µs    | 122.59 MB/s, 44.35 µs    |
|                      | 2    | 122.91 MB/s, 33.32 µs    | 122.91 MB/s, 33.32 µs    |
|                      | 3    | 122.89 MB/s, 34.27 µs    | 122.84 MB/s, 35.89 µs    |
| segments of 64 B+    | 0    | 122.86 MB/s, 35.20 µs    | 122.80 MB/s, 37.08 µs    |
|                      | 1    | 122.91 MB/s, 33.32 µs    | 122.91 MB/s, 33.32 µs    |
|                      | 2    | 122.91 MB/s, 33.32 µs    | 122.91 MB/s, 33.32 µs    |
|                      | 3    | 122.91 MB/s, 33.32 µs    | 122.69 MB/s, 41.11 µs    |

On commit 4751552 `test_rate_all_queues` and `test_rate_one_queue_per_port`
fail and the three others pass. With the read window all five pass. Every long
interval of either tree ends within the first 0.41 ms, and none recurs later in
the 4.3 ms runs. The segment runs of 128 and 64 bytes are measured only, and
their start-up intervals of 34 to 57 µs were not traced.

The table of `check_rates.py` gives for commit 4751552 and then for the read
window:

```
run                   frames     ms                 port 0                 port 1                 port 2                 port 3  verdict
                                       MB/s  longest  late    MB/s  longest  late    MB/s  longest  late    MB/s  longest  late
all_queues               128   4.80    122.70   40.48     1    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  ports [0] below 122.90 MB/s; ports [0] with intervals above the wire time
one_queue_per_port       128   4.54    122.91   33.32     0    122.86   35.23     1    122.91   33.32     0    122.87   34.77     1  ports [1, 3] below 122.90 MB/s; ports [1, 3] with intervals above the wire time

all_queues               128   4.78    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
one_queue_per_port       128   4.53    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
```

## 3 Cause

The gap is a start-up effect of the link, not of any one port. After the
STARTs every port issues read requests as fast as its descriptors allow, until
its 64 ROB slots are in use. Together the four ports ask for 1.5 to 1.8 GB/s
in the first 20 µs and then for as much as the link delivers, about 0.71 GB/s
of payload in 64-byte pieces. The completions queue in the bridge, so a read
that the host answers after 10 µs reaches the adapter up to 46 µs after it was
issued. Descriptor fetches wait in the same queue as the data. In the
one-queue run the link carries 139 to 149 of its 150 words per microsecond
from 0.21 to 0.68 ms, and the latency returns to 10.1 µs after that, when the
ROBs are full and the requests fall to the line rate.

A frame must be whole in the frame FIFO when the frame before it ends, 33.3 µs
after that frame became whole. The second frame of a port misses this when
its last segments depend on a descriptor fetch issued during the fill. With
one queue per port, two messages take about 17 descriptors against the 16
cache entries of a queue. On port 1 the fetch of descriptors 16 to 23 could
leave only once eight entries were free, after the first message had been
split, and took 16.2 µs. The read of the second message's last segment, which
it released, took 30.7 µs. The frame was whole 4.8 µs after the first frame
had ended.

```
 209.363 us  MRD descriptor fetch 0x1004400 (descriptors 16 to 23)
 225.513 us  its completion, 16.2 us later
 232.794 us  MRD data 0x801b472, 398 bytes, last segment of the second message
 263.502 us  its completion, 30.7 us later
 265.592 us  end of frame 1
 303.732 us  end of frame 2, 38.14 us after frame 1
```

With all queues, port 0's queues are started one after another over 18 µs, so
queue 0 is the only ready queue for the first two frames. Its third descriptor
fetch was queued behind the two initial fetches of each of the other fifteen
queues (seven fetch slots, each held for a round trip) and left at 224.8 µs,
13 µs after the cache ran dry. The reads it released took 34 µs on average and
46 µs at most, and the second frame ended 40.18 µs after the first.

The gap grows with the round trip, except where the link queue alone sets it.
The short runs below, at the earlier test lengths (24 frames per port with one
queue, 32 with all queues), give the longest interval of the worst port on
commit 4751552.

| Round trip | One queue per port | All queues |
|------------|--------------------|------------|
| 5 µs       | 38.28 µs           | 33.32 µs   |
| 10 µs      | 38.14 µs           | 40.18 µs   |
| 15 µs      | 38.06 µs           | 52.17 µs   |
| 20 µs      | 38.07 µs           | 74.81 µs   |

## 4 Fix

Each splitter keeps a read window: the bytes of its requests issued but not
yet complete. A request waits while 4,096 bytes or more are outstanding. The
ROB reports every slot that completes, by its last byte or an error
completion, with the slot's request length (`slot_complete`,
`slot_complete_length`), and the splitter subtracts it. Both are cleared by a
link down. The change is in `rtl/port/split.sv`, `rtl/port/rob.sv` and
`rtl/top/port_engine.sv`, with checks in `tests/rtl/port/split_tb.sv` (no
request offered with the window full, the window seen full) and
`tests/rtl/port/rob_tb.sv` (one completion per slot, with its length, before
the slot retires).

Four full windows are 16 KB of payload, or 20 KB on the link in 64-byte pieces,
which the link delivers in about 22 µs, so a fetch never waits behind a long
fill. One window covers line rate up to a round trip of 4,096 / 122.9 MB/s =
33 µs. The table below gives the completion latency seen at the bridge in the
short runs, from a request to the last piece of its completion.

| RTL                  | One queue: mean, max | All queues: mean, max | Descriptor fetch, max |
|----------------------|----------------------|-----------------------|-----------------------|
| commit 4751552       | 26.2 µs, 42.8 µs     | 15.6 µs, 46.5 µs      | 46.5 µs               |
| window of 4,096 B    | 16.5 µs, 24.1 µs     | 11.1 µs, 17.2 µs      | 22.8 µs               |
| window of 2,048 B    | 10.2 µs, 13.5 µs     | 10.1 µs, 11.2 µs      | 10.6 µs               |

The window size was chosen from the short runs below, the longest interval of
the worst port at each round trip. A window of 1,024 bytes caps a port at 106 to
109 MB/s at 10 µs, and one of 2,048 bytes at 102 to 107 MB/s at 20 µs. At
4,096 bytes every run holds line rate up to 10 µs, and one queue per port up
to 20 µs.

| Round trip | 1,024 B: one, all  | 2,048 B: one, all     | 4,096 B: one, all     |
|------------|--------------------|-----------------------|-----------------------|
| 5 µs       |                    | 33.32 µs, 33.32 µs    | 33.32 µs, 33.32 µs    |
| 10 µs      | 45.40 µs, 45.67 µs | 33.32 µs, 33.32 µs    | 33.32 µs, 33.32 µs    |
| 15 µs      |                    | 33.44 µs, 36.16 µs    | 33.32 µs, 34.94 µs    |
| 20 µs      |                    | 43.36 µs, 48.77 µs    | 33.32 µs, 55.78 µs    |

At 15 and 20 µs the all-queues run still stalls once at start-up. Queue 0
sends the port's first two frames, and the second needs the queue's third
descriptor fetch. The fetch leaves only after the first frame's reads have
returned and the window has opened, and the last reads of the frame follow it,
so three round trips lie on the path. The eight descriptors that Section 11.6
of the specification keeps in reserve last 15.7 µs, which covers the 10 µs
round trip of the requirements and no more.

Each new check was seen to fail once. Without the window gate the splitter test
reports `request offered with 4096 bytes outstanding`, and with the gate at
4,608 bytes the same. With the ROB reporting piece lengths in place of the slot
length its test reports `slot_complete lengths leave 95147 bytes outstanding
after the drain`, and with no completion event `request 0 retired before
slot_complete`.

Out of context (`tests/rtl/port/ooc.sh`, heap placer, seed 1) the splitter
grows from 289 to 340 LUT4, 199 to 207 CCU2C and 541 to 557 flip-flops and
reaches 188.36 MHz (172.95 MHz before), and the ROB adds 11 flip-flops and
reaches 165.18 MHz (160.21 MHz before). Lint (Verilator, Icarus, read_slang),
the port unit tests on Icarus (seeds 1 to 3) and Verilator (seeds 1 to 5), and
`make -C tests/tb short` pass with the change.

The directed tests (`make -C tests/tb all`, 24 tests) give the same outcome on
both trees: 11 pass and the same 13 fail, all of them known misses. Five of the
failing tests stop at a different first check with the window, because the
faults they show depend on timing. `test_zero_length` sends all 7 frames (6
without the window) and then fails on the interrupt after the error entry, the
disagreement listed for `test_bad_magic`, and `test_length_mismatch` sends 10
of 12 frames (9). `test_reset_domain_mid_traffic_link_rx`
and `_link_tx` read STOPPED with LINK_DOWN after the fence and then fail on the
first register read after the reset (0x0), a check that the other tree never
reaches. In `test_fence_then_start_new_generation` the link goes down three times,
as in the known miss, and port 2 then sends the first message of the first
window again, as generation 2 PSN 0, which fits a START that latched the old
table after its window writes were lost to a link down. That case was not
traced further.

## 5 Rerun on commit 478d2ac

The rate targets were run again on commit 478d2ac, which carries the read
window together with the later descriptor unit changes (replay labels per
frame, read counters in LUT RAM), with `make -C tests/tb rates` and the
same scenarios. All five tests passed and every frame matched the model.
`check_rates.py` printed the table below (MB/s, longest frame-to-frame
interval in µs, and the number of intervals beyond line rate).

| Run | Port 0 | Port 1 | Port 2 | Port 3 | Verdict |
|---|---|---|---|---|---|
| all queues | 122.91, 33.32, 0 | 122.91, 33.32, 0 | 122.91, 33.32, 0 | 122.91, 33.32, 0 | meets line rate |
| one queue per port | 122.91, 33.32, 0 | 122.91, 33.32, 0 | 122.91, 33.32, 0 | 122.91, 33.32, 0 | meets line rate |
| one queue, 256 B | 122.91, 33.32, 0 | 122.91, 33.32, 0 | 122.91, 33.32, 0 | 122.91, 33.32, 0 | meets line rate |
| segments of 128 B+ | 122.70, 40.66, 1 | 122.64, 42.78, 1 | 122.89, 34.07, 1 | 122.89, 33.99, 1 | measured |
| segments of 64 B+ | 122.77, 38.29, 1 | 122.91, 33.32, 0 | 122.91, 33.32, 0 | 122.73, 39.72, 1 | measured |

The 128 and 64-byte runs are measured, not promised, and each of their
ports has at most one long interval, which ends within the first 0.36 ms
of the run.

## 6 Not run

The following were not run or not checked:

- rate runs with other seeds, with completions cut other than at 64 bytes,
  with host stalls, and full-length runs at round trips other than 10 µs
  (the round-trip tables come from the short runs),
- the start-up intervals of the 128 and 64-byte segment runs, which were not
  traced,
- a descriptor fetch priority for a queue whose frame waits on its cache,
  which the all-queues run would need to hold line rate beyond a 10 µs round
  trip.
