# Release 1.1

## 1 Run

Release 1.1 is commit 2fc3cc1. It was made with

    make release

in a fresh clone of that commit with `build/` linked to an empty folder
under `/var/cache`. The Python packages of `requirements-ci.txt` were put in
a virtual environment inside the build folder first, as `.ci/run` does, and
its `python` was given as `PYTHON`. The target runs `scripts/release.py`,
which starts each step once the steps it needs have passed, keeps a log per
step and fails if any step fails or cannot run. The run took 4,423 s
(1 h 14 min) of wall time, and every step passed:

```
commit 2fc3cc162c4f131c2df6938e957f0f4430271d46
total wall time 4423 s

step           result        start     time  command
synth          pass             0s     360s  make synth pins
unit-sizes     pass           362s     117s  make unit-sizes
sim-build      pass             0s      94s  make -C tests/tb sim-build
ci-checks      pass           362s    1132s  make test
seeds          pass           362s    3984s  make seeds
bitstream      pass          4347s       2s  make bitstream
io-delays      pass          4347s       0s  python3 scripts/check_rgmii_delays.py build/pnr/seed1/rnic_top.config
flash-image    pass          4351s      72s  make flash-image flash-image-bad FIELD_BIT=build/pnr/seed1/rnic_top.bit GOLDEN_BIT=build/pnr/seed1/rnic_top.bit
rates          pass            94s    2047s  make -C tests/tb rates TB_PARALLEL=3
directed       pass            94s    1405s  make -C tests/tb coverage TB_PARALLEL=4
netlist        pass           362s    1100s  make -C tests/tb netlist
fourstate      pass             0s      26s  make -C tests/tb fourstate
model          pass             0s    1102s  make model
desc-sweeps    pass             0s     818s  make -C tests/rtl desc-sweeps

release: 14 steps passed, 0 failed or not run
```

CI (`.ci/run`) passed on commit 2fc3cc1 from a clean clone with an empty
HOME in 1,000 s, beside the place and route of the release run, and on
commit 301734d in 1,044 s.

## 2 Figures against the targets

The table gives each release figure of the requirements beside its target.

| Figure | Target | Result | Step |
|---|---|---|---|
| core_clk, committed seed 1 and at least one other | 93.75 MHz | seed 1 105.72, seed 2 107.08, seed 3 100.32, seed 4 101.64 MHz | seeds |
| core_clk aim on the committed seed | 103 MHz (10 % of margin) | 105.72 MHz, 12.8 % | seeds |
| link_rx_clk, link_tx_clk | 150 MHz | 169.81 MHz and above, 174.70 MHz and above | seeds |
| eth_tx_clk, eth_rx_clk0 to 3 | 125 MHz | 151.29 MHz and above, 177.27 MHz and above | seeds |
| clk_ref | 25 MHz | 121.33 MHz and above | seeds |
| Release rule | committed seed and one other pass, all four reported | all four seeds pass (`check_seeds: pass`) | seeds |
| Hold | no violation | nextpnr reported none on any seed | seeds |
| Clock crossings | listed, synchronized, bounded in routed delay | every crossing within the faster period on every seed (`check_timing.py`) | seeds |
| Paths between port regions | none on a worst core_clk path | none on any seed | seeds |
| Routing | every seed routed | 2,302, 2,372, 2,441 and 2,668 s, 0 arcs left at the end on each | seeds |
| Bitstream | packs | packs with `ecppack --compress` (1,715,597 bytes) | bitstream |
| Flash image | built from the routed bitstream, layout checked | layout ok for the image built from seed 1, and every broken image rejected | flash-image |
| RGMII receive delay in the routed configuration | 20 inputs at 39 taps | 20 of 20 inputs at 39 taps, 63 IOLOGIC delays read | io-delays |
| Line rate, every promised run | 122.9 MB/s per port, every interval at 33.32 µs | 122.91 MB/s on every port, longest interval 33.32 µs, in all seven judged runs | rates |
| Weights of Spec. 6.1 | shares within one turn of the formula | 1, 2, 4, 8 and 1, 3, 5, 7: every queue within one turn; 1, 3, 17, 255: the queues of weight 7 or less within one turn, the heavy ones listed (review W9) | rates |
| Line coverage of the RTL | 90 % | 94.7 % | directed |
| Directed top-level tests | all pass | 90 of 90 | directed |
| Descriptor bench, full sweeps | all pass | 275 race points, 65 restore offsets and the two slow tests pass | desc-sweeps |
| Netlist smoke test | passes | 1 of 1 | netlist |
| Four-state run | no unknown control output after reset | 62,000 samples, none unknown | fourstate |
| Protocol models | no error, every broken variant caught | 10 runs pass (longest 193 s against the 300 s limit), 25 broken variants caught | model |
| Fit | LFE5U-85F | 65,292 LUT4 (78.1 %), 43,421 FF, 142 EBR (68.3 %), 2 PLL | synth |
| Unit sizes | reported beside the estimates | 63,151 LUT4 over all copies against 51,800, descriptor unit 7,639 LUT4 and 11 EBR per copy (Spec. 1.2) | unit-sizes |
| CI checks | pass | lint clean, 2,472 unit tests, every RTL smoke test, 2 short top-level tests, 6 of 6 planted faults caught | ci-checks |

## 3 Excerpts

`check_seeds.py` over the four seeds:

```
seed   core_clk MHz  routing s        left at end  worst core_clk path      result
1            105.72       2302        0 arcs left  none (port 1)            pass
2            107.08       2372        0 arcs left  none (port 3)            pass
3            100.32       2441        0 arcs left  none (no port cell)      pass
4            101.64       2668        0 arcs left  none (no port cell)      pass
check_seeds: pass (committed seed 1 and seeds 2, 3, 4 of 2, 3, 4)
```

