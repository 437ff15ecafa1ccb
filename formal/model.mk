# ============================================================================
# model.mk : protocol model checks with rumur
# ============================================================================
# Included by the top Makefile. Every run is repeated on each call, because a
# result kept from an earlier call would pass without rumur being present.

FORMAL_RUN   := sh formal/run_model.sh
FORMAL_OUT   := build/formal
LINK_MODEL   := formal/link_protocol.m
ROB_MODEL    := formal/rob_slots.m

# The progress run counts rule firings from a loss, which multiplies the
# states, so it has one link down instead of two.
LINK_PROGRESS := CHECK_PROGRESS=true LINK_DOWNS=1

# A broken variant that loops must be searched to the depth of the bound,
# which takes more than five minutes with one thread at two STARTs. With one
# START the longest recovery is 32 firings.
LINK_PROGRESS_ONE_START := CHECK_PROGRESS=true LINK_DOWNS=1 STARTS=1 PROGRESS_BOUND=32

# Queue faults inside a frame (Spec. 8.2) run apart from the other runs, so
# those keep their state counts. The cancel variant without the replay epoch
# needs a third tag, for the old copy of the frame to stay in the ROB while
# the replayed walk finds the fault again.
LINK_FAULT             := FAULTS=1
LINK_FAULT_SMALL       := FAULTS=1 STARTS=1 LINK_DOWNS=1
LINK_FAULT_TAGS        := FAULTS=1 STARTS=1 LINK_DOWNS=1 TAGS=3
LINK_FAULT_COPY        := FAULTS=1 COPY_FAULTS=true STARTS=1 LINK_DOWNS=1
LINK_FAULT_COPY_SAFETY := FAULTS=1 COPY_FAULTS=true LINK_DOWNS=1

# The progress count starts at the fault as well as at a loss. Two STARTS
# do not finish within five minutes, and 44 firings fail.
LINK_FAULT_PROGRESS := CHECK_PROGRESS=true FAULTS=1 STARTS=1 PROGRESS_BOUND=45

# Faults at a frame start are found before any read of the frame, first walk
# or replayed copy. Two STARTs with the firing count do not finish within five
# minutes, and 37 firings fail.
LINK_FAULT_START          := FAULTS=1 COPY_FAULTS=true FAULT_AT_START=true STARTS=1 LINK_DOWNS=1
LINK_FAULT_START_SAFETY   := FAULTS=1 COPY_FAULTS=true FAULT_AT_START=true LINK_DOWNS=1
LINK_FAULT_START_PROGRESS := CHECK_PROGRESS=true FAULTS=1 COPY_FAULTS=true FAULT_AT_START=true \
                             STARTS=1 LINK_DOWNS=2 PROGRESS_BOUND=38

# Two work requests per START let the walk go on to the second while the
# status of the first waits for its reads. Two STARTs with two link downs do
# not finish within five minutes, so these runs have one START.
LINK_REQUESTS   := REQUESTS=2 STARTS=1
LINK_ONE_RECORD := REQUESTS=2 STARTS=1 RECORDS=1

# With one frame per work request the window holds two work requests, each
# with its record, so a replay's second copy starts a work request while
# every record is in use.
LINK_ONE_FRAME  := REQUESTS=2 STARTS=1 FRAMES=1

# The replay judge of the descriptor unit runs apart from the request, with
# the restore bound of Spec. 7.5, in every configuration above.
BOUND := RESTORE_BOUND=true

FORMAL_GOOD := link_protocol link_two_queues link_progress link_progress_one_start \
    link_fault link_fault_three_tags link_fault_progress link_fault_copy_hold \
    link_fault_copy_safety link_fault_start link_fault_start_safety \
    link_fault_start_progress link_two_requests link_one_record link_one_frame_requests \
    rob_slots

FORMAL_BOUND := link_protocol_bound link_two_queues_bound link_progress_bound \
    link_progress_one_start_bound link_fault_bound link_fault_three_tags_bound \
    link_fault_progress_bound link_fault_copy_hold_bound link_fault_copy_safety_bound \
    link_fault_start_bound link_fault_start_safety_bound link_fault_start_progress_bound \
    link_two_requests_bound link_one_frame_requests_bound

