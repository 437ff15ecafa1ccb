.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

====================
Design Review Record
====================

1 Findings
==========

The architecture was reviewed before any design work against the
requirements alone, by working concrete cases through it. A second set of
cases (S1 to S6) was later worked through the plan in the same way. Every
case below held for the plan as it stood, and the specification carries the
fix. The last column names the tests and runs that cover the case and their
result on the commit of this record. A failing test stays listed as a miss
in the README.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - With the golden image at address 0 the device always boots it, so a correct field update never runs and a bad one has no fallback.
     - Dual-boot layout: field image at 0, golden image high, jump table in the top sector, golden and jump-table sectors write-protected in logic and in the flash.
     - ``make flash-image`` and ``make flash-image-bad`` (layout check, five bad images rejected), ``tests/rtl/mgmt`` golden_protected and field_update, top-level ``test_flash_golden_protected`` (pass).
   * - R2
     - serious
     - A CRC error resets only ``link_rx_clk``. The RX FIFO write pointer returns to 0 while the core read pointer stays, so the core reads stale entries, a stale START and stale credits among them.
     - One reset for both halves of every crossing FIFO with a handshake (Spec. 3.3). Core reset is a link-down cause, and training waits for the core.
     - Top-level ``test_reset_domain_mid_traffic_eth_rx``, ``_core``, ``_link_rx`` and ``_link_tx``, ``tests/rtl/xport`` reset_in_mid_traffic, ``tests/rtl/mon`` reset cases and the hlink smoke test's core-reset epoch step (pass).
   * - R3
     - serious
     - A failed host read returns nothing, so its tag never retires and the port stops, or returns filler data that is sent.
     - CPL status field. An error completion retires in order and stops only its queue. A completion timeout is a link error (Spec. 4.3, 6.5, 8.1).
     - ``tests/rtl/port`` rob_tb error slots, ``tests/rtl/desc`` frame_errors, top-level ``test_error_completion_one_queue``, ``test_completion_timeout_retrains`` and ``test_replay_timer_after_abort``, which checks that a READ_ERROR is not posted before an earlier lost frame is acknowledged (pass).
   * - R4
     - serious
     - Completions in 2-byte pieces that cross a 16-byte word need two ROB writes per piece. Without flow control the RX FIFO overflows in 18 µs.
     - Completion credits per RX FIFO entry, sized to the FIFO. The router takes a header and its first data word in one cycle (Spec. 4.5, 11.3, 11.4).
     - Top-level ``test_tiny_pieces_every_offset`` passes; ``tests/rtl/port`` cpl_router_tb checks that stalls equal the expected flushes.
   * - R5
     - minor
     - A 512-byte request at host 0x1008 covers 33 words, one more than a slot holds.
     - Requests are cut at 512-byte host boundaries (Spec. 6.3).
     - ``tests/unit/test_splitter.py``, ``tests/rtl/port`` split_tb and top-level ``test_512_segments_every_offset`` pass.
   * - R6
     - minor
     - A driver that reuses tables A and B in a ring is reported as a chain loop after about 22 messages.
     - START latches the window, one pending doorbell, and the loop detector restarts at every START (Spec. 5.3, 8.4).
     - Top-level ``test_table_ring_restart`` and ``test_chain_loops``, and ``tests/rtl/desc`` chain_loops (pass).
   * - R7
     - minor
     - The ROB was planned as DP16KD in 512 x 36 mode, which DP16KD does not have.
     - 16 PDPW16KD in 512 x 36 mode per ROB (Spec. 6.5).
     - ``make synth``: ``check_utilization.py`` checks the ROB alone maps to 16 PDPW16KD (pass).
   * - R8
     - minor
     - One active queue needs 17 descriptors per frame. A cache refilled only when empty stalls about 10 µs per frame.
     - The cache refills whenever 8 entries are free (Spec. 6.2, 11.6).
     - ``make rates``: ``test_rate_one_queue_per_port`` and ``test_rate_one_queue_256`` (17 descriptors per message over 17 linked tables) hold 122.91 MB/s on every port with every frame interval at line rate, once the 4 KB read window was added (rate run record).
   * - S1
     - serious
     - After a fence, a new message that starts at the old PSN is discarded by the peer as a duplicate and reported done, and one that continues the PSN waits for a frame that can no longer be replayed.
     - Generation in every data frame and ACK, opened at the first START after a fence, queue error or reset, with the PSN restarting at 0 (Spec. 7.6).
     - ``tests/rtl/desc`` fence_and_restart, ``tests/rtl/xport`` generation_restarts_psn, the link protocol model, top-level ``test_fence_then_start_new_generation`` and ``test_board_reset_clears_generation`` (pass).
   * - S2
     - serious
     - A repeated cumulative ACK during a replay posts done while replay reads are still outstanding, and software may already have reused the buffers.
     - An ACK cancels the replay of the frames it covers, and done waits for every read already issued (Spec. 7.5).
     - Link protocol model and its broken variant, reference-model test test_late_ack_during_replay_waits_for_its_reads, ``tests/rtl/desc`` replay tests, top-level ``test_replay_ack_during_replay`` (pass). Reads count as returned when their slot retires, later than the rule needs (Spec. 7.5). The top-level check of early status is weak: in the passing run the entries came 36 µs after the last read.
   * - S3
     - serious
     - Replay from the work-request header never reaches a frame lost late in a 100 MB message before the timer expires again.
     - A replay point per frame, and a replay resumes at the oldest unacknowledged frame (Spec. 7.5).
     - Reference-model go-back-N tests, the protocol model's broken variant, ``tests/rtl/desc`` replay tests, top-level ``test_replay_nak_mid_message``, ``test_replay_timeout``, ``test_replay_lost_first_frame`` and ``test_replay_retry_limit`` (pass).
   * - S4
     - minor
     - A replay that follows a table link again meets the walker's checkpoint and is reported as a chain loop.
     - The walker's checkpoint, power and hop count are saved with each replay point and restored (Spec. 5.3, 7.5).
     - ``tests/rtl/desc`` replay across a table link and top-level ``test_replay_across_table_link`` (pass, no CHAIN_LOOP). The reference model replays stored frame plans, so its own test passes trivially.
   * - S5
     - serious
     - A corrupted completion header names a complete slot, and its data is retired and sent with a good FCS before the packet's CRC fails.
     - The RX FIFO releases a packet only after its CRC has passed (Spec. 4.6).
     - ``tests/rtl/hlink`` smoke test, which counts commits and rewinds at the RX FIFO write side and catches the mutant commit_bad_crc, the protocol model's CRC variant, and top-level ``test_corrupt_completion_never_sent`` (pass).
   * - S6
     - minor
     - A third START while one is pending either replaces the pending window or is ignored, and posted work is lost without an error.
     - The pending doorbell captures the whole window. A further START is rejected and reported (Spec. 8.4).
     - Top-level ``test_third_start_rejected`` and ``tests/rtl/desc`` start_pending_reject pass.

2 Cases found by tests and runs
===============================

The cases below were not found by a review. Tests and full runs showed them
after the design was built, and each changed the design. The read window and
the register tree for the link state change the architecture and were
reviewed later (Section 5). The port regions and the weighted
round-robin scheduler were reviewed against the requirements and the plan
alone (Section 3).

