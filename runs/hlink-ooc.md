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

## 4 Full-chip placement

### 4.1 Cause

The first full-chip place and route (nextpnr-ecp5 0.11.1, `--placer static`,
seed 1, preliminary RTL) missed two clocks on host link paths. The receive
logic is placed at the bank 6 pins on the left of the die and the transmit
logic at the bank 2 pins on the right, and both worst paths crossed between
them with logic at both ends:

    clk-to-q  4.10  4.10 Source host_link.rx_link.fifo.storage.0.0.DOA4
    routing   5.31 12.34 Net host_link.core.entry_cpl_LUT4_D_Z[1] (21,64) -> (122,41)
    setup     0.00 13.30 Source host_link.core.completion_returned_..._TRELLIS_FF_Q.CE

    routing   3.56  8.18 Net host_link.rx_link.deframe.packet_fifo_..._Z (40,49) -> (121,50)
    setup     0.00  8.18 Source host_link.register_credit_to_rx.dest_gray_..._TRELLIS_FF_Q.CE

In `core_clk` the RX FIFO block RAM, used without its output register, drove
the CPL type decode, the register bus decode and the enable of the returned
completion counter, and that counter sat on the right next to its Gray
crossing into `link_tx_clk`. In `link_rx_clk` the credit overflow check was
pulled to the right by the returned register count it compares against. The
worst `link_tx_clk` path was the Gray to binary conversion of the returned
completion count. The mapper built it as a chain of nine LUTs in the full
netlist and three in isolation, because its area recovery lets every cone grow
to the depth of the deepest logic in the same netlist. The synchronizer of the
peer TS flags into `link_tx_clk` was placed on the left (38,61) and fed the
framer on the right directly.

### 4.2 Fix

The RX FIFO output is now registered in fabric before any logic sees it. The
RAM latch and the output register form a two-entry pipeline, so one entry is
still read per cycle. Each entry carries a CPL flag in bit 99, written by the
deframer, so the core side decodes no type. The read events that return
completion and register credits are registered before the counters.

Every value that goes between the two halves is registered at both ends with
no logic between, so the long route is a bare register hop. The returned
counts pass a `core_clk` register before their Gray crossing into
`link_tx_clk` and a `link_tx_clk` register after it, the counts into
`link_rx_clk` pass a register after their crossing, the granted request
credits pass a `core_clk` register before the arbiter, and the peer TS flags
and lock state pass a `link_tx_clk` register after their synchronizer.
`gray_counter_sync` has a new parameter `PIPELINED` (off by default, so other
units keep their latency) that splits the conversion at 4-bit groups with a
register between. Every crossing into `link_rx_clk` or `link_tx_clk` inside
the host link uses it.

The first OOC runs of this RTL missed 200 MHz in `link_rx_clk` (192.5 and
193.1 MHz on seeds 1 and 2), again on the CRC loop at six LUT levels. The CRC
state now lives in `hlink_rx_crc` in the basis e0, A e0, ..., A^31 e0 of the
48-bit step matrix A, in which the step is a shift with one feedback term, so
each state bit depends on at most two state bits and the loop maps to two LUT
levels. The basis constants are computed at elaboration. Slang, Icarus and a
separate Python model give the same values (feedback 0x7069DE91, start term
0x789AE100, residue 0x0E1539F2). The receive OOC unit now takes 2,003
TRELLIS_COMB, 1,473 FF and 3 DP16KD on seed 1 (2,102 and 1,359 before), and
the transmit unit 1,694 TRELLIS_COMB and 724 FF.

### 4.3 Credit loop

The changes add two `core_clk` cycles (read event, relay) and two
`link_tx_clk` cycles (split conversion, relay) to the returned completion
count before it can enter a CRD packet, 35 ns in all. The output register
adds one `core_clk` cycle, 11 ns, from commit to the router. The credit loop
of Section 11.4 of the specification grows from 1.4 to 1.45 µs, which needs
109 entries at 75 M entries/s instead of 105, so the 504 granted entries are
4.6 times the loop instead of 4.8. The receive copy of each returned count
passes fewer stages than the transmit copy, so the credit overflow check never
sees a grant before the return it covers.

### 4.4 Results

The OOC runs of the final RTL give the figures below.

| Seed | link_rx_clk | core_clk (RX FIFO) | link_tx_clk | core_clk (arbiter) |
|---|---|---|---|---|
| 1 | 205.21 MHz | 165.29 MHz | 208.33 MHz | 172.98 MHz |
| 2 | 206.53 MHz | 167.84 MHz | 212.40 MHz | 169.26 MHz |
| 3 | 202.06 MHz | 170.27 MHz | 212.04 MHz | 165.62 MHz |

