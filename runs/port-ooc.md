# Port out-of-context timing

## 1 Run

One whole port (`port_engine` with the descriptor unit, splitter, request
arbiter and slice, ROB, packer and transport unit) was synthesized with Yosys
and placed and routed alone with nextpnr-ecp5 for the LFE5U-85F in CABGA381 at
speed 8, with the static placer, on seeds 1 to 3 side by side.
`tests/rtl/port/port_ooc.sh 1 2 3` runs the flow, writes to
`build/port/ooc/port_engine/` and fails unless every clock of every seed passes
after routing. The clocks are checked a third above their rates.

| Clock        | Rate      | Target  |
|--------------|-----------|---------|
| `core_clk`   | 93.75 MHz | 125 MHz |
| `eth_tx_clk` | 125 MHz   | 167 MHz |
| `eth_rx_clk` | 125 MHz   | 167 MHz |

The RGMII DDR and delay cells need a pin, so they are deleted after synthesis
and their fabric side becomes ports, as in the transport unit record. The port
synthesizes to 10,244 LUT4, 974 CCU2C, 277 DPR16X4, 8,582 flip-flops and 32
block RAMs, against 10,191 LUT4, 270 DPR16X4 and 8,293 flip-flops before.

## 2 Results

The table gives the last post-route `core_clk` line of each seed before and
after the changes of Section 3. The two Ethernet clocks passed on every run,
at 186 MHz and above.

| Tree                         | Seed 1     | Seed 2     | Seed 3     |
|------------------------------|------------|------------|------------|
| before (commit c6ead81)      | 112.52 MHz | 94.11 MHz  | 121.09 MHz |
| after (commit d932420)       | 126.01 MHz | 129.13 MHz | 136.13 MHz |

The intermediate trees below, in MHz, show how far the figure moves with
placement alone. A change that removes the worst path of one seed often costs
another seed 5 to 10 MHz on an unrelated path, so only the final three-seed
result counts. The slowest seed after the changes passes by 0.06 ns. The trees
of rows 4 to 6 also decoded the read-count events one-hot before the input
register, which was dropped again because it put a level in front of it.

| Tree, cumulative                                         | Seed 1 | Seed 2 | Seed 3 |
|----------------------------------------------------------|--------|--------|--------|
| descriptor engine stop, check and replay span registered | 125.53 | 134.03 | 127.40 |
| read counts registered at the unit input                 | 114.69 | 128.98 | 129.50 |
| slot registers under enables, moderation one-hot         | 122.26 | 123.08 | 115.62 |
| ROB done lookups apart                                   | 129.95 | 123.47 | 115.73 |
| go-back-N sent compare at take                           | 122.80 | 120.99 | 127.03 |
| message end compare a cycle earlier                      | 135.04 | 126.89 | 123.15 |
| last descriptor and Brent compares a cycle earlier       | 132.42 | 128.80 | 126.92 |
| read-count queue matches registered                      | 119.82 | 122.94 | 132.77 |
| slot hits registered, ROB timeout limit registered       | 132.10 | 125.52 | 130.29 |
| go-back-N sent check complete at take                    | 126.01 | 129.13 | 136.13 |

## 3 Critical paths and fixes

Routing is 70 to 80 % of every worst path, before and after. Before the
changes the worst paths ran from the engine's queue register through the read
counters, from the row counters into the epoch row, and from the step counter
through a carry into the replay point data.

```
seed 1: 1.84 ns logic, 7.05 ns routing, engine.queue -> reads waiting flags
seed 2: 2.27 ns logic, 8.36 ns routing, engine.c_frames -> n_frames -> c_epoch
seed 3: 2.36 ns logic, 5.90 ns routing, engine.step -> point_write_data
```

