.. ============================================================================
.. protocol_models.rst : Murphi models of the link protocol and ROB
.. ============================================================================

==========================================
sirsasana-rnic Protocol Models
==========================================

1 Design
========

1.1 Models
----------

Two Murphi models check the ordering and replay rules of the specification.
Both are explicit-state models checked by rumur at the smallest size at which
requests collide.

* ``formal/link_protocol.m`` holds the messages of one port: the tag ring and
  ROB slots, the bridge, the RX FIFO with completion credits, the link epoch,
  fence and retrain, the per-queue go-back-N sender with its replay points,
  replay epoch and generation, and the remote peer. Any message that a state
  does not expect is an assertion failure.
* ``formal/rob_slots.m`` holds the ROB slot table, the splitter's tag ring and
  the completion router's write and event ports cycle by cycle. One rule
  firing is one ``core_clk`` cycle, and its parameters are the inputs of that
  cycle.

``make model`` generates each checker with rumur, compiles it with
``cc -std=c11 -O2 -mcx16`` and runs it with two threads for a model that
must pass and one thread for a broken variant, so that its counterexample is
the shortest and repeats from run to run. The target runs both models, a
two-queue configuration of the link model, its progress configurations, its
queue-fault configurations (Section 1.5), each link configuration again with
the replay judge of Section 1.6, and every broken variant of Section 4. Outputs go to ``build/formal``, and the target is not part of CI.

Each run is limited by its CPU time, so that a loaded machine cannot fail
it. The limits are given below.

==================  ===========================  ===================================
Limit               Value                        Override
==================  ===========================  ===================================
CPU time            300 s per thread             ``FORMAL_CPU_LIMIT`` (per thread)
Wall time           1,800 s                      ``FORMAL_WALL_LIMIT``
==================  ===========================  ===================================

A model whose run needs more than 300 s of CPU per thread is too large and
is cut down. The wall-clock limit is only the outer bound for a run that is
starved of processors. The target fails if a run reaches either limit, if
a model that must pass reports an error or leaves a coverage point
unreached, if a broken variant does not report its named error, or if
rumur is missing. Each result line gives the wall and CPU seconds of its
run.

1.2 Link protocol model
-----------------------

The actors and what each may do are listed below.

===============  ===================================================================
Actor            Behaviour
===============  ===================================================================
Software         writes START to a queue that is idle or stopped, within a budget
Descriptor unit  issues one read per frame from the next tag of the ring, keeps a
                 replay point per frame, replays on timer expiry or NAK, walks the
                 work requests of a START in order and goes on to the next one
                 while a completion record is free, posts the done status of the
                 oldest record, may find a queue fault inside a frame and then
                 cancels that frame or moves the replay epoch and holds the queue,
                 or at a frame start, where it holds the queue without a read
                 (Section 1.5)
Go-back-N timer  expires at any time once the oldest unacknowledged frame has left
                 the ROB, and is held from a replay request until a frame at the
                 oldest unacknowledged PSN is committed. A NAK in that time retires
                 the frames before its PSN and asks for no replay
Bridge           holds every request by tag and epoch, returns it whole or in two
                 pieces in any order, may return an error completion, sends only
                 with a completion credit, may corrupt a packet
Host link        CRC check in front of the RX FIFO, link down at any time, retrain
Router and ROB   discards completions of another epoch, counts bytes per slot,
                 retires slots in ring order
Transport        drops a frame that matches its queue's cancel, then frames of a
                 stopped queue, of another generation or replay epoch, or with an
                 acknowledged PSN, stops the queue on an error completion, sends
                 the rest
Wire and peer    loses any frame or ACK, accepts frames in PSN order, answers with a
                 cumulative ACK or a NAK, restarts at a new generation
===============  ===================================================================

The checked properties are listed below.

==============  ==================================================================
Property        Check
==============  ==================================================================
Ownership       a slot is issued only when free and its tag is not outstanding at
                the bridge, and a completion of the current epoch only reaches a
                waiting slot whose request it answers
Data            every frame the peer accepts carries the bytes of the request it
                claims and no corrupted byte, and a corrupted completion never
                reaches a frame
Order           slots retire in allocation order, and the peer accepts the frames
                of a queue in message order with no gap
Done status     posted for the oldest completion record only when every frame of
                its work request is acknowledged, no read of that work request is
                outstanding, and the peer has delivered the message in the
                queue's current generation. With two work requests per START, a
                status is also posted while a read of the next work request is
                outstanding (a coverage point)
