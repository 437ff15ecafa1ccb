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

Test results are those of commit 478d2ac unless a row names another.
Commit be0dec1 after it changes only the request arbiter, and on it the
arbiter testbench, `make -C tests/tb short` and the 37 directed tests were
run again and passed. The full-chip figures come from the runs recorded in
`runs/full-pnr-1` to `runs/full-pnr-5`, each of which names its commit, and
the unit figures from the out-of-context records named in the table.

### Met

| Item | Evidence |
|---|---|
| Specification of every interface, format, rule and margin | `doc/specification.rst` |
| Pin and bank plan, 113 pins, checked against the Trellis database | `make pins`, `doc/pinout.rst` |
| Every unit of the requirements built at full size: host link, register bus, four descriptor units with replay points and interrupt moderation, splitters with a 4 KB read window, ROBs, packers, transport units with go-back-N, MAC and RGMII, counters, management and flash | `rtl/` |
| A frame built from host memory by the real top level leaves every RGMII port byte-exact against the reference model, with host stalls and drifting clocks | `make -C tests/tb short` (CI) |
| Every directed top-level test passes: 37 of 37, covering errors, fences, resets of each clock domain in mid-traffic, replay, moderation, flash, MDIO and counters | `make -C tests/tb all`, run as four groups of tests |
| Full-length rate runs: every port holds 122.91 MB/s with every frame interval at line rate (33.32 µs), with all 16 queues, with one queue per port, and with 256-byte segments over 17 linked tables, under a 10 µs round trip; 128 and 64-byte segments measured at 122.64 to 122.91 MB/s | `make rates`, `runs/rates-1.md` |
| Line coverage of the RTL by the directed tests: 94.2 % against 90 % | `make -C tests/tb coverage`, run as four groups and merged |
| Smoke test passes on the synthesized netlist | `make -C tests/tb netlist` |
| Four-state run from reset shows no unknown output | `make -C tests/tb fourstate` |
| Reference model bit-exact for splitter, ROB and packer, with host and peer models; 2,395 unit tests | `make unit` (CI) |
| Both protocol models finish within five minutes with no error (58, 36 and 87 s for the three runs), and every broken variant fails | `make model` (run on commit 56cd0b9), `runs/model-checking.md` |
| Four planted faults (two RTL, one LPF, one SDC) caught | `make planted` (CI) |
| ROB in 16 PDPW16KD per port (review R7); the design fits the device: 62,081 LUT4 (74 %), 39,374 flip-flops, 138 EBR (66 %) | `make synth` (CI) |
| Unit timing out of context a third above the clock: rob 165.2, pack 212, split 188.4, router 162.6, desc 131.2 and 130.8 (seeds 1 and 2), regbus 144, xport core 135.8 and 139.6, counters 136 MHz against 125; link domains 202 to 212 MHz against 200 | `runs/*-ooc.md` |
| Dual-boot flash layout with protected golden image, checked and seen to fail on five bad images | `make flash-image`, `runs/flash-image.md` |
| Link clocks, Ethernet clocks and clk_ref meet their targets in the full chip on every routed seed; every clock crossing routes within the faster period, and nextpnr reports no hold violation | `runs/full-pnr-4` (commit 931b91d, seeds 1 to 3) |
| The full chip routes: every seed of the fourth run, against none of the third | `runs/full-pnr-3`, `runs/full-pnr-4` |

### Open

| Item | State |
|---|---|
| core_clk in the full chip | best routed 93.40 MHz against 93.75 (commit 931b91d, seed 3; 92.07 and 84.57 MHz on seeds 2 and 1); 78.96 and 74.29 MHz on seeds 1 and 2 of commit 478d2ac with the same arbiter loop as the worst path; with the registered arbiter grant of commit be0dec1, 93.54 and 86.11 MHz on seeds 1 and 2 (seed 3 unfinished), the worst paths now inside a descriptor unit spread across the die |
| Release runs | no seed meets every clock without `--timing-allow-fail`, so no bitstream is signed off |
| Weighted round-robin | not built: the queue weight is stored and the scheduler is a module of its own |

## Known issues

Each item below is a missed target, a failing or unrun check, or a part
not yet built, with its reason.

| Item | Reason |
|---|---|
| core_clk misses 93.75 MHz in the full chip by 0.02 ns on the best seed (93.54 MHz, commit be0dec1 seed 1) | the request arbiter's combinational grant was the worst path of the fourth run and of commit 478d2ac, and commit be0dec1 registers it; the worst paths left lie inside a port's descriptor unit, between its engine and the packer and inside the moderation unit, with hops of 3.7 to 4.0 ns across the die; no region constraints are used |
| Full runs used `--timing-allow-fail` | needed for figures while core_clk fails; `check_timing.py` fails every seed on the flag, so nothing is signed off |
| Hold is only what nextpnr-ecp5 reports | nextpnr prints hold (min-delay) violations only when it finds one, and takes ECP5 global clock delays as zero; no independent hold analysis exists |
| IO timing of the link and RGMII pins is not analysed by a tool | the budgets of the specification (Section 12) rest on assumed bridge, PHY and board figures |
| Descriptor unit 5,694 LUT4 and 10 EBR per port | more than three times the requirements' estimate of 1,800 LUTs, and the densest logic of the chip; four further reductions of about 400 LUT4 per port are estimated in `runs/desc-area.md` and not made |
| Read window and register tree for the link state | architecture changes found by runs (review record, Section 2); not yet reviewed independently |
| Descriptor error at a frame boundary while an earlier frame is lost | found by reading the RTL, no test: the queue stops at once, so the lost frame is never sent again and the queue ends at the retry limit instead of the descriptor error |
| Late acknowledgements after a fence | found by reading the RTL, no test: if a replay had moved the queue's frame label back, an acknowledgement of an older frame arriving after a fence could be taken as current |
| Read accounting | a read counts as returned when its slot retires, not when it completes (Section 7.5), which is safe but holds done status longer; the top-level check of early status is weak (in the passing run the entries came 36 µs after the last read) |
| Pending doorbell | taken only once every frame of the queue is acknowledged (Section 8.4), which costs throughput at chain boundaries when STARTs are queued; not measured |
| Overlapping completion pieces whose lengths still add up | not detected by the RTL (stated as a limit in Section 4.4) |
| `test_link_drop_mid_message` | the link drops before any frame reaches the wire, so a drop between two frames of one message is not covered |
| Rate runs | one seed, completions cut at 64 bytes, no host stalls; round trips other than 10 µs only in short runs; the all-queues start-up stalls once beyond a 15 µs round trip (rate run record) |
| Receive counters | an ACK dropped by a full ACK FIFO counts in both RX_ACKS and RX_ACK_OVERFLOW; queue errors that produce no frame are not counted as frame errors |
| Frame-lane DELAYF | not scanned; fixed at tap 0 |
| Flash image | built and checked from a stand-in design, not from a signed-off bitstream; ecpmulti's golden mode crashes with one input, so the jump table is spliced from a golden-mode run |
| Protocol models | liveness not checked (too slow in rumur); about 18 assertions were never seen to fail because an earlier check fires first |
| Reference model | has no clock, so wire order across queues and the number of retransmissions are not predicted; frames are compared per queue and PSN, and replays by start PSN, copy count and the peer's in-order stream |
