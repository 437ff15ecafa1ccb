# Protocol model checks

## 1 Run

`make model` checks the two Murphi models with rumur v2025.02.02 (Debian
package rumur) and every broken variant. Each run is one call of
`formal/run_model.sh`, which sets the run's constants in a copy of the model
and then runs the commands below, with two threads for a model that must pass
and one for a broken variant.

```
rumur --quiet --threads <1|2> --deadlock-detection <stuck|stuttering|off> \
      --output build/formal/<run>.c build/formal/<run>.m
cc -std=c11 -O2 -mcx16 -o build/formal/<run> build/formal/<run>.c -lpthread
timeout 300 build/formal/<run> > build/formal/<run>.log
```

The link model uses deadlock mode `stuck` with a no-op rule that is enabled
only in a drained state, and the ROB model uses mode `stuttering`, because an
idle clock cycle is a self-loop. A coverage point that is never reached is an
error in rumur, so every passing run also shows that each listed scenario
occurred. The model contents, sizes and decisions are in the protocol models
datasheet.

## 2 Results

The full run of `make model` below, from the repository root with an empty
`build/formal`, was made on the model of commit 187d20c. The later run after
the rule change of Section 9 is given there. It took about
15 min 15 s on the shared machine at a load average of 11 to 14, and ended
with exit code 0. Every run is within the five-minute limit, every coverage
point of the passing runs was reached, and every broken variant and
link_fault_copy_hold reported its named error.

| Run                     | Result | States     | Rules fired | Time  |
|-------------------------|--------|------------|-------------|-------|
| link_protocol           | pass   | 5,893,544  | 25,847,158  | 52 s  |
| link_two_queues         | pass   | 3,553,490  | 14,201,012  | 39 s  |
| link_progress           | pass   | 14,098,895 | 61,538,772  | 163 s |
| link_progress_one_start | pass   | 79,715     | 321,760     | 0 s   |
| link_fault              | pass   | 15,929,289 | 68,085,265  | 147 s |
| link_fault_three_tags   | pass   | 154,897    | 644,564     | 1 s   |
| link_fault_progress     | pass   | 423,542    | 1,820,536   | 5 s   |
| link_fault_copy_safety  | pass   | 11,953,612 | 51,103,563  | 105 s |
| rob_slots               | pass   | 4,942,874  | 26,898,192  | 83 s  |

```
link_fault                         pass       147 s  15929289 states, 68085265 rules fired
link_fault_progress                pass         5 s  423542 states, 1820536 rules fired
link_fault_copy_safety             pass       105 s  11953612 states, 51103563 rules fired
link_cancel_only_sent              caught       0 s  1571 states, 4103 rules fired  invariant "cancel left set after its frame left the pipeline" failed
link_fault_copy_hold               caught       1 s  47853 states, 173852 rules fired  deadlock
```

On commit a2055bc the target took 6 min 33 s, with the same state counts
for the runs it had. The fault runs and their variants add about 4 min of
checking and the build of ten more checkers.

Before the replay rule changed, four full runs gave the same state counts,
with rob_slots taking 86 s to 111 s as the load of the machine changed, and
the whole target took 5 min 15 s. The progress runs were repeated three
times during the bound search with the same counts, link_progress taking
117 s to 130 s.

## 3 Replay rule of release 1.0 and the progress check

The link model first asked for a replay at every NAK. Release 1.0 holds the
go-back-N timer while a replay is unsent, and a NAK in that time only
retires the frames before its PSN (Spec. 7.4). The model now keeps an
unsent flag per queue. A replay request sets it, the commit of a frame at
the oldest unacknowledged PSN clears it (a copy, or after an ACK of every
frame the next new frame), the timer rule is disabled while it is set, and
a NAK while it is set asks for nothing. A new assertion requires that a
queue stops with RETRY_LIMIT only after its last replay was sent. With the
rule changed, link_protocol explores 5,893,544 states against 5,988,298
before, and link_two_queues 3,553,490 against 3,414,904. The new coverage
points "NAK while a replay is unsent asks for no replay" and "commit of a
new frame ends an unsent replay" are reached in both runs.

The progress run (configuration C) adds a count of rule firings from the
first loss of a frame until an ACK or NAK retires its PSN or the queue stops,
asserted below PROGRESS_BOUND, and an invariant that the timer can expire or
a copy of the oldest frame is on its way while the count runs. The bound was
found by search. With one START and one link down, 31 fails and 32 passes
(79,715 states, 1 s). With two STARTs and one link down, 38 fails and 39
passes, and 39 is the committed value. The longest recovery found at 38
starts after a CRC link down that leaves two pieces of the old epoch owed by
the bridge. In the new generation frame 0 arrives, frame 1 is lost and the
timer replays both frames. The two stale pieces and the four pieces of the
copies each wait for a credit update. The copy of frame 1 arrives, but the
adapter first takes the older ACK 1, which clears the retry count, so the
timer replays frame 1 once more. Both ACK 2 are lost, and the next expiry,
the 39th firing after the loss, stops the queue at RETRY_LIMIT.

```
... retire head slot, lost: true / go-back-N timer expires / issue read / issue read
credit update / bridge ... e: 0, s: 0, piece: HIGH / bridge ... e: 0, s: 1, piece: LOW / router ...
ACK lost / retire head slot / ACK lost / retire head slot / adapter takes an ACK
go-back-N timer expires / issue read / ... / retire head slot / ACK lost / ACK lost
go-back-N timer expires
```

## 4 Cutting the models down

The first forms of both models ran past five minutes and were cut down. The
table gives the runs that decided the cuts, with both threads' counts added.

| Model           | Form                                                               | Result                                          |
|-----------------|--------------------------------------------------------------------|-------------------------------------------------|
| link_protocol   | first: 2 queues, wire FIFO of 2 frames, timer at any time, replay epoch modulo 3, RETRY_LIMIT 2 | killed at 300 s, 74 M states explored, 16 M queued |
| link_protocol   | first, 1 queue                                                     | killed at 120 s, 30 M states explored            |
| link_protocol   | 1 queue, channels of 1, with a liveness property                   | 7.1 M constraints to prove, 1,000 to 1,800 a second |
| link_protocol   | final, 1 queue                                                     | 6.0 M states, 52 s                              |
| link_two_queues | final, 2 queues, 1 START, 1 link down                              | 3.4 M states, 39 s                              |
| link_progress   | 1 queue, 2 STARTs, 2 link downs, firing count, bound 40            | 26.8 M states, 188 s                            |
| link_progress   | final, 1 queue, 2 STARTs, 1 link down, bound 39                    | 14.1 M states, 122 s                            |
| rob_slots       | first, 2 slots, 10 request shapes, any cut, every old request kept at link down, 1 link down | killed at 60 s, 9 M states explored |
| rob_slots       | final, 4 slots, 2 link downs                                       | 4.9 M states, 95 s                              |