The seed 1 path of the full chip (`done_last_wait` to a clock enable named
after the packer's `payload_last`) is not a path across units. The endpoint
flip-flop carries `rtl/desc/desc_engine.sv` as its source in the routed netlist
of the fifth full run. Yosys names cells after nets several hops away, so the
names in nextpnr reports do not show the unit, and every path here was read
from the source attributes. No valid in the port depends on a ready: the
ROB's `retire_valid` and the packer's `retire_ready` come from flip-flops, and
the packer's skid register takes `payload_ready`.

The study patch of the descriptor engine was applied first. It decides the
stop of `S_DONE` in `S_DONE_CHECK`, decodes the outcome of `S_FRAME_CHECK` in
`S_FRAME_JUDGE`, registers the replay span in a new state `S_REPLAY_SPAN`,
moves the replay epoch a cycle after `S_REPLAY_SET` from registered copies, and
keeps the frame queue and the store select in registers of their own.

Three paths across units were found, and each was cut at its unit boundary.

1. The read counters of the descriptor unit took the splitter's allocation,
   the ROB's retirement and the packer's ready combinationally into their
   waiting flags. Every event and the mark are now registered at the input and
   handled a cycle late together, and `settled` is taken from the waiting
   flags instead of a register, so the outputs stay the same cycle for cycle.
2. Yosys merged the completion registers of the descriptor slots with the
   ROB's registers of the same inputs (`write_p_word`, `write_p_data` and the
   piece fields), which tied the slot lookup to the ROB's placement
   (`rob.write_p_word -> desc_slots`, 7.97 ns). The slot registers now load
   only for the descriptor pool. The read counters' input registers were
   merged with the ROB's `alloc_q_*` in the same way, so their queues load
   only with an event and the match with the marked queue is registered too.
3. The ROB's two done lookups were folded by resource sharing into one LUT RAM
   read whose address waited for `sequence_advance` (9 levels). They are now
   combined by AND-OR, which sharing does not fold.

The remaining changes shorten paths inside units. The moderation unit updates
its held-state flags through one-hot decided and flushed queues and a
registered clear decision. The engine compares the descriptor end with the
message length against the length left, registered from `S_FRAME_CACHE` on,
and registers `at_last` and the Brent step compare a cycle ahead, because no
state that moves the walker leads to the states that read them. The transport
unit compares a sent PSN with the oldest one when the report is taken, off the
ACK distance carry, and it looks up the queue's `known` flag and highest
offset there too. The slot hits are registered before they are combined, and
the ROB registers its timeout limit.

After the changes every worst path lies inside one unit:

```
seed 1: 1.62 ns logic, 5.92 ns routing (9 levels), xport sent_log.read_pointer -> gbn.sent_at_oldest
seed 2: 1.62 ns logic, 5.73 ns routing (9 levels), xport sent_log.read_pointer -> gbn.sent_at_oldest
seed 3: 1.62 ns logic, 5.33 ns routing (9 levels), xport sent_log.read_pointer -> gbn.sent_at_oldest
```

The path reads the sent log's LUT RAM and then the go-back-N tables with the
queue it holds. A register on the sent log output would cut it at the cost of
one cycle per sent report. On the tree before the last change the ROB's
`completion_timeout` limited seed 3 (7.67 ns, its logic placed 40 columns from
the ROB), and it can be formed from `wait_expired_q`, which would raise it one
cycle later.

## 4 Cycle timing

Two changes alter cycle timing. In the study patch, `S_REPLAY_SPAN` adds one
cycle to the handling of every replay request, and a queue's replay epoch
changes one cycle after `S_REPLAY_SET` or the filler drop, when no frame of
the queue can reach the transport unit. The rules of the specification on
replays and epochs (Sections 7.5 and 8.2) count no cycles, so they hold as
written. In the ROB, a new LINK_TIMEOUT value applies one cycle after it is
written, which no rule counts either. All other changes keep every output the
same in every cycle.

## 5 Checks

The table below lists the checks run on the RTL.

| Check                                                | Result                       |
|------------------------------------------------------|------------------------------|
| `make lint`                                          | clean                        |
| `make -C tests/rtl all`                              | every unit smoke test passes |
| `make -C tests/tb short`                             | 2 passed, 0 failed           |
| `make -C tests/tb all` in three groups, 33 tests     | 33 passed (Section 5.1)      |

The changed read counters and moderation unit were run in lockstep against
their previous versions under random stimulus in Icarus, and every output
compared in every cycle: 400,000 cycles with 62,960 marks for the read
counters, and 300,000 cycles with 1,015 held writes taken for the moderation
unit, with no difference. The lockstep was seen to fail on a read counter
without the fence gate on returns, on a registered `settled`, and on a
moderation clear decision without the threshold term. The engine's new
compares were checked against the expressions they replace in every cycle
that reads them, through the 20 descriptor smoke tests (529 message end
checks, 1,484 `at_last` and 426 Brent step checks), and the check was seen to
fail on a `>=` in place of `>` and on a wrong Brent compare. The go-back-N
check of a sent report was compared in the same way in every `E_SENT` cycle
of the 21 transport smoke tests (118 reports) and was seen to fail on a
compare with the wrong PSN. Dropping its highest-offset term was not detected,
because those tests never send at the oldest PSN with no frame out.
`port_ooc.sh` was seen to fail on the tree before the changes (seed 2,
94.11 MHz, exit status 1).

