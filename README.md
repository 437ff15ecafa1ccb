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
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the link and ROB protocols |
| `runs/` | records of the runs that decided something |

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
of every unit and the short top-level testbench, synthesizes the whole design,
packs it for the device with nextpnr, and runs the planted-bug table.

Full-size runs are outside CI:

| Target | Run |
|---|---|
| `make model` | both Murphi protocol models and their broken variants |
| `make rates` | full-length rate runs in Verilator |
| `make seeds` | place and route on seeds 1 to 4, with the timing sign-off check |
| `make flash-image` | dual-boot flash image and its layout check |
| `make release` | all of the above and the bitstream |

`build/` is a working folder, linked by hand to a folder under `/var/cache`,
and is never committed. Every stage reruns when the content of its inputs
changes.

## Status

The timing and utilization figures below come from the full runs recorded
in `runs/full-pnr-1` (commit 2adb27a) and `runs/full-pnr-2` (commit
8e54275), and the unit figures from the out-of-context records named in
the table. Test results are those of the commit that carries this README.

### Met

| Item | Evidence |
|---|---|
| Specification of every interface, format, rule and margin | `doc/specification.rst` |
| Pin and bank plan, 113 pins, checked against the Trellis database | `make pins`, `doc/pinout.rst` |
| Every unit of the requirements built at full size: host link, register bus, four descriptor units, splitters, ROBs, packers and transport units with go-back-N, MAC and RGMII, counters, management and flash | `rtl/` |
| A frame built from host memory by the real top level leaves every RGMII port byte-exact against the reference model, with host stalls and drifting clocks | `make -C tests/tb short` (CI) |
| Reference model bit-exact for splitter, ROB and packer, with host and peer models, 2,330 unit tests | `make unit` (CI) |
| Both protocol models finish within five minutes with no error, and each of 15 broken variants fails | `make model`, `runs/model-checking.md` |
| Four planted faults (two RTL, one LPF, one SDC) caught | `make planted` (CI) |
| ROB in 16 PDPW16KD per port (review R7); design fits the device: 54,760 LUT4, 122 EBR | `make synth` (CI), `runs/full-pnr-2` |
| Link clocks, Ethernet clocks and clk_ref meet their targets in the full chip on every routed seed; every clock crossing routes within the faster period | `runs/full-pnr-1`, `runs/full-pnr-2` |
| Unit timing out of context a third above the clock: rob 149.5, pack 212, split 173, router 162.6, desc 137.5, regbus 144, xport core 143, counters 136 MHz against 125; link domains 202 to 212 MHz against 200 | `runs/*-ooc.md` |
| Four-state run from reset shows no unknown output | `make -C tests/tb fourstate` |
| Dual-boot flash layout with protected golden image, checked and seen to fail on five bad images | `make flash-image`, `runs/flash-image.md` |

### Open

| Item | State |
|---|---|
| core_clk in the full chip | best routed 86.52 MHz against 93.75 (first run, seed 3); see known issues |
| Release runs | no seed meets every clock, so no bitstream is signed off |
| Rate runs, coverage, netlist smoke test | make targets exist; not run to completion on this commit |

## Known issues

Each item below is a missed target, a failing or unrun check, or a part
not yet built, with its reason.

| Item | Reason |
|---|---|
| core_clk fails in the full chip: 81.95 to 86.52 MHz on the three routed seeds of the first run, 83.84 MHz on the one routed seed of the second | Long routes across the die between units. The descriptor unit's decode was the limit in the first run and was restructured; the second run's worst path crosses the die from a port's ROB and splitter into the link's transmit arbiter, for which a register slice was added after the run and is not yet measured. No floorplan constraints are used yet. |
| Full runs used `--timing-allow-fail` | Needed for figures while core_clk fails. `check_timing.py` fails on the flag, so nothing is signed off. |
| Four of eight seeds did not finish routing | router1 congestion with the static placer at 71 % of the slices; those seeds were stopped after more than 40 minutes |
| Hold is only what nextpnr-ecp5 reports | nextpnr prints hold (min-delay) violations only when it finds one, and takes ECP5 global clock delays as zero; no independent hold analysis exists |
| IO timing of the link and RGMII pins is not analysed by a tool | the budgets of the specification (Section 12) rest on assumed bridge, PHY and board figures |
| Replay points, resume at the oldest unacknowledged frame, walker state restored with them, and done waiting for outstanding replay reads (review S2, S3, S4) | not built in the descriptor unit; a replay request from the transport unit stops the queue with RETRY_LIMIT. The reference model and the protocol model carry the rules. |
| Interrupt moderation | INTR_MODERATION is stored; every interrupt is sent at once |
| Weighted round-robin | later work; the queue weight is stored and the scheduler is a module of its own |
| Error inside a frame | the descriptor unit closes the frame with a one-byte filler and moves the replay epoch, which can also drop earlier frames not yet past the transport unit, against Section 8.2 |
| Overlapping completion pieces whose lengths still add up | not detected by the RTL (stated as a limit in Section 4.4) |
| hlink planted fault `commit_bad_crc` | since the RX FIFO output register was added the smoke test no longer catches it, because the link-down reset always wins the race; the test must check the FIFO commit itself |
| Descriptor unit 4,587 LUT4 and 6 EBR per port, ROB 1,840 cells | above the requirements' estimates of 1,800 and 1,500 LUTs; the estimates are not targets |
| Top-level directed tests (`make -C tests/tb all`) | run once on this RTL: 7 pass (`test_single_frame_smoke`, `test_short_frames`, `test_512_segments_every_offset`, `test_tiny_pieces_every_offset`, `test_table_ring_restart`, `test_third_start_rejected`, `test_reset_domain_mid_traffic_eth_rx`); 10 fail and stay in as misses: `test_bad_magic`, `test_zero_length`, `test_chain_loops`, `test_error_completion_one_queue`, `test_completion_timeout_retrains`, `test_corrupt_completion_never_sent`, `test_fence_then_start_new_generation` and `test_reset_domain_mid_traffic_core`, `_link_rx` and `_link_tx`. The fence and reset failures show queue status after a link down differing from the reference model, and after a core reset a read request leaving with link epoch 0 where the specification (Section 8.3) requires the epoch to have moved on; the others are not yet diagnosed. The remaining tests of the target had not finished when this commit was made. |
| Rate runs, coverage and netlist smoke test | targets exist in `tests/tb/Makefile`; not run on this commit, so the 90 % line coverage and the line-rate figures are not shown |
| Receive counters | an ACK dropped by a full ACK FIFO counts in both RX_ACKS and RX_ACK_OVERFLOW; queue errors that produce no frame are not counted as frame errors |
| Frame-lane DELAYF | not scanned; fixed at tap 0 |
| Flash image | built and checked from a stand-in design, not from a signed-off bitstream; ecpmulti's golden mode crashes with one input, so the jump table is spliced from a golden-mode run |
| Protocol models | liveness not checked (too slow in rumur); about 18 assertions were never seen to fail because an earlier check fires first |
| Reference model | has no clock, so wire order across queues and the number of retransmissions are not predicted; frames are compared per queue and PSN |
