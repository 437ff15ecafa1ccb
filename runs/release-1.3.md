# Release 1.3

## 1 Runs

The RTL of release 1.3 is that of commit 1937124, and `make release` was
run on commit ba46dd4, which adds its tests, documents and link model
runs. The run was made in a fresh clone with `build/` linked to an empty
folder under `/var/cache`, and with the packages of `requirements-ci.txt` in
a virtual environment inside the build folder, whose `python` was given as
`PYTHON`. It took 7,055 s (1 h 58 min), and all 15 steps passed:

```
commit ba46dd415d9a95841604a1913cfa36aa211ef544
total wall time 7055 s

step           result        start     time  command
synth          pass             0s     439s  make synth pins
unit-sizes     pass           440s     191s  make unit-sizes
sim-build      pass             0s      95s  make -C tests/tb sim-build
ci-checks      pass           440s    1965s  make test
seeds          pass           440s    6505s  make seeds-all
bitstream      pass          6947s       3s  make bitstream
io-delays      pass          6947s       1s  python3 scripts/check_rgmii_delays.py build/pnr/seed1/rnic_top.config
flash-image    pass          6951s     103s  make flash-image flash-image-bad FIELD_BIT=build/pnr/seed1/rnic_top.bit GOLDEN_BIT=build/pnr/seed1/rnic_top.bit
rates          pass            96s    4007s  make -C tests/tb rates TB_PARALLEL=3
directed       pass            96s    2788s  make -C tests/tb coverage TB_PARALLEL=4
hold-sweeps    pass            96s    2992s  make -C tests/tb hold-sweeps TB_PARALLEL=2
netlist        pass           440s    1670s  make -C tests/tb netlist
fourstate      pass             0s      27s  make -C tests/tb fourstate
model          pass             0s    3458s  make model
desc-sweeps    pass             0s    1510s  make -C tests/rtl desc-sweeps

release: 15 steps passed, 0 failed or not run
```

For its first 5,100 s the run shared the machine with the release run of
acc9b32 below, at a load average of 10 to 37, and CI ran from a clean clone
of ba46dd4 beside its last 25 minutes.

Two earlier runs of release 1.3 are kept in `runs/release-1.3/e423cde/` and
`runs/release-1.3/acc9b32/`. Both have the RTL of commit e423cde, which
lacks the full-ring fix of review K1.

| Commit | Steps passed | Wall time | Result |
|---|---|---|---|
| e423cde | 14 of 15 | 7,373 s | the rates step failed on the six runs with completions in any order, which that commit could not list as misses |
| acc9b32 | 15 of 15 | 8,684 s | the any-order runs fail as listed misses; its routed configuration and placement picture of seed 1 are byte-identical to those of e423cde, and its seeds give the figures of e423cde to the last digit |
| ba46dd4 | 15 of 15 | 7,055 s | the release |

The any-order runs and every other rate run gave the same figures in all
three runs.

## 2 Figures against the targets

The table gives each figure of the run on ba46dd4 beside its target.