The link model lost the Ethernet wire as a channel (a frame reaches the peer or
is lost when it retires), late completions of an old epoch come whole, the
go-back-N timer expires only after the oldest unacknowledged frame has left
the ROB, the replay epoch is modulo 2 and RETRY_LIMIT is 1. The ROB model took
RX FIFO entries straight into the router, fixed the request shape by ring
position, cut pieces only after the first byte, and keeps at most the slot 0
request at the bridge across a link down. rumur's liveness pass had proved
under 1 % of its constraints after a minute, so the progress run counts rule
firings instead. With both link downs it took 188 s on a loaded machine,
too close to the limit, and it runs with one.

## 5 Broken variants

Every broken variant failed with its named error. The traces below are the
rules fired, from the single-thread runs, which repeat exactly.

| Variant                     | Error reported                                               | States |
|-----------------------------|--------------------------------------------------------------|--------|
| link_status_before_reads    | done status posted while a read of the work request is outstanding | 23,538 |
| link_no_new_generation      | ACK for a frame that was never sent                          | 1,628  |
| link_crc_cut_through        | corrupted completion reached a frame                         | 199    |
| link_replay_from_header     | peer accepted frames out of message order                    | 58,855 |
| link_no_epoch_bump          | tag issued twice in one epoch                                | 234    |
| link_credit_on_write        | completion credits overflowed the RX FIFO                    | 344    |
| link_stale_credit_leak      | deadlock                                                     | 50,677 |
| link_router_ignores_epoch   | completion for a slot with no outstanding request            | 200    |
| link_old_nak_rule           | queue stopped at RETRY_LIMIT before its last replay was sent | 4,726  |
| link_timer_held_after_copy  | invariant "lost frame has its timer running or its oldest frame on the way" | 3,209  |
| link_unsent_copy_only       | invariant "lost frame has its timer running or its oldest frame on the way" | 5,803  |
| link_nak_clears_count       | lost frame neither acknowledged nor its queue stopped within the bound | 329,691 |
| link_cancel_without_epoch   | frame closed by a queue fault reached the wire               | 100,742 |
| link_cancel_only_sent       | invariant "cancel left set after its frame left the pipeline" | 1,571 |
| link_psn_not_rewound        | peer accepted frames out of message order                    | 32,689 |
| link_cancel_without_label   | cancel dropped a frame other than the one it names           | 325    |
| link_stop_without_count     | queue error posted with the peer not at the frame before the fault | 41 |
| rob_complete_on_last_piece  | retired byte was not written for this slot in this epoch     | 214    |
| rob_event_before_last_write | write into a slot that is not waiting for data               | 43     |
| rob_error_not_completing    | deadlock                                                     | 122,545 |
| rob_flush_keeps_epoch       | tag issued twice in one epoch                                | 99     |
| rob_router_not_flushed      | write into a slot that is not waiting for data               | 59     |
| rob_free_after_flush        | invariant "splitter and ROB agree on the ring"               | 250    |
| rob_router_ignores_epoch    | write into a slot that is not waiting for data               | 310    |

**link_status_before_reads.** Both frames are read, sent and accepted. The
timer expires and the replay reads frame 0 again. The ACK for frame 0 is lost,
the ACK for frame 1 covers both, and the done status goes out with the replay
read still outstanding.

```
START / issue read / issue read / bridge ... s: 0, piece: BOTH / bridge ... s: 1, piece: BOTH
router / router / retire head slot / retire head slot / go-back-N timer expires
issue read / ACK lost / adapter takes an ACK / post done status
```

**link_no_new_generation.** Frame 0 reaches the peer, which sends ACK 1. The
link goes down, and START reopens the queue at PSN 0 in the same generation.
The old ACK then acknowledges a frame of the new connection that was never
sent. In a copy of the model that drops such an ACK instead of asserting, the
peer next accepts frames out of order, and with that check also removed the
queue posts done for a message the peer never received (three further
assertions, not part of `make model`).

```
START / issue read / bridge ... s: 0, piece: BOTH / router / retire head slot
link goes down / link retrains / START / adapter takes an ACK
```

**link_crc_cut_through.** A corrupted completion enters the RX FIFO ahead of
its CRC check, completes slot 0 and retires into a frame before the late CRC
error takes the link down.

```
START / issue read / bridge ... s: 0, piece: BOTH, corrupt: true / router / retire head slot
```

**link_replay_from_header.** Frame 0 is sent and accepted. The timer expires,
the old copy of frame 1 is dropped by its replay epoch, and ACK 1 moves the
oldest unacknowledged frame to PSN 1. The replay restarts at the header and
sends frame 0's bytes as PSN 1, which the peer accepts after frame 0.

```
... retire head slot / go-back-N timer expires / retire head slot / adapter takes an ACK
issue read / bridge ... s: 0, piece: BOTH / router / retire head slot
```

**link_no_epoch_bump.** A corrupted first piece of slot 0 takes the link down
without a new epoch. After START the ring hands out slot 0 again while the
bridge still owes the second byte of the old request under the same tag.

```
START / issue read / bridge ... s: 0, piece: LOW, corrupt: true / link retrains / START / issue read
```

**link_credit_on_write.** Credits go back as entries are written. After a
credit update the bridge still holds credits with both RX FIFO entries full,
and its next piece overflows the FIFO.

```
START / issue read / issue read / bridge ... s: 0, piece: LOW / bridge ... s: 0, piece: HIGH
credit update / bridge ... s: 1, piece: LOW
```

**link_stale_credit_leak.** The second link down (a CRC error) leaves two
pieces of epoch 1 at the bridge. After retrain they fill both RX FIFO entries
and are discarded without returning their credits. With both budgets spent,
no rule is enabled and the two new reads never return.

```
link goes down / link retrains / START / issue read / issue read
bridge ... e: 1, s: 0, piece: LOW, corrupt: true / link retrains / START / issue read / issue read
bridge ... e: 1, s: 0, piece: HIGH / bridge ... e: 1, s: 1, piece: BOTH / router / router
```

**link_router_ignores_epoch.** A corrupted first piece of slot 0 takes the
link down. After retrain the bridge sends the late second piece, and a router
that does not compare epochs hands it to the flushed slot 0.

```
START / issue read / bridge ... s: 0, piece: LOW, corrupt: true / link retrains
bridge ... e: 0, s: 0, piece: HIGH / router takes a completion
```

**link_old_nak_rule.** Frame 0 is lost and frame 1 reaches the peer, which
sends NAK 0. The timer expires first and asks for the one replay that
RETRY_LIMIT 1 allows. The NAK then arrives while that replay is unsent, and
the old rule counts it as a further replay, which stops the queue with
RETRY_LIMIT although no copy was ever sent.

