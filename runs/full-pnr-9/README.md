# Full place and route 9, commit 2999e16 with the port engines kept

## What was run

Commit 2999e16 keeps each port engine as a module through synthesis and
constrains a cell to a region only when its own name and the cells that
drive and load it agree (floorplan, Sections 1 and 3). The RTL is that of
commit 11f0f3a, the release RTL with later changes to tests and documents
only. In an empty build folder

    make synth
    make seeds
    tests/rtl/port/port_ooc.sh 1 2 3

ran synthesis, nextpnr-ecp5 on seeds 1 to 4 side by side with the port
regions and no allow-fail option, and one port out of context on seeds 1
to 3. Synthesis gave 65,005 LUT4 (77.7 %), 43,018 flip-flops and 138 EBR,
against 64,638 LUT4 and 42,961 flip-flops flattened. The pre-place script
put 23,289 to 23,566 cells in each port region and 3,631 in link_rx, found
no cell that serves two regions, and took 19 s.

nextpnr stopped every seed on the core_clk miss before the recipe reached
`check_timing.py`, so that check and the placement picture were run by
hand on the report, log and routed netlist of each seed, with the same
arguments as the recipe.

## Results

The table gives the post-route figures of each seed in MHz, beside the
release 1.0 run of the flattened netlist with the name-only script.

| Figure | Target | seed 1 | seed 2 | seed 3 | seed 4 | release 1.0, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core_clk | 93.75 | **86.13** | **85.06** | **82.16** | **79.67** | 98.41, 103.68, 107.20, 102.55 |
| link_rx_clk | 150.0 | 156.52 | 153.19 | **140.86** | 161.21 | 160.98 and above |
| link_tx_clk | 150.0 | 193.42 | 192.98 | 196.89 | 183.99 | 205.51 and above |
| eth_tx_clk | 125.0 | 177.59 | 170.74 | 160.38 | 166.69 | 158.40 and above |
| eth_rx_clk0 to 3, lowest | 125.0 | 152.88 | 181.26 | 174.00 | 169.49 | 173.10 and above |
| clk_ref | 25.0 | 122.52 | 123.05 | 123.35 | 123.76 | 114.47 and above |
| routing time | | 3,316 s | 3,333 s | 4,028 s | 3,572 s | 4,248, 6,119, 3,207, 4,008 s |
| arcs left at the end of routing | | 0 | 0 | 0 | 0 | not recorded |
| worst core_clk path | | 11.61 ns | 11.76 ns | 12.17 ns | 12.55 ns | 10.16 ns on seed 1 |
| ports on that path | | port 2 | port 2 | port 2 | port 2 | ports 0, 1, 0 by cell names |

nextpnr reported no hold violation on any seed, and every clock crossing
routed within the faster period. `check_seeds.py` over the four seeds:

    seed   core_clk MHz  routing s        left at end  worst core_clk path      result
    1             86.13       3316        0 arcs left  none (port 2)            ERROR: Max frequency ...
    2             85.06       3333        0 arcs left  none (port 2)            ERROR: Max frequency ...
    3             82.16       4028        0 arcs left  none (port 2)            ERROR: Max frequency ...
    4             79.67       3572        0 arcs left  none (port 2)            ERROR: Max frequency ...
    check_seeds: FAIL committed seed 1 fails the sign-off

nextpnr's default router1 binds each wire to one net and rips up instead,
so it has no overused-wire count. `check_timing.py` reports the arcs it
has left at its last progress line, which is 0 once routing completes.

One port out of context gave core_clk 130.11, 128.50 and 128.97 MHz on
seeds 1 to 3 against 125 (Ethernet clocks 190.66 MHz and above), the same
figures as on the release RTL, because that flow synthesizes the port alone
and is not changed here.

The placement picture is that of seed 1. Each port's units fill their own
region.

## Cause

