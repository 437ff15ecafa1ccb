# Transport unit out-of-context timing

## 1 Run

The transport unit of one port (`xport`, PORT 0) was synthesized with Yosys
`synth_ecp5 -nowidelut` from `rtl/xport/files.f` and the four `rtl/common`
helpers it uses, then placed and routed alone with nextpnr-ecp5 for the
LFE5U-85F in CABGA381 at speed 8. Its three clocks were given the targets of
the RTL conventions, a third above their rates.

| Clock        | Rate      | Target  |
|--------------|-----------|---------|
| `core_clk`   | 93.75 MHz | 125 MHz |
| `eth_tx_clk` | 125 MHz   | 167 MHz |
| `eth_rx_clk` | 125 MHz   | 167 MHz |

The RGMII cells (six ODDRX1F, five IDDRX1F and five DELAYG) must sit at a pin,
which an out-of-context run does not have, so they were deleted after
synthesis and the fabric nets on their inside were made ports. The commands
were as follows, with the clock targets set in `ooc_clocks.py` by
`ctx.addClock`.

```
yosys -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v <rtl/common helpers> <rtl/xport/files.f> --top xport;
          hierarchy -top xport; synth_ecp5 -nowidelut -top xport;
          expose w:tx_data w:tx_enable; expose -input w:rgmii_rx.rise w:rgmii_rx.fall;
          delete t:ODDRX1F t:IDDRX1F t:DELAYG; opt_clean; write_json xport_ooc.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 \
             --json xport_ooc.json --pre-pack ooc_clocks.py --seed N
```

## 2 Results

Every clock met its target on each of the three seeds run. The figures below
are the final post-route lines of each run.

| Seed | `core_clk` | `eth_tx_clk` | `eth_rx_clk` |
|------|------------|--------------|--------------|
| 1    | 145.92 MHz | 191.79 MHz   | 243.01 MHz   |
| 2    | 143.70 MHz | 173.16 MHz   | 235.02 MHz   |
| 3    | 143.06 MHz | 176.21 MHz   | 244.20 MHz   |

The synchronizer first stages are the only cross-domain paths reported (seed
1 below).

```
Info: Max delay posedge core_clk   -> posedge eth_rx_clk: 0.94 ns
Info: Max delay posedge core_clk   -> posedge eth_tx_clk: 0.94 ns
Info: Max delay posedge eth_rx_clk -> posedge core_clk  : 0.92 ns
Info: Max delay posedge eth_tx_clk -> posedge core_clk  : 1.12 ns
```

The unit uses the resources below (seed 1 packer report). The six block RAMs
are PDPW16KD, which nextpnr reports as DP16KD: four for the frame FIFO, one
for the frame information FIFO and one for the go-back-N frame records.

| Resource     | Used  |
|--------------|-------|
| LUT4, total  | 2,676 |
| logic        | 2,102 |
| carry        | 322   |
| RAM and RAMW | 252   |
| Flip-flops   | 1,938 |
| Block RAM    | 6     |

## 3 Fixes

The first run, of the transmit path alone, missed `eth_tx_clk`. The MAC read
the frame FIFO output to decide whether to read the next beat, and the block
RAM's 4.26 ns clock-to-output left no room for that decision.

```
Info:   clk-to-q  4.26  4.26 Source frame_fifo.ram.gen_lane[3].ram.DOB7
Info:    routing  1.12  6.62 Net read_enable (32,13) -> (37,22)
Info:      setup  0.26  6.87 Source frame_fifo.ram.gen_lane[0].ram.CEB
```

The FIFO now reads one beat ahead whatever the beat holds, and moves the
pointer seen by the writer only for beats the MAC takes. A beat also stores the
index of its last byte, so the RAM output goes straight into registers. Adding
go-back-N and the receiver then broke `core_clk` and `eth_rx_clk`. The fixes
that followed, in order, are listed below with the seed 1 result after each.

| Change | `core_clk` | `eth_tx_clk` | `eth_rx_clk` |
|---|---|---|---|
| Transmit path alone, read decided from RAM output | 151.86 | 145.48 | |
| Read one beat ahead, last-byte index in the beat | 141.42 | 183.45 | |
| Go-back-N and receiver added | 106.02 | 173.61 | 147.89 |
| FIFO ready registered, record and abort events registered, queue state written from one engine register, receive verdict registered | 121.86 | 173.28 | 166.86 |
| Acknowledgement check over two cycles, 7-bit receive position | 121.58 | 161.52 | 179.15 |
| PSN lookup registered, sent log full registered, frame FIFO output register (OUTREG) | 128.72 | 181.75 | 162.31 |
| Receive header in a 22-byte shift register, verdict in two steps | 127.36 | 182.92 | 221.63 |
| Expiry decision in its own cycle, end-of-frame epoch check registered | 144.49 | 174.79 | 234.69 |

With the third-to-last row, `core_clk` passed on seeds 2 and 3 by under
1 MHz, so the last row was made to gain margin. The path it removed read a
queue's retry count from LUT RAM and chose the write data of the other queue
fields in the same cycle.

## 4 Not checked

The RGMII pins were not timed. That needs the top level with its LPF and the
PHY's stated delays, and the DELAYG setting (SCLK_CENTERED) is unverified
against the RXC insertion delay. Hold time is not reported by this run. The
two RAM crossings are not timed as crossings: the frame FIFO block RAM and the
acknowledgement FIFO LUT RAM are read in the other clock only after a Gray
count has passed two destination flip-flops, at least one destination cycle
after the write. Only three seeds were run, and placement at the top level
will differ.

## 5 Rerun with the abort rule of go-back-N

An abort now closes its queue at the aborted PSN instead of stopping it, so
the timer keeps running for the frames sent before it, and the highest PSN
sent counts only frames committed to the frame FIFO. Committed and aborted
frames therefore became go-back-N engine events of two cycles each, with the
PSN offset registered between them. The unit was run again with the commands
of Section 1 and `--placer static`, on seeds 1 and 2, both for the tree before
the change and for the changed one. Every clock met its target in all four
runs, as the table below shows.

| Seed | RTL    | `core_clk` | `eth_tx_clk` | `eth_rx_clk` |
|------|--------|------------|--------------|--------------|
| 1    | before | 143.51 MHz | 207.00 MHz   | 216.83 MHz   |
| 1    | after  | 135.83 MHz | 202.92 MHz   | 220.36 MHz   |
| 2    | before | 138.58 MHz | 193.27 MHz   | 229.20 MHz   |
| 2    | after  | 139.59 MHz | 204.08 MHz   | 217.11 MHz   |

The seed 1 critical path after the change is the acknowledgement distance
that was already there, from the engine's queue register through the
oldest-PSN LUT RAM and the subtraction, with most of its delay in routing.

```
Info: Max frequency for clock   'core_clk': 135.83 MHz (PASS at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source gbn.queue_TRELLIS_FF_Q_3.Q
Info:                          Sink gbn.oldest.1.0$DPRAM_COMB0.A
Info: 1.84 ns logic, 5.53 ns routing
```

The change costs 24 LUT4 and 53 flip-flops on seed 1 (2,785 to 2,809 LUT4 and
1,964 to 2,017 flip-flops), and the block RAM count stays at 6. Hold time, the
RGMII pins and seeds other than 1 and 2 were not checked in this rerun.