```
START / issue read / issue read / bridge ... s: 0, piece: BOTH / bridge ... s: 1, piece: BOTH
router / router / retire head slot, lost: true / retire head slot, lost: false
go-back-N timer expires / adapter takes an ACK
```

**link_timer_held_after_copy.** Frame 0 reaches the peer and its ACK is
late. The timer replays it, and the copy is committed and lost. The commit
leaves the timer held, so nothing will replay frame 0 if the ACK is lost
too, and the invariant fails at that commit.

```
START / issue read / bridge ... s: 0, piece: BOTH / router / retire head slot, lost: false
go-back-N timer expires / issue read / bridge ... s: 1, piece: BOTH / router
retire head slot, lost: true
```

**link_unsent_copy_only.** Frame 0 reaches the peer, the timer expires and
a replay is asked for, and the late ACK then retires frame 0 before the copy
is read. Frame 1 is the next frame committed, at the oldest unacknowledged
PSN, but it is not a copy, so the unsent state and the timer hold stay set.
Frame 1 is lost and no timer runs for it. This is case X2 of the design
review.

```
START / issue read / bridge ... s: 0, piece: BOTH / router / retire head slot, lost: false
go-back-N timer expires / adapter takes an ACK / issue read / bridge ... s: 1, piece: BOTH
router / retire head slot, lost: true
```

**link_nak_clears_count.** This variant runs with one START, bound 32.
Frame 0 is lost and the timer replays it with frame 1, using the one replay
of RETRY_LIMIT 1. The copy of frame 0 is lost again and the copy of frame 1
brings NAK 0. That NAK retires nothing but clears the count, so it asks for
a second replay instead of stopping the queue, and the count passes the
bound while the second copies are read. Each round can end in the state of
the one before but for the replay epoch, so no rule is ever stuck and the
deadlock check alone misses this fault.

```
START / issue read / bridge ... s: 0, piece: BOTH / router / retire head slot, lost: true
issue read / go-back-N timer expires / issue read / bridge ... (pieces and credit updates)
retire head slot / issue read / ... / retire head slot, lost: true / retire head slot, lost: false
adapter takes an ACK / issue read / issue read / bridge ... / router / credit update
```

### Tests from the new counterexamples

Each new counterexample is a transport unit smoke test, run by
`make rtl-smoke` in CI. Each test was run on the RTL and on a copy of
`xport_gbn.sv` with the variant's fault planted, and fails only on the
plant. The two new tests add 1.5 s of simulated run time to CI.

| Variant                    | Plant in `xport_gbn.sv`                                  | Test                                  | RTL  | Plant |
|----------------------------|----------------------------------------------------------|---------------------------------------|------|-------|
| link_old_nak_rule          | `E_EXPIRE` ignores `unsent`                              | `nak_while_unsent_at_the_limit` (new) | pass | fail: frame_done while the replay is unsent [(6, 140, 1, 10)] |
|                            |                                                          | `unsent_replay_counts_no_retry`       | pass | fail: replays while the first is unsent [(15, 0), (15, 0)] |
| link_timer_held_after_copy | `raise_oldest` no longer clears `unsent`                 | `unsent_replay_counts_no_retry`       | pass | fail: replays [(15, 0)] |
|                            |                                                          | `late_replays_still_reach_the_limit`  | pass | fail: replay 2 never asked for: [(0, 0)] |
| link_unsent_copy_only      | `raise_oldest` clears `unsent` only while the timer is armed | `full_ack_ends_unsent_replay`     | pass | fail: replay 2 never asked for: [(13, 0)] |
| link_nak_clears_count      | an accepted NAK clears `retries` in `E_CHECK`            | `repeated_nak_reaches_the_limit` (new) | pass | fail: replays [(12, 0), (12, 0)] |

The timer plant also fails `full_ack_ends_unsent_replay` and
`repeated_nak_reaches_the_limit`, and the other tests of the table pass on
each plant. The plants were made by hand in the working copy and are not
rows of the planted-bug table.

**rob_complete_on_last_piece.** Slot 0 holds bytes 0 to 3. The piece with
bytes 1 to 3 arrives first, and its event completes the slot because it holds
the last byte. The first retired word lacks byte 0.

```
clock issue / router takes piece s: 0, part: TAIL / clock / clock / clock ready
```

**rob_event_before_last_write.** The router signals a whole two-word piece
with its first write. The slot completes, and the second write lands in a
complete slot.

**rob_error_not_completing.** With both link downs spent, four slots are
allocated and three get error completions. Slot 0 never completes, the ring is
full, and no input can change the state.

**rob_flush_keeps_epoch.** Slot 0 is allocated and the link goes down leaving
the bridge owing it, without a new epoch. After retrain slot 0 is issued again
under the same tag.

```
clock issue / clock link: 2 / clock link: 1 (retrain) / clock issue
```

**rob_router_not_flushed.** The link goes down while the router writes the
first word of a two-word piece. The router goes on and writes the second word
into the flushed slot.

```
clock issue / router takes piece s: 0, part: WHOLE / clock link: 1 / clock
```

**rob_free_after_flush.** An error-completed slot 0 retires its first word,
and its last word retires in the link-down cycle. The `retire_free` of that
cycle advances the splitter's reset ring to 1 while the ROB's head is 0.

```
clock issue / router takes an error completion s: 0 / clock / clock ready / clock ready, link: 1
```

**rob_router_ignores_epoch.** The link goes down while the bridge owes slot
0. After retrain the router takes the late piece as current and writes it
into the empty slot 0.

```
clock issue / clock link: 2 / clock link: 1 (retrain) / router takes piece e: 0, s: 0, part: WHOLE / clock
```

## 6 Checks of the check

`formal/run_model.sh` was run on bad inputs and failed each time: with rumur
removed from `PATH` ("rumur is not installed"), with a five-minute limit cut
to 3 s on rob_slots ("did not finish within 3 s"), with a broken variant run
as a model that must pass ("exit 1, Assertion failed ..."), with a broken
variant that reports another error than the expected one, and with a constant
that the model does not have ("constant BUG_NOT_THERE not set").

The firing bound was seen to fail on the good model with the bound one below
the committed value, 38 in link_progress and 31 in link_progress_one_start
("lost frame neither acknowledged nor its queue stopped within the bound"),
and the invariant of the progress run fails on two of the new variants.

## 7 Not checked