Every seed has the same worst core_clk path. It starts at a flop of port
2's go-back-N lookup, passes the framer's idle flag and three LUTs that
form the port's `fence_done` (the AND of the descriptor, ROB and transport
flags), crosses the die from port 2's region to the link state machine
next to the receive pins, and ends at the clock enable of `link_reset_n`
after four more LUTs. On seed 1:

    clk-to-q  0.40 [111, 37] ports[2].engine.xport_unit.gbn.lookup_drop ... TRELLIS_FF_Q
    route     0.87           -> [108, 29] ports[2].engine.fence_done_LUT4_Z_D_LUT4_Z_D_LUT4_Z
    route     4.70 [108, 30] ports[2].engine.fence_done_LUT4_Z -> [38, 66] link_reset_n ... LUT4_Z_1
    route     1.45           -> [11, 66] link_reset_n ... LUT4_Z
    setup          [6, 69]   link_reset_n ... TRELLIS_FF_Q_1 CE
    11.61 ns, 1.84 ns logic, 9.77 ns routing

`fence_done` is one of seven port-engine outputs driven by a LUT rather
than a flop (`fence_done`, `start_ready`, `queue_running_any`,
`queue_error_any`, `frame_sent_valid`, `frame_sent_bytes` and
`protocol_error`, the last registered at the top level). With the engine
kept as a module, ABC maps the logic on each side of that boundary apart
and cannot merge the engine's AND with the condition in the link state
machine, so eight LUT levels remain on a path whose routing alone is
9.77 ns. In the release run every core_clk path, this one included, was
10.16 ns or shorter on every seed. Seed 3 also misses link_rx_clk (140.86 MHz) on a path
of eight LUT levels inside the deframer, all within the link_rx region.

The region rule did what it was meant to do: no worst core_clk path passes
through cells of two ports, and `check_port_paths.py` finds no gate path
between two engines. The cost is at the engine outputs that are not
registered. A register per port on `fence_done` at the top level, as for
the protocol error flags (review T8), would cut this path, and the link
state machine reads the flags only once its reset hold count has run out,
so the extra cycle is expected to be harmless, which the fence tests would
have to show. That is a change of the RTL and is not committed (its placement estimate is in the next section), and the
other six outputs need the same review.

## Second round, placement only

A full second round could not end in time, so three further placements
were compared by nextpnr's core_clk estimate after placement, on the same
machine. The flattened netlist of the release RTL was placed with the
present script, which leaves 1,028 cells and carry chains free on it, port
0's core reset register among them. As a control it was placed with the
script of release 1.0. A copy of this commit with one register per port on
`fence_done` at the top level was synthesized and placed as well. That RTL
change was made for this comparison only and is not committed.

| Netlist and rule | seed 1 | seed 2 | routed |
|---|---|---|---|
| engines kept, present rule (this run) | 61.42 | 58.74 | 86.13, 85.06 |
| engines kept, present rule, `fence_done` registered | 80.65 | - | not run |
| flattened, present rule | 64.57 | 63.30 | stopped |
| flattened, rule of release 1.0 | 80.90 | - | 98.41 in release 1.0 |

The two flattened runs with the present rule were stopped after 1,797 s of
routing, with 34,937 and 56,723 arcs left. The register on `fence_done`
brings the estimate of the kept engines back to that of the release flow.
On the flattened netlist the connection rule costs about as much as the
kept boundary. It frees any register with a single load named after
another port, port 0's core reset register among them, and which of the
freed cells set the estimate was not traced.

## Not checked

No seed passed, so the bitstream, the RGMII delay check and the flash
image were not built. Only the worst path of each clock pair is reported
by nextpnr, so paths behind the `fence_done` path were not read. Synthesis
of port 3's engine hit an abort of ABC's `&mfs` step, and Yosys kept the
mapping written before it (10,822 LUTs for that engine against 10,726 to
10,776 for the other three). CI (`make test`) passed on commit d9f3500
in 1,573 s on the shared machine, beside three place-and-route runs of
this record, so that time is not comparable with the release figure.
