# Top-level testbench of rnic_top

The testbench runs rnic_top on Verilator (5.046, `--timing`) under cocotb 2.1. All
bit-level timing is in SystemVerilog. `tb_top.sv` holds the clock generators, the bridge
model (`models/bridge_phy.sv`), which serializes the receive lanes with per-lane skew and
a forwarded clock of its own and trains its side of the link, and four RGMII PHY models
(`models/rgmii_phy.sv`), each with its own RXC offset. Python sees packets and frames only,
through byte rings (`tb_packet_source.sv`, `tb_packet_sink.sv`) that it fills and drains
between clock edges.

Every expectation comes from the reference model in `model/rnicmodel`. A test builds a
scenario (host memory, descriptor tables, queue contexts and START writes), runs it through
the model, and carries out the same steps on the adapter over the link. The harness never
derives an expected byte, status or write from the RTL.

## 1 Running

The targets below are run in this folder, or from the repository root with
`make -C tests/tb TARGET`.

| Target | What it runs | Limit |
|---|---|---|
| `make short` | `make units`, then `test_single_frame_smoke` and `test_short_frames`, then the sample `HOLD_SAMPLE` of `test_hold.py` and its side check (the CI tests) | 10 min per test |
| `make hold-sweeps` | every point of the sweeps of `test_hold.py` (`HOLD_TESTS`), then `scripts/check_sides.py` | 15 min per test |
| `make all` | every functional test of section 3 | 40 min per test |
| `make rates` | the rate runs (`RATE_TESTS`, `RATE_EXTRA_TESTS`, `RATE_DOORBELL_TESTS`, `RATE_ANY_ORDER_TESTS` and `RATE_INTERLEAVED_TESTS`), the tables of `build/tb/rates.json` whatever their results, then the results check, in which the runs of `RATE_MISSES` (now none) must miss as listed | 4 h per test |
| `make netlist` | `make synth` at the root into `SYNTH_BUILD` (default the root `build/`), `yosys write_verilog` to `synth/rnic_top_netlist.v` there, the cell model check, then `test_single_frame_smoke` on the netlist | 1 h |
| `make coverage` | every functional test with `--coverage-line`, an annotated tree and the figure | 1 h per test |
| `make fourstate` | Icarus run of rnic_top from reset, no X or Z on any output | 1 h |
| `make units` | pytest checks of the link driver and scoreboard against the model | |
| `make standin` | the harness against a behavioural stand-in for rnic_top | |

The targets take `python3` and `cocotb-config` from `PATH` and write under `build/tb/`.
`TB_JOBS` (default 2) sets the compile jobs. Each test runs in a simulator process of its
own, so no state left in the models by one test reaches the next. A test that did not run
counts as failed: `scripts/check_results.py` reads every results file and prints
`N passed, N failed`, and a run that exceeds its limit has no results file.

The simulator is built by the Makefile rather than by cocotb's makefiles, because those
make every signal of the design public, which multiplies the C++ and its compile time
(a compile unfinished after 28 minutes, against about 45 seconds). `harness.vlt` makes public only
the harness and the few design signals that the reset tests reach.

The RTL file list is the concatenation of `rtl/*/files.f` and `rtl/hlink/cpl_router.f`,
with `sim/ecp5/*.v` for simulation (the models are `.v` files). The netlist run uses Yosys's
ECP5 cell library and `simcells.v`, and takes from `sim/ecp5` the cells that library does
not model. The library declares DP16KD only as a black box, which Verilator builds with its
outputs at zero, so `scripts/netlist_cells.py` writes a copy of the library without black
boxes and fails if any cell of the netlist is left without a model.

The coverage target merges the per-test data, writes an annotated source tree to
`build/tb/coverage/annotated` and the per-file table to `build/tb/coverage/summary.txt`, and
fails if the figure cannot be computed or is below the requirements' 90 %.

## 2 Harness

The link driver (`link.py`) is the bridge side of the link. Training and the bridge's
request credits are done by the bridge model. The driver sends register writes and reads,
answers read requests from the host model (`rnicmodel.host.HostModel`), which chooses the
order across tags and the cuts within one, and adds the round trip, stalls, recuts into 1 to
8-byte pieces, dropped requests, pieces held back for a set time (`hold_pieces`), corrupted
packets and link drops. It sends a completion only while the adapter's completion credits
allow, and records every posted write. It fails a test on a packet with a bad CRC, a read
request that crosses a 512-byte boundary or is not 1 to 512 bytes long, an RCPL with an
unknown tag, a credit grant above the RX FIFO or the register reserve, and a link epoch
that changes within a link session or does not step by one at each link down.

The scoreboard (`scoreboard.py`) compares every frame of every port byte for byte with the
model's frames of the same source queue, in PSN order. Queues may interleave in any order.
A missing, extra or different frame fails the test with the fields of both frames and the
first differing bytes named by field. Frames that a fence may cut short are optional: they
may be missing, but any that appear must be exact and in order. The port monitors
(`env.py`) also check the preamble, SFD, FCS, TX_ER and the inter-frame gap of every frame,
and hand each frame to a peer model (`rnicmodel.peer`) whose ACK and NAK frames go back into
the RGMII receive side. A board reset holds the PHYs in reset for 10 ms, so every test
shortens PHY_RESET_TIME and restarts the timed reset before it starts a queue.

### 2.1 Placing an ACK or a NAK

`tb_top.sv` watches the descriptor engine of each port through hierarchical names
(`probe[0]` to `probe[3]`). Every event below bumps its own count and records the core
cycle (`core_cycle`, counted on `core_clk`) and the queue. The netlist and stand-in builds
define `TB_NO_PROBES` and have none of it.

| Event | Taken when |
|---|---|
| `request` | the engine's `replay_valid` input, with the queue and PSN |
| `judge`, `unfit` | S_REPLAY_JUDGE, and S_REPLAY_JUDGE of a queue not stopped whose restore does not fit |
| `restore` | S_REPLAY_SET with the restore taken |
| `park` | a queue's `replay_parked` rises |
| `report` | S_DONE, one `frame_done` report served |
| `command` | a segment command handshake, with its length |
| `filler` | the filler decided at a fault, dropped or cancelled |
| `expiry` | the transport unit's go-back-N timer of an armed queue with no unsent replay comes within two ticks (192 cycles) of its deadline |
| `start` | the engine takes a START (S_DISPATCH with the START job), with its queue |
| `full_restore` | S_REPLAY_SET with the restore taken, 16 completion records in use and a span of two frames or more |
| `full_start` | S_FRAME_CHECK of a header with 16 completion records in use, frames behind and the in-work-request flag clear |

The probe also latches the first row write that takes a frame count from 0 to 127, or from
127 to 0 outside the reset sweep and a cleanup, with the path that wrote it, as the
descriptor bench does. `Harness.finish` fails every test on such a write and on any
`unfit` event, so every top-level test carries both checks.

A release probe in `tb_top.sv` watches the link core. At every rise of `link_reset_n` it
checks that each port's `fence_done` has fallen and risen again since the last `link_down`
or core reset, and that all four flags were high in the two cycles before the rise.
`Harness.finish` fails the test on the first release that breaks either rule and logs the
number of releases checked.

`placement.py` holds the means. `GatedPeer` is the peer model with a gate on one source
queue, behind which its ACKs and NAKs are held in order or lost. `place` waits for the next
event of a kind and queue, then for a chosen number of core cycles (at least 1, because
the probe sees an event a cycle late), and puts a frame into that port's receive side. A
send that misses its cycle fails the test. `answer_frame` builds an ACK or NAK exactly as
the peer would, and `EventLog` records every probed event of a test for its log and checks.
The latency from the send to the first `frame_done` report served is about 121 core
cycles in these runs, set by the receive clock's phase.

Clock offsets are parameters of `tb_top.sv`: `clk_ref` at +100 ppm with a ±60 ppm wander,
the forwarded link clock at -120 ppm with a ±80 ppm wander, and the four RXC at +150, -150,
+100 and -60 ppm. `test_short_frames` also sweeps the link clock by ±150 ppm and the
reference by ±100 ppm while it runs. The data lanes are skewed against the frame lane by
-3.4 to +5.1 ns, three of them by more than a unit interval.

### 2.2 Start-up reserve probe

`tb_top.sv` also watches each port's frame FIFO as its MAC sees it (`reserve[0]` to
`reserve[3]`). Every event below bumps its own count and records its time in ps, and the
first two also the `eth_tx_clk` cycle (`tx_cycle`). `ReserveProbe` in `test_top.py` keeps
the events of a test. The netlist and stand-in builds have none of it.

| Event | Taken when |
|---|---|
| `whole` | the count of committed frames, as the read side sees it, steps on |
| `take` | `frame_take`, in the cycle in which the MAC starts a frame |
| `fill` | the FIFO reaches 496 beats from below, sampled on `core_clk` |
| `spread_rise`, `spread_fall` | the ROB's `reads_spread` rises or falls, sampled on `core_clk` |

## 3 Tests

The table below lists what each test checks. Every test also checks every frame, the
posted writes per address against the model, and the final QUEUE_STATUS of every queue it
started.