| Figure | Target | Result | Step |
|---|---|---|---|
| core_clk, committed seed 1 and at least one other | 93.75 MHz | seed 1 107.18, seed 2 104.50, seed 3 106.38, seed 4 106.55 MHz | seeds |
| core_clk aim on the committed seed | 103 MHz (10 % of margin) | 107.18 MHz, 14.3 % | seeds |
| core_clk aim on seeds 1 to 8 | 100 MHz | seeds 1 to 4 above it; seeds 5 to 8 stopped at their limit of 5,400 s with 16,180 to 40,834 arcs left (Section 4) | seeds |
| link_rx_clk, link_tx_clk | 150 MHz | 163.99 MHz and above, 182.15 MHz and above | seeds |
| eth_tx_clk, eth_rx_clk0 to 3 | 125 MHz | 156.62 MHz and above, 183.15 MHz and above | seeds |
| clk_ref | 25 MHz | 120.32 MHz and above | seeds |
| Release rule | committed seed and one other pass, all four reported | all four seeds pass (`check_seeds: pass`) | seeds |
| Hold | no violation | nextpnr reported none on seeds 1 to 4 | seeds |
| Clock crossings | listed, synchronized, bounded in routed delay | every crossing within the faster period on seeds 1 to 4 (`check_timing.py`) | seeds |
| Paths between port regions | none on a worst core_clk path | none on seeds 1 to 4 | seeds |
| Routing | every seed routed | seeds 1 to 4 in 3,910 to 4,459 s with 0 arcs left; seeds 5 to 8 stopped | seeds |
| Bitstream | packs, from a signed-off configuration | packs with `ecppack --compress` (1,851,422 bytes) after the sign-off of seed 1 | bitstream |
| Flash image | built from the routed bitstream, layout checked | layout ok for the image built from seed 1, and every broken image rejected | flash-image |
| RGMII receive delay in the routed configuration | 20 inputs at 39 taps | 20 of 20 inputs at 39 taps, 63 IOLOGIC delays read | io-delays |
| Line rate, every promised run with a bridge in request order | 122.9 MB/s per port, every interval at 33.32 µs | 122.91 MB/s on every port, longest interval 33.32 µs, in all seven runs | rates |
| Line rate with completions in any order | every interval after the first frames at 33.33 µs | missed in all six runs, 117.50 to 122.91 MB/s per port, intervals up to 71.58 µs, listed misses (Section 3) | rates |
| Pending doorbell runs | measured, no rate promised | batches of 8: 55.10 to 55.26 MB/s (ACKs after 10 µs) and 39.22 to 39.32 MB/s (40 µs); batches of 32: 93.40 to 94.63 and 79.98 to 80.95 MB/s | rates |
| Line coverage of the RTL | 90 % | 94.9 % | directed |
| Directed top-level tests | all pass | 115 of 115, no listed miss | directed |
| Top-level hold sweeps | all pass, both sides of each reached race | 103 of 103, `ack_around_request_at` listed as unreached | hold-sweeps |
| Descriptor bench, full sweeps | all pass | 346 race points pass and the 3 listed misses fail as listed, 65 restore offsets and the two slow tests pass | desc-sweeps |
| Netlist smoke test | passes | 1 of 1 | netlist |
| Four-state run | no unknown control output after reset | 62,000 samples, none unknown | fourstate |
| Protocol models | no error, every broken variant caught | 30 runs pass (longest 363 s of wall time, at most 341 s of CPU over its threads), 35 broken variants caught | model |
| Fit | LFE5U-85F | 66,070 LUT4 (79.0 %), 42,952 FF (51.4 %), 190 EBR (91.3 %) | synth |
| Unit sizes | reported beside the estimates | 63,677 LUT4 over all copies against 51,800, descriptor unit 7,742 LUT4 and 23 EBR per copy (Spec. 1.2) | unit-sizes |
| CI checks | pass | lint clean, 2,533 unit tests, every RTL smoke test, 2 short top-level tests and 5 hold points, 6 of 6 planted faults caught | ci-checks |

## 3 Rates with completions in any order

In the run on ba46dd4 the six any-order runs gave the figures below, the
same as on e423cde and acc9b32, from
`check_rates.py`. Each cell is the rate, the longest interval and the
number of late intervals of one port.

```
run                   frames     ms                 port 0                 port 1                 port 2                 port 3  verdict
any_order_1               18   0.94    120.10   46.59     1    122.91   33.32     0    122.91   33.32     0    120.67   43.88     1
any_order_2               18   0.93    122.91   33.32     0    119.54   49.32     1    121.06   41.97     1    122.73   34.14     1
any_order_3               18   0.95    122.91   33.32     0    117.50   59.44     1    122.91   33.32     0    121.89   38.05     1
any_order_4               18   0.93    122.39   34.96     2    122.03   37.40     1    122.12   36.98     1    122.91   33.32     0
any_all_queues           128   4.77    122.91   33.32     0    120.99   60.86     4    122.49   40.80     3    121.81   71.58     1
any_queue_per_port       128   4.57    122.71   38.79     2    122.67   39.28     2    122.80   37.15     1    122.75   38.93     1
```

Every late interval lies in the first frames of a port (PSN 0 to 3) or
between the first frames of the queues of `any_all_queues`. None lies at a
table link, where the 16-entry cache of release 1.2 had them. Three attempts
were made against the misses, and each is recorded: the 64-entry cache
(descriptor cache record), read windows of 2,048 and 3,072 bytes
(`runs/any-order-window.md`) and a start-up reserve at the MAC
(`runs/startup-hold.md`). The cause left is the bridge's order, in which a
piece can be passed by pieces that became ready after it, so a data read
takes up to 76.5 µs at start-up while the ROB retires in order.

