# Packer out-of-context timing

## 1 Run

The byte-shift realigner and payload packer of one port (`pack`) was
synthesized with Yosys and placed and routed alone with nextpnr-ecp5 for the
LFE5U-85F in CABGA381 at speed 8, against 125 MHz, a third above the 93.75 MHz
core clock. `tests/rtl/port/ooc.sh pack <seed> [heap|static]` runs the two
commands below and fails below target.

```
yosys -p "read_slang rtl/port/pack.sv; hierarchy -check -top pack;
          synth_ecp5 -nowidelut -top pack -json pack.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 \
             --placer <heap|static> --seed <n> --json pack.json --report report.json
```

## 2 Results

The packer met 125 MHz on every seed with both placers. The table gives the
last post-route line of each run.

| Seed | Heap placer | Static placer |
|------|-------------|---------------|
| 1    | 223.51 MHz  | 228.62 MHz    |
| 2    | 220.56 MHz  | 228.47 MHz    |
| 3    | 221.04 MHz  | 212.09 MHz    |

The unit takes 889 LUT4, 3 CCU2C and 784 flip-flops (901 logic cells in the
nextpnr report) and no block RAM. Traced back from the registers, 512 LUT4
feed the 16-lane byte rotator, 285 the beat lane select and the output and
skid registers, and 16 the residue's lane enables.

The critical path (heap seed 1) is the rotator, from the registered rotation
amount through four levels of 2:1 lane multiplexers. The shift-and-merge loop
itself has no LUT in its data path, since each residue lane is loaded through
its clock enable.

```
clk-to-q  0.40  0.40  count_rotate
logic     0.18  1.85  rotate_data (first level)
logic     0.18  4.36  rotate_data (fourth level)
setup     0.00  4.47  rotate_data
Info: 1.12 ns logic, 3.36 ns routing
```

## 3 Design of the loop

The second closure loop is the residue: its byte count sets the rotation of
the next word, and the rotated word merged with the residue becomes the next
residue. The packer splits it. A count stage carries only byte counts from
word to word and derives each word's rotation and lane masks, a rotate stage
shifts the data with no feedback, and a merge stage loads the residue lanes
that the count stage marks, so no data path closes a loop through the rotator.

Two variants were built from a scratch copy outside the repository to measure
the split. Both passed the packer smoke test (seed 1). The figures are from
the same synthesis settings and heap seeds 1 to 3.

| Variant                                          | LUT4  | Fmax, seeds 1 to 3           |
|--------------------------------------------------|-------|------------------------------|
| count, rotate and merge in one cycle             | 1,383 | 178.09, 174.58, 175.50 MHz   |
| rotation in the count cycle, merge a cycle later | 890   | 184.60, 192.38, 206.36 MHz   |
| count, rotate and merge stages (final)           | 889   | 223.51, 220.56, 221.04 MHz   |

In the one-cycle variant the loop is the critical path: residue count, rotation
select, four multiplexer levels and the residue register, 5.73 ns with 1.29 ns
of logic. Every variant met 125 MHz alone. The staged design was kept for its
margin against routing in the full design, where the retire stream arrives
from the reorder buffer's block RAMs, and for its smaller size.

## 4 Not checked

The unit was timed alone. The paths from the reorder buffer's retire stream
and from the transport unit's `payload_ready` cross module borders in the full
design and were not timed, and neither was hold. The first placement of the
final design without `-nowidelut` gave 218.87 MHz with 1,014 LUT4 and 119
PFUMX.
