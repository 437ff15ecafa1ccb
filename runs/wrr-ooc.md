# Weighted round-robin: descriptor unit area and out-of-context timing

## 1 Run

The descriptor unit of one port (`desc`) was synthesized alone before and after
the weighted round-robin scheduler was added, and each netlist was placed and
routed alone for the LFE5U-85F in CABGA381 at speed 8 against 125 MHz, a third
above the 93.75 MHz core clock. The commands were run by hand from copies of
the `rtl` folder of each tree. Reports are in `build/wrr/`.

```
yosys -p "read_slang $(grep -v '^#' rtl/common/files.f) $(grep -v '^#' rtl/desc/files.f);
          hierarchy -top desc; synth_ecp5 -nowidelut -top desc -json desc.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 \
             --json desc.json --placer static --seed <n>
```

Five versions of the change were run. In the first the sixteen weights were
held in registers and the scheduler selected the granted queue's weight from
all 128 bits. In the second the weights sit in LUT RAM with a written flag per
queue, which the core reset clears so that an unwritten queue reads weight 1,
and the scheduler receives only the weight of the queue on `grant_queue`. The
third drops the scheduler's copy of the last granted queue, because that queue
is still on `grant_queue` whenever a turn can go on, and the fourth also
registers the test of the frame count for zero. The fifth is the second with
the queue readiness registered at the scheduler's input, and it is the
committed version. A probe tree held the weights in LUT RAM as the second
does, with the old scheduler and the granted queue's weight registered onto a
spare output, to separate the storage from the scheduler.

## 2 Area

The requirements allow the descriptor unit to grow by a tenth. The table gives
the figures from synthesis and the logic cells after packing (`TRELLIS_COMB`,
from the nextpnr log).

| Tree | LUT4 | FF | DPR16X4 | CCU2C | DP16KD | TRELLIS_COMB |
|------|------|----|---------|-------|--------|--------------|
| before | 5,694 | 3,942 | 107 | 523 | 10 | 7,776 |
| weights in registers | 5,869 | 4,091 | 107 | 531 | 10 | 7,977 |
| weights in LUT RAM | 5,787 | 3,979 | 109 | 529 | 10 | 7,897 |
| no copy of the last queue | 5,751 | 3,975 | 109 | 529 | 10 | 7,863 |
| count test registered | 5,756 | 3,976 | 109 | 531 | 10 | 7,874 |
| readiness registered (committed) | 5,762 | 3,995 | 109 | 531 | 10 | 7,882 |
| probe, old scheduler | 5,683 | 3,974 | 109 | 523 | 10 | 7,779 |

The committed unit is 68 LUT4 (1.2 %), 53 FF (1.3 %) and 106 packed logic
cells (1.4 %) larger than before, well inside the tenth. The scheduler alone
went from 85 LUT4 and 21 FF to 132 LUT4, 50 FF and 8 CCU2C. The probe has
fewer LUT4 than the tree before it, so differences of a few tens of LUT4
between these netlists are within the spread of the mapping.

The whole image (`make synth`, then `make pack`) comes to 62,535 LUT4,
39,586 FF and 138 EBR, and packs into 67,985 logic cells (81 %). The last
full-run record gives 62,111 LUT4 for commit be0dec1 and 67,479 logic cells
for commit 478d2ac, so the image grew by 424 LUT4 (0.7 %). The utilization
script counts two LUT4 per CCU2C and four per LUT RAM cell.

```
LUT4            62535    83640   74.8%     51800
TRELLIS_FF      39586    83640   47.3%
EBR               138      208   66.3%       142
check_utilization: pass
```

## 3 Timing

The committed unit meets 125 MHz on seeds 1 and 2 and misses it on seeds 3 to
5, by up to 0.63 ns. The table gives the last post-route Fmax line of each run
in MHz.

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|------|--------|--------|--------|--------|--------|
| before | 131.22 | 130.79 | 135.96 | 136.48 | 127.50 |
| weights in registers | 130.45 | 122.58 | not run | not run | not run |
| weights in LUT RAM | 130.87 | 122.38 | 123.00 | 123.99 | 130.19 |
| no copy of the last queue | 118.74 | 122.14 | 122.10 | 125.39 | 122.59 |
| count test registered | 124.73 | 108.64 | not run | not run | not run |
| readiness registered (committed) | 130.34 | 133.08 | 123.56 | 120.69 | 115.82 |
| probe, old scheduler | 131.75 | 131.91 | 119.72 | not run | not run |

Seeds 1 to 3 of the committed row were run on a copy that differed from the
committed tree only in the names of the scheduler's readiness signals. Its
netlist had the same cell counts, and seed 1 of the committed tree repeated
130.34 MHz exactly.

No worst path of any run after the change starts, ends or passes in
`desc_sched` or the weight RAM. Every one lies inside the engine, with 8 to 14
logic cells and routing 67 to 83 % of the delay. In the committed unit they
run from the frame counts and the link walker into the epoch registers and the
ring head, and from the step counter through the state RAM read address into
the replay point write data.

```
seed 3: 8 cells, 1.72 ns logic, 5.96 ns routing, engine.step -> engine.point_write_data
seed 4: 14 cells, 2.24 ns logic, 5.67 ns routing, engine.c_frames -> engine.c_ring_head
seed 5: 8 cells, 1.44 ns logic, 6.81 ns routing, engine.link_next_valid -> engine.c_epoch
```

The netlists with the new scheduler miss 125 MHz in 13 of 19 runs, against 1
of 8 for those without it. The probe missed on seed 3 as well
(`engine.queue -> engine.queue_next`, 8 cells, 6.53 ns of routing), so the
engine's margin at 125 MHz depends on placement with or without the change.
The scheduler adds about 40 LUT4 beside the engine's queue flags and job
choice, and a likely cause of the difference is that it moves the engine's
control logic, which was not shown. Making the scheduler smaller (third and
fourth rows) did not help. Registering its readiness input removes every path
from the engine's flags through the grant choice, and it was kept because it
meets seeds 1 and 2. Over five seeds it does no better than the second version
(two of five each), so this is the spread of placement and not a fix. The
margin has to come from the engine paths above.

## 4 Functional checks

On the committed tree `make lint` is clean, `tb_sched` passes (its cases and
planted faults are in the README of `tests/rtl/desc`), the descriptor smoke
tests pass 21 of 21 including `queue_weights`, the `desc` target of
`tests/rtl/Makefile` passes, and `make -C tests/tb short` passes 2 of 2.
`make -C tests/rtl all` passed on the second version, and only its `desc`
target was run again on the committed tree, since the other areas do not read
the changed sources. The top-level tests write QUEUE_PARAM with weight 0, so
they run every port in plain round-robin.

## 5 Not checked

Hold was not checked, and the unit was not placed with the rest of the design,
so the routes to the register bus, splitter and transport are not in these
figures. The heap placer was not run. The full image was not placed and routed
with the change, so whether core_clk still closes at 93.75 MHz on the same
pinout is open.