Nothing here is run by CI. rumur's liveness check was not run on the final
models. The progress check runs with one queue and one link down, and the
two-queue configuration and the run with two link downs check only that the
model never gets stuck. The bound counts rule firings, so the length of
GBN_TIMEOUT and the wait of a replay for its turn are not checked. The models
say nothing about the RTL itself. The replay rule was compared with
`xport_gbn.sv` only through the four plants of Section 5, and the new
counterexamples have transport tests but no new top-level test. A partial reading
of the existing `cpl_router`, `rob` and `split` shows that they clear their
pipelines and ring at `link_down`, with `link_down` ahead of `retire_free`, as
decisions 11 and 12 of the datasheet require. Nothing further of the RTL was
compared with the models. The error
status of a stopped queue, and whether it waits for outstanding reads, is not
modelled.

Several checks have not yet been seen to fail on a broken variant, because
each variant stops at its first error and an earlier check catches the fault.
In the link model they are "tag ring handed out an owned slot", "completion
accepted into a slot it does not belong to", "piece beyond its request",
"slot retired out of allocation order", "peer accepted a frame whose bytes
are not the ones it claims", "generation does not start at a message", "frame
outside the go-back-N window", "ACK beyond the last frame of an idle queue",
"done status for a message the peer did not deliver" (seen only in the
modified copy of Section 5) and the invariant "read count matches the waiting
slots". In the ROB model they are "allocation into a slot that is still
owned", "write into a slot it does not belong to", both "completion event for
a slot ..." checks, "piece beyond its request", "slot retired out of
allocation order or from an older epoch" and the invariants "slots in use
match the ring" and "link down leaves every slot empty and the ring reset".
They stay listed here until a variant shows each one failing.

## 8 Queue fault and cancel

Spec. 8.2 now closes a frame at a queue fault at once with the one-byte
filler. With earlier frames of the queue unacknowledged the frame is
cancelled at the transport unit by queue, label and replay epoch and taken
back from the frame count, PSN and label, and the queue holds without a
frame. That is a new drop rule of the transport unit beside go-back-N, so
the link model gained the fault, the cancel and the hold (protocol models
datasheet, Section 1.5). Runs without a fault keep their state counts
exactly (link_protocol 5,893,544, link_two_queues 3,553,490, link_progress
14,098,895).

The fault runs are below, from the full run of Section 2.

| Run                         | Configuration                                 | Result | States  | Time |
|-----------------------------|-----------------------------------------------|--------|---------|------|
| link_fault                  | sizes of link_protocol, faults at new frames  | pass   | 15,929,289 | 147 s |
| link_fault_three_tags       | three tags, one START, one link down          | pass   | 154,897    | 1 s   |
| link_fault_progress         | firing count, one START, two link downs, bound 45 | pass | 423,542  | 5 s   |
| link_fault_copy_safety      | faults in copies too, two STARTs, one link down, no deadlock check | pass | 11,953,612 | 105 s |
| link_fault_copy_hold        | faults in copies too, one START, one link down | deadlock (listed miss) | 47,853 | 1 s |

The progress count now also starts at the fault. Its bound was searched at
one START. With one link down 44 fails and 45 passes (281,744 states), and
with two link downs the same (423,542 states, 4 s), so 45 is committed with
two. With two STARTs and one link down the run was cut by the five-minute
limit at 24 M states explored and 2.2 M still queued, with bound 60. The
longest recovery found at 44 starts with frame 1 cancelled behind frame 0.
Pieces wait for credit updates, the timer replays frame 0, the fault passes
at the re-read of frame 1, both ACKs are lost, and the next expiry is the
45th firing.

### Counterexamples

The five broken variants of the cancel fail as below (single thread, rules
fired in order).

**link_cancel_without_epoch** (three tags). Frame 0 is sent, frame 1 faults
and is cancelled with epoch 0. The timer replays frame 0, the replayed walk
finds the fault again at frame 1, and the new cancel carries epoch 1. The
old copy of frame 1 matches the new cancel by label alone and clears it, so
the new closed frame reaches the wire.

```
START / issue read / issue read, fault: true / bridge ... s: 0 / bridge ... s: 1 / router / router
credit update / retire head slot / go-back-N timer expires / issue read / issue read, fault: true
bridge ... s: 0 / bridge ... s: 2 / router / router / retire head slot x3
```

**link_cancel_only_sent.** Frame 1 is cancelled behind frame 0, and frame 0
gets an error completion, which stops the queue. Frame 1 is then dropped
for the stopped queue without a compare, and the cancel stays set. This is
the case of design review row Q3, where the cancel would wait for 15 epoch
moves and then drop a later frame of the same label.

```
START / issue read / issue read, fault: true / bridge ... s: 0, piece: FAIL
bridge ... s: 1, piece: BOTH / router / router / retire head slot / retire head slot
```

**link_psn_not_rewound.** The cancelled frame 1 keeps PSN 1. The timer
replays from PSN 0, its ACK arrives, and the replayed walk sends frame 1 at
PSN 1 and again, as the next new frame, at PSN 2.

```
START / issue read / issue read, fault: true / ... / retire head slot / go-back-N timer expires
retire head slot / adapter takes an ACK / issue read / issue read / ... / retire head slot x2
```

**link_cancel_without_label.** The cancel of frame 1 drops frame 0, which
carries the same epoch.

```
START / issue read / issue read, fault: true / bridge ... s: 0 / router / retire head slot
```

**link_stop_without_count.** The queue posts its error at the fault, while
frame 0 is still unsent.

```
START / issue read / issue read, fault: true / queue error stops the queue
```

### A fault at the re-read of the oldest frame

The rule changed after this run (Section 9). link_fault_copy_hold lets the
fault be found first in a replayed copy and keeps the deadlock check. It
reported a deadlock on the rule as then specified,
so it is kept as a run that must find it (a listed miss), and
link_fault_copy_safety checks the same configuration with two STARTs for
every other property, with the deadlock check off.

```
START / issue read / issue read / bridge ... s: 0 / bridge ... s: 1 / router / credit update
router / retire head slot, lost: true / go-back-N timer expires / issue read, fault: true
bridge ... s: 0 / router / credit update / retire head slot / retire head slot
```

Frame 0 (PSN 0) is lost on the wire while frame 1 is still in the ROB. The
timer asks for a replay from PSN 0, and the re-read of frame 0's
descriptors fails. Two frames are counted, so the copy is cancelled and
frame 0's first copy leaves the count. The old copy of frame 1 is dropped
for its replay epoch and the cancelled copy at the cancel. The count holds
frame 1, which nothing will acknowledge, and no copy of PSN 0 is ever
committed, so the replay stays unsent and the timer stays held (Spec. 7.4).
No NAK can come, because the peer received nothing. The queue reads RUNNING
with no frame in flight and never posts its error. Spec. 8.2 places this
hold at two or more later frames, and says that with one the fault found
again takes the epoch path, but with the fault in the copy of the oldest
frame no timer runs to find it again. The same hold follows when frame 1 was
sent and lost or discarded by the peer. The trace spends a link down first
only to use up the model's budget of link downs.

