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
cases was later worked through the plan in the same way. Every case below
held for the plan as it stood, and the specification carries the fix. The
last column names the test or run that covers the case, marked planned until
that test exists in the repository.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - With the golden image at address 0 the device always boots it, so a correct field update never runs and a bad one has no fallback.
     - Dual-boot layout: field image at 0, golden image high, jump table in the top sector, golden and jump-table sectors write-protected.
     - planned: ``make flash-image`` layout check, top-level ``test_flash_golden_protected``
   * - R2
     - serious
     - A CRC error resets only ``link_rx_clk``. The RX FIFO write pointer returns to 0 while the core read pointer stays, so the core reads stale entries, a stale START and stale credits among them.
     - One reset for both halves of every crossing FIFO with a handshake (Spec. 3.3). Core reset is a link-down cause, and training waits for the core.
     - planned: top-level ``test_reset_domain_mid_traffic`` for each domain, with an access in the first cycle after release
   * - R3
     - serious
     - A failed host read returns nothing, so its tag never retires and the port stops, or returns filler data that is sent.
     - CPL status field. An error completion retires in order and stops only its queue. A completion timeout is a link error (Spec. 4.3, 6.5, 8.1).
     - planned: top-level ``test_error_completion_one_queue``, ``test_completion_timeout_retrains``
   * - R4
     - serious
     - Completions in 2-byte pieces that cross a 16-byte word need two ROB writes per piece. Without flow control the RX FIFO overflows in 18 µs.
     - Completion credits per RX FIFO entry, sized to the FIFO. The router takes a header and its first data word in one cycle (Spec. 4.5, 11.3, 11.4).
     - planned: top-level ``test_tiny_pieces_every_offset`` with its throughput recorded
   * - R5
     - minor
     - A 512-byte request at host 0x1008 covers 33 words, one more than a slot holds.
     - Requests are cut at 512-byte host boundaries (Spec. 6.3).
     - ``tests/unit/test_splitter.py``, planned: top-level offsets 0 to 15 across a page boundary
   * - R6
     - minor
     - A driver that reuses tables A and B in a ring is reported as a chain loop after about 22 messages.
     - START latches the window, one pending doorbell, and the loop detector restarts at every START (Spec. 5.3, 8.4).
     - planned: top-level ``test_chain_loops``, ``test_table_ring_restart``
   * - R7
     - minor
     - The ROB was planned as DP16KD in 512 x 36 mode, which DP16KD does not have.
     - 16 PDPW16KD in 512 x 36 mode per ROB (Spec. 6.5).
     - planned: utilization check of the synthesis report
   * - R8
     - minor
     - One active queue needs 17 descriptors per frame. A cache refilled only when empty stalls about 10 µs per frame.
     - The cache refills whenever 8 entries are free (Spec. 6.2, 11.6).
     - planned: ``make rates`` with one queue per port
   * - S1
     - serious
     - After a fence, a new message that starts at the old PSN is discarded by the peer as a duplicate and reported done, and one that continues the PSN waits for a frame that can no longer be replayed.
     - Generation in every data frame and ACK, opened at the first START after a fence, queue error or reset, with the PSN restarting at 0 (Spec. 7.6).
     - planned: top-level ``test_fence_then_start_new_generation``
   * - S2
     - serious
     - A repeated cumulative ACK during a replay posts done while replay reads are still outstanding, and software may already have reused the buffers.
     - An ACK cancels the replay of the frames it covers, and done waits for every read already issued (Spec. 7.5).
     - planned: top-level ``test_done_waits_for_replay_reads``
   * - S3
     - serious
     - Replay from the work-request header never reaches a frame lost late in a 100 MB message before the timer expires again.
     - A replay point per frame, and a replay resumes at the oldest unacknowledged frame (Spec. 7.5).
     - planned: top-level ``test_replay_resumes_late_frame``
   * - S4
     - minor
     - A replay that follows a table link again meets the walker's checkpoint and is reported as a chain loop.
     - The walker's checkpoint, power and hop count are saved with each replay point and restored (Spec. 5.3, 7.5).
     - planned: top-level ``test_replay_across_table_link``
   * - S5
     - serious
     - A corrupted completion header names a complete slot, and its data is retired and sent with a good FCS before the packet's CRC fails.
     - The RX FIFO releases a packet only after its CRC has passed (Spec. 4.6).
     - planned: top-level ``test_corrupt_completion_never_sent``, protocol model
   * - S6
     - minor
     - A third START while one is pending either replaces the pending window or is ignored, and posted work is lost without an error.
     - The pending doorbell captures the whole window. A further START is rejected and reported (Spec. 8.4).
     - planned: top-level ``test_third_start_rejected``
