# Release 1.2

## 1 Run

Release 1.2 is commit 07e3551. It was made with

    make release

in a fresh clone of that commit with `build/` linked to an empty folder
under `/var/cache`, and with the packages of `requirements-ci.txt` in a
virtual environment inside the build folder, whose `python` was given as
`PYTHON`. `scripts/release.py` starts each step once the steps it needs have
passed, keeps a log per step and fails if any step fails or cannot run.
Against release 1.1 the run routes eight seeds instead of four and adds the
top-level hold sweeps. The run took 5,707 s (1 h 35 min) of wall time, and every step
passed:

```
commit 07e355145caf814332a6b827389027536fc30d70
total wall time 5707 s

step           result        start     time  command
synth          pass             0s     213s  make synth pins
unit-sizes     pass           214s     121s  make unit-sizes
sim-build      pass             0s      78s  make -C tests/tb sim-build
ci-checks      pass           214s    1599s  make test
seeds          pass           214s    5401s  make seeds-all
bitstream      pass          5615s       3s  make bitstream
io-delays      pass          5615s       1s  python3 scripts/check_rgmii_delays.py build/pnr/seed1/rnic_top.config
flash-image    pass          5619s      86s  make flash-image flash-image-bad FIELD_BIT=build/pnr/seed1/rnic_top.bit GOLDEN_BIT=build/pnr/seed1/rnic_top.bit
rates          pass            78s    3007s  make -C tests/tb rates TB_PARALLEL=3
directed       pass            78s    2031s  make -C tests/tb coverage TB_PARALLEL=4
hold-sweeps    pass            78s    1870s  make -C tests/tb hold-sweeps TB_PARALLEL=2
netlist        pass           214s    1428s  make -C tests/tb netlist
fourstate      pass             0s      16s  make -C tests/tb fourstate
model          pass             0s    1694s  make model
desc-sweeps    pass             0s    1119s  make -C tests/rtl desc-sweeps

release: 15 steps passed, 0 failed or not run
```

No test of the directed step is a listed miss at this commit. The
descriptor bench's race sweep has three listed misses, the points of
`acked_past_fault_at_N` (review Q19), which `run.py` requires to fail.

CI (`.ci/run`) passed on commit 07e3551 from a clean clone with an empty
HOME in 2,024 s, while the release run used the same machine (load average
15 to 30), and on commit 0112afd, which adds documents, the record and a
top-level sweep after the release commit, in 1,293 s beside one place and
route run.

## 2 Figures against the targets

The table gives each release figure beside its target.