The `core_clk` figure of the receive run fell from 216 to 231 MHz to about
167 MHz because the RAM output now ends inside the unit. Before, it left the
OOC top at a port and its 4.1 ns clock-to-output was not timed:

    clk-to-q  4.26  4.26 Source fifo.storage.0.1.DOB16
    routing   1.75  6.01 Net fifo.ram_data[70] (49,22) -> (49,7)

Two further placements were made with `--placer static` and seed 1, the whole
chip and the host link alone. The whole chip was synthesized from the current
work tree, whose other units are still being written, once with the committed
host link and common crossings and once with these changes. The host link
alone was placed in a wrapper top, kept under `build/closure/`, with the pins
of `constraints/rnic_top.lpf`, the PLLs and every core-side port registered.
The table below gives the routed figures.

| Run | link_rx_clk | link_tx_clk | core_clk |
|---|---|---|---|
| whole chip, preliminary RTL | 122.31 MHz | 162.81 MHz | 75.19 MHz |
| whole chip, committed host link | 121.32 MHz | 143.00 MHz | 76.80 MHz |
| whole chip, these changes | 170.10 MHz | 184.67 MHz | 81.06 MHz |
| host link alone, committed | 171.47 MHz | 217.63 MHz | 114.40 MHz |
| host link alone, these changes | 177.68 MHz | 212.90 MHz | 148.10 MHz |

With the committed host link the whole chip failed on the same two paths as
the preliminary run and on the nine-LUT conversion in `link_tx_clk`. With the
changes both link clocks pass. The worst `core_clk` path is no longer in the
host link. It runs from `status_queue` in the register bus through the
combinational `status_word` of port 1 to a register bus response register
(2.02 ns logic, 10.32 ns routing). In the whole chip every host link crossing
now takes the long route as a bare hop, for example the TS flag synchronizer
sits at (10,53) next to its source and its relay carries the flags to the
framer on the right. The host link alone is placed compactly near the centre
of the die, so that run does not show the left and right spread of the whole
chip.

The smoke test passes in Verilator and Icarus with the final RTL.
`tests/rtl/hlink/gray_sync_tb.sv` compares the split conversion against the
plain one over the whole 16-bit count and checks 10 and 6-bit counts. It was
seen to fail (150,621 errors) with the group parities left out of the second
half. Run it with `iverilog -g2012 -o build/hlink/gray_sync.vvp
tests/rtl/hlink/gray_sync_tb.sv rtl/common/gray_counter_sync.sv` and
`vvp -n build/hlink/gray_sync.vvp`.

Four bugs were planted by hand in the new logic and the smoke test failed on
each. A wrong CRC feedback term kept the link from training, an output
register that ignored the router's ready corrupted entry bytes, counting every
valid cycle as a read took the link down with a credit overflow (cause 6), and
a CPL flag stuck at one sent register packets to the router. The third failed
in Verilator. In Icarus it was still running at a 900 s wall-clock limit, short
of the test's own time limit.

### 4.5 Not checked or failing

The planted bug `commit_bad_crc` of `tests/rtl/hlink/mutate.sh` is no longer
caught, so that script now fails. With the committed RTL one entry of the bad
packet reached the router in Verilator before the link-down reset emptied the
FIFO (none in Icarus). The output register delays every entry by one
`core_clk` cycle, and the reset now always wins. The check needs to observe
the commit itself, not a race with the reset. The planted-bug row P001 is
anchored on the old counter line of `hlink_core.sv`, which is now
`if (completion_read)    completion_returned <= completion_returned + 16'd1;`,
so its anchor must be moved by hand.

The whole-chip figures are from one seed and from units that are still
changing. nextpnr lists one path per clock, so host link `core_clk` paths
between 81 and 93.75 MHz would not be visible behind the register bus path.
In the whole chip the `link_tx_clk` reset synchronizer was placed at (47,48),
left of centre, and its output reaches the framer on the right. Its paths
are shorter than the worst `link_tx_clk` path, but they were not examined.
Hold times, the pins and the input capture are still not covered. The worst
OOC `link_rx_clk` paths are now in the deframer's error logic and the
training correlator, five LUT levels at 4.8 to 5.0 ns, with 1 to 3 % margin
at 200 MHz.