ACK             an ACK of the current generation never acknowledges a frame that
                was not sent, and every frame reaching the peer is inside the window
Credits         the bridge never writes a completion into a full RX FIFO
Retry count     a queue stops with RETRY_LIMIT only after its last replay has been
                sent
Restore bound   with RESTORE_BOUND, no replay request is judged unfit while its
                queue runs, unless the queue holds a fault whose stop is due
Queue fault     a frame closed at a fault never reaches the peer, a cancel drops
                only the frame that it names and is never left set once that frame
                has left the pipeline, and a fault found on the first walk is
                posted with the peer exactly at the frame before it
Progress        no reachable state other than a drained one has no enabled rule
                (rumur deadlock check, mode stuck). In the progress run a lost
                frame is also acknowledged, or its queue stops, within
                PROGRESS_BOUND rule firings, and until then the queue's timer runs
                or a copy of its oldest frame is on its way
==============  ==================================================================

1.3 Progress check
------------------

The progress run keeps a count per queue that starts when a frame of a
running queue is lost and grows by one at every rule firing but the no-op of
the drained state. It ends when an ACK or NAK retires the lost PSN or when
the queue stops, whether at RETRY_LIMIT, on an error completion or at a link
down. A second loss while the count runs does not restart it. The count must
stay below PROGRESS_BOUND, so a recovery that never ends is an error even
when other rules keep firing. Such a recovery must repeat a state, which the
deadlock check cannot see because a rule is always enabled on the way.

With queue faults the count also starts at the fault, with the PSN of the
frame closed there, and ends when that PSN is acknowledged (after a fault
that passes at its re-read) or when the queue stops.

A recovery that is blocked for good shows earlier as a failed invariant.
While the count runs, the queue's timer must be able to expire, or the read
of its oldest frame must be unissued in the current replay epoch or its copy
still in the ROB, or the queue must hold a fault with no frame before it
counted, so that its stop is due. The second condition is computed from the slots and the
replay cursor, not from the unsent state that holds the timer, so a fault in
that state is seen at the first step at which nothing will restart the
timer.

The bound is the longest recovery of the configuration, found by search
and recorded in the run record of the model checks. It counts rule firings and not time, so it says nothing of the
length of GBN_TIMEOUT or of the wait for a turn at the scheduler.

1.4 ROB slot model
------------------

Each cycle the splitter may allocate the next slot of the ring, the router may
write one word of its current piece or hold it, a piece event comes in the
cycle of the piece's last write or one cycle later, the packer may be ready,
and the link may go down or retrain. Between cycles the router may take the
next RX FIFO entry, which is a whole request, one of two pieces cut after its
first byte, an error completion, or a late piece of the previous epoch.

A slot completes when its byte count reaches its length or an error
completion arrives. The head slot retires one word per cycle from its first
to its last word, and the next slot starts in the following cycle. The cycle
that retires a slot's last word frees it to the splitter (``retire_free``). A
link down flushes every slot, resets both copies of the ring and the router,
and increments the epoch.

The checked properties are listed below.

==============  ==================================================================
Property        Check
==============  ==================================================================
Ownership       allocation only into a free slot whose tag is not outstanding, and
                every write and event reaches a waiting slot of its own request
Data            every retired byte was written for that slot since its allocation
Order           slots retire in ring order and the splitter's ring matches the ROB's
Flush           while the link is down every slot is empty and the ring is reset
Progress        no reachable state in which no input can change anything (rumur
                deadlock check, mode stuttering)
==============  ==================================================================

1.5 Queue fault and cancel
--------------------------

The runs with FAULTS set to 1 add the queue fault of Spec. 8.2. The
descriptor unit may find one fault per run inside a frame, at a new frame,
or with COPY_FAULTS also at a replayed copy. The frame's read is still
issued and stands for the one-byte filler that closes it. The walk stops
at the fault.

The descriptor unit's frame count is the number of frames in the window,
less the frames taken out of it, plus the frame in progress when it is new.
If that count is one, the replay epoch moves and the frame is dropped later
as stale. Otherwise the cancel is set to the frame's PSN, which stands for
its label, and its replay epoch. A new frame gives back its PSN and label,
so the next new frame of the queue reuses them. A replayed copy takes one
frame out of the count at every fault found in it, the first time its own
earlier copy, and ACKs that report frames taken out leave the count at zero
rather than below it.

While the fault is held the queue starts no frame, new or replayed. A
replay request ends the hold, and the replayed walk finds the fault again
at the same frame or passes it, as a descriptor read that succeeds at its
re-read does. When the count reaches zero the queue posts its error and
stops, which moves the replay epoch. A retry-limit stop and a link down also
end the hold, and a link down clears the cancel.