### Not checked

One fault per run, and no status entries, fault codes or pending doorbell,
so an earlier fault found later, RETRY_LIMIT during the hold beyond the one
replay of the model, the order of status entries and the START captured
during the hold are not checked. Every replay restore fits. Labels stand
for PSNs. A cancel given in the cycle of a link down cannot be expressed,
because each rule is atomic. The take-back for a fault in a replayed copy
follows the reading of the RTL in design review row Q1 (one frame out of
the count at every fault), and the RTL itself was not opened. The progress run with
faults has one START, and no fault run has two queues. None of the
counterexamples has a testbench test yet.

## 9 Cancelled copy of the oldest frame

The hold of Section 8 is closed in the transport unit. A cancelled frame
that is not stale is now reported by the framer, and when it is the current
epoch's copy of the oldest unacknowledged PSN while a replay is unsent, the
unsent state ends and the timer restarts (Spec. 7.4). The timer then asks
for the replay again, and the walk finds the fault with one frame counted,
which takes the epoch path and stops the queue (Spec. 8.2, design review
row Q10). The model follows in the cancel compare of "retire head slot". A
held queue has no read of the oldest frame in the new replay epoch, so
`timer_runs` also accepts a held queue, and the new coverage point
"cancelled copy of the oldest frame ends an unsent replay" is reached in
the runs with COPY_FAULTS.

The runs of the two fault configurations with copies are below, before and
after.

| Run                       | Before (32d9721)            | After                        |
|---------------------------|-----------------------------|------------------------------|
| link_fault_copy_hold      | deadlock, 47,853 states, 1 s | pass, 78,162 states, 1 s    |
| link_fault_copy_safety    | pass with deadlock check off, 11,953,612 states, 105 s | pass with deadlock check on, 12,135,700 states, 104 s |
| link_cancel_keeps_unsent  | (new)                       | deadlock, 47,903 states, 1 s |

link_cancel_keeps_unsent sets BUG_CANCEL_KEEPS_UNSENT, which leaves the
replay unsent at the cancel as before, and reports the deadlock of Section
8 with this trace:

```
START / issue read / issue read / bridge ... s: 0 / bridge ... s: 1 / router / credit update
router / retire head slot, lost: true / go-back-N timer expires / issue read, fault: true
bridge ... s: 0 / router / credit update / retire head slot / retire head slot
```

The trace is the one of Section 8, after the same spent link down.

The RTL was tested with the same case before the model was changed. The
transport bench test `cancelled_oldest_copy_ends_unsent_replay` gets no
second replay on 32d9721 ("replay 2 never asked for: [(6, 0)]") and passes
on the fix. The top-level test `test_fault_at_oldest_replayed_copy` loses
both frames of a two-frame message and lets descriptor 8, the first of the
table's second fetch group and inside frame 0, fail only from its second
read:

```
32d9721: queue 0 PSNs on the wire [0, 1], reads of descriptor 8: 2, replays 1,
         status {'running': True, 'stopped': False, 'error_code': 0} at 3,218,663 ns
fix:     queue 0 PSNs on the wire [0, 1], reads of descriptor 8: 3, replays 2,
         status {'running': False, 'stopped': True, 'error_code': 8} at 709,674 ns
```

The full `make model` on the changed model is given below.

It was made from the repository root with an empty `build/formal` on the
model of commit 86cbb33. It took 13 min 24 s at a load
average of about 11 and ended with exit code 0. Every run finished within
the five-minute limit and every broken variant reported its named error.
The runs without faults keep their state counts. The fault runs without
copies changed slightly (link_fault 15,929,289 to 15,928,747,
link_fault_three_tags 154,897 to 155,581, link_fault_progress 423,542 to
424,520), because a held queue's timer now runs without a read of the
oldest frame.

```
link_protocol                      pass        50 s  5893544 states, 25847158 rules fired
link_two_queues                    pass        39 s  3553490 states, 14201012 rules fired
link_progress                      pass       157 s  14098895 states, 61538772 rules fired
link_progress_one_start            pass         0 s  79715 states, 321760 rules fired
link_fault                         pass       144 s  15928747 states, 68083707 rules fired
link_fault_three_tags              pass         1 s  155581 states, 647610 rules fired
link_fault_progress                pass         4 s  424520 states, 1824774 rules fired
link_fault_copy_hold               pass         1 s  78162 states, 321316 rules fired
link_fault_copy_safety             pass       107 s  12135700 states, 51896491 rules fired
rob_slots                          pass        76 s  4942874 states, 26898192 rules fired
link_cancel_keeps_unsent           caught       1 s  47903 states, 174143 rules fired  deadlock
```

The first attempt of this run failed at link_protocol, because the new
coverage point sat inside the cancel branch, which a run without faults
never reaches ("cover ... not hit"). The point now stands before the
compare and holds trivially without COPY_FAULTS.

Not checked: the case of design review row Q1, with two later frames
counted, needs a window of three and was not modelled or tested. A stale
drop of the awaited copy (Spec. 7.5) still leaves the replay unsent,
because a stale frame is dropped before it receives a PSN. The other
limits of Section 8 stand.

## 10 CPU time limit

### Cause

`make model` stopped each checker after 300 s of wall time. On a loaded
machine the two threads of a passing run get only part of a processor, so a
model well inside five minutes of computing failed. One release run failed
`link_progress` in this way with a load average of about 37 (release record,
Section 4.4).

### Fix

From commit afdea27, `formal/run_model.sh` runs each checker as below. The
soft CPU limit is 300 s per thread, 600 s for a passing run with two
threads and 300 s for a broken variant with one. The kernel then sends
SIGXCPU (exit status 152), and the hard limit 10 s later sends SIGKILL. The
wall-clock limit of 1,800 s is only the outer bound. The CPU time of the run
is taken from the shell's `times` builtin before and after it.

```
( ulimit -c 0 && ulimit -S -t <300 x threads> && ulimit -H -t <300 x threads + 10> &&
  exec timeout 1800 build/formal/<run> ) > build/formal/<run>.log
```

`FORMAL_CPU_LIMIT` (seconds per thread) and `FORMAL_WALL_LIMIT` override the
two limits.

### Both limits seen to fire

Each limit was cut on `link_protocol`, which needs about 100 s of CPU:

```
$ FORMAL_CPU_LIMIT=5 make model-link_protocol
CPU time limit exceeded
link_protocol: FAIL: reached the CPU limit of 10 s after 5 s of wall time
$ FORMAL_WALL_LIMIT=5 make model-link_protocol
link_protocol: FAIL: ran past the wall-clock limit of 5 s (10 s of CPU)
```