## 5 Frame-lane scan and late framing

The receive side was timed again alone (`scripts/hlink_ooc.sh`, 200 MHz
for `link_rx_clk`) after the frame lane's delay was scanned (commit
f810f2d) and after the first word-lock wait was extended to the training
timeout with a tap step every 512 cycles (commit 50665fe). The table gives
the post-route `link_rx_clk` figure of each seed.

| Tree | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| before the frame-lane scan | 205.21 MHz | not run | not run |
| frame-lane scan (f810f2d) | 215.15 MHz | 214.73 MHz | 217.58 MHz |
| late-framing wait (50665fe) | 201.21 MHz | 207.51 MHz | 212.59 MHz |

Every seed stays above 200 MHz, but seed 1 keeps only 1.2 MHz. Its worst
path runs from the deframer's registered code into a flop of the training
block, and was not examined further. `link_tx_clk` and `core_clk` passed on
every seed.

## 6 Release 1.1 tree

Both link tops were timed again on the RTL of commit af5934a, whose
`rtl/hlink` differs from commit 50665fe only by the cause code of a
timed-out training attempt (review T10). That change lies in `hlink_core`,
which neither out-of-context top contains, so it is timed only in the full
chip. The table gives the post-route figures of each seed.

| Seed | link_rx_clk | core_clk (RX FIFO) | link_tx_clk | core_clk (arbiter) |
|---|---|---|---|---|
| 1 | 201.21 MHz | 171.47 MHz | 208.33 MHz | 172.98 MHz |
| 2 | 207.51 MHz | 165.95 MHz | 212.40 MHz | 169.26 MHz |
| 3 | 212.59 MHz | 166.44 MHz | 212.04 MHz | 165.62 MHz |

Every clock meets its target on all three seeds, and `link_rx_clk` gives
exactly the figures of Section 5, as expected of an unchanged netlist. The
placer's estimates before routing missed 200 MHz on several tops
(`link_rx_clk` 192.05 MHz and `link_tx_clk` 166.78 MHz on seed 1), and
routing recovered them. nextpnr judges only the figure after routing, and
its exit status is the script's.

## 7 Fence flag register in the link core

The top-level `fence_done` register is placed near the ports, and its path to
the release condition of `link_reset_n` in `hlink_core` crossed the die with
8.1 to 8.6 ns of routing. It was the worst `core_clk` path of seeds 1 and 3 of
commit a24ad07 (108.45 and 102.69 MHz, core clock path record). Commit
eadf2b2 registers the AND of the four flags (`fence_all`) in `hlink_core`, so
the placer can put one register beside the ports and one beside the link
state machine. The link is released one cycle later, and Spec. 8.1 gives the
argument that the older value cannot release it early.

`scripts/hlink_ooc.sh` times `hlink_rx_link` and `hlink_tx_link`, and neither
contains `hlink_core`, so seeds 1 and 2 of that script were not run before or
after the change. Their netlists do not change. The path is timed only in the
full chip. Seeds 1 and 3 of `make pnr` were started on commit 0874177 and on
this branch, side by side, and their placement had not finished when this
record was written. The table gives the figures that are in.

| Seed | Commit 0874177 | This branch | Worst path on this branch |
|------|----------------|-------------|---------------------------|
| 1    | not finished   | not finished | not finished             |
| 3    | not finished   | not finished | not finished             |

The top-level testbench gained a release probe (Section 2 of its README). On
commit 0856ffc the sixteen directed tests whose names contain `link_down`,
`link_drop`, `fence`, `reset` or `retrain` pass, with 50 releases checked and
none faulted. With
the release condition cut to `pll_locked && !clock_lost && !alert` in a
scratch copy, the probe reported

    link_reset_n released at core cycle 115276 without a finished fence:
    finished 0000, fence_done two cycles before 0000, one cycle before 0000

in `test_completion_timeout_retrains`, and the same at cycle 28060 in
`test_protocol_bad_header`. A copy that only dropped `hold_reached` passed
both link drop tests. The flags are low for as long as the link is up, so a
stale flag can only reach the release after a link that was up for fewer
than four cycles, and no test makes one. That case rests on the argument
alone.

On this branch `make lint` is clean, `make unit` passes 2,498 tests,
`make rtl-smoke` passes every bench (the host link smoke test 1 of 1),
`make tb-short` passes 2 of 2 and the hold sample 3 of 3, `make pins`,
`port-paths` and `pack` pass, and `make planted` catches 6 of 6.
