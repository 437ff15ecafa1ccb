# Queue error inside a frame and the port's other queues

## 1 Cause

Review W4 listed that a descriptor error inside a frame held that frame open
until the queue's earlier frames were acknowledged. The replay epoch could
not move before then, because it would also drop the earlier frames still in
the pipeline. The port finishes a frame before its grant moves on, so every
other queue of the port waited with it, and with a lost earlier frame and
nothing behind it the wait lasted until the go-back-N timer replayed the
lost frame.

`test_fault_holds_own_queue` measures it. Queue 0 of port 0 sends a
one-frame message whose frame the peer loses once, then a message whose
second gather overruns its header inside the next frame (LENGTH_MISMATCH).
Queues 1 to 15 each send three 4,096-byte messages. GBN_TIMEOUT is left at
its default of 1,000 ticks, and the host answers in 800 ns. The test judges
the frames as the rate runs do: up to the last frame of queues 1 to 15, no
interval between two frame ends on the wire may exceed the wire time of the
frame that ends it.

## 2 Fix

The frame in progress is now closed at once with the one-byte filler. If
earlier frames of the queue are still unacknowledged, the descriptor unit
cancels the frame at the transport unit by queue, label and replay epoch,
takes it back from the queue's frame count, PSN and label, and holds the
queue without a frame, as it already did for a fault between frames. The
framer keeps one cancel per queue and drops the matching frame at its last
beat as it drops a stale one, so the frame is never sent or reported and
the earlier frames keep their epoch. With no earlier frame unacknowledged
the epoch moves as before (Spec. 8.2, 10.6).

## 3 Results

Both runs used Verilator 5.046 and cocotb 2.1 on one simulator build each.
The first ran the test's commit 0a2ea5d, whose RTL is that of 11f0f3a, and
the second commit 320bb87. On commit 6de4380, which moves the cancel logic
for timing (Section 5), the test gave the same longest interval, 33.32 µs.

```
11f0f3a: queue 0 PSN 0 copies end at [235218.7, 1756626.4] ns; longest frame interval up to the last
         frame of queues 1 to 15 (ns, end ns): (1042303.5, 1277522.2); late intervals: [(1042303.5, 1277522.2)]
320bb87: queue 0 PSN 0 copies end at [235178.7, 1747347.5] ns; longest frame interval up to the last
         frame of queues 1 to 15 (ns, end ns): (33324.9, 1534840.6); late intervals: []
```

The figures of the two runs are given below.

| Figure                                   | 11f0f3a    | 320bb87   |
|------------------------------------------|------------|-----------|
| Longest frame interval                   | 1,042.3 µs | 33.32 µs  |
| Intervals above the wire time            | 1          | 0         |
| Replayed copy of queue 0 PSN 0 ends at   | 1,756.6 µs | 1,747.3 µs |
| Frames matched against the model         | 46 of 46   | 46 of 46  |
| Queue 0 stops with                       | LENGTH_MISMATCH | LENGTH_MISMATCH |
| Simulated time, wall time                | 2.77 ms, 126 s | 1.77 ms, 87 s |

Before the fix the port sent nothing from the end of queue 0's first frame
until the timer's replay request let the held frame go, one GBN_TIMEOUT
later, and queues 1 to 15 started only then. After it every interval is the
wire time of a 4,096-byte frame, and queue 0 still writes nothing before its
replayed frame has reached the peer, then its status entries and its error
entry in order.

## 4 Regression

The checks below were run on the RTL of commit 320bb87, then again as
listed on that of 6de4380.

| Check                                         | Result                                   |
|-----------------------------------------------|------------------------------------------|
| `make lint` (Verilator, Icarus, slang)        | clean on both                            |
| `make unit`                                   | 2,437 passed                             |
| `make -C tests/rtl desc`                      | every bench passes (23, 4, 5 and 65 cases, and both Icarus benches), on both engines |
| `make -C tests/rtl xport`                     | 29 of 29 on 320bb87, 30 of 30 on 6de4380 |
| `make -C tests/tb all TB_PARALLEL=2`          | 59 of 59 in 20 min 35 s on 320bb87, 59 of 59 with the engine of 6de4380 and the framer of 320bb87 |
| `make -C tests/tb all TB_PARALLEL=3`          | 59 of 59 on 6de4380 in about 18 min      |

The rest of `make test` (synthesis, packing and the planted-fault table)
was not run.

## 5 Timing of one port

`tests/rtl/port/port_ooc.sh` on commit 320bb87 gave `core_clk` 123.40 MHz on
seed 3 against 125, where the release RTL gives 128.97 MHz (rerun here).
The worst path ended in the frame count update of the descriptor engine.
The take-back of a cancelled frame was then moved from the filler's state
to its response, so the frame count compare no longer selects the update,
and seed 4's worst path then ran through the framer's combinational cancel
clear (7.98 ns). The clear now follows the registered match a cycle after
the frame's last beat. The figures are given below.

| Tree                                    | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|-----------------------------------------|--------|--------|--------|--------|--------|
| 11f0f3a, release RTL                    | 130.11 | 128.50 | 128.97 |        |        |
| 320bb87, cancel added                   | 128.90 | 128.24 | 123.40 |        |        |
| take-back moved, clear combinational    | 129.27 | 135.39 | 117.00 | 125.30 | 127.47 |
| 6de4380, clear registered               | 132.45 | 130.75 | 129.38 | 135.50 |        |

The seed 1 and 2 figures of 11f0f3a are those of the port timing record.
The Ethernet clocks passed on every run. The port grew from 10,745 to
10,818 LUT4 and from 8,904 to 8,939 flip-flops. Hold was not checked, and
the full chip was not placed and routed.

## 6 Unit benches and what was not covered## 5 Unit benches and what was not covered

The descriptor bench's `error_inside_frame` now checks the cancel and an
unchanged epoch, and the transport bench gained `cancelled_frame_dropped`
and `cancel_cleared_by_other_drop`. Each fails on a copy of the RTL with one
fault planted, as listed below. The last was planted again on 6de4380, with
the same failure.

| Test                            | Fault planted                          | Failure                          |
|---------------------------------|----------------------------------------|----------------------------------|
| `error_inside_frame`            | `cancel_valid` held low                | the queue's status writes differ |
| `cancelled_frame_dropped`       | `active_cancel` left out of the drop   | 4 frames on the wire, 3 expected |
| `cancel_cleared_by_other_drop`  | cancel cleared only by sent frames     | 0 frames on the wire, 1 expected |

The measurement ran with port 0 alone. A fault found only in a replayed
copy (review Q1 and Q2), a read error inside a cancelled frame (Q4) and a
re-read that no longer faults (Q7) have no test, and the outcome of Q1, a
hold until a fence, was read from the RTL.