FORMAL_LINK_BROKEN := \
    link_status_before_reads \
    link_status_before_reads_two_requests \
    link_status_wrong_request \
    link_status_waits_for_queue \
    link_no_new_generation \
    link_crc_cut_through \
    link_replay_from_header \
    link_no_epoch_bump \
    link_credit_on_write \
    link_stale_credit_leak \
    link_router_ignores_epoch \
    link_old_nak_rule \
    link_timer_held_after_copy \
    link_unsent_copy_only \
    link_nak_clears_count \
    link_cancel_without_epoch \
    link_cancel_only_sent \
    link_psn_not_rewound \
    link_cancel_without_label \
    link_stop_without_count \
    link_cancel_keeps_unsent \
    link_start_hold \
    link_start_hold_stuck \
    link_start_stop_at_finding \
    link_ask_below_oldest \
    link_reports_not_added \
    link_cancel_keeps_psn \
    link_copy_needs_record

FORMAL_ROB_BROKEN := \
    rob_complete_on_last_piece \
    rob_event_before_last_write \
    rob_error_not_completing \
    rob_flush_keeps_epoch \
    rob_router_not_flushed \
    rob_free_after_flush \
    rob_router_ignores_epoch

FORMAL_RUNS := $(FORMAL_GOOD) $(FORMAL_BOUND) $(FORMAL_LINK_BROKEN) $(FORMAL_ROB_BROKEN)

.PHONY: model $(addprefix model-,$(FORMAL_RUNS))

model: $(addprefix model-,$(FORMAL_RUNS))
	@echo "run                                result    wall      CPU  explored  reported"
	@cat $(addprefix $(FORMAL_OUT)/,$(addsuffix .result,$(FORMAL_RUNS)))
	@echo "Not checked (protocol models datasheet, Section 5):"
	@echo "  timer length and the wait for a turn (no timer duration, the bound counts rule firings)"
	@echo "  progress with two queues or two link downs (deadlock check only)"
	@echo "  frame aborts, RETRY_LIMIT above 1, the transport unit's skip count"
	@echo "  one queue fault per run, no error entries, reports that lag their ACK"
	@echo "  two work requests per START only with one START and without faults or the progress count"
	@echo "  a replay request judged on an idle queue, a START taken before the judge"
	@echo "  a fault in a replayed copy with two later frames counted (window of two)"
	@echo "  faults inside a frame and at a frame start in one run, labels apart from PSNs"
	@echo "  descriptors, the TX path and the Ethernet wire delay"

# ----------------------------------------------------------------------------
# Models that must pass
# ----------------------------------------------------------------------------

model-link_protocol:
	$(FORMAL_RUN) link_protocol $(LINK_MODEL) stuck pass

model-link_two_queues:
	$(FORMAL_RUN) link_two_queues $(LINK_MODEL) stuck pass \
	    QUEUES=2 STARTS=1 LINK_DOWNS=1 RX_ENTRIES=1 ACK_SLOTS=1

model-link_progress:
	$(FORMAL_RUN) link_progress $(LINK_MODEL) stuck pass $(LINK_PROGRESS)

model-link_progress_one_start:
	$(FORMAL_RUN) link_progress_one_start $(LINK_MODEL) stuck pass $(LINK_PROGRESS_ONE_START)

model-link_fault:
	$(FORMAL_RUN) link_fault $(LINK_MODEL) stuck pass $(LINK_FAULT)

model-link_fault_three_tags:
	$(FORMAL_RUN) link_fault_three_tags $(LINK_MODEL) stuck pass $(LINK_FAULT_TAGS)

model-link_fault_progress:
	$(FORMAL_RUN) link_fault_progress $(LINK_MODEL) stuck pass $(LINK_FAULT_PROGRESS)

model-link_fault_copy_hold:
	$(FORMAL_RUN) link_fault_copy_hold $(LINK_MODEL) stuck pass $(LINK_FAULT_COPY)

model-link_fault_copy_safety:
	$(FORMAL_RUN) link_fault_copy_safety $(LINK_MODEL) stuck pass $(LINK_FAULT_COPY_SAFETY)

model-link_fault_start:
	$(FORMAL_RUN) link_fault_start $(LINK_MODEL) stuck pass $(LINK_FAULT_START)

model-link_fault_start_safety:
	$(FORMAL_RUN) link_fault_start_safety $(LINK_MODEL) stuck pass $(LINK_FAULT_START_SAFETY)

model-link_fault_start_progress:
	$(FORMAL_RUN) link_fault_start_progress $(LINK_MODEL) stuck pass $(LINK_FAULT_START_PROGRESS)