| Figure | Target | Result | Step |
|---|---|---|---|
| core_clk, committed seed 1 and at least one other | 93.75 MHz | seed 1 110.47, seed 2 103.85, seed 3 108.51, seed 4 110.20 MHz | seeds |
| core_clk aim on the committed seed | 103 MHz (10 % of margin) | 110.47 MHz, 17.8 % | seeds |
| core_clk aim on seeds 1 to 8 | 100 MHz | 103.85 to 113.48 MHz on the seven routed seeds; seed 5 stopped at its limit of 5,400 s with 3,249 arcs left (Section 3) | seeds |
| link_rx_clk, link_tx_clk | 150 MHz | 165.95 MHz and above, 180.34 MHz and above | seeds |
| eth_tx_clk, eth_rx_clk0 to 3 | 125 MHz | 164.69 MHz and above, 171.35 MHz and above | seeds |
| clk_ref | 25 MHz | 123.26 MHz and above | seeds |
| Release rule | committed seed and one other pass, all four reported | all four seeds pass (`check_seeds: pass`) | seeds |
| Hold | no violation | nextpnr reported none on any routed seed | seeds |
| Clock crossings | listed, synchronized, bounded in routed delay | every crossing within the faster period on every routed seed (`check_timing.py`) | seeds |
| Paths between port regions | none on a worst core_clk path | none on any routed seed | seeds |
| Routing | every seed routed | seeds 1 to 4 and 6 to 8 in 2,180 to 3,483 s with 0 arcs left; seed 5 stopped | seeds |
| Bitstream | packs | packs with `ecppack --compress` (1,701,092 bytes) | bitstream |
| Flash image | built from the routed bitstream, layout checked | layout ok for the image built from seed 1, and every broken image rejected | flash-image |
| RGMII receive delay in the routed configuration | 20 inputs at 39 taps | 20 of 20 inputs at 39 taps, 63 IOLOGIC delays read | io-delays |
| Line rate, every promised run | 122.9 MB/s per port, every interval at 33.32 µs | 122.91 MB/s on every port, longest interval 33.32 µs, in all seven judged runs | rates |
| Pending doorbell runs | measured, no rate promised | batches of 8: 55.10 to 55.26 MB/s (ACKs after 10 µs) and 39.22 to 39.32 MB/s (40 µs); batches of 32: 93.20 to 94.45 and 79.97 to 80.88 MB/s; chain boundaries 73.4 to 79.5 and 103.4 to 121.0 µs from frame end to frame end | rates |
| Line coverage of the RTL | 90 % | 94.8 % | directed |
| Directed top-level tests | all pass | 105 of 105, no listed miss | directed |
| Top-level hold sweeps | all pass, both sides of each reached race | 69 of 69, `ack_around_request_at` listed as unreached | hold-sweeps |
| Descriptor bench, full sweeps | all pass | 346 race points pass and the 3 listed misses fail as listed, 65 restore offsets and the two slow tests pass | desc-sweeps |
| Netlist smoke test | passes | 1 of 1 | netlist |
| Four-state run | no unknown control output after reset | 62,000 samples, none unknown | fourstate |
| Protocol models | no error, every broken variant caught | 13 runs pass (longest 309 s of wall time and 267 s of CPU, against 300 s of CPU per thread), 28 broken variants caught | model |
| Fit | LFE5U-85F | 64,255 LUT4 (76.8 %), 42,720 FF (51.1 %), 142 EBR (68.3 %) | synth |
| Unit sizes | reported beside the estimates | 61,929 LUT4 over all copies against 51,800, descriptor unit 7,305 LUT4 and 11 EBR per copy (Spec. 1.2) | unit-sizes |
| CI checks | pass | lint clean, 2,499 unit tests, every RTL smoke test, 2 short top-level tests and 3 hold points, 6 of 6 planted faults caught | ci-checks |

## 3 Eight seeds

`check_seeds.py` over the eight seeds, as the seeds step printed it. The
core_clk figure of seed 5 is the placer's estimate in its log, because its
run was stopped while routing:

```
seed   core_clk MHz  routing s        left at end  start unit         end unit           logic ns route ns cause    worst core_clk path      result
1            110.47       3046        0 arcs left  completion_router  completion_router      2.36     6.69 routing  none (no port cell)      pass
2            103.85       2180        0 arcs left  port3              event_counters         1.30     8.33 routing  none (port 3)            pass
3            108.51       2586        0 arcs left  registers          port2.desc_unit        1.48     7.74 routing  none (port 2)            pass
4            110.20       3151        0 arcs left  port3              event_counters         1.30     7.78 routing  none (port 3)            pass
5             81.10 3642 stopped     3249 arcs left  -                  -                         -        - -        -                        stopped at the wall-clock limit of 5400 s
6            109.85       3483        0 arcs left  port3              event_counters         1.30     7.81 routing  none (port 3)            pass
7            113.48       2618        0 arcs left  port3              event_counters         1.30     7.52 routing  none (port 3)            pass
8            109.99       2927        0 arcs left  registers          event_counters         1.84     7.26 routing  none (no port cell)      pass
check_seeds: listed extra seed 5: stopped at the wall-clock limit of 5400 s
check_seeds: pass (committed seed 1 and seeds 2, 3, 4 of 2, 3, 4)
```

The worst core_clk path of each routed seed is mostly routing, and none
passes from one port's region into another's.

