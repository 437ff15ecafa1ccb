# Counters out-of-context timing

## 1 Run

The counter unit (`counters` with its bank, crossing and queue submodules
and the `rtl/common` synchronizers) was synthesized with Yosys
`synth_ecp5 -nowidelut` and placed and routed alone with nextpnr-ecp5 for the
LFE5U-85F in CABGA381 at speed 8. `core_clk` was given 125 MHz, a third above
93.75 MHz, and each of the four receive clocks 167 MHz, a third above
125 MHz, by `tests/rtl/mon/ooc_clocks.py`. `tests/rtl/mon/ooc.sh <seed>
[placer]` runs the two commands below and fails when a clock misses.

```
yosys -p "read_slang <sources>; hierarchy -check -top counters;
          synth_ecp5 -nowidelut -top counters -json counters.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 --placer heap \
             --seed N --pre-pack tests/rtl/mon/ooc_clocks.py --json counters.json
```

## 2 Results

Every clock met its target on the four runs of the final design. The table
gives the last post-route line of each run.

| Run            | `core_clk`  | slowest `eth_rx_clk` |
|----------------|-------------|----------------------|
| heap, seed 1   | 140.13 MHz  | 617.28 MHz           |
| heap, seed 2   | 141.36 MHz  | 634.92 MHz           |
| heap, seed 3   | 137.80 MHz  | 471.48 MHz           |
| static, seed 1 | 136.30 MHz  | 626.96 MHz           |

The four counter RAMs map to PDPW16KD in 512 x 36 mode
(`mapping memory counters.g_port[0].bank.memory via $__PDPW16KD_`), which
nextpnr lists as DP16KD. The event queues map to LUT RAM. The resources are
given below (heap seed 1).

| Resource                        | Used  |
|---------------------------------|-------|
| LUT4 (Yosys)                    | 1,738 |
| CCU2C (Yosys)                   | 204   |
| TRELLIS_DPR16X4 (Yosys)         | 12    |
| Logic cells, TRELLIS_COMB       | 2,412 |
| Flip-flops                      | 1,639 |
| Block RAM                       | 4     |

The requirements estimate 1,500 LUTs and 4 block RAMs for the counters and
the link monitor together. The RAMs match. The logic is about 60% above the
estimate: each port's bank carries its own 33-bit add, two bypass registers,
event queues and arbiter (331 LUT4 and 33 CCU2C when synthesized alone),
each port's six receive crossings take 62 LUT4 and 18 CCU2C, and the
register decode and response path take the rest.

The critical path (heap seed 1, 7.14 ns) runs from the frame done queue's
read pointer through the access barrier and the update priority to the take
of a receive count and its pending register.

```
clk-to-q  0.40  0.40  g_port[1].bank.done_fifo.read_pointer
logic     0.18  5.49  g_port[1].bank.receive_taken
logic     0.18  7.02  g_port[1].rx_crossing.g_type[3] (pending count)
setup     0.00  7.14
Info: 1.84 ns logic, 5.30 ns routing
```

The only cross-domain paths reported are the synchronizer first stages, 0.94
to 1.01 ns.

## 3 Cause and fix

The first complete unit missed `core_clk` at 100.39 MHz (seed 1) and
100.10 MHz (seed 2). A receive count fed the round-robin arbiter, whose
lowest-request search used a carry chain, and the resulting take went back
into the adder of the same count. The changes that followed are listed
below, each with the seed 1 result after it.

| Change | `core_clk`, seed 1 |
|---|---|
| First complete unit | 100.39 MHz |
| Round robin in LUTs, take chosen after the count adder | 13.08 ns path |
| Round-robin choice made a cycle ahead | 9.55 ns path |
| Bank idle flag registered | 9.32 ns path |
| Arbiter mask updated from the take alone | 8.23 ns path |
| Bypass selection made a stage early | 131.06 MHz (seed 2 123.96 MHz) |
| Zero and increment selection made a stage early | 142.88 MHz (seed 2 136.80 MHz) |
| Access barrier instead of waiting for an idle bank | 135.63 MHz |
| Queue pointers with a wrap bit mark the barrier | 143.08 MHz |
| Pipeline control fields reset, names tidied (final) | 140.13 MHz |

The barrier was made for a functional reason, not for timing. Waiting for an
idle bank let a register access wait 228 cycles under full event load in
simulation, and without bound in principle.

`ooc.sh` was seen to fail on a copy whose clock file asked 250 MHz of
`core_clk` (`ERROR: Max frequency for clock 'core_clk': 143.08 MHz (FAIL at
250.00 MHz)`, exit 1), run on the design of the second-to-last row.

## 4 Not checked

Hold time is not reported by these runs. The placement at the top level will
differ, and the counters are not yet instantiated there. The crossing of the
receive counts is not timed as a crossing: the Gray count is sampled by two
flip-flops in `core_clk`, and nextpnr only lists the first stage.