Both calls ended make with an error. The SIGKILL path of the hard limit was
not seen, because SIGXCPU ended the checker every time.

### Runs on a loaded machine

`link_progress` was run under a new name on one processor shared with a
busy loop (`taskset -c 5`), at a load average of 35 to 48. It took 760 s of
wall time and 299 s of CPU, and passed with the state count of Section 2.
The old limit would have stopped it at 300 s.

The whole target then ran with `make -j4 model` at a load average of 33 to
48 in 15 min 21 s and ended with exit code 0. All 25 broken variants
reported their named errors, and the passing runs are given below. Four of
them ran past 300 s of wall time, and none used more than 307 s of its 600 s
of CPU.

| Run                     | Result | States     | Wall  | CPU   |
|-------------------------|--------|------------|-------|-------|
| link_protocol           | pass   | 5,893,544  | 261 s | 98 s  |
| link_two_queues         | pass   | 3,553,490  | 212 s | 77 s  |
| link_progress           | pass   | 14,098,895 | 770 s | 307 s |
| link_progress_one_start | pass   | 79,715     | 3 s   | 2 s   |
| link_fault              | pass   | 15,928,747 | 696 s | 271 s |
| link_fault_three_tags   | pass   | 155,581    | 8 s   | 3 s   |
| link_fault_progress     | pass   | 424,520    | 27 s  | 9 s   |
| link_fault_copy_hold    | pass   | 78,162     | 4 s   | 1 s   |
| link_fault_copy_safety  | pass   | 12,135,700 | 475 s | 206 s |
| rob_slots               | pass   | 4,942,874  | 386 s | 154 s |

The `link_progress` run at 307 s of CPU would not fit a limit of 300 s for
the whole process. The limit is therefore per thread, which on an idle
machine matches the five minutes of wall time of the earlier runs.

## 11 Fault at the start of a replayed frame

Review row Q12 is a hold that the link model could not reach, because every
fault of the model lay inside a frame, where a read is issued and the frame
is closed or cancelled. The constant FAULT_AT_START now puts the fault at
the start of its frame instead. The walk finds it before any read of that
frame, so nothing is closed, cancelled or taken out of the count, and the
queue holds (protocol models datasheet, Section 1.5). The window of two
frames was enough to reach the hold, so no size was changed.

### The hold under the rule of release 1.1

With the stop only at a zero count, as Spec. 8.2 gave it before, the
variant `link_start_hold` fails the progress invariant in configuration L
(one START, two link downs, firing count):

```
START / issue read / bridge ... s: 0 / router / retire head slot, lost: false
go-back-N timer expires / fault found at a frame start
```

Frame 0 is sent, and the timer asks for a replay from PSN 0 before its ACK
is taken. The re-read fails at the start of frame 0's copy. Frame 0 is
still counted, so the queue holds, and the replay is unsent with the timer
held, with nothing in the ROB. In this trace the ACK of the first copy is
still on its way and would end the hold, so the invariant fires a step
early. The variant `link_start_hold_stuck` runs the same rule in
configuration J with the deadlock check and shows the hold for good:

```
link goes down / link retrains / START / issue read / bridge ... s: 0 / router
credit update / retire head slot, lost: true / go-back-N timer expires
fault found at a frame start
```

Frame 0 is lost, the timer's replay finds the fault at the start of its
copy, and no rule can fire again. This is the case of row Q12 at its
smallest. The top-level test of that row reaches it one replay later, after
the copy of PSN 0 has been acknowledged.

### The rule

The frames counted before a fault at a frame start are the frames in the
window before the replay cursor, less those taken out of the count. The
queue now stops once none is left (function `error_due`). A first form
stopped the queue only in the rule that finds the fault. It is kept as the
variant `link_start_stop_at_finding`, which fails in configuration L:

```
START / issue read / issue read / bridge ... s: 0 / router / retire head slot, lost: false
go-back-N timer expires / issue read / fault found at a frame start / adapter takes an ACK
```

The timer replays from PSN 0 while the ACK of frame 0 is late, and the walk
finds the fault at the start of frame 1 with the copy of frame 0 counted,
so the queue holds. The ACK of the first copy then retires PSN 0, and the
copy still in the ROB will be dropped as acknowledged. No copy of PSN 1 is
committed, so the replay stays unsent and the timer held, while the count
holds only frame 1, which lies at the fault. This is design review row Q15,
and it is why the stop is also taken at the report.

With the rule, `link_fault_start` (J) and `link_fault_start_safety` (K, two
STARTs) pass with the deadlock check, and `link_fault_start_progress` (L)
passes with a bound of 38. The bound was searched as in Section 8: with one
link down 37 fails and 38 passes (168,747 states), and with two link downs
the same (253,992 states). With two STARTs and the firing count the run was
cut by the five-minute limit. The three new coverage points are state
properties, because the rule that finds the fault never fires in the runs
without FAULT_AT_START.

| Run                         | Configuration                               | Result | States    |
|-----------------------------|---------------------------------------------|--------|-----------|
| link_fault_start            | J, frame-start faults, one START, one link down | pass | 35,995    |
| link_fault_start_safety     | K, as J with two STARTs                     | pass   | 6,434,100 |
| link_fault_start_progress   | L, firing count, two link downs, bound 38   | pass   | 253,992   |
| link_start_hold             | L with the rule of release 1.1              | caught, invariant | 474 |
| link_start_hold_stuck       | J with the rule of release 1.1              | caught, deadlock  | 2,896 |
| link_start_stop_at_finding  | L with the stop only at the finding         | caught, invariant | 2,053 |

### Full run

`make model` was run from the repository root with an empty `build/formal`
on the model of commit 2e6d631 and the targets of commit a93addf. The
machine was shared with other builds at a load average of 20 to 60, so
FORMAL_LIMIT was raised to 1,200 s. The target took 26 min 22 s and ended
with exit code 0. No run took more than 300 s of wall time, but link_fault
(297 s) and link_fault_copy_safety (281 s) came close, against 144 s and
107 s at a load of about 11 in Section 9. Every run without FAULT_AT_START
kept its state count of Section 9, and every broken variant reported its
named error. An earlier call of the target at the default limit, during the
RTL benches, stopped at link_fault_copy_safety after 300 s. That run alone
then passed with 12,135,700 states in 385 s.