| Test | Checks |
|---|---|
| `test_single_frame_smoke` | one 200-byte message from two segments on port 0 |
| `test_short_frames` | 3 queues on each port, 2 messages of 64 to 700 bytes from 1 to 4 segments at random alignments, random cuts and order, host stalls, swept clocks |
| `test_board_reset_clears_generation` | after a board reset the first START opens generation 1 again |
| `test_512_segments_every_offset` | segments of 512 bytes and more at offsets 0 to 15 across a page boundary, and every data read request against the model's (R5) |
| `test_tiny_pieces_every_offset` | completions recut into 1 to 8-byte pieces at every word offset; throughput written to `build/tb/tiny_pieces.json` (R4) |
| `test_error_completion_one_queue` | a completion with status CA stops one queue with READ_ERROR while the others and the other ports go on (R3) |
| `test_completion_timeout_retrains` | a read that is never answered takes the link down; the queues still running then read LINK_DOWN, those that had ended their chains read idle, and all restart in a new generation (R3) |
| `test_corrupt_completion_never_sent` | a CPL with a flipped bit and a bad CRC takes the link down and no frame carries it (S5) |
| `test_link_drop_mid_message` | the host drops the link inside a message; stale completions after the retrain are discarded and counted |
| `test_link_drop_between_frames` | the host drops the link after a frame of a multi-frame message has reached the wire and before its last frame: no partial frame, LINK_DOWN in every queue still running, stale completions discarded and counted, a retrain with no register written but the queue windows, and new generations from PSN 0 |
| `test_fence_then_start_new_generation` | a retrain request fences every queue; the next START opens a new generation at PSN 0 (S1) |
| `test_reset_domain_mid_traffic_core` | PLL B unlock in mid-traffic: queues read RESET, the epoch steps, and SCRATCH, read back before the reset, reads 0 in the first register read after the release (R2) |
| `test_reset_domain_mid_traffic_link_tx` | PLL A unlock in mid-traffic, the same checks with LINK_DOWN, and SCRATCH keeps its value (R2) |
| `test_reset_domain_mid_traffic_link_rx` | forwarded clock stopped for 6 µs in mid-traffic, the same checks (R2) |
| `test_reset_domain_mid_traffic_eth_rx` | RXC of port 1 stopped in mid-traffic, ACKs back to back across the receiver's release, every port finishes (R2) |
| `test_bad_magic`, `test_zero_length`, `test_length_mismatch` | the queue stops with its code at the descriptor the model names, and a good queue beside it finishes |
| `test_chain_loops` | loops to the first table, a later table and the same table stop with CHAIN_LOOP within the specification's bound (R6) |
| `test_table_ring_restart` | two tables reused over six STARTs, every second one pending, stream without error (R6) |
| `test_third_start_rejected` | START, pending START, rejected START: RUNNING, PENDING, START_REJECTED and START_REJECTS (S6) |
| `test_status_writeback_done_all` | status entries with and without done-all, interrupts with and without no-interrupt |
| `test_moderation_threshold_0_and_1` | INTR_MODERATION thresholds 0 and 1 with a timer set: the interrupt of every table end follows its LAST_PTR entry at once |
| `test_moderation_threshold_3` | threshold 3 over seven tables: interrupts after the third and sixth table ends, the seventh from the timer 29 to 30 ticks after its entry, and with a timer of 0 the fourth table's interrupt is never written |
| `test_moderation_timer_alone` | threshold 4 and one table end: the interrupt comes from the timer alone, 3 to 4 ticks after the entry |
| `test_moderation_error_flushes_held` | two held interrupts, then BAD_MAGIC: one interrupt after the error entry, or none when the entry's table has its no-interrupt bit set, and in both cases the next chain counts from zero |
| `test_moderation_start_keeps_count` | held interrupts survive a START on the idle queue, and a changed threshold applies from the next table end |
| `test_moderation_fence_drops_held` | a link down drops two held interrupts, so the next chain's two table ends give one interrupt, from the timer |
| `test_replay_nak_mid_message` | PSN 2 of a five-frame message lost once: one NAK, one replay, starting at PSN 2 (S3) |
| `test_replay_timeout` | the last two frames of a message lost, so no NAK comes: the go-back-N timer (GBN_TIMEOUT 100) replays from the first of them, about 102 µs after its first copy (S3) |
| `test_replay_across_table_link` | a message over six linked tables with PSN 1 lost: the replay restarts inside the second table and follows the links without CHAIN_LOOP (S4) |
| `test_replay_ack_during_replay` | the peer holds back every ACK of a six-frame message until the timer has started a replay, then returns the cumulative ACK: PSNs 2 to 5 are never sent again, and no status entry comes before a read of the message could have returned (S2) |
| `test_replay_lost_first_frame` | the first frame of the second message lost: the replay restarts at that message's header (S3) |
| `test_replay_retry_limit` | a frame that never arrives is sent eight times, then the queue stops with RETRY_LIMIT, its entry at the header of the work request and the interrupt after it, while the other queue finishes |
| `test_replay_timer_after_abort` | an error inside a frame while the frame before it is lost and none follows: LENGTH_MISMATCH after a one-frame message on port 0, READ_ERROR in the second frame of a message on port 1. The go-back-N timer (GBN_TIMEOUT 100) replays PSN 0 once, between 0.95 of the timeout and the timeout plus 40 µs and the frame's own wire time after its first copy. Nothing of the queue is written before the replayed copy has ended, and then come the status of the replayed message on port 0, the error entry and the interrupt (S3) |
| `test_desc_error_after_lost_frame` | a lost frame before a descriptor error that follows a frame boundary: on queue 0 PSN 1 of a three-frame message is lost and the next header has a bad magic, on queue 1 the frame that ends at a gather boundary is lost and the next gather has zero length. A NAK (queue 0) or the timer (queue 1, GBN_TIMEOUT 200) replays the frame once, it is acknowledged, and only then come the earlier status entries, the descriptor's own error entry and the interrupt, with the queue stopped by BAD_MAGIC or ZERO_LENGTH and QUEUE_REPLAYS at 1 |
| `test_late_ack_after_fence` | a NAK replay in generation 1 with its ACKs held back, then a link down. The held ACKs arrive after the retrain while the queue is fenced, and again, with an ACK and a NAK of generation 1 for PSN 2, after the last frame (PSN 2) of generation 2 was lost. Generation 2 must ignore them: PSN 2 is replayed by the timer (GBN_TIMEOUT 150) at the usual delay, PSNs 0 and 1 once each, nothing is written before the replayed copy has ended, and no answer is dropped on receipt |
| `test_replay_with_full_completion_ring` | port 0 queue 0 at WINDOW 8 with twenty single-frame messages of 600 to 1,500 bytes and done-all, GBN_TIMEOUT 200. The write-back re-reads (descriptor slot 7) are held until the peer has PSNs 0 to 16 in order, so the records of messages 1 to 16 fill the ring, and PSN 15 is lost, so the NAK's replay spans two work requests. The engine must make one `full_restore` and one `full_start`, take one replay request, and send PSNs 15 and 16 twice and the others once, the copy of PSN 16 within half the timeout of the copy of PSN 15. QUEUE_REPLAYS must read 1, the link must stay up, and every entry must follow (review K1) |
| `test_replay_with_full_ring_tail_dropped` | the same chain at a 150 µs round trip with PSN 14 lost, so the span holds messages 14 to 16 and the frame of 16 is still in the pipeline when the epoch moves. The test fails if PSN 16 reaches the wire before the copy of PSN 14. The checks are those of the test above, with two `full_start` events and PSNs 14 and 15 sent twice. Without the replay PSN 16 is never numbered, so no timer could send it (review K1) |
| `test_replay_window_full` | a frame lost while its queue's window is full. Port 0 at WINDOW 1 loses PSN 1 of a three-frame message: the timer (GBN_TIMEOUT 100) replays it once, and the wire carries PSNs 0, 1, 1, 2. Port 1 at WINDOW 8 loses PSN 3 of fourteen 4,096-byte messages, and the peer holds its NAK until PSN 10 has arrived, so eight frames are counted: PSNs 3 to 10 are sent twice, PSN 11 only after the replayed PSN 10, QUEUE_REPLAYS reads 1 and neither queue stops with RETRY_LIMIT |
| `test_start_at_link_down` | sixteen STARTs on four ports, 100 ns apart, with link_alert_n asserted at the ninth and no completion served. After the retrain each queue must read STOPPED with LINK_DOWN in its old generation (taken before the fence), RUNNING in the next generation (processed after it) or idle as before (lost with the link), the STARTs taken before the fence must be the first ones written, and START_REJECTS and DROPPED_WRITES do not move. Each queue is then checked against the model run of its own outcome, and a new START on every queue must work |
| `test_replay_waits_heavy_weight` | on port 0, queue 0 of weight 1 loses its one frame while queue 1 of weight 255 sends a backlog of sixty 4,096-byte messages at a 40 µs host round trip. With GBN_TIMEOUT 300 and RETRY_LIMIT 1 the retries last 614.4 µs, and the replay waits about four times as long for the end of queue 1's turn. Queue 0 must recover without RETRY_LIMIT, PSN 0 must be sent twice, and every frame and write of both queues must match the model. The test also fails if the replay left less than three times 614.4 µs after the first copy, because the case was then not made |
| `test_wrr_weights_share` | one port, queues 1, 6 and 11 with weights 3, 1 and 2 and backlogs of two- and three-frame messages, started together: while all three have frames the wire order is turns of up to the weight in ascending queue order, wrapping, so the shares are 3:1:2 |
| `test_wrr_weight_zero_and_restart` | queues 3 and 8 with weights 0 and 1 alternate frame by frame. A START held as pending with QUEUE_PARAM weight 2 gives queue 3 two of every three frames from the next turn, and a rejected third START with weight 4 changes nothing |
| `test_wrr_weight_change_in_turn` | on every port queues 2 and 9 of weights 4 and 1 at a 40 µs round trip. Once four turns of queue 2 have been read, a START held as pending with weight 2 is written right after the first read of the first, second, third or fourth frame of a turn (ports 0 to 3). The last three turns of queue 2 begun before the write, the one under way among them, must have 4 frames, and the turns begun after the first frame read after the pending status was read back must have 2, up to the end of the old chain |
| `test_eye_frame_lane_skew_0_3_ui`, `test_eye_frame_lane_skew_0_5_ui`, `test_eye_frame_lane_skew_0_7_ui` | the frame lane 0.3, 0.5 or 0.7 UI late against the centred forwarded clock, with the receive eye closed 200 ps either side of every transition: the link trains within 1 ms, one message of 1,500 to 4,096 bytes on every port arrives exact, and no link down follows |
| `test_eye_clock_edge_aligned` | the forwarded clock half a UI late and every data lane skewed by a whole number of UI, so every transition meets a clock edge, with the same eye and checks |
| `test_eye_budget_pins_*_seed_N` | the four skews above (`frame_0_3_ui`, `frame_0_5_ui`, `frame_0_7_ui`, `edge_aligned`) at the eye of the link budget (Section 12.1 of the specification): every lane closed 409 ps each side and the forwarded clock jittered by 150 ps peak to peak, which leaves at most 700 ps against the clock, with the same checks and seeds 1 to 3 |
| `test_eye_budget_sampling_*_seed_N` | the same skews and seeds with the IDDRX2F setup (284 ps) and hold (98 ps) also taken out of the eye, so the closure is 600 ps each side and the window left against the jittered clock at most 318 ps, the passing window of the budget; all 13 lanes are 93 ps later, because setup and hold are unequal |
| `test_fence_window_recovers` | eight link downs by link_alert_n, each at another phase, in traffic of short requests and 64-byte pieces on every port with a round trip of 8,000 ns; after each retrain every port must read and send again, and a last short message on every queue is compared frame by frame (V1) |
| `test_fence_counts_once` | six link downs by link_alert_n while completions of 1 to 8 bytes queue in the RX FIFO; each must move LINK_DOWNS by one and leave cause 0xC, with the epoch of the next session one step on (V2) |
| `test_fence_no_stale_word` | eight link downs while whole 512-byte slots retire; every frame after each retrain must match the model byte for byte (V5) |
| `test_train_late_framing` | the bridge model holds its frame lane low for 30 µs after every release of link_reset_n; the link must come up within 1.5 ms, carry one message per port and stay up (X1, failed before the wait was extended, passes on commit 534075c) |
| `test_train_late_framing_at_bound` | the bridge model holds its frame lane low for 700 µs after every release of link_reset_n, the bound of Section 4.2, with the budget's eye at the pins and the frame lane 0.5 UI late; the first attempt must train (one release, LINK_TRAINING_ATTEMPTS 0), and the link carries one message per port and stays up |
| `test_train_late_framing_past_bound` | the frame lane is held low for 850 µs after the first two releases, then not at all, with the same eye; each late attempt must end at the training timeout of 1 ms (within 1 µs), be counted in LINK_TRAINING_ATTEMPTS and leave cause 0xA, and the third attempt must train and carry one message per port (T10) |
| `test_train_after_scan_cut` | the forwarded clock stops for 6 µs inside the first frame lane scan, with the eye closed 200 ps each side and the frame lane 0.5 UI late; the next attempt must train, so link_reset_n is released twice and the last cause is 0x1, and the link then carries one message per port without a CRC error (X5) |
| `test_protocol_unallocated_slot`, `test_protocol_slot_overfill`, `test_protocol_bad_header` | one extra CPL of the current epoch: to slot 63 of a port that has issued 16 data reads or fewer, sent while completions flow on every port and before any frame is whole (here after 10 reads); a piece covering a whole 512-byte request right after the first, shorter piece of that request, so the byte count of the slot goes above the request length; a length field of 520 with a word count that matches it. The last two are sent once every port has sent a frame. Each must take the link down once, LINK_DOWNS +1 with cause 0x8, every queue still running must read STOPPED with LINK_DOWN, and after the retrain and new STARTs every frame must match the model byte for byte. With the link input `protocol_error` tied low in a copy of `rnic_top.sv`, the first fails because the link never goes down and the other two because a completion timeout takes it down with cause 0x9 |
| `test_hold_desc_read_error_and_chain_loop` | queue 0: a work request of three frames from eight descriptors, then a header opening the table's second 256-byte fetch group, whose read fails; queue 1: the same work request with its last gather linking back to its own table. PSN 1 of each is lost. The NAK's replay must be sent and acknowledged, then each queue writes its entries and stops with DESC_READ_ERROR or CHAIN_LOOP. On 9ffb1c3, before fetches ended at 256-byte boundaries, queue 0 never sent PSN 1 again and was still busy after 3 ms (review H1) |
| `test_hold_bad_pointer_and_frame_error` | queue 0: a work request of three frames whose last gather links to a misaligned table; queue 1: the same with a read error in its third frame and a header with a bad magic after it. PSN 1 of each is lost. Queue 0 must stop with BAD_POINTER after the replay, and queue 1 with READ_ERROR at the work request's header and no DONE entry, the frame error replacing the held BAD_MAGIC |
| `test_hold_link_down` | a BAD_MAGIC after a work request of three frames whose ACKs the peer holds back, so the queue waits for them; a bridge alert then takes the link down. The queue must read STOPPED with LINK_DOWN, and no status entry or interrupt of it may be written |
| `test_fault_holds_own_queue` | port 0: queue 0 sends a one-frame message whose frame is lost once, then a message whose second gather overruns its header inside the next frame (LENGTH_MISMATCH), while queues 1 to 15 send three 4,096-byte messages each at the default GBN_TIMEOUT. Up to the last frame of queues 1 to 15 no interval between two frame ends may exceed the wire time of the frame that ends it, except one that ends in the first frame of a queue started less than the lead of Spec. 11.9 before it began, which is logged, queue 0 must replay PSN 0 once by its timer, write nothing before the replayed copy and stop with LENGTH_MISMATCH, and every frame and write must match the model (W4) |
| `test_fault_at_oldest_replayed_copy` | port 0, queue 0: one message of two frames whose first frame ends in descriptor 8, the first of the table's second fetch group. The peer loses PSNs 0 and 1, and the host fails descriptor 8 only from its second read (`good_reads`), so the fault is found in the timer's replayed copy of PSN 0 with frame 1 still counted, and that copy is cancelled. The queue must stop with DESC_READ_ERROR within 3 ms, after exactly two replays (QUEUE_REPLAYS), with descriptor 8 read at least twice and PSNs 0 and 1 each on the wire once (Q10) |
| `test_fault_at_later_replayed_copy` | a fault found only in the replayed copy of a later frame with two frames counted after the fault: the queue must stop with DESC_READ_ERROR after one more replay per counted frame, with the delivered message's entries before the error entry (Q1, Q10) |
| `test_fault_after_delivered_copies` | the ACK of PSNs 0 to 3 comes late, the timer's replay finds a fault in the copy of PSN 2, and the peer then acknowledges the delivered copies: the first message's entries, then the error entry, and nothing of the delivered second message (Q2) |
| `test_cancel_over_read_error` | a cancelled frame whose segment also fails its read: no READ_ERROR, and the descriptor error stands (Q4) |
| `test_window_one_restart_after_fault` | a WINDOW 1 queue stopped on the epoch path inside a frame runs again after a START, then after a link down and another START (Q6) |
| `test_fault_gone_at_reread` | a descriptor read that fails once and succeeds at its re-read (host option `bad_reads`): both queues go on and read error code 0 once idle (Q7, Q13) |
| `test_fault_holds_own_queue_all_ports`, `_midstream` | the isolation load of `test_fault_holds_own_queue` on all four ports, with the faults at start-up or meeting ports already at line rate, intervals judged as in `test_fault_holds_own_queue` (Q8, Q14) |
| `test_fault_at_replayed_frame_start` | the fault of the Q1 test moved to the gather that begins frame 1, failing from its second read. The NAK's replay finds it with the copy of PSN 0 counted, and the ACK of that copy leaves only frames at or after the fault. The queue must stop with DESC_READ_ERROR after exactly one replay, descriptor 8 read twice, PSN 0 twice and PSNs 1 to 3 at most once on the wire, and the first message's entries before the error entry (Q12, Q15) |
| `test_fault_at_replayed_frame_start_delivered` | the same tables with PSNs 0 to 3 delivered and their ACKs lost. The timer's replay finds the fault with the copy of PSN 0 counted, and the ACK of the duplicate reports frames 0 to 3, the first of which stops the queue. The later reports must be ignored: the same checks, PSNs 0 to 3 delivered, descriptor 8 read twice and nothing written for the second message (Q17) |
| `test_fault_at_replayed_frame_start_oldest` | the same tables with PSN 1 lost instead of 0, so the NAK's replay starts at frame 1 and finds the fault before any byte of it, with no frame before the fault counted. The queue must stop there with the same checks, PSNs 0 and 1 once each on the wire (Q12) |
| `test_fault_at_replayed_frame_start_acks_lost` | the tables of `test_fault_at_replayed_frame_start` with every frame delivered and the ACKs of PSNs 0 to 3 lost; the timer's replay finds the fault, ACK 3 of the copy of PSN 0 stops the queue, and the reports of PSNs 1 to 3 after the stop must not complete the second message (Q17). Descriptor 8 must be read exactly twice, and a third read is the write-back's re-read for that message |
| `test_restart_after_fence_missing_header`, `_bad_magic`, `_zero_length` | port 0 queue 3 at WINDOW 1 opens a work request of a header and one gather of 40,000 bytes, and `link_alert_n` is asserted once the port has issued 20 data reads. After the retrain a START of a new table whose descriptor 0 is a 64-byte gather, a header with a bad magic or a header of zero length must issue no data read, write the error entry at descriptor 0 (MISSING_HEADER, BAD_MAGIC or ZERO_LENGTH, with its ID) and then the interrupt, and leave the queue STOPPED with that code in generation 2. A good chain started next must run in generation 3 |
| `test_restart_after_board_reset_missing_header`, `_bad_magic`, `_zero_length` | the same with `reset_n` held low for 2 µs instead of the alert, so the error chain runs in generation 1 and the good chain in generation 2 |
| `test_round_robin_while_status_waits` | port 1 at WINDOW 8, queues 1, 5, 10 and 14 of weight 1, each with one table of 18 single-frame messages of 1,500 bytes (a header and one gather), done-all clear and no-interrupt set. Reads are answered 0.3 to 0.8 µs after they arrive and ACKs come 0.2 to 0.4 µs after each frame. No grant may pass over a queue that was ready at its choice (Spec. 6.1), and each LAST_PTR entry must follow the ACK of its frame within 41.7 µs |
| `test_status_after_ack_streaming` | one queue streaming 40 such messages with done-all set, at the same delays: every status entry must follow the ACK of its frame within 41.7 µs |
| `acked_copy_fault_at_N` (`test_hold.py`) | review Q11 at the top level. Six frames at WINDOW 4 from segments of 1,536 bytes, so frame 2 spans descriptors 6 to 8, every ACK of queue 0 lost, the timer's replay from PSN 0, and the read of descriptor 8 failing at its second read only. ACK 3 is placed N cycles after the unit takes the request, so its reports come before the copy of frame 2 meets the fault (filler drop) or between the filler and its response (cancel). The count never crosses zero, the unit judges no unfit request, the queue stops with DESC_READ_ERROR and writes only its entry at descriptor 8 |
| `ack_around_request_at_N` (`test_hold.py`) | the same case with ACK 3 placed N cycles after the `expiry` event, so that the transport unit takes it before its replay request (the queue then completes and writes every entry), or after it. Taken after the request, its reports were meant to reach the unit before the restore, the second route to a count of zero. With the unit idle the route is not reached (section 5.1) |
| `busy_ack_around_request_at_N` (`test_hold.py`) | the case of `ack_around_request_at_N` with a one-frame work request of 2,048 bytes on each of queues 1 and 2. Their registers are written ahead and their STARTs 161 cycles after the `expiry` event, so the unit takes the first START in the cycle of queue 0's replay request and holds the replay job back behind both STARTs. ACK 3 taken after the request then has its reports served ahead of the judge, which is the second route to a count of zero. Queue 0 completes without a replay or stops with DESC_READ_ERROR, queues 1 and 2 complete, and no count crosses zero |
| `test_train_late_framing_760_us` to `_838_us` | framing late after the first release only, between the 700 µs bound and the training timeout: a first attempt that trains is not counted, and one that times out is counted with cause 0xA and followed by one that trains |
| `test_reserve_waits_for_frame_behind` | port 0 alone from reset, a chain of two 4,096-byte messages of 256-byte gathers, and a bridge that serves its ready reads one piece each in turn (host order `interleave`, reads ready 9 to 10 µs after arrival): `reads_spread` must rise before the first frame is whole, the first frame must start 0 to 34.7 ns after the frame FIFO reaches 496 beats and before the second frame is whole, and the second must start exactly one wire time of the first later and end one wire time after it with a gap of 12 bytes (Spec. 7.7) |
| `test_reserve_ends_at_two_whole_frames` | the same with a chain of 4,096, 1,000 and 4,096 bytes: the first frame must start 0 to 2 `eth_tx_clk` cycles after the 1,000-byte frame is whole, with the FIFO below 496 beats, and the second must follow as above |
| `test_reserve_ends_at_hold_limit` | a chain of three 4,096-byte messages with the piece that carries byte 1,024 of the second held back 60 µs (`hold_pieces`): the first frame must start 6,464 to 6,467 cycles of `eth_tx_clk` after it is whole, while the piece is still held, the second frame is not whole, the FIFO is below 496 beats and `reads_spread` was high within the last 49.2 µs, and the link must stay up |
| `test_reserve_not_with_reads_together` | the chain of two messages with the bridge of the rate runs, which answers the pieces of its reads together 10 µs after each request: `reads_spread` must stay low up to the first frame's start, and that frame must start 0 to 2 cycles after it is whole |
| `test_read_window_bound` | data completions held while descriptors are served, messages of 3,000 bytes at host offset 212: each port must stop issuing once 4,096 bytes or more are incomplete and never exceed 4,607, here 4,324 bytes; the frames are then checked (V4) |
| `test_rate_all_queues` | all ports, 16 queues of 8 messages each, 4,096-byte messages from segments of 256 bytes or more, completions cut at 64-byte boundaries, 10 µs round trip, every port at 122.9 MB/s with no frame interval above the wire time (R8) |
| `test_rate_one_queue_per_port` | the same with one queue of 128 messages per port, over nine linked tables (R8) |
| `test_rate_one_queue_256` | one queue of 128 messages per port with every segment 256 bytes long, 17 descriptors per message, over seventeen linked tables (R8) |
| `test_rate_segments_128`, `test_rate_segments_64` | 4 queues of 32 messages per port, segments of 128 and 64 bytes or more, measured and listed only |
| `test_rate_weights` | four queues per port of weights 1, 2, 4 and 8 (16, 24, 40 and 72 messages), at other queue numbers and in another order on each port, 10 µs round trip: every port at 122.9 MB/s with no frame interval above the wire time, and the weighted round-robin order of Spec. 6.1 from the first whole round to the end of the common window (R8) |
| `test_rate_window_bound` | one queue of weight 255 (96 messages) beside three of weight 1 (24 messages each) on every port, WINDOW 8, every ACK 300 µs after its frame: per-queue shares and port rates measured and listed (Spec. 6.1 limit of the weights) |
| `test_rate_host_stalls` | the load of `test_rate_all_queues` with host stalls: a 7 µs round trip, and one request in four held 0.5 to 3 µs longer together with every request behind it, no request answered later than 10 µs after it arrived: every port at 122.9 MB/s with no frame interval above the wire time (R8) |
| `test_rate_weights_odd` | the load of `test_rate_weights` with weights 1, 3, 5 and 7 (16, 32, 48 and 64 messages), every queue below its WINDOW: line rate and the weighted round-robin order and shares of Spec. 6.1 from the first whole round, which must come within three rounds (R8) |
| `test_rate_weights_heavy` | weights 1, 3, 17 and 255 (10, 30, 90 and 90 messages) with ACKs at once: line rate, turns in ascending queue order from the first whole round with the queues of weight 7 or less granted their weight, and the turns and shares of the two heavy queues, which meet WINDOW within their turns, recorded (Spec. 6.1, review W9) |
| `test_rate_doorbell_8_ack_10`, `_8_ack_40` | one queue per port, 128 batches of 8 descriptors (one message of a header and seven segments of 256 bytes or more), each a table of its own posted by START while the queue runs, 10 µs round trip, ACKs 10 or 40 µs after their frames: chain-boundary intervals listed, every port at the rate of the slowest port of the same run on release 1.3 or above (Spec. 8.4) |
| `test_rate_doorbell_32_ack_10`, `_32_ack_40` | the same with 32 batches of 32 descriptors (four messages) |
| `test_rate_doorbell_one_port_seed_1` to `_4` | port 0 alone, one queue at WINDOW 8 and weight 1, eight batches of 32 descriptors, the START of batch *k* + 1 written once the first frame of batch *k* has left the MAC, 10 µs round trip, ACKs 10 µs after their frames: 93.20 MB/s or more and every chain boundary within the longest of release 1.3 on the same seed (Spec. 8.4) |
| `test_rate_doorbell_zero_piece_seed_1` to `_4` | the one-port runs with an OK CPL of length 0, last flag clear and the request's address low, ahead of the data of each of the first 12 data reads (bridge option `zero_piece_reads`). Each of those reads must open with exactly one such piece and no other read may get one: 93.20 MB/s or more and every chain boundary within the longest of release 1.3 in this run on the same seed, judged by the test and by `check_rates.py` (Spec. 4.4, 8.4) |
| `test_rate_any_order_seed_1` to `_4` | one queue per port at WINDOW 8 and weight 1, a chain of 18 messages of a header and sixteen 256-byte gathers, each gather 0 to 15 bytes after the end of the one before, tables of 128 descriptors with done-all on every third table, the four STARTs back to back, completions in any order (below), ACKs 0.5 to 2 µs after their frames: every port at 122.9 MB/s with no frame interval above the wire time that is not excused (below) (R8) |
| `test_rate_any_order_all_queues`, `_one_queue_per_port` | the loads and seeds of `test_rate_all_queues` and `test_rate_one_queue_per_port` with completions in any order (R8) |
| `test_rate_interleaved_seed_1` to `_6` | the load of `test_rate_any_order_seed_1` to `_4`, with a bridge that sends one piece of each ready read in turn, in issue order, and the pieces of one read in address order (host order `interleave`): every port at 122.9 MB/s with no frame interval above the wire time (R8) |

