# Full place and route 3, commit 50d4528

## What was run

The committed tree of commit 50d4528, which adds the host request register
slice to the tree of the second full run, was synthesized with `make synth`
(55,527 LUT4, 35,937 flip-flops, 122 EBR; 60,225 logic cells after packing,
72 % of the device). Because four of eight seeds of the earlier runs had
stalled in the router, seed 1 was then placed and routed with both placers
and both routers, side by side, each with `--timing-allow-fail` so that it
would report figures:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer {static|heap}
                 [--router router2] --timing-allow-fail --seed 1

The two runs of a placer share the same placement. A further static run
with `--router2-heatmap` wrote router2's congestion per tile, per net and
per wire type at every iteration. No run finished routing, so no timing
figure, routed JSON or placement picture exists for this commit, and
nothing is signed off.

## Results

| Placer | Router | Placement | Wire length after placement | State when stopped |
|---|---|---|---|---|
| static | router1 | 549 s | 396,597 | 157,919 arcs left after 4,179 s of routing |
| static | router2 | 564 s | 396,597 | 6,235 wires overused at iteration 44 |
| heap | router1 | 631 s | 495,384 | 67,328 arcs left after 5,901 s, gaining under 1,000 per minute |
| heap | router2 | 651 s | 495,384 | 13,265 wires overused at iteration 15 |

With router2 the overuse of the static placement fell from 75,800 wires at
the first iteration to 2,430 at the 21st and then rose again (3,345 at the
31st). The static placer gives a fifth less wire than the heap placer, but
neither placement routed within the hour or more that each run was given.

## Cause

The heatmap names the nets that fought for wires. At the first iteration
`link_down` (2,032 loads over the four ports) came first by a factor of
three, then `core_reset` (6,705 flip-flop resets), then the ROB's slot index
nets and the completion router's byte-lane nets. After 30 iterations the
whole of the remaining overuse sat in one region on the right of the die,
where ports 2 and 3 place their descriptor engines, on the engine's state
and RAM write-data nets (picture below, darker is more overused).

The descriptor unit is 5,925 LUT4 per port in this netlist, more than three
times the requirements' estimate of 1,800 and 43 % of the design, and its
one-hot sequencer and wide RAM write multiplexer are its densest logic.

## Fix

Commit ada48ef registers the core reset once per port and once for the
shared units, and registers `link_up`, `link_down`, the link epoch and the
QUEUE_STATUS index at each port, so none of these nets spans the die. The
same commit adds replay points and interrupt moderation to the descriptor
unit, which grows the design to 65,699 LUT4 (85 % of the logic cells after
packing), so the descriptor unit's area is now the first thing to reduce
before the next full run.

![congestion](congestion.png)

The picture was drawn by `scripts/congestion_png.py` from the static
router2 run's per-tile overuse at iteration 30 (peak 34 overused wires in a
tile), with the left of the die on the left.
