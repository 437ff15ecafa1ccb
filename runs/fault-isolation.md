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

## 6 Unit benches and what was not covered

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

## 7 Tests of the review rows without a test

Review rows Q1, Q2, Q4, Q6, Q7 and Q8 of the per-queue fault isolation
review now have top-level tests, each placed where its outcome shows at the
ports and registers. The expectations come from Spec. 7.4, 7.5, 8.2 and
10.6 and from Sections 3.2 and 3.3 of the interface document. The reference
model replays from the frames it planned and never reads a descriptor
again, so it cannot follow a fault that appears only at a re-read. For Q1
and Q2 the frames are therefore taken from the model run in which the
descriptor reads well every time (optional frames, exact where they
appear), and the posted writes and their order from the model run in which
it fails at its first read, which is the outcome Spec. 8.2 gives. The host
model gained the option `bad_reads`, under which an address fails only its
first reads, with a harness unit test (`test_error_on_first_reads_only`).

The tests are listed below. Every one is in `ALL_TESTS` of the testbench
Makefile and none is in CI.

| Test                                     | Row | Case                                                                                           |
|------------------------------------------|-----|------------------------------------------------------------------------------------------------|
| `test_fault_at_later_replayed_copy`      | Q1  | PSNs 0 to 3 sent, 0 lost, 1 to 3 discarded; the NAK's replay resends 0, and frame 1 fails at the re-read of descriptor 8 with frames 2 and 3 counted |
| `test_fault_after_delivered_copies`      | Q2  | two messages of two frames delivered with their ACKs lost; the timer replays from 0, frame 2 fails at its re-read and is cancelled, and the duplicate of 0 brings ACK 3 |
| `test_cancel_over_read_error`            | Q4  | a one-frame message, then a frame whose first gather has a CA completion and whose second gather overruns its header, with frame 0 still unacknowledged |
| `test_window_one_restart_after_fault`    | Q6  | WINDOW 1, LENGTH_MISMATCH inside the second frame (epoch path); a START on the stopped queue, then a link down and a START on the idle queue, each running two messages |
| `test_fault_gone_at_reread`              | Q7  | PSN 1 lost, descriptor 8 fails at its first read only; on queue 0 at a frame boundary (hold), on queue 1 inside a frame (cancel) |
| `test_fault_holds_own_queue_all_ports`   | Q8  | the load of `test_fault_holds_own_queue` on all four ports at once |
| `test_fault_holds_own_queue_all_ports_midstream` | Q8 | the same load with queue 0 of every port started once every port has sent three frames |
| `test_fault_at_replayed_frame_start`     | Q1  | the case of Q1 with descriptor 8 the gather that begins frame 1, so the re-read fails before any byte of the oldest frame's copy is commanded |

### 7.1 Results

The run used Verilator 5.046 and cocotb 2.1 on commit d2ccdf8, whose RTL is
that of af5934a, with `make -C tests/tb all TB_PARALLEL=3` and the test list
below. `test_fault_holds_own_queue` and `test_fault_at_oldest_replayed_copy`
were run with them and still pass. `make -C tests/tb units` passed (19) on d2ccdf8, and
the pytest run of `make unit` passed (2,472) on commit 61a5c80.
`test_fault_at_replayed_frame_start` was added after that run and was run
alone on commit e3453dd, whose RTL is the same.

| Test                                     | Result | Simulated   | Wall  |
|------------------------------------------|--------|-------------|-------|
| `test_fault_at_later_replayed_copy`      | pass   | 858,406 ns  | 58 s  |
| `test_fault_after_delivered_copies`      | pass   | 546,450 ns  | 34 s  |
| `test_cancel_over_read_error`            | pass   | 266,391 ns  | 23 s  |
| `test_window_one_restart_after_fault`    | pass   | 615,303 ns  | 61 s  |
| `test_fault_gone_at_reread`              | fail   | 717,260 ns  | 41 s  |
| `test_fault_holds_own_queue_all_ports`   | fail   | 2,071,224 ns | 127 s |
| `test_fault_holds_own_queue_all_ports_midstream` | pass | 2,432,074 ns | 147 s |
| `test_fault_holds_own_queue`             | pass   | 1,762,788 ns | 88 s |
| `test_fault_at_oldest_replayed_copy`     | pass   | 709,674 ns  | 33 s  |
| `test_fault_at_replayed_frame_start`     | fail   | 3,226,155 ns | 140 s |

