# Descriptor unit and register bus out-of-context timing

## 1 Run

The descriptor unit of one port (`desc`, files in `rtl/desc/files.f`) and the
register bus (`regbus`) were synthesized with Yosys and placed and routed alone
with nextpnr-ecp5 for the LFE5U-85F in CABGA381 at speed 8, against 125 MHz, a
third above the 93.75 MHz core clock. The commands were run by hand; outputs
are in `build/desc/`.

```
yosys -p "read_slang $(tr '\n' ' ' < rtl/desc/files.f); hierarchy -top desc;
          synth_ecp5 -nowidelut -top desc -json desc.json; stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 \
             --json desc.json --seed <n>
```

The same commands were run for `regbus`, and Yosys was run once more with
`read_slang --top <module>` for the submodules of `desc` to split its area.

## 2 Results

The register bus meets 125 MHz with margin. The descriptor unit meets the
93.75 MHz core clock on every seed, with 28 to 38 % to spare, and the 125 MHz
check on four seeds of five. Seed 2 misses it by 0.3 ns. The table gives the
last post-route line of each run.

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|------|--------|--------|--------|--------|--------|
| regbus | 143.97 MHz | 146.05 MHz | not run | not run | not run |
| desc | 129.43 MHz | 120.28 MHz | 126.86 MHz | 129.35 MHz | 126.53 MHz |

Resources from synthesis and from the packer (seed 1):

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | TRELLIS_COMB |
|------|------|-------|---------|----|-----|--------------|
| regbus | 997 | 86 | 0 | 918 | 2 | 1,195 |
| desc | 4,655 | 443 | 55 | 3,153 | 6 | 6,213 |
| desc_engine (alone) | 4,039 | 331 | 55 | 2,487 | 0 | |
| desc_slots (alone) | 565 | 112 | 0 | 652 | 0 | |
| desc_sched (alone) | 85 | 0 | 0 | 21 | 0 | |

The six EBR of `desc` are the descriptor cache (four) and the per-queue state
RAM (two). The two EBR of `regbus` hold the 64 queue windows and contexts.

## 3 Cause and fix

The first descriptor unit kept its sixteen queues' counters in registers with
parallel update logic and had one sequencer per job. It synthesized to 9,993
LUT4 and 1,116 CCU2C and reached 68 MHz. It was rebuilt around one sequencer
that holds the row of one queue in registers and keeps the rows of all queues
in LUT RAM, with the state RAM output, the RAM write port, the job choice, the
plans, the checks and the host request registered. That design reached 118 to
124 MHz. The later steps below moved the remaining paths, while the walk-error
order, the frame-error handling and the core-reset rules of the specification
were added.

| Step | Fmax seeds 1 / 2 / 3 |
|------|----------------------|
| single sequencer, before this round | 118.2 / 119.6 / 123.2 MHz |
| slot lookup compared per slot, checkpoint compared in halves as read, take copy decoded on the step itself, row-write steps decoded a cycle early | 128.5 / 124.0 / 128.6 MHz |
| walk errors after the transfer, frame errors with an error entry, generations kept through reset | 126.4 / 119.9 / 119.2 MHz |
| response end compares, slot faults and piece completion registered, per-slot cache address | 125.9 / 120.9 / 122.1 MHz |
| step decodes of the take, chain and store states from the early row-write step | 129.4 / 120.3 / 126.9 MHz |

The remaining paths have eight or nine LUT levels, and routing is about three
quarters of the delay:

```
seed 2: 9 logic levels, 2.02 ns logic, 6.30 ns routing,
        engine.step -> engine.ram_write_data
```

They run from the step counter into the state RAM write-data multiplexer,
which selects among about thirty sources by state and step, and from the job
choice into the per-queue running, pending and stopped flags. Both would need
a registered source select to gain a further level.

## 4 Not checked

Hold was not checked: these logs contain no hold analysis. The units were not
placed with the rest of the design, so the routes to the link, splitter and
transport are not in these figures.
