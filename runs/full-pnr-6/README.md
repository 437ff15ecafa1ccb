# Full place and route 6, commit be0dec1 with port regions

## What was run

The netlist of commit be0dec1 (62,111 LUT4, 39,366 flip-flops, 138 EBR,
67,511 logic cells or 81 % after packing), the same one as in the fifth
run, was placed and routed again in two ways:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
                 --timing-allow-fail --seed N [--pre-place scripts/floorplan.py]

Seed 4 ran without regions, as in the fifth run. Seeds 1 to 3 ran with a
pre-place script that puts each port's units into a region of its own,
one quarter of the die each with 14 columns and 11 rows of overlap
(floorplan, Section 3). The first version of the script left the carry
chains free, because the packer renames carry cells and their names no
longer carry the port. Two further runs were stopped: the analytical
placer (`--placer heap`) could not legalize a region-constrained cell
after 10,000 attempts, with or without the chains constrained, and
`--router router2` on seed 1 without regions had 12,094 overused wires
after 24 iterations and was rising. As before, the allow-fail flag was
given for figures, so `check_timing.py` fails every run on the flag alone.

## Results

The figures of the four runs follow, in MHz.

| Clock | Target | seed 4, no regions | seed 1, regions | seed 2, regions | seed 3, regions |
|---|---|---|---|---|---|
| core_clk | 93.75 | 96.23 | 93.95 | 95.46 | 102.18 |
| link_rx_clk | 150.0 | 155.93 | 153.02 | **144.74** | 164.37 |
| link_tx_clk | 150.0 | 172.12 | 222.27 | 224.16 | 224.11 |
| eth_tx_clk | 125.0 | 159.01 | 164.39 | 174.19 | 175.99 |
| eth_rx_clk0 to 3 | 125.0 | 223.26, 210.61, 183.45, 146.78 | 179.28, 186.01, 207.94, 209.21 | 201.29, 201.53, 196.04, 197.75 | 218.48, 201.21, 210.22, 195.31 |
| clk_ref | 25.0 | 124.33 | 117.72 | 119.01 | 121.97 |
| routing time | | 2,417 s | 4,881 s | 5,234 s | 3,289 s |

Seed 4 without regions and seeds 1 and 3 with regions met every clock.
Seed 2 with regions met core_clk but missed link_rx_clk (144.74 MHz). Every
clock crossing routed within the faster period on all four, and nextpnr
reported no hold violation. The bitstream of seed 4 packed with
`ecppack --compress` in 4 s.

A further run with the carry chains constrained as well (seed 1) met every
clock but core_clk, at 93.42 MHz, after 5,246 s of routing. Its worst path
is the merged ROB register described below.

## Cause and fix

The post-placement estimate of core_clk rose from 57 to 70 MHz on the
seeds without regions to 75 to 80 MHz with them, and the routed figures
from 86.11 to 96.23 MHz over four seeds without regions (fifth run and
seed 4 here) to 93.95 to 102.18 MHz over three seeds with them. Without
regions one seed in four met 93.75 MHz, with regions all three did. The
price is routing time, 3,289 to 5,234 s against 2,417 s, because each
quarter is fuller than the die on average.

The worst path of seeds 1 and 3 with regions, and of the run with the
chains constrained, runs from `ports[3].engine.rob_unit.piece_q_bytes` into
the piece adder of `ports[1]`. Yosys merges the ROB's input registers of the
four ports, because each one loads the shared completion bus in every cycle,
so one register feeds all four ports across the die. A search of the
netlist for registers of one port that feed another found the same for the
ROB's write data, slot and byte enables (144 and 27 bits), the descriptor
slots' write data (128 bits), and the descriptor engine's one-hot START
queue:

    seed 1, 10.64 ns: ports[3] rob piece_q_bytes (65,72) -> 3.92 ns -> (50,11)
      -> 2.07 ns -> (47,44) -> ports[1] rob piece_sum
    seed 4, 10.39 ns: ports[1] xport info_fifo write enable (39,7) -> 2.73 ns
      -> (97,8) -> 2.59 ns -> (38,8)

The link_rx_clk miss of seed 2 has its deframer spread from (46,84) to
(59,39), because port 1's region covers the receive pins' corner and the
link's receive side was pushed towards the middle. The shared input
registers now load only for their own port, so each port keeps its own
copy, and the link's receive side has a region of its own by its pins
(floorplan, Section 1).

![placement](placement.png)

The picture is seed 3 with regions: port 0 top left, port 2 top right,
port 1 bottom left and port 3 bottom right, coloured as in the earlier
records.
