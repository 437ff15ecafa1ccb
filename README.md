# sirsasana-rnic

Production FPGA image of a four-port gigabit RDMA send adapter on an
LFE5U-85F-8BG381. Host software posts chained descriptor tables over a
source-synchronous LVDS link from the bridge chip, and every port gathers the
data, packs it into jumbo Ethernet frames with the transport header and sends
them through its RGMII PHY from a 93.75 MHz core.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | link, descriptor and frame formats, rules, internal interfaces, sizes, margins and interface timing |
| `doc/interface.rst` | top-level ports, registers, and the outcome where requests meet |
| `doc/mgmt_registers.rst`, `doc/counter_registers.rst` | management and counter register regions |
| `doc/pinout.rst`, `doc/pinout_table.rst` | pin and bank plan |
| `doc/floorplan.rst` | where the units are placed and the register stages on paths across the die |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the link and ROB protocols |
| `runs/` | records of the runs that decided something, and `runs/release-1.4.md`, the record of the release run |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog by unit: `hlink`, `regbus`, `desc`, `port` (split, rob, pack), `xport`, `mon`, `mgmt`, `common`, `top` |
| `sim/ecp5/` | simulation models of the ECP5 primitives used (synthesis uses Yosys's own cells) |
| `model/rnicmodel/` | bit-exact Python reference model with host and peer models |
| `formal/` | Murphi protocol models, run by `make model` |
| `constraints/` | LPF pin plan and SDC clocks |
| `scripts/` | flow scripts and checks |
| `tests/` | unit tests of the model and the scripts, RTL smoke tests, top-level testbench, planted-bug table, test cases |

## Test command

CI runs `.ci/run`, which installs its packages and then runs

    make test

`make test` lints the RTL with Verilator, Icarus and Yosys read_slang, runs
the reference-model and script unit tests, the pin check, the RTL smoke tests
of every unit and the short top-level testbench, synthesizes the whole design
with each port engine kept as a module, checks that no gate path leads from
one port engine to another, packs the design for the device with nextpnr, and
runs the planted-bug table. The descriptor bench runs a sample in CI: every
fourth offset of the restore sweep and a sample of the race sweeps, without
`pending_start_at_fence` and `weight_change_in_turn`. Every offset and those
two tests run in `make -C tests/rtl desc-sweeps`, a step of `make release`.
The unit benches run side by side, and `make test` prints the time of each
step. CI passed on commit 87646cd from a clean clone with an empty HOME in
993 s with no other run on the machine, with synthesis at 364 s, the unit
benches at 191 s, the short top-level testbench at 190 s and the
planted-bug table at 161 s. On d8cf4e1, whose changes to 87646cd touch only
two plant scripts and unit tests, it passed in 1,394 s, also alone on the
machine, with every step slower. `make rates` keeps any rate
run that misses line rate as a listed miss (`RATE_MISSES`, now empty),
judged as a promised run and required to miss.

Full-size runs are outside CI:

| Target | Run |
|---|---|
| `make unit-sizes` | each unit synthesized alone beside the requirements' estimate |
| `make -C tests/rtl desc-sweeps` | the descriptor bench's full sweeps and its two slowest tests |
| `make model` | both Murphi protocol models and their broken variants, each run limited to 300 s of CPU time per thread, with 1,800 s of wall time as the outer bound |
| `make rates` | full-length rate runs in Verilator |
| `make seeds` | place and route on seeds 1 to 4 with the port regions, each followed by the timing sign-off check, then the release rule over the four (`check_seeds.py`) |
| `make seeds-extra` | place and route on seeds 5 to 8 in parallel, each stopped at 5,400 s of wall time, each of which must pass the sign-off but for its core_clk figure, with its worst core_clk path inside one port region |
| `make seeds-all` | the eight seeds in parallel, with one table of core_clk, routing time, worst path units and whether logic or routing dominates. The release rule over seeds 1 to 4 decides the result, and a fault of an extra seed, a seed below 100 MHz and a committed seed below the 103 MHz aim are listed |
| `make -C tests/tb hold-sweeps` | every point of the top-level sweeps that place an ACK at a chosen cycle against a replay request or restore |
| `make bitstream` | the bitstream of the committed seed, packed only from a routed configuration that has passed `check_timing.py` |
| `make flash-image` | dual-boot flash image from the committed seed's bitstream and its layout check, refused while that bitstream or its passing sign-off is missing |
| `make release` | every release figure in one command (`scripts/release.py`): the CI checks, synthesis and unit sizes, the eight seeds (`make seeds-all`), the bitstream, the RGMII delay check of the routed configuration, the flash image and its bad-image checks, the rate runs, the directed top-level tests with merged coverage, the top-level hold sweeps, the descriptor bench's full sweeps, the netlist smoke test, the four-state run and the protocol models; any step that fails or cannot run fails it |

The full-size runs need the tools of CI, rumur for `make model` (Debian
package `rumur`), and the packages of `requirements-ci.txt` with cocotb's
scripts on `PATH`. A release run from a clean checkout is therefore

    python3 -m venv build/ci-venv
    build/ci-venv/bin/pip install -r requirements-ci.txt
    PATH=$PWD/build/ci-venv/bin:$PATH make release PYTHON=$PWD/build/ci-venv/bin/python

`build/` is a working folder, linked by hand to a folder under `/var/cache`,
and is never committed. Every stage reruns when the content of its inputs
changes, and a stage whose recipe fails does not leave its target in place.

## Release 1.4

The RTL of release 1.4 is that of commit cadd08d. It adds the start-up
reserve at the MAC to release 1.3 (Spec. 7.7, 11.9, review T21). After
32.8 µs of quiet wire a whole frame with another frame being written
behind it waits until the frame behind is nearly written, for at most
51.7 µs, but only while the port's ROB has lately held eight or more slots
partly received, which happens only with a bridge that serves many reads
piece by piece (Spec. 6.5). The hold is registered before the MAC's start,
and the frame FIFO forms its available and frame-behind flags from equality
tests of the frame counts, so no carry chain lies in front of the start
(`runs/release-1.4.md` Sections 3 and 8). An OK completion piece of length
0 no longer counts a slot as partly received (Spec. 4.4,
`runs/rob-spread-unit.md`). With these the six rate runs with an
interleaving bridge and the six random-order runs meet the rules of Spec.
11.9, and every pending-doorbell run keeps the figures of release 1.3.

`make release` was run on cfc1ae8, whose RTL is that of cadd08d, in a fresh
clone with `build/` linked to an empty folder and passed all 15 steps in
8,604 s, with other test runs on the machine for part of that time
(`runs/release-1.4.md` Section 9). Every figure of the Met table below
comes from that run unless the row names another. The commits after
cfc1ae8 change the testbench, scripts and documents only. They add four
directed tests of the start-up reserve with a bridge option that holds one
piece back (`runs/startup-reserve-directed.md`), and run the unit benches
of `make test` side by side. `make -C tests/tb coverage` on 667d9f8, the
RTL of cfc1ae8 with the reserve tests, passed all 119 directed tests.
CI (`.ci/run`) passed from a clean clone with an empty HOME on d8cf4e1,
whose code is that of this README's commit, in 1,394 s, and on 87646cd in
993 s (known issues, CI time). The run on
a74775f, the first of release 1.4 to pass every step, is kept in the
release record, Section 5.

Release 1.3 (RTL 1937124, `make release` on ba46dd4 in 1 h 58 min) is
recorded in `runs/release-1.3.md`, and releases 1.2 (commit 07e3551), 1.1
(100a5f0) and 1.0 (15838d8) in `runs/release-1.2.md`,
`runs/release-1.1.md` and `runs/release-1.0.md`. The patches kept in
`runs/` apply to the commits that their records name:
`startup-hold.patch` to e423cde, `reserve-spread-trace.patch` to 470bd61
and `read-ends-trace.patch` to a74775f. None of them is part of the build
or of CI.

The hand-off consists of the following documents.

| Hand-off item | Document |
|---|---|
| Pin and bank plan | `doc/pinout.rst`, `doc/pinout_table.rst`, `constraints/rnic_top.lpf` |
| Clock and reset plan | `doc/specification.rst`, Sections 2 and 3, `constraints/rnic_top.sdc` |
| Floorplan | `doc/floorplan.rst`, `scripts/floorplan.py`, `scripts/check_port_paths.py` |
| Ports, registers and outcomes where requests meet | `doc/interface.rst`, `doc/mgmt_registers.rst`, `doc/counter_registers.rst` |
| External interface budgets with setup and hold margins | `doc/specification.rst`, Section 12 |
| Review findings with their fixes and tests | `doc/design_review.rst` |

### Met

| Item | Evidence |
|---|---|
| Specification of every interface, format, rule and margin | `doc/specification.rst` |
| `make release` passes every step from a clean checkout, on commit cfc1ae8 in 8,604 s | `make release`, release record Section 9 |
| Pin and bank plan, 113 pins, checked against the Trellis database | `make pins`, `doc/pinout.rst` |
| Every unit of the requirements built at full size: host link with a scanned delay on all 13 receive lanes, register bus, four descriptor units with replay points, interrupt moderation and weighted round-robin, splitters with a 4 KB read window, ROBs, packers, transport units with go-back-N, MAC and RGMII, counters, management and flash | `rtl/` |
| Every clock met in the full chip with no allow-fail option, hold and crossings included, on seeds 1 to 4: core_clk 111.68 (committed seed 1, 19.1 % of margin against the 10 % aim), 104.91, 107.15 and 109.85 MHz on seeds 2 to 4 against 93.75, every seed above the aim of 100 MHz; link clocks 169.09 MHz and above against 150, Ethernet clocks 157.51 MHz and above against 125 (eth_tx_clk 157.51 to 160.46 MHz); no worst core_clk path passes from one port's region into another's; routing 5,015 to 5,790 s per seed. Seeds 5 to 8 were stopped at their limit, which is open | `make seeds-all`, `check_timing.py`, `check_seeds.py`, release record Section 9 |
| The bitstream of seed 1 packs from its signed-off configuration, the dual-boot flash image is built from it and passes its layout check, and every bad image is rejected; a configuration that fails the sign-off is never packed (`tests/unit/test_bitstream_flow.py`, review T20) | `make bitstream`, `make flash-image flash-image-bad` |
| Every RGMII receive input carries the 39-tap delay of the budget in the routed configuration of seed 1 | `check_rgmii_delays.py` |
| Every external interface has a budget down to setup and hold margins, its device figures sourced and its assumed figures marked: link receive 59 ps each side on all 13 lanes, link transmit 233 ps, RGMII receive 850 ps setup and 598 ps hold at the least, RGMII transmit 200 ps, MDIO and flash 2.3 ns and more | `doc/specification.rst` Section 12, RGMII delay run record |
| The link trains and carries traffic byte-exact at the budget's eye of Spec. 12.1 (700 ps at the pins, 318 ps sampling window, 150 ps of clock jitter) on seeds 1 to 3 at each of four skews | 24 budget eye tests in the directed set, `runs/hlink-eye.md` |
| All 119 directed top-level tests pass, with no listed miss (115 in the release run on cfc1ae8, and 119 with the start-up reserve tests on 667d9f8), and the 103 points of the top-level hold sweeps pass with both sides of each reached race. They cover a replay of several work requests with all 16 completion records in use (review K1), a chain started after a fence or a board reset inside a work request (T19), plain round-robin while status waits and status after each work request's own reads (T17), the frame-start stop of review Q12, the frame count guard of Q11 with ACKs placed against the replay request, errors, fences, resets of each clock domain in mid-traffic, replay (also behind a weight-255 queue), the holds after descriptor errors, a queue fault beside fifteen streaming queues, faults found only in replayed copies, moderation, weighted round-robin with a weight change inside a turn, the link eye at its budget, the start-up reserve's wait to the fill level, to a second whole frame and to its limit, and no wait when reads come together, late framing at, between and past its bound and the training timeout, protocol errors, the read window and the link-state tree, flash, MDIO and counters | `make -C tests/tb coverage` |
| Line coverage of the RTL by the directed tests: 94.9 % (5,108 of 5,382 lines) against 90 %, as in release 1.3; 94.8 % in the release run on cfc1ae8, whose directed set did not yet hold the start-up reserve tests | `make -C tests/tb coverage` on 667d9f8, start-up reserve directed record Section 6 |
| Full-length rate runs with a bridge that answers in request order: every port holds 122.91 MB/s with every frame interval at line rate (33.32 µs) with all 16 queues, one queue per port, 256-byte segments, weights 1, 2, 4, 8 and 1, 3, 5, 7 within one turn of their shares, weights 1, 3, 17, 255, and random host stalls within the 10 µs round trip; 128-byte segments measured at 122.91 MB/s and 64-byte segments at 122.22 to 122.86 MB/s, with intervals up to 57.36 µs. With completions in any order the six runs with an interleaving bridge hold every interval at 33.32 µs, and the six random-order runs meet the rule of Spec. 11.9, two of them with one interval each excused behind a read of 88.45 or 85.28 µs (known issues). Software posting by START while the queue runs keeps release 1.3's figures, 39.22 to 94.63 MB/s per port, and port 0 alone posting batches of 32 runs at 96.12 to 96.50 MB/s, and at 96.16 to 96.42 MB/s with an OK piece of length 0 ahead of each of its first twelve data reads, every chain boundary within release 1.3's | `make rates` in the release run on cfc1ae8, 34 of 34 with no listed miss (release record Section 9) |
| A queue error holds only its own queue: with queue 0 faulting after a lost frame, port 0's other queues keep every frame interval at line rate (33.32 µs, 1,042.3 µs before the change) | `test_fault_holds_own_queue`, `runs/fault-isolation.md` |
| Descriptor bench: every offset of the restore and race sweeps passes (65 and 346 points), with a checker that fails a test on any frame count taken below zero, and the three listed misses of review Q19 fail as listed | `make -C tests/rtl desc-sweeps` |
| A frame built from host memory by the real top level leaves every RGMII port byte-exact against the reference model, with host stalls and drifting clocks | `make -C tests/tb short` (CI) |
| Smoke test passes on the synthesized netlist | `make -C tests/tb netlist` |
| Four-state run from reset shows no unknown output (62,000 samples) | `make -C tests/tb fourstate` |
| Reference model bit-exact for splitter, ROB and packer, with host and peer models, whose host can also send completions in any order across tags and ports; 2,608 unit tests of the model and the scripts (CI on d8cf4e1) | `make unit` (CI) |
| Both protocol models finish with no error in every configuration on the released replay rule, the queue fault with its cancel, the frame-start stop and the status of a work request that waits only for its own reads while the next one is walked, with a progress bound (30 runs, the longest 295 s of wall time, at most 314 s of CPU over its threads, against 300 s of CPU per thread), and all 35 broken variants fail, the old NAK rule, the hold of release 1.1, the status wait for the queue's every read and the replayed copy that needs a free record among them | `make model`, `runs/model-checking.md` |
| Six planted faults (four RTL, one LPF, one SDC) caught | `make planted` (CI) |
| ROB in 16 PDPW16KD per port (review R7); the design fits the device: 66,709 LUT4 (79.8 %), 43,156 flip-flops (51.6 %), 190 EBR (91.3 %), against 66,070 LUT4 and 42,952 flip-flops in release 1.3 | `make synth` |
| Every unit synthesized alone beside its estimate, 64,225 LUT4 over all copies against 51,800 (63,677 in release 1.3) | `make unit-sizes`, Specification Section 1.2 |
| Both link domains alone above 200 MHz on seeds 1 to 3 (`link_rx_clk` 201.21 to 212.59 MHz, `link_tx_clk` 208.33 to 212.40 MHz) | `scripts/hlink_ooc.sh`, host link timing record Section 6 (RTL of release 1.1) |
| Placement regions per port and for the link's receive side, each cell constrained only where its name and its connections agree, and no gate path between two port engines | `scripts/floorplan.py`, `check_port_paths.py`, `doc/floorplan.rst`, `make unit` |

### Open

| Item | State |
|---|---|
| Descriptor unit area | 7,742 LUT4 per copy, against the aim of 4,000 of the restructure; listed in the known issues with its cause |
| Extra seeds | seeds 5 to 8 were stopped at the 5,400 s limit of an extra seed with 94,246 to 111,277 arcs left (release record Section 5) |
| One port out of context | core_clk 124.67, 115.06 and 127.55 MHz against the 125 MHz aim on seeds 1 to 3, two of three below it, and eth_tx_clk 186.81, 193.87 and 144.78 MHz against 167, one below it (known issues) |
| Review of the cache and the status marks | findings K2 to K5 of review Section 12 are not fixed (known issues) |
| Descriptor fault acknowledged past | a work request whose frames are all acknowledged before the replayed walk finds a fault at its first descriptor gets DONE entries before the error entry (review Q19, listed miss of the descriptor bench) |
| Figures below release 1.3 | the area of the start-up reserve's counts and compares, 66,709 LUT4 and 43,156 flip-flops against 66,070 and 42,952, and 64,225 LUT4 over the units alone against 63,677; routing took 5,015 to 5,790 s per seed against 3,910 to 4,459 s, with other test runs on the machine. Every clock, test and coverage figure of the Met table is at or above release 1.3's (release record Section 9) |
| Other release targets | none open; the known issues below list what is weak, assumed or untested |

## Known issues

Each item below is a missed target, a failing or unrun check, or a part
not yet built, with its reason.

| Item | Reason |
|---|---|
| CI time | CI passed from a clean clone with an empty HOME and no other run on the machine in 993 s on 87646cd, within the twenty-minute aim, and in 1,394 s on d8cf4e1, above it, though the two commits differ only in two plant scripts and a unit test file. Every step was slower in the second run (synthesis 450 against 364 s, the unit benches 267 against 191 s, the short top-level testbench 310 against 190 s, the planted-bug table 268 against 161 s), so the time varies with the machine by about 40 % and can exceed the aim. On 120729e it took 1,053 s beside four place-and-route runs, and earlier runs with the unit benches one after another took 1,119 to 2,408 s |
| Full-chip margin | core_clk reaches 104.91 to 111.68 MHz on seeds 1 to 4 against 93.75, 11.9 to 19.1 % of margin, and 111.68 MHz on the committed seed, against 107.18 MHz on it and 104.50 to 107.18 MHz over the four seeds in release 1.3. Seed 1 ends in a path from the host link into the completion router, seeds 2 and 3 in port 2's descriptor engine and seed 4 from port 3 into its counter bank, all mostly routing (7.3 to 7.8 ns). The path from port 3's top-level link-down register into its counter bank still has no register stage. Routing took 5,015 to 5,790 s per seed beside the test steps of the release and other test runs. Seeds 5 to 8 were stopped at the extra seeds' limit of 5,400 s with 30,938 to 69,755 arcs left, so the limit stops every extra seed (release record Section 9) |
| Line coverage | 94.9 % of the RTL's lines in the directed set on 667d9f8, as in release 1.3, and 94.8 % in the release run on cfc1ae8, whose directed set did not yet hold the four `test_reserve_` tests. Those tests run port 0 alone, so the start-up reserve's window count (`spread_count` of `xport.sv`) of ports 1 to 3 is reached only by the rate runs with an interleaving or random bridge (start-up reserve directed record) |
| Engine outputs formed from LUTs | the fence flags and the queue summaries are registered at the top level (review T12), and the link core registers the fence flags again (T16); the frame counts to the counters and the START handshake still leave the engines from LUTs, and a register on the handshake would change its protocol. The START queue path showed on seed 3 of the release 1.2 run only, and the frame counts on none (release 1.2 record, Section 3) |
| Overused wires | nextpnr's default router (router1) binds each wire to one net and rips up instead, so it has no overused-wire count; the timing check reports the arcs still unrouted at the end of routing instead, 0 on every routed seed |
| One port out of context | on the RTL of cadd08d (`tests/rtl/port/port_ooc.sh`), core_clk reaches 124.67, 115.06 and 127.55 MHz against the 125 MHz aim on seeds 1 to 3, and eth_tx_clk 186.81, 193.87 and 144.78 MHz against 167. The core_clk paths of seeds 1 and 2 run from the framer into the go-back-N state and inside the descriptor engine, with 6.0 and 6.7 ns of routing, and the RTL of a74775f gave 130.58 and 123.82 MHz on seeds 1 and 2 with the same descriptor unit, so the spread is that of placement. Release 1.3's RTL gave 123.21, 124.50 and 124.35 MHz (port timing record, Section 14). The eth_tx_clk path of seed 3 is the start's three LUT levels with 2.53 ns of routing from the MAC to the frame FIFO RAM, which the unit's unconstrained placement put 38 rows away; in the full chip eth_tx_clk reaches 157.51 MHz and above (release record Sections 8 and 9). No register stage was added |
| Hold is only what nextpnr-ecp5 reports | nextpnr prints hold (min-delay) violations only when it finds one, and takes ECP5 global clock delays as zero; no independent hold analysis exists |
| IO timing is not analysed by a tool | the budgets of Section 12 are computed by hand from the Trellis timing data and marked assumptions; the RXC insertion delay is derived from nextpnr's tap codes and assumed, the 25 ps tap step is nominal, and the link receive margin of 59 ps rests on an assumed 700 ps eye; the only tool check is the RGMII delay setting in the routed configuration |
| Descriptor unit 7,742 LUT4 and 23 EBR per port alone | four times the requirements' estimate of 1,800 LUTs (Section 1.2, release 1.3 run; 7,791 LUT4 on the RTL of e423cde, 7,305 LUT4 and 11 EBR in release 1.2, 7,415 LUT4 with the 64-entry cache alone on commit 0888d84). The 64-entry descriptor cache takes 16 of the 23 EBR, and the design uses 190 of the device's 208 EBR against the 142 of the requirements' estimate (Section 6.2, Spec. 11.6); the unit was split into blocks (Section 6.7) with its function unchanged but for the completion FIFO of review D8, now 128 entries in one EBR, which also saved about 110 LUT4. The aim of 4,000 LUT4 was missed after three storage attempts: the current row read from LUT RAM saved 115 LUT4 but placed at 113.08 to 124.78 MHz and was not kept, LUT RAM report counts with one epoch incrementer saved 2 and were not kept, and the consumed table, walker checkpoint and per-slot fetch records in LUT RAM saved 419 and are in the release. The frame-start stop and the registered parked-restore release of release 1.2 added 108 LUT4. The cost left is in the sequencer's wide multiplexers, 64-bit contexts and per-queue bits read for all queues at once, which a LUT RAM with one read port cannot hold without a change of cycle timing (`runs/desc-restructure.md` Section 4) |
| Descriptor completion FIFO | 128 entries, the most frames that 16 queues at WINDOW 8 can have counted, with no overflow check; reports of frames from before a fence or an error are assumed never to bring more than 128 to wait (Section 6.7.4, review D8) |
| Descriptor lockstep | the restructured unit, the third storage attempt and the registered release of a parked restore (review T14) were each compared cycle by cycle with the unit before, only on the scenarios of the descriptor benches. The changes of function (the guards of Q11 and Q13 and the frame-start stop of Q12 and Q15 to Q17) were not run in lockstep, and no descriptor bench scenario of the lockstep run reaches the new stop; no formal equivalence check. A unit output that goes unknown stops the test through the bench's own monitor and is never reported as a difference |
| Descriptor unit out of context | after the split seeds 1 to 3 gave 138.06, 120.67 and 127.86 MHz against 125 (commit a1c02b1), seed 2 missing by 0.29 ns in the next-row logic. With the third storage attempt (commit 46b4187) they gave 137.82, 128.83 and 139.70 MHz, and with the registered parked-restore release (commit a24ad07) 141.48, 136.95 and 140.51 MHz (core clock path record). The unit of release 1.2, which adds the frame-start stop, was timed alone only as part of one port (release 1.2 record, Section 7). With the status marks of each completion record (commit 34ea3a0) it gave 129.38, 123.96 and 123.52 MHz against 133.83, 134.39 and 129.99 MHz for the RTL before it, seeds 2 and 3 missing by 0.07 and 0.10 ns on sequencer paths that the change left alone (status read run record); the margin depends on placement |
| Weights under a full window | a queue at its WINDOW limit ends its turn, so heavy weights give less than their share (Section 6.1, review W3). Measured with ACKs 300 µs late: a weight-255 queue beside three of weight 1 takes 38.1 to 42.9 % of the frames against 98.8 % by the formula, and a port falls to 114.04 to 114.07 MB/s once that queue sends alone (`make rates` on d1c863c, release 1.4 record Section 6). With ACKs at once a weight above 7 still meets WINDOW 8 within its turn at line rate, because about eight frames of a port lie between grant and acknowledgement: weights 17 and 255 beside 1 and 3 get turns of 8 to 11 frames and 37.0 to 42.8 % of the grants each against 6.2 and 92.4 % (Section 6.1, review W9, rate run record 4); other settings are not measured |
| Fault inside a frame | fixed in review W4: the frame is cancelled at once and the port's other queues keep line rate (`test_fault_holds_own_queue`, port 0 alone, 1,042.3 µs without a frame before the fix, 33.32 µs after). A fault found only in a replayed copy stops the queue with the descriptor error after one more replay per counted frame (review Q1 and Q10, `test_fault_at_later_replayed_copy`, `test_fault_at_oldest_replayed_copy`). Reports of copies delivered before the fault are taken as usual (Q2, `test_fault_after_delivered_copies`), and a read error inside a cancelled frame is neither reported nor closes the queue (Q4, `test_cancel_over_read_error`). With a queue of every port faulting at start-up, `test_fault_holds_own_queue_all_ports` had one interval of 35.04 µs on port 3 against 33.33 µs of wire time. It ends in the first frame of queue 1, which waited 1.72 µs for its data behind a full link after a START that reached the port 17.3 µs before the wire ran empty, and no unit held it (review Q14). Spec. 11.9 now bounds the time from a START to its queue's first whole frame by *L* = 2 (*R* + 38.9 µs) + 2.7 µs, and the isolation tests leave unjudged an interval that ends in the first frame of a queue started less than *L* before it. The bound is loose (82.1 µs at the tests' 0.8 µs round trip against the 19.1 µs seen), assumes 64-byte pieces, and was run at one round trip only (fault isolation record Section 7.6) |
| Fault at the start of a replayed frame | fixed in review Q12 and Q15: a fault found between two frames stops the queue once the frame count is no more than the frames the replay has still to command, where the walk finds it or at the report of the last frame before it (Spec. 8.2), and the stop and the fence sweep move the labels past the frames still to command (Q17). `test_fault_at_replayed_frame_start`, `_oldest`, `_delivered` and `_acks_lost` pass, and the descriptor bench's `count_below_behind_N`, `boundary_copy_fault_delay_N`, `reports_after_stop_gap_N` and `link_down_in_restore_N` pass. The transport unit's replay of the frame at the fault stays unsent with its timer held until the next START, so a replay request that still reaches the stopped queue only moves its epoch and counts in QUEUE_REPLAYS (Spec. 7.5). The stop at the report is tested only where the awaited copy was committed before the ACK; the order of the model's counterexample (Q15), where the late ACK drops that copy, was not placed at the top level. At the top level the re-read always comes before the duplicate's ACK, so a count below the frames still to command (Q16) is reached at the descriptor bench only |
| Work request acknowledged past a frame-start fault | when an ACK of a replayed copy reports every frame of a work request before the replayed walk finds a fault at that request's first descriptor, the stop writes the request's DONE entries and then the error entry at the same descriptor, where the interface document expects no entry of it (review Q19). `acked_past_fault_at_N` of the descriptor bench fails as a listed miss. A fix needs the label of each work request's last frame in its completion record, which was not made |
| Frame count below zero | the guard of review Q11 is tested at the descriptor bench (`acked_copy_fault_delay_N`, 18 round trips, with a checker on every frame count write) and at the top level (`acked_copy_fault_at_N`, 49 offsets of a placed ACK, both the filler drop and the cancel reached, every point stopping with DESC_READ_ERROR, and every top-level test fails on a frame count written across zero). The second route, reports of an ACK taken between a replay request and its restore, passes at the descriptor bench (`acked_before_restore_at_N`, 15 of 15) and at the top level once the unit is busy. With the unit idle the judge follows the request by 6 cycles and the reports of an ACK taken after it come 34 cycles after it, so `ack_around_request_at_N` does not reach it (listed in `HOLD_UNREACHED`, which `check_sides.py` fails if it is ever reached). With the STARTs of two other queues taken at the request (`busy_ack_around_request_at_N`), the reports come ahead of the judge at offsets 84 to 110, the judge reads a count of 0, and every point stops with DESC_READ_ERROR (34 of 34 on commit 692ee43; with the guards removed, 84, 100 and 110 fail at the filler drop). The reached points share one report timing, and the route depends on a START lead of 161 cycles |
| Late framing | training waits for framing up to the training timeout and assumes the bridge frames within 700 µs of the release of link_reset_n (Section 4.2). Delays of 30 µs, 700 µs (up 136 µs before the timeout), 760, 830 and 834 µs (up 62 to 2.1 µs before it), 838 µs (one timed-out attempt with cause 0xA, then training) and 850 µs (two) are tested, each at one phase of the frame lane's tap sequence. The cycle in which UP and the timeout meet was not hit (`runs/hlink-eye.md`) |
| Eye model | the receive eye of the bridge model has hard edges, so a tap that passes the scan never errs later, and the traffic after training is one message per port. The budget tests run the 700 ps eye and the 318 ps sampling window of Section 12.1 with 150 ps of clock jitter on seeds 1 to 3, and pass. The IDDRX2F model samples ideally, so its setup and hold are folded into the closure rather than modelled. The transmit direction has no eye |
| Protocol error tests | `test_protocol_unallocated_slot` sends its completion before any frame is whole, because the bridge side cannot see which slots are free later; which fault the ROB saw is not read, only the cause 0x8 |
| Read accounting | a read counts as returned when its slot retires, not when it completes (Section 7.5), which is safe but holds status longer. A work request's status waits only for its own reads (review T17), but reads of replayed frames, of frames before a stop and of reports on a queue in error still hold back every status entry of the queue. `test_status_after_ack_streaming` bounds each entry at 41.7 µs after its ACK, one read behind the queued completions of Spec. 11.9, which a smaller delay fault would pass. The record marks are kept modulo 128, so a record judged 64 or more returns after it settled waits until the next return that meets its mark or until the queue has no read out; this is argued in Spec. 6.7.4 and not reached in any test |
| Start-up reserve latency | the reserve delays the first frame after 32.8 µs of quiet wire by up to 51.7 µs while a frame is being written behind it and the port's ROB has held eight or more slots partly received within 49.2 µs, so with an interleaving or random bridge a burst of two or more frames after an idle wire ends up to one frame time later than without it. A replay that finds the wire quiet waits in the same way. The threshold of eight slots is chosen from the rate runs, where a bridge that sends each read's pieces together left at most five slots partly received and the interleaving and random bridges 13 to 24 (`runs/reserve-spread.md`); a bridge between the two, or a port with few reads in flight, is not covered by any run. The directed set checks the wait to the fill level, to a second whole frame and to its limit, and no wait with reads answered together, on port 0 from reset with one seed each. No test places a replay on a quiet wire, holds frame information queued while the framer is idle or ends a wait at the close of the spread window, and the count has no model run |
| Pending doorbell | a START held as pending is taken only once every frame of the chain is acknowledged (Spec. 8.4). Each chain boundary then costs the ACK delay, two host round trips and the frame fill: 73 to 87 µs (ACKs after 10 µs) and 103 to 119 µs (40 µs) from frame end to frame end in the batch-32 runs, against 33.3 µs. One queue per port posting batches of 8 descriptors runs at 55.10 to 55.26 and 39.22 to 39.32 MB/s, and batches of 32 at 93.40 to 94.63 and 79.98 to 80.95 MB/s, the figures of release 1.3 (release 1.4 record, Section 6). `make rates` holds every port of these runs to the figures of rate run record 5, and port 0 alone posting batches of 32 once the first frame of the batch before has left the MAC to 93.20 MB/s and to the longest chain boundary of release 1.3 on each of four seeds (`runs/doorbell-judged.md`); those floors are 0.2 and 0.01 MB/s below what release 1.3 gives, and the one-port bounds are within 10 ns of it. The same one-port runs with an OK piece of length 0 ahead of each of the first twelve data reads run at 96.16 to 96.42 MB/s within release 1.3's boundaries (`runs/doorbell-zero-piece.md`). Taking the doorbell at the end of the walk would remove the gap, but a replay could then reach back across the take, which needs a review of the replay block, its model and the write-back, and was not made. The four-port runs have one seed each and time their STARTs from descriptor reads, which software cannot see, and no run has host stalls, an interleaving bridge or a replay near a boundary |
| Overlapping completion pieces whose lengths still add up | not detected by the RTL (stated as a limit in Section 4.4) |
| Replay and hold races | a replay request that fails the bound while a restore is under way ends the restore, and the queue waits for a request that fits (review H2). If the copy of the transport unit's own unsent replay was dropped by that epoch move, its timer stays held and the queue waits for a fence (Section 7.5), and a queue whose frames are all acknowledged while its restore is ended this way also waits for a fence. Neither wait is reached at the top level. In the link model with the restore bound, where the descriptor unit judges each request apart from the transport unit against its own frame count and PSN, no request is judged unfit on a running queue in any configuration, and the check fails on a request for one PSN less, on reports not added back and on a cancel that keeps its PSN (protocol models datasheet, Section 1.6, commit 8a91e0c). The model has no report lag, no START taken before the judge and no judge on an idle queue, and it reaches a request during a restore only after a fault in a replayed copy, so both waits are shown unreachable only within it. In the RTL a START's take can go ahead of a replay job that is not yet ready, and a stale request judged on the new generation would then be unfit on a running queue; this was read from the RTL and neither modelled nor tested. The transport unit asks only for its oldest unacknowledged PSN, and every top-level test now fails on a request that fails the bound on a running queue; none came in the directed tests or the 69 placed-ACK points, and the check fired on a transport unit planted to ask for one PSN less, where the queue then held RUNNING. The unfit request during a restore is tested at the descriptor unit only. The holds with DESC_READ_ERROR, CHAIN_LOOP, BAD_POINTER, a frame error and a link down also have top-level tests |
| Timer expiry at a link down | an expiry taken in the cycle in which a link down starts leads to a replay request during the link down, as a NAK in progress already does (review T13); the registered age compare adds no case, and no test aims at it. A close, a replay or a commit that ends an unsent replay in the scan's visit cycle rests on the argument of Spec. 7.4 and the transport bench's expiry count |
| Fence register stage | a stale fence flag after a link up of under four cycles is covered by the argument of Spec. 8.1 alone; no test holds the link up that briefly, and a planted copy without the hold term is not caught (review T16) |
| Weighted round-robin | the turns of the first two or three rounds after the STARTs of the weights runs end short, because a queue whose descriptor fetch is under way is not ready (Section 6.1, review W8), so the order is judged from the first whole round; why such a fetch takes 15 to 25 µs against the 10 µs round trip was not traced beyond the descriptor unit. A weight change inside a turn is tested in the scheduler bench at every cycle, in the descriptor bench at 38 offsets and at the top level at four positions of one turn, one seed each; weights at rate are run only as the sets 1, 2, 4, 8, then 1, 3, 5, 7 and 1, 3, 17, 255 |
| Descriptor bench | it gives the register bus and the port the same `link_down`, link state and epoch, where the top level gives the port its own a cycle later, and it leaves out the top level's registers on the port's queue status, fence flag and queue summaries (review T12), so its cycle offsets are not those of the top level |
| Bridge model | a link reset at exactly the simulated time of a rising edge of its clock leaves the order of the packet sink and the gate to the simulator; no run has shown it |
| Link drop and late ACK tests | in the recorded run of `test_link_drop_between_frames` one message was cut between frames; in `test_late_ack_after_fence` a stale NAK taken by mistake would be seen only by the replay delay check |
| Completions in any order | met only under the slow-read rule of Spec. 11.9. With every read ready 9 to 10 µs after it arrives and each piece chosen at random among the ready pieces of all ports, two of the six random-order runs have one interval above the wire time each, `any_order_2` 48.32 µs on port 3 behind a 190-byte read of 88.45 µs and `any_all_queues` 38.99 µs on port 2 behind a 395-byte read of 85.28 µs, both beyond *T* = 48.9 µs. In the sixteen-queue load, traced in the RTL, the later frame's data waited in the bridge model, which passed over one 64-byte piece for 53 µs, and no stage of the adapter held data that had arrived (`runs/read-ends.md`). A bridge that picks its pieces at random can pass a piece over any number of times, which no finite reserve covers, so these runs hold line rate only where every read that a frame waits for ends within *T* |
| Rate runs | one seed each, completions cut at 64 bytes, host stalls of 0.5 to 3 µs only; round trips other than 7 and 10 µs only in short runs; the all-queues start-up stalls once beyond a 15 µs round trip (rate run records) |
| Review of the cache and the status marks | four findings of review Section 12 are not fixed: a granted frame holds the port until its last descriptor is cached (K2); *L* of Spec. 11.9 does not hold for sixteen queues of a port started together (K3); a streaming queue is not refilled while queues started beside it hold fewer than 16 descriptors (K4); and the single re-read slot limits the write-back to about a third of line rate at the fetch time of Spec. 11.6 (K5) |
| Replay with a full completion ring | the fix of review K1 is tested with WINDOW 8, single-frame work requests, a ring filled by held write-back re-reads and a NAK, on the descriptor bench and at the top level (replay with a full completion ring record). A replay from the timer, other WINDOW values and a ring filled by held ACKs are not tested. `test_replay_with_full_ring_tail_dropped` reaches its case only when the frame of the span's last work request is still before the framer at the NAK: it does with seed 112 and a 150 µs round trip, not with seed 113, and fails on its own check when the case is missed. Without the fix the review expected a wait for a fence, and the tests showed it only in that case; while every frame of the span had a PSN, each later work request waited one GBN_TIMEOUT for a timer replay instead. The descriptor bench's go-back-N model does not hold its timer while a replay is unsent |
| Receive counters | an ACK dropped by a full ACK FIFO counts in RX_ACK_OVERFLOW only (review C1, `ack_fifo_overflow`); queue errors that produce no frame are not counted as frame errors |
| Flash image | ecpmulti's golden mode crashes with one input, so the jump table is spliced from a golden-mode run on stand-in images |
| Bitstream rule | a run whose sign-off fails leaves no configuration, so the next `make bitstream` or `make seeds*` routes that seed again; once a bitstream exists, a changed netlist makes `make flash-image` synthesize and route again; `make -j bitstream flash-image` in one call can race. The flow test runs with stand-in tools only (`tests/unit/test_bitstream_flow.py`) |
| Protocol models | the link model follows the released replay rule and the queue fault of Spec. 8.2 with its cancel. A fault at the re-read of the oldest frame's replayed copy (`link_fault_copy_hold`) now ends in a stop, and the old rule, under which the cancelled copy left the replay unsent, is kept as the broken variant `link_cancel_keeps_unsent`. The model's window of two frames cannot hold the two later frames of review Q1. The progress check (a lost frame acknowledged or its queue stopped within 39 rule firings, and from a fault within 45) runs with one queue, and with faults with one START only. It counts rule firings, not time, so neither the length of GBN_TIMEOUT nor the wait for a turn is checked. One fault per run, no status entries; the restore bound of Spec. 7.5 is checked in the runs with the restore bound, but a request that fails it ends the run, so the park after it is not modelled; the model has no READ_ERROR or PARITY abort, RETRY_LIMIT is 1, and rumur's liveness check is not used. About 18 assertions were never seen to fail because an earlier check fires first. Faults at a frame start run in configurations J to L (`link_fault_start`, `_safety`, and `_progress` with a bound of 38); the hold rule of release 1.1 is kept as the broken variants `link_hold_at_frame_start` and `_stuck`, and a stop only where the walk finds the fault as `link_start_stop_at_finding`. The model has no work request labels, so the label moves of review Q17 and the miss of Q19 lie outside it. A done status now waits until a restore has commanded all its copies, as the write-back of the descriptor unit does; configuration O (one frame per work request) holds the case of review K1, whose old rule (`link_copy_needs_record`) deadlocks there, though in the RTL the old rule cost one GBN_TIMEOUT where every frame of the span had a PSN, because the model's timer waits for the oldest frame's copy. That variant lets the first copy of a restore go, and the model's first copy is always the oldest unacknowledged frame. The check "done status for a message the peer did not deliver" fails falsely with three work requests per START, a window of three and three records, so it holds only for the two work requests per START that the model runs |
| Protocol model time limit | each run of `make model` is limited to 300 s of CPU time per thread, with 1,800 s of wall time as the outer bound, and a run that reaches either fails; both limits were seen to fire with 5 s limits. Under load four runs took up to 770 s of wall time and passed (model-checking record, Section 10). The hard limit's SIGKILL path was never seen. The twelve restore-bound runs, added after release 1.2, take `make model` to about 28 min at a load of 25 (commit 8a91e0c), and it took 3,458 s inside the release run on ba46dd4 |
| Reference model | has no clock and schedules plain round-robin, so wire order across queues and the number of retransmissions are not predicted; frames are compared per queue and PSN, and replays by start PSN, copy count and the peer's in-order stream |
| Reference model and RTL at a short chain | for a chain that ends short, the RTL finds LENGTH_MISMATCH at the last descriptor before any of its bytes (Spec. 8.2), but the Python reference model still sends a frame that lies wholly inside that gather (for example PSN 1 of a 12,000-byte message of gathers of 4,096 and 5,000 bytes). No top-level test posts such a chain |
| RGMII receive cases | `xport_mac_rx` also drops, without counting, a frame whose preamble carries RX_ER or a byte other than 0x55. The documents do not state it, and no test sends such a frame or the three cases of Spec. 7.3 (RX_ER after the SFD, a short preamble, a long ACK) |
| Restart and round-robin tests | the board-reset variants of `test_restart_after_` start a fresh harness after the reset, as the earlier board-reset test does, so no link check runs across the reset. `test_round_robin_while_status_waits` judges a queue ready from what the testbench sees (frames left, a fetch of its next frame issued at least 39.7 µs before, fewer than WINDOW frames without an ACK sent 5 µs before), and its own status check passed on release 1.2; only `test_status_after_ack_streaming` caught the status delay. Both tests answer reads in arrival order |