.. list-table:: Cases found after the review
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - T1
     - serious
     - After their STARTs the four ports request up to 1.8 GB/s against the link's 0.71 GB/s of payload, completions queue for up to 46 µs, and descriptor fetches wait behind them, so one frame interval stretches to 40 µs and line rate is missed.
     - A 4 KB read window per port (Spec. 6.4, 11.5).
     - ``make rates``: every promised test holds line rate with every interval at 33.32 µs (rate run record); ``tests/rtl/port`` split_tb checks the window.
   * - T2
     - serious
     - A link down while the splitter holds the port's request grant leaves the grant held after the retrain, so the descriptor fetch never leaves and the port sends nothing more.
     - The arbiter keeps no held grant: its grant is a flop that moves after a transfer or while the granted side is idle (Spec. 10.1), which also takes the arbiter off the worst core_clk path of the fourth full run.
     - ``tests/rtl/port`` host_request_arbiter_tb (failed on the first arbiter, and fails on a grant that moves under a stalled request or never alternates), top-level ``test_link_drop_mid_message`` (pass).
   * - T3
     - serious
     - An abort stops the go-back-N timer, so an earlier lost frame with no later frame to reveal it is never replayed and the queue never drains.
     - The timer keeps running for frames below the aborted PSN (Spec. 7.4).
     - ``tests/rtl/xport`` abort_keeps_timer_for_earlier_frames and four further abort tests, top-level ``test_replay_timer_after_abort`` (pass).
   * - T4
     - serious
     - ``link_down`` (2,032 loads) and the core reset (6,705 flip-flops) span the die and head the router's congestion, and no seed routes.
     - A register per port for the link state and a core reset tree (Spec. 10.2).
     - Full place and route records 3 and 4: no seed routed before, every seed routed after.
   * - T5
     - serious
     - A queue whose frame 1 is lost finds a bad magic at the header after its message. The error stopped the queue as soon as the frame before it was released, so the NAK's replay found a stopped queue, the lost frame was never sent again, the queue ended at the retry limit, and the error entry was written without the message's status entries.
     - A fault found between frames is held like a fault inside a frame, without the filler: the queue starts no frame, serves replays, and stops once every earlier frame is reported (Spec. 8.2).
     - Top-level ``test_desc_error_after_lost_frame`` (failed before the fix, passes after), ``tests/rtl/desc`` restart_while_draining (rewritten to the rule, fails with the early stop restored).
   * - T6
     - moderate
     - The ROB's input registers load the shared completion bus in every cycle, so Yosys merges the four ports' copies into one. With a region per port, that register in port 3 feeds port 1's piece adder across the die, the worst core_clk path of two seeds (10.64 ns).
     - Registers that load a shared bus load only for their own port (floorplan, Section 2).
     - Sixth full run (cause), seventh full run (result); a netlist search for registers of one port that feed another.
   * - T7
     - moderate
     - With port 1's region over the link's receive pins, the 150 MHz deframer is pushed 40 tiles towards the middle and link_rx_clk reaches 144.74 MHz.
     - A region of its own for the link's receive side by its pins (floorplan, Section 1).
     - Sixth full run (cause), seventh full run (result).
   * - T8
     - moderate
     - The protocol error flags of the four ports and the router were ORed into the link state machine without a register. Yosys named the gates after the ports, the pre-place script put them in the port regions, and the path from port 1's ROB through ports 3 and 2 into the link state machine missed core_clk on seed 1 (89.83 MHz) of the eighth full run.
     - The flags are gathered in one register at the top level, and the link goes down one cycle later after such an error (Spec. 10.2, floorplan Section 2).
     - Eighth full run (cause), release run (result). Top-level ``test_protocol_unallocated_slot``, ``test_protocol_slot_overfill`` and ``test_protocol_bad_header`` (cause 0x8 and one link down each, pass on the RTL of the release, and fail with ``protocol_error`` tied low).
   * - T9
     - moderate
     - The ROB's sequencer looked up its slot done flags through a function that read the flag tables inside continuous assignments. Icarus evaluates such an assignment again only when an argument changes, so in Icarus no slot ever completed, and the ROB smoke test failed to drain (64 slots left) from commit a36b7fb on. Verilator and synthesis were not affected, and CI runs the ROB test in Verilator only.
     - The function takes the table entries as arguments (942 LUT4 alone against 945 before, with the same memory read sharing).
     - ``tests/rtl/port/run.sh icarus`` passes again, and fails on commits a36b7fb and 4430e1e.
   * - T10
     - minor
     - A training attempt that reaches the timeout of 1 ms sets cause 0xE (link state lost) in LINK_STATUS, not 0xA (training timeout) as Spec. 8.1 gives. While training, the receiver and transmitter are not yet active, so the state-lost term of the cause selection always holds, and 0xA could never be set. Software then cannot tell a bridge that frames late from a link that left the active state.
     - An attempt that ends with the state-lost code sets 0xA instead, and every other cause keeps its code. Spec. 4.2 now gives the count and the code of a timed-out attempt, and what follows when the bridge frames later than 700 µs.
     - Top-level ``test_train_late_framing_past_bound``, framing 850 µs late after the first two releases of ``link_reset_n`` (pass: both attempts end 999,911 ns after their release, LINK_TRAINING_ATTEMPTS 2, cause 0xA, the third attempt trains 164 µs after its release. It fails with cause 0xE before the fix). ``test_train_late_framing_at_bound``, framing 700 µs late after every release (pass, one release, link up 864 µs after it and 136 µs before the timeout). ``test_train_late_framing_760_us``, ``_830_us``, ``_834_us`` and ``_838_us``, framing late after the first release only (pass: the first attempt trains up to 834 µs, and at 838 µs it times out, counted with cause 0xA).
   * - T11
     - moderate
     - The whole design was flattened and the pre-place script chose a cell's region by its name alone. Yosys shares logic between ports and names it after either, so the worst core_clk path of release 1.0 on seed 1 (10.16 ns, 7.76 ns of it routing) ran from port 0's splitter through gates named after port 1's moderation unit, and any change of the netlist moved it. On that netlist 1,028 cells and carry chains serve two regions.
     - Synthesis keeps each port engine as a module, and the script leaves free any cell whose drivers or loads lie in another region (floorplan, Sections 1 and 3).
     - ``tests/unit/test_floorplan.py`` (three new cases fail on the previous script), ``check_port_paths.py`` in ``make test`` (0 gate paths between engines, fails on a netlist without them), the worst-path ports printed by ``check_timing.py``, and the ninth full run, in which no worst core_clk path passes through two ports but every seed misses core_clk (79.67 to 86.13 MHz) on port 2's unregistered ``fence_done``, a miss listed in the README.
   * - T12
     - moderate
     - With the port engines kept as modules, outputs that an engine forms from LUTs cross the die into shared top-level logic. In the ninth full run every seed's worst core_clk path was port 2's fence flag into the link state machine (79.67 to 86.13 MHz). With that flag registered, both routed seeds of the tenth run ended on port 3's OR of its queue status bits into the register read logic (92.02 and 90.86 MHz against 93.75).
     - The fence flags (commit a39d55b) and the queue summaries of PORT_STATUS (commit 2fc3cc1) take a register at the top level, as the error flags of T8 do. The link state machine reads the fence flags only after its reset hold of 256 cycles, and a register read takes many cycles, so neither extra cycle is seen at the ports.
     - Full place and route records 9 (core_clk 79.67 to 86.13 MHz) and 10 (90.86 and 92.02 MHz) fail before each register; the release 1.1 runs on commits 2fc3cc1 and 100a5f0 meet core_clk on all four seeds (100.32 to 107.08 and 105.17 to 109.40 MHz) with no worst path between port regions. The top-level fence, link-drop and register tests of the directed set pass.
   * - T17
     - serious
     - Four queues of weight 1 at WINDOW 8 on one port stream single-frame messages of 1,500 bytes. Each report marked the queue with the issue count of its moment, and the write-back waited for the last mark, so the status of a work request waited for the reads of later ones and every report moved the wait on. No entry was written until the queue's reads drained or its 16 completion records were full, and a full ring kept the queue from starting its next work request, a condition that Spec. 6.1 did not list, so the port granted the other queues several frames in a row.
     - Each completion record keeps the issue count at the end of its work request's walk, and the write-back takes a record only once the return count has reached that mark (Spec. 6.7.4, 7.5). A report on a running queue without error marks nothing. The record condition is a rule of Spec. 6.1 and keeps the ring from overflowing.
     - Link model configurations M and N, ``link_status_wrong_request`` and ``link_status_waits_for_queue`` (protocol models datasheet, Section 4). Descriptor bench ``status_before_later_reads``, which fails on the previous RTL (no entry written ahead of the next work request's reads) and passes. Top-level ``test_round_robin_while_status_waits`` (a turn that skips a ready queue) and ``test_status_after_ack_streaming`` (each entry within 41.7 µs of its ACK) fail on release 1.2, with 12 turns past a ready queue and entries up to 123.5 µs after their ACK, and pass.
   * - T18
     - serious
     - Four ports, one queue each, chains of 4,096-byte messages of a header and sixteen 256-byte gathers, and a bridge that answers every read 9 to 10 µs after it arrives and sends one ready piece at a time, chosen at random among the pieces of all ports. A descriptor fetch then waits behind the data of every read window, which the refill margin of Spec. 11.6 did not count, and 16 cache entries hold less than one message of 17 descriptors. A late fetch delays a grant, and at a table link the first fetch of the next table waits for the fetch that holds LAST_PTR, so two such waits lie in series.
     - 64 entries per queue, derived in Spec. 11.6 from the wait behind the queued completions (*C* ≥ 56 at a 10 µs round trip), 16 EBR per port and 190 of the device's 208 in all. Queues that hold fewer than 16 descriptors are picked first and may take the last free fetch slot, so a queue started later is not held behind the refills (Spec. 6.2). Not mended: in the same runs data reads take up to 76 µs from MRD to their final piece at start-up, and intervals after the first frames still exceed the wire time. Read windows of 2,048 and 3,072 bytes were tried and rejected (any-order read window record), and a start-up reserve at the MAC was tried on a branch (start-up reserve record).
     - Any-order rate runs of ``make rates`` (descriptor cache record): no late interval at a table link, but 12 late intervals over the four gather seeds (36.24 to 49.90 µs, PSN 0 to 4), and 9 and 4 in the any-order loads of ``test_rate_all_queues`` and ``test_rate_one_queue_per_port``, against 7, 5 and 3 on the release 1.2 RTL (any-order rate record). On 0888d84 with the testbench of e64456c: 10 over the four seeds (up to 59.67 µs), 9 and 6 (up to 71.58 µs), all in PSN 0 to 5. Every promised run of the earlier set passes at 122.91 MB/s with every interval at 33.32 µs. ``tests/rtl/desc`` CI set and ``tb_picks`` with the class pick (fails with the class ignored) pass. One port out of context on 0888d84: core_clk 132.87, 135.30 and 135.98 MHz on seeds 1 to 3 against the 125 MHz aim.
   * - T19
     - serious
     - Queue 3 of port 0 at WINDOW 1 streams one work request of a 40,000-byte header and gather. After about 20 data reads the link goes down (or the board is reset), and the next START posts a table whose descriptor 0 is a 64-byte gather. The take copied the doorbell but left the consume side's message and segment offsets of the cut work request, and the first descriptor is judged only at segment offset zero, so the gather was read from offset 0x2000 and sent as a MIDDLE frame of the new generation with no error entry. A header of bad magic or zero length as descriptor 0 was taken in the same way.
     - The take writes zero to both offsets before it copies the doorbell (Spec. 6.7.2), so every chain starts at offset zero of its first descriptor.
     - Top-level ``test_restart_after_fence_missing_header``, ``_bad_magic`` and ``_zero_length`` and the three ``test_restart_after_board_reset_`` tests fail on release 1.2 (56 data reads of the new chain, or LENGTH_MISMATCH at descriptor 1) and pass.
   * - T20
     - moderate
     - The place-and-route rule moved the routed configuration into place before ``check_timing.py`` ran, and the Makefile had no ``.DELETE_ON_ERROR``. A run that nextpnr completed but the sign-off failed left a configuration newer than its stamp, which the next ``make bitstream`` packed and ``make flash-image`` built into the dual-boot image. The flash image always took seed 1's bitstream and, without one, the two stand-in bitstreams with no message.
     - The configuration takes its name only after the sign-off passes, the bitstream rule packs only a configuration whose ``timing.txt`` ends in a pass, and the flash image takes the committed seed's signed-off bitstream and stops without it.
     - ``tests/unit/test_bitstream_flow.py`` runs the flow with stand-in tools: 8 of its 11 cases fail on the release 1.2 Makefile and all pass.
   * - T21
     - serious
     - The load of T18 with a bridge that gives every ready read one piece in turn, in issue order, and sends the pieces of one read in address order. The reads of the four ports' first frames finish together, the reads of the second frames leave only as the 4 KB read windows free and take *R* + 26 to 39 µs, so the frame after the first is not whole when the first leaves the wire. 18 of 24 port runs have an interval of 34.4 to 38.6 µs after PSN 0 or 1.
     - A start-up reserve at the MAC: after 32.8 µs of quiet wire a whole frame with a frame being written behind it waits until the frame FIFO holds 496 beats, for at most 51.7 µs (Spec. 7.7, 11.9). Read windows of 6, 8, 12 and 16 KB and the hold of the start-up hold record were tried first (start-up reserve record). The wait applies only within 49.2 µs of the port's ROB holding eight or more slots partly received, so a bridge that sends each read's pieces together, and with it every chain taken from a pending doorbell, sees no wait (Spec. 6.5, spread-read reserve record). Not mended: a bridge that picks its pieces at random can still leave one piece of a later frame waiting longer than the reserve covers, and such intervals are excused only behind a read slower than *T* (Spec. 11.9).
     - ``test_rate_interleaved_seed_1`` to ``_6`` of ``make rates``: all fail on release 1.3 and pass with every interval at 33.32 µs (start-up reserve record). Random order: seeds 1, 3 and 4 and the one-queue load now pass; ``test_rate_any_order_seed_2`` (57.86 µs) is excused by a read of 88.45 µs, and the sixteen-queue load (38.99 µs) by a read of 85.28 µs, once a read is taken to end at the piece that completes it rather than at the piece with the last flag (sixteen-queue wait record). ``tests/rtl/xport`` ``reserve_lone_jumbo_after_reset``, ``reserve_waits_for_nearly_full``, ``reserve_ends_at_hold_limit``, ``reserve_ends_at_two_whole_frames``, ``reserve_not_while_streaming``, ``reserve_after_quiet_gap``, ``reserve_without_spread_starts_at_once``, ``reserve_spread_window_ends`` and ``reserve_spread_pulse_extends``, each seen failing on a planted fault of ``reserve_plants.py`` (start-up reserve unit record, spread-read reserve record). The judged doorbell runs of ``make rates`` fail on 63a094f and pass at the figures of release 1.3 (judged doorbell record). An OK piece of length 0 opened a slot of the count twice, so the reserve waited at every chain boundary until the next link down; a slot now opens only on a piece with bytes (Spec. 4.4, 6.5). The ROB bench's ``ok_zero_piece`` fails before that change, and ``test_rate_doorbell_zero_piece_seed_1`` to ``_4``, one port posting batches of 32 with such a piece ahead of its first twelve data reads, fall to 91.11 to 91.16 MB/s on 9e145b3 and keep release 1.3's figures after it (zero-piece doorbell record). Top-level ``test_reserve_waits_for_frame_behind``, ``test_reserve_ends_at_two_whole_frames``, ``test_reserve_ends_at_hold_limit`` and ``test_reserve_not_with_reads_together`` of the directed set run one port from reset with an interleaving bridge, and with one that answers each read's pieces together. They wait 10.64 µs to the fill level, 6.06 µs to a second whole frame and 6,465 cycles at the limit, and not at all with the pieces together, and each fails on a planted fault of the top-level ``reserve_plants.py`` (start-up reserve directed record). No test places a replay on a quiet wire. The layout of 470bd61 missed eth_tx_clk on seeds 1 and 4 on the path through the hold to the MAC's start. 3f5e167 registers the hold and compares the frame counts instead of subtracting them, and the transport unit alone then meets its 167 MHz aim on two seeds. ``make release`` on a74775f met eth_tx_clk at 143.99 to 156.89 MHz on seeds 1 to 4, because the mapper shared the carry chain of the frame-behind subtraction into the available flag. cadd08d forms the frame behind from two equality tests, proven equal by ``fifo_equiv.sh``, and ``make release`` on cfc1ae8 meets eth_tx_clk at 157.51 to 160.46 MHz (release 1.4 record Sections 5, 8 and 9).

3 Review of the scheduler and the floorplan
===========================================

The weighted round-robin scheduler (Spec. 6.1) and the port regions of the
floorplan were reviewed against the requirements and the plan alone,
without the RTL or the tests. The cases that held include plain
round-robin with every weight at 1, the share while every queue stays
ready, the weight taken at accepted, pending and rejected STARTs and after
a core reset, the logic and block RAM of every region, and the own-port
loading rule for the ROB input stage and the START copies.

.. list-table:: Scheduler and floorplan findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - W1
     - serious
     - As written, a queue is ready only with fewer than WINDOW frames unreported. With WINDOW 1 and its one frame lost, or with WINDOW 8 and a NAK while eight frames are counted, the replayed frames could never be granted, and the queue would end at RETRY_LIMIT.
     - The text now follows the RTL: a queue with frames to send again after a replay is ready whatever its count, a frame counts once whichever copy is reported, and a fence clears the count (Spec. 6.1).
     - Top-level ``test_replay_window_full`` (WINDOW 1 with a timer replay, and a NAK with eight frames counted; pass, and fails with the rule as first written planted in the RTL).
   * - W2
     - serious
     - Queue 0 of weight 1 loses a frame while queue 1 of weight 255 streams. Queue 0 waits 8.5 ms for its turn, its timer expires eight times at the defaults, and the queue ends at RETRY_LIMIT.
     - The go-back-N timer is held from a replay request until a copy of the oldest frame is committed, and a NAK in that time asks for no further replay, so RETRY_LIMIT counts only replays that were sent and every weight is legal (Spec. 6.1 and 7.4).
     - Transport smoke tests ``unsent_replay_counts_no_retry`` and ``late_replays_still_reach_the_limit`` (both fail on the RTL before the fix), and top-level ``test_replay_waits_heavy_weight`` (Section 4, A2).
   * - W3
     - moderate
     - A queue at its WINDOW limit is not ready, so with 4,096-byte messages and WINDOW 8 a queue of weight 255 cannot keep its turn, and the 6.1 share formula does not describe the outcome.
     - Stated as a limit of the weights (Spec. 6.1).
     - ``test_wrr_weights_share`` keeps every queue below its window with a 40 µs round trip and checks the formula there. Window-bound shares are measured, not judged, by ``test_rate_window_bound`` (ACKs 300 µs late) and ``test_rate_weights_heavy`` (ACKs at once, W9).
   * - W4
     - minor
     - A fault inside a frame holds that frame open until the queue's earlier frames are acknowledged, and the port finishes a frame before the grant moves on, so with a lost earlier frame the port's other queues wait up to a go-back-N timeout.
     - The frame is closed at once with the one-byte filler. With earlier frames unacknowledged the descriptor unit cancels it at the transport unit by queue, label and replay epoch, takes it back from the queue's frame count, PSN and label, and holds the queue without a frame (Spec. 8.2 and 10.6).
     - Top-level ``test_fault_holds_own_queue``: the longest frame interval of the port was 1,042.3 µs on 11f0f3a (fail) and is 33.32 µs, the wire time, on 320bb87 and 6de4380 (pass). ``tests/rtl/desc`` ``error_inside_frame`` and ``tests/rtl/xport`` ``cancelled_frame_dropped`` (pass, and each fails with the cancel left out). ``test_replay_timer_after_abort`` (pass).
   * - W5
     - minor
     - With three register stages on the completion bus, a write sent the cycle before ``link_down`` reaches the ROB after the fence has emptied its slot, a protocol error that takes the link down a second time.
     - None needed for the built design, which has one stage at the ROB input and one on ``link_down``; the floorplan states the rule for any added stage (floorplan, Section 2).
     - Top-level link-drop tests (pass).
   * - W6
     - minor
     - Spec. 10.3 gave ``status_word`` as combinational, while the port registers it.
     - Spec. 10.3 corrected.
     - Top-level QUEUE_STATUS checks (pass).
   * - W7
     - minor
     - The floorplan said every port region spans two block RAM rows, while ports 1 and 3 span three, and gave no site counts.
     - The floorplan now lists the sites and block RAMs of each region, as printed by the pre-place script.
     - Seventh full run.
   * - W8
     - minor
     - In the weights rate run the turns of the first two or three rounds after the STARTs end short, for example a weight-8 queue with 2 frames. Each such queue has an empty cache at the choice of its next grant, with the fetch of its next 8 descriptors under way, and the fetch lands 0.3 to 1.6 µs after the cache ran empty. That fetch was issued after the first frame of the turn and took 15 to 25 µs against the 10 µs host round trip, while the four ports read faster than the wire sends.
     - None in the RTL, because waiting for a fetch would let a slow queue hold the port. Stated as a rule in Spec. 6.1, with the order judged from the first whole round, which must come within three rounds.
     - ``test_rate_weights``, ``test_rate_weights_odd`` and ``test_rate_weights_heavy`` (pass, first whole round within three rounds on every port, rate run record 4).
   * - W9
     - moderate
     - At line rate about eight frames of a port lie between a grant and its ``frame_done``, so a queue of weight above 7 meets a WINDOW of 8 within its turn even with ACKs at once. With weights 1, 3, 17 and 255 the two heavy queues get turns of 8 to 11 frames and 35.6 to 42.1 % of the grants each, against 6.2 and 92.4 % by the formula (rate run record 4).
     - Stated in Spec. 6.1 (weights up to 7 are granted in full at line rate). Longer turns would need more than 8 frames per queue in the transport unit.
     - ``test_rate_weights_heavy`` (pass, with line rate, exact light turns and the heavy turns recorded) and ``test_rate_weights_odd`` (weights 1, 3, 5 and 7 exact, pass).

4 Release review
================

Before the release, the landed design was read again as its block owners
would read it. Each case below was first shown by a test, assertion or run
on the design of commit ea06d41, and then fixed at its cause or, where the
design already held, explained. The independent review of case A5 is
recorded in Section 5, and the review of the two changed rules in
Section 6.

.. list-table:: Release review findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - A1
     - serious
     - The frame lane was sampled at a fixed tap 0 while every data lane was scanned. With the frame lane's transitions 0.5 UI late, or with an edge-aligned forwarded clock, every frame-lane sample falls within 200 ps of a transition. In the top-level test the adapter then never sees 64 valid frame codes in a row and never sends LOCKED, so the link does not train at all (the suspected marginal lock did not occur, because the eye model gives a random bit near a transition).
     - Training scans the frame lane's DELAYF over taps 0 to 124, centres it in its longest run with one phase, and takes word lock again before the data lanes are scanned (Spec. 4.2). The 12.1 budget now covers all 13 receive lanes.
     - Top-level ``test_eye_frame_lane_skew_0_3_ui``, ``_0_5_ui``, ``_0_7_ui`` and ``test_eye_clock_edge_aligned`` with a 200 ps eye closure (0.5 UI and edge-aligned fail on ea06d41, all four pass on 4d0d610). Host link smoke test with the frame lane half a UI late, 150 ps of jitter and a 400 ps sampling-margin check (fails on ea06d41). Planted row P006.
   * - A2
     - serious
     - Review W2: queue 0 of weight 1 loses its frame while queue 1 of weight 255 holds the port. Its timer expired while the replay waited for a turn, each expiry counted a retry, and with GBN_TIMEOUT 300 and RETRY_LIMIT 1 the queue stopped with RETRY_LIMIT 655 µs after the loss, on a healthy link.
     - The timer is held from a replay request until a copy of the oldest frame is committed, and a NAK in that time asks for no further replay, so RETRY_LIMIT counts only replays that were sent (Spec. 6.1, 7.4 and 7.5). The reference model follows the rule.
     - Top-level ``test_replay_waits_heavy_weight`` (fails on ea06d41, passes on 4d0d610 with the replay 3.0 retry windows after the first copy). Transport smoke tests ``unsent_replay_counts_no_retry`` and ``late_replays_still_reach_the_limit`` (both fail on ea06d41). Planted row P005. The link protocol model checks the rule, and its variant ``link_old_nak_rule`` gives transport test ``nak_while_unsent_at_the_limit`` (pass, fails with ``E_EXPIRE`` ignoring the unsent state).
   * - A3
     - serious
     - A START that the port took in the cycle of its link down completed its handshake and was then dropped by the fence. No rejection and no LINK_DOWN status was posted, and an idle queue read all zeros, so software waiting for the queue could wait for ever.
     - Such a START counts as executed before the fence. On a queue with a pending doorbell it is rejected, and otherwise the queue is fenced with it and reads STOPPED with LINK_DOWN. The register access completes only once that status is visible (Spec. 8.1, interface Section 4.2).
     - ``tests/rtl/desc`` ``test_start_link_down``, a START at every offset from 2 cycles before to 2 cycles after the link down (offset 0 fails on ea06d41, all pass on 4d0d610), and ``start_in_fence_cycle``.
   * - A4
     - serious
     - Spec. 12.2 listed the RGMII inputs but computed no margin. Completing it showed that the routed configuration held every RGMII receive DELAYG at tap 0. The cells asked for SCLK_CENTERED, but the netlist keeps the default DEL_VALUE of 0, which nextpnr-ecp5 uses instead of the mode's own delay. The hold margin at the IDDRX1F was -127 to -377 ps.
     - The receive delay is set explicitly to 39 taps (USER_DEFINED), and every external interface budget now ends in setup and hold margins with the source of each figure (Spec. 12).
     - ``check_rgmii_delays.py`` on the routed configuration in ``make release`` (the configuration of commit f42908b fails with 0 of 20 inputs at 39 taps), ``scripts/rgmii_delays.sh`` on a stand-in with the real constraints, and the RGMII delay run record.
   * - A5
     - serious
     - The read window and the register tree for the link state had no review of their own (Section 2).
     - Reviewed from the documents alone (Section 5). Its five findings were gaps in the text, and the specification was corrected. The design already held each case.
     - The tests of Section 5. Rows R3 and T3 now give ``test_replay_timer_after_abort`` as passing.
   * - A6
     - serious
     - Found by reading the descriptor engine. The transport asks for a replay from PSN 2 with PSNs 2 to 9 outstanding, and a late ACK of PSN 3 reaches the descriptor unit before the restore. The frame count falls from 8 to 6, the span of 8 fails the check against it, and the unit only moves the replay epoch. It commands frames 10 and 11, which the transport numbers PSN 2 and 3 and drops as acknowledged copies, PSNs 4 to 9 are never sent again, and the queue stalls.
     - The span is judged against the frames counted at the request, kept per queue from the completion FIFO position at the request, so the replay resends from the requested PSN whenever its replay points are intact (Spec. 7.5).
     - ``tests/rtl/desc`` ``test_replay_restore``, a late ACK at every cycle offset across the window, idle and busy (49 of 65 fail before the fix, all pass after, and the same 49 fail with the old check planted back).

5 Review of the read window and the link-state tree
===================================================

The read window (Spec. 6.4, 10.5 and 11.5) and the register stages for the
link state and the core reset (Spec. 3, 4.4, 8.1 and 10.2, floorplan
Section 2) were reviewed against the requirements, the specification, the
interface document and the floorplan alone. The RTL, the tests and the run
records were not read for the review. A test was then written for each fault
from the specification and run on the RTL of this record. The design already
handles every fault, so each one was in the text, and the specification now
states the rule. Every new test fails on the planted fault named with it. The
cases that held are listed first.

* Line rate at a 10 µs round trip needs 1.23 KB in flight per port against
  a 4 KB window, and the window covers a round trip of 33 µs.
* With 256-byte segments about 10 tags are in flight against 64. With
  64-byte segments, which are measured and not promised, 64 requests of 64
  bytes reach the tag limit and the window together, and 19 are needed at
  10 µs.
* The window is released at ``slot_complete``, not at retirement, so a
  stalled packer holds slots but never the window, and the window cannot
  deadlock against the ring. An error completion releases the request length
  through ``slot_complete_length``.
* Completion credits (504 entries), request credits and the 32-entry TX FIFO
  only pace the requests that the window admits, and none of them waits on
  the window.
* A write sent in the cycle before ``link_down`` reaches the ROB before the
  fence (W5). A request allocated in the router's ``link_down`` cycle stays
  in the port's register slice, which the fence empties together with the
  window count that counted it.
* Completions of an earlier session that arrive after the retrain carry an
  old epoch and are discarded, also after a core reset while the link was
  up. A core reset during training issues no request, so the epoch need not
  move.
* A reset of ``link_rx_clk`` alone reaches the core only through the
  four-phase FIFO reset and the link down. Training waits for every
  ``fence_done`` and restarts every 1 ms until the forwarded clock returns.
* A stale ``fence_done`` from the previous fence is seen by the link release
  for at most four cycles after a new link down, with the register in the
  link core, well inside the 256 cycles of ``link_reset_n`` that precede
  training.
* With four full windows the bridge holds up to 18.4 KB (V4), and a
  descriptor fetch behind it waits 26 µs, more than the 15.7 µs margin of
  Spec. 11.6. Such a queue only forms in the first frames after the STARTs,
  and the rate runs held every later frame interval at line rate.

The faults that were found are listed in the following table.

.. list-table:: Read window and link-state findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - V1
     - serious
     - A piece that completes slot 5 (512 bytes) leaves the router in cycle *t* - 1 and reaches the ROB in *t*. The router sees ``link_down`` in *t* and the port in *t* + 1, when the fence sets the window count and the ring to empty. Spec. 10.2 suppresses only the events of the ``link_down`` cycle, so a ``slot_complete`` that the ROB raises from that piece in *t* + 2 takes the window count from 0 to -512, and a ``retire_free`` raised in *t* + 2 puts the ring's free counter one ahead of its allocation counter (127 slots in use). The port then issues no read after the retrain.
     - None needed in the RTL. The ROB gates its piece stages and ``slot_complete`` with ``link_down`` and clears its ring counters in that cycle, so nothing of an earlier request reaches the splitter. Spec. 10.2 now states that the ROB raises nothing for such a request after the ``link_down`` cycle.
     - ``tests/rtl/port`` rob_tb fence sweep, last piece 0 to 4 cycles before ``link_down`` (pass, fails with the ``link_down`` gating of ``slot_complete`` and of the second piece stage removed). Top-level ``test_fence_window_recovers``, eight alerts with an 8 µs round trip: every port resumed after each retrain, and the test fails with the window not cleared at the fence (port 3 issued no read after the seventh retrain). It first failed at the eighth alert on a fault of the harness, a 1-byte record that the bridge model cut from a good packet at its link reset. The bridge model now withdraws its receive byte at a link reset, and the test passes in the release run.
   * - V2
     - moderate
     - ``link_alert_n`` is asserted while the RX FIFO holds a CPL for slot 9 behind the piece in progress. The router drops that piece in *t*, reads the next CPL in *t* + 1, and the epoch moves only in *t* + 2, so the CPL passes as current and writes slot 9, which the fence emptied in *t* + 1. By Spec. 4.4 that is a protocol error and a second link down. LINK_DOWNS rises by 2, LINK_STATUS reads 0x8 instead of 0xC, and the 3-bit epoch then covers only three real link downs. A ROB that took the write instead would keep stale bytes in slot 9 after the retrain.
     - None needed in the RTL. The link holds the RX FIFO's read side in reset from its ``link_down`` cycle, the router drops the entry it holds and registers each entry before the epoch check, and causes raised while the link is held are not counted. Spec. 4.4 now states the first two.
     - ``tests/rtl/port`` cpl_router_tb, old-epoch packets back to back across ``link_down`` with the epoch two cycles later (pass, fails with the entry of the ``link_down`` cycle kept, and when the bench moves the epoch three cycles after the event). Top-level ``test_fence_counts_once``, six alerts over 1 to 8-byte pieces: LINK_DOWNS rises by one and the cause is 0xC each time (pass, fails when causes seen while the link is held overwrite the cause).
   * - V3
     - moderate
     - Queue 4 of port 0 is running, and a START reaches the port in the cycle before its ``link_down``. The port captures it as the pending doorbell while ``start_busy`` is high in *t* + 1 and *t* + 2, and the fence in *t* + 1 drops the pending doorbell and posts LINK_DOWN. If the capture lands in *t* + 2, the queue reads STOPPED with LINK_DOWN and PENDING set, an outcome that Spec. 8.1 does not list, and by Spec. 8.4 every START that software writes after the retrain is rejected.
     - None needed in the RTL. The descriptor unit acts on ``link_down`` in a cycle of its own, so a START taken in or before it is fenced with its doorbell dropped, and a later one opens the next generation. Spec. 8.1 now states this.
     - ``tests/rtl/desc`` pending_start_at_fence, ``link_down`` from 2 cycles before the START's register request to 35 after, the port taking the START 18 cycles after it (pass, fails with the fence keeping the pending doorbell). The bench gives the register bus and the port the same ``link_down``, while in ``rnic_top`` the port sees it a cycle later.
   * - V4
     - minor
     - Spec. 6.4 issues a request while fewer than 4,096 bytes are incomplete, so a 512-byte request at 4,095 bytes leaves 4,607 bytes incomplete. Four ports then hold 18.4 KB in the bridge, 26 µs at 0.71 GB/s, not the 16 KB and 23 µs of Spec. 11.5.
     - Spec. 11.5 corrected: up to 4,607 bytes per port, 18.4 KB and 26 µs for four ports.
     - Top-level ``test_read_window_bound``: every port stops at 4,324 bytes (300, 512 and 140-byte requests), as the rule of Spec. 6.4 gives (pass, fails at 4,836 bytes with a window of 4,608 planted).
   * - V5
     - serious
     - The ROB reads the last word of slot 3 in *t* and the word leaves the RAM's output register in *t* + 2, after the port's ``link_down`` in *t* + 1 has emptied the frame information FIFO and rolled the frame FIFO back. Spec. 8.1 drops any frame not yet whole but names neither the words already read from the RAM nor the packer's residue. A word that reaches the packer after the fence is merged into the first frame after the retrain, which leaves with stale bytes and a good FCS.
     - None needed in the RTL. The ROB clears its read stages and output register in its ``link_down`` cycle. Spec. 10.2 now states it.
     - ``tests/rtl/port`` rob_tb fence sweep, retirement cut 0 to 40 cycles after it starts (pass, 82 words caught with the read stages not cleared). Top-level ``test_fence_no_stale_word``, eight alerts while 512-byte slots retire (pass, seven frames differ after the retrains with the same plant).

6 Review of the frame-lane scan and the replay timer
====================================================

The frame-lane scan (Spec. 4.2 and 12.1) and the rule that holds the
go-back-N timer while a replay is unsent (Spec. 6.1, 7.4 and 7.5) were
reviewed against the requirements, the specification and the interface
document alone. The RTL, the tests and the run records were not read for the
review. A test was then written for each fault but X6, which is arithmetic,
from the specification and run on the RTL of the review. X1 failed on that
RTL, a fault of the design, which was then fixed (row X1). The transport and
the frame-lane scan hold
X2 to X5, so those faults were in the text, and the specification now
states the rules. Each test that passes fails on the planted fault named
with it. The cases that held are listed first.

* No rotation of IDLE, DATA or START is a valid code, and every word ends
  in 0 and starts with 1, so a wrong phase fails on its first word and at
  most one phase passes at a tap.
* A passing window of 318 ps holds at least three scan points 100 ps apart,
  and the 3,100 ps range holds one whole window. A run cut by tap 0 or tap
  124 therefore wins only with at least as many points as a whole window,
  and its centre lies between passing points with 100 ps or more to each
  edge. The range is not circular, so no run wraps from tap 124 to tap 0.
* Two runs one UI apart carry different phases and are never joined. Either
  choice gives a centred tap, and the phase and deskew take up the whole UI.
* A frame lane with no passing tap fails the attempt with code 0x7, and
  training restarts. An eye narrower than one step gives no passing tap or
  one, which is outside the 700 ps eye that Spec. 12.1 assumes.
* At a retrain from the last centre the wait passes at once. Alignment takes
  about 170 µs (24 µs for the frame lane, 12 µs for each data lane) against
  the training timeout of 1 ms.
* A queue waiting 8.5 ms for its turn behind a weight-255 queue costs one
  counted replay per lost frame, with WINDOW 1 or 8. With WINDOW 8 the
  replayed frames are sent one a turn, each later frame times out once while
  its copy waits, and each ACK clears the count, so the queue recovers.
* Because a second request needs the commit of a copy of the first, every
  frame of the old epoch has left the pipeline before the next request, and
  the 4-bit epoch cannot come round.
* A NAK above the oldest PSN while a replay is unsent retires frames, and
  the replay resends the NAKed PSN. A NAK of the oldest PSN then changes
  nothing. A second loss inside a replay gives one NAK, which advances, so
  it clears the count and asks for one replay from the lost PSN.
* An abort of the replayed copy of the oldest frame closes the queue at that
  PSN and leaves nothing unacknowledged, so the held timer has no effect.
* A link down disarms the timer, and the unsent replay of a stopped queue is
  cleared by the START that opens the next generation (Spec. 7.5).

The faults that were found are listed in the following table.

.. list-table:: Frame-lane scan and replay timer findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - X1
     - serious
     - The bridge starts framing 30 µs after ``link_reset_n`` rises, for example while its transmit PLL relocks, and does so again after every pulse. The wait of Spec. 4.2 ends after 3.4 µs, the 32 steps then see no framing, and the attempt fails with code 0x7 before framing starts. Training restarts with another pulse, so the link never comes up. With framing from 11 to 24 µs a run is cut by the start of framing and may be a single tap at the window's edge. Before the scan was added, word lock waited up to the training timeout for framing.
     - The wait for the first word lock now ends only at the training timeout. After 512 cycles at the current tap, the frame lane's tap steps every 512 cycles over taps 0 to 120, 8 taps (200 ps) apart, so at least one lies in the 318 ps passing window of Spec. 12.1. Two taps half a UI apart were not used, because that window can miss both. A pass over the 16 taps takes 56 µs. Spec. 4.2 states the sequence and assumes that the bridge starts framing within 700 µs of the release of ``link_reset_n``, which leaves the receiver aligned within about 930 µs.
     - Top-level ``test_train_late_framing``, with the bridge model holding its frame lane low for 30 µs after every release of ``link_reset_n`` (pass, one release and the link trained 194 µs after it. Before the fix ``link_reset_n`` was released 57 times in 1.5 ms and the link never came up). Top-level ``test_train_after_scan_cut`` still passes (two releases, last cause 0x1). The host link smoke test trains once more with framing 30 µs late from the last centre (pass, one release, link up 194 µs after it. It fails with the wait ended after 512 cycles as before the fix, and with the tap held at 0).
   * - X2
     - serious
     - The timer of PSN 5 expires on a late ACK and a replay is requested. While it is unsent the ACK of PSN 7 retires every frame. Spec. 7.4 ends the unsent state only when a copy of the oldest unacknowledged frame is committed, and there is none, while every replayed copy is dropped as acknowledged. If the state stays set, the timer stays held for the queue's next frames. When PSN 9 is then lost at the end of a message, no timer runs and the NAK that could arrive asks for no replay, so the queue waits without end and never reaches RETRY_LIMIT.
     - None needed in the RTL, which ends the unsent state at the commit of the oldest unacknowledged frame, and after such an ACK that is the next new frame. Spec. 7.4 now states it.
     - Transport bench ``full_ack_ends_unsent_replay``: the copies are dropped, and the replay of the lost PSN 2 is asked for one GBN_TIMEOUT after it was sent (pass, fails with the unsent state cleared only while the timer is armed). The link protocol model's variant ``link_unsent_copy_only`` fails its progress invariant on the same case.
   * - X3
     - moderate
     - RETRY_LIMIT 1. PSN 0 is lost, the timer replays 0 to 3 and the replay is sent. The peer receives 0 to 2 and loses 3, and its NAK 3 acknowledges 0 to 2. Spec. 7.4 says the first NAK after the last replay stops the queue with RETRY_LIMIT, while the same section says that an ACK that advances clears the count. PSN 3 has been sent once. Spec. 7.4 also says a frame is sent at most eight times, which holds only for RETRY_LIMIT 7 of the 0 to 15 allowed, and it names no outcome for RETRY_LIMIT 0.
     - None needed in the RTL, which clears the count at every ACK or NAK that retires frames. Spec. 7.4 now says so, gives RETRY_LIMIT + 1 sends, and stops a queue at RETRY_LIMIT 0 at the first expiry without a replay.
     - Transport bench ``advancing_nak_after_last_replay`` (pass, fails with the count kept at a NAK, the queue then stopping with RETRY_LIMIT at PSN 3) and ``retry_limit_zero_stops_at_first_expiry`` (pass, fails with the limit compared by greater-than, one replay then being asked for).
   * - X4
     - moderate
     - GBN_TIMEOUT 0 has no stated meaning and no lower bound is given, while Spec. 6.1 calls every weight legal with every GBN_TIMEOUT. The ACK of a queue's frame restarts its timer while the queue's next 4,096-byte frame can still wait 33.3 µs behind another queue's frame and take 33.3 µs on the wire. A timeout below about 70 µs then expires before that frame has even left the MAC, and frames that were delivered are replayed.
     - None needed in the RTL. Spec. 7.4 now gives the restart points (the oldest frame leaving the MAC, and an ACK that advances) and a lower bound of 66 ticks above the peer's ACK time, and Spec. 6.1 refers to it.
     - Transport bench ``timeout_below_frame_wait_replays_delivered_frame``: with 40 ticks a replay is asked for a frame that the peer acknowledges, and with 80 ticks none (pass, fails with the timer set to a quarter of GBN_TIMEOUT).
   * - X5
     - minor
     - Spec. 4.2 gives the frame lane's current tap at a retrain as the last centre. After an attempt that ended inside the scan (the forwarded clock lost, the training timeout, or a data lane or the frame lane failing), the tap is wherever the scan stopped, which may be on an edge. The scan itself must then start from tap 0 whatever the tap register held before the ``link_rx_clk`` reset.
     - None needed in the RTL, which loads tap 0 into the lane's DELAYF before each scan. Spec. 4.2 now gives the tap at a retrain as the one left by the last attempt and states the load.
     - Top-level ``test_train_after_scan_cut``: the forwarded clock stops 8 µs into the first scan for 6 µs, with the eye closed 200 ps each side and the frame lane 0.5 UI late. The next attempt trained (two releases of ``link_reset_n``, last cause 0x1) and the link carried its messages without a CRC error (pass, fails with the frame lane left out of the tap-0 load, three releases and cause 0x7).
   * - X6
     - minor
     - Spec. 4.2 says the frame lane's tap shrinks the lead allowed for a data lane and grows its lag by as much. The data lane's own tap of up to 1.9 UI acts the other way, so the lag allowed at the pins can shrink to 6.1 UI and the lead to 5.1 UI. Both remain far above the ±0.18 UI of skew in Spec. 12.1.
     - Spec. 4.2 corrected to give both taps.
     - Arithmetic only. No test was written, and the eye tests cover skews inside the range.

7 Replay and hold races
=======================

The races of the replay restore and of the descriptor-error hold were
tested at the descriptor unit's ports with a sweep of cycle offsets each
(``tests/rtl/desc`` ``test_races``). The restore with a frame error pending,
a request left over from a chain whose doorbell is then taken, an earlier
ACK whose reports still wait in the FIFO, and a CHAIN_LOOP, BAD_POINTER or
frame error or link down during a hold gave the outcome of Spec. 7.5 and
8.2 at every offset. The holds also have top-level tests
(``test_hold_desc_read_error_and_chain_loop``,
``test_hold_bad_pointer_and_frame_error`` and ``test_hold_link_down``). Where the specification was silent, Spec. 7.5 and 8.2 now state the
outcome (an earlier ACK's reports, a request that fails the bound during a
hold, a link down during a hold). The faults found are listed below.

.. list-table:: Race findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - H1
     - serious
     - A DESC_READ_ERROR at descriptor 8, the first of the table's second fetch group, holds the queue after a work request of three frames, and frame 0 is lost. The replay resumes at the first gather and fetched descriptors 1 to 8 in one read, which failed as a whole, so the descriptors of the replay were unreadable. Nothing was commanded again. The bench's timer replayed PSN 0 without end, and at the top level, where the transport unit holds its timer while a replay is unsent, the queue stayed RUNNING with only PSNs 0 to 2 ever sent. The fetch groups of Spec. 6.2 depended on the replay point.
     - A fetch ends at a 256-byte host boundary instead of a 512-byte one (``fetch_to_window`` in the descriptor engine), so the groups are the same from any start and the replay finds the failed group at the same descriptor (Spec. 6.2). The bench's reference walk and the reference model fetch the same way.
     - ``tests/rtl/desc`` ``desc_read_hold_delay_0`` to ``_112`` (all 15 fail on 9ffb1c3, all pass after the fix). Top-level ``test_hold_desc_read_error_and_chain_loop`` (fails on 9ffb1c3 with queue 0 still busy after 3 ms, passes on 96c1951).
   * - H2
     - minor
     - During a BAD_MAGIC hold a replay request that fails the bound arrives while the copy of frame 1 from the NAK's replay is in the pipeline. Its epoch move drops that copy, but the restore goes on with the copy of frame 2 in the new epoch, which the transport then numbers PSN 1. The peer takes the wrong frame as PSN 1, and the queue writes the work request's entries but never the BAD_MAGIC entry and stays RUNNING. The transport unit rewinds to its oldest unacknowledged PSN at every request it makes, and such a request always fits, so the case needs a request that the transport unit does not send while frames are unacknowledged.
     - Fixed. A request that fails the bound while a restore still has copies to command ends that restore. The queue is kept from the scheduler (``replay_parked`` in the descriptor engine) until a request that fits, or until a stop, a fence or a new generation leaves it no copy to command, so nothing follows the epoch move under a PSN the transport unit did not expect (Spec. 7.5, 8.2).
     - ``tests/rtl/desc`` ``unfit_replay_hold_at_224`` (fails on f971130 with the queue still RUNNING, passes after the fix, now also in the CI sample). The other 14 points pass before and after. Every top-level test now fails on a replay request that fails the bound on a running queue. None came in the directed tests or the hold sweeps, and the hold itself was reached only with a transport unit planted to ask for its oldest PSN less one. The link model's restore-bound runs judge no request unfit on a running queue (pass on 8a91e0c), and ``link_ask_below_oldest``, ``link_reports_not_added`` and ``link_cancel_keeps_psn`` fail that invariant. A START taken before a replay job that is not ready is not modelled.

8 Review of per-queue fault isolation
=====================================

The rule that a queue error holds only its own queue (Spec. 8.2 and the
cancel of Spec. 10.6) was reviewed against the specification of commit
70f0905 alone, before its RTL and tests were read. The RTL of commits
320bb87 and 6de4380 and the tests named below were then checked against
each case. The cases
that held are listed first.

* With every earlier frame reported, the epoch moves with the filler, only
  the faulty frame is dropped, and the status entries come before the error
  entry.
* With earlier frames unacknowledged and none lost, the cancel drops the
  frame at its last beat, the grant moves on at the filler's response, and
  the entries and the stop follow the earlier frames' ACKs.
* A replay request that reaches the transport unit before the cancelled
  frame is dropped as stale, and that drop clears the cancel. The replayed
  walk finds the fault again and cancels with the new epoch.
* A second cancel of a queue always carries a newer epoch, so replacing the
  first never loses a cancel still needed. The cancel leads the frame's last
  beat by at least a host round trip, and with WINDOW 8 or less the labels
  in flight are distinct.
* A link down or a core reset during the hold clears the cancels and stops
  the queue with LINK_DOWN or RESET. RETRY_LIMIT during the hold replaces
  the descriptor error and stops the queue at once.

The faults that were found are listed in the following table.

.. list-table:: Per-queue fault isolation findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - Q1
     - serious
     - A fault is found only in a replayed copy. PSNs 10 to 13 are sent, 10 is lost and the peer discards 11 to 13. The replay resends 10, and 11 faults at its re-read. The count then holds 12 and 13, whose copies the peer discarded, and after the ACK of 10 the timer's replay of 11 finds the fault again and cancels it. That replay is never committed, so the timer stays held, and the count never reaches zero. The queue held without end and posted nothing. With only one frame after the fault (the case as first given) the second fault finds one frame counted, takes the epoch path and stops.
     - The fix of row Q10 ends the hold. The cancelled copy of the oldest frame restarts the transport unit's timer, so every further replay takes one more frame out of the count until the fault takes the epoch path and the queue stops with the descriptor error (Spec. 8.2). Before Q10 Spec. 8.2 gave a hold until a fence or core reset as a limit.
     - Top-level ``test_fault_at_later_replayed_copy`` (pass on d2ccdf8). The queue stops with DESC_READ_ERROR after three replays and writes the entries of the delivered message before the error entry, the outcome of Spec. 8.2 and row Q10, not the hold given in this row. With the framer's ``cancelled_valid`` tied low, the rule before Q10, it still reads RUNNING after 3 ms. The same case with the failing descriptor the gather that begins frame 1, ``test_fault_at_replayed_frame_start``, fails on e3453dd. The re-read fails before any byte of the oldest frame's copy is commanded, so no copy is committed or cancelled, the timer stays held and the queue reads RUNNING with nothing written after 3.2 ms (fault isolation record, Section 7.2) It passes after the fix of row Q12.
   * - Q2
     - serious
     - PSNs 10 to 13 arrive and their ACK is late, so the timer replays from 10, and 12 faults at its re-read and is cancelled. The peer answers the duplicate of 10 with ACK 13, and the transport unit reports labels 12 and 13, which the descriptor unit gave back. Spec. 8.2 said that no frame at or after the fault is sent.
     - None in the RTL, which never lowers the count below zero and takes the reports as usual, so the work requests of delivered frames can complete beside the error entry. Spec. 8.2 now limits "no frame at or after it" to the first walk over the fault and says that earlier copies may have been delivered.
     - Top-level ``test_fault_after_delivered_copies`` (pass on d2ccdf8). After ACK 3 the queue writes the entries of the first message, then the DESC_READ_ERROR entry at descriptor 8 and the interrupt, and stops. The delivered second message writes nothing (interface document, Section 3.2). It fails with the writes expected from the run without the fault.
   * - Q3
     - moderate
     - A cancelled frame is dropped for another reason, such as a queue closed by an earlier abort. If only a match or a stale drop cleared the cancel, it would stay set, and after 16 epoch moves the first frame of that queue with the same label would be dropped unreported.
     - None needed in the RTL, whose framer compares every frame that ends, sent or dropped, and clears the cancels at a link down, also a cancel given in its cycle. Spec. 10.6 now says so.
     - ``tests/rtl/xport`` ``cancel_cleared_by_other_drop``: a frame aborted with READ_ERROR closes the queue, the cancelled frame after it is dropped, and a frame of the next generation with the same label and epoch is sent (pass, fails with the clear limited to sent frames).
   * - Q4
     - moderate
     - A cancelled frame whose last beat carries an abort (a read error in one of its segments) could either close the queue and report READ_ERROR for a label that was given back, or be dropped unreported. Spec. 10.6 did not order them.
     - None needed in the RTL, where the cancel wins, the abort is neither reported nor closes the queue, and the descriptor error stands, as in release 1.0. Spec. 10.6 now says so.
     - Top-level ``test_cancel_over_read_error`` (pass on d2ccdf8). The queue stops with LENGTH_MISMATCH at the overrunning gather and no READ_ERROR entry, and the gather was read before frame 0 left the MAC, so the cancel path was taken. It fails with a framer that reports the abort of a cancelled frame (READ_ERROR entry at the header, code 0x07).
   * - Q5
     - moderate
     - The interface document still gave the old rule in Sections 3.3 and 4.2, and Spec. 10.6 left the cancel out of the frames that are not reported.
     - Both interface rows rewritten to the new rule, and the cancel added to Spec. 10.6.
     - Documents only.
   * - Q6
     - minor
     - On the epoch path Spec. 8.2 did not take the faulty frame out of the count, which would leave a queue at WINDOW 1 never ready again.
     - None needed in the RTL, which takes the frame out of the count on both paths and clears the count when the stop completes. Spec. 8.2 now says so.
     - ``tests/rtl/desc`` ``walk_errors_after_transfer`` (epoch path inside a frame, pass). Top-level ``test_window_one_restart_after_fault`` (pass on d2ccdf8). At WINDOW 1 the queue stops with LENGTH_MISMATCH on the epoch path, and a START, then a link down and another START, each run two messages. Because the fence clears every frame count, the START before it is the one that tests the count. Without the take-back on the epoch path the queue never stops and the test fails.
   * - Q7
     - minor
     - The replayed walk need not find the fault again (a descriptor read that succeeds at its re-read), and a replay whose restore does not fit was given no outcome during the hold.
     - None needed in the RTL. Spec. 8.2 now says that the queue then goes on, and that a restore that does not fit only moves the epoch and leaves the hold.
     - Top-level ``test_fault_gone_at_reread`` (fails on d2ccdf8). Both queues go on, and every frame and write matches the model without the fault, but the idle queues read error code 0x08 in QUEUE_STATUS. The held code stayed in the queue row when the restore ended the hold, fixed by row Q13 (fault isolation record, Section 7.2).
   * - Q8
     - minor
     - A START during the hold met two rows of the interface document with different outcomes, and the claim that the other queues keep their rate was neither derived nor measured with every port busy.
     - Spec. 8.2 now says that the queue reads RUNNING during the hold and that such a START is captured and discarded with the pending doorbell, as in the hold between frames. The rate claim was removed from Spec. 8.2 and is left to the measurement.
     - ``tests/rtl/desc`` ``restart_while_draining`` (hold between frames, pass). ``test_fault_holds_own_queue`` measures port 0 alone (33.32 µs, pass). With all four ports busy, ``test_fault_holds_own_queue_all_ports`` failed on d2ccdf8 (fault isolation record, Section 7.2). Ports 0 to 2 kept 33.32 µs, but port 3 had one interval of 35.04 µs at its start-up, after queue 0's first frame, which row Q14 traces to the first frame of queue 1 and excuses by Spec. 11.9. Under that rule the test passes on 2ddf25e. ``test_fault_holds_own_queue_all_ports_midstream``, whose faults meet ports already at line rate, passes with 33.32 µs on every port.
   * - Q9
     - minor
     - The link protocol model does not contain the cancel, its take-back or a fault found in a replayed copy, where cases Q1 to Q3 lie.
     - The link model now holds the fault inside a frame, the cancel with its take-back and a fault found in a replayed copy (protocol models datasheet, Sections 1.5 and 3.1). The transport unit's go-back-N rules changed only by Q10.
     - ``make model``: ``link_fault``, ``link_fault_progress``, ``link_fault_copy_safety`` and ``link_fault_copy_hold`` pass, and the cancel variants fail (model-checking record, Sections 8 and 9).
   * - Q10
     - serious
     - Found by the link model (``link_fault_copy_hold``). Frames 0 and 1 of a queue are lost, and the timer asks for a replay from PSN 0. The re-read of frame 0's descriptors fails inside its copy, and with two frames counted the copy is cancelled. The old frame 1 is dropped as stale. No copy of PSN 0 is committed, so the replay stays unsent and the timer stays held (Spec. 7.4), and no ACK or NAK can come. The queue read RUNNING for good with no error entry, where Spec. 8.2 expects a stop with DESC_READ_ERROR.
     - The framer reports a cancelled frame that is not stale (``cancelled_valid``), and the go-back-N engine takes it on the commit path without raising the highest PSN sent. When it is the copy of the oldest unacknowledged PSN that an unsent replay waits for, the unsent state ends and the timer restarts, so the replay is asked for again and the walk finds the fault with one frame counted, which takes the epoch path. Spec. 7.4 and 8.2 state the rule. The descriptor unit is unchanged. By the same rule the hold of Q1 should end after one more replay, which is read from the RTL and not tested.
     - ``tests/rtl/xport`` ``cancelled_oldest_copy_ends_unsent_replay`` (fails on 32d9721 with no second replay, passes after the fix). Top-level ``test_fault_at_oldest_replayed_copy`` (on 32d9721 queue 0 still RUNNING with no error after 3.2 ms; after the fix STOPPED with DESC_READ_ERROR after two replays). ``link_fault_copy_hold`` now passes, and ``link_cancel_keeps_unsent`` with the old rule reports the deadlock.
   * - Q11
     - serious
     - Found by a probe of the descriptor unit's frame count. PSNs 0 to 3 of a queue are delivered and every ACK is lost, so the timer replays from PSN 0, and the peer answers the copy of PSN 0 with ACK 3. Its four reports take the frame count to zero while the replay still commands copies, which are not counted again. The re-read of descriptor 8 then fails inside the copy of frame 2. With the count at zero the filler drop lowers it to 127, and with the reports between the filler and its response the cancel taken back at the response does the same. The count never returns to zero, so the queue reads RUNNING with code 0, posts no entry and holds a START as pending until a fence or core reset.
     - The filler drop and the cancel at the filler's response lower the count only while it is above zero, as the report already did. The queue then finds the count clear at the frame's release and stops with DESC_READ_ERROR (Spec. 8.2).
     - ``tests/rtl/desc`` ``acked_copy_fault_delay_N`` with the bench's frame count checker (round trips of 40 to 300 cycles; on 1fc4dbd 40 to 133 fail at the filler drop and 134 to 145 at the cancel, 13 of 18 points; all 18 pass after the fix), frame count run record. Top-level ``acked_copy_fault_at_N`` (49 offsets of a placed ACK 3 from the timer's request, both the filler drop and the cancel reached, every point STOPPED with DESC_READ_ERROR on commit 6df0818; with the guards removed in a copy, offsets 1 and 1100 fail at the filler drop and 1180 at the cancel). The second route, reports of an ACK taken between the request and its restore, passes at the descriptor bench (``acked_before_restore_at_N``, 15 points) and is not reached at the top level with the unit idle (``ack_around_request_at_N``, listed as unreached). Top-level ``busy_ack_around_request_at_N`` reaches it with the STARTs of two other queues taken at the request, at offsets 84 to 110 with a count of 0 at the judge, and all 34 points pass on 692ee43. With the guards removed in a copy, offsets 84, 100 and 110 fail at the filler drop (0 to 127) with the queue RUNNING.
   * - Q12
     - serious
     - Found by the top-level test of row Q1 with the failing descriptor moved to the gather that begins a frame. PSNs 0 to 3 are sent and 0 is lost. The NAK's replay re-reads descriptor 8, where frame 1 begins, and the read fails, so the fault lies between the copy of PSN 0 and frame 1, and the queue holds with frames 1 to 3 counted. The copy of PSN 0 is acknowledged. The timer's replay of PSN 1 re-reads descriptor 8, which fails again before any byte of frame 1 is commanded. Every counted frame lies at or after the fault, so none can be reported and the count of three never falls. No copy is committed or cancelled, so the transport unit's replay stays unsent, its timer stays held and no further replay request comes. The queue reads RUNNING and writes nothing, not even the entries of the messages delivered before the lost frame.
     - Fixed in the descriptor unit. A fault found between two frames stops the queue once no frame before it is left in the count, that is once the count is no more than the frames that the replayed walk has still to command again (Spec. 8.2). The stop comes where the walk finds the fault or at the report that takes the last such frame out, and it clears the count. A boundary-hold bit per queue keeps a hold after a cancel on the zero count, so rows Q1 and Q10 keep their outcome. The transport unit is unchanged, and its replay stays unsent with the timer held until the next START (Spec. 7.5). Ending the replay at the transport unit without a frame was not taken, because the count would still never fall and the queue would stop by RETRY_LIMIT instead of its own error.
     - Top-level ``test_fault_at_replayed_frame_start`` (fails on e3453dd and on the RTL of 076f10d: RUNNING with nothing read, sent or written after 3.2 ms; passes on dbeb496, STOPPED with DESC_READ_ERROR at 427.6 µs after one replay, the first message's entries before the error entry) and ``test_fault_at_replayed_frame_start_oldest`` (PSN 1 lost, so the NAK's replay finds the fault at once, passes on dbeb496 at 362.5 µs, and fails with the stop where the walk finds the fault left out, fault isolation record, Section 8.3). Link model ``link_start_hold`` and ``link_start_hold_stuck`` keep the old rule and fail, ``link_fault_start``, ``link_fault_start_safety`` and ``link_fault_start_progress`` pass (model-checking record, Section 11).
   * - Q13
     - minor
     - Found by ``test_fault_gone_at_reread`` (row Q7). A descriptor read fails once between frames while earlier frames are unacknowledged, and the replay's re-read succeeds, so the queue goes on as Spec. 8.2 gives. The hold stored DESC_READ_ERROR in the queue row, and the restore that ends the hold clears the hold flag but not the code. Once the chain ends, the idle queue reads code 0x08 in QUEUE_STATUS with no error entry written.
     - The restore that ends a descriptor-error hold clears the held code with the hold flag, unless a frame error has replaced it. The replayed walk sets the code again if it finds the fault again.
     - Top-level ``test_fault_gone_at_reread`` (fails on d2ccdf8 and on the RTL of 076f10d with code 0x08 on both idle queues, passes after the fix). The descriptor bench's race and restore sweeps (293 and 65 points) and the other fault tests at the top level pass after it.
   * - Q14
     - minor
     - Found by ``test_fault_holds_own_queue_all_ports`` (row Q8). Port 3's STARTs come last, behind the contexts and completions of ports 0 to 2. Queue 0's first frame of 1,500 bytes leaves the wire at 512.66 µs, and its second frame is cancelled by the fault, so the next frame is the first of queue 1, whose START reached the port at 495.34 µs. Its descriptor fetch landed at 499.87 µs, and its 17 reads left at 500.34 to 502.05 µs into a receive link held full by ports 0 to 2 filling their read windows. The last completion came 11.9 µs after its request, the frame was whole at 514.40 µs, and the wire idled for 1.72 µs (161 core cycles), an interval of 35.04 µs against 33.33 µs. No unit held the frame, and the specification gave no time from a START to its queue's first frame.
     - None in the RTL, because the frame waited only for its data. Spec. 11.9 bounds the time from a START to the first whole frame of its queue, *L* = 2 (*R* + 38.9 µs) + 2.7 µs (82.1 µs at a 0.8 µs round trip), and excuses only the interval that ends in that frame.
     - The three isolation tests judge every interval except one that ends in the first frame of a queue whose START was written less than *L* before the interval began. ``test_fault_holds_own_queue_all_ports`` passes on 2ddf25e with port 3's interval of 35.04 µs unjudged and fails as before with *L* set to 0. The other two pass, and every interval left unjudged in the three tests other than port 3's is at the wire time (fault isolation record, Section 7.6).
   * - Q15
     - serious
     - Found by the link model (``link_start_stop_at_finding``) with a first form of the Q12 fix that stopped the queue only where the walk finds the fault. Frames 0 and 1 are sent, frame 0 is delivered and its ACK is late, so the timer replays from PSN 0 and the old frame 1 is dropped as stale. The copy of frame 0 is commanded, and the walk finds the fault at the start of frame 1 with that copy still counted, so the queue holds. The late ACK then retires PSN 0, and the transport unit drops the copy as acknowledged. No copy of the new oldest PSN 1 is committed, so the replay stays unsent and the timer held, and the count holds only frame 1, which lies at the fault. The queue read RUNNING for good.
     - The stop also comes at the report that takes the last frame before the fault out of the count (Spec. 8.2). In the RTL ``S_DONE_CHECK`` decides it from the count, the frames still to command again and the boundary-hold bit.
     - ``link_start_stop_at_finding`` fails the progress invariant, and ``link_fault_start_progress`` passes with bound 38 (model-checking record, Section 11). In the RTL the report path ends the hold of ``test_fault_at_replayed_frame_start``. With it left out, the queue stops one timer replay later where the walk finds the fault, and that test fails on its replay count (fault isolation record, Section 8.3).