### 5.1 Directed tests

Every functional test of the top-level testbench except the flash and MDIO
tests was run in three groups side by side, on the tree before the last
change, and all passed. After the last change (commit d932420) the transport
smoke tests (21 of 21), the short tests (2 of 2) and eight directed tests
(the six replay tests, the replay timer after an abort and the error
completion) were run again and passed, and the port smoke tests were rerun
after the ROB change. The table lists the groups.

| Group | Tests                                                                      | Result  |
|-------|----------------------------------------------------------------------------|---------|
| 1     | 512-byte segments, error completion, chain loops, third START, core and Ethernet receive resets, bad magic, status write-back, moderation thresholds 0 and 1, moderation error flush, replay after NAK | 11 of 11 |
| 2     | tiny pieces, completion timeout, table ring restart, corrupt completion, link receive reset, fence and new generation, zero length, link drop, moderation threshold 3, moderation START, replay timeout, ACK during replay | 12 of 12 |
| 3     | link transmit reset, length mismatch, board reset generation, counters, moderation timer alone, moderation fence, replay across a table link, lost first frame, retry limit, replay timer after abort | 10 of 10 |

## 6 Not checked

Hold was not checked, and the port was not placed with the rest of the chip,
so the gain in the full chip is not known. Only seeds 1 to 3 were run. The
study patch was taken over unchanged and was checked by the smoke tests and
the directed tests above, not in lockstep. No formal equivalence check was
made, and the lockstep and compare checks cover only the stimulus and tests
named above. They ran from copies of the tree and are not part of the
repository, because they compare with RTL that the changes replace. The flash
and MDIO tests were not rerun.

## 7 Re-run on commit f42908b

The same flow (`tests/rtl/port/port_ooc.sh 1 2 3`) was run again on commit
f42908b, which adds weighted round-robin, the descriptor-error hold and the
own-port loading of the shared-bus registers to the tree above.

| Tree | Seed 1 | Seed 2 | Seed 3 |
|------|--------|--------|--------|
| d932420 (above) | 126.01 MHz | 129.13 MHz | 136.13 MHz |
| f42908b | 121.86 MHz | 129.62 MHz | 131.79 MHz |

Seed 1 now misses the 125 MHz target of one port placed alone, with its
worst path in the descriptor engine. The full chip of the same commit meets
core_clk on seeds 1, 2 and 4 at 103.73 to 104.93 MHz, with the port regions
(seventh full run), so the port keeps less than the third of margin that
the out-of-context rule asks for on one seed in three.


## 8 Descriptor paths after commit ea06d41

The same flow (`tests/rtl/port/port_ooc.sh 1 2 3`) was run on commit ea06d41,
whose RTL is that of f42908b, and gave the figures of Section 7 again. The worst
`core_clk` path of seed 1 ran from the engine's `c_reserved` through the cleanup
decision of `S_BACK_HEAD` into `n_ring_head` and back into `c_ring_head`, with
2.08 ns of its 6.37 ns of routing in one hop. Seed 2 ran from `c_ring_count`
through the sweep's activity test into the sequencer, and seed 3 was the
transport path of Section 3.

```
seed 1: 1.84 ns logic, 6.37 ns routing, engine.c_reserved -> cleanup_ready_now -> c_ring_head
seed 2: 1.84 ns logic, 5.88 ns routing, engine.c_ring_count -> sweep_active -> sequencer
seed 3: 2.02 ns logic, 5.57 ns routing, xport sent_log.read_pointer -> gbn.sent_at_oldest
```

Three changes were made in `rtl/desc`, and each keeps every output the same in
every cycle.

1. The cleanup decision read in `S_BACK_HEAD` is registered in
   `S_BACK_HEAD_WAIT`. Both states hold the same row, and neither writes it
   nor moves the frame job, so the registered value equals the one formed in
   `S_BACK_HEAD`.