The transport unit compares every frame of the queue that reaches the
framer with the cancel, before the abort and every other drop. A match
drops the frame unreported and clears the cancel. When the dropped frame is
the current epoch's copy of the oldest unacknowledged PSN and the replay is
unsent, the unsent state ends and the timer may expire again (Spec. 7.4).
The queue then has no read of that frame in the replay epoch, so the timer
of a held queue runs without one.

With FAULT_AT_START the fault lies at the start of its frame instead, and
the walk finds it before any read of that frame, so no frame is closed,
cancelled or taken out of the count. The frames before the fault that are
still counted are the frames in the window before the replay cursor, less
those taken out, and the queue stops once none is left (Spec. 8.2). That
happens where the walk finds the fault, or at an ACK that retires the last
of them.

1.6 Replay judge
----------------

With RESTORE_BOUND set, the replay request and its judge are two steps. The
transport unit's request names the oldest unacknowledged PSN, holds the
timer as unsent and moves the replay epoch. The epoch move stands for both
the transport unit's drop of the old epoch from its request on and the
descriptor unit's move at S_REPLAY_SET, because the queue starts no frame
between the two (``replay_wanted`` keeps it from the scheduler). Any number
of other rules can fire before the descriptor unit judges the request. A
request on a queue that has stopped meanwhile is dropped by the judge, and
START waits for the judge, since the replay job ranks above the take of a
new generation.

The judge uses a copy of the descriptor unit's row that follows the RTL
updates, apart from the model's own frame count.

===========  ====================================================================
Field        Update
===========  ====================================================================
top          the row's PSN plus its frames behind. Grows by one when a frame is
             commanded at it, falls by one when a cancel gives a PSN back
frames       the row's frame count. Grows by one with top, falls by one at every
             fault and at every frame an ACK retires, never below zero
added        frames retired by ACKs taken after the request (``replay_retired``)
===========  ====================================================================

The restore fits when the span from the requested PSN to top is not zero,
is at most WINDOW and is no more than frames plus added (Spec. 7.5). It then
ends any hold and restarts the walk at the oldest unacknowledged frame.
Otherwise the judge changes nothing, since the epoch moved at the request.
The invariant of Section 1.2 is checked in every state with a request
waiting, so it covers a judge taken at any later step. The judge does not
count as a firing of the progress check, so the bounds of Section 1.3 stand.

Each report of the model reaches the descriptor unit with its ACK, so no
report of an ACK taken before the request is still on its way at the
judge. Such a report would lower the count without being added back, but
the span was already short of the same frame, and a report still waiting
leaves the count higher. The prompt reports of the model are therefore the
case least favourable to the bound.

1.7 Work requests and completion records
----------------------------------------

With REQUESTS above 1, a START carries that many work requests of FRAMES
frames each, and the walk starts the next one as soon as the queue has a
free completion record (RECORDS). A record is taken when the first copy of
a work request's last frame is issued, and it is freed when its done
status is posted, oldest first. The queue stays running until the status
of its last work request is posted, and START is taken only then.

The done status of the oldest record waits until no frame of its work
request is in the window and every slot that holds a read of that work
request, first walk or replayed copy, has retired. Slots retire in issue
order, so this is the descriptor unit's comparison of the return count with
the mark of the latest read of the work request (Spec. 7.5). The unit
marks the reads of a replayed frame, a stop or a report of a queue in error
for the whole queue, so it waits at least as long as the model. No status
is posted while a restore has copies still to command, because the
write-back waits until no frame is behind (Spec. 7.5).

A new frame that starts a work request needs a free record. A copy
commanded again after a replay needs none, since its work request holds its
record already (Spec. 6.1). In configuration O the coverage point "copy
after a restore starts a work request with every record in use" shows such
a copy issued after an earlier copy of the same restore.

2 Sizes
=======

The model sizes are compared with the specification's below. Smaller values
keep every run within five minutes, and each is still large enough for the
collision it stands for.

==========================  ===============  ===============  ===============
Item                        Specification    link_protocol    rob_slots
==========================  ===============  ===============  ===============
Tags and slots per port     64               2                4
Slot size                   32 words         2 bytes          2 words of 2 B
Reads per frame             up to 9          1                not modelled
Frames per work request     any              2 (1 in O)       not modelled
Pieces per request          any              1 or 2           1 or 2
Link epoch                  3 bits           modulo 2         modulo 2
Link downs                  any              2                2
Generation                  8 bits           modulo 3         not modelled
Replay epoch                4 bits           modulo 2         not modelled
PSN                         24 bits          modulo 4         not modelled
Window                      8                2                not modelled
RETRY_LIMIT                 7                1                not modelled
Completion credits          504              2                not modelled
Queues per port             16               1 (2 in B)       not modelled
START writes per queue      any              2 (1 in B, M,    not modelled
                                             N, O)
