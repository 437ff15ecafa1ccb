# Full place and route, preliminary design

## What was run

The whole design was synthesized with `synth_ecp5 -nowidelut` and placed
and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8
--placer static --seed 1`), with `constraints/rnic_top.lpf` and
`constraints/rnic_top.sdc`. The run used `--timing-allow-fail` so that it
would give figures, and it therefore decided nothing about sign-off.

The RTL was that of commit 7286e5c for the link, datapath, transport and
management units, with the register bus and descriptor unit taken from
work in progress that was not yet committed. The register bus had no
management sub-bus yet, so the top level was a copy with that sub-bus tied
off. Synthesis took 317 s, placement 362 s of annealing after the static
placer, and routing 856 s.

## Utilization

The table below compares the utilization with the requirements' estimate.

| Resource | Used | Device | Estimate |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry halves and RAM) | 53,923 | 83,640 | 51,800 LUTs |
| TRELLIS_FF | 30,441 | 83,640 | |
| EBR (DP16KD and PDPW16KD) | 118 | 208 | 142 |
| TRELLIS_RAMW | 818 | 10,455 | |
| EHXPLLL | 2 | 4 | |
| IOLOGIC | 63 | 224 | |
| DCCA (global clocks) | 9 | 56 | |

## Clocks

Every clock was constrained, the PLL and CLKDIVF outputs by derivation
from the input clocks. The routed figures were as follows.

| Clock | Target MHz | Routed MHz | Result |
|---|---|---|---|
| core_clk | 93.75 | 75.19 | fail |
| link_rx_clk | 150.0 | 122.31 | fail |
| link_tx_clk | 150.0 | 162.81 | pass |
| eth_tx_clk | 125.0 | 157.70 | pass |
| eth_rxc[0] | 125.0 | 214.00 | pass |
| eth_rxc[1] | 125.0 | 195.16 | pass |
| eth_rxc[2] | 125.0 | 203.38 | pass |
| eth_rxc[3] | 125.0 | 151.03 | pass |
| clk_ref | 25.0 | 127.83 | pass |

nextpnr-ecp5 printed no hold analysis, so hold was not checked by this run.

## Cause

Both failing clocks fail on paths that cross the die between the left side,
where the bridge link receive pins and the RX FIFO are, and the right side,
where the link transmit pins are.

    core_clk, 13.30 ns:
      clk-to-q  4.10  host_link.rx_link.fifo.storage DOA4  (EBR output, no output register)
      logic      ...  register bus request decode, host_link.core.entry_cpl
      routing   5.31  (21,64) -> (122,41)
      setup           host_link.core.completion_returned  (credit counter, CE)
    link_rx_clk, 8.18 ns:
      deframe code_q -> word lock -> is_start -> crc_state -> packet_fifo (40,49)
      routing   3.56  (40,49) -> (121,50)   a receive-domain flop dragged to the right

The RX FIFO read data leave the EBR without its output register, so 4.1 ns
of the core period is spent before any logic. The completion credit counter
is pulled towards the transmit side, which sends the CRD packets, and the
read event reaches it through unregistered decode logic across the whole
die. In the receive domain, logic that depends on the returned register
credits is placed next to the transmit side for the same reason.

## Fix

The RX FIFO read side takes the EBR output register, every signal between
the receive and transmit halves of the link is registered on both sides of
the die, and credit returns take the added cycles, which the credit loop of
the specification (Section 11.4) absorbs. The next full run follows those
changes and the finished register bus and descriptor unit.

![placement](placement.png)

The picture shows one block per occupied tile, drawn from the
`--placed-svg` output by `scripts/placement_png.py`.