The round-robin run times each choice by the probe's segment commands, one per frame there.
A grant is chosen only after the port has taken the grant before it, which waits until the
frame before that one has been commanded, so the last command of the frame two grants back
is the earliest time of the choice. A queue between the previous grant and the granted one
counts as passed over when at that time it had frames left, a fetch of the descriptors of its
next frame had been issued at least 39.7 µs before, and fewer than WINDOW of its frames lacked
an ACK sent 5 µs before. The 39.7 µs are the 0.8 µs round trip and the 38.9 µs that Spec. 11.9
allows a read behind the completions queued in the bridge, and the 5 µs are about four times
the latency from an ACK to its `frame_done` report. None of these conditions can turn against
the queue before its own next grant, so a queue found this way was ready at the choice. The
status bound of 41.7 µs is one such read, the re-read of the descriptors, and 2 µs for the
ACK's receive path and the posted write.

Every rate run sends 128 frames on each port, about 4.3 ms of line rate, and judges the
whole run. The four any-order gather runs send the 18 frames of their chains. The rate of a port is the payload of its frames after the first, over the time
from the end of its first frame to the end of its last. Only the time before the first frame
ends is left out, because it is the latency of the first START (two round trips and the
first frame's wire time), not a rate, and it would fail any run of finite length. The pipeline
fill that follows is counted in full. A promised run also fails if any time between two frame
ends exceeds the wire time of the second frame (4,166 bytes at 8 ns) by more than 200 ppm,
because a long run would otherwise average a single stall away. `rates.json` gives for each
port the rate, the span it was measured over, the longest time between two frame ends and
when it ended, and the count and first few of the intervals above the wire time.

The weights run takes every START before any descriptor returns, as the weighted round-robin
tests do, and judges the grants made while every queue had frames left. Every queue then
opens with an empty descriptor cache, and in the recorded run the turns of the first one or
two rounds end short. The filling caches would explain that, but it was not traced in the
RTL. The order is therefore judged
from the first grant that opens a whole round in order, which must come within three
rounds, and at least four rounds must follow. The share of each queue is counted over the
same grants. The window opens a turn and ends at any grant, so it holds whole rounds and one
partial round, in which a queue of weight *w* has between 0 and *w* grants. A share is
therefore judged against the formula of Spec. 6.1 with a tolerance of *w* frames, and the
order check is exact.

The window-bound run has no pass figure, because Spec. 6.1 says that the weights do not set
the shares once a queue meets its WINDOW. Its ACKs come 300 µs after their frames, so eight
frames of one queue stay unacknowledged for longer than eight frame times, while the 1 ms
go-back-N timeout is never reached. Both weighted runs also record the port rate over the
grants in which every queue had frames, apart from the rate of the whole run. The
window-bound run fails only if a frame is wrong or missing, and `check_rates.py` fails if the
run or any of its figures is missing.

The requirements promise line rate under an assumed 10 µs host round trip and name stalls
among what the host model does. A host that stalls but answers every request within 10 µs is
inside that assumption, so the stall run is judged as the promised runs are. The stall is
drawn per request, and a stalled request holds back every later one, as a host whose request
queue stops would. Its answer time is capped at the 10 µs bound less the 200 ns polling
interval of the completion server. The run records the longest and mean wait from a
request's arrival to its hand-over to the host model, and fails if the host never stalled or
any wait exceeded 10 µs, since the run would then not test the promise.

The pending doorbell runs post work as software does that appends to a running queue.
Batch *k* + 1 is written to a table of its own, and its window and START are written once the
adapter reads the descriptor group that holds descriptor *n* / 2 of batch *k*, which for a
batch of 8 is the batch's only read. Batch *k* is then running and no doorbell is held, so
the START must read back as PENDING, and the run fails on any START that does not. Under
Spec. 8.4 the doorbell is taken only once every frame of the chain is acknowledged, so these
runs cannot reach line rate, and each is held to release 1.3 instead. Each fails if a frame is
wrong or missing, if the PSNs of a port are not one pass over the chains, or if a START was
not held as pending. For every port `rates.json` gives the interval between frame ends at each
chain boundary and inside the chains, the time from the last frame of a chain to the first
descriptor read of the next, and how long before the end of its chain each START was posted,
as minimum, mean and maximum. `check_rates.py` fails if a doorbell run or any of these
figures is missing, or if a port falls below the slowest port of the same run in rate run
record 5, compared at the 0.01 MB/s to which those figures are given.

The one-port runs time their STARTs from the wire, which software can see: batch *k* + 1 is
posted once the first frame of batch *k* has left the MAC, and QUEUE_STATUS must then read
RUNNING and PENDING. Their chain boundaries, from the start of the last frame of a batch to
the start of the first frame of the next, must be no longer than the longest that the RTL of
release 1.3 gave on the same seed, and every interval inside a batch is printed (judged
doorbell run record). Every doorbell run meets these figures, so none is a listed miss.

The zero-piece runs repeat the one-port runs with a piece that must have no effect on its
slot (Spec. 4.4). The driver keeps every CPL it sends, and the test fails unless each of the
first 12 data reads opened with one OK piece of length 0 at its address low and no other
read got one. The pieces change the timing of the run, so the runs have bounds of their own,
from the same tests on the RTL of release 1.3. `rates.json` gives the number of such pieces
sent, which `check_rates.py` requires to be 12, and each test judges its own rate and
boundaries with the code of `check_rates.py` (zero-piece doorbell run record).

The other rate runs hand each request to the host model 10 µs after it arrives, and the host
answers it within a few 200 ns serve intervals, mixing only the pieces of the requests it
answers together, so a completion waits only behind those of earlier requests. In the
any-order runs every read is ready 9 to 10 µs after it
reaches the bridge (host option `any_order_ns`), is cut at 64-byte host address boundaries,
and the bridge sends one ready piece at a time, chosen at random among the ready pieces of
every port, descriptor and data pieces alike. A descriptor fetch can then wait behind the
data of every port. The piece is chosen when at most one packet waits ahead of the link in
the bridge model (`send_waiting`), so the choice follows the link's pace and the link does not
idle between pieces. The runs are judged as the promised runs are, with two excuses. An
interval above the wire time fails the run unless it ends in the first frame of a queue whose
START was written less than *L* = 100.5 µs (at *R* = 10 µs) before the interval began
(Spec. 11.9), or, in the random-order runs only, a read that its frame waited for took longer
than the *T* = *R* + 38.9 µs = 48.9 µs of Spec. 11.6 from its MRD to its last piece. A read's
last piece is the one that brings its bytes to its length, or its error piece (`read_ends` in
`link.py`). The bridge sends the pieces of one read in any order, so the piece with the last
flag can leave long before the final one. A frame waits for the data reads of itself and of
the frame before it, and for the port's descriptor reads whose last piece was sent between the
wire start of the frame before and the wire end of the frame. The port rate is judged over the intervals that are not excused. For each port
`rates.json` also lists every interval above the wire time with the queue and PSN of the
frames at its two ends and whether Spec. 11.9 excuses it, and the time from every descriptor
fetch's MRD to the hand-over of its last piece, as minimum, mean and maximum and the six
longest. For the slow-read excuse `rates.json` also lists every data frame with its
queue, PSN and wire start and end, and every read with its port, pool, address, MRD and last
piece, and for a data read the frames it carries bytes of (taken from the model's frame plans
by host address). `check_rates.py` fails if an any-order run is missing, was not served in
any order at 9 to 10 µs, or lacks or garbles these figures, and a random-order test judges
itself with the same code.

`check_rates.py` takes one or more result files, so groups of rate tests run with their own
build folders can be judged together, and fails if one run appears in two of them with
different figures. It prints the port table, a table of shares for the weights and
window-bound runs, a table of chain-boundary intervals for the doorbell runs, the late
intervals and fetch times of the any-order runs and a line of round-trip figures for the
stall run.

The moderation and replay tests also compare the order of each queue's posted writes with
the model's. The model keeps no time, so a moderation scenario marks with an
`interrupt_timers` step the point by which every running timer must have run out, and the
harness carries it out by waiting for the longest timer of the test plus one tick. Each
moderation test keeps one INTR_ADDR and INTR_DATA per queue, so it does not depend on which
START's address a held interrupt takes. The model cannot say how many frames were already
on the wire when a NAK or a timeout came, so the replay tests do not compare the repeated
frames with a list from the model. Every copy must equal a frame that the model sends,
each replay must start at the PSN the test names, the PSNs the test names must be sent the
stated number of times, and the stream that the peer accepted in order must equal the model
peer's. The check of `test_replay_ack_during_replay` on early status entries is one-sided,
because the harness sees when a read was requested but not when the adapter took its last
completion.

The fence and reset tests split the posted writes at the link down. Before it, each address
must hold a prefix of what the cut work would write if it ran to its end, and after it exactly
what the model writes for the new windows, because nothing of the cut work is written once
the link is down. A queue whose last status entry of its chain arrived before the link down
had ended its chain, so it must read idle with its generation. Every other started queue
must read STOPPED with the fence code, and a test in which no queue was still running at the
link down fails. The reset tests read SCRATCH back before the reset, because a posted
register write can wait in the bridge behind completions and is lost when the link goes down.

The weighted round-robin tests take the wire order of a port as its grant order, which
holds while no frame is replayed, and a replay fails them. They judge only the grants made
while every queue had frames left, from the first grant of the queue that started last,
which opens a turn, to the last grant of the queue that ended first. A host round trip of
40 µs makes the reads set the pace, so few frames lie between grant and acknowledgement and
no queue meets its WINDOW while the others wait. `test_wrr_weight_zero_and_restart` places
the second START in the grant order by the time of each frame's first read request, skips
the one frame that may have been granted before the START, and checks the new share from
the first turn of queue 3 after a grant of queue 8 to the last frame of its first chain.

`test_link_drop_between_frames` drops the link with the next piece that the host serves
after the first FIRST or MIDDLE frame has reached the wire, and fails if no message then had
a frame on the wire and its last frame not. After the retrain it writes only the queue
windows, so PORT_MAC and the queue contexts must have survived the link down.

`test_start_at_link_down` cannot choose the cycle at which a START meets the fence, because a register write reaches the adapter only over the link. The STARTs are written 100 ns apart and link_alert_n is asserted with the ninth, while every completion is held back, so no racing chain can end before its queue is read. The test fails unless at least one START was taken before the fence and one was not. The specification does not say which outcome a START racing the fence gets, nor in so many words that a register packet still in the link at a link down is lost. The test takes the reset of the link FIFOs at a link down as that rule, and checks only that the STARTs taken before the fence are the first ones written, since register packets are executed in arrival order.

The eye tests close the receive eye of the bridge model by 200 ps either side of every
transition, which leaves 1,267 ps of the 1,667 ps unit interval. A sample inside the closure
reads either bit at random (the bridge model's description gives the mechanism). With the
frame lane 0.5 UI late or the clock edge aligned, a frame lane sampled at tap 0 is sampled at
its transitions. At 0.3 and 0.7 UI it is sampled 333 ps from them, 133 ps outside the
closure. A test fails unless the link is up within 1 ms of the reset release, which is the
first training attempt, and after the traffic the bridge model has seen no link down and
LINK_DOWNS and LINK_CRC_ERRORS read 0. It also reads the eye settings back and requires
transitions moved on all 13 lanes. The four tests run alone with
`make all ALL_TESTS="test_eye_frame_lane_skew_0_3_ui test_eye_frame_lane_skew_0_5_ui test_eye_frame_lane_skew_0_7_ui test_eye_clock_edge_aligned"`.

The budget tests repeat the four skews at the eye that Section 12.1 of the
specification assumes. That eye is measured against the forwarded clock, so
the 150 ps of clock jitter lie inside it, and the closure of each lane is
what is left once the clock edges move by 75 ps either way. The IDDRX2F
model samples ideally, so a test at the 700 ps eye alone leaves a passing
window of 700 ps. The sampling tests take the setup and hold out as well
and leave the 318 ps window on which the budget's margin of 59 ps rests. The
seed of each case is a parameter of the test, and the 24 tests take about
17 s each in Verilator. None of them runs in CI. They are part of `make all`
and of the directed step of `make release`, which runs every functional test.

The late framing tests take about 60 s (at the bound) and 140 s (past it).
They are in `make all` and the release's directed step, not in CI.

The reserve tests time each frame at its MAC from the cycle in which the MAC sees it
whole (section 2.2). A start that ends no wait, or one ended by a second whole frame,
comes within 2 cycles of its cause. The fill level reaches the MAC through a `core_clk`
register and a two-flop synchronizer, the few cycles of Spec. 7.7, so a start at the fill
level may come one `core_clk` cycle and three `eth_tx_clk` cycles (34.7 ns) after the FIFO
reaches 496 beats, and a start at the limit three cycles after it. Each test also fails if
its case was not made: the interleaving tests if `reads_spread` never rose before the first
frame was whole, the limit test if another condition of Spec. 7.7 ended first, and the
last test if `reads_spread` rose. The held piece waits 60 µs, far inside the completion
timeout of Spec. 6.5 (999 µs at the reset value of LINK_TIMEOUT). Every first frame
comes after link training, long after a quiet count cleared at reset would have filled, so
the full count at reset is not seen at the top level. `scripts/reserve_plants.py` copies
the tree under `build/`, plants one fault in the copy, runs the four tests there and fails
unless each plant fails exactly its listed tests (section 4).

Not covered yet: ACKs lost by the peer outside the held-back ACKs of the replay test,
parity errors, a pending START that changes INTR_MODERATION while its queue is running, the
flash and MDIO paths (the flash pins are only pulled up) and PORT_CONTROL soft reset.

## 4 Checks seen to fail

Each check below was made to fail once on a bad input.

| Check | Bad input | Seen |
|---|---|---|
| scoreboard, in simulation | `TB_PLANT=expected-byte make standin` changes byte 50 of one expected frame | `frame differs ... byte 50 (payload byte 4): expected e3, seen f3`, test failed |
| scoreboard | a payload byte changed, a frame missing, repeated, out of order, on the wrong port, optional frames out of order (`make units`) | each raises |
| frame sink | the last partial line of a frame was not stored (a harness fault found on the stand-in) | bad FCS and `payload byte 786: expected 23, seen 00` |
| link packet sink | a packet cut by the bridge's link reset joined to the next one (a harness fault) | `undecodable packet ... 17 bytes is not whole 2-byte words` |
| link packet sink at a link reset | the bridge model before commit c7d4b0b, whose receive byte stayed valid until the next falling edge of `tb_clk` after `link_reset_n` fell, in `test_fence_window_recovers` | `undecodable packet from the adapter (packet of 1 bytes is not whole 2-byte words): 2c` at 1,827,727 ns, test failed |
| completion server | a corrupted CPL (`make units`) | the model's decoder raises on the CRC |
| read request rules | a request across a 512-byte boundary, a zero-length request (`make units`) | LinkFault |
| epoch rule | the core reset test on the RTL | `MRD tag 0x040 carries epoch 0 after 1 link downs from epoch 0, expected 1` |
| inter-frame gap | `make standin TB_PLUSARGS=+short_ifg` makes the stand-in send every frame twice 6 bytes apart | `IFG of 6 bytes`, test failed |
| credit grants | two harnesses left answering the same link (a harness fault, since fixed) | `register credits granted beyond the reserve: 61 available` |
| posted writes, QUEUE_STATUS, frames | the RTL (Section 5) | each test named there fails |
| results check | a test filter that matched no test | `0 passed, 3 failed`, exit 1 |
| four-state check | `TB_PLANT=fourstate-x make fourstate` marks one output bit unknown | `62000 with an unknown output`, `fourstate: FAIL` |
| coverage figure | a missing info file, an unrecognised record, no RTL file, 50 % coverage | exit 1, 1, 1 and 2 |
| rate table | a missing `rates.json`, one port at 120 MB/s, one interval of 40.18 µs at line rate, a run without interval figures, a promised run missing | exit 1 with `was not written`, `below 122.90 MB/s`, `with intervals above the wire time`, `without figures` and `not run` |
| rate intervals, in simulation | the RTL of commit 4751552 in `test_rate_all_queues` | `frame intervals above the wire time: {0: [(40476.1, 299188.2)]}`, test failed |
| rate shares, order and round trip (`tests/unit/test_check_rates.py`) | a weight-8 share nine frames short, an order problem, fewer than four rounds, a weights port at 121.5 MB/s, the window-bound run missing, without shares or without its rate over the common window, a stall run with a wait of 10,400 ns, without stalls or without round-trip figures, one run in two files with different figures; and a scratch copy of `check_rates.py` with twice the share tolerance | exit 1 with `outside one turn`, `went to queue 5`, `fewer than 4 rounds`, `below 122.90 MB/s`, `not run`, `cannot be computed`, `beyond the 10000 ns round trip`, `never stalled`, `no round-trip figures` and `appears in more than one file`; the scratch copy fails `test_short_share_fails` |
| weighted order at rate, in simulation | a scratch copy of the RTL under `build/` whose scheduler gives every turn one frame more than its weight, in `test_rate_weights` | line rate held on every port, `port 0: no grant to check`, `port 0 without a whole round: grant 2 of 146 went to queue 0, expected queue 14` and `only 0 grants in order`, on all four ports, test failed |
| shares of the odd and heavy weights runs (`tests/unit/test_check_rates.py`) | a weight-7 share eight frames short, the odd-weights run missing, a weight-1 share of the heavy run four frames long, fewer than four rounds of the light queues, no spare weight, an order problem; the previous `check_rates.py`, and a scratch copy that judges every queue of the heavy run | exit 1 with `outside one turn`, `not run`, `fewer than 4 rounds of 4`, `no spare weight` and `gave queue 4 of weight 3 2 frames`; the previous script fails 8 tests and the scratch copy 6 |
| turns of the heavy weights run (`wire_checks.py`) | a light turn one frame short or long, turns out of queue order, a skipped queue (`tests/unit/test_wire_checks.py`) | each reports a problem |
| weight change inside a turn, in simulation | a scratch copy of the RTL under `build/` whose scheduler counts a turn against the weight of the offered queue at each grant, in `test_wrr_weight_change_in_turn` | `port 0: heavy turns up to the weight change [4, 4, 4, 2]` and `port 1: ... [4, 4, 4, 3]`, test failed; ports 2 and 3, whose writes came after the third and fourth frame, passed |
| doorbell figures (`tests/unit/test_check_rates.py`) | a doorbell run missing, a port without chain figures, boundary figures or rate, 30 boundaries of 31, a minimum above its mean, 126 of 127 STARTs held as pending, a port with 127 frames, a problem of the run, no problem list; the previous `check_rates.py`, and a scratch copy without the pending count | exit 1 with `not run`, `chain figures missing`, `None of 31`, `30 of 31`, `min, mean and max`, `126 of 127 STARTs held as pending`, `sent 127 frames`, `PSNs are not one pass` and `no doorbell problem list`; the previous script fails 6 tests and the scratch copy 1 |
| pending START of the doorbell runs, in simulation | `TB_PLANT=doorbell-late` posts each batch only once QUEUE_STATUS reads the queue not running, in scratch copies of `test_rate_doorbell_8_ack_10` and `_32_ack_40` cut to 8 frames per port | `port 0: the START of batch 1 was not held as pending (QUEUE_STATUS running True, pending False)` on every port, both tests failed, and `check_rates.py` exit 1 with `port 0 had 0 of 7 STARTs held as pending` and `0 of 1` (commit 6d6aac7) |
| doorbell judgement (`tests/unit/test_check_rates.py`) | a port 0.006 MB/s below its floor, a one-port boundary of 83.12 µs, a one-port rate of 89.50 MB/s, a batch with two inside intervals, frames on an idle port, chain figures for a second port, a one-port run missing, a listed miss that meets its figures or holds 30 of 31 STARTs as pending; the previous `check_rates.py` | exit 1 with `below the 93.20 MB/s of release 1.3`, `above the`, `no boundaries or intervals from frame start`, `expected 0`, `chain figures missing`, `not run`, `listed as a miss but meets its figures` and `30 of 31 STARTs`; the previous script fails 8 of the 46 tests |
| START read back in the one-port runs, in simulation | `TB_PLANT=doorbell-late`, and `TB_PLANT=doorbell-other-queue`, which reads the status of queue 1, in `test_rate_doorbell_one_port_seed_1` on the RTL of 1937124 | `the START of batch 1 was not held as pending (QUEUE_STATUS running True, pending False)` and `QUEUE_STATUS did not read RUNNING after the START of batch 1`, both tests failed, and `check_rates.py` exit 1 with `port 0 had 0 of 7 STARTs held as pending` (commit 2a06a5a) |
| pieces of length 0 on the wire (`make units`) | a zero piece after its read's data, with the last flag, at another address low, missing, doubled, on a read not owed one, on a descriptor read, a piece for a tag with no read open, and more reads owed than were issued | each reported by `zero_piece_problems` |
| zero-piece judgement (`tests/unit/test_check_rates.py`) | boundaries of 74.50, 75.70 and 74.53 µs, a rate of 89.45 MB/s, 11 pieces sent, no read count, a run without pieces, a problem of the run, a zero-piece run missing; five planted rules (no piece count, the bounds of the one-port runs, the runs left out of the judged list, the floor of `doorbell_32_ack_40`, a bound that excludes its own value) and the previous `check_rates.py` | exit 1 with `above the 74.49 us of release 1.3`, `below the 93.20 MB/s`, `11 OK pieces of length 0 sent` and `not run`; the plants fail 1, 6, 8, 2 and 2 of the 57 tests and the previous script 8 |
| zero-piece runs, in simulation | the RTL of 9e145b3, whose ROB counts a slot as partly received from an OK piece of length 0 | all four tests failed with `port 0 at 91.16 MB/s, below the 93.20 MB/s of release 1.3` and `port 0 boundary of 86.02 us, above the 74.49 us of release 1.3` (seed 1) and the like, and `check_rates.py` exit 1 |
| round-trip bound of the stall run, in simulation | `TB_PLANT=stall-unbounded` drops the 10 µs cap on stalled requests in `test_rate_host_stalls` | `a request waited 10180 ns for its answer, beyond the 10000 ns round trip`, test failed, and `check_rates.py` exit 1 |
| reference model, error interrupts and moderation | ten changes made by hand to a scratch copy of `engine.py`: no interrupt after an error entry, the no-interrupt bit ignored for it, the count kept after an error, a frame error entered at the failing gather, a threshold one too high, held interrupts kept through a fence, START clearing the count, a pending START ignored, a timer of 0 expiring, a count-ending interrupt sent to its own chain's address | each fails a test of `tests/unit/test_interrupts.py` |
| replay, delivery, write-order and timing checks (`wire_checks.py`) | a replay from the message start, two replays for one loss, no replay, a skipped PSN, an interrupt before its entry, late, missing or doubled, a timer interrupt half a tick early or late, a timer replay too early or too late, a delivered stream short, changed or reordered (`tests/unit/test_wire_checks.py`) | each reports a problem |
| replay starts, copy counts, delivered stream, write order, in simulation | an earlier RTL that replayed nothing | `replays start at PSNs [], expected [2]`, `PSN 1 sent 1 times, expected 8`, `2 frames delivered in order, expected 4`, `write 0 of 4 differs: expected status 0x1 at 0x1000000, seen 0xa02` |
| replay expectations, in simulation | `TB_PLANT=replay-expectation` shifts the expected replay starts by one PSN and doubles the expected timeout in `test_replay_timeout`, and multiplies the round trip of the early-status check by 1,000 in `test_replay_ack_during_replay` | `replays start at PSNs [2], expected [3]`, `replayed 147201 ns after its first copy, expected 194560 to 314800 ns`, `status entry at 0x1000000 written at 595820 ns, while a read issued at 559655 ns could not yet have returned`, both tests failed |
| moderation expectation, in simulation | `TB_PLANT=moderation-off` leaves INTR_MODERATION out of the model run of `test_moderation_start_keeps_count` | `0xf00000: expected ['0x1000', '0x1000', '0x1000', '0x1000'], seen ['0x1000']` and `write 1 of 8 differs`, test failed |
| writes around a link down, chain end, early writes (`wire_checks.py`) | an interrupt written twice after the link down, cut work written after it, a value before it that is no prefix of the cut work's, a write missing after it, new work written before it, a chain whose last entry came after the link down or never, an entry of another queue, a write before the replayed copy (`tests/unit/test_wire_checks.py`) | each reports a problem |
| fence status, in simulation | `TB_PLANT=fence-status` swaps idle and running for every queue of `test_completion_timeout_retrains` | `port 0 queue 5 after the fence reads {... 'stopped': True, ... 'error_code': 11 ...}, expected idle, its chain having ended before the link down` and six `expected STOPPED with code 0x0b`, test failed |
| SCRATCH read-back, in simulation | `TB_PLANT=scratch-unwritten` leaves out the SCRATCH write of `test_reset_domain_mid_traffic_link_tx` | `SCRATCH reads 0x0 before the link_tx reset, expected 0x5ca7c4ed`, test failed |
| timer replay after an abort, in simulation | the RTL on port 1 of `test_replay_timer_after_abort` (Section 5), and `TB_PLANT=replay-expectation`, which shifts the expected replay start by one PSN and doubles the expected timeout | `PSN 0 sent 1 times, expected 2`, `0x702 written at 0x1001000 at 213078 ns, before 242586 ns`, `0 frames delivered in order, expected 1`; with the plant also `replays start at PSNs [0], expected [1]` and `replayed 121428 ns after its first copy, expected 194560 to 244800 ns` on port 0, test failed |
| held pieces (`make units`) | scratch copies of `link.py` that never hold a piece and that release it at once | all three unit tests of `hold_pieces` fail |
| start-up reserve, in simulation | `scripts/reserve_plants.py`: the reserve off, the spread window ignored, the limit 16 cycles short or long, the two-frame rule left out, the fill point at 448 beats, and `hold_pieces` ignored | each fails exactly its tests, for example `frame 0 waited 6481 cycles, expected 6464 to 6467`, and a quiet count cleared at reset fails none (start-up reserve directed record) |
| netlist cell models | `SIM_MODELS` without `DP16KD.v`, so only the library's black box of DP16KD is left | `98 instances of DP16KD, only a black box in .../ecp5/cells_sim.v`, exit 1 |
| weighted round-robin order (`wire_checks.py`) | plain round-robin, turns out of queue order, a turn one frame too long or too short, a window opened by the wrong queue, an empty window (`tests/unit/test_wire_checks.py`) | each reports a problem |
| weighted round-robin, in simulation | the RTL of commit c6ead81, whose scheduler is still plain round-robin | `port 0: grant 1 of 36 went to queue 1, expected queue 11` and `port 0 after the second START: grant 1 of 21 went to queue 8, expected queue 3`, both tests failed, while the alternation of weights 0 and 1 before the second START passed |
| frame FIFO rollback, in simulation | a scratch copy of the RTL under `build/` whose framer no longer rolls the frame FIFO back at a link down, in `test_link_drop_between_frames` | `frame differs from the expected frame 0 of source queue 25`, `seen: 1197 bytes`, test failed |
| generation after a fence, in simulation | a scratch copy in which START never steps the generation, in `test_link_drop_between_frames` | `frame differs from the expected frame 0 of source queue 3` and `'generation': 0}, expected STOPPED with code 0x0b`, test failed |
| ACK generation check, in simulation | a scratch copy whose go-back-N unit takes ACK and NAK frames of any generation, in `test_late_ack_after_fence` | `generation 2: PSN 2 sent 1 times, expected 2`, `0x1 written at 0x1002000 at 617604 ns, before inf ns`, `2 frames delivered in order, expected 3`, test failed |
| replay before a descriptor error, in simulation | the RTL (Section 5) in `test_desc_error_after_lost_frame` | `PSN 1 sent 1 times, expected 2` on both queues, `QUEUE_REPLAYS reads 7, expected 1`, `0x1000000: expected ['0x1'], seen []`, test failed |
| window-full replay, in simulation | a scratch copy of the RTL under `build/` whose descriptor unit counts a queue with frames to send again as ready only below its WINDOW (review finding W1), in `test_replay_window_full` | `frames missing after 3000000 ns: port 0 queue 0: 2/3, port 1 queue 18: 11/14`, with PSNs `[0, 1]` and `[0, 1, ..., 10]` on the wire and no replay, test failed |
| replay behind a heavy weight, in simulation | the RTL (Section 5) in `test_replay_waits_heavy_weight`, and `TB_PLANT=heavy-weight-off`, which gives queue 1 a weight of 1 | `queue 0 stopped with RETRY_LIMIT while its replay waited for a turn: the error entry was written 655468 ns after the lost frame ended, with 13 of the 60 frames of queue 1 sent` and `PSN 0 sent 1 times, expected 2`, test failed. With the plant queue 0 recovers on the same RTL, and `the replay of queue 0 left 527515 ns after its first copy, less than three times the 614400 ns of the retries, so the test did not make the case`, test failed |
| START outcome at a link down, in simulation | a scratch copy whose fence leaves the generation of every queue as it was, so the first START after it continues the old one, in `test_start_at_link_down` | `port 1 queue 3 reads {'running': True, ... 'generation': 1} after a START written at 265458 ns and a link down at 266187 ns, a state no START outcome gives`, nine times, test failed |
| link training through the receive eye, in simulation | the RTL (Section 5) in `test_eye_frame_lane_skew_0_5_ui` and `test_eye_clock_edge_aligned` | `link not up after 1000000 ns: ... bridge rx_locked=1, tx_active=0, rx_active=0, adapter TS flags=00`, both tests failed |
| frame lane at 0.3 and 0.7 UI, in simulation | scratch copies of the cell models under `build/`, one whose DELAYF adds 325 ps to every delay and one whose ECLKSYNCB output is 325 ps late, either of which puts the frame lane's tap 0 sample 8 ps from its transition | `link not up after 1000000 ns`, `test_eye_frame_lane_skew_0_3_ui` failed with the DELAYF copy and `test_eye_frame_lane_skew_0_7_ui` with the ECLKSYNCB copy, while the other test passed in each |
| eye settings and eye moves | `TB_PLANT=eye-off` writes a closure of 0 after the settings, in `test_eye_frame_lane_skew_0_5_ui` and `test_eye_clock_edge_aligned` | `bridge eye_closure_ps reads 0, set to 200` and `eye moved no transition on some lane: [0, 0, ..., 0]`, both tests failed, while the link trained at 186 and 181 µs and every frame matched |
| clock jitter setting and moves | `TB_PLANT=jitter-off` writes a jitter of 0 after the settings, in `test_eye_budget_sampling_frame_0_5_ui_seed_1` | `bridge clock_jitter_ps reads 0, set to 150` and `jitter moved no edge of the forwarded clock`, test failed, while the link trained at 222 µs and every frame matched |
| scan centre at the budget's eye | a scratch copy of `hlink_rx_train.sv` under `build/` whose final tap lies three scan steps past the centre | `link not up after 1000000 ns`, `test_eye_budget_sampling_frame_0_3_ui_seed_1` and `test_eye_budget_sampling_edge_aligned_seed_1` failed, while `test_eye_budget_pins_frame_0_3_ui_seed_1` and `test_eye_frame_lane_skew_0_3_ui` passed |
| first attempt at the framing bound | a scratch copy of `hlink.sv` with a training timeout of 80,000 cycles (853 µs), in `test_train_late_framing_at_bound` | `link not up after 1100000.0 ns`, test failed |
| attempts, releases and cause past the bound | the RTL before review T10 (commit f6890cd), and a delay of 800 µs, at which the first attempt still trains | `last link-down cause 0xE, expected 0xA`, and with 800 µs `link_reset_n released 1 times and LINK_TRAINING_ATTEMPTS 0, expected 3 and 2`, test failed |
| link down after training | `TB_PLANT=retrain-after-traffic` asserts link_alert_n after the traffic of `test_eye_frame_lane_skew_0_3_ui` | `link down at [254860] ns after training at 186155 ns` and `LINK_DOWNS reads 1 and LINK_CRC_ERRORS 0, expected 0 and 0`, test failed |
| fault isolation, in simulation | the RTL of commit 11f0f3a, which holds the faulty frame open, in `test_fault_holds_own_queue` | `1 frame intervals above the wire time, the longest 1042304 ns ending at 1277522 ns`, test failed |
| first-frame rule of the isolation tests | the lead *L* set to 0 in a scratch test module that runs the body of `test_fault_holds_own_queue_all_ports` (commit 2ddf25e) | `port 3: 1 frame intervals above the wire time, the longest 35044 ns ending at 547707 ns`, test failed |
| frame count probe, in simulation | a scratch copy of the RTL under `build/` without the two guards of review Q11, in `acked_copy_fault_at_1`, `_1100`, `_1180` and `_1300` | `frame count written from 0 to 127 by the filler drop in state 33 at cycle 44816` at 1 and 1100, `by the cancel at the filler's response in state 26 at cycle 44843` at 1180, and the queue RUNNING, three tests failed; 1300, whose reports follow the cancel's response, passed |
| unfit request check, in simulation | a scratch copy whose transport unit asks for its oldest unacknowledged PSN less one, in `acked_copy_fault_at_1` and `test_replay_nak_mid_message` | `1 replay requests failed the restore bound on a running queue, the last for queue 0 at core cycle 43525`, with the queue RUNNING and its replay never sent, test failed. The NAK test hung with queue 0 RUNNING (`queues still busy after 3000000 ns`) and failed before its checks, which is why the check also logs each such request as it comes |
| second route at the top level | a copy of the tree of commit 128c27f whose filler drop and cancel at the filler's response lower the frame count without the guard of review Q11, in `busy_ack_around_request_at_84`, `_100` and `_110` | `port 0 queue 0: frame count written from 0 to 127 by the filler drop in state 33 at cycle 45307` and `queue 0 should stop with DESC_READ_ERROR, reads {'running': True, ... 'error_code': 0}`, all three failed |
| side check of the busy sweep | the STARTs written at the expiry event instead of 161 cycles after it, so the unit serves them long before the request, at offsets 84, 90 and 100 | `busy_ack_around_request_at: every point on one side (False)`, the judge 6 cycles after the request at each point |
| placement cycle | a scratch test that places ACK 3 0 cycles after the request, which the probe sees a cycle late | `request at cycle 43519: frame placed at 43520, not at 43519`, test failed |
| link release probe, in simulation | a scratch copy of `hlink_core.sv` under `/tmp` whose release condition keeps only `pll_locked`, `!clock_lost` and `!alert`, in `test_completion_timeout_retrains`, `test_protocol_bad_header` and `test_corrupt_completion_never_sent` | `link_reset_n released at core cycle 115276 without a finished fence: finished 0000, fence_done two cycles before 0000, one cycle before 0000` and the same at cycle 28060 in the first two, tests failed; the third failed on its QUEUE_STATUS check before the probe was read. A copy that dropped only `hold_reached` passed `test_link_drop_mid_message` and `test_link_drop_between_frames`, because the flags stay low while the link is up and no test leaves a stale flag high at a link down |
| side check (`scripts/check_sides.py`) | placement files with every point of a sweep on one side, a test without its file, and a sweep listed as unreached with a point on the first side | exit 1 with `every point on one side`, `no placement.json` and `listed as unreached, but reached` |
| gated peer and placed answers (`make units`) | a scratch copy of `placement.py` whose gate starts open and whose `answer_frame` swaps ACK and NAK | all four new unit tests fail |
| frame-start stop, in simulation | scratch copies of the tree with the descriptor engine of 70f209a, with the stop at the report left out and with the stop where the walk finds the fault left out, in `test_fault_at_replayed_frame_start` and `_oldest`; the RTL of dbeb496 in `test_fault_at_replayed_frame_start_delivered` | `queue 0 should stop with DESC_READ_ERROR within 3000000 ns` in both tests with the old engine; `QUEUE_REPLAYS reads 2 at the stop, expected 1` in the first without the report stop; the same RUNNING message in `_oldest` without the stop at the finding; `descriptor 8 was read 3 times, expected 2` on dbeb496. Each other test passed (fault isolation record Section 8.3) |
| first descriptor after a cut, in simulation | the RTL of commit f34baf8 in the six `test_restart_after_*` tests | `1 data reads after the START of the chain whose descriptor 0 is a bad magic descriptor, the first of 64 bytes at 0x10c1800040`, `writes after the START: expected 0x350202 at 0x10c1000000, 0x1003 at 0xf000c0; seen 0x360302 at 0x10c1000004, 0x1003 at 0xf000c0`, and with a gather as descriptor 0 `frame differs from the expected frame 2 of source queue 3` and `the chain started after the alert did not stop`, all six failed |
| cut inside the work request | `TB_PLANT=cut-late` waits for 200 data reads in `test_restart_after_fence_zero_length` | `the alert came after 79 data reads and 10 frames, so it did not cut the work request`, test failed |
| round-robin among ready queues, in simulation | the RTL of commit f34baf8 in `test_round_robin_while_status_waits` | `port 1: grant 55 went to queue 5 after queue 14 while queue 1 was ready, its PSN 16 cached from 445083 ns and the grant chosen after 620551 ns` and `12 grants passed over a ready queue`, test failed |
| readiness found at all | `TB_PLANT=never-ready` takes no descriptor as cached in `test_round_robin_while_status_waits` | `port 1: no queue was found ready at any choice, so no skip could be seen`, test failed |
| status after the ACK, in simulation | the RTL of commit f34baf8 in `test_status_after_ack_streaming` | `queue 0: status entry at 0x1000000 written 357970 ns, 123385 ns after the ACK of PSN 0, beyond 40300 ns`, the 80 entries 2.9 to 123.5 µs after their ACK, test failed |

## 5 Known misses

Tests that fail and stay in the directed set are named in `LISTED_MISSES` of the Makefile
and in the root README's known issues. `scripts/check_results.py --misses` counts such a
test as a listed miss while it fails, and fails the run when it passes or does not run, so
the list is kept current. At release 1.1 the list held `test_fault_holds_own_queue_all_ports`
(one start-up interval of 35.04 µs on port 3) and `test_fault_at_replayed_frame_start`
(review Q12). The first now passes under the first-frame rule of Spec. 11.9 (review Q14)
and has left the list, and the second passes since the fix of Q12 (commit dbeb496)
and has left it too.


On commit 478d2ac every directed test passed (37 of 37, `make all` run as four groups of
tests with their own build folders), and so did the rate runs (`make rates`, five of five,
every promised run at line rate), `make fourstate`, `make netlist` and `make coverage`
(94.2 % of the RTL's lines, the four groups merged). No test is a known miss at that commit.

On commit c6ead81, with the five tests written for the weighted round-robin scheduler, link
drops between frames, descriptor errors after a lost frame and late acknowledgements added,
`make short` passed and `make all` was run as three groups with their own build folders:
39 of 42 passed. The 37 earlier tests and `test_link_drop_between_frames` and
`test_late_ack_after_fence` pass. The three tests below fail.

| Test | Cause |
|---|---|
| `test_wrr_weights_share` | the scheduler (`desc_sched`) is still plain round-robin and takes no weight, so the three queues alternate one frame each (`grant 1 of 36 went to queue 1, expected queue 11`) |
| `test_wrr_weight_zero_and_restart` | the same scheduler. The alternation of weights 0 and 1 is right, but after the pending START with weight 2 the queues still alternate (`grant 1 of 21 went to queue 8, expected queue 3`) |
| `test_desc_error_after_lost_frame` | a descriptor error found at a frame boundary stops the queue in the descriptor unit (`desc_engine`) as soon as the frame before it is released, before the earlier frames are acknowledged. The replay requests for the lost frame then find a stopped queue, which is never restored and only moves its replay epoch, so the lost frame is never sent again (`QUEUE_REPLAYS reads 7`). About eight go-back-N timeouts later the transport unit stops the queue with RETRY_LIMIT, that error is ignored because the descriptor error stands, and the queue writes the descriptor's error entry without the status entries of the message before it, whose frames never reached the peer. Sections 7.5 and 8.2 of the specification require the replay to be served and the earlier work request to complete first |

Both weighted round-robin tests passed on a scratch copy of the RTL whose scheduler followed
Section 6.1 of the specification, with the weight carried from QUEUE_PARAM at each accepted
START. That run showed that their readiness assumptions hold. The copy is not part of the
repository.

On commit a9ee93b, whose RTL is that of ea06d41, the eight rate runs passed, each group of tests with its own build folder (Rate runs with weights, a bound window and host stalls, Section 2). The window-bound run is measured only, and its ports fall to 112.34 to 113.72 MB/s over the whole run once the weight-255 queue sends alone with 300 µs ACKs.

On commit 54c43d9 `test_replay_window_full` and `test_start_at_link_down` were run alone, each with its own build folder, and both passed (40 s and 35 s of wall time).

On commit becfbcc the four eye tests were run alone with one build folder. The tests at
0.3 and 0.7 UI passed (12 and 13 s of wall time, about 256 µs simulated each), and the two
tests below fail, each after 1 ms of simulated time. Both pass with the eye left open
(`TB_PLANT=eye-off`, which then fails only on its planted checks), so the closure is what
fails them. `make short` passed on the same commit, and `test_single_frame_smoke` and
`test_short_frames` ended at the same simulated times as with the bridge model of commit
ea06d41 (206,090 and 260,423 ns).

| Test | Cause |
|---|---|
| `test_eye_frame_lane_skew_0_5_ui` | the frame lane's DELAYF stays at tap 0 (Section 4.2 of the specification), so every frame lane sample falls inside the closure. Word lock never sees 64 valid frame codes in a row, the adapter never sends LOCKED, and the first training attempt is still running at 1 ms (`adapter TS flags=00`) |
| `test_eye_clock_edge_aligned` | the same cause with the clock moved instead of the frame lane. The data lanes are scanned and centred, but the frame lane is not |

On commit ea06d41 `test_replay_waits_heavy_weight` was run alone and fails (119 s of wall time,
2.92 ms simulated). It is a known miss.

| Test | Cause |
|---|---|
| `test_replay_waits_heavy_weight` | the go-back-N timer of queue 0 expires twice while its replay waits for the end of queue 1's turn, and each expiry counts a retry, so the queue stops with RETRY_LIMIT 655 µs after its lost frame ended, with 13 of queue 1's 60 frames sent. The replay is never sent (`PSN 0 sent 1 times, expected 2`), the header gets the entry 0xa02 instead of DONE, and the peer receives nothing of queue 0. Section 6.1 of the specification still allows this outcome, because it asks for GBN_TIMEOUT times RETRY_LIMIT + 1 to exceed the wait and does not check the weights. The test requires the queue to recover, so that section must change with the RTL |

On commit c7d4b0b `test_fence_window_recovers` was run alone and passed (131 s of wall
time, 2,124,692 ns simulated). Before that commit it failed at the eighth link down on a
fault of the bridge model, not of the RTL. The link reset fell at 1,827,726.75 ns, between a
falling edge of `tb_clk` and the next rising edge. The model cleared its receive queue at
once but held the last byte of a good packet in its output register until the next falling
edge. The link packet sink dropped its partial record at the rising edge and then took that
byte, with its last flag, as a record of its own, which the link driver rejected as
undecodable. The model now gates `recv_valid` with `link_reset_n` (the bridge model's
description, Section 6). The eight link downs fall at the same times in both runs, and the
driver's log now shows the cut packet at the eighth (`2 adapter packets dropped at the link
reset, 1 of them partly received`).

On the same commit `make short` passed, with the same end times as before (206,090 and
260,423 ns), and so did `test_eye_frame_lane_skew_0_3_ui`, `test_eye_frame_lane_skew_0_7_ui`,
`test_link_drop_mid_message`, `test_link_drop_between_frames` and
`test_completion_timeout_retrains`. `test_eye_frame_lane_skew_0_5_ui` and
`test_eye_clock_edge_aligned` still fail as listed above, with the same message as on the
bridge model of commit eba38a2 (`link not up after 1000000 ns: ... adapter TS flags=00, bridge
CRC errors=0, framing errors=6`).

### 5.1 Replay restore races at the top level

The sweeps of `test_hold.py` place ACK 3 against the replay restore of review Q11. On
commit 6df0818 `make hold-sweeps` passed all 69 points in 13 min with `TB_PARALLEL=8`, and
`make short`, with its sample of three, passed in 2 min 20 s with the build. In `acked_copy_fault_at_N` the request reaches the unit at
core cycle 43,519 in every run, the copy of frame 2 meets the fault about 1,297 cycles
later, and the first report of ACK 3 comes 121 cycles after the ACK is sent. The two paths
of review Q11 are both reached, and every point passes on the RTL of this tree.

| Offsets | Reports of ACK 3 | Path at the fault |
|---|---|---|
| 1 to 1172 | before the filler decision, the last ones between 1152 and 1172 delaying it by up to 22 cycles | filler drop at a count of 0 |
| 1176 to 2000 | after the filler decision, up to 1216 before its response | cancel, then the reports |

`ack_around_request_at_N` was written for the second route to a count of zero, an ACK that
the transport unit takes after its request and whose reports reach the unit before the
restore. At the top level that route is not reached. With the unit idle the judge
follows the request by 6 cycles and the restore by 28, while the reports of an ACK taken in
the cycle after the request are served 34 cycles after it. Offsets 1 to 80 put the ACK
before the request, so no replay comes and the queue completes, and offsets 82 to 300 put
it after the restore. The sweep stays listed in `HOLD_UNREACHED`. Reaching the route needs
the unit busy for about 30 cycles at the request, which one port's ACK frames, 63 core
cycles apart at the least, do not give.

`busy_ack_around_request_at_N` gives it with two STARTs, which lead the replay job in the
job priority and hold the unit for about 32 cycles each (DOOR and TAKE). The expiry event
comes at core cycle 43,228 and the request at 43,424 in every run, and the unit takes the
first START in the cycle of the request. The transport unit takes an ACK that arrives
near the request only after it has made the request, so every reached point has the same
report cycles. The table gives the sweep of 34 offsets on commit 692ee43, where every point
passed and `check_sides.py` found both sides. Cycles are counted from the request.

| Offsets | ACK 3 | Replay judge | Queue 0 |
|---|---|---|---|
| 1 to 82 | taken before the request, so no replay comes | none | completes with every entry |
| 84 to 110 | taken after the request, reports at 35, 41, 47 and 53 | at 93, behind both STARTs, with a frame count of 0 | STOPPED with DESC_READ_ERROR |
| 112 to 300 | taken after the request, reports from 64 on | at 36, behind the first START, with a frame count of 4 | STOPPED with DESC_READ_ERROR |

At offsets 84 to 110 the restore fits with a count of 0, every copy is walked at that
count, and the copy of frame 2 meets the fault with nothing left to lower, which is the
second route of review Q11. A copy of the tree of commit 128c27f with the two guards of
that row removed from `desc_engine.sv` failed at offsets 84, 100 and 110 (section 4). The
route depends on the START being taken within a few cycles of the request. A change of the
link latency or of the request cycle moves every point to one side, and `check_sides.py`
then fails the sweep rather than passing it.

On commit 8034806 `make hold-sweeps` passed all 103 points in 18 min with `TB_PARALLEL=3`,
with `ack_around_request_at` still on one side only, and `make short`, with its sample of
four, passed.

A restore ended by an unfit request of the transport unit's own replay, and a queue whose
frames are all acknowledged while its restore is ended that way, are not reached either.
The transport unit names its oldest unacknowledged PSN in every request, and every
top-level test now fails on a request that fails the restore bound on a running queue. That
check passed in the 24 replay, fault, hold, fence and reset tests of `test_top` run on the
tree of commit 6df0818 and in the 69 points of `make hold-sweeps`, which shows only that
those runs made no such request. The other directed tests, the rate runs and the coverage
run were not run with it. With
a transport unit planted to ask for one PSN less, the request only moved the epoch, the
replay stayed unsent and the queue read RUNNING until the end of the test, the hold until a
fence that Spec. 7.5 gives.

The weaknesses below are known and not yet covered.

| Test | Weakness |
|---|---|
| `test_link_drop_mid_message` | the link drops at 207 µs, before any frame of the first windows reaches the wire; `test_link_drop_between_frames` covers a drop between two frames of one message |
| `test_link_drop_between_frames` | in the recorded run one message (port 0, queue 3) was between frames at the link down, cut after its first frame, and the host sent one stale piece |
| weighted round-robin tests | the order is judged only while every queue has frames left. A turn cut short because its queue stops being ready, a weight change inside a turn, weights above 3 and more than three queues are not checked |
| `test_late_ack_after_fence` | a stale NAK that the adapter took would replay PSN 2 early, which only the replay delay check sees |
| `test_replay_window_full` | only WINDOW 1 with a timer replay and WINDOW 8 with a NAK. WINDOW 2 to 7, a timer expiry with eight frames counted, and a second loss while the replayed frames are still counted are not tested |
| `test_start_at_link_down` | the outcomes depend on the latency of the bridge model. In the recorded run one START was taken before the fence, one was processed after it, six were lost and eight were written after the retrain. A change of that latency can move every START to one side, which fails the test rather than passing it |
| `test_replay_ack_during_replay` | the early-status check only catches a status entry posted before a read could have returned; in the passing run the entries came 36 µs after the last read, so it has little chance to catch the fault of review finding S2 |
| `test_replay_timeout` | the upper bound of the replay delay is loose (timeout plus 110 µs) |
| moderation | a pending START that changes INTR_MODERATION, a change of INTR_ADDR between STARTs, a change of the timer while it runs, and ACKs lost by the peer are not tested |
| rate runs | one seed per run, completions cut at 64 bytes; weights other than 1, 2, 4 and 8 and a window-bound case other than weight 255 at WINDOW 8 with 300 µs ACKs are not run, and the stall run draws stalls of 0.5 to 3 µs only |
| eye tests | a sample inside the closure reads either bit with equal chance and a sample outside it the right bit, and the clock jitter moves every edge by exactly half its peak-to-peak figure, so the eye has hard edges. A tap that passes the scan therefore never errs later, and a marginal lock followed by errors and link downs, as an eye with tails would give, is not produced. The budget tests catch a final tap three scan steps past the centre only in the sampling cases, and the 200 ps and pins cases pass with it. The transmit direction has no eye |
| late framing tests | the bridge model starts framing exactly at the end of its delay and then frames without a gap. The test at the bound runs one phase of the frame lane's tap sequence, so the wait may be longer at another. The test past the bound uses 850 µs, because at the bound the link was up 136 µs before the timeout, so the first attempt would still train with framing up to about 836 µs at that phase. The tests between the bound and the timeout accept either outcome of the first attempt, and the cycle in which UP and the timeout meet was not hit |
| link resets in the bridge model | a reset edge at exactly the simulated time of a rising edge of `tb_clk` leaves the order between the packet sink and the gated `recv_valid` to the simulator. The adapter's clocks keep no fixed phase with `tb_clk`, and no run has shown it |
