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

## 4 State after the run on 470bd61

No release run had passed on the RTL of the start-up reserve, so release
1.3 (RTL 1937124) stayed the released design. The RTL of 3f5e167 had not
been placed and routed in the full chip, so its eth_tx_clk figure was that
of the unit alone. The test figures of the run
above are those of 470bd61: 29 rate runs passed with one listed miss, 115
of 115 directed tests with 94.8 % line coverage, 103 of 103 hold points,
2,587 unit tests, the descriptor sweeps, the netlist smoke test, the
four-state run and the protocol models. Synthesis gave 66,742 LUT4
(79.8 %), 43,152 flip-flops (51.6 %) and 190 EBR (91.3 %), and the units
alone 64,229 LUT4 against 51,800.

## 5 Run on a74775f

`make release` was run on commit a74775f, which adds to 3f5e167 the ROB
change for an OK piece of length 0 (Spec. 4.4), in a fresh clone with
`build/` linked to an empty folder and the packages of
`requirements-ci.txt` in `build/ci-venv`, whose `bin` was put on `PATH`.
All 15 steps passed in 12,082 s (`release-1.4/a74775f/summary.txt`):

```
step           result        start     time  command
synth          pass             0s     588s  make synth pins
unit-sizes     pass           590s     300s  make unit-sizes
sim-build      pass             0s     175s  make -C tests/tb sim-build
ci-checks      pass           590s    3633s  make test
seeds          pass           590s   11335s  make seeds-all
bitstream      pass         11926s       8s  make bitstream
io-delays      pass         11926s       1s  python3 scripts/check_rgmii_delays.py build/pnr/seed1/rnic_top.config
flash-image    pass         11934s     147s  make flash-image flash-image-bad ...
rates          pass           176s    6587s  make -C tests/tb rates TB_PARALLEL=3
directed       pass           176s    4365s  make -C tests/tb coverage TB_PARALLEL=4
hold-sweeps    pass           176s    4722s  make -C tests/tb hold-sweeps TB_PARALLEL=2
netlist        pass           590s    2566s  make -C tests/tb netlist
fourstate      pass             0s     54s  make -C tests/tb fourstate
model          pass             0s    5048s  make model
desc-sweeps    pass             0s    2959s  make -C tests/rtl desc-sweeps
```

Two attempts before it stopped at once and are not counted: the first
found no `rumur` for `make model`, and the second no `cocotb-config` on
`PATH`. The README now gives both. For most of the run the machine also
ran the traces of the sixteen-queue wait record, the zero-piece doorbell
runs, a `make rates` and CI on later commits, at a load of 20 to 25 on 15
cores until midnight, so every step took longer than in release 1.3 and
routing took 7,015 to 8,247 s against 3,910 to 4,459 s.

`check_seeds.py` over the eight seeds (`release-1.4/a74775f/seeds-all.txt`):

```
seed   core_clk MHz  routing s        left at end  start unit         end unit           logic ns route ns cause    result
1            105.54       8110        0 arcs left  port2.desc_unit    port2.desc_unit        2.02     7.46 routing  pass
2            109.13       8247        0 arcs left  registers          host_link              1.84     7.33 routing  pass
3            108.51       7162        0 arcs left  event_counters     event_counters         1.66     7.56 routing  pass
4            106.44       7015        0 arcs left  host_link          host_link              1.48     7.92 routing  pass
5             79.42 1784 stopped   111277 arcs left  ...  stopped at the wall-clock limit of 5400 s
check_seeds: pass (committed seed 1 and seeds 2, 3, 4 of 2, 3, 4)
```

| Clock (MHz)  | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.3, lowest |
|--------------|--------|--------|--------|--------|--------|---------------------|
| core_clk     | 93.75  | 105.54 | 109.13 | 108.51 | 106.44 | 104.50              |
| eth_tx_clk   | 125    | 146.18 | 149.72 | 156.89 | 143.99 | 156.62 (Ethernet)   |
| eth_rx_clk0-3| 125    | 186.43 | 187.06 | 176.24 | 197.39 | 156.62 (Ethernet)   |
| link_rx_clk  | 150    | 181.46 | 181.29 | 175.87 | 166.83 | 163.99 (link)       |
| link_tx_clk  | 150    | 184.88 | 190.33 | 190.51 | 197.86 | 163.99 (link)       |

