# Release 1.3

## 1 Run

The RTL of release 1.3 is that of commit e423cde. `make release` was run on
that commit in a fresh clone with `build/` linked to an empty folder under
`/var/cache`, and with the packages of `requirements-ci.txt` in a virtual
environment inside the build folder, whose `python` was given as `PYTHON`.
It took 7,373 s (2 h 3 min), and 14 of its 15 steps passed:

```
commit e423cde0f5fb72df5321bd331c40b756c1f8ade9
total wall time 7373 s

step           result        start     time  command
synth          pass             0s     352s  make synth pins
unit-sizes     pass           354s     196s  make unit-sizes
sim-build      pass             0s      96s  make -C tests/tb sim-build
ci-checks      pass           354s    1980s  make test
seeds          pass           354s    6923s  make seeds-all
bitstream      pass          7279s       3s  make bitstream
io-delays      pass          7279s       1s  python3 scripts/check_rgmii_delays.py build/pnr/seed1/rnic_top.config
flash-image    pass          7283s      90s  make flash-image flash-image-bad FIELD_BIT=build/pnr/seed1/rnic_top.bit GOLDEN_BIT=build/pnr/seed1/rnic_top.bit
rates          FAIL            98s    4106s  make -C tests/tb rates TB_PARALLEL=3
directed       pass            98s    2556s  make -C tests/tb coverage TB_PARALLEL=4
hold-sweeps    pass            98s    3177s  make -C tests/tb hold-sweeps TB_PARALLEL=2
netlist        pass           354s    1759s  make -C tests/tb netlist
fourstate      pass             0s      20s  make -C tests/tb fourstate
model          pass             0s    3613s  make model
desc-sweeps    pass             0s    1477s  make -C tests/rtl desc-sweeps

release: 14 steps passed, 1 failed or not run
```

The rates step failed on the six runs with completions in any order. Every
other rate run passed, and those six missed line rate as the earlier runs
had shown (Section 3). On e423cde they were judged as promised runs with no
way to list them as misses, so the step could not pass while they miss.
Commit 97f2090 lists them as misses of `make rates`: each is still judged as
a promised run and must miss, and one that meets line rate fails the check.
It changes no RTL, constraint or synthesis script. The rates step alone was
then run on 97f2090 in another fresh clone (Section 3). `make release` was
not run again on 97f2090, because the four extra seeds, stopped at their
limit, would be routed again for up to 5,400 s each, and that run was not
made. No single commit therefore has a full passing `make
release` run.

The machine also ran CI, rate and simulation runs during the release, at a
load average of 14 to 40.

## 2 Figures against the targets

The table gives each release figure beside its target.

| Figure | Target | Result | Step |
|---|---|---|---|
| core_clk, committed seed 1 and at least one other | 93.75 MHz | seed 1 105.29, seed 2 103.32, seed 3 99.55, seed 4 108.54 MHz | seeds |
| core_clk aim on the committed seed | 103 MHz (10 % of margin) | 105.29 MHz, 12.3 % | seeds |
| core_clk aim on seeds 1 to 8 | 100 MHz | seed 3 at 99.55 MHz, listed; seeds 5 to 8 stopped at their limit of 5,400 s with 12,818 to 35,635 arcs left (Section 4) | seeds |
| link_rx_clk, link_tx_clk | 150 MHz | 174.19 MHz and above, 167.42 MHz and above | seeds |
| eth_tx_clk, eth_rx_clk0 to 3 | 125 MHz | 153.14 MHz and above, 188.15 MHz and above | seeds |
| clk_ref | 25 MHz | 120.93 MHz and above | seeds |
| Release rule | committed seed and one other pass, all four reported | all four seeds pass (`check_seeds: pass`) | seeds |
| Hold | no violation | nextpnr reported none on seeds 1 to 4 | seeds |
| Clock crossings | listed, synchronized, bounded in routed delay | every crossing within the faster period on seeds 1 to 4 (`check_timing.py`) | seeds |
| Paths between port regions | none on a worst core_clk path | none on seeds 1 to 4 | seeds |
| Routing | every seed routed | seeds 1 to 4 in 2,977 to 4,997 s with 0 arcs left; seeds 5 to 8 stopped | seeds |
| Bitstream | packs, from a signed-off configuration | packs with `ecppack --compress` (1,848,194 bytes) after the sign-off of seed 1 | bitstream |
| Flash image | built from the routed bitstream, layout checked | layout ok for the image built from seed 1, and every broken image rejected | flash-image |
| RGMII receive delay in the routed configuration | 20 inputs at 39 taps | 20 of 20 inputs at 39 taps, 63 IOLOGIC delays read | io-delays |
| Line rate, every promised run with a bridge in request order | 122.9 MB/s per port, every interval at 33.32 µs | 122.91 MB/s on every port, longest interval 33.32 µs, in all seven runs | rates |
| Line rate with completions in any order | every interval after the first frames at 33.33 µs | missed in all six runs, 117.50 to 122.91 MB/s per port, intervals up to 71.58 µs (Section 3) | rates |
| Pending doorbell runs | measured, no rate promised | batches of 8: 55.10 to 55.26 MB/s (ACKs after 10 µs) and 39.22 to 39.32 MB/s (40 µs); batches of 32: 93.40 to 94.63 and 79.98 to 80.95 MB/s | rates |
| Line coverage of the RTL | 90 % | 94.9 % | directed |
| Directed top-level tests | all pass | 113 of 113, no listed miss | directed |
| Top-level hold sweeps | all pass, both sides of each reached race | 103 of 103, `ack_around_request_at` listed as unreached | hold-sweeps |
| Descriptor bench, full sweeps | all pass | 346 race points pass and the 3 listed misses fail as listed, 65 restore offsets and the two slow tests pass | desc-sweeps |
| Netlist smoke test | passes | 1 of 1 | netlist |
| Four-state run | no unknown control output after reset | 62,000 samples, none unknown | fourstate |
| Protocol models | no error, every broken variant caught | 28 runs pass (longest 386 s of wall time and 345 s of CPU over its threads), 34 broken variants caught | model |
| Fit | LFE5U-85F | 65,995 LUT4 (78.9 %), 42,952 FF (51.4 %), 190 EBR (91.3 %) | synth |
| Unit sizes | reported beside the estimates | 63,873 LUT4 over all copies against 51,800, descriptor unit 7,791 LUT4 and 23 EBR per copy (Spec. 1.2) | unit-sizes |
| CI checks | pass | lint clean, 2,528 unit tests, every RTL smoke test, 2 short top-level tests and 5 hold points, 6 of 6 planted faults caught | ci-checks |