```
link_fault                         pass       297 s  15928747 states, 68083707 rules fired
link_fault_copy_safety             pass       281 s  12135700 states, 51896491 rules fired
link_fault_start                   pass         1 s  35995 states, 145033 rules fired
link_fault_start_safety            pass       119 s  6434100 states, 27939751 rules fired
link_fault_start_progress          pass         3 s  253992 states, 1086568 rules fired
link_start_hold                    caught       0 s  474 states, 1012 rules fired  invariant "lost frame has its timer running or its oldest frame on the way" failed
link_start_hold_stuck              caught       0 s  2896 states, 7648 rules fired  deadlock
link_start_stop_at_finding         caught       0 s  2053 states, 5017 rules fired  invariant "lost frame has its timer running or its oldest frame on the way" failed
```

### Not checked

A run has faults inside a frame or at a frame start, never both, so a hold
after a cancel beside one at a frame start is not modelled, and the
boundary-hold bit of the RTL that tells them apart is not in the model.
With FAULT_AT_START no frame is ever taken out of the count, so the rule is
checked with that term at zero. The other limits of Section 8 stand.

## 12 Restore bound of the replay judge

Two holds of the descriptor unit follow only from a replay request that
fails the restore bound of Spec. 7.5 on a running queue. In the first, the
epoch move of such a request ends a restore and drops the copy of the
transport unit's own unsent replay, so its timer stays held. In the second,
every frame of a queue whose restore was ended that way is acknowledged.
Both wait for a fence. Until now the link model judged every request in the
step that made it, and every restore fitted.

### Model

The constant RESTORE_BOUND splits the replay into the transport unit's
request and the descriptor unit's judge (protocol models datasheet, Section
1.6). The request names the oldest unacknowledged PSN, and the judge may
come after any number of other rules, with ACKs among them. The judge
compares the span from the requested PSN to the row's PSN plus frames
behind with the row's frame count plus the reports taken after the request,
as `desc_replay` does. The new invariant "replay request judged unfit while
the queue runs" is checked in every state with a request waiting. Every
configuration A to L runs again with the constant, as `<run>_bound`.

### Results

No configuration reaches an unfit request on a running queue. The coverage
points show a request waiting for its judge with an ACK taken after it in
every run, during a hold in the fault runs, and while a restore still has
frames to command again in H to L. The runs without faults in replayed
copies never reach the last, because the model's timer cannot expire before
the replayed walk has re-read the oldest frame, so that point is required
only with COPY_FAULTS. A first run of `link_protocol_bound` and of the
one-START runs failed on it as unreached. The points were first placed in
the judge rule, which never fires without RESTORE_BOUND, and the first full
run of the target stopped at `link_protocol` on them ("cover ... not hit").
They are now state properties, and the runs without the constant keep their
state counts (link_protocol 5,893,544, link_fault_copy_hold 78,162).

In a scratch copy the row's frame count was also compared with the model's
own count (frames in the window less those taken out) on every running
queue, in configurations C (one START), F, H and J. They were equal in
every state. That invariant was not kept.

The three broken variants below fail the new invariant in configuration A,
or H for the cancel.

| Variant                  | Fault                                            | States |
|--------------------------|--------------------------------------------------|--------|
| link_ask_below_oldest    | the request names the oldest PSN less one        | 204    |
| link_reports_not_added   | reports of ACKs after the request not added back | 392    |
| link_cancel_keeps_psn    | a cancel gives no PSN back                       | 568    |

```
link_ask_below_oldest:  START / issue read / bridge ... s: 0 / router
                        retire head slot, lost: false / go-back-N timer expires
link_reports_not_added: START / issue read / bridge ... s: 0 / router
                        retire head slot, lost: false / go-back-N timer expires
                        adapter takes an ACK
link_cancel_keeps_psn:  START / issue read / issue read, fault: true
                        bridge ... s: 0 / router / retire head slot, lost: false
                        go-back-N timer expires
```

In the first, one frame is outstanding and the request for PSN 3 spans two.
In the second, the ACK of frame 0 comes after the request, so the count is
zero against a span of one. In the third, frame 1 is cancelled with frame 0
counted, and the span of the request still reaches PSN 1.

### Full run

`make model` was run from the repository root with an empty `build/formal`
on commit 8a91e0c, at a load average of about 25 with the default CPU limit.
It took 27 min 53 s (1,673 s) and ended with exit code 0. Every run without
RESTORE_BOUND kept its state count of Section 11, and every broken variant
reported its named error. The slowest runs used about half of their CPU
limit of 600 s for two threads.

```
link_protocol_bound                pass        51 s    101 s  6027069 states, 26465233 rules fired
link_two_queues_bound              pass        48 s     95 s  4056112 states, 16593280 rules fired
link_progress_bound                pass       157 s    314 s  14373049 states, 62712655 rules fired
link_progress_one_start_bound      pass         1 s      2 s  81199 states, 326887 rules fired
link_fault_bound                   pass       150 s    300 s  16297582 states, 69766116 rules fired
link_fault_three_tags_bound        pass         2 s      4 s  156623 states, 651661 rules fired
link_fault_progress_bound          pass         5 s      9 s  432056 states, 1855475 rules fired
link_fault_copy_hold_bound         pass         1 s      1 s  77198 states, 317666 rules fired
link_fault_copy_safety_bound       pass       112 s    224 s  12233662 states, 52395295 rules fired
link_fault_start_bound             pass         1 s      1 s  36713 states, 147694 rules fired
link_fault_start_safety_bound      pass        61 s    120 s  6564750 states, 28514241 rules fired
link_fault_start_progress_bound    pass         2 s      6 s  258204 states, 1101790 rules fired
link_ask_below_oldest              caught       0 s      0 s  204 states, 413 rules fired  invariant "replay request judged unfit while the queue runs" failed
link_reports_not_added             caught       0 s      0 s  392 states, 827 rules fired  invariant "replay request judged unfit while the queue runs" failed
link_cancel_keeps_psn              caught       0 s      0 s  568 states, 1264 rules fired  invariant "replay request judged unfit while the queue runs" failed
```

### Not checked

The two holds are shown unreachable only within the model. A request that
fails the bound ends the run, so the park that follows it is not modelled.
Reports reach the descriptor unit with their ACK, so the FIFO mark of
`desc_replay` is not exercised, although a waiting report can only raise
the count at the judge. START waits for the judge, where the RTL lets the
take of a new generation go first whenever the replay job is not ready. A
request judged after its queue went idle is dropped. The model's timer
reaches a restore in progress only after a fault in a replayed copy, and a
fitting restore skips the copies of frames acknowledged after the request.
The window of two frames and one fault per run of Section 8 also bound
these runs. No RTL test was added or run.

## 13 Copy that starts a work request after a restore

Review row K1 is a replay whose span holds two work requests while every
completion record of the queue is in use. Under the readiness rule of
release 1.3 a frame that starts a work request needs a free record unless
the in-work-request flag is set. A restore sets the flag, so its first copy
is granted, but the flag is cleared where that work request ends, and the
copy that starts the next one is not ready while no write-back runs with
frames behind. The mended rule lets a copy go without a record. The link
model has always issued a copy whatever its records, so it followed the
mended rule, but no run showed that its properties would catch the old one.