2. One START stage in `desc` feeds the weight RAM and the moderation context,
   in place of the two copies that Yosys merged. On this tree seed 2's worst
   path ran through the decode of item 3.
3. The moderation unit decodes its decided queue to one-hot in `M_LOAD` from
   its own `decide_queue`, instead of from the engine's `queue` in `M_IDLE`.
   The decode was shared with the engine's logic and placed next to the
   moderation unit, 18 columns and 18 rows away (seed 2: 2.15 and 2.03 ns of
   routing out and back). The one-hot copy is read only in `M_DECIDE`.

The table gives the last post-route `core_clk` line of each seed. The two
Ethernet clocks passed on every run, at 188 MHz and above.

| Tree                                  | Seed 1     | Seed 2     | Seed 3     |
|---------------------------------------|------------|------------|------------|
| ea06d41 (before)                      | 121.86 MHz | 129.62 MHz | 131.79 MHz |
| cleanup decision registered (eb56dfa) | 131.10 MHz | 132.01 MHz | 128.25 MHz |
| one START stage (c482103)             | 131.48 MHz | 125.96 MHz | 134.81 MHz |
| moderation decode apart (82942d7)     | 129.28 MHz | 137.06 MHz | 129.03 MHz |

In the row for eb56dfa, seeds 1 and 2 ran together and seed 3 ran alone, from
the same synthesis. The port now synthesizes to 10,347 LUT4, 982 CCU2C, 279
DPR16X4 and 8,651 flip-flops, against 10,412 LUT4 and 8,650 flip-flops before.
The worst paths of the last tree are listed below. Seed 1's lies in the ROB,
and the other two lie inside the descriptor engine's sequencer.

```
seed 1: 1.65 ns logic, 6.08 ns routing, rob state_flags -> completion_timeout
seed 2: 1.84 ns logic, 5.46 ns routing, engine sequencer register -> state
seed 3: 1.84 ns logic, 5.91 ns routing, engine sequencer register -> c_code
```

Every desc unit test passed on each tree (`make -C tests/rtl desc`). On the
last tree `make lint` was clean, `make -C tests/rtl all` passed, `make
tb-short` passed 2 of 2, and 13 top-level tests passed: the seven tests of
START, link down and weights (`test_start_at_link_down`,
`test_link_drop_between_frames`, `test_link_drop_mid_message`,
`test_third_start_rejected`, `test_fence_then_start_new_generation`,
`test_wrr_weights_share`, `test_wrr_weight_zero_and_restart`) and the six
moderation tests. The other top-level tests were not run. The
registered cleanup decision was compared with the expression it replaces in
every `S_BACK_HEAD` cycle of the 22 descriptor smoke tests (232 cycles) and of
the 4 moderation tests (30 cycles), with no difference, and the compare was
seen to fail on a copy that registered the decision three cycles early. The
one-hot moderation copy was compared with the decoded `decide_queue` in every
`M_DECIDE` cycle of the moderation tests (20 and 58 cycles). Hold was not
checked, only seeds 1 to 3 were run, and the gain in the full chip is not
known.

## 9 Read count compare on commit 5ef8eda

The same flow (`tests/rtl/port/port_ooc.sh 1 2 3`) on commit 5ef8eda gave
129.53, 129.97 and 118.86 MHz for `core_clk` on seeds 1 to 3. Seed 3's worst
path left `returned_queue_q` in the descriptor unit's read counter, read the
return count from LUT RAM, masked it with the queue's live bit, compared it
with the mark read from a second LUT RAM at the same address and ended in a
waiting flag.

```
seed 3: 1.84 ns logic, 6.58 ns routing, reads.returned_queue_q -> returned_count -> mark_last -> waiting
```

The end flop appears in the report under a `fetch_pick_c` name, because Yosys
names a flop after the net that its output reaches. Its source line is the
waiting flag register, and the flags reach the engine's pick logic only from
that register. Seeds 1 and 2 passed, with their worst paths in the engine's
frame counter.

Two changes were made in `desc_reads`, and neither changes the waiting flags
in any cycle.

1. The return count and the mark are read a cycle ahead, at the unregistered
   return queue, and registered with the event. When the event or the mark of
   the same cycle writes the queue being read, the written value
   (`returned_now + 1` or `mark_last_next`) is taken in place of the RAM.
