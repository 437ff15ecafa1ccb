# Full place and route 10, commit a39d55b with the fence flags registered

## What was run

Commit a39d55b holds the port engines kept as modules of the ninth run,
the per-queue fault isolation, the race and H2 fixes of the descriptor
unit, and one register at the top level on the four fence flags, the cause
of every worst path of the ninth run. The descriptor unit is the one before
its split into blocks. In a fresh clone with an empty build folder

    make synth
    make seeds

ran synthesis and nextpnr-ecp5 on seeds 1 to 4 side by side, with the port
regions and no allow-fail option. The release run of the next candidate
started while seeds 2 and 4 were still routing, and both were stopped after
about 4,150 s of routing with 24,026 and 29,733 arcs left, to give its
seeds the cores.

## Results

The table gives the post-route figures in MHz.

| Figure | Target | seed 1 | seed 3 | seeds 2 and 4 |
|---|---|---|---|---|
| core_clk | 93.75 | **92.02** | **90.86** | stopped while routing |
| link_rx_clk | 150.0 | 167.31 | 166.39 | |
| link_tx_clk | 150.0 | 191.79 | 181.09 | |
| eth_tx_clk | 125.0 | 173.19 | 182.05 | |
| eth_rx_clk0 to 3, lowest | 125.0 | 192.60 | 199.72 | |
| routing time | | 3,757 s | 3,685 s | over 4,150 s |
| arcs left at the end of routing | | 0 | 0 | 24,026 and 29,733 when stopped |
| worst core_clk path | | 10.87 ns | 11.01 ns | |

The post-placement estimate of core_clk was 75.41 and 70.47 MHz on seeds 1
and 3. nextpnr reported no hold violation on the two routed seeds. The
placement picture is that of seed 1.

## Cause

The fence register moved the worst path, and the margin on the fence flags
is no longer in question. Both routed seeds now end on the same path. It
starts at port 3's descriptor status word, runs through the OR of its
queues' running and stopped bits (`queue_error_any`), crosses the die from
port 3's region to the top-level register read logic in one hop of 3.56 ns,
and ends at the host link's transmit FIFO after seven more LUTs:

    clk-to-q  0.40 [121, 61] ports[3].engine.desc_unit.engine.status_word ... TRELLIS_FF_Q
    route     3.56 [118, 57] ports[3].engine.queue_error_any_LUT4_Z -> [55, 41] led_n ... LUT4
    route     0.12 [58, 47]  -> host_link.tx_link.fifo.new_entry ... TRELLIS_FF_Q
    core_clk worst path: 10.87 ns, 2.38 ns logic, 8.49 ns routing

The two summaries feed only PORT_STATUS and the error LED, so commit
2fc3cc1 registers them at the top level as the fence and error flags are.
A register read is many cycles long, so the added cycle is not seen at the
register interface. The frame counts to the counters and the START
handshake still leave the engines from LUTs. The handshake cannot take a
register without a change of its protocol, and neither showed on a worst
path.