Work requests per START     any              1 (2 in M to O)  not modelled
Completion records          16               2 (1 in N)       not modelled
Link downs in progress run  any              1 (C)            not modelled
Progress bound              none             39 (C), 45 (G),  not modelled
                                             38 (L)
Queue faults per run        any              1 (D to L)       not modelled
==========================  ===============  ===============  ===============

Configuration B (``link_two_queues``) sets two queues, one START per queue,
one link down, one completion credit and one ACK slot, so that two queues
share the tag ring with a window of two frames each. Configuration C
(``link_progress``) is the one-queue model with the firing count and one
link down, because the count multiplies the states. Its second form
(``link_progress_one_start``) has one START and a bound of 32, and carries
the broken variant that loops, because a single-thread search to the depth
of the bound takes more than five minutes at two STARTs.

The fault runs are listed below. Their broken variants run in E or F.

===============================  ============================================================
Configuration                    Sizes and settings
===============================  ============================================================
D ``link_fault``                 the sizes of ``link_protocol``, faults at new frames
E (variants only)                faults at new frames, one START and one link down
F ``link_fault_three_tags``      as E with three tags
G ``link_fault_progress``        firing count from a loss or a fault, faults at new frames,
                                 one START, two link downs, bound 45
H ``link_fault_copy_hold``       faults at new frames and replayed copies, one START, one
                                 link down
I ``link_fault_copy_safety``     as H with two STARTs
J ``link_fault_start``           faults at frame starts, new frames and replayed copies, one
                                 START, one link down
K ``link_fault_start_safety``    as J with two STARTs
L ``link_fault_start_progress``  firing count, as J with two link downs, bound 38
===============================  ============================================================

Configuration M (``link_two_requests``) has two work requests per START,
one START and two link downs, and N (``link_one_record``) is M with one
completion record, so that the second work request waits for the status of
the first. Two STARTs with two work requests each did not finish within
five minutes.

Configuration O (``link_one_frame_requests``) is M with one frame per work
request. The window of two frames then holds two work requests, each with
its record, so a replay's second copy starts a work request while both
records are in use (review K1).

Each configuration from A to M, and O, also runs with RESTORE_BOUND, under
its own name with the suffix ``_bound``.

The third tag of F holds the old copy of a cancelled frame in the ROB while
the replayed walk finds the fault again. With two STARTs the progress run
with faults did not finish within five minutes, with faults inside a frame
or at a frame start.

3 Results
=========

The results of the last ``make model``, on commit 97e3af1, are listed
below. Every coverage point of the passing runs was reached and every broken
variant reported its named error. The target took 2,040 s. Times are wall
seconds with two threads and depend on the load of the shared machine,
which was at a load average of about 12 to 25.

=========================  ======  ===========  ============  =========
Run                        Result  States       Rules fired   Time
=========================  ======  ===========  ============  =========
link_protocol              pass    5,863,676    25,689,976    52 s
link_two_queues            pass    3,458,030    13,759,901    45 s
link_progress              pass    14,082,842   61,456,491    165 s
link_progress_one_start    pass    79,481       320,677       1 s
link_fault                 pass    15,859,552   67,714,788    159 s
link_fault_three_tags      pass    155,311      646,377       2 s
link_fault_progress        pass    424,115      1,822,857     5 s
link_fault_copy_hold       pass    77,838       319,858       0 s
link_fault_copy_safety     pass    12,096,424   51,693,295    117 s
link_fault_start           pass    35,725       143,800       0 s
link_fault_start_safety    pass    6,403,332    27,781,141    65 s
link_fault_start_progress  pass    253,587      1,084,651     3 s
link_two_requests          pass    967,573      5,013,638     10 s
link_one_record            pass    294,385      1,357,975     3 s
link_one_frame_requests    pass    42,657       181,873       1 s
rob_slots                  pass    4,942,874    26,898,192    82 s
=========================  ======  ===========  ============  =========

