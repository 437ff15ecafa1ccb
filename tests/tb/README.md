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
| `make short` | `make units`, then `test_single_frame_smoke` and `test_short_frames` (the CI tests) | 10 min per test |
| `make all` | every functional test of section 3 | 40 min per test |
| `make rates` | the rate runs, then the table of `build/tb/rates.json` | 4 h per test |
| `make netlist` | `make synth` at the root, `yosys write_verilog` to `build/synth/rnic_top_netlist.v`, then `test_single_frame_smoke` on it | 1 h |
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
ECP5 cell library and `simcells.v` in place, taking from `sim/ecp5` only the cells that
library does not define. The coverage target merges the per-test data, writes an annotated
source tree to `build/tb/coverage/annotated` and the per-file table to
`build/tb/coverage/summary.txt`, and fails if the figure cannot be computed or is below the
requirements' 90 %.

## 2 Harness

The link driver (`link.py`) is the bridge side of the link. Training and the bridge's
request credits are done by the bridge model. The driver sends register writes and reads,
answers read requests from the host model (`rnicmodel.host.HostModel`), which chooses the
order across tags and the cuts within one, and adds the round trip, stalls, recuts into 1 to
8-byte pieces, dropped requests, corrupted packets and link drops. It sends a completion
only while the adapter's completion credits allow, and records every posted write. It fails
a test on a packet with a bad CRC, a read request that crosses a 512-byte boundary or is
not 1 to 512 bytes long, an RCPL with an unknown tag, a credit grant above the RX FIFO or
the register reserve, and a link epoch that changes within a link session or does not step
by one at each link down.

The scoreboard (`scoreboard.py`) compares every frame of every port byte for byte with the
model's frames of the same source queue, in PSN order. Queues may interleave in any order.
A missing, extra or different frame fails the test with the fields of both frames and the
first differing bytes named by field. Frames that a fence may cut short are optional: they
may be missing, but any that appear must be exact and in order. The port monitors
(`env.py`) also check the preamble, SFD, FCS, TX_ER and the inter-frame gap of every frame,
and hand each frame to a peer model (`rnicmodel.peer`) whose ACK and NAK frames go back into
the RGMII receive side. A board reset holds the PHYs in reset for 10 ms, so every test
shortens PHY_RESET_TIME and restarts the timed reset before it starts a queue.

Clock offsets are parameters of `tb_top.sv`: `clk_ref` at +100 ppm with a ±60 ppm wander,
the forwarded link clock at -120 ppm with a ±80 ppm wander, and the four RXC at +150, -150,
+100 and -60 ppm. `test_short_frames` also sweeps the link clock by ±150 ppm and the
reference by ±100 ppm while it runs. The data lanes are skewed against the frame lane by
-3.4 to +5.1 ns, three of them by more than a unit interval.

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
| `test_completion_timeout_retrains` | a read that is never answered takes the link down; the queues read LINK_DOWN and restart in a new generation (R3) |
| `test_corrupt_completion_never_sent` | a CPL with a flipped bit and a bad CRC takes the link down and no frame carries it (S5) |
| `test_link_drop_mid_message` | the host drops the link inside a message; stale completions after the retrain are discarded and counted |
| `test_fence_then_start_new_generation` | a retrain request fences every queue; the next START opens a new generation at PSN 0 (S1) |
| `test_reset_domain_mid_traffic_core` | PLL B unlock in mid-traffic: queues read RESET, the epoch steps, the first register read after the release (R2) |
| `test_reset_domain_mid_traffic_link_tx` | PLL A unlock in mid-traffic, the same checks with LINK_DOWN (R2) |
| `test_reset_domain_mid_traffic_link_rx` | forwarded clock stopped for 6 µs in mid-traffic, the same checks (R2) |
| `test_reset_domain_mid_traffic_eth_rx` | RXC of port 1 stopped in mid-traffic, ACKs back to back across the receiver's release, every port finishes (R2) |
| `test_bad_magic`, `test_zero_length`, `test_length_mismatch` | the queue stops with its code at the descriptor the model names, and a good queue beside it finishes |
| `test_chain_loops` | loops to the first table, a later table and the same table stop with CHAIN_LOOP within the specification's bound (R6) |
| `test_table_ring_restart` | two tables reused over six STARTs, every second one pending, stream without error (R6) |
| `test_third_start_rejected` | START, pending START, rejected START: RUNNING, PENDING, START_REJECTED and START_REJECTS (S6) |
| `test_status_writeback_done_all` | status entries with and without done-all, interrupts with and without no-interrupt |
| `test_rate_all_queues` | all ports, 16 queues each, 4,096-byte messages from segments of 256 bytes or more, completions cut at 64-byte boundaries, 10 µs round trip, every port at 122.9 MB/s (R8) |
| `test_rate_one_queue_per_port` | the same with one queue per port (R8) |
| `test_rate_segments_128`, `test_rate_segments_64` | segments of 128 and 64 bytes or more, measured and listed only |

