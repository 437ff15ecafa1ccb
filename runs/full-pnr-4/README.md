# Full place and route 4, commit 931b91d

## What was run

The committed tree of commit 931b91d was built in a folder of its own with
`make synth` and placed and routed on seeds 1 to 3, side by side, with

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static
                 --timing-allow-fail --seed N

The allow-fail flag was given so that every seed would report figures, so
`check_timing.py` fails each seed on that flag and nothing is signed off.
Compared with the third run, this tree has the core reset tree and the
per-port registers for the link state, replay points, interrupt moderation,
the 4 KB read window, and the smaller descriptor unit. A snapshot of the
working tree close to commit ada48ef (the reset tree and link state
registers, without the smaller descriptor unit, 65,699 LUT4) was routed
with the same command on seed 1 as well; it came within 5,496 arcs of
finishing after 4,124 s of routing and was stopped by its time limit.

## Results

Synthesis gave 62,343 LUT4, 39,434 flip-flops and 138 EBR, which packed into
67,793 logic cells (81 % of the device). Every seed routed, against none in
the third run. The figures are in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core_clk | 93.75 | 84.57 | 92.07 | 93.40 |
| link_rx_clk | 150.0 | 164.34 | 174.73 | 160.51 |
| link_tx_clk | 150.0 | 175.69 | 193.72 | 192.60 |
| eth_tx_clk | 125.0 | 153.82 | 164.83 | 177.87 |
| eth_rx_clk0 | 125.0 | 205.59 | 195.12 | 188.54 |
| eth_rx_clk1 | 125.0 | 230.15 | 217.77 | 219.83 |
| eth_rx_clk2 | 125.0 | 191.50 | 205.21 | 210.00 |
| eth_rx_clk3 | 125.0 | 152.04 | 148.57 | 165.89 |
| clk_ref | 25.0 | 121.70 | 119.12 | 130.21 |
| placement / routing | | 685 s / 2,802 s | 603 s / 3,231 s | 586 s / 3,151 s |

Every path between two clock domains routed within the faster period (the
longest, core_clk to eth_rx_clk2 on seed 3, 3.58 ns against 8 ns), and
nextpnr reported no hold violation.

## Cause

On seeds 1 and 3 the worst core_clk path is the same loop through a port's
host request arbiter:

    seed 1, 11.82 ns: ports[2] splitter state      (111,62)
      -> request_arbiter.grant_split               (70,62)
      -> request_arbiter.select_split              (65,51) -> (94,40)
      -> desc_unit reads.issued_valid              (94,63)
      -> splitter request_segment_last, state      (112,63) -> (118,56)

The arbiter's grant was combinational in both valids, so the splitter's
ready depended on the descriptor unit's valid and its issue event fed the
descriptor unit's read counters, and the path crossed between the two units
four times. On seed 2 the worst path (10.86 ns) stays inside port 2's
descriptor engine, from its replay queue choice through the take and stop
decisions to the epoch update, with one 3.20 ns hop across the port.

## Fix

Commit be0dec1 makes the arbiter's grant a flop, so the splitter's and the
descriptor unit's ready come from flops. The descriptor engine's own path
on seed 2 is not changed; its out-of-context runs show the same family of
paths as its tightest (descriptor unit area record).

![placement](placement.png)

The picture is seed 3, one block per occupied tile, coloured by unit: ports
0 to 3 red, orange, green and blue, the host link purple, the completion
router magenta, the register bus teal, management grey and other logic
dark grey.