model-link_two_requests:
	$(FORMAL_RUN) link_two_requests $(LINK_MODEL) stuck pass $(LINK_REQUESTS)

model-link_one_record:
	$(FORMAL_RUN) link_one_record $(LINK_MODEL) stuck pass $(LINK_ONE_RECORD)

model-link_one_frame_requests:
	$(FORMAL_RUN) link_one_frame_requests $(LINK_MODEL) stuck pass $(LINK_ONE_FRAME)

model-rob_slots:
	$(FORMAL_RUN) rob_slots $(ROB_MODEL) stuttering pass

# ----------------------------------------------------------------------------
# Restore bound
# ----------------------------------------------------------------------------

model-link_protocol_bound:
	$(FORMAL_RUN) link_protocol_bound $(LINK_MODEL) stuck pass $(BOUND)

model-link_two_queues_bound:
	$(FORMAL_RUN) link_two_queues_bound $(LINK_MODEL) stuck pass $(BOUND) \
	    QUEUES=2 STARTS=1 LINK_DOWNS=1 RX_ENTRIES=1 ACK_SLOTS=1

model-link_progress_bound:
	$(FORMAL_RUN) link_progress_bound $(LINK_MODEL) stuck pass $(BOUND) $(LINK_PROGRESS)

model-link_progress_one_start_bound:
	$(FORMAL_RUN) link_progress_one_start_bound $(LINK_MODEL) stuck pass $(BOUND) \
	    $(LINK_PROGRESS_ONE_START)

model-link_fault_bound:
	$(FORMAL_RUN) link_fault_bound $(LINK_MODEL) stuck pass $(BOUND) $(LINK_FAULT)

model-link_fault_three_tags_bound:
	$(FORMAL_RUN) link_fault_three_tags_bound $(LINK_MODEL) stuck pass $(BOUND) $(LINK_FAULT_TAGS)

model-link_fault_progress_bound:
	$(FORMAL_RUN) link_fault_progress_bound $(LINK_MODEL) stuck pass $(BOUND) $(LINK_FAULT_PROGRESS)

model-link_fault_copy_hold_bound:
	$(FORMAL_RUN) link_fault_copy_hold_bound $(LINK_MODEL) stuck pass $(BOUND) $(LINK_FAULT_COPY)

model-link_fault_copy_safety_bound:
	$(FORMAL_RUN) link_fault_copy_safety_bound $(LINK_MODEL) stuck pass $(BOUND) \
	    $(LINK_FAULT_COPY_SAFETY)

model-link_fault_start_bound:
	$(FORMAL_RUN) link_fault_start_bound $(LINK_MODEL) stuck pass $(BOUND) $(LINK_FAULT_START)

model-link_fault_start_safety_bound:
	$(FORMAL_RUN) link_fault_start_safety_bound $(LINK_MODEL) stuck pass $(BOUND) \
	    $(LINK_FAULT_START_SAFETY)

model-link_fault_start_progress_bound:
	$(FORMAL_RUN) link_fault_start_progress_bound $(LINK_MODEL) stuck pass $(BOUND) \
	    $(LINK_FAULT_START_PROGRESS)

model-link_two_requests_bound:
	$(FORMAL_RUN) link_two_requests_bound $(LINK_MODEL) stuck pass $(BOUND) $(LINK_REQUESTS)

model-link_one_frame_requests_bound:
	$(FORMAL_RUN) link_one_frame_requests_bound $(LINK_MODEL) stuck pass $(BOUND) $(LINK_ONE_FRAME)

# ----------------------------------------------------------------------------
# Broken variants that must fail with the named error
# ----------------------------------------------------------------------------

model-link_status_before_reads:
	$(FORMAL_RUN) link_status_before_reads $(LINK_MODEL) stuck \
	    "done status posted while a read of the work request is outstanding" \
	    BUG_STATUS_BEFORE_READS=true

model-link_status_before_reads_two_requests:
	$(FORMAL_RUN) link_status_before_reads_two_requests $(LINK_MODEL) stuck \
	    "done status posted while a read of the work request is outstanding" \
	    $(LINK_REQUESTS) BUG_STATUS_BEFORE_READS=true

model-link_status_wrong_request:
	$(FORMAL_RUN) link_status_wrong_request $(LINK_MODEL) stuck \
	    "done status posted while a read of the work request is outstanding" \
	    $(LINK_REQUESTS) BUG_STATUS_WRONG_REQUEST=true

