// ============================================================================
// xport_gbn.sv : go-back-N sender state of sixteen queues
// ============================================================================

// One engine serves every queue, one event at a time: a PSN for the framer,
// a committed or aborted frame, a sent frame, an acknowledgement, or a timer
// that has run out. PSNs are kept as the oldest unacknowledged PSN of the
// queue and small offsets from it, which hold because a queue never has more
// than eight frames out. Every write to the queue state is made from the
// engine's own queue register, one cycle after the event is taken.
module xport_gbn #(
    parameter int TICK_CYCLES = 96
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        link_down,

    input  logic [3:0]  retry_limit,
    input  logic [14:0] ack_timeout,
    input  logic [63:0] replay_epoch,
    output logic [15:0] replay_drop,
    output logic [63:0] replay_drop_epoch,

    // PSN for the frame the framer starts
    input  logic        start_request,
    input  logic [3:0]  start_queue,
    input  logic [7:0]  start_generation,
    output logic        start_grant,
    output logic        start_drop,
    output logic [23:0] start_psn,

    // committed and aborted frames
    input  logic        record_valid,
    input  logic [3:0]  record_queue,
    input  logic [7:0]  record_psn,
    input  logic [8:0]  record_data,
    input  logic        abort_valid,
    input  logic [3:0]  abort_queue,
    input  logic [7:0]  abort_psn,
    input  logic [16:0] abort_report,
    input  logic        cancelled_valid,

    // frames the MAC has sent
    input  logic        sent_valid,
    output logic        sent_ready,
    input  logic [11:0] sent_entry,

    // acknowledgements
    input  logic        ack_valid,
    output logic        ack_ready,
    input  logic [36:0] ack_entry,

    output logic        replay_valid,
    output logic [3:0]  replay_queue,
    output logic [23:0] replay_psn,

    output logic        frame_done_valid,
    output logic [3:0]  frame_done_queue,
    output logic [7:0]  frame_done_request_id,
    output logic        frame_done_message_last,
    output logic [7:0]  frame_done_error
);

    localparam logic [7:0] RETRY_LIMIT_ERROR = 8'h0A;

    typedef enum logic [3:0] {
        E_IDLE,
        E_START,
        E_SENT,
        E_ACK,
        E_CHECK,
        E_RETIRE,
        E_EXPIRE,
        E_REPLAY,
        E_LIMIT,
        E_COMMIT,
        E_RAISE,
        E_ABORT,
        E_CLOSE
    } engine_t;

    engine_t state;

    // ------------------------------------------------------------------------
    // Queue state
    // ------------------------------------------------------------------------
    // A queue whose frame was aborted is closed at that frame's PSN. High
    // offsets count only frames committed to the frame FIFO, so a frame
    // dropped after its start never keeps the timer running. A queue is
    // unsent from its replay request until a copy of its oldest frame is
    // committed, and its timer is held meanwhile, because the replay can
    // wait many timeouts for the queue's turn at the scheduler.
    logic [15:0] known;
    logic [15:0] unsent;
    logic [15:0] stopped;
    logic [15:0] closed;
    logic [15:0] armed;
    logic [15:0] drop_armed;
    logic [23:0] oldest      [0:15];
    logic [7:0]  generation  [0:15];
    logic [3:0]  next_offset [0:15];
    logic [3:0]  high_offset [0:15];
    logic [3:0]  skip        [0:15];
    logic [3:0]  retries     [0:15];
    logic [15:0] deadline    [0:15];
    logic [3:0]  drop_epoch  [0:15];

    // ------------------------------------------------------------------------
    // Timer base
    // ------------------------------------------------------------------------
    logic [6:0]  prescale;
    logic [15:0] now;
    logic [15:0] renewed;

    assign renewed = now + {1'b0, ack_timeout};

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            prescale <= 7'd0;
            now      <= 16'd0;
        end else if (prescale == 7'(TICK_CYCLES - 1)) begin
            prescale <= 7'd0;
            now      <= now + 16'd1;
        end else begin
            prescale <= prescale + 7'd1;
        end
    end

    // one queue per cycle is checked for a timer that has run out
    logic [3:0]  scan;
    logic [15:0] scan_age;
    logic        scan_hazard;
    logic        scan_expired;
    logic [3:0]  expiry_queue;

    assign scan_age = now - deadline[scan];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) scan <= 4'd0;
        else       scan <= scan + 4'd1;
    end

    // ------------------------------------------------------------------------
    // PSN allocation
    // ------------------------------------------------------------------------
    // The framer's queue is looked up every cycle and the answer registered.
    // The framer holds its request for at least a cycle, and a grant needs
    // the engine to have been idle in the cycle before, so the answer is
    // never older than the queue state. A committed or aborted frame waits
    // as an event until the engine takes it, and no frame starts meanwhile.
    logic        lookup_same;
    logic        lookup_refused;
    logic        lookup_new_generation;
    logic        lookup_drop;
    logic        lookup_skipping;
    logic        lookup_full;
    logic [3:0]  lookup_offset;
    logic [23:0] lookup_psn;
    logic        idle_before;
    logic        frame_event;
    logic        start_taken;

    assign lookup_same    = known[start_queue] && generation[start_queue] == start_generation;
    assign lookup_refused = stopped[start_queue] || skip[start_queue] != 4'd0
                         || (closed[start_queue] && next_offset[start_queue] >= high_offset[start_queue]);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            lookup_new_generation <= 1'b1;
            lookup_drop           <= 1'b0;
            lookup_skipping       <= 1'b0;
            lookup_full           <= 1'b0;
            lookup_offset         <= 4'd0;
            lookup_psn            <= 24'd0;
            idle_before           <= 1'b0;
        end else begin
            lookup_new_generation <= !lookup_same;
            lookup_drop           <= lookup_same && lookup_refused;
            lookup_skipping       <= skip[start_queue] != 4'd0;
            lookup_full           <= lookup_same && !lookup_refused && next_offset[start_queue][3];
            lookup_offset         <= next_offset[start_queue];
            lookup_psn            <= oldest[start_queue] + 24'(next_offset[start_queue]);
            idle_before           <= state == E_IDLE;
        end
    end

    assign start_grant = state == E_IDLE && idle_before && !frame_event && !lookup_full;
    assign start_drop  = lookup_drop;
    assign start_psn   = lookup_new_generation ? 24'd0 : lookup_psn;
    assign start_taken = start_request && start_grant;

    // ------------------------------------------------------------------------
    // Committed, cancelled and aborted frames
    // ------------------------------------------------------------------------
    // The framer needs a PSN for its next frame after any of them, so no two
    // wait at once. A cancelled frame takes the commit path without raising
    // the highest PSN sent. When it is the copy that an unsent replay waits
    // for, it ends the unsent state and restarts the timer, because no other
    // copy of that PSN will come and the replay must be asked for again.
    logic       commit_pending;
    logic       commit_cancelled;
    logic [3:0] commit_queue;
    logic [7:0] commit_psn;
    logic       close_pending;
    logic [3:0] close_queue;
    logic [7:0] close_psn;
    logic       take_close;
    logic       take_commit;

    assign frame_event = abort_valid || close_pending || record_valid || cancelled_valid ||
                         commit_pending;
    assign take_close  = state == E_IDLE && close_pending;
    assign take_commit = state == E_IDLE && !close_pending && commit_pending;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            commit_pending <= 1'b0;
            close_pending  <= 1'b0;
        end else begin
            if (record_valid || cancelled_valid) commit_pending <= 1'b1;
            else if (take_commit)                commit_pending <= 1'b0;
            if (abort_valid)      close_pending  <= 1'b1;
            else if (take_close)  close_pending  <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (record_valid || cancelled_valid) begin
            commit_queue     <= record_queue;
            commit_psn       <= record_psn;
            commit_cancelled <= cancelled_valid;
        end
        if (abort_valid) begin
            close_queue <= abort_queue;
            close_psn   <= abort_psn;
        end
    end

    // ------------------------------------------------------------------------
    // Event selection
    // ------------------------------------------------------------------------
    logic take_other;
    logic take_sent;
    logic take_ack;
    logic take_expiry;

    assign take_other  = state == E_IDLE && !close_pending && !commit_pending && !start_taken;
    assign take_sent   = take_other && sent_valid;
    assign take_ack    = take_other && !sent_valid && ack_valid;
    assign take_expiry = take_other && !sent_valid && !ack_valid && scan_expired;
    assign sent_ready  = take_sent;
    assign ack_ready   = take_ack;

    // ------------------------------------------------------------------------
    // Event in progress
    // ------------------------------------------------------------------------
    logic [3:0]  queue;
    logic        event_cancelled;
    logic        event_new_generation;
    logic        event_drop;
    logic        event_skipping;
    logic [3:0]  event_offset;
    logic [7:0]  event_generation;
    logic        event_nak;
    logic [23:0] event_psn;
    logic [23:0] distance;
    logic [3:0]  ack_distance;
    logic        ack_near;
    logic        ack_matches;
    logic        ack_accepted;
    logic [3:0]  ack_count;
    logic [3:0]  retire_left;
    logic [2:0]  retire_slot;
    logic        read_pending;
    logic        stall;
    logic        retired_all;
    logic        finish;
    logic        replaying;
    logic        limit_reached;
    logic        limit_hit;
    logic        sent_oldest;
    logic        raise_oldest;
    logic        sent_at_oldest;
    logic [7:0]  psn_offset;
    logic [3:0]  close_offset;
    logic [3:0]  close_high;

    // The engine's queue is read every cycle and held for the next one,
    // which keeps the LUT RAM reads off the write enables. Every state that
    // uses a held value follows one in the same event that writes none of
    // these tables, so the held value is always current.
    logic [3:0]  queue_high;
    logic [3:0]  queue_next;
    logic [3:0]  queue_skip;

    always_ff @(posedge clk) begin
        queue_high <= high_offset[queue];
        queue_next <= next_offset[queue];
        queue_skip <= skip[queue];
    end

    // The acknowledgement is checked over two cycles: the distance from the
    // oldest PSN first, then the window.
    assign distance      = event_psn - oldest[queue];
    assign ack_accepted  = ack_matches && ack_near && ack_distance < queue_high;
    assign stall         = abort_valid;
    assign retired_all   = retire_left == 4'd0 && !read_pending;
    assign finish        = state == E_RETIRE && !stall && retired_all;
    assign replaying     = state == E_REPLAY && !limit_hit;
    assign limit_reached = state == E_LIMIT && !stall;
    assign sent_oldest   = state == E_SENT && sent_at_oldest;
    assign raise_oldest  = state == E_RAISE && psn_offset == 8'd0;

    // A sent report is checked against its queue in the cycle it is taken, which keeps
    // the PSN compare off the carry of the ACK distance and the queue lookups off the
    // flag update. Nothing writes known, the offsets or the oldest PSNs in E_IDLE.
    logic [3:0] sent_queue;
    assign sent_queue = sent_entry[11:8];

    always_ff @(posedge clk)
        sent_at_oldest <= known[sent_queue] && high_offset[sent_queue] != 4'd0 &&
                          sent_entry[7:0] == oldest[sent_queue][7:0];

    // A frame committed behind the oldest PSN was acknowledged while it was
    // written, and an abort behind it closes the queue at the oldest PSN.
    assign close_offset  = psn_offset[7] ? 4'd0 : psn_offset[6:3] != 4'd0 ? 4'd8 : {1'b0, psn_offset[2:0]};
    assign close_high    = close_offset < queue_high ? close_offset : queue_high;

    // ------------------------------------------------------------------------
    // Records of frames out, by queue and PSN
    // ------------------------------------------------------------------------
    logic        record_read;
    logic        limit_read;
    logic [8:0]  record_address;
    // Only the low nine bits of the RAM word are used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] record_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign limit_read     = state == E_REPLAY && limit_hit;
    assign record_read    = limit_read || (state == E_RETIRE && !stall && retire_left != 4'd0);
    assign record_address = {2'b00, queue, limit_read ? oldest[queue][2:0] : retire_slot};

    xport_ram #(.LANES(1)) records (
        .write_clk     (clk),
        .write_enable  (record_valid),
        .write_address ({2'b00, record_queue, record_psn[2:0]}),
        .write_data    ({27'd0, record_data}),
        .read_clk      (clk),
        .read_enable   (record_read),
        .read_address  (record_address),
        .read_data     (record_out)
    );

    // ------------------------------------------------------------------------
    // Timer verdict
    // ------------------------------------------------------------------------
    // The scan result is registered and acted on in the next cycle, to keep the
    // deadline LUT RAM and its compare off the engine state. The queue that the
    // engine is busy with in the compare cycle, or any queue during a link down,
    // gets no verdict, because its flags or deadline may change under it. The
    // scan returns to that queue 16 cycles later. The idle test is written as a
    // negated equality, because Yosys turns a != compare with E_IDLE (zero) into
    // a reduction, and then no longer recodes the engine state.
    assign scan_hazard = link_down || (!(state == E_IDLE) && queue == scan);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            scan_expired <= 1'b0;
            expiry_queue <= 4'd0;
        end else begin
            scan_expired <= armed[scan] && !stopped[scan] && !unsent[scan] && scan_age < 16'h8000 &&
                            !scan_hazard;
            expiry_queue <= scan;
        end
    end

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state                <= E_IDLE;
            queue                <= 4'd0;
            event_cancelled      <= 1'b0;
            event_new_generation <= 1'b0;
            event_drop           <= 1'b0;
            event_skipping       <= 1'b0;
            event_offset         <= 4'd0;
            event_generation     <= 8'd0;
            event_nak            <= 1'b0;
            event_psn            <= 24'd0;
            ack_distance         <= 4'd0;
            ack_near             <= 1'b0;
            ack_matches          <= 1'b0;
            ack_count            <= 4'd0;
            limit_hit            <= 1'b0;
            retire_left          <= 4'd0;
            retire_slot          <= 3'd0;
            read_pending         <= 1'b0;
            psn_offset           <= 8'd0;
            replay_valid         <= 1'b0;
            replay_queue         <= 4'd0;
            replay_psn           <= 24'd0;
        end else begin
            replay_valid <= 1'b0;
            case (state)
                E_IDLE: begin
                    if (take_close) begin
                        queue     <= close_queue;
                        event_psn <= {16'd0, close_psn};
                        state     <= E_ABORT;
                    end else if (take_commit) begin
                        queue           <= commit_queue;
                        event_psn       <= {16'd0, commit_psn};
                        event_cancelled <= commit_cancelled;
                        state           <= E_COMMIT;
                    end else if (start_taken) begin
                        queue                <= start_queue;
                        event_new_generation <= lookup_new_generation;
                        event_drop           <= lookup_drop;
                        event_skipping       <= lookup_skipping;
                        event_offset         <= lookup_offset;
                        event_generation     <= start_generation;
                        state                <= E_START;
                    end else if (take_sent) begin
                        queue     <= sent_entry[11:8];
                        event_psn <= {16'd0, sent_entry[7:0]};
                        state     <= E_SENT;
                    end else if (take_ack) begin
                        {event_nak, event_generation, queue, event_psn} <= ack_entry;
                        state <= E_ACK;
                    end else if (take_expiry) begin
                        queue <= expiry_queue;
                        state <= E_EXPIRE;
                    end
                end

                E_START, E_SENT, E_RAISE, E_CLOSE: state <= E_IDLE;

                E_COMMIT: begin
                    psn_offset <= event_psn[7:0] - oldest[queue][7:0];
                    state      <= E_RAISE;
                end

                E_ABORT: begin
                    psn_offset <= event_psn[7:0] - oldest[queue][7:0];
                    state      <= E_CLOSE;
                end

                E_ACK: begin
                    ack_distance <= distance[3:0];
                    ack_near     <= distance[23:4] == 20'd0;
                    ack_matches  <= known[queue] && event_generation == generation[queue];
                    retire_slot  <= oldest[queue][2:0];
                    state        <= E_CHECK;
                end

                E_CHECK: begin
                    ack_count   <= event_nak ? ack_distance : ack_distance + 4'd1;
                    retire_left <= event_nak ? ack_distance : ack_distance + 4'd1;
                    if (!ack_accepted)
                        state <= E_IDLE;
                    else if (event_nak && ack_distance == 4'd0)
                        state <= E_EXPIRE;
                    else
                        state <= E_RETIRE;
                end

                E_RETIRE: begin
                    if (!stall) begin
                        read_pending <= retire_left != 4'd0;
                        if (retire_left != 4'd0) begin
                            retire_left <= retire_left - 4'd1;
                            retire_slot <= retire_slot + 3'd1;
                        end
                        if (retired_all && event_nak)
                            state <= E_EXPIRE;
                        else if (retired_all)
                            state <= E_IDLE;
                    end
                end

                // A NAK while the replay is still unsent asks for nothing
                // more, since that replay resends the NAK's PSN as well.
                E_EXPIRE: begin
                    limit_hit <= retries[queue] >= retry_limit;
                    if (unsent[queue])
                        state <= E_IDLE;
                    else
                        state <= E_REPLAY;
                end

                E_REPLAY: begin
                    if (limit_hit) begin
                        state <= E_LIMIT;
                    end else begin
                        replay_valid <= 1'b1;
                        replay_queue <= queue;
                        replay_psn   <= oldest[queue];
                        state        <= E_IDLE;
                    end
                end

                E_LIMIT: begin
                    if (!stall)
                        state <= E_IDLE;
                end

                default: state <= E_IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Queue flags
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            known      <= 16'd0;
            unsent     <= 16'd0;
            stopped    <= 16'd0;
            closed     <= 16'd0;
            armed      <= 16'd0;
            drop_armed <= 16'd0;
        end else begin
            for (int q = 0; q < 16; q++)
                if (drop_armed[q] && replay_epoch[4*q +: 4] != drop_epoch[q])
                    drop_armed[q] <= 1'b0;

            if (state == E_START && event_new_generation) begin
                known[queue]      <= 1'b1;
                unsent[queue]     <= 1'b0;
                stopped[queue]    <= 1'b0;
                closed[queue]     <= 1'b0;
                armed[queue]      <= 1'b0;
                drop_armed[queue] <= 1'b0;
            end

            if (sent_oldest)
                armed[queue] <= 1'b1;

            if (finish)
                armed[queue] <= queue_high != ack_count;

            if (raise_oldest)
                unsent[queue] <= 1'b0;

            if (replaying) begin
                unsent[queue]     <= 1'b1;
                armed[queue]      <= 1'b1;
                drop_armed[queue] <= 1'b1;
            end

            if (limit_reached) begin
                armed[queue]      <= 1'b0;
                stopped[queue]    <= 1'b1;
                drop_armed[queue] <= 1'b0;
            end

            // Frames before the aborted one keep their timer, so a lost one
            // is still replayed or stops the queue at the retry limit.
            if (state == E_CLOSE) begin
                closed[queue] <= 1'b1;
                if (close_high == 4'd0)
                    armed[queue] <= 1'b0;
            end

            // A link down fences every queue, so none of them replays.
            // Acknowledgements of frames already sent still retire them.
            if (link_down) begin
                stopped    <= 16'hFFFF;
                unsent     <= 16'd0;
                armed      <= 16'd0;
                drop_armed <= 16'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue counters and PSNs
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (state == E_START) begin
            if (event_new_generation) begin
                oldest[queue]      <= 24'd0;
                generation[queue]  <= event_generation;
                next_offset[queue] <= 4'd1;
                high_offset[queue] <= 4'd0;
                skip[queue]        <= 4'd0;
                retries[queue]     <= 4'd0;
            end else if (event_drop && event_skipping && !stopped[queue]) begin
                skip[queue] <= skip[queue] - 4'd1;
            end else if (!event_drop) begin
                next_offset[queue] <= event_offset + 4'd1;
            end
        end

        if (state == E_RAISE && !event_cancelled && psn_offset[7:3] == 5'd0 &&
            {1'b0, psn_offset[2:0]} >= queue_high)
            high_offset[queue] <= {1'b0, psn_offset[2:0]} + 4'd1;

        if (state == E_CLOSE)
            high_offset[queue] <= close_high;

        if (sent_oldest || (raise_oldest && unsent[queue]))
            deadline[queue] <= renewed;

        if (finish) begin
            oldest[queue]      <= oldest[queue] + 24'(ack_count);
            high_offset[queue] <= queue_high - ack_count;
            retries[queue]     <= 4'd0;
            deadline[queue]    <= renewed;
            if (queue_next >= ack_count) begin
                next_offset[queue] <= queue_next - ack_count;
            end else begin
                next_offset[queue] <= 4'd0;
                skip[queue]        <= queue_skip + ack_count - queue_next;
            end
        end

        if (replaying) begin
            retries[queue]     <= retries[queue] + 4'd1;
            next_offset[queue] <= 4'd0;
            skip[queue]        <= 4'd0;
            deadline[queue]    <= renewed;
            drop_epoch[queue]  <= replay_epoch[4*queue +: 4];
        end
    end

    assign replay_drop = drop_armed;

    for (genvar q = 0; q < 16; q++) begin : gen_drop_epoch
        assign replay_drop_epoch[4*q +: 4] = drop_epoch[q];
    end

    // ------------------------------------------------------------------------
    // Completion events
    // ------------------------------------------------------------------------
    // An aborted frame is reported at once. The engine holds its own report
    // for that cycle, and the record RAM keeps its output meanwhile.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            frame_done_valid        <= 1'b0;
            frame_done_queue        <= 4'd0;
            frame_done_request_id   <= 8'd0;
            frame_done_message_last <= 1'b0;
            frame_done_error        <= 8'd0;
        end else begin
            frame_done_valid <= abort_valid || (state == E_RETIRE && read_pending) || state == E_LIMIT;
            if (abort_valid) begin
                frame_done_queue <= abort_queue;
                {frame_done_error, frame_done_message_last, frame_done_request_id} <= abort_report;
            end else begin
                frame_done_queue        <= queue;
                frame_done_request_id   <= record_out[8:1];
                frame_done_message_last <= record_out[0];
                frame_done_error        <= state == E_LIMIT ? RETRY_LIMIT_ERROR : 8'd0;
            end
        end
    end

endmodule