The progress bound is tight. With PROGRESS_BOUND one lower, 31 in
``link_progress_one_start``, 44 in ``link_fault_progress`` and 37 in
``link_fault_start_progress``, the good model fails its bound on commit
48acffc. The run of ``link_progress`` at 38, with one thread as for a
broken variant, reached the CPU limit undecided on that commit. Its
failure is the one recorded in the run record of the model checks,
Section 6.

3.1 Fault in the replayed copy of the oldest frame
--------------------------------------------------

``link_fault_copy_hold`` lets the fault be found first in a replayed copy.
The queue has frames 0 and 1 counted, frame 0 is lost, and the timer asks
for a replay from PSN 0. The re-read of frame 0's descriptors fails. Two
frames are counted, so the copy is cancelled and leaves frame 1 in the
count. The cancelled copy ends the unsent replay (Section 1.5), the timer
expires again, and the replayed walk finds the fault with one frame counted,
which takes the epoch path and stops the queue.

Under the earlier rule no copy of PSN 0 was committed, so the replay stayed
unsent and the timer stayed held (Spec. 7.4), and nothing acknowledged frame
1. The queue read RUNNING for good and posted no error. That rule is kept as
the broken variant ``link_cancel_keeps_unsent``, which reports the deadlock.
Its trace is in the run record of the model checks.

``link_fault_copy_safety`` checks the same model with two STARTs. It also
reaches ACKs that report frames already taken out of the count, which leave
the count at zero.

3.2 Fault at the start of a frame
---------------------------------

Configurations J to L put the fault at the start of its frame, where the
walk finds it before any read. Under the rule of a zero count, the timer's
replay of a lost frame finds the fault at the start of its copy with that
frame still counted. No copy is committed, so the replay stays unsent, and
the queue holds for good (``link_start_hold_stuck``, review Q12). A stop
only where the walk finds the fault is not enough. When the ACK of a frame
before the fault arrives after the replay request, the copy of that frame
is dropped as acknowledged, and the copy of the next PSN never comes
(``link_start_stop_at_finding``, review Q15). With the stop also at that
ACK, J, K and L pass. The runs are in the run record of the model checks,
Section 11.

3.3 Restore bound
-----------------

The runs with RESTORE_BOUND, from the same ``make model`` on commit 97e3af1,
are listed below. None judged a request unfit on a running queue. A request
met a restore that still had frames to command again only in H to L
(Section 5).

===============================  ======  ===========  ============  =========
Run                              Result  States       Rules fired   Time
===============================  ======  ===========  ============  =========
link_protocol_bound              pass    5,997,201    26,308,051    54 s
link_two_queues_bound            pass    3,952,552    16,107,997    53 s
link_progress_bound              pass    14,356,996   62,630,374    173 s
link_progress_one_start_bound    pass    80,965       325,804       1 s
link_fault_bound                 pass    16,228,387   69,397,197    159 s
link_fault_three_tags_bound      pass    156,353      650,428       2 s
link_fault_progress_bound        pass    431,651      1,853,558     6 s
link_fault_copy_hold_bound       pass    76,928       316,433       1 s
link_fault_copy_safety_bound     pass    12,196,429   52,201,585    121 s
link_fault_start_bound           pass    36,443       146,461       1 s
link_fault_start_safety_bound    pass    6,533,982    28,355,631    63 s
link_fault_start_progress_bound  pass    257,799      1,099,873     3 s
link_two_requests_bound          pass    989,221      5,126,332     10 s
link_one_frame_requests_bound    pass    43,980       187,339       0 s
===============================  ======  ===========  ============  =========

The progress runs pass with the bounds of Section 1.3, because the judge is
not counted as a firing.

4 Broken Variants and Tests
===========================

Each broken variant sets one constant of its model and must fail with the
named error. link_status_before_reads_two_requests,
link_status_wrong_request and link_status_waits_for_queue run in
configuration M. link_ask_below_oldest and link_reports_not_added run in
configuration A and link_cancel_keeps_psn in H, all three with RESTORE_BOUND.
link_timer_held_after_copy and link_unsent_copy_only run in
configuration C, link_nak_clears_count in its one-START form,
link_cancel_without_epoch in F, link_cancel_keeps_unsent in H,
link_start_hold and link_start_stop_at_finding in L, link_start_hold_stuck
in J, link_copy_needs_record in O, and the other cancel and fault variants
in E. Each
counterexample is a test that the RTL testbench must carry, named below,
where "transport" marks a transport unit smoke test. The counterexample
traces are kept in the run record of the model checks.

=====================================  ==============================  ==================================  =================================================
Variant                                Fault                           Reported error                      Testbench test
=====================================  ==============================  ==================================  =================================================
link_status_before_reads               done status on the last ACK     done status posted while a read of  ``test_status_waits_for_replay_reads``
                                       with a replay read outstanding  the work request is outstanding
