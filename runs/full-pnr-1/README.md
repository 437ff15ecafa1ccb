# Full place and route 1, commit 2adb27a

## What was run

The committed tree of commit 2adb27a was checked out into a separate work
tree and built with `make synth` and `make -k -j4 seeds PNR_FLAGS="--placer
static --timing-allow-fail"`, so seeds 1 to 4 were placed and routed side by
side with nextpnr-ecp5 0.11.1 for the LFE5U-85F in CABGA381 at speed 8, with
`constraints/rnic_top.lpf` and `constraints/rnic_top.sdc`. The allow-fail
flag was given so that every seed would give its figures. `check_timing.py`
therefore failed every seed on that flag alone, besides core_clk, and the
run signs nothing off.

It was the first run of the whole design with every unit built, the register
bus's QUEUE_STATUS registered, and the host link closure of the run before.

## Utilization

The synthesis figures compare with the requirements' estimates as follows.

| Resource | Used | Device | Estimate |
|---|---|---|---|
| LUT4 (with two per carry cell and four per LUT-RAM cell) | 54,982 | 83,640 | 51,800 |
| TRELLIS_COMB after packing | 59,684 | 83,640 | |
| TRELLIS_FF | 34,796 | 83,640 | |
| EBR | 122 | 208 | 142 |
| ROB alone, PDPW16KD in 512 x 36 | 16 | | 16 |

## Clocks

The routed maximum frequencies of seeds 1 to 3 are given below in MHz. Seed 4
was still in router1 after more than an hour, with about 165,000 arcs left,
and was stopped, so this run has three routed seeds.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 93.75 | 83.96 | 81.95 | 86.52 |
| link_rx_clk | 150.0 | 168.29 | 152.58 | 159.13 |
| link_tx_clk | 150.0 | 194.67 | 206.44 | 220.41 |
| eth_tx_clk | 125.0 | 150.51 | 179.15 | 175.22 |
| eth_rx_clk0 | 125.0 | 201.25 | 209.42 | 206.95 |
| eth_rx_clk1 | 125.0 | 194.29 | 214.55 | 201.17 |
| eth_rx_clk2 | 125.0 | 191.98 | 204.79 | 214.32 |
| eth_rx_clk3 | 125.0 | 198.41 | 176.83 | 203.87 |
| clk_ref | 25.0 | 115.66 | 119.79 | 114.35 |

Every path between two clock domains routed within the faster period, and
nextpnr reported no hold (min-delay) violation. Placement took 372 to 510 s
of annealing and routing 926 to 1,151 s per seed.

## Cause

Against the preliminary run, the link clocks now pass on every seed, and
core_clk rose from 75.2 to 82 to 86.5 MHz. Its worst path on every seed is
inside a port's descriptor unit.

    seed 1, 11.91 ns: desc engine step -> ... -> desc slots ready_slot   (2.66 ns logic, 9.25 ns routing)
    seed 2, 12.20 ns: desc engine step -> back control -> ram write data -> link flags   (2.66 / 9.54)
    seed 3, 11.56 ns: desc engine step -> ram_write_data                 (2.19 / 9.36)

These are the same cones that held the descriptor unit at 118 to 133 MHz out
of context: a binary step counter decoded into a wide priority multiplexer,
with about three quarters of the delay in routing, since each descriptor unit
spreads over a sixth of the die.

## Fix

The descriptor unit was restructured with one-hot step and queue copies and a
registered START decision, which took it to 137 to 145 MHz out of context
(`runs/desc-ooc.md`). The next full run carries that change.

![placement](placement.png)

The picture is seed 1, one block per occupied tile, coloured by unit: ports 0
to 3 red, orange, green and blue, the host link purple, the register bus
teal, management and other logic grey.