### Model

The constant BUG_COPY_NEEDS_RECORD keeps the old rule (function
`copy_due`). The queue then carries the in-work-request flag
(`in_request`), which a fitting restore sets and the issue of a copy that
ends its work request clears. A copy that starts a work request with the
flag clear needs a free record. The flag is kept only in that variant, so
the other runs keep their states.

None of the earlier configurations reached the case. In M a record is taken at the
second frame of a work request, so the window of two frames never holds a
record of a later work request beside a frame of an earlier one, and N has
one record. Configuration O (`link_one_frame_requests`) is M with one frame
per work request, so the window holds two work requests with both records
taken. The coverage point "copy after a restore starts a work request with
every record in use" is placed in the issue rule, for a copy whose frame
starts a work request at a replay cursor above zero with every record in
use. A cursor above zero means that an earlier copy of the same restore
has ended a work request, so the old flag would be clear there.

### First attempt: caught only by the coverage point

With the variant alone O did not deadlock. The copy waited, but the model
posted the status of the first work request as soon as its frame was
acknowledged, which freed a record and let the copy go. The descriptor unit
writes no status while frames are behind (`back_next` of `desc_rows`,
Spec. 7.5), and the model did not follow that rule. The variant failed only
on the unreached coverage point, and with the point removed in a scratch
copy it passed every property, also with RESTORE_BOUND. The scratch copies
were the model without the status gate below, run as
`sh formal/run_model.sh <name> <copy> stuck <expect> REQUESTS=2 STARTS=1 FRAMES=1 BUG_COPY_NEEDS_RECORD=true`,
the first expecting a deadlock:

```
x_nogate_bug: FAIL: reported "cover "copy after a restore starts a work request with every record in use" not hit", expected "deadlock"
x_nogate_bug_nocover               pass         0 s      1 s  25057 states, 100634 rules fired
x_nogate_bug_nocover_bound         pass         1 s      1 s  26167 states, 105208 rules fired
```

Without the point and with one link down each, the variant also passed
alone (16,441 states), with the firing count (39,271), with three work
requests and a window of two or three (100,821 and 103,624), with two
STARTs (1,775,182), and with two frames per work request and a window of
three (2,172,587). With three work requests, a window of three and three
records, the good model fails "done status for a message the peer did not
deliver", also on the model of commit acc9b32 with four serials. The
assertion accepts a peer only at the oldest work request or at the current
one, which holds for two work requests per START and not for three.

### Status gate

The rule that posts a done status now also needs the replay cursor at the
end of the window, so that no copy of a restore is still to be commanded.
With one work request per START a status is posted only with the window
empty, so those runs keep their state counts. Of the runs with two work
requests only M, its bound run and link_status_wrong_request changed:

| Run                       | Before (acc9b32)     | After                |
|---------------------------|----------------------|----------------------|
| link_two_requests         | pass, 968,527        | pass, 967,573        |
| link_one_record           | pass, 294,385        | pass, 294,385        |
| link_two_requests_bound   | pass, 989,455        | pass, 989,221        |
| link_status_wrong_request | caught, 30,020       | caught, 38,587       |
| link_copy_needs_record    | cover not hit        | caught, deadlock, 21,012 |

### Counterexample

`link_copy_needs_record` deadlocks in O:

```
link goes down / link retrains / link goes down / link retrains / START
issue read / issue read / bridge ... s: 0 / bridge ... s: 1 / router / credit update
router / retire head slot, lost: false / go-back-N timer expires / issue read
bridge ... s: 0 / router / credit update / retire head slot, lost: false
retire head slot, lost: true / adapter takes an ACK
```

Frames 0 and 1 are work requests of their own, and both records are taken.
Frame 0 reaches the peer, its ACK is late, and the timer asks for a replay
from PSN 0. The copy of PSN 0 is granted with the flag set, which it then
clears. The old frame 1 is dropped for its replay epoch, and the copy of
PSN 0 is committed, which ends the unsent state, and lost. The ACK of the
first frame 0 moves the cursor to PSN 1, whose copy starts a work request
with both records in use and the flag clear. The status of work request 0
waits for that copy, and the model's timer waits for the copy of the
oldest frame, so once the link downs are spent no rule is enabled. The
last state holds:

```
queues[queue_t_0].mode:RUNNING  records:2  next:0  issued:1  base:1  unsent:false  in_request:Undefined
```

In the RTL the timer restarts at the ACK (Spec. 7.4), and the next replay
sets the flag again at `S_REPLAY_SET`, so there the same case should cost
one GBN_TIMEOUT rather than wait for a fence. That was read from the
specification and the RTL and not run here.

A form of the variant without the flag, in which every copy that starts a
work request needs a free record, deadlocks in O at 7,300 states and in N
at 7,818 states, with or without the status gate. It holds back the first
copy of a restore, which the old rule let go, so it was not kept.

### Full run

`make model` was run from the worktree root with an empty `build/formal` on
commit 97e3af1, niced, on the shared machine at a load average of about
12 to 25. It took 2,040 s of wall time and 3,379 s of CPU, and ended with exit
code 0. All 30 runs passed with every coverage point reached, and all 35
broken variants reported their named errors. Every run but
link_two_requests and its bound run explored the states of the datasheet's
results on commit 48acffc. The longest run was link_progress_bound, with 173 s of wall time
and 347 s of CPU. The three new runs take about 10 s each, nearly all of it
the build of the checker.

```
link_two_requests                  pass        10 s     20 s  967573 states, 5013638 rules fired
link_one_frame_requests            pass         1 s      1 s  42657 states, 181873 rules fired
link_two_requests_bound            pass        10 s     20 s  989221 states, 5126332 rules fired
link_one_frame_requests_bound      pass         0 s      1 s  43980 states, 187339 rules fired
link_status_wrong_request          caught       0 s      0 s  38587 states, 135049 rules fired  Assertion failed: ...: done status posted while a read of the work request is outstanding
link_copy_needs_record             caught       0 s      1 s  21012 states, 81731 rules fired  deadlock
```

The log of link_one_frame_requests gives the new coverage point:

```
cover "copy after a restore starts a work request with every record in use" hit 578 times
```

### Not checked

Only a span of two single-frame work requests with two records and a
window of two was searched, and the shortest counterexample starts its
replay from the timer, not from a NAK as in review row K1. The variant's
first copy of a restore is the oldest unacknowledged frame, because the
model skips the copies of acknowledged frames. The case has no progress
run, since the deadlock check catches it. No RTL test was run for this
record, and the RTL's timer replay of the same case was not traced.
