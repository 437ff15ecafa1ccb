# Full place and route 5, commits 478d2ac and be0dec1

## What was run

Two trees were built, each in a folder of its own, with `make synth` and
then placed and routed side by side with

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
                 --timing-allow-fail --seed N

Commit 478d2ac (descriptor unit with per-frame labels, 62,081 LUT4, 39,374
flip-flops, 138 EBR, 67,479 logic cells or 80 % after packing) ran on seeds
1 and 2. Commit be0dec1, which differs from it only in the registered grant
of the request arbiter (62,111 LUT4), ran on seeds 1 to 3. As in the earlier
runs the allow-fail flag was given for figures, so nothing is signed off.

## Results

Seed 1 of commit 478d2ac routed after 600 s of placement and 3,884 s of
routing. Its figures in MHz follow.

| Clock | Target | 478d2ac seed 1 |
|---|---|---|
| core_clk | 93.75 | 78.96 |
| link_rx_clk | 150.0 | 165.34 |
| link_tx_clk | 150.0 | 180.28 |
| eth_tx_clk | 125.0 | 164.42 |
| eth_rx_clk0 to 3 | 125.0 | 203.87, 204.96, 170.47, 160.82 |
| clk_ref | 25.0 | 124.89 |

Its worst core_clk path (12.66 ns) is again the loop from port 2's splitter
state through the request arbiter's combinational grant, into the
descriptor unit's read counter input and back into the splitter, with
seven routing hops of 0.7 to 1.9 ns between tiles up to 30 columns apart.
It confirms the cause found in the fourth run on a second netlist and
placement. Every clock crossing routed within the faster period, and
nextpnr reported no hold violation.

When this record was written, seed 2 of commit 478d2ac and all three seeds
of commit be0dec1 were still routing: after 2,400 to 2,650 s of routing,
the be0dec1 seeds had 59,000 to 85,000 arcs left, more than the fourth run
had at the same point, so the effect of the registered grant on core_clk is
not yet measured.

![placement](placement.png)

The picture is seed 1 of commit 478d2ac, coloured as in the earlier records.
