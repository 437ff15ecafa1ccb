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
     - ``make flash-image`` and ``make flash-image-bad`` (layout check, five bad images rejected), ``tests/rtl/mgmt`` golden_protected and field_update (pass). Top-level ``test_flash_golden_protected``: not yet run.
   * - R2
     - serious
     - A CRC error resets only ``link_rx_clk``. The RX FIFO write pointer returns to 0 while the core read pointer stays, so the core reads stale entries, a stale START and stale credits among them.
     - One reset for both halves of every crossing FIFO with a handshake (Spec. 3.3). Core reset is a link-down cause, and training waits for the core.
     - Top-level ``test_reset_domain_mid_traffic_eth_rx`` passes; the ``_core``, ``_link_rx`` and ``_link_tx`` variants fail (listed in the README). ``tests/rtl/xport`` reset_in_mid_traffic and ``tests/rtl/mon`` reset cases pass.
   * - R3
     - serious
     - A failed host read returns nothing, so its tag never retires and the port stops, or returns filler data that is sent.
     - CPL status field. An error completion retires in order and stops only its queue. A completion timeout is a link error (Spec. 4.3, 6.5, 8.1).
     - ``tests/rtl/port`` rob_tb error slots and ``tests/rtl/desc`` frame_errors pass. Top-level ``test_error_completion_one_queue`` and ``test_completion_timeout_retrains`` fail (listed).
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
     - Top-level ``test_table_ring_restart`` and ``tests/rtl/desc`` chain_loops pass; top-level ``test_chain_loops`` fails (listed).
   * - R7
     - minor
     - The ROB was planned as DP16KD in 512 x 36 mode, which DP16KD does not have.
     - 16 PDPW16KD in 512 x 36 mode per ROB (Spec. 6.5).
     - ``make synth``: ``check_utilization.py`` checks the ROB alone maps to 16 PDPW16KD (pass).
   * - R8
     - minor
     - One active queue needs 17 descriptors per frame. A cache refilled only when empty stalls about 10 µs per frame.
     - The cache refills whenever 8 entries are free (Spec. 6.2, 11.6).
     - ``make rates`` test_rate_one_queue_per_port: not yet run.
   * - S1
     - serious
     - After a fence, a new message that starts at the old PSN is discarded by the peer as a duplicate and reported done, and one that continues the PSN waits for a frame that can no longer be replayed.
     - Generation in every data frame and ACK, opened at the first START after a fence, queue error or reset, with the PSN restarting at 0 (Spec. 7.6).
     - ``tests/rtl/desc`` fence_and_restart, ``tests/rtl/xport`` generation_restarts_psn and the link protocol model pass; top-level ``test_fence_then_start_new_generation`` fails (listed).
   * - S2
     - serious
     - A repeated cumulative ACK during a replay posts done while replay reads are still outstanding, and software may already have reused the buffers.
     - An ACK cancels the replay of the frames it covers, and done waits for every read already issued (Spec. 7.5).
     - Link protocol model and its broken variant, reference-model test test_late_ack_during_replay_waits_for_its_reads. Not built in the RTL (listed).
   * - S3
     - serious
     - Replay from the work-request header never reaches a frame lost late in a 100 MB message before the timer expires again.
     - A replay point per frame, and a replay resumes at the oldest unacknowledged frame (Spec. 7.5).
     - Reference-model go-back-N tests and the protocol model's broken variant. Not built in the RTL (listed).
   * - S4
     - minor
     - A replay that follows a table link again meets the walker's checkpoint and is reported as a chain loop.
     - The walker's checkpoint, power and hop count are saved with each replay point and restored (Spec. 5.3, 7.5).
     - Not built in the RTL (listed); the reference model replays stored frame plans, so its test passes trivially.
   * - S5
     - serious
     - A corrupted completion header names a complete slot, and its data is retired and sent with a good FCS before the packet's CRC fails.
     - The RX FIFO releases a packet only after its CRC has passed (Spec. 4.6).
     - ``tests/rtl/hlink`` smoke test (a bad-CRC packet never reaches the router) and the protocol model's CRC variant pass; the hlink planted fault commit_bad_crc is no longer caught, and top-level ``test_corrupt_completion_never_sent`` fails (both listed).
   * - S6
     - minor
     - A third START while one is pending either replaces the pending window or is ignored, and posted work is lost without an error.
     - The pending doorbell captures the whole window. A further START is rejected and reported (Spec. 8.4).
     - Top-level ``test_third_start_rejected`` and ``tests/rtl/desc`` start_pending_reject pass.
