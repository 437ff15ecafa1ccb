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

Both seeds of commit 478d2ac routed, after 3,884 s (seed 1) and 5,603 s
(seed 2) of routing. Their figures in MHz follow.

| Clock | Target | 478d2ac seed 1 | 478d2ac seed 2 |
|---|---|---|---|
| core_clk | 93.75 | 78.96 | 74.29 |
| link_rx_clk | 150.0 | 165.34 | 161.08 |
| link_tx_clk | 150.0 | 180.28 | 201.53 |
| eth_tx_clk | 125.0 | 164.42 | 177.09 |
| eth_rx_clk0 to 3 | 125.0 | 203.87, 204.96, 170.47, 160.82 | 210.44, 227.58, 200.96, 133.92 |
| clk_ref | 25.0 | 124.89 | 125.33 |

On both seeds the worst core_clk path (12.66 and 13.46 ns) is again the
loop from a port's splitter through the request arbiter's combinational
grant, into the descriptor unit's read counter input and back into the
splitter, with routing hops of up to 2.5 ns between tiles up to 50 columns
apart. This confirms the cause found in the fourth run on a second netlist
and two more placements. Every clock crossing routed within the faster
period, and nextpnr reported no hold violation.

Seeds 1 and 2 of commit be0dec1 routed after 4,587 and 4,418 s of
routing. Seed 3 was stopped after 4,707 s of routing with 50,033 arcs
left, when every process on the machine was ended, and gave no figures.

| Clock | Target | be0dec1 seed 1 | be0dec1 seed 2 |
|---|---|---|---|
| core_clk | 93.75 | 93.54 | 86.11 |
| link_rx_clk | 150.0 | 155.88 | 166.06 |
| link_tx_clk | 150.0 | 213.72 | 168.44 |
| eth_tx_clk | 125.0 | 164.34 | 151.93 |
| eth_rx_clk0 to 3 | 125.0 | 204.83, 199.76, 197.39, 150.72 | 208.33, 199.12, 208.94, 161.06 |
| clk_ref | 25.0 | 120.50 | 125.22 |

The registered grant removes the arbiter loop from the worst paths, and
seed 1 misses 93.75 MHz by 0.02 ns. What remains lies inside port 0's
descriptor unit, placed apart from its own logic and from the packer:

    be0dec1 seed 1, 10.69 ns: desc engine queue choice and next_valid (70,4)
      -> done_last_wait (89,9) -> (89,2) -> 3.72 ns -> packer payload_last (6,4)
    be0dec1 seed 2, 11.61 ns: moderation unit decide_write (69,19)
      -> decide_release (69,20) -> 3.98 ns -> (8,47) -> 3.73 ns -> (83,36)
      -> (53,38)

Both cross most of the die width in one or two hops, so the next step is a
register on the descriptor unit's outputs towards the packer and in the
moderation unit's release decision, or a region per port so that a unit is
not spread across the die.

![placement](placement.png)

The picture is seed 1 of commit be0dec1, coloured as in the earlier records.
