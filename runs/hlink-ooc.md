# Host link out-of-context timing

## 1 Runs

The two 150 MHz link domains were synthesized and placed out of context with
`scripts/hlink_ooc.sh <seed>`, which runs Yosys `synth_ecp5 -nowidelut` and
nextpnr-ecp5 (`--out-of-context --85k --package CABGA381 --speed 8 --freq 200`).
`hlink_rx_link` holds training, deframing, the CRC and the whole RX FIFO, and
`hlink_tx_link` holds the request arbiter, the TX FIFO and the framer. Their
`core_clk` halves are held to 125 MHz by `scripts/hlink_ooc_clocks.py`.
Reports are in `build/hlink/ooc-seed<n>/`. The table below gives the routed
figures of the final RTL on three seeds.

| Seed | link_rx_clk | core_clk (RX FIFO) | link_tx_clk | core_clk (arbiter) |
|---|---|---|---|---|
| 1 | 205.59 MHz | 220.26 MHz | 217.96 MHz | 152.00 MHz |
| 2 | 207.43 MHz | 216.36 MHz | 216.92 MHz | 158.65 MHz |
| 3 | 211.42 MHz | 231.16 MHz | 223.56 MHz | 148.57 MHz |

Every clock meets its target (200 MHz for the link domains, 125 MHz for
`core_clk`) on all three seeds. The script exits non-zero when any clock
misses, which was seen on seed 3 of an earlier RTL (`link_rx_clk` at
199.96 MHz). Utilisation on seed 1 is 2,102 TRELLIS_COMB,
1,359 FF and 3 DP16KD for `hlink_rx_link`, and 1,688 TRELLIS_COMB, 718 FF and
50 RAMW for `hlink_tx_link`.

## 2 Causes and fixes

The first RTL reached 147 MHz in `link_rx_clk`. The end-of-packet checks (CPL
length compare, CRC residue, TS and CRD updates, credit compares) ran in one
cycle into the register enables, so the length check became a flag kept
per word and the checks of a finished packet are now registered once before
they act. The training sequencer's priority encoder and deskew adder then
set the path, and got an encode state of their own, a registered frame-lost
flag and a one-hot lane select. After that the CRC loop itself was critical
at six LUT levels:

    logic  0.18  5.49 Source deframe.crc_state_TRELLIS_FF_Q_DI_LUT4_Z_2.F
    setup  0.00  5.61 Source deframe.crc_state_TRELLIS_FF_Q.DI

The 48-bit CRC step is now split into its state and data parts. The data
part is computed a cycle ahead as three partial terms of 16 bits each, so
the loop keeps only the state feedback and one XOR with the partial terms.

On the transmit side the arbiter's modulo-5 round robin turned into carry
chains (89 MHz in `core_clk`) and the framer chose the next packet in the
word path (126 MHz). The arbiter now offers the slot to one source from
registered state, with the credit and space tests a cycle early, and the
framer stages its next packet while the current one is sent. The table below
gives the worst routed figure on seed 1 at each step.

| Step | link_rx_clk | link_tx_clk | core_clk (arbiter) |
|---|---|---|---|
| first RTL | 147.0 MHz | 182.6 MHz (framer alone) | not run |
| end-of-packet checks registered | 156.7 MHz | 182.6 MHz (framer alone) | not run |
| training encode stage, CRD flags registered | 186.5 MHz | 216.7 MHz (framer alone) | not run |
| frame-lost flag, one-hot lane select | 178.2 MHz | | |
| CRC data part a cycle ahead | 207.2 MHz | | |
| TX FIFO and framer as one top | | 125.9 MHz | 89.2 MHz |
| registered offers, FIFO output register | | 173.2 MHz | 127.5 MHz |
| staged packet, early credit test | | 212.2 MHz | 157.9 MHz |
| three partial CRC terms, CRD timer at 224, final RTL | 205.6 MHz | 218.0 MHz | 152.0 MHz |

The framer of the first RTL was timed in the second run, because the first
run stopped at the RX failure. The drop at the one-hot step is placement
noise around the CRC loop, which that step left as the critical path.

## 3 Not checked

These runs time the fabric logic only. The IDDRX2F and ODDRX2F cells, the
ECLKSYNCB and CLKDIVF clocking, the pins and the clock crossings are not in
the OOC tops, so the input capture window, the DELAYF range against the real
clock insertion delay and the crossing delays are not covered here. Hold
times were not examined. The whole `hlink` was synthesized (3,189 LUT4, 229
CCU2C, 50 DPR16X4, 3 DP16KD) but not placed.