## 3 Rates with completions in any order

In the release run the six any-order runs gave the figures below, from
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

The rates step alone on commit 97f2090, in a fresh clone:
`make -C tests/tb rates TB_PARALLEL=3` took about 2,400 s of wall time
beside the end of the release run.
The fourteen other rate runs passed with the figures of the release run,
and the six any-order runs gave the same rates, intervals and late counts
as in the release run to the last digit, so the first-frame bound of 38.9
µs excused no interval that 37.5 µs judged. Each is now reported as a
listed miss:

```
14 passed, 0 failed, 6 listed misses failed as listed
```

## 4 Eight seeds

`check_seeds.py` over the eight seeds, as the seeds step printed it. The
core_clk figure of a stopped seed is the placer's estimate in its log:

```
seed   core_clk MHz  routing s        left at end  start unit         end unit           logic ns route ns cause    worst core_clk path      result
1            105.29       4406        0 arcs left  host_link          host_link              1.66     7.84 routing  none (no port cell)      pass
2            103.32       2977        0 arcs left  port1              port1.desc_unit        2.02     7.66 routing  none (port 1)            pass
3             99.55       4997        0 arcs left  port3              event_counters         1.66     8.39 routing  none (port 3)            pass
4            108.54       3610        0 arcs left  port3              event_counters         1.66     7.56 routing  none (port 3)            pass
5             85.48 3482 stopped    28256 arcs left  -                  -                         -        - -        -                        stopped at the wall-clock limit of 5400 s
6             80.37 3425 stopped    35635 arcs left  -                  -                         -        - -        -                        stopped at the wall-clock limit of 5400 s
7             71.15 3555 stopped    12818 arcs left  -                  -                         -        - -        -                        stopped at the wall-clock limit of 5400 s
8             79.42 3340 stopped    30993 arcs left  -                  -                         -        - -        -                        stopped at the wall-clock limit of 5400 s
check_seeds: listed seed 3, core_clk 99.55 MHz below 100 MHz
check_seeds: listed extra seed 5: stopped at the wall-clock limit of 5400 s
check_seeds: listed extra seed 6: stopped at the wall-clock limit of 5400 s
check_seeds: listed extra seed 7: stopped at the wall-clock limit of 5400 s
check_seeds: listed extra seed 8: stopped at the wall-clock limit of 5400 s
check_seeds: pass (committed seed 1 and seeds 2, 3, 4 of 2, 3, 4)
```

Against release 1.2 the committed seed fell from 110.47 to 105.29 MHz and
routing took 2,977 to 4,997 s against 2,180 to 3,483 s. The design now uses
190 of the 208 EBR, 48 more for the descriptor caches, and row 46 of the
block RAM is shared by all four port regions (floorplan). Seed 1 ends in
the host link's transmit FIFO read-pointer crossing, seed 2 in port 1's
descriptor unit, and seeds 3 and 4 on the path of release 1.2 from port 3's
top-level link-down register into the counter bank, which set seed 3 at
99.55 MHz, 8.39 ns of its 10.05 ns in routing. All four extra seeds were
stopped at 5,400 s, 12,818 to 35,635 arcs short, where release 1.2 routed
three of them. No worst path was read beyond the sign-off report, and no
register stage was added.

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

The unit benches, the link model and the top-level tests named in those
rows were run on the branches and again on the merged tree before this
run. The tests of T17 and T19 fail on release 1.2 (review rows).

## 6 Not run

Not run by the release: a hold analysis other than nextpnr's, a timing
analysis of the I/O, and the link domains alone out of context, whose RTL
is unchanged. One port out of context was run on the release RTL outside
the release, from `tests/rtl/port/port_ooc.sh` on seeds 1 to 3 (commit
394fd87, the RTL of e423cde): core_clk 131.16, 123.50 and 122.59 MHz
against the 125 MHz aim, seeds 2 and 3 below it. Its worst paths were not
read. The review of Section 12 of the design review record was made after
the release commit; its findings K1 to K5 are not fixed. After e423cde the
testbench's first-frame bound moved from 37.5 to 38.9 µs of queued
completions (Spec. 11.9), and the three isolation tests that use it and
the two status tests passed again on 222e0d4; the release run judged with the
older and stricter figure.
