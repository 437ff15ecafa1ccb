# Descriptor unit area

## What was run

The descriptor unit of commit 84d3b3b (with replay points and interrupt
moderation) was synthesized alone with `synth_ecp5 -nowidelut`, once flat
and once with its hierarchy kept, and every LUT4 inside the engine was
charged to the registers whose input logic uses it. Three restructurings
were then made and each was checked in lockstep against the unchanged unit:
both units ran side by side on the 19 descriptor smoke tests and the three
moderation tests, and the run stopped at the first cycle in which an output
port, a state RAM write, a replay point write or the settled-read flags
differed. None differed. A wrong enable planted on one context register
stopped the lockstep run at 68.9 µs, although all 19 smoke tests passed with
it, because the smoke tests never show that register at the ports.

## Where the logic went

The table gives the largest functions of the engine before the changes.

| Function | LUT4 | Cause |
|---|---|---|
| Per-queue flags, epochs and status word | 1,003 | about 270 flag bits, each set by several events |
| State RAM write data and address | 888 | AND-OR of about 45 sources, 36 bits wide |
| Current-queue row registers | 652 | three-way choice on 115 bits |
| 64-bit frame and write-back context registers | 591 | synthesized without a clock enable, two LUT4 per bit |
| Offsets, lengths and walker counters | 445 | the same, plus 28 and 29-bit adders |
| Replay point write data and restore | 332 | 13-way multiplexer, 36 bits |

The read counters (`desc_reads`, 480 LUT4 and 128 carry cells for 32
counters) and the moderation unit (423 LUT4) make up most of the rest.

## Changes

| Change | LUT4 | Logic cells after packing | Fmax seeds 1 / 2 (125 MHz target) |
|---|---|---|---|
| Before | 6,532 | 8,914 | 135.74 / 131.13 MHz |
| Read counters in LUT RAM, read a cycle ahead | 6,386 | 8,502 | 131.89 / 130.86 MHz |
| Context registers under explicit load enables | 6,046 | 8,426 | 123.56 / 124.91 MHz (fail alone) |
| Frame store takes its words from the replay point register | 6,429 | 8,811 | 132.33 / 134.97 MHz |
| All three | 5,694 | 7,810 | 127.76 / 129.65 MHz |

The three changes together remove 838 LUT4 and 1,104 logic cells per port,
4,416 cells over the four ports. Seed 3 fails 125 MHz both before (123.21
MHz) and after (110.66 MHz) on the same paths, from the judged error code
into the state and flag registers, so the unit's margin depends on
placement. The read counter change adds one rule inside the unit: the queue
of a read mark must already be on `mark_queue` in the cycle before the mark,
which the engine meets because its queue register never changes in the
cycle before S_DONE, S_STOP or S_FRAME_RELEASE.

Further savings were estimated and not made: streaming the START window
from the register bus one word per cycle (about 150 LUT4), sending held
interrupt writes through the engine's request register (about 100), one
shared epoch incrementer (about 60), and message-level fields kept once per
message instead of in every replay point (about 100).

## Not run

Hold, a formal equivalence check (the lockstep covers the smoke-test
scenarios only), and the top-level testbench on the changed unit alone.