The receive row gives the lowest of the four RGMII receive clocks of each
seed. eth_tx_clk, which missed on seeds 1 and 4 of the run on 470bd61
(124.58 and 114.30 MHz), now has 15 % of margin or more, and the fix of
Section 3 holds in the full chip. It is still below release 1.3's figure,
because the hold and the count compare lie before the MAC's start. The
committed seed's core_clk is 1.6 MHz below release 1.3's 107.18 MHz, on a
path inside port 2's descriptor engine that the changes since release 1.3
do not touch. The RGMII delay check found 20 of the 63 IOLOGIC delays at
the 39 taps of the budget, the bitstream of seed 1 packed from its
signed-off configuration, and the flash image passed its layout check with
both bad images rejected. `release-1.4/a74775f/placement-seed1.png` is the
placement of seed 1.

The test steps, on the testbench of a74775f: 29 rate runs passed and
`test_rate_any_order_all_queues` failed as its listed miss (38.99 µs on
port 2), with every doorbell run at or above release 1.3's figures; 115 of
115 directed tests with 94.8 % line coverage; 103 of 103 hold points; 2,587
unit tests; the descriptor sweeps; the netlist smoke test; the four-state
run (62,000 samples, none unknown); and the protocol models, 30 runs
passing (the longest 449 s of wall time) and 35 broken variants caught.
Synthesis gave 66,777 LUT4 (79.8 %), 43,156 flip-flops (51.6 %) and 190
EBR (91.3 %), and the units alone 64,265 LUT4 against 51,800.

## 6 Testbench after a74775f

The commits after a74775f change the testbench, scripts and documents only.
2888198 adds the zero-piece doorbell runs (zero-piece doorbell record), and
cf489c8 takes a read's end at the piece that completes it (sixteen-queue
wait record), which excuses the late interval of the sixteen-queue load and
empties `RATE_MISSES`. `make -C tests/tb rates TB_PARALLEL=4` on d1c863c,
the RTL of a74775f with that testbench, passed 34 of 34 runs in 58 min
(`release-1.4/a74775f/rates-d1c863c.txt`):

```
any_order_2               18   0.97  ...  119.74   48.32     1  meets line rate
any_all_queues           128   4.79  ...  122.75   38.99     1  ...  meets line rate
zero_piece_1               0   1.62     96.42   74.48     7   ...  judged below
any_order_2             3     0     1     0     2    48.32  excused, data read of port 3 at 0x803ca00, MRD at 313.78 us, 88.45 us
any_all_queues          2     1     0     2     0    38.99  excused, data read of port 2 at 0x811f275, MRD at 425.29 us, 85.28 us
```

Every other figure of the 30 runs that both testbenches share is the same
as in the release's rate step, but the descriptor fetch figures of the
random-order runs, which the new read end lengthens (up to 83.86 µs, mean
26.88 µs, in the sixteen-queue load). CI (`.ci/run`) passed on d1c863c in
2,408 s from a clean clone with an empty HOME, beside the release run.

## 7 Not run

The placement of seeds 5 to 8 was stopped at the extra seeds' limit, as in
every earlier release. The port and transport units were not timed out of
context on a74775f; the transport unit's figures of Section 3 are those of
3f5e167, whose RTL a74775f shares. No release run was made on d1c863c,
whose RTL is that of a74775f.

## 8 Start path on cadd08d

On the RTL of a74775f one port alone (`tests/rtl/port/port_ooc.sh 1 2`,
run on 06ca225) missed the 167 MHz aim of eth_tx_clk with 162.60 and
155.81 MHz. Both worst paths leave the whole-frame count, run through two
carry chains, the subtraction that gives the frames whole (line 160 of the
frame FIFO) and the compare of the frame behind (line 162), and end at the
MAC's start and the RAM's read enable:

```
logic  0.35  3.11 ...frame_fifo.read_start_LUT4_Z_D_CCU2C_COUT$CCU2_COMB0.FCO   xport_frame_fifo.sv:162
logic  0.18  3.89 ...frame_fifo.read_start_LUT4_Z.F
routing 1.14 5.03 Net xport_unit.frame_take
setup  0.26  6.15 ...frame_fifo.ram.gen_lane[0].ram.CEB
2.49 ns logic, 3.66 ns routing
```

The available flag is an inequality of the counts since 3f5e167, but the
mapper found it in the subtractor's carry chain, which the frame-behind
test needs, and shared the chain. cadd08d forms the frame behind as two
equality tests, the count differing from the frames taken and from one
more, so no subtractor is left to share. `tests/rtl/xport/fifo_equiv.sh
06ca225` proves the FIFO equal (1,345 equivalences), and it fails when the
frame behind is planted as a compare against two frames more. The transport
bench passed 46 of 46.

| Run (eth_tx_clk aim 167 MHz) | 06ca225, seed 1 | 06ca225, seed 2 | cadd08d, seed 1 | cadd08d, seed 2 |
|------------------------------|-----------------|-----------------|-----------------|-----------------|
| One port, eth_tx_clk         | 162.60          | 155.81          | 186.81          | 193.87          |
| One port, core_clk (125)     | 130.58          | 123.82          | 124.67          | 115.06          |
| Transport unit, eth_tx_clk   | not run         | not run         | 170.18          | 191.94          |

The transport unit's worst eth_tx_clk path on seed 1 of cadd08d runs from
the MAC's beat logic to the FIFO's read advance, six LUT levels with 4.40 ns
of its 5.88 ns in routing, and does not touch the counts. No one-port core_clk path touches the frame
FIFO, and routing takes 5.18 to 6.68 ns of each. On seed 2 both commits end
in the descriptor engine. On seed 1, 06ca225 ends in the record count of
the descriptor slots and cadd08d runs from the framer into the go-back-N
state. The core_clk spread between the two commits is therefore that of
placement.

## 9 Run on cfc1ae8

`make release` was run on commit cfc1ae8, whose RTL is that of cadd08d, in
a fresh clone with `build/` linked to an empty folder and the packages of
`requirements-ci.txt` in `build/ci-venv`, whose `bin` was put on `PATH`.
All 15 steps passed in 8,604 s (`release-1.4/cfc1ae8/summary.txt`):

```
step           result        start     time  command
synth          pass             0s     448s  make synth pins
ci-checks      pass           450s    2003s  make test
seeds          pass           450s    8055s  make seeds-all
bitstream      pass          8506s       3s  make bitstream
io-delays      pass          8506s       0s  python3 scripts/check_rgmii_delays.py build/pnr/seed1/rnic_top.config
flash-image    pass          8510s      94s  make flash-image flash-image-bad ...
rates          pass            98s    4244s  make -C tests/tb rates TB_PARALLEL=3
directed       pass            98s    2732s  make -C tests/tb coverage TB_PARALLEL=4
model          pass             0s    3287s  make model
release: 15 steps passed, 0 failed or not run
```

The machine also ran the directed coverage run of 667d9f8, CI on
06ca225 and 120729e, the unit benches of the side-by-side timing and
out-of-context runs of one port, at a load of 4 to 41 on 15 cores.

`check_seeds.py` over the eight seeds (`release-1.4/cfc1ae8/seeds-all.txt`):

```
seed   core_clk MHz  routing s        left at end  start unit         end unit           logic ns route ns cause    result
1            111.68       5708        0 arcs left  host_link          completion_router      1.66     7.30 routing  pass
2            104.91       5790        0 arcs left  port2.desc_unit    port2.desc_unit        1.83     7.70 routing  pass
3            107.15       5388        0 arcs left  port2.desc_unit    port2.desc_unit        2.02     7.32 routing  pass
4            109.85       5015        0 arcs left  port3              event_counters         1.30     7.81 routing  pass
5             83.62 3237 stopped    68367 arcs left  ...  stopped at the wall-clock limit of 5400 s
check_seeds: pass (committed seed 1 and seeds 2, 3, 4 of 2, 3, 4)
```