| Seed | core_clk | Routing | Path | Logic | Routing delay | Start and end |
|---|---|---|---|---|---|---|
| 1 | 110.47 MHz | 3,046 s | 9.05 ns | 2.36 ns | 6.69 ns | completion router, length check to last-piece check, in the host link |
| 2 | 103.85 MHz | 2,180 s | 9.63 ns | 1.30 ns | 8.33 ns | port 3's top-level link-down register to its counter bank's replay FIFO |
| 3 | 108.51 MHz | 2,586 s | 9.22 ns | 1.48 ns | 7.74 ns | register bus START queue to port 2's `start_held_open` |
| 4 | 110.20 MHz | 3,151 s | 9.07 ns | 1.30 ns | 7.78 ns | port 3's link-down register to its counter bank, as seed 2 |
| 5 | - | stopped | - | - | - | stopped at 5,400 s of wall time with 3,249 arcs left |
| 6 | 109.85 MHz | 3,483 s | 9.10 ns | 1.30 ns | 7.81 ns | the same as seed 2 |
| 7 | 113.48 MHz | 2,618 s | 8.81 ns | 1.30 ns | 7.52 ns | the same as seed 2 |
| 8 | 109.99 MHz | 2,927 s | 9.09 ns | 1.84 ns | 7.26 ns | counter read address of the register bus to port 2's counter bank |

The go-back-N timer scan, which limited seeds 2 to 4 of release 1.1 and
every seed of 076f10d, and the parked-restore release, which limited seed
1 of release 1.1, are on no worst path (review T13 and T14). The fence
register path that limited seeds 1 and 3 of the intermediate commit
a24ad07 is gone too (T16). Four of the seven routed seeds now end on one
path: the top-level register that gives port 3 its link down, 8.1 to
8.6 ns of routing from the port's region to its counter bank among the
shared logic. It appears on two or more seeds and would take the next
register stage. It was found in this run, after the RTL was fixed, and was
not changed. Seed 2 is the lowest at 103.85 MHz, against 109.40 in release
1.1.

Seed 5 did not finish within the 5,400 s limit that `make seeds-all`
puts on an extra seed. It was 3,249 arcs short when it was stopped. The
same seed of the release 1.1 RTL routed in 7,576 s on a loaded machine
(Section 5), so it is a slow seed for this design rather than an
unroutable one. Its run without the limit, on the netlist of this
release, is in Section 4.

The eight seeds of release 1.1's RTL are given for comparison. Seeds 1 to
4 come from the release 1.1 run, and seeds 5 to 8 were routed from the RTL
of commit 70f209a, which equals it, with the same flow, while other
simulations and place and route runs loaded the machine:

```
seed   core_clk MHz  routing s        left at end  start unit         end unit           logic ns route ns cause    worst core_clk path      result
1            106.02       2446        0 arcs left  port1.desc_unit    port1.desc_unit        1.66     7.78 routing  none (port 1)            pass
2            109.40       1953        0 arcs left  port3.xport_unit   port3.xport_unit       2.16     6.99 routing  none (port 3)            pass
3            105.17       2271        0 arcs left  port3.xport_unit   port3.xport_unit       2.16     7.35 routing  none (port 3)            pass
4            108.80       2365        0 arcs left  port3.xport_unit   port3.xport_unit       2.16     7.04 routing  none (port 3)            pass
5            107.76       7576        0 arcs left  port3              port3.xport_unit       1.84     7.44 routing  none (port 3)            pass
6            109.54       3331        0 arcs left  port3.xport_unit   port3.xport_unit       1.92     7.21 routing  none (port 3)            pass
7            104.98       4227        0 arcs left  top                top                    1.12     8.41 routing  none (no port cell)      pass
8             98.20       3701        0 arcs left  port1.desc_unit    port1.desc_unit        2.45     7.73 routing  none (port 1)            pass
check_seeds: listed seed 8, core_clk 98.20 MHz below 100 MHz
check_seeds: extra seeds 5, 6, 7, 8 pass every check but core_clk, within one port region
check_seeds: pass (committed seed 1 and seeds 2, 3, 4 of 2, 3, 4)
```

