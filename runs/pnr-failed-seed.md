# Place and route rule on a failed seed

## Change

When nextpnr ended on a missed clock, the place and route rule of the
Makefile stopped before its placement picture and `check_timing.py`, so
`check_seeds.py` listed such a seed with the first error of its log and
without its worst path, and the run records took them by hand. nextpnr-ecp5
still writes the routed netlist and the `--report` JSON when it ends on a
missed clock, which an out-of-context run of `hlink_tx_link` at 400 MHz
showed (exit status 1, `link_tx_clk` 208.33 MHz, both files written). The
rule now makes the picture and the sign-off report from them in that case
and still fails with nextpnr's status.

## Run

The rule was run on the synthesized netlist of commit c010404 with seed 9
and a scratch copy of the clock constraints in which `clk_ref` has a period
of 32 ns instead of 40 ns, so that the derived clocks are a quarter faster
than the specification's (`make pnr SEED=9 SDC=build/scratch/tight.sdc`).
Routing took 3,140 s, nextpnr ended with two errors, and make failed with
the rule's status. The seed folder held the picture and the report:

```
core_clk            93.75     117.19     102.90  FAIL
link_tx_clk        150.00     187.55     185.19  FAIL
core_clk worst path: 9.72 ns, 1.12 ns logic, 8.60 ns routing
  from port_fence_done_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
  to   link_reset_n_TRELLIS_FF_Q_CE_LUT4_Z_B_LUT4_Z_D_LUT4_Z_B_LUT4_Z_D_LUT4_Z_1_D_TRELLIS_FF_Q
check_timing: 4 faults
```

`check_seeds.py --committed 9` on that folder lists the seed with 102.90 MHz,
3,140 s of routing, 0 arcs left and its worst path, and fails. The fault line
names the specification's target of 93.75 MHz beside the achieved figure,
although the constraint that was missed is the scratch one of 117.19 MHz.
The figures of this run say nothing about the design's margin, since every
clock was overconstrained.

The recipe runs under `bash -eu -o pipefail`. In that run the failing
timing check ended the shell at once, so the report was not printed and
make failed with the check's status rather than nextpnr's. The rule now
prints the report when the check fails and exits with nextpnr's status.
The changed fragment was run again by hand with a stand-in for nextpnr
that leaves seed 9's report, routed netlist and log and exits with 1: it
wrote the picture and `timing.txt`, printed the report ending in
`check_timing: 4 faults`, and exited with 1.