The table below compares the clocks with the run on a74775f and with
release 1.3.

| Clock (MHz)   | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | a74775f, lowest | Release 1.3, lowest |
|---------------|--------|--------|--------|--------|--------|-----------------|---------------------|
| core_clk      | 93.75  | 111.68 | 104.91 | 107.15 | 109.85 | 105.54          | 104.50 (seed 1 107.18) |
| eth_tx_clk    | 125    | 159.69 | 157.51 | 159.18 | 160.46 | 143.99          | 156.62 (Ethernet)   |
| eth_rx_clk0-3 | 125    | 164.93 | 163.45 | 176.18 | 169.92 | 176.24          | 156.62 (Ethernet)   |
| link_rx_clk   | 150    | 179.31 | 171.91 | 171.14 | 184.03 | 166.83          | 163.99 (link)       |
| link_tx_clk   | 150    | 181.88 | 169.09 | 192.16 | 180.44 | 184.88          | 163.99 (link)       |

The receive row gives the lowest of the four RGMII receive clocks of each
seed. eth_tx_clk is at 157.51 MHz or more on every seed, above release
1.3's 156.62, so the equality tests of Section 8 hold in the full chip. The
committed seed's core_clk is 111.68 MHz, 19.1 % above 93.75, on a path from
the host link into the completion router. Seeds 2 and 3 end in port 2's
descriptor engine, as seed 1 did on a74775f, with 7.3 to 7.7 ns of routing.
Routing took 5,015 to 5,790 s per seed. Seeds 5 to 8 were stopped at the
extra seeds' limit with 30,938 to 69,755 arcs left. The RGMII delay check
found 20 of the 63 IOLOGIC delays at the 39 taps of the budget, the
bitstream of seed 1 packed from its signed-off configuration, and the flash
image passed its layout check with both bad images rejected.
`release-1.4/cfc1ae8/placement-seed1.png` is the placement of seed 1.

The test steps ran on the testbench of cfc1ae8, which does not yet hold the
four reserve tests of the directed set: 34 of 34 rate runs passed with no
listed miss and every figure of the rate table equal to that of the run on
d1c863c (`release-1.4/cfc1ae8/rates.txt`); 115 of 115 directed tests with
94.8 % line coverage (5,104 of 5,382 lines); 103 of 103 hold points; 2,608
unit tests; the descriptor sweeps; the netlist smoke test; the four-state
run (62,000 samples, none unknown); and the protocol models, 30 runs
passing (the longest 295 s of wall time) and 35 broken variants caught. The directed set of 667d9f8 with the reserve tests gives 94.9 %
(start-up reserve directed record, Section 6). Synthesis gave 66,709 LUT4
(79.8 %), 43,156 flip-flops (51.6 %) and 190 EBR (91.3 %), 68 LUT4 fewer
than on a74775f and 639 more than release 1.3's 66,070, and the units alone
64,225 LUT4 against 51,800.

| Figure                     | Release 1.3 | a74775f   | cfc1ae8   |
|----------------------------|-------------|-----------|-----------|
| core_clk, committed seed   | 107.18 MHz  | 105.54    | 111.68    |
| core_clk, lowest of four   | 104.50 MHz  | 105.54    | 104.91    |
| eth_tx_clk, lowest of four | 156.62 MHz  | 143.99    | 157.51    |
| Line coverage              | 94.9 %      | 94.8      | 94.8 (94.9 on 667d9f8) |
| LUT4                       | 66,070      | 66,777    | 66,709    |

## 10 Not run on cfc1ae8

The placement of seeds 5 to 8 was stopped at the extra seeds' limit, as in
every earlier release. The reserve tests of the directed set and
`hold_pieces` came after cfc1ae8, so the release's directed step did not
run them. One port alone was timed on cadd08d on seeds 1 to 3 (Section 8
and the README's known issues), and the transport unit alone on seeds 1
and 2.