The clock table of `check_timing.py` for the committed seed, whose every
crossing line also passed:

```
routing: router1, 2302 s, 0 arcs left at the end of routing
clock          target MHz constraint   achieved  result
clk_ref             25.00      25.00     127.44  pass
core_clk            93.75      93.76     105.72  pass
eth_rx_clk0        125.00     125.00     214.87  pass
eth_rx_clk1        125.00     125.00     207.68  pass
eth_rx_clk2        125.00     125.00     216.92  pass
eth_rx_clk3        125.00     125.00     177.27  pass
eth_tx_clk         125.00     125.00     159.44  pass
link_rx_clk        150.00     150.01     177.56  pass
link_tx_clk        150.00     150.01     191.61  pass
check_timing: pass
```

The worst core_clk path of each seed, all of them mostly routing:

| Seed | Path | Logic | Routing | Start and end |
|---|---|---|---|---|
| 1 | 9.46 ns | 1.66 ns | 7.80 ns | port 1's descriptor current row to its queue choices, inside port 1's region |
| 2 | 9.34 ns | 2.10 ns | 7.24 ns | port 3's go-back-N scan to its state register, inside port 3's region |
| 3 | 9.97 ns | 1.12 ns | 8.85 ns | the top-level fence register to the link state machine's reset hold |
| 4 | 9.84 ns | 1.66 ns | 8.18 ns | the link state machine's reset hold logic to its state register |

None of them passes from one port's region into another's. Seeds 3 and 4
end in the link state machine. On seed 3 the path starts at the fence
register that review T12 adds and has 8.85 ns of routing against 1.12 ns of
logic, so the placement of that register, not its logic, sets the figure.
Where the placer put it was not read. The descriptor row logic of seed 1 is the path that limits one
port out of context too (port timing record Section 12). Routing took a
half to three quarters of the time of release 1.0 (3,207 to 6,119 s).

```
check_rgmii_delays: 63 IOLOGIC delays, 20 at 39 taps
check_flash_image: field image IDCODE: ok (0x41113043)
flash-image-bad: every broken image rejected
line coverage 94.7 % meets the 90 % target
fourstate: 62000 samples, 0 with an unknown output
```

The placement of seed 1 is `runs/release-1.1/placement.png`.

The rate table of `check_rates.py`, in MB/s per port with the longest
interval between frame ends in µs and the count of late intervals:

```
run                   frames     ms   port 0 MB/s longest late   ...  verdict
all_queues               128   4.81   122.91  33.32  0   (every port)  meets line rate
one_queue_per_port       128   4.55   122.91  33.32  0   (every port)  meets line rate
one_queue_256            128   4.56   122.91  33.32  0   (every port)  meets line rate
weights                  152   5.37   122.91  33.32  0   (every port)  meets line rate
host_stalls              128   4.81   122.91  33.32  0   (every port)  meets line rate
weights_odd              160   5.63   122.91  33.32  0   (every port)  meets line rate
weights_heavy            220   7.63   122.91  33.32  0   (every port)  meets line rate
segments_128             128   4.57   122.61 to 122.91, longest 33.39 to 43.59        measured
segments_64              128   4.58   122.79 to 122.91, longest 33.32 to 37.55        measured
window_bound             168   6.71   112.39 to 113.86, longest 85.58 to 120.45       measured
```

In the odd-weights run (1, 3, 5 and 7) the shares were 5.7 to 6.8 %,
18.2 to 20.1 %, 29.9 to 32.8 % and 40.9 to 44.7 % against 6.2, 18.8, 31.2
and 43.8 % by the formula. In the heavy run the weight-17 and weight-255
queues took 35.6 to 42.1 % of the grants each, with turns of 8 to 11
frames, against 6.2 and 92.4 % by the formula, because a queue meets its
WINDOW of 8 inside a turn (review W9). Those two are listed, not judged.

## 4 Failed or not run

The first release run was made on commit 301734d in the same way and
failed on the seeds. Every other step passed: synthesis, unit sizes, the
CI checks, the rate runs, the directed tests at 94.7 % coverage, the full
descriptor sweeps, the netlist smoke test, the four-state run and the
protocol models. Seeds 2 and 3 routed and missed core_clk at 86.65 and
93.73 MHz, each on a path from port 2's descriptor status through the OR of
its queue status bits across the die into the register read logic, the
path that the tenth full run had shown on the same RTL before the
descriptor split (full place and route record 10). Seeds 1 and 4 were
stopped after 3,543 and 3,425 s of routing with 33,368 and 30,349 arcs
left, once commit 2fc3cc1 had registered those bits and its run had
started.

```
seed   core_clk MHz  routing s        left at end  result
1             73.69 3543 stopped    33368 arcs left  no sign-off result
2             86.65       3213        0 arcs left  ERROR: ... core_clk: 86.65 MHz (FAIL at 93.76 MHz)
3             93.73       3096        0 arcs left  ERROR: ... core_clk: 93.73 MHz (FAIL at 93.76 MHz)
4             73.35 3425 stopped    30349 arcs left  no sign-off result
check_seeds: FAIL committed seed 1 fails the sign-off
```

The figure for a stopped seed is the placer's estimate. When nextpnr ends
on a missed clock, the place and route rule stops before its timing check
and placement picture, so those were run by hand on the reports of the
failed seeds for this record.

Not run by the release: a hold analysis other than nextpnr's, a timing
analysis of the I/O (the budgets of Section 12 are computed by hand), the
link receive side alone out of context (host link timing record Section 5,
on the RTL before the training-timeout cause fix of review T10), and the
one-port out-of-context run, which was made on the same commit outside
the release (port timing record Section 12). nextpnr's router1 has no
overused-wire count, so the arcs left at the end of routing are reported
instead.