link_status_before_reads_two_requests  as link_status_before_reads,    done status posted while a read of  descriptor unit ``status_before_later_reads``
                                       with the next work request      the work request is outstanding
                                       walked
link_status_wrong_request              the status waits for the reads  done status posted while a read of  none yet
                                       of the work request being       the work request is outstanding
                                       walked
link_status_waits_for_queue            the status waits for every      cover "done status posted while a   descriptor unit ``status_before_later_reads``
                                       read of the queue               later work request has a read out"
                                                                       not hit
link_no_new_generation                 START after a fence keeps the   ACK for a frame that was never      ``test_fence_then_start_new_generation``
                                       generation                      sent
link_crc_cut_through                   CRC stage passes a corrupt      corrupted completion reached a      ``test_crc_error_completion_never_reaches_frame``
                                       packet                          frame
link_replay_from_header                replay restarts at the          peer accepted frames out of         ``test_replay_resumes_mid_message``
                                       work-request header             message order
link_no_epoch_bump                     link down keeps the epoch       tag issued twice in one epoch       ``test_late_completion_after_retrain``
link_credit_on_write                   credit returned when the RX     completion credits overflowed the   ``test_completion_credit_on_fifo_read``
                                       FIFO is written                 RX FIFO
link_stale_credit_leak                 discarded stale completion      deadlock                            ``test_stale_completion_returns_credit``
                                       keeps its credit
link_router_ignores_epoch              router takes completions of     completion for a slot with no       ``test_stale_completion_discarded``
                                       any epoch                       outstanding request
link_old_nak_rule                      a NAK while a replay is unsent  queue stopped at RETRY_LIMIT        transport ``nak_while_unsent_at_the_limit``,
                                       asks for a replay               before its last replay was sent     ``unsent_replay_counts_no_retry``
link_timer_held_after_copy             the commit of the replayed      lost frame has its timer running    transport ``unsent_replay_counts_no_retry``,
                                       copy leaves the timer held      or its oldest frame on the way      ``late_replays_still_reach_the_limit``
link_unsent_copy_only                  only a replayed copy ends the   lost frame has its timer running    transport ``full_ack_ends_unsent_replay``
                                       unsent state                    or its oldest frame on the way
link_nak_clears_count                  a NAK that retires nothing      lost frame neither acknowledged     transport ``repeated_nak_reaches_the_limit``
                                       clears the retry count          nor its queue stopped within the
                                                                       bound
link_cancel_without_epoch              the cancel is matched by queue  frame closed by a queue fault       none yet
                                       and label only                  reached the wire
link_cancel_only_sent                  only a frame that would be      cancel left set after its frame     none yet
                                       sent is compared with the       left the pipeline
                                       cancel
link_psn_not_rewound                   a cancelled new frame keeps     peer accepted frames out of         none yet
                                       its PSN                         message order
link_cancel_without_label              the cancel is matched by queue  cancel dropped a frame other than   none yet
                                       and replay epoch only           the one it names
link_stop_without_count                the error is posted at once,    queue error posted with the peer    none yet
                                       before the count is zero        not at the frame before the fault
link_cancel_keeps_unsent               a cancelled copy of the oldest  deadlock                            transport ``cancelled_oldest_copy_ends_unsent_replay``,
                                       frame leaves the replay unsent                                      ``test_fault_at_oldest_replayed_copy``
link_start_hold                        a fault at a frame start holds  lost frame has its timer running    ``test_fault_at_replayed_frame_start_oldest``
                                       until the count is zero         or its oldest frame on the way
link_start_hold_stuck                  as link_start_hold              deadlock                            ``test_fault_at_replayed_frame_start_oldest``
link_start_stop_at_finding             a fault at a frame start stops  lost frame has its timer running    ``test_fault_at_replayed_frame_start``
                                       the queue only where the walk   or its oldest frame on the way
                                       finds it
link_ask_below_oldest                  the transport unit asks for     replay request judged unfit while   top-level unfit request check, planted as the
                                       its oldest unacknowledged PSN   the queue runs                      same request
                                       less one
link_reports_not_added                 reports of ACKs taken after     replay request judged unfit while   none yet
                                       the request are not added back  the queue runs
link_cancel_keeps_psn                  a cancel gives back no PSN      replay request judged unfit while   none yet
                                                                       the queue runs