9 Review of the descriptor unit structure
=========================================

The descriptor unit was split into blocks with the rows, the replay points
and the completion reports in blocks of their own (Spec. 6.7). Section 6.7
was reviewed against the requirements, the rest of the specification, the
interface document and the descriptor unit area record alone, before any
RTL of the change was read. Each case below was worked from the text. The
split keeps the function of the unit exactly, which the lockstep run of the
restructure record compares cycle by cycle, so every fault that held in the
text was checked against the RTL. Only D8 is a fault of the design, fixed
with a deeper completion FIFO, which is the one change of function. The
others were faults of the text, which Spec. 6.7 now corrects, and the last
column names the tests that cover the rule in the RTL.

.. list-table:: Descriptor unit structure findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - serious
     - The 13 words of a replay point are selected while ``S_IDLE`` dispatches other jobs. If the writer took its queue, PSN, label and words from the current row, a report of another queue in that time would give the point that queue's values or overwrite its slot, and a restore would send wrong bytes.
     - None needed in the RTL. The writer latches queue, PSN and label at the first command, the words come from the frame job's context registers, which change only in frame states, and no other job writes the point RAM. Spec. 6.7.3 states it, and Spec. 6.7.2 that the frame store is a frame state.
     - The replay smoke tests (``replay_mid_message``, ``replay_across_table_link``, ``replay_ack_during_replay``, ``replay_first_frame``) and the ``busy_ack_at`` sweep of ``test_replay_restore.py``, whose reports of queue 9 arrive around queue 4's frames (pass), and the lockstep run, which compares every point RAM write with the unit before the split. No test places a report at each of the 14 cycles of a store.
   * - D2
     - serious
     - If the data reads of Spec. 7.5 were a summary bit formed only at row writes, a queue whose replay reads retire after its last report would never post its done entry.
     - None needed in the RTL. The seventh summary bit is the descriptor fetch count, and the settled vector of ``desc_reads`` is combined with the write-back bit in every cycle. Spec. 6.7.1 and 6.7.4 state it.
     - Smoke test ``replay_ack_during_replay`` (pass; with status written without waiting for the reads, it fails, planted fault of the descriptor bench README).
   * - D3
     - serious
     - If the row LUT RAM were written in every cycle, a core reset would write the reset value of the last-row register over queue 0 and lose its generation.
     - None needed in the RTL. A row is written only a cycle after a state forms one, the enable is cleared by the reset, and none is written in the cycle after a fence. Spec. 6.7.1 states it.
     - Smoke test ``core_reset`` (the generations kept through a core reset and the next START opening the next one, pass) and top-level ``test_reset_domain_mid_traffic_core`` (pass). Queue 0 at generation 3 or more was not set up.
   * - D4
     - serious
     - The sweep was specified for generation and code only. A sweep that cleared the labels at a fence would count an old report against the new chain, and a row epoch different from the epoch sent to the transport unit would drop every frame after a core reset.
     - None needed in the RTL. Spec. 6.7.1 now lists every row field after the fence sweep and the core-reset sweep, the epochs, the labels and ``fence_done`` after the sweep.
     - Smoke tests ``fence_and_restart``, ``core_reset`` and ``pending_start_at_fence`` and top-level ``test_late_ack_after_fence`` and ``test_board_reset_clears_generation`` (pass). A core reset after replays of a queue was not tested.
   * - D5
     - serious
     - A replay point holds the consumed table only. If status addresses came from it, a work request across a table link with done-all entries, replayed from its second table, would write status to the wrong table, and a record pushed again at a replayed work-request end would leak a ring entry.
     - None needed in the RTL. Status entries and the error entry of a frame error use the write-back position, which a restore leaves alone, and no record is pushed in a replayed copy. Spec. 6.7.3 states it, and Spec. 7.5 now lists what a point holds.
     - Smoke tests ``replay_across_table_link`` and ``frame_error_after_lost_frame`` and top-level ``test_replay_across_table_link`` (pass); with the record pushed again at a replayed end ``replay_mid_message`` fails (planted fault of the descriptor bench README). A done-all table with a work request across its link, replayed from the second table, was not tested.
   * - D6
     - moderate
     - If a point held the fetch side's walker state, a fetch side already past the next link would make the replayed walk meet that link again and stop with CHAIN_LOOP.
     - None needed in the RTL. The point holds the consume side's own walker state, and the restore writes it to both sides. Spec. 6.7.3 states it.
     - Smoke test ``replay_across_table_link`` (pass; with the fetch side's walker state left at the restore, it fails with CHAIN_LOOP, planted fault of the descriptor bench README).
   * - D7
     - moderate
     - If ``S_IDLE`` saw the FIFO's not-empty flag in the cycle after a write into an empty FIFO, it would take the stale head register and lose the report.
     - None needed in the RTL. The flag the sequencer uses is registered, so a report is seen two cycles after its write with its entry in the head register. Spec. 6.7.4 states it.
     - Every smoke test with single reports and the lockstep run (pass). A planted undelayed flag was not run.
   * - D8
     - moderate
     - The completion FIFO holds 64 reports, while 16 queues at WINDOW 8 can have 128 frames to report. A job held on the host request handshake through a long host stall while ACKs arrive can let the FIFO overflow, and a lost report leaves its frame counted.
     - The FIFO now holds 128 entries with 8-bit pointers, the most frames that sixteen queues at WINDOW 8 can have counted. It has still no overflow check, and Spec. 6.7.4 states the assumption that stale reports never bring more than 128 to wait.
     - Smoke test ``report_burst``: twelve queues at WINDOW 8, their 96 reports held and then given one a cycle (pass; with 64 entries 80 reports wait and a queue stays RUNNING). The lockstep run leaves this test out, because the reference unit fails it.
   * - D9
     - moderate
     - PENDING is a flip-flop that a core reset clears. If the sweep could not see it, a pending queue would read zero after the reset.
     - None needed in the RTL. The sweep judges a queue active from its row (running flag, records, frames, cleanup, write-back), and every state in which PENDING can be set shows one of them. Spec. 6.7.1 states it.
     - Smoke test ``core_reset`` (a running and pending queue reads STOPPED with RESET, pass). A stopped queue with a held doorbell and an idle queue with more than 10 records at a core reset were not tested.
   * - D10
     - moderate
     - The read counts of ``desc_reads`` sit in LUT RAM. Without a stated bypass, two returns of one queue in consecutive cycles could count once.
     - None needed in the RTL. Each event is applied a cycle after it arrives, where the count is read and written, so consecutive events see each other's write, and the mark rule is met by the sequencer. Spec. 6.7.4 states both.
     - Smoke test ``replay_ack_during_replay`` and the top-level replay tests (pass). No test retires reads of one queue in consecutive cycles on purpose.
   * - D11
     - minor
     - WINDOW is compared only at a row write, so a WINDOW lowered while a queue has frames out lets one more frame start.
     - None in the RTL. Spec. 6.7.1 states that a change takes effect for each queue at its next row write.
     - Not tested. Smoke test ``window_limit`` sets WINDOW before the queues start.
   * - D12
     - minor
     - A pointer compare for "at or after the mark" misjudges reports once the 7-bit pointers wrap.
     - None needed in the RTL, which sets a mark-passed bit when the read pointer reaches the mark and holds it. Spec. 6.7.3 states it.
     - ``test_replay_restore.py`` ``busy_ack_at`` and ``idle_ack_at`` sweeps (pass). A wrap between request and restore was not tested.
   * - D13
     - minor
     - A request after ``S_REPLAY_CHECK`` rewrites the stored PSN. If the restore read it live, it would mix two frames' points.
     - None needed in the RTL, which latches PSN and count at ``S_REPLAY_CHECK``. Spec. 6.7.3 states it and that such a request is judged again after the restore.
     - Not tested.
   * - D14
     - minor
     - The outcome of a replay request to a fenced or stopped queue, and of a wanted bit left at a START, was not stated.
     - None needed in the RTL. Such a request only moves the epoch and clears its wanted bit, and a START leaves the bit. Spec. 6.7.3 states it.
     - Not tested (README, replay restore after a late ACK).
   * - D15
     - minor
     - The picks are registered, and a job that changed a picked bit without a row write would leave a stale pick, for example a discarded doorbell taken after a stop.
     - None needed in the RTL. RUNNING, PENDING and STOPPED change only at a fence, with a row write, or at a START followed by its 8-cycle doorbell write. Spec. 6.7.4 states it.
     - Smoke tests ``restart_while_draining`` and ``pending_start_at_fence`` (pass; each fails with the doorbell kept at a queue error or a fence, planted fault of the descriptor bench README).
   * - D16
     - minor
     - The text did not say what a frame job woken by a replay request does, nor which epoch the filler carries.
     - None needed in the RTL. The woken job closes a held frame with the filler in its own epoch, which the transport unit drops, and the restore follows. Spec. 6.7.5 states it.
     - Smoke test ``replay_during_error_hold`` (pass; it fails when a replay request does not end the hold, planted fault of the descriptor bench README).
   * - D17
     - minor
     - QUEUE_STATUS reads the status copy, which is written a cycle after the row. If ``start_busy`` fell earlier, a read after START could miss it.
     - None needed in the RTL. An accepted START keeps ``start_busy`` high until the sequencer is idle after its doorbell, take or stop, and a START in the fence cycle until the sweep has ended. Spec. 6.7.5 states it.
     - ``test_start_link_down.py`` (the five START offsets around a link down, a status read right after each START) and top-level ``test_start_at_link_down`` (pass).
   * - D18
     - moderate
     - The descriptor unit takes 7,594 LUT4 and 10 EBR alone in release 1.0, four times the requirements' estimate, and its sequencer was one block of 3,036 lines.
     - Split into the sequencer and four blocks (Spec. 6.7), compared in lockstep with the unit before. The area aim of 4,000 LUT4 was missed: the completion FIFO in one EBR saved about 110 LUT4, the current row read from LUT RAM saved 115 but placed at 113.08 to 124.78 MHz alone, and report counts in LUT RAM saved 2, and neither was kept. The third attempt, the consumed table, walker checkpoint and per-slot fetch records in LUT RAM, saved 419 LUT4 with no change of cycle and is in the release. The cost left lies in wide multiplexers, 64-bit contexts and per-queue bits read for all queues at once, and stays a listed miss.
     - Descriptor restructure record (sizes and out-of-context timing before and after, lockstep over every descriptor-bench scenario, a planted wrong enable stopped at cycle 1,333 of a test that passes with it) and ``make unit-sizes`` of the release 1.1 run on commit 100a5f0 (7,197 LUT4, 11 EBR, against 7,639 on 2fc3cc1). The third attempt ran in lockstep with the unit of af5934a over 373 descriptor-bench tests with no difference, and a planted wrong checkpoint enable was stopped at cycle 6,885 of a test that passes with it (Section 4.1 of that record).

10 Review of the frame-start stop
=================================

The rule that stops a queue once no frame before a fault found between two
frames is left in its count (Spec. 7.4, 7.5 and 8.2, row Q12) was reviewed
against the requirements, the specification and the interface document of
commit a93addf alone. The RTL, the tests and the models were not read. The
cases that held are listed first.

* In the case of row Q12 the NAK's replay commands the copy of PSN 0 and
  finds the fault at the start of frame 1 with four frames counted and three
  still to be commanded again. The queue holds for the copy of PSN 0, and
  the report of its ACK stops it. The entries of the earlier work requests
  come before the DESC_READ_ERROR entry at descriptor 8, with ID 0. A later
  request of the transport unit reaches a stopped queue, only moves the
  epoch and is never sent, so its timer stays held until the next START.
* When the fault lies at the start of the copy of the oldest unacknowledged
  frame and no earlier copy is counted, the queue stops where the walk finds
  the fault. On the first walk no frame is still to be commanded again, and
  the rule is the earlier one, a stop when the count reaches zero.
* With PSNs 0 to 5 sent, PSN 1 lost and the fault found only at the re-read
  of the gather that begins frame 3, the queue holds for the copies of 1 and
  2 and stops at the report of ACK 2. If the copy of 2 is lost as well, the
  timer's request from PSN 2 fits, ends the hold and finds the fault again.
* At WINDOW 1 a fault between frames is found with nothing counted, or with
  one frame counted and one still to command, and the queue stops at once.
* A fault that is gone at the re-read lets the restore go on, and the held
  code is cleared as row Q13 gives.
* A replay request in the cycle of the report that stops the queue is judged
  after the stop, fails the bound and only moves the epoch. RETRY_LIMIT
  during the hold stops the queue at once, and a stop at a report follows an
  ACK that clears the retry count.
* A link down during the hold, or while the entries before the error entry
  are written, gives STOPPED with LINK_DOWN. A START during the hold is
  captured and discarded, as in row Q8.

The faults that were found are listed in the following table.

.. list-table:: Frame-start stop findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - Q16
     - moderate
     - Spec. 8.2 gave the frames before the fault as the count less the frames still to be commanded again and stopped the queue when none was left. The count can be below the frames still to command. Frames 0 to 3 are delivered with their ACK lost, the timer replays from PSN 0, and the ACK of the duplicate takes the count to zero while the copy of frame 1 is commanded (row Q11). The re-read of the gather that begins frame 2 then fails with a count of 0 and two frames still to command. A stop that compared the difference with zero would hold, with nothing unacknowledged at the transport unit and no request to come.
     - Spec. 8.2 now states the stop as a count no more than the frames still to command. The RTL compares the count with ``behind`` and never forms the difference (commit dbeb496).
     - ``tests/rtl/desc`` ``count_below_behind_N`` (21 points from 0 to 400 cycles, reports before the fault up to 320 and after it from 340, pass on 1a428c6). With the comparison replaced by the difference compared with zero in a copy of the engine, the points before the fault read RUNNING with nothing written. At the top level the copy of PSN 0 needs 33 µs on the wire against a re-read of 0.8 µs, so ACK 3 always comes after the fault is found and the count is never below behind there. ``tests/rtl/desc`` ``boundary_copy_fault_delay_N`` (nine points, two in the CI sample), whose failed re-read completes before or after the reports of the duplicate's ACK, pass on the RTL of 1a428c6 (desc-races in the tree of d3697d4, 331 passed and the 3 listed misses failed as listed). With the stop only at a count equal to ``behind``, points 200 and 240 fail with the queue still RUNNING. At the top level, ``test_fault_at_replayed_frame_start_delivered`` has the ACK after the re-read, so the count is above ``behind`` where the walk finds the fault.
   * - Q17
     - moderate
     - No row update was given for the stop. A restore moves next_request back to the label of the replayed frame, and the frames after the cursor keep their labels at the transport unit. In the case of row Q16 with the fault found first, the reports of frames 0 and 1 stop the queue and those of frames 2 and 3 follow. They were taken as live, and the report of frame 3 completed B, whose DONE entries were written ahead of its error entry. The next START numbered its frames from label 2, so an old ACK reported after its first command was taken as a report of the new chain. The fence sweep, which set done_next to next_request, has the same fault for a link down during a restore, where the old ACK completed the new work request early and the queue then read RUNNING for good. In the top-level case, frames 0 to 3 are delivered with their ACK lost, the re-read of descriptor 8 fails at the start of frame 1, and the ACK of the duplicate reports all four frames after the stop.
     - A stop and the fence sweep set next_request to next_request plus behind, and a stop that leaves no frame counted and the fence sweep set done_next to the same label (commit 1a428c6). Spec. 6.7.1 gives the fields.
     - ``tests/rtl/desc`` ``reports_after_stop_gap_N`` and ``link_down_in_restore_N`` (fail on dbeb496, pass on 1a428c6). Top-level ``test_fault_at_replayed_frame_start_acks_lost``, the tables of ``test_fault_at_replayed_frame_start`` with the ACKs of PSNs 0 to 3 lost, so that the reports of PSNs 1 to 3 follow the stop (pass on 1a428c6; on dbeb496 it fails with descriptor 8 read three times, the third being the write-back's re-read for the second message after the stop, and the writes still match because that re-read fails too). Top-level ``test_fault_at_replayed_frame_start_delivered`` (on dbeb496 descriptor 8 was read a third time, by the write-back of the second message after the late reports completed it; passes on the RTL of 1a428c6 with the other ten fault tests in the tree of d3697d4).
   * - Q18
     - minor
     - Spec. 7.5 posted status only after every replayed frame had passed the transport unit. At the stop of row Q12 the frames after the fault are never commanded, so by that rule the entries of the earlier work requests would never be written.
     - None needed in the RTL, which clears behind with the stop and so releases the write-back. Spec. 7.5 now says that a stop ends the restore.
     - ``count_below_behind_N`` checks the entries of A in order and the error entry last, with STOPPED and code 0x08. With behind kept by the stop in a copy of the engine, it and ``reports_after_stop_gap_0`` write nothing. ``test_fault_at_replayed_frame_start`` checks the entries of the first message before the error entry.
   * - Q19
     - moderate
     - Found by the tests of row Q16. In its case with B of frames 2 and 3 only, ACK 3 covers B whole. Its reports are taken before the walk finds the fault, while the restore holds the write-back, so B is counted complete. The stop releases the write-back, which writes the DONE entries of B and then the error entry at descriptor 8, B's own header. The interface document (Section 4.2) expects nothing of the frames at or after the fault.
     - None yet. The completion records would have to carry the label of the frame that ends each work request, so that the cleanup after such a stop can drop the records from the fault on. Spec. 8.2 states the rule.
     - ``tests/rtl/desc`` ``acked_past_fault_at_0``, ``_100`` and ``_200``, listed misses (fail on dbeb496 and 1a428c6). Listed in the README known issues.


11 Register stages of release 1.2
=================================

Release 1.1 closed core_clk with 12 to 17 % of margin, and the worst
paths of its seeds were read from the routed designs with
``scripts/sdf_paths.py`` (core clock path record). The paths that
appeared on two or more seeds took a register, each of which moves a
decision one cycle later. The table below gives the argument for each
stage and the check that covers it.

.. list-table:: Register stages of release 1.2
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - T13
     - moderate
     - The go-back-N timer scan through the deadline LUT RAM, its age carry chain and two LUT levels into the engine state was the worst core_clk path of seeds 2 to 4 of release 1.1 (9.14 to 9.51 ns, about 7 ns of routing) and of every seed of 076f10d. A registered verdict is a cycle old at the take, and a deadline renewed in between while the queue stays armed (a sent report of the oldest frame, a partial ACK, a commit that ends an unsent replay) would expire the queue early.
     - Only the age compare is registered, and the flags are read at the take. The engine writes a deadline only for the queue it is busy with, so a compare made while it was busy with the scanned queue is dropped and that queue is checked again 16 cycles later. A link down writes no deadline and clears every armed flag (Spec. 7.4).
     - The transport bench counts every expiry taken on a queue changed since its scan, in every test. ``new_generation_at_expiry_scan`` and ``partial_acknowledgement_at_expiry_scan`` put the event in the visit cycle, and ``tests/rtl/xport/unguarded.sh`` shows both fail on the count without the guard. Transport unit alone 141.66, 145.31 and 137.29 MHz against 125 with no path from the scan (go-back-N deadline record). An expiry taken in the cycle in which a link down starts is guarded by neither form and not tested.
   * - T14
     - minor
     - The release of a parked restore (row H2) was decided from the next-row compare into the sixteen ``replay_parked`` enables, the worst core_clk path of seed 1 of release 1.1 (9.43 ns, 7.78 ns of routing) and among the worst of five of six seeds read.
     - The release is taken a cycle after the row write, from the registered queue and a registered compare, with the summary flags of the written row.
     - Lockstep against 70f209a over every descriptor bench scenario with the full sweeps: no difference in any output (core clock path record).
   * - T15
     - minor
     - The link core's hold and training count compares fed the link state decode in the same cycle, among the worst paths of five of six seeds.
     - Each compare is registered beside its count, against the value the count is given, so the link's cycle timing is unchanged.
     - The host link bench passes, also in a copy that compares the registered compares with the old expressions every cycle and stops on a difference; the copy stopped when the hold compare was planted one count early.
   * - T16
     - minor
     - The top-level ``fence_done`` register sits near the ports and its consumer, the link release, is in the link core across the die: 8.1 to 8.6 ns of routing, among the worst paths of five of six seeds and the limit of seeds 1 and 3 once T13 to T15 were in.
     - The link core registers the AND of the four flags before the release. A stale high flag reaches the release for at most four cycles after a link down, against the 256-cycle hold, and the descriptor unit holds the flag low while the link is up (Spec. 8.1).
     - A probe in every top-level test checks each release of ``link_reset_n`` against a fence finished by every port since the last link down (50 releases in 16 tests). With the fence and hold terms cut from the release in a copy, two tests fail on it. A stale flag after a link up of under four cycles is not tested.
   * - C1
     - minor
     - An ACK dropped by a full ACK FIFO counted in both RX_ACKS and RX_ACK_OVERFLOW, where the counter document counts in RX_ACKS only the ACKs and NAKs written to the FIFO.
     - The ACK FIFO registers the accepted and the dropped events, and RX_ACKS counts only the accepted.
     - ``tests/rtl/xport`` ``ack_fifo_overflow`` stops core_clk, sends 20 ACKs and expects 16 accepted and 4 lost (19 and 3 on the old RTL, failing).


12 Review of the descriptor cache and the status marks
======================================================

The 64-entry descriptor cache with its fetch classes (Spec. 6.2, 11.6), the
issue mark of each completion record (Spec. 5.4, 6.1, 6.7.4, 7.5) and the
take's cleared offsets (Spec. 6.7.2) were reviewed against the requirements
and the specification alone, without the RTL or the tests. The cases that
held include the arithmetic of Sections 11.6 and 11.8, the fetch groups at
256-byte boundaries under a replay, the bound of 64 between a mark and the
return count and the end of an aliased wait, the ring bound of 16 with the
START hold, and the offsets of the first replay point of a new chain. The
findings are listed below. K1 is fixed, and K2 to K5 are not.

.. list-table:: Review of the descriptor cache and the status marks
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - K1
     - serious
     - WINDOW 8 and single-frame work requests, with 16 completion records in use while earlier requests wait for their re-reads. A NAK restores a replay whose span holds two or more work requests. The restore sets the in-work-request flag, so the first copy is granted, but the copy that starts the next work request finds the ring full and is not ready, while no write-back runs with frames behind. The replay stays unsent with its timer held, and the queue waits for a fence. The RTL was read and agrees (``ready_next`` and ``back_next`` of ``desc_rows``).
     - The record term of readiness (``ready_next`` of ``desc_rows``) holds only while no frame is behind, because a replayed copy pushes no record. Spec. 6.1 states the rule.
     - ``replay_with_full_ring`` and ``replay_with_full_ring_tail_dropped`` (descriptor bench), ``test_replay_with_full_completion_ring`` and ``test_replay_with_full_ring_tail_dropped`` (top level) hold the write-back re-reads so that 16 records are in use when a NAK replays two or three single-frame work requests, and probe the full-ring restore and the start of each later copy. All four fail on the unit without the ``behind`` term and pass with it. The link model's broken variant ``link_copy_needs_record`` keeps the old rule and deadlocks in configuration O. Without the term each later work request waited for a timer replay of its own, one GBN_TIMEOUT each, while every frame of the span had a PSN, and the queue waited for a fence when the last frame of the span had been dropped for its epoch before it was numbered (replay with a full completion ring record).
   * - K2
     - moderate
     - A queue is ready with its first segment cached, and a granted frame holds the port until its last descriptor is cached. A queue that posts a chain of one-descriptor tables fetches one descriptor per round trip, so a 17-descriptor frame holds the port for at least 16 round trips, and the other queues' frames wait behind it. Spec. 6.1 says that a slow queue never blocks the port.
     - Not fixed. Readiness with every descriptor of the next frame cached would remove it.
     - None.
   * - K3
     - moderate
     - Sixteen queues of a port started together with 4,096-byte messages need 64 KB through one read window of 4,607 bytes, at least 15 round trips for the last first frame, beyond *L* of Spec. 11.9, which counts only one window turn.
     - Not fixed. *L* holds for queues whose first frames fit in the read windows already counted.
     - None. The any-order run of ``test_rate_all_queues`` starts sixteen queues a port. Its one interval above the wire time is excused by a read of 85.28 µs under the slow-read rule of Spec. 11.9 (sixteen-queue wait record), and none ends in a first frame late enough to show this wait.
   * - K4
     - moderate
     - While the queues of a port that were started together hold fewer than 16 descriptors each, a streaming queue that holds more is not refilled, and its 16 descriptors last 31 µs, less than the fetch time *T* of Spec. 11.6.
     - The margin of Spec. 11.6 is stated to hold once the queues started together hold 16 each. Not otherwise fixed.
     - None.
   * - K5
     - moderate
     - With done-all set, a 17-descriptor work request needs two re-reads on the single re-read slot, one after the other. At the fetch time *T* of Spec. 11.6 the write-back runs at about a third of line rate, and the ring then paces the queue.
     - Not fixed. Two re-read slots, or IDs kept from the fetch, would remove it.
     - None. The promised rate runs answer reads within 10 µs and pass.
   * - K6
     - minor
     - Spec. 11.9 counted eight descriptor fetches of 256 bytes per port in the bridge, where slot 7 carries a re-read of up to 512 bytes.
     - Spec. 11.6 and 11.9 count 27,644 bytes (38.9 µs), and the testbench's bounds follow.
     - Documents and ``first_frame_lead_ns`` of the testbench.
   * - K7
     - minor
     - The interface document still gave 16 cache entries per queue.
     - Interface 3.1 gives 64 entries and the fetch order across queues.
     - Document.
   * - K8
     - minor
     - The specification did not say that a link down or core reset brings the read counts back into step, so a reader could expect the returns of dropped slots to be waited for.
     - Spec. 6.7.4: both set every count and waiting flag to zero and the row sweep empties every ring. The RTL clears the counts' valid bits at a link down and at reset.
     - Read from the RTL (``desc_reads``). No test reads the counts after a link down.