The placement of seed 1 is `runs/release-1.2/placement.png`. Ports 0 to 3
are red, orange, green and blue, the host link purple, the completion
router pink, the register bus teal, management grey, and the other shared
logic dark grey.

## 4 Seed 5 without the limit

Seed 5 was routed again from the release run's netlist (the same
`rnic_top.json`, by content) with the same command and no time limit,
after the release run had ended, beside one CI run. It routed in 3,915 s
with 0 arcs left and passed the sign-off: core_clk 110.51 MHz, link clocks
180.21 and 198.69 MHz, Ethernet clocks 178.32 MHz and above, clk_ref
119.25 MHz, no hold violation and every crossing within its bound. Its
worst core_clk path is the same as that of seeds 2, 4, 6 and 7:

```
routing: router1, 3915 s, 0 arcs left at the end of routing
core_clk            93.75      93.76     110.51  pass
core_clk worst path: 9.05 ns, 1.30 ns logic, 7.75 ns routing
  from ports[3].port_link_down_TRELLIS_FF_Q
  to   event_counters.g_port[3].bank.replay_fifo.push_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
region crossing: none (port 3)
check_timing: pass
```

With it, all eight seeds of the release netlist meet every clock, seven of
them within the release run and seed 5 outside it, and core_clk lies
between 103.85 and 113.48 MHz. Five of the eight end on port 3's link-down
register.

## 5 Changes against release 1.1

The table gives the changes of function and timing in the RTL between
release 1.1 (100a5f0) and this release, with the review rows that argue
them.

| Change | Unit | Review |
|---|---|---|
| A fault found between two frames stops the queue once the frame count is no more than the frames still to command, where the walk finds it or at the report of the last frame before it | descriptor | Q12, Q15, Q16 |
| A stop and the fence sweep move the next and done labels past the frames that a restore had still to command | descriptor | Q17 |
| The parked-restore release is taken a cycle after the row write | descriptor | T14 |
| Only the age compare of the go-back-N timer scan is registered, and a compare made while the engine was busy with the scanned queue is dropped | transport | T13 |
| RX_ACKS counts only the ACKs written to the ACK FIFO | transport | C1 |
| The hold and training count compares are registered beside their counts | host link | T15 |
| The AND of the four fence flags is registered in the link core before the link release | host link | T16 |

The unit benches, the lockstep run of T14 and the checks named in those
rows were run on the branches before they were merged. This run is the
first of the merged RTL at full size.

## 6 Earlier runs

No earlier `make release` run was made for release 1.2. The eight-seed
comparison of Section 3 and the runs of the merged branches are its
predecessors. Two whole-chip runs were made on intermediate commits:
2837cc1, with the whole timer verdict registered, gave 105.46 and 110.98
MHz on seeds 2 and 3, the scan still limiting seed 3, and a24ad07 gave
108.45, 111.51 and 102.69 MHz on seeds 1 to 3, the fence register path
limiting seeds 1 and 3 (go-back-N deadline record, core clock path
record). They decided the structure of T13 and the stage of T16.

## 7 Not run

Not run by the release: a hold analysis other than nextpnr's, a timing
analysis of the I/O (the budgets of Section 12 are computed by hand), and
the link domains alone out of context, whose RTL changed only in the link
core's count compares and fence register, neither of them in a link
domain. One port out of context was run on the release RTL outside the
release, from `tests/rtl/port/port_ooc.sh` on seeds 1 to 3: core_clk
128.83, 133.69 and 134.08 MHz against 125, every Ethernet clock at 183.65
MHz and above, the worst paths in the transport unit's frame FIFO
read-pointer crossing into the go-back-N ACK distance (seed 1) and in the
descriptor unit's reads and picks (seeds 2 and 3), 5.36 to 6.11 ns of
routing each. The restore-bound runs of the link model and the
`busy_ack_around_request_at_N` sweep were added after the release commit
and are not part of this run (README).