link_copy_needs_record                 a copy that starts a work       deadlock                            ``test_replay_with_full_completion_ring``,
                                       request needs a free record                                         descriptor unit ``replay_with_full_ring``
                                       unless it is the first copy
                                       of its restore
rob_complete_on_last_piece             slot completes on the piece     retired byte was not written for    ``test_rob_last_piece_first``
                                       holding its last byte           this slot in this epoch
rob_event_before_last_write            piece event with the first      write into a slot that is not       ``test_rob_event_after_last_write``
                                       write of a two-word piece       waiting for data
rob_error_not_completing               error completion leaves the     deadlock                            ``test_rob_error_completion_retires``
                                       slot waiting
rob_flush_keeps_epoch                  flush without an epoch          tag issued twice in one epoch       ``test_rob_late_piece_after_flush``
                                       increment
rob_router_not_flushed                 router keeps its piece at link  write into a slot that is not       ``test_rob_link_down_mid_piece``
                                       down                            waiting for data
rob_free_after_flush                   retire_free in the link-down    splitter and ROB agree on the ring  ``test_rob_link_down_on_last_retire_word``
                                       cycle advances the reset ring
rob_router_ignores_epoch               router takes pieces of any      write into a slot that is not       ``test_rob_late_piece_discarded``
                                       epoch                           waiting for data
=====================================  ==============================  ==================================  =================================================

5 Not Covered
=============

The link model leaves out descriptors, descriptor fetch tags and the chain
walker, the pending doorbell and a START taken while earlier statuses
wait, frames of more than one read (so no partial frame exists at a link down),
request and register credits, the TX path (a read request reaches the bridge
when issued), the Ethernet wire delay (a frame reaches the peer or is lost
when it leaves the ROB), interrupts, parity, and the posting of error status.
It holds one work request per START except in M to O, which have one
START and run without faults, the firing count or a second queue. The check
that a done status follows the peer's delivery accepts a peer at the oldest
work request or at the current one, so it holds for two work requests per
START and fails spuriously with three. The
chain record that a take adds to the ring is not modelled. The timer may
expire at any time after the oldest unacknowledged frame has left the ROB,
with no minimum.

The ROB model leaves out queue numbers, frame flags, parity, the packer and
the descriptor pool. Request shapes are fixed by ring position (a whole slot,
a request across the word boundary, one byte in word 1), pieces are cut only
after the first byte, and a link down leaves the bridge owing at most the
request of slot 0. The ROB RAM is read in the cycle of retirement, so its
read latency is not modelled.

The go-back-N timer has no duration. It may expire as soon as the oldest
unacknowledged frame has left the ROB, so a timeout shorter than the peer's
ACK time and the wait of a replay for its turn at the scheduler are not
modelled. Committing a frame and sending it on the wire are one step, so the
two restarts of the timer are one. RETRY_LIMIT is 1, so larger counts and
RETRY_LIMIT 0 are not checked. The peer sends a NAK for every frame ahead of
its expected PSN, not one per gap, which gives more NAKs than the
specification's peer. An error completion stops its queue at once, so the
closing of a queue at an aborted PSN (Spec. 7.4) is not modelled, but a
cancelled frame that carries one is dropped by the cancel and stops
nothing.

A run holds faults either inside a frame or at a frame start, never both,
and the boundary-hold bit that tells the two holds apart in the RTL is
not modelled. The queue fault is found once per run, so an earlier fault found later
(Spec. 8.2) and two faults of one queue are not modelled, and the fault
codes, status entries and the pending doorbell are left out. Without
RESTORE_BOUND every replay restore fits at once. With it, the judge is
checked as Section 1.6 gives, but a request that fails the bound is an
error of the run, so the park of a restore ended that way and the holds
that follow it are not modelled. The model's timer cannot expire while the
replayed walk has still to re-read the oldest frame, so a request reaches a
restore with frames to command again only after a fault in a replayed copy
(configurations H to L). The model leaves out reports that wait in the FIFO
past their ACK and the mark that sorts them, a request judged after its
queue went idle, and a START taken before the judge. A fitting restore
starts at the oldest unacknowledged frame at the judge, so the copies of
frames acknowledged since the request, which the RTL commands and the
transport unit drops, are skipped. Since the timer waits for the copy of
the oldest frame, a copy that is never ready shows as a deadlock
(link_copy_needs_record). In the RTL the timer restarts at the ACK (Spec.
7.4), so the same case costs one further replay after GBN_TIMEOUT. In that
variant the first copy of a restore is always the oldest unacknowledged
frame, whereas under the old rule the RTL may spend the first copy on a
frame acknowledged since the request. Labels are the PSNs, which is exact
only while the labels in flight are distinct (WINDOW 8 or less). The count
taken out for a fault in a replayed copy follows the reading of Spec. 8.2
in Section 1.5, and faults in replayed copies run only in configurations H
and I. The window of two frames cannot hold the two later frames of a
repeated cancel (review Q1). The descriptor unit moves its replay cursor when an ACK
passes it (decision 2), while the RTL keeps its cursor and the transport
unit skips the acknowledged copies (Spec. 7.5), so the skip count is not
modelled.