The rate of a port is the payload of its frames after the first, over the time from the end
of its first frame to the end of its last. `rates.json` also gives the longest time between
two frame ends of each port and when it ended.

Not covered yet: go-back-N with frames dropped, NAKed or with ACKs lost by the peer (the
peer model supports it, no test uses it), replay across a table link (S2 to S4), parity
errors, interrupt moderation, the flash and MDIO paths (the flash pins are only pulled up)
and PORT_CONTROL soft reset.

## 4 Checks seen to fail

Each check below was made to fail once on a bad input.

| Check | Bad input | Seen |
|---|---|---|
| scoreboard, in simulation | `TB_PLANT=expected-byte make standin` changes byte 50 of one expected frame | `frame differs ... byte 50 (payload byte 4): expected e3, seen f3`, test failed |
| scoreboard | a payload byte changed, a frame missing, repeated, out of order, on the wrong port, optional frames out of order (`make units`) | each raises |
| frame sink | the last partial line of a frame was not stored (a harness fault found on the stand-in) | bad FCS and `payload byte 786: expected 23, seen 00` |
| link packet sink | a packet cut by the bridge's link reset joined to the next one (a harness fault) | `undecodable packet ... 17 bytes is not whole 2-byte words` |
| completion server | a corrupted CPL (`make units`) | the model's decoder raises on the CRC |
| read request rules | a request across a 512-byte boundary, a zero-length request (`make units`) | LinkFault |
| epoch rule | the core reset test on the RTL | `MRD tag 0x040 carries epoch 0 after 1 link downs from epoch 0, expected 1` |
| inter-frame gap | `make standin TB_PLUSARGS=+short_ifg` makes the stand-in send every frame twice 6 bytes apart | `IFG of 6 bytes`, test failed |
| credit grants | two harnesses left answering the same link (a harness fault, since fixed) | `register credits granted beyond the reserve: 61 available` |
| posted writes, QUEUE_STATUS, frames | the RTL (Section 5) | each test named there fails |
| results check | a test filter that matched no test | `0 passed, 3 failed`, exit 1 |
| four-state check | `TB_PLANT=fourstate-x make fourstate` marks one output bit unknown | `62000 with an unknown output`, `fourstate: FAIL` |
| coverage figure | a missing info file, an unrecognised record, no RTL file, 50 % coverage | exit 1, 1, 1 and 2 |
| rate table | a missing `rates.json`, one port at 120 MB/s | exit 1 with `below 122.90 MB/s` |

## 5 Known misses

`make short`, `make fourstate` and the coverage figure pass. The tests below fail against
the RTL, each for the reason given. The first five rows are departures from the
specification, and the next two are disagreements between the interface document and the
reference model that a decision must settle.

| Test | Reason |
|---|---|
| `test_board_reset_clears_generation` | the generation survives a board reset, so the second run's frames carry generation 2 (specification Section 7.6) |
| `test_reset_domain_mid_traffic_core` | a core reset returns the link epoch (and LINK_DOWNS) to 0 instead of stepping it, so late completions of epoch 0 would be taken as current |
| `test_fence_then_start_new_generation`, `test_completion_timeout_retrains`, `test_reset_domain_mid_traffic_link_rx`, `test_reset_domain_mid_traffic_link_tx` | after a link down the queues that were running read QUEUE_STATUS 0 instead of STOPPED with LINK_DOWN |
| `test_link_drop_mid_message`, `test_corrupt_completion_never_sent` | completions of the old epoch sent just after the retrain take the link down again instead of being discarded and counted |
| `test_zero_length`, `test_length_mismatch` | the queue stops before frames that lie wholly before the fault, which the model sends |
| `test_bad_magic`, `test_chain_loops` | the RTL writes the table's interrupt after the error entry (interface document, Section 3.2), the model does not (specification Section 5.4) |
| `test_error_completion_one_queue` | the RTL writes a READ_ERROR entry at the header with ID 0 and an interrupt; the model writes it at the gather descriptor that failed; the interface document says none is written |
| `test_rate_all_queues`, `test_rate_one_queue_per_port` | one port in each run falls short (122.10 and 122.14 MB/s) through a single frame interval of 40.2 or 38.1 µs near the start; every other interval of every port is 33.32 µs, line rate |
| netlist `test_single_frame_smoke` | the netlist trains the link, then answers every register write with an RCPL of tag 0 and data 0 and issues no read request, so no frame is sent |
