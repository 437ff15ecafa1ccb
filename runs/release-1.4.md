# Release 1.4 run

## 1 Run on 470bd61

`make release` was run on commit 470bd61 in a fresh clone with `build/`
linked to an empty folder under `/var/cache`, and with the packages of
`requirements-ci.txt` in a virtual environment inside the build folder,
whose `python` was given as `PYTHON`. It took 7,185 s, and 11 of its 15
steps passed. The seeds step failed, so the bitstream, the RGMII delay
check and the flash image did not run (`release-1.4/470bd61/summary.txt`):

```
step           result        start     time  command
synth          pass             0s     321s  make synth pins
unit-sizes     pass           322s     141s  make unit-sizes
sim-build      pass             0s     103s  make -C tests/tb sim-build
ci-checks      pass           322s    1596s  make test
seeds          FAIL           322s    6860s  make seeds-all
bitstream      not run       7183s       0s  make bitstream
io-delays      not run       7183s       0s  python3 scripts/check_rgmii_delays.py build/pnr/seed1/rnic_top.config
flash-image    not run       7183s       0s  make flash-image flash-image-bad FIELD_BIT=build/pnr/seed1/rnic_top.bit GOLDEN_BIT=build/pnr/seed1/rnic_top.bit
rates          pass           104s    3552s  make -C tests/tb rates TB_PARALLEL=3
directed       pass           104s    2208s  make -C tests/tb coverage TB_PARALLEL=4
hold-sweeps    pass           104s    2451s  make -C tests/tb hold-sweeps TB_PARALLEL=2
netlist        pass           322s    1230s  make -C tests/tb netlist
fourstate      pass             0s      31s  make -C tests/tb fourstate
model          pass             0s    2789s  make model
desc-sweeps    pass             0s    1142s  make -C tests/rtl desc-sweeps
```

This is the first layout of the start-up reserve of d2c278c and of the
spread-read condition of 470bd61.

## 2 Seeds

`check_seeds.py` over the eight seeds (`release-1.4/470bd61/seeds-all.txt`):

```
seed   core_clk MHz  routing s        left at end  ...  result
1            108.79       5118        0 arcs left  ...  eth_tx_clk at 124.58 MHz against its constraint of 125.00 MHz
2            108.52       5233        0 arcs left  ...  pass
3             99.22       4848        0 arcs left  ...  pass
4            108.51       5222        0 arcs left  ...  eth_tx_clk at 114.30 MHz against its constraint of 125.00 MHz
5             80.33 3763 stopped    41499 arcs left ... stopped at the wall-clock limit of 5400 s
check_seeds: listed seed 3, core_clk 99.22 MHz below 100 MHz
check_seeds: FAIL committed seed 1 fails the sign-off
```

Every other clock met its target on seeds 1 to 4, and every crossing was
within its bound. On release 1.3 eth_tx_clk reached 156.62 MHz and above.
The worst eth_tx_clk path of seed 1 (8.03 ns) and of seed 4 (8.75 ns) runs
from the Gray count of whole frames that crosses into `eth_tx_clk`, through
the subtraction that gives the frames whole, the frame-behind test and the
reserve's hold, to the MAC's start and the frame FIFO RAM's read enable
(CEB):

```
clk-to-q 0.40 0.40 ports[0]...frame_fifo.committed_crossing.dest_gray...Q
logic    0.29 2.08 ports[0]...frame_fifo.committed_crossing.dest_gray..._CCU2C_S1$CCU2_COMB1.F
logic    0.18 4.26 ports[0]...frame_fifo.filling_sync.meta..._LUT4_D.F
logic    0.18 5.10 ports[0]...frame_fifo.read_start_LUT4_Z.F
logic    0.18 7.05 ports[0]...frame_fifo.ram.read_enable_LUT4_Z.F
setup    0.26 8.03 ports[0]...frame_fifo.ram.gen_lane[0].ram.CEB
```

Release 1.3 had only the frame count on this path. The reserve put the
frame-behind test and the hold between the count and the start, and no
out-of-context run of the transport unit was made after d2c278c that would
have shown it.

## 3 Fix

Three changes were tried on the transport unit alone
(`tests/rtl/xport/ooc.sh`, eth_tx_clk aimed at 167 MHz, seeds 1 and 2):

| Commit  | Change                                                   | eth_tx_clk, seeds 1 and 2 | core_clk       |
|---------|----------------------------------------------------------|---------------------------|----------------|
| 470bd61 | none (the layout above)                                  | 159.82, 146.86 MHz, fail  | 145.75, 154.20 |
| e16acb7 | frame count and hold registered before the start         | 190.33, 205.68 MHz        | 144.59, 143.58 |
| c93da87 | hold registered before the start                         | 153.35, 153.00 MHz, fail  | 150.08, 140.94 |
| 3f5e167 | c93da87, and the frame test as a compare of the counts   | 180.64, 177.24 MHz        | 143.88, 155.98 |

e16acb7 starts every frame one `eth_tx_clk` cycle later than it becomes
whole. In `make rates` on it, `doorbell_8_ack_10` fell to 55.03 MB/s on
port 3 against the floor of 55.10 and `doorbell_one_port_1` had a boundary
of 74.48 µs against 73.92, while the directed set passed 115 of 115 and the
hold sweeps 103 of 103. c93da87 registers only the hold, so a frame starts
in the cycle it is seen whole as on release 1.3, and the hold acts one
cycle late. 3f5e167 forms "a frame is available" as the inequality of the
whole-frame count and the frames taken, instead of a subtraction and a test
for zero. `tests/rtl/xport/fifo_equiv.sh c93da87` proves the frame FIFO of
3f5e167 equal to that of c93da87 (1,353 equivalences, `equiv_status
-assert`), and it fails when the compare is planted inverted.

```
470bd61  ERROR: Max frequency for clock 'eth_tx_clk': 146.86 MHz (FAIL at 167.00 MHz)
3f5e167  Info: Max frequency for clock 'eth_tx_clk': 177.24 MHz (PASS at 167.00 MHz)
```

The test runs of c93da87, run in a fresh clone beside each other: `make
-C tests/tb rates TB_PARALLEL=6` 29 passed and `test_rate_any_order_all_queues`
failed as its listed miss, with every doorbell run at or above release
1.3's figures; `make -C tests/tb all` 115 of 115; `make -C tests/tb
hold-sweeps` 103 of 103. CI passed on c93da87 in 1,664 s. On 3f5e167 only
the transport tests (46 of 46) and the equivalence check ran.

## 4 Not run

No release run has passed on the RTL of the start-up reserve, so release
1.3 (RTL 1937124) stays the released design. The RTL of 3f5e167 has not
been placed and routed in the full chip, so its eth_tx_clk figure is that
of the unit alone. The test figures of the run
above are those of 470bd61: 29 rate runs passed with one listed miss, 115
of 115 directed tests with 94.8 % line coverage, 103 of 103 hold points,
2,587 unit tests, the descriptor sweeps, the netlist smoke test, the
four-state run and the protocol models. Synthesis gave 66,742 LUT4
(79.8 %), 43,152 flip-flops (51.6 %) and 190 EBR (91.3 %), and the units
alone 64,229 LUT4 against 51,800.