On e423cde the six runs were judged as promised runs with no way to list
them as misses. Commit 97f2090 lists them, and the rates step alone was
run on it in a fresh clone (`make -C tests/tb rates TB_PARALLEL=3`, about
2,400 s beside the end of the run on e423cde). The fourteen other rate runs
passed with the same figures, and the six any-order runs gave the same
rates, intervals and late counts to the last digit, so the first-frame
bound of 38.9 µs excused no interval that 37.5 µs judged. Each is reported
as a listed miss:

```
14 passed, 0 failed, 6 listed misses failed as listed
```

The runs on acc9b32 and ba46dd4 printed the same line.

## 4 Eight seeds

`check_seeds.py` over the eight seeds of the run on ba46dd4, as the seeds
step printed it. The core_clk figure of a stopped seed is the placer's
estimate in its log:

```
seed   core_clk MHz  routing s        left at end  start unit         end unit           logic ns route ns cause    worst core_clk path      result
1            107.18       4459        0 arcs left  port2.desc_unit    port2.desc_unit        2.02     7.31 routing  none (port 2)            pass
2            104.50       4016        0 arcs left  port1.desc_unit    port1.desc_unit        2.21     7.35 routing  none (port 1)            pass
3            106.38       3910        0 arcs left  port0.desc_unit    port0.desc_unit        2.02     7.39 routing  none (port 0)            pass
4            106.55       4169        0 arcs left  port0.xport_unit   port0.xport_unit       1.84     7.55 routing  none (port 0)            pass
5             82.34 3493 stopped    40834 arcs left  -                  -                         -        - -        -                        stopped at the wall-clock limit of 5400 s
6             73.62 3510 stopped    28705 arcs left  -                  -                         -        - -        -                        stopped at the wall-clock limit of 5400 s
7             78.76 3549 stopped    16180 arcs left  -                  -                         -        - -        -                        stopped at the wall-clock limit of 5400 s
8             83.97 3290 stopped    28633 arcs left  -                  -                         -        - -        -                        stopped at the wall-clock limit of 5400 s
check_seeds: listed extra seed 5: stopped at the wall-clock limit of 5400 s
check_seeds: listed extra seed 6: stopped at the wall-clock limit of 5400 s
check_seeds: listed extra seed 7: stopped at the wall-clock limit of 5400 s
check_seeds: listed extra seed 8: stopped at the wall-clock limit of 5400 s
check_seeds: pass (committed seed 1 and seeds 2, 3, 4 of 2, 3, 4)
```

Against the runs on the RTL of e423cde (105.29, 103.32, 99.55 and 108.54
MHz) every seed now meets the 100 MHz aim. The path from port 3's
top-level link-down register into the counter bank, which set seeds 3 and
4 there, is the worst path of no seed. Seeds 1 and 3 end in a descriptor
unit's sequencer state, seed 2 in the scheduler's grant register and seed
4 in the go-back-N state of port 0's transport unit, with 7.31 to 7.55 ns
of routing in 9.33 to 9.57 ns. No worst path crosses between port
regions. All four extra seeds were again stopped at 5,400 s, 16,180 to
40,834 arcs short. No worst path was read beyond the sign-off report.

## 5 Changes against release 1.2

The table gives the changes of function in the RTL and the flow between
release 1.2 (07e3551) and this release, with the review rows that argue
them.

| Change | Unit | Review |
|---|---|---|
| The take writes zero to the consume side's message and segment offsets | descriptor | T19 |
| Each completion record keeps the issue mark of its work request's reads, and the write-back waits only for those | descriptor | T17 |
| The descriptor cache holds 64 entries per queue, queues that hold fewer than 16 are served first and a deeper refill waits while only one fetch slot is free | descriptor | T18 |
| A routed configuration takes its name only after the sign-off, the bitstream needs a passing verdict, and the flash image takes the committed seed's bitstream | flow | T20 |
| A frame sent again after a replay needs no free completion record | descriptor | K1 |

The unit benches, the link model and the top-level tests named in those
rows were run on their branches before the merge. The tests of T17 and
T19 fail on release 1.2, and those of K1 on commit acc9b32 (review rows,
replay with a full completion ring record).

## 6 Not run

Not run by the release: a hold analysis other than nextpnr's, a timing
analysis of the I/O, and the link domains alone out of context, whose RTL
is unchanged. One port out of context was run on the release RTL outside
the release, from `tests/rtl/port/port_ooc.sh` on seeds 1 to 3 (commit
1937124): core_clk 123.21, 124.50 and 124.35 MHz against the 125 MHz aim,
all three below it, every worst path in the descriptor unit's sequencer
and picks (port timing record, Section 14). Findings K2 to K5 of Section
12 of the design review record are not fixed.