# Waiting for every read of the queue is safe, so it is caught by the state
# that it can no longer reach.
model-link_status_waits_for_queue:
	$(FORMAL_RUN) link_status_waits_for_queue $(LINK_MODEL) stuck \
	    'cover "done status posted while a later work request has a read out" not hit' \
	    $(LINK_REQUESTS) BUG_STATUS_WAITS_FOR_QUEUE=true

model-link_no_new_generation:
	$(FORMAL_RUN) link_no_new_generation $(LINK_MODEL) stuck \
	    "ACK for a frame that was never sent" \
	    BUG_NO_NEW_GENERATION=true

model-link_crc_cut_through:
	$(FORMAL_RUN) link_crc_cut_through $(LINK_MODEL) stuck \
	    "corrupted completion reached a frame" \
	    BUG_CRC_CUT_THROUGH=true

model-link_replay_from_header:
	$(FORMAL_RUN) link_replay_from_header $(LINK_MODEL) stuck \
	    "peer accepted frames out of message order" \
	    BUG_REPLAY_FROM_HEADER=true

model-link_no_epoch_bump:
	$(FORMAL_RUN) link_no_epoch_bump $(LINK_MODEL) stuck \
	    "tag issued twice in one epoch" \
	    BUG_NO_EPOCH_BUMP=true

model-link_credit_on_write:
	$(FORMAL_RUN) link_credit_on_write $(LINK_MODEL) stuck \
	    "completion credits overflowed the RX FIFO" \
	    BUG_CREDIT_ON_WRITE=true

model-link_stale_credit_leak:
	$(FORMAL_RUN) link_stale_credit_leak $(LINK_MODEL) stuck \
	    "deadlock" \
	    BUG_STALE_CREDIT_LEAK=true

model-link_router_ignores_epoch:
	$(FORMAL_RUN) link_router_ignores_epoch $(LINK_MODEL) stuck \
	    "completion for a slot with no outstanding request" \
	    BUG_ROUTER_IGNORES_EPOCH=true

model-link_old_nak_rule:
	$(FORMAL_RUN) link_old_nak_rule $(LINK_MODEL) stuck \
	    "queue stopped at RETRY_LIMIT before its last replay was sent" \
	    BUG_NAK_WHILE_UNSENT=true

model-link_timer_held_after_copy:
	$(FORMAL_RUN) link_timer_held_after_copy $(LINK_MODEL) stuck \
	    "lost frame has its timer running or its oldest frame on the way" \
	    $(LINK_PROGRESS) BUG_TIMER_HELD_AFTER_COPY=true

model-link_unsent_copy_only:
	$(FORMAL_RUN) link_unsent_copy_only $(LINK_MODEL) stuck \
	    "lost frame has its timer running or its oldest frame on the way" \
	    $(LINK_PROGRESS) BUG_UNSENT_ENDS_AT_COPY_ONLY=true

model-link_nak_clears_count:
	$(FORMAL_RUN) link_nak_clears_count $(LINK_MODEL) stuck \
	    "lost frame neither acknowledged nor its queue stopped within the bound" \
	    $(LINK_PROGRESS_ONE_START) BUG_NAK_CLEARS_COUNT=true

model-link_cancel_without_epoch:
	$(FORMAL_RUN) link_cancel_without_epoch $(LINK_MODEL) stuck \
	    "frame closed by a queue fault reached the wire" \
	    $(LINK_FAULT_TAGS) BUG_CANCEL_WITHOUT_EPOCH=true

model-link_cancel_only_sent:
	$(FORMAL_RUN) link_cancel_only_sent $(LINK_MODEL) stuck \
	    "cancel left set after its frame left the pipeline" \
	    $(LINK_FAULT_SMALL) BUG_CANCEL_ONLY_SENT=true

model-link_psn_not_rewound:
	$(FORMAL_RUN) link_psn_not_rewound $(LINK_MODEL) stuck \
	    "peer accepted frames out of message order" \
	    $(LINK_FAULT_SMALL) BUG_PSN_NOT_REWOUND=true

model-link_cancel_without_label:
	$(FORMAL_RUN) link_cancel_without_label $(LINK_MODEL) stuck \
	    "cancel dropped a frame other than the one it names" \
	    $(LINK_FAULT_SMALL) BUG_CANCEL_WITHOUT_LABEL=true

