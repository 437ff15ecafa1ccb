# Reorder buffer out-of-context timing

## 1 Run

The reorder buffer of one port (`rob` with `rob_ram`) was synthesized with
Yosys and placed and routed alone with nextpnr-ecp5 for the LFE5U-85F in
CABGA381 at speed 8, against 125 MHz, a third above the 93.75 MHz core clock.
`tests/rtl/port/ooc.sh rob <seed> [heap|static]` runs the two commands below
and fails below target.

```
yosys -p "read_slang rtl/port/rob_ram.sv rtl/port/rob.sv; hierarchy -check -top rob;
          synth_ecp5 -nowidelut -top rob -json rob.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 \
             --placer <heap|static> --seed <n> --json rob.json --report report.json
```

## 2 Results

The final design met 125 MHz on every seed with both placers. The table gives
the last post-route line of each run.

| Seed | Heap placer | Static placer |
|------|-------------|---------------|
| 1    | 160.21 MHz  | 163.67 MHz    |
| 2    | 157.78 MHz  | 149.48 MHz    |
| 3    | 160.90 MHz  | 164.18 MHz    |

The data RAM is four 512 x 144 banks, and Yosys maps each to four PDPW16KD in
512 x 36 mode, which nextpnr lists as DP16KD. The synthesis log and the packer
report (heap seed 1) show the 16 block RAMs.

```
mapping memory rob.ram.g_bank[0].memory via $__PDPW16KD_     (and banks 1 to 3)
Info:               DP16KD:      16/    208     7%
Info:           TRELLIS_FF:     929/  83640     1%
Info:         TRELLIS_COMB:    1840/  83640     2%
Info:         TRELLIS_RAMW:     112/  10455     1%
```

Yosys counts 942 LUT4, 76 CCU2C and 112 TRELLIS_DPR16X4 for the slot table.
The 1,840 logic cells that nextpnr reports include the LUT RAM and the carry
chains.

The critical path (heap seed 1) is the first closure loop, the retirement
pointer. The last-word flag of the current slot decides the advance, the
advance picks the slot whose done flag is looked up in LUT RAM, and the result
is registered as the next ready bit.

```
clk-to-q  0.40  0.40  current_last
logic     0.18  2.20  sequence_advance
logic     0.18  4.07  slot_generation.2.1$DPRAM_COMB0.F
logic     0.18  6.12  (done and generation compare)
setup     0.00  6.24  sequence_ready
Info: 1.65 ns logic, 4.59 ns routing
```

## 3 Cause and fix

The first version kept the slot table's byte counts and its open, ready and
error flags in flip-flops, read through 64-way multiplexers and written
through per-slot decoders. It met 125 MHz only by 0.41 ns and took 2,479 LUT4.
Its critical path ran from the registered byte count through the piece adder
and the overflow compare into the clock enables of the 64 count registers.

```
Info: Max frequency for clock 'clk': 131.70 MHz (PASS at 125.00 MHz)
clk-to-q  0.40  0.40  piece_q_received
logic     0.33  3.80  piece_sum (carry chain, then the overflow compare)
setup     0.00  7.59  slot_received (clock enable)
Info: 2.66 ns logic, 4.93 ns routing
```

The cause was the 64-way register lookups. On LUT4 fabric a 64:1 multiplexer
costs 40 to 60 LUT4 per bit, and the ten count bits alone took about 600 LUT4.
The fix was made in three steps. The count write no longer waits for the
overflow compare, and the allocation and piece decoders were registered as one-hot
vectors. The counts and flags then moved into LUT RAM with one writer each: the
piece stage writes the count and flags, tagged with a one-bit generation, and
allocation only flips the slot's generation, so a stale state reads as empty and
nothing has to be cleared. Yosys left the four-port generation table in
flip-flops until it was marked for distributed RAM. The bank outputs of the
data RAM are ORed after a read-port reset of the banks not addressed, which
takes 212 LUT4 for the RAM against about 640 for a 4:1 multiplexer (RAM alone,
measured once).

The table below gives the first placement of each step. Steps 1 to 4 were
synthesized without `-nowidelut`, and the final row uses the project setting.

| Step | Design                                         | LUT4  | Fmax       |
|------|------------------------------------------------|-------|------------|
| 1    | flags and counts in flip-flops                 | 2,479 | 131.70 MHz |
| 2    | registered one-hot decodes                     | 2,120 | 150.33 MHz |
| 3    | LUT RAM state, generation table in flip-flops  | 1,327 | 144.61 MHz |
| 4    | generation table in LUT RAM                    | 950   | 160.05 MHz |
| 5    | step 4 with `-nowidelut`                       | 942   | 160.21 MHz |

## 4 Not checked

The unit was timed alone. The paths from the splitter's allocation, the
completion router's bus and the packer's `retire_ready` cross module borders in
the full design and were not timed, and neither were the placement of the 16
block RAMs among the other ports' RAMs or hold. Mapping the 2,048 x 144 RAM as
one memory gives 16 DP16KD in 2048 x 9 mode with 16 LUT4 of write enables and
no bank merge (RAM alone, measured once), which the specification does not
allow.