In the Q1 test the wire carried PSNs 0, 1, 2, 3 and then only the copy of
0. The queue stopped with DESC_READ_ERROR after three replays
(QUEUE_REPLAYS 3, the NAK's and two of the timer), descriptor 8 was read
four times, and the writes were the two entries of the delivered message,
the error entry at descriptor 8 with ID 0 and the interrupt, in that order.
This is the outcome of Spec. 8.2 and of row Q10, under which every cancel of
the oldest frame's copy takes one more frame out of the count. Row Q1 still
gives a hold until a fence or core reset as the outcome, so the two rows
disagree, and the RTL follows Spec. 8.2.

```
queue 0 PSNs on the wire [0, 1, 2, 3, 0], delivered [0], reads of the failing descriptor 4,
  replays 3, status {'running': False, 'pending': False, 'stopped': True, ..., 'error_code': 8}
```

In the Q2 test the peer accepted PSNs 0 to 3 from their first copies, the
replay sent 0 and 1 again, and the cancelled copy of 2 never left. After
ACK 3 the queue wrote the five DONE entries of the first message, then the
DESC_READ_ERROR entry at descriptor 8 and the interrupt, and stopped. The
second message, whose frames were delivered, wrote nothing, as Section 3.2
of the interface document says for a work request not complete at the
stop. Spec. 8.2 says only that such reports are taken as usual, so the
test takes the interface rule for it.

In the Q4 test the reads of the failing gather left at 219.6 to 222.0 µs
and frame 0 left the MAC at 258.9 µs, so frame 0 was counted at the fault
and the frame was cancelled. The queue stopped with LENGTH_MISMATCH, its
entry at the overrunning gather, and no READ_ERROR entry was written. In
the Q6 test the wire carried PSN 0 of generation 1, then PSNs 0 to 2 of
generations 2 and 3, and every write matched the model.

The eight new tests were also run on a scratch tree that holds these tests
and the RTL of commit 076f10d, which lowers the frame count only while it is
above zero (review Q11). The same five passed and the same three failed,
with the same messages and simulated end times. In the Q2 test the ACK of
the copy of PSN 0 comes about 33 µs after the cancel, far past the window of
Q11, so it passed before that fix as well.

### 7.2 Misses

`test_fault_gone_at_reread` fails on QUEUE_STATUS alone. Both queues went
on after the replay as Spec. 8.2 requires (wires 0, 1, 2, 1, 2, 3 and 0, 1,
1, 2, 3), every frame and posted write matched the model without the
fault, and STOPPED and RUNNING read clear. The error code reads 0x08 on
both idle queues, though no error entry was written and the START had
cleared it.

```
port 0 queue 0 QUEUE_STATUS error_code: expected 0, seen 8
port 0 queue 1 QUEUE_STATUS error_code: expected 0, seen 8
```

A first reading of `desc_engine.sv` gives the cause. When the hold starts,
S_FRAME_RELEASE writes the held code into the queue's row (`n_code =
error_code`), and S_REPLAY_SET with a restore that fits clears
F_DESCRIPTOR_ERROR but leaves the code. QUEUE_STATUS shows the code as zero
only while the queue is RUNNING, so once the chain ends the stale code
appears. S_DONE also passes `c_code` as its stop code, and whether a later
stop of such a queue can report the stale code was not examined.

`test_fault_holds_own_queue_all_ports` fails on one interval of port 3. The
other ports kept 33.32 µs, and queue 0 of every port replayed its PSN 0
once, wrote nothing before the replayed copy and stopped with
LENGTH_MISMATCH.

```
port 3: 35044 ns from (48, 1, 0) to (49, 1, 0), the START of queue 1 written at [492800.0] ns
port 3: 1 frame intervals above the wire time, the longest 35044 ns ending at 547707 ns
```

The interval runs from the end of queue 0's first frame, the first frame
of port 3, to the end of queue 1's first frame, 1.7 µs more than its wire
time of 33.33 µs. The STARTs of port 3 are written last, behind the
completions of ports 0 to 2, and queue 1's START came only 19.9 µs before
queue 0's first frame ended. A scratch copy of the test without the fault
(queue 0's header length correct, no frame lost) had no late interval on
any port, and the midstream test, whose faults meet ports already at line
rate, passes on all four. The gap therefore lies in the start-up of port 3,
where the cancelled frame of queue 0 was the only other frame that could
have filled the wire. This was not traced in the RTL. A third variant that
held every completion until all 64 STARTs were written was run once and not
kept, because it measured the release of every queue at once (three
late intervals of 33.6 to 60.1 µs between the first frames of queues 0 to 3
on every port, on the RTL of af5934a) and not the fault.

`test_fault_at_replayed_frame_start` fails, and the queue hangs. Message A
is one frame (header 0, gathers 1 to 6), message B has its header in
descriptor 7 and its first gather, where frame 1 begins, in descriptor 8,
the first of the second fetch group. The NAK's replay re-read descriptor 8
at 295.4 µs, which failed, so the fault lay at the boundary after the copy
of PSN 0 and held the queue with frames 1 to 3 counted. The copy of 0 was
delivered and acknowledged. The timer's replay of PSN 1 re-read descriptor
8 at 599.7 µs, which failed again before any byte of frame 1 was commanded.
No copy of PSN 1 was then committed or cancelled, so the replay stayed
unsent and the timer held (Spec. 7.4), and the count of three never fell.
Nothing more was read, sent or written up to 3.2 ms, not even the entries
of message A. QUEUE_REPLAYS read 2, and the wire carried PSNs 0, 1, 2, 3
and the copy of 0.

```
queue 0 should stop with DESC_READ_ERROR or RETRY_LIMIT within 3000000 ns, reads
  {'running': True, 'pending': False, 'stopped': False, 'start_rejected': False, 'error_code': 0, ...}
```

The specification leaves this case open. Spec. 8.2 holds a fault found
between frames until the count is zero, and its rule for a fault in a
replayed copy relies on a cancelled copy, which ends the unsent replay
(review Q10). Here there is no copy. A first reading of `desc_engine.sv`
agrees, since the cancel (`filler_cancel`) is given only from
S_FRAME_FILLER, for a fault inside a frame. It is the deadlock of review
Q10 at a frame boundary, and it needs a review row with a fix in the
specification and the RTL. An earlier layout of the same test, with the
header of message B in descriptor 8, passed. The replay point of frame 1
then lay after the header, so the replayed walk never read it again, PSNs 1
to 3 were sent and acknowledged, and the status write-back's re-read of
descriptor 8 failed and stopped the queue with DESC_READ_ERROR, dropping
message B's write-back as Section 3.2 of the interface document says.

### 7.3 Checks seen to fail

Each test was run once on a bad input, as listed below. The RTL copies
were scratch copies under `build/`, and none is committed.

| Test                               | Bad input                                                     | Seen                                                   |
|------------------------------------|---------------------------------------------------------------|--------------------------------------------------------|
| `test_fault_at_later_replayed_copy` | framer with `cancelled_valid` tied low (the rule before row Q10) | `should stop with DESC_READ_ERROR within 3000000 ns, reads {'running': True, ...}`, `QUEUE_REPLAYS reads 2, expected 3`, `descriptor 8 was read 3 times` |
| `test_fault_at_later_replayed_copy` | PSN 0 expected once                                          | `PSN 0 sent 2 times, expected 1`                       |
| `test_fault_after_delivered_copies` | writes expected from the model run without the fault         | `4 posted-write addresses differ`, `write 5 of 10 differs: expected status 0x50001 at 0x1000014, seen 0x802 at 0x1000020` |
| `test_fault_after_delivered_copies` | replay expected to start at PSN 1                            | `replays start at PSNs [0], expected [1]`              |
| `test_cancel_over_read_error`      | framer whose abort is reported for a cancelled frame          | `0x1000008: expected [], seen ['0x20702']`, `QUEUE_STATUS error_code: expected 3, seen 7` |
| `test_cancel_over_read_error`      | WINDOW 1, so the fault takes the epoch path                   | `the failing gather was not read before frame 0 left the MAC`; the outcome checks passed |
| `test_window_one_restart_after_fault` | descriptor engine without the take-back on the epoch path (`filler_drop`) | `queues still busy after 2000000 ns: [(0, 0, {'running': True, ...})]` before the first restart |
| `test_window_one_restart_after_fault` | the START on the stopped queue left out, so it does not run | `the queue restarted by START did not finish: frames missing after 2000000 ns: port 0 queue 0: 1/4`, `13 posted-write addresses differ` |
| `test_fault_gone_at_reread`        | `bad_reads` of 0, so no read fails                            | `PSN 3 sent 2 times, expected once` (queue 0), `PSN 2 sent 2 times` and `PSN 3 sent 2 times` (queue 1) |
| `test_fault_gone_at_reread`        | the RTL (Section 7.2)                                         | `QUEUE_STATUS error_code: expected 0, seen 8`          |
| `test_fault_holds_own_queue_all_ports` | the RTL (Section 7.2)                                     | `port 3: 1 frame intervals above the wire time`        |
| `test_fault_holds_own_queue_all_ports_midstream` | `TB_PLANT=replay-expectation`                   | `port 0 queue 0: replays start at PSNs [0], expected [1]`, and the same on ports 1 to 3 |
| `test_fault_gone_at_reread`        | `TB_PLANT=replay-expectation`                                 | `port 0 queue 0: replays start at PSNs [1], expected [2]`, and the same on queue 1 |
| `test_fault_at_replayed_frame_start` | the RTL (Section 7.2)                                       | `queue 0 should stop with DESC_READ_ERROR or RETRY_LIMIT within 3000000 ns` |
| `test_error_on_first_reads_only`   | host model with `bad_reads` ignored                           | `assert [2, 2, 2] == [2, 0, 0]`                        |

The fence rebuilds every queue row and clears its frame count, so the
fenced restart of the Q6 test alone could not see a count left behind. The
test therefore restarts the stopped queue by START first. A count left
after a completed stop could not be planted, because the stop itself waits
for the count to reach zero, and the plant above fails at that stop.

### 7.4 Not covered

Q2 was run with the faulty frame as the first of its work request only. The
interval check of the Q8 tests is the function of
`test_fault_holds_own_queue`, seen to fail there on commit 11f0f3a, and it
failed here on port 3. The midstream test's intervals were not run on a bad
input of their own. The Q8 tests use an 800 ns host round trip, not the
10 µs of the rate runs. The descriptor and transport unit benches were not
rerun, since no RTL changed.

### 7.5 Fix of the held code

The restore that ends a descriptor-error hold now clears the held code with
the hold flag, unless a frame error has replaced it (review Q13). In the
working tree of the fix commit, `test_fault_gone_at_reread` passes, and so
do `test_fault_at_later_replayed_copy`, `test_fault_after_delivered_copies`,
`test_cancel_over_read_error`, `test_window_one_restart_after_fault`,
`test_fault_at_oldest_replayed_copy`, `test_fault_holds_own_queue` and
`test_hold_desc_read_error_and_chain_loop`. `make -C tests/rtl desc` and
`make -C tests/rtl desc-sweeps` pass (races 293, restore 65, the two
release tests), and `make lint` is clean.

### 7.6 The start-up interval of port 3

The interval of Section 7.2 was traced on the RTL of commit 70f209a, the
same as that of af5934a in the units involved. A scratch copy of the
testbench bound a monitor into port 3's engine that printed every START,
grant, descriptor fetch, split request, request leaving the port, piece,
slot retirement, frame header, cancel and frame sent with its time, and a
scratch copy of the link driver logged when each completion was released by
the host model and pushed into the link. Neither copy is committed. Both
runs gave the same interval of 35,044.5 ns as the listed miss. The events
that decide it are given below, in µs.

| Time    | Signal or event                                                  |
|---------|------------------------------------------------------------------|
| 492.05  | `start_valid` and `start_ready`, queue 0                         |
| 494.94  | grant of queue 0, frame 0 (1,500 bytes)                          |
| 495.34  | START of queue 1 taken (written by the driver at 492.80)         |
| 496.03  | descriptor fetches of queue 1 leave the port (tags 0x1C0, 0x1C1) |
| 496.18  | grant of queue 0, frame 1; at 496.86 the filler and `cancel_valid` |
| 499.87  | `queue_ready` of queue 1 set, the fetch landed                   |
| 499.91  | grant of queue 1, frame 0 (4,096 bytes)                          |
| 500.20  | frame 0 of queue 0 starts on the wire                            |
| 500.34 to 502.05 | the 17 reads of queue 1's frame 0 leave the port (tags 0x188 to 0x198) |
| 502.0 to 514.0 | the driver's completion credits at zero, so the link's receive direction is full |
| 512.66  | frame 0 of queue 0 ends on the wire                              |
| 513.33  | last piece of tag 0x193 (390 bytes), 11.9 µs after its request  |
| 514.36  | last slot of the frame retired (`retire_frame_last`)             |
| 514.40  | `payload_last` into the transport unit                           |
| 514.48  | frame 0 of queue 1 starts on the wire, 1.72 µs after the earliest start |
| 547.71  | frame 0 of queue 1 ends on the wire                              |

No unit held the frame. The grant came 43 ns after the queue was ready, the
reads left within 2.1 µs of the grant at the walk's pace, the ROB retired
the last 1,376 bytes in 1.0 µs once tag 0x193 was whole, and the MAC started
80 ns after the last payload beat. The 1.72 µs (161 `core_clk` cycles, 215
`eth_tx_clk` cycles) were spent waiting for data. Port 3's STARTs come last,
behind the contexts and completions of ports 0 to 2, so queue 1's START
reached the port only 17.3 µs before the wire ran empty. In that time its
descriptor fetch and then its reads each waited behind the completions of
ports 0 to 2, which were filling their read windows and frame FIFOs, and
the reads took 5.5 to 11.9 µs against the 0.8 µs round trip. Without the
fault, queue 0's 3,500-byte second frame fills 28 µs of that wire time,
which is why the copy without the fault has no late interval.

This is a start-up effect of the port, not of the fault, and the
specification had no rule for it. Spec. 11.9 now bounds the time from a
START to the first whole frame of its queue, *L* = 2 (*R* + 37.5 µs) +
2.7 µs, 79.3 µs at the tests' 0.8 µs round trip, and excuses only the
interval that ends in such a frame (review Q14). The three isolation tests
now judge every interval but one that ends in the first frame of a queue
whose START was written less than *L* before the interval began. The test
takes the time at which the driver wrote the START, which is earlier than
its arrival at the port, so it judges at least the intervals that the rule
requires.

The three tests were run on commit 2ddf25e with Verilator 5.046 and cocotb
2.1, three at a time, and all pass. The only late interval is port 3's,
which the rule leaves unjudged. Every interval that a test left unjudged is
listed below by its length and the source queue of the frame that ends it.

| Test                                              | Result | Unjudged intervals, µs (source queue)                      | Late judged |
|---------------------------------------------------|--------|------------------------------------------------------------|-------------|
| `test_fault_holds_own_queue`                      | pass   | 33.32 (1)                                                  | 0           |
| `test_fault_holds_own_queue_all_ports`            | pass   | 33.32 (1), 33.32 (17), 33.32 (33), 35.04 (49)              | 0           |
| `test_fault_holds_own_queue_all_ports_midstream`  | pass   | 33.32 (1), 33.32 (17), 33.32 (18), 33.32 (33), 33.32 (49)  | 0           |

```
port 3: ... longest frame interval up to the last frame of queues 1 to 15 (ns, end ns): (35044.5, 547707.0);
  late intervals: []; first frames left unjudged (ns, end ns, queue): [(35044.5, 547707.0, 49)]
```

The check was run once with *L* set to 0 in a scratch test module that
calls the same test body, and it failed as the listed miss did.

```
port 3: 35044 ns from (48, 1, 0) to (49, 1, 0), the START of queue 1 written at [492800.0] ns
port 3: 1 frame intervals above the wire time, the longest 35044 ns ending at 547707 ns
```

The bound *L* is far above the 19.1 µs that queue 1 took from START to a
whole frame, because it allows for every port's read window and descriptor
fetches queued ahead. The check therefore no longer judges the interval
that ends in a queue's first frame when the queue was started up to 79.3 µs
before it, which in these runs is one or two intervals per port. *L* takes
the link's payload rate with 64-byte pieces, while the host of these tests
cuts at random points. The link was full in the traced window, and pieces
smaller than 64 bytes carry less payload in it, so *L* can be short for
such a host. Other round trips, and a bridge that serves the ports out of request
order, were not run.

On the tree of commit 2ddf25e, `make lint` was clean (Verilator, Icarus and
slang), `make unit` passed 2,480 tests, and `make tb-short` passed the 19
harness checks and both short tests. The other seven fault tests of Section 7
were run as well. Six pass, and `test_fault_at_replayed_frame_start` fails as
its listed miss (review Q12). No RTL changed, so synthesis, packing, the
planted-fault table, coverage and the rate runs were not run.

## 8 Fault at the start of a replayed frame

### 8.1 Cause and fix

`test_fault_at_replayed_frame_start` (review Q12) failed on release 1.1
because a fault found between two frames held the queue until its frame
count reached zero. When the fault lies at the start of the copy of the
oldest unacknowledged frame, every counted frame lies at or after it and
none can be reported, and the transport unit's replay waits for a copy that
never comes, so no further replay ends the hold.

The descriptor unit now stops the queue once no counted frame lies before
such a fault, that is once the frame count is at most the frames that the
replay has still to command (`behind`). `S_FRAME_RELEASE` stops it where
the walk finds the fault, and `S_DONE` at the report that takes the last
frame before it out of the count (review Q15). Both clear the count, which
cleanup needs at zero. A boundary-hold bit per queue, set when the hold
begins at a frame boundary, keeps a hold after a cancel on the rule of a
zero count, so the outcomes of rows Q1 and Q10 do not move. On a first walk
`behind` is zero, so the new compare is the old one there, and the unit's
cycle timing changes only where a replayed walk meets a fault at a frame
boundary. The transport unit is unchanged.

### 8.2 Results

The tests ran alone with Verilator 5.046 and cocotb 2.1 on the RTL of
commit dbeb496. The old RTL is that of main at 70f209a.

| Test                                        | 70f209a                              | dbeb496                                            |
|---------------------------------------------|--------------------------------------|----------------------------------------------------|
| `test_fault_at_replayed_frame_start`        | fail, RUNNING with code 0 at 3.25 ms, two replays, descriptor 8 read three times | pass, STOPPED with DESC_READ_ERROR at 427.6 µs, one replay, descriptor 8 read twice |
| `test_fault_at_replayed_frame_start_oldest` | fail, RUNNING with code 0 at 3.24 ms | pass, STOPPED with DESC_READ_ERROR at 362.5 µs, one replay |

```
dbeb496: queue 0 PSNs on the wire [0, 1, 2, 3, 0], delivered [0], reads of the failing descriptor 2,
         replays 1, status {'running': False, ..., 'stopped': True, ..., 'error_code': 8}
dbeb496: queue 0 PSNs on the wire [0, 1, 2, 3], delivered [0], reads of the failing descriptor 2,
         replays 1, status {'running': False, ..., 'stopped': True, ..., 'error_code': 8}
```

Both tests compare the posted writes and their order with the model run in
which descriptor 8 fails at its first read. They were the entries of the
first message, then the error entry at descriptor 8 and the interrupt.

### 8.3 Checks seen to fail

Each bad input below is a scratch copy of the tree outside the repository
with one change to `rtl/desc/desc_engine.sv`, built and run with the two
tests.

| Bad input                                              | `..._frame_start`                          | `..._frame_start_oldest`                  |
|--------------------------------------------------------|--------------------------------------------|-------------------------------------------|
| the engine of 70f209a, the hold until a zero count     | fail, RUNNING after 3.25 ms                | fail, RUNNING after 3.24 ms               |
| the stop at the report (`done_boundary`) left out      | fail, `QUEUE_REPLAYS reads 2 at the stop, expected 1`, `descriptor 8 was read 3 times, expected 2`, stopped at 631.8 µs | pass at 362.5 µs |
| the stop where the walk finds the fault left out       | pass at 427.6 µs                           | fail, RUNNING after 3.24 ms               |

Without the report stop the queue still stops, one GBN_TIMEOUT later, where
the timer's replay of PSN 1 finds the fault, because the copy of PSN 0 was
committed before its ACK and so ended the unsent replay. The order of
review row Q15, in which the ACK of the first copy arrives after the replay
request and the copy is dropped as acknowledged, was not placed at the top
level. Only the link model shows that case.

### 8.4 Late reports after the stop

A stop at the report of the last frame before the fault can leave later
frames unacknowledged at the transport unit, whose reports may still come
(design review row Q17). `test_fault_at_replayed_frame_start_delivered`
delivers PSNs 0 to 3 and loses their ACKs, so the ACK of the duplicate of
PSN 0 reports all four frames and the first report stops the queue. On
dbeb496 the test failed with `descriptor 8 was read 3 times, expected 2`
while the writes still matched. Read from the RTL, the later reports were
taken, completed the second message, and its write-back re-read failed at
descriptor 8, which drops that message's entries. Commit 7306af1 moves the
next label and the done label past the last frame commanded at such a
stop, and the test passes there with two reads.

```
dbeb496: queue 0 PSNs on the wire [0, 1, 2, 3, 0], delivered [0, 1, 2, 3], reads of the failing
         descriptor 3, replays 1, status {..., 'stopped': True, ..., 'error_code': 8}
7306af1: queue 0 PSNs on the wire [0, 1, 2, 3, 0], delivered [0, 1, 2, 3], reads of the failing
         descriptor 2, replays 1, status {..., 'stopped': True, ..., 'error_code': 8}
```

The two tests of Section 8.2 give the same figures on 7306af1 as on
dbeb496.

### 8.5 Regression

The runs below were made on the RTL of commit 7306af1 unless a row names
dbeb496. The top-level tests used one Verilator build and ran three at a
time on a machine shared with other builds.

| Run                                                        | Result                                             |
|------------------------------------------------------------|----------------------------------------------------|
| `make lint`                                                | clean (Verilator, Icarus, slang)                   |
| `make unit`, dbeb496                                       | 2,480 passed                                       |
| `make tb-short`                                            | 19 harness units, 2 of 2 tests passed              |
| top-level fault, replay, hold and descriptor error tests   | 34 passed, `test_fault_holds_own_queue_all_ports` failed as listed (port 3, 35,044 ns) |
| `make -C tests/rtl desc`                                   | 23, 4, 5, 20 and 30 passed, moderation, scheduler and picks benches passed |
| `make -C tests/rtl desc-sweeps`                            | races 293, restore 65, release tests 2, all passed |
| `boundary_copy_fault_delay_N`, nine points, and the CI sample of `test_races` | 9 passed; 32 passed with `sweeps_cross_the_race` |
| `make -C tests/rtl xport`, dbeb496                         | 33 passed                                          |
| `make -C tests/rtl desc-lockstep DESC_REFERENCE=70f209a`   | units equal in every module: 24, 4, 5, 65 and 293 tests, `report_burst` left out as before |
| `make -C tests/rtl` hlink, port, mgmt, mon, dbeb496        | passed                                             |
| `make synth pins port-paths`                               | 64,285 LUT4 and 42,621 FF for the chip (63,783 LUT4 in the release 1.1 record), pins and port paths pass |
| `make pack planted`                                        | packs; 6 of 6 planted faults caught                |
| `tests/rtl/port/port_ooc.sh 1 2 3`, one port out of context | core_clk 129.89, 125.58 and 137.19 MHz against 125 (138.60, 133.73 and 132.22 on 100a5f0), both Ethernet clocks at 197 MHz and above; pass |
| descriptor unit alone (`build/units/desc`)                 | 7,345 LUT4 and 11 EBR (5,911 LUT4 cells, 513 CCU2C, 102 DPR16X4), against 7,197 and 11 in release 1.1 |

The 35 top-level tests were the 30 of `ALL_TESTS` whose names hold fault,
replay, hold, descriptor error, cancel, WINDOW 1, late ACK, error
completion, bad magic, zero length, length mismatch, chain loop or link
drop, two moderation tests caught by the same match, and the three tests of
this section. `test_fault_at_later_replayed_copy`,
`test_fault_at_oldest_replayed_copy` and `test_fault_after_delivered_copies`
ended at the same simulated times as in Section 7.1 (858,406, 709,674 and
546,450 ns) with the same replay counts, so the holds after a cancel did
not move. The transport and the other unit benches contain no descriptor
unit, so they were run once on dbeb496.

The lockstep run compared the unit of 7306af1 cycle by cycle with that of
70f209a, the unit before the change, and found no difference in any
descriptor bench scenario, the full race and restore sweeps included (24 min
46 s). The change therefore moves no cycle of those scenarios. It also means
that no descriptor bench scenario reaches the new stop, which only the
three top-level tests of this section exercise. The descriptor bench sweep
`boundary_copy_fault_delay_N` was then added for it. Its descriptor 8
begins frame 2 of a replayed walk, and the failed re-read completes 40 to
400 cycles after its request, so the reports of the duplicate's ACK come
after the walk finds the fault up to 200 and before it from 220. Every
point passes. In a scratch copy whose stop needs the count to equal the
frames still to command, points 200 and 240 fail with the queue RUNNING
(review row Q16). The sweep was written after the lockstep run and the full
sweeps above, so it has run only alone and in the CI sample.

The out-of-context run of one port passes on every seed, but seed 2 keeps
only 0.46 % of margin. Its worst core_clk path runs from the sent-count
crossing of the frame FIFO through the go-back-N generation and deadline
logic and the ACK FIFO to the go-back-N queue register, all in the transport
unit, which this change does not touch. The worst paths of seeds 1 and 3
start in the descriptor unit's free-slot and queue-ready logic. The margin
moves with placement (port timing record), and the chip was not placed and
routed with the change.

### 8.6 Not run

The rest of `make -C tests/tb all` (the link eye, training, reset, rate,
moderation and counter tests), `make coverage`, `make netlist`,
`make fourstate`, the rate runs and place and route of the chip were not
run. The fence
sweep's labels of review row Q17 have no test.