2. The compare of the two values is registered as `reached`, in place of the
   mark. Yosys took the registered mark of change 1 into the RAM as a
   synchronous read port, whose bypass it read as transparency, and then moved
   the register back to the address because LUT RAM reads asynchronously. This
   gave the old path again.

```
Checking read port `\desc_unit.engine.reads.mark_last'[0] in module `\port_engine': merging output FF to cell.
Extracted addr FF from read port 0 of port_engine.desc_unit.engine.reads.mark_last: $\desc_unit.engine.reads.mark_last$rdreg[0]
```

After change 2 every read port of `desc_reads` reports `no output FF found`.
The new path from the ROB's retire register through the two RAM reads and the
compare into `reached` is not the worst path of any seed.

The table gives the last post-route `core_clk` line of each seed. The two
Ethernet clocks passed on every run, at 190 MHz and above.

| Tree                                | Seed 1     | Seed 2     | Seed 3     |
|-------------------------------------|------------|------------|------------|
| 5ef8eda (before)                    | 129.53 MHz | 129.97 MHz | 118.86 MHz |
| count and mark read ahead (06dd847) | 130.67 MHz | 132.93 MHz | 126.34 MHz |
| compare registered (6012a19)        | 129.33 MHz | 132.64 MHz | 136.44 MHz |

On 06dd847 the worst paths of seeds 1 and 2 ran from the address flop that
Yosys had moved to `mark_last` (7.65 and 7.52 ns). On 6012a19 none of the
three lies in the read counter. Seed 1's lies in the transport unit, and those
of seeds 2 and 3 lie in the descriptor engine and slots.

```
seed 1: 1.84 ns logic, 5.90 ns routing, xport framer register -> info_fifo write enable -> ack_fifo entries -> gbn.queue
seed 2: 1.84 ns logic, 5.70 ns routing, engine.c_ring_count -> stop_code -> n_flags -> sequencer register
seed 3: 2.54 ns logic, 4.79 ns routing, slots.write_word -> engine.free_slot carry -> slots register
```

The port now synthesizes to 10,407 LUT4, 982 CCU2C, 279 DPR16X4 and 8,698
flip-flops, against 10,446 LUT4 and 8,690 flip-flops before.

On 6012a19 `make lint` was clean, every desc unit test passed (`make -C
tests/rtl desc`: 23 descriptor smoke tests, 4 moderation tests, the moderation
and scheduler benches and 5 START and link-down tests), `make tb-short` passed
2 of 2, and 12 top-level tests passed: `test_replay_nak_mid_message`,
`test_replay_timeout`, `test_replay_lost_first_frame`,
`test_replay_ack_during_replay`, `test_wrr_weights_share`,
`test_wrr_weight_zero_and_restart`, `test_link_drop_mid_message`,
`test_desc_error_after_lost_frame`, `test_moderation_threshold_3`,
`test_chain_loops`, `test_table_ring_restart` and
`test_status_writeback_done_all`. The other top-level tests were not run.

The new `desc_reads` was run in lockstep with the one of 5ef8eda, and the
`settled` flags were compared in every cycle. Two benches were used, and both
are kept outside the repository because they compare with RTL that the change
replaces.

| Bench | Stimulus | Cycles | Cleared at the mark | Mismatches |
|-------|----------|--------|---------------------|------------|
| Unit lockstep | returns in issue order, marks on a held queue, fences, 1 to 16 queues, seeds 1 to 3 | 3 x 400,000 | 17,926, 19,902 and 18,903 | 0 |
| Shadow in the descriptor engine | the 23 descriptor smoke tests | 361,316 | 177 | 0 |

Both were seen to fail on a copy without the mark bypass (`mark_follows` held
low). The unit lockstep then gave 28,975 mismatches on seed 1, and the shadow
stopped at its first mismatch with 12 of the 23 smoke tests failing. Without
the count bypass the unit lockstep gave 229,114 mismatches on seed 1.

Commit e98875e changes only a comment and one line's alignment in
`desc_reads`, and the flow gave the figures of 6012a19 again on it. Hold was not checked, only seeds 1 to 3 were run, the port was
not placed with the rest of the chip, and no formal equivalence check was made.
The margin of the new read-ahead path from the ROB was not read from the
reports, which give only the worst path of each clock.

## 10 The merged release tree, commit 35ff24a

The flow was run again on commit 35ff24a, which holds the changes of
Sections 8 and 9 together with the go-back-N registers, the frame-lane
scan, the replay restore count and the top-level error register. The table
gives the post-route `core_clk` figures against the 125 MHz check.

| Tree | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| go-back-N registers alone (gbn-replay record) | 138.20 MHz | 136.78 MHz | 132.24 MHz |
| descriptor fixes alone (Section 8) | 129.28 MHz | 137.06 MHz | 129.03 MHz |
| read counter alone (Section 9) | 129.33 MHz | 132.64 MHz | 136.44 MHz |
| 5ef8eda, first merge | 129.53 MHz | 129.97 MHz | **118.86 MHz** |
| 35ff24a, merged tree | 135.52 MHz | 133.49 MHz | **110.50 MHz** |

Each change met 125 MHz on all three seeds in its own tree, and the merged
tree misses on seed 3 again, each time on another path. On 35ff24a seed 3's
worst path (9.05 ns) runs from the ROB's sequence count through the slot
flag LUT RAM to the completion timeout flop, with one route of 4.68 ns from
(31,65) to (95,30). The flop drives an output of the port, and the placer
put it across the die from the ROB. Why it went there was not examined. In
the full chip the flop feeds the top-level error register. Seeds 1 and 2 end in the descriptor engine (free slot to job
queue, 7.38 ns, and frame count to the retired flags, 7.49 ns).

The goal of 125 MHz on all three seeds is therefore not met on this tree,
after three changes that each met it alone. Section 11 corrects the reading
of seed 3's path and takes it off. Hold was not checked here.

## 11 Completion timeout from registers, commit 98def19

The worst `core_clk` path of seed 3 on 35ff24a (Section 10) did not read
the slot flag LUT RAM, although its cells carry `state_flags` names. Its
first three LUTs (INIT 0x8241, two bit pairs each) form the 7-bit compare of
`sequence_count` with `alloc_count`, which Yosys shares between
`head_waiting` and the sequencer's `ready_at_current` and names after a
net of the RAM read. The compare sat at the ROB in (31,65), and its result
was routed to the timeout logic at (95,30), where it met the 24-bit
`wait_cycles == timeout_limit` compare in front of `completion_timeout`.

```
routing  4.68  7.13 Net rob_unit.state_flags.3.2_DO_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2_D_LUT4_B_Z_LUT4_D_Z[0] (31,65) -> (95,30)
1.65 ns logic, 7.39 ns routing
```

The timer now runs from registers. `head_waiting` is registered as
`head_waiting_q`, the wait counter runs while that copy is set, and the
limit compare is registered as `wait_expired`. The counter restarts at one,
so the two registers add one cycle to the wait in total. The pulse is formed
from `wait_expired`, its delayed copy, `head_waiting_q` and `sequence_ready`,
all flip-flops. The last two ensure that the head was waiting in the cycle
of the decision and in the one before, so no slot times out after it has
been taken, and the slot behind it never inherits an expiry. Specification
Section 6.5 gives the new cycle figures. At the default LINK_TIMEOUT of 732
ticks the timeout comes after 93,698 cycles of waiting (0.999 ms), one cycle
later than before.

The table gives the post-route `core_clk` figures against the 125 MHz check.
The two Ethernet clocks passed on every seed, at 190.66 MHz and above.

| Tree                         | Seed 1     | Seed 2     | Seed 3     |
|------------------------------|------------|------------|------------|
| 35ff24a, release tree        | 135.52 MHz | 133.49 MHz | 110.50 MHz |
| 98def19, timeout registered  | 130.11 MHz | 128.50 MHz | 128.97 MHz |

Every seed meets 125 MHz. Seeds 1 and 2 lose 5 MHz on paths that the change
does not touch, which is within the placement spread of Section 2. No worst
path lies in the ROB. Seeds 1 and 2 run from the descriptor engine's frame
count into the reset of a flop that Yosys named after `replay_retired`, and
seed 3 runs from the slot update register of `desc_slots` through the free
slot choice into the engine's `job_queue`.

```
seed 1: 2.30 ns logic, 5.38 ns routing, engine.c_frames -> replay_retired[11] (LSR)
seed 2: 2.30 ns logic, 5.48 ns routing, engine.c_frames -> replay_retired[13] (LSR)
seed 3: 1.84 ns logic, 5.92 ns routing, desc_slots register -> free_slot -> engine.job_queue
```

The port synthesizes to 10,745 LUT4, 986 CCU2C, 279 DPR16X4 and 8,904
flip-flops, against 10,726 LUT4 and 8,902 flip-flops before.

### 11.1 Icarus and the slot done test

The ROB smoke test had not passed in Icarus since the done lookups were
taken apart (Section 3, item 3). The sequencer's `ready_at_next` and
`ready_at_current` were continuous assignments that called `slot_done`, and
that function read `state_flags` and `slot_generation` inside. Icarus
evaluates such an assignment again only when an argument changes, so it
never saw a slot complete and the traffic phase stopped with 64 slots left.
The function now takes the table entries as arguments (commit caeffcf).
Verilator was not affected. The ROB synthesized alone gives 942 LUT4 with
the change against 945 before, with the same resource sharing of the
LUT RAM reads in the Yosys log.

### 11.2 Checks

`rob_tb` gained two timeout cases, each run with limits of 50 and 128
cycles. The first allocates one slot and completes it 3 cycles before to 2
cycles after the limit, or never, and requires exactly one pulse at
`timeout_cycles` + 4 cycles after `alloc_valid` when the piece comes at the
limit or later, and none otherwise. The second allocates two slots and
completes the first 4 to 1 cycles before its limit, and requires exactly one
pulse, no sooner than `timeout_cycles` cycles after that piece. The table
lists the faults on which the bench was seen to fail (Verilator, seed 1).

| Fault                                    | Errors | First report                                                 |
|------------------------------------------|--------|--------------------------------------------------------------|
| RTL of 35ff24a                           | 12     | pulse 53 cycles after `alloc_valid` at limit 50, 54 wanted   |
| `!sequence_ready` dropped from the pulse | 4      | pulse for a piece 49 cycles after `alloc_valid`              |
| `head_waiting_q` dropped from the pulse  | 4      | pulse for a piece 48 cycles after, two pulses for two slots  |
| counter restarting at zero               | 8      | pulse 55 cycles after `alloc_valid`, none for a piece at 50  |

The first of these faults is kept as mutant `rob_timeout_taken` in
`tests/rtl/port/mutate.sh`. The mutant `rob_timeout` no longer applied,
because the limit compare has read `timeout_limit` since the limit was
registered. It now edits that compare.

The table below lists the other checks run on commit 98def19.

| Check                                    | Result                           |
|------------------------------------------|----------------------------------|
| `make lint`                              | clean                            |
| `tests/rtl/port/run.sh verilator 1 2 3`  | 15 of 15 passed                  |
| `tests/rtl/port/run.sh icarus 1`         | 5 of 5 passed                    |
| `tests/rtl/port/mutate.sh`, ROB mutants  | 12 of 12 caught                  |
| `make tb-short`                          | 2 passed, 0 failed               |
| six top-level tests (below)              | 6 passed, 0 failed               |
| `tests/rtl/port/port_ooc.sh 1 2 3`       | every clock of every seed passes |

The top-level tests were `test_completion_timeout_retrains`,
`test_error_completion_one_queue`, `test_tiny_pieces_every_offset`,
`test_512_segments_every_offset`, `test_fence_no_stale_word` and
`test_fence_window_recovers`. The other top-level tests and the other unit
areas were not run. Hold was not checked, only seeds 1 to 3 were run, and
the port was not placed with the rest of the chip. The margin of the new
timeout path was not read, because the reports give only the worst path of
each clock.

## 12 The release 1.1 candidate, commit 2fc3cc1

One port was placed and routed out of context on seeds 1 to 3 with
`tests/rtl/port/port_ooc.sh 1 2 3` on the RTL of commit 2fc3cc1, which holds
the descriptor unit split into blocks, the per-queue fault isolation with
its cancel at the transport unit and the fixes of review rows H1, H2 and
Q10. The machine ran the release run beside it. Every clock of every seed
passed.

| Seed | core_clk (125 MHz) | eth_tx_clk (167 MHz) | eth_rx_clk (167 MHz) | Worst core_clk path |
|------|--------------------|----------------------|----------------------|---------------------|
| 1    | 128.06 MHz         | 183.52 MHz           | 236.24 MHz           | 7.81 ns, 6.33 ns routing, state RAM write address to the current row |
| 2    | 138.24 MHz         | 195.20 MHz           | 251.51 MHz           | 7.23 ns, 5.58 ns routing, `queue_hot` to the last-row register |
| 3    | 126.95 MHz         | 209.29 MHz           | 224.72 MHz           | 7.88 ns, 5.61 ns routing, the current row to `queue_ready` |

Every worst path now lies in the descriptor unit's row logic, from or to the
current-row and last-row registers of `desc_rows`. Seed 3 keeps 1.6 % above
the 125 MHz mark, less than the 3 % of release 1.0 (128.97 MHz on seed 3).
Synthesis of the port alone gave 10,884 LUT4 cells, 9,002 flip-flops and 27
DP16KD. Hold was not checked, and the port was not placed with the rest of
the chip here.

## 13 Release 1.1, commit 100a5f0

One port was placed and routed out of context again on the RTL of commit
100a5f0, which adds to 2fc3cc1 the frame count guard of review Q11, the
held-code clear of Q13 and the third storage attempt of the descriptor
unit (descriptor restructure record, Section 4.1). Every clock of every
seed passed.

| Seed | core_clk (125 MHz) | eth_tx_clk (167 MHz) | eth_rx_clk (167 MHz) | Worst core_clk path |
|------|--------------------|----------------------|----------------------|---------------------|
| 1    | 138.60 MHz         | 201.53 MHz           | 229.25 MHz           | 7.22 ns, 5.56 ns routing, the START check of the sequencer to the current row |
| 2    | 133.73 MHz         | 212.68 MHz           | 230.57 MHz           | 7.48 ns, 5.64 ns routing, the row step register to `queue_ready` |
| 3    | 132.22 MHz         | 175.84 MHz           | 237.53 MHz           | 7.56 ns, 5.29 ns routing, the current row to `queue_ready` |

The worst paths stay in the descriptor unit's row logic, and the lowest
seed keeps 5.8 % above the 125 MHz mark, against 1.6 % on 2fc3cc1.
Synthesis of the port alone gave 10,524 LUT4 cells, 8,784 flip-flops and
27 DP16KD. Hold was not checked here.

## 14 Release 1.3 with the full-ring fix, commit 1937124

One port was placed and routed out of context on the RTL of commit 1937124,
whose RTL is that of the release run on ba46dd4, with
`tests/rtl/port/port_ooc.sh 1 2 3`. The run was made beside the release run
of acc9b32, at a load average of 12 to 34. The Ethernet clocks passed on every
seed, and core_clk missed the 125 MHz mark on all three.

| Seed | core_clk (125 MHz) | eth_tx_clk (167 MHz) | eth_rx_clk (167 MHz) | Worst core_clk path |
|------|--------------------|----------------------|----------------------|---------------------|
| 1    | 123.21 MHz         | 219.59 MHz           | 236.29 MHz           | 8.12 ns, 6.10 ns routing, the current row's frame count through its carry to `done_replace_c` |
| 2    | 124.50 MHz         | 197.98 MHz           | 233.43 MHz           | 8.03 ns, 6.02 ns routing, the current row's ring count through `record_settled` to `done_replace_c` |
| 3    | 124.35 MHz         | 201.65 MHz           | 215.15 MHz           | 8.04 ns, 6.03 ns routing, the current row's ring count through `record_settled` to `done_replace_c` |

The three paths end in the same register. They leave the current row, pass
the write-back decision of the sequencer, where `record_settled` of the
record marks joins on seeds 2 and 3, and the pick logic of `desc_picks`,
nine LUT levels in all (2.02 ns of logic) with one hop of 1.5 to 2.1 ns between the
sequencer and the picks. The full-ring term is not on any of them. Against
the release 1.3 tree of commit 394fd87 (131.16, 123.50 and 122.59 MHz) the
lowest seed gained 0.6 MHz and the best lost 8 MHz, within the spread that
placement alone gives (Section 2). Synthesis of the port alone gave 10,818
LUT4, 996 CCU2C, 313 DPR16X4, 8,884 flip-flops, 39 DP16KD and 6 PDPW16KD.
No register stage was added, and hold was not checked here.
