# Full place and route 2, commit 8e54275

## What was run

The committed tree of commit 8e54275, which adds the restructured descriptor
unit to the tree of the first full run, was built in a separate work tree
with `make synth` and `make -k -j4 seeds PNR_FLAGS="--placer static
--timing-allow-fail"`. As in the first run the allow-fail flag was given so
that the seeds would report figures, so `check_timing.py` fails every seed on
that flag, and the run signs nothing off. A later commit ties the PLL output
enables high, which changes only constant inputs of the two PLLs, and adds
the request register slice described below, which this run does not contain.

## Results

Synthesis gave 54,760 LUT4 (counting carry and LUT-RAM cells as their LUTs),
34,977 flip-flops and 122 EBR. Only seed 3 finished routing before the
runs were stopped. Seeds 1, 2 and 4 were still in router1 after more than 40 minutes,
with 135,000 to 185,000 arcs left to route and falling by about a thousand a
minute, and were stopped. The seed 4 run of the first full run stalled in
the same way. The routed figures of seed 3 follow, in MHz.

| Clock | Target | Seed 3 | First run, best seed |
|---|---|---|---|
| core_clk | 93.75 | 83.84 | 86.52 |
| link_rx_clk | 150.0 | 159.24 | 168.29 |
| link_tx_clk | 150.0 | 213.90 | 220.41 |
| eth_tx_clk | 125.0 | 180.64 | 179.15 |
| eth_rx_clk0 | 125.0 | 209.60 | 209.42 |
| eth_rx_clk1 | 125.0 | 206.83 | 214.55 |
| eth_rx_clk2 | 125.0 | 196.73 | 214.32 |
| eth_rx_clk3 | 125.0 | 162.68 | 203.87 |
| clk_ref | 25.0 | 109.88 | 119.79 |

Every path between two clock domains routed within the faster period, and
nextpnr reported no hold (min-delay) violation. Placement took 474 s of
annealing and routing 1,294 s.

## Cause

The descriptor unit no longer holds the worst path. The new worst path runs
from port 0's ROB and splitter through the port's host-request arbiter and
across the die into the link's transmit arbiter on the other side.

    seed 3, 11.93 ns (1.29 ns logic, 10.63 ns routing):
      ports[0].rob_unit piece generation       (85,12)
      -> request_arbiter.select_split          (85,32)
      -> host_link.tx_link.fifo.host_taken     (88,36) -> 4.34 ns -> (5,49)
      -> host_taken counter CE                 (5,56)

The host request stream joins a port's ROB slot allocation and splitter
combinationally to the link's transmit arbiter, whose FIFO sits next to the
transmit pins, so its ready travels across the die and back in one cycle.

## Fix

A two-entry register slice on each port's host request stream (commit
after this run) registers both valid and ready at the port boundary, and
empties while the link is down. Its effect on timing has not been measured
by a full run yet. The stalled seeds point at routing congestion with the
static placer at 71 % of the slices, which the next run should compare
against the default placer.

![placement](placement.png)

The picture is seed 3, one block per occupied tile, coloured by unit: ports 0
to 3 red, orange, green and blue, the host link purple, the register bus
teal, management and other logic grey.