model-link_stop_without_count:
	$(FORMAL_RUN) link_stop_without_count $(LINK_MODEL) stuck \
	    "queue error posted with the peer not at the frame before the fault" \
	    $(LINK_FAULT_SMALL) BUG_STOP_WITHOUT_COUNT=true

model-link_cancel_keeps_unsent:
	$(FORMAL_RUN) link_cancel_keeps_unsent $(LINK_MODEL) stuck \
	    "deadlock" \
	    $(LINK_FAULT_COPY) BUG_CANCEL_KEEPS_UNSENT=true

model-link_start_hold:
	$(FORMAL_RUN) link_start_hold $(LINK_MODEL) stuck \
	    "lost frame has its timer running or its oldest frame on the way" \
	    $(LINK_FAULT_START_PROGRESS) BUG_HOLD_AT_FRAME_START=true

model-link_start_hold_stuck:
	$(FORMAL_RUN) link_start_hold_stuck $(LINK_MODEL) stuck \
	    "deadlock" \
	    $(LINK_FAULT_START) BUG_HOLD_AT_FRAME_START=true

model-link_start_stop_at_finding:
	$(FORMAL_RUN) link_start_stop_at_finding $(LINK_MODEL) stuck \
	    "lost frame has its timer running or its oldest frame on the way" \
	    $(LINK_FAULT_START_PROGRESS) BUG_START_STOP_AT_FINDING=true

model-link_ask_below_oldest:
	$(FORMAL_RUN) link_ask_below_oldest $(LINK_MODEL) stuck \
	    "replay request judged unfit while the queue runs" \
	    $(BOUND) BUG_ASK_BELOW_OLDEST=true

model-link_reports_not_added:
	$(FORMAL_RUN) link_reports_not_added $(LINK_MODEL) stuck \
	    "replay request judged unfit while the queue runs" \
	    $(BOUND) BUG_REPORTS_NOT_ADDED=true

model-link_cancel_keeps_psn:
	$(FORMAL_RUN) link_cancel_keeps_psn $(LINK_MODEL) stuck \
	    "replay request judged unfit while the queue runs" \
	    $(BOUND) $(LINK_FAULT_COPY) BUG_CANCEL_KEEPS_PSN=true

# The model's timer does not run while the oldest frame's copy is still to
# be commanded, so a copy that is never ready shows as a deadlock.
model-link_copy_needs_record:
	$(FORMAL_RUN) link_copy_needs_record $(LINK_MODEL) stuck \
	    "deadlock" \
	    $(LINK_ONE_FRAME) BUG_COPY_NEEDS_RECORD=true

model-rob_complete_on_last_piece:
	$(FORMAL_RUN) rob_complete_on_last_piece $(ROB_MODEL) stuttering \
	    "retired byte was not written for this slot in this epoch" \
	    BUG_COMPLETE_ON_LAST_PIECE=true

model-rob_event_before_last_write:
	$(FORMAL_RUN) rob_event_before_last_write $(ROB_MODEL) stuttering \
	    "write into a slot that is not waiting for data" \
	    BUG_EVENT_BEFORE_LAST_WRITE=true

model-rob_error_not_completing:
	$(FORMAL_RUN) rob_error_not_completing $(ROB_MODEL) stuttering \
	    "deadlock" \
	    BUG_ERROR_NOT_COMPLETING=true

model-rob_flush_keeps_epoch:
	$(FORMAL_RUN) rob_flush_keeps_epoch $(ROB_MODEL) stuttering \
	    "tag issued twice in one epoch" \
	    BUG_FLUSH_KEEPS_EPOCH=true

model-rob_router_not_flushed:
	$(FORMAL_RUN) rob_router_not_flushed $(ROB_MODEL) stuttering \
	    "write into a slot that is not waiting for data" \
	    BUG_ROUTER_NOT_FLUSHED=true

model-rob_free_after_flush:
	$(FORMAL_RUN) rob_free_after_flush $(ROB_MODEL) stuttering \
	    "splitter and ROB agree on the ring" \
	    BUG_FREE_AFTER_FLUSH=true

model-rob_router_ignores_epoch:
	$(FORMAL_RUN) rob_router_ignores_epoch $(ROB_MODEL) stuttering \
	    "write into a slot that is not waiting for data" \
	    BUG_ROUTER_IGNORES_EPOCH=true