rumur's liveness check was tried on the link model and could not finish.
Progress rests on the deadlock check in every run, with finite budgets of
START writes and link downs that let a blocked system reach a state with no
enabled rule, and on the firing bound and the invariant of Section 1.3 in
configurations C and G only, with one queue.

6 Decisions
===========

The models needed the decisions below, which the specification does not state
and should take over.

1. Slots are never dropped inside an epoch. Replays and queue errors leave
   their slots to complete and retire in order, and the transport unit drops
   their frames. A completion of the current epoch therefore always finds its
   slot waiting, and the link error of Section 4.4 can only come from a
   faulty bridge.
2. The transport unit drops, before the frame FIFO, a frame whose queue is not
   running, whose generation or replay epoch is not the queue's current one,
   or whose PSN has already been acknowledged. The last case carries out the
   cancellation of Section 7.5 for frames already in the pipeline, and the
   descriptor unit moves its replay cursor to the new oldest unacknowledged
   frame when an ACK passes it.
3. A read is outstanding until its slot is complete (byte count reached or
   error completion). The done status of a work request waits until every
   slot of that work request has retired, which is later, and never for the
   reads of another work request. The reads of a work request abandoned by
   a queue error therefore need not hold back a later status in the model,
   where the descriptor unit's stop mark holds back the queue's next status
   entry until they have returned.
4. A link down fences idle queues too, so every queue opens a new generation
   at its first START after a link down. ACK and NAK frames for a fenced
   queue are ignored.
5. The peer takes any data frame whose generation differs from its current one
   as the start of a new generation and expects PSN 0. This relies on in-order
   delivery on the port's Ethernet link. It sends NAK for a frame ahead of its
   expected PSN and ACK of the last in-order frame for a duplicate.
6. An ACK or NAK of the current generation that acknowledges a frame never
   sent cannot occur. The RTL drops and counts it. A NAK with nothing
   unacknowledged is ignored, a NAK while a replay is unsent only retires
   the frames before its PSN, and every other NAK starts a replay.
7. A queue is running until the done status of its last work request is
   posted, and the walk goes on to the next work request of its START while
   the earlier ones wait for their status, as long as a completion record
   is free. The specification should say whether the pending doorbell is
   taken when the walk ends or when the last work request completes.
8. The bridge never returns a completion after the 3-bit link epoch has come
   round again, that is after seven further link downs. The model allows a
   link down only when the bridge owes nothing in the epoch about to be
   reused. The same holds for the 4-bit replay epoch (at most fifteen
   replays while a frame of the queue is in the pipeline) and the 8-bit
   generation (no frame or ACK of a generation is in flight when START
   reuses it).
9. Every RX FIFO entry that the router reads returns its completion credit,
   including stale and error completions. At retrain both sides restart from
   the initial grant.
10. The CRC check removes a failed packet and raises the link down before any
    of its bytes is visible to the core (Section 4.6, confirmed).
11. The completion router discards its piece in progress and any piece event
    it still holds at ``link_down``, and the ROB takes no write or event in
    that cycle. Otherwise a write of the old epoch lands in a flushed slot and
    raises ``protocol_error`` during the retrain.
12. ``link_down`` has priority over every other update of its cycle. A
    ``retire_free`` in the same cycle must not advance the splitter's reset
    ring. This holds whether ``retire_free`` is registered or not.
13. A slot completes on its byte count or an error completion only, never on
    the last flag of a piece.
14. An error-completed slot retires the same words as a good one, from word
    A[8:4] to its last word, with its error flag set and its bytes undefined.
15. The ROB needs no stall or bypass beyond the specification's. A slot
    completed by an event retires from the next cycle, a freed slot is
    allocated from the next cycle, and a write and an event in one cycle are
    both taken. Retirement with no bubble needs the complete flag and first
    word of the next slot in the cycle that the head slot's last word
    retires, so the RTL must read that entry ahead of time. With the RAM's
    read latency, no bubble can be promised only for a next slot that was
    complete that many cycles earlier.
