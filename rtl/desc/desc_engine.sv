// ============================================================================
// desc_engine.sv : queue sequencer of the descriptor unit
// ============================================================================

module desc_engine
    import desc_pkg::*;
#(
    parameter int PORT = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         board_reset,

    // link state
    input  logic         link_up,
    input  logic [2:0]   link_epoch,
    input  logic         link_down,
    output logic         fence_done,
    input  logic [3:0]   window,

    // START and status
    input  logic         start_valid,
    output logic         start_ready,
    output logic         start_busy,
    input  logic [3:0]   start_queue,
    input  logic [63:0]  start_table,
    input  logic [6:0]   start_first,
    input  logic [6:0]   start_last,
    input  logic [1:0]   start_control,
    input  logic [47:0]  start_dest_mac,
    input  logic [15:0]  start_queue_pair,
    input  logic [63:0]  start_interrupt_addr,
    input  logic [31:0]  start_interrupt_data,
    input  logic [3:0]   status_queue,
    output logic [31:0]  status_word,
    output logic         start_rejected,
    output logic         queue_running_any,
    output logic         queue_error_any,

    // scheduler
    output logic [15:0]  queue_ready,
    input  logic         grant_valid,
    input  logic [3:0]   grant_queue,
    output logic         grant_taken,

    // descriptor pool slots
    output logic         fetch_open,
    output logic [3:0]   fetch_queue,
    output logic [5:0]   fetch_entry,
    output logic [3:0]   fetch_count,
    output logic [4:0]   fetch_word,
    output logic         fetch_link,
    output logic         fetch_after,
    output logic [2:0]   fetch_before,
    input  logic         free_any,
    input  logic         free_spare,
    input  logic [2:0]   free_slot,
    input  logic         retire_any,
    input  logic [2:0]   retire_slot,
    input  logic [3:0]   retire_queue,
    input  logic [5:0]   retire_entry,
    input  logic [3:0]   retire_count,
    input  logic         retire_link,
    input  logic         retire_failed,
    output logic         retire_take,
    output logic [2:0]   retire_take_slot,
    input  logic         slots_empty,
    output logic         reread_open,
    output logic [4:0]   reread_word,
    output logic [4:0]   reread_count,
    input  logic         reread_done,
    input  logic         reread_failed,
    input  logic         capture_valid,
    input  logic [3:0]   capture_position,
    input  logic [127:0] capture_data,
    input  logic [15:0]  capture_enable,

    // descriptor cache read port
    output logic [10:0]  cache_read_address,
    input  logic [127:0] cache_read_data,

    // queue state RAM
    output logic         ram_write,
    output logic [9:0]   ram_write_address,
    output logic [35:0]  ram_write_data,
    output logic [9:0]   ram_read_address,
    input  logic [35:0]  ram_read_data,

    // host requests
    output logic         host_request_valid,
    input  logic         host_request_ready,
    output logic         host_request_write,
    output logic [11:0]  host_request_tag,
    output logic [63:0]  host_request_address,
    output logic [9:0]   host_request_length,
    output logic [31:0]  host_request_data,

    // interrupt moderation
    output logic         interrupt_valid,
    input  logic         interrupt_ready,
    output logic [3:0]   interrupt_queue,
    output logic         interrupt_error,
    output logic         interrupt_masked,
    input  logic         interrupt_hold,

    // splitter
    output logic         segment_valid,
    input  logic         segment_ready,
    output logic [3:0]   segment_queue,
    output logic [63:0]  segment_address,
    output logic [27:0]  segment_length,
    output logic [27:0]  segment_message_offset,
    output logic [27:0]  segment_message_length,
    output logic [63:0]  segment_remote_address,
    output logic [31:0]  segment_remote_key,
    output logic [47:0]  segment_dest_mac,
    output logic [15:0]  segment_queue_pair,
    output logic [7:0]   segment_generation,
    output logic [3:0]   segment_replay_epoch,
    output logic [7:0]   segment_request_id,
    input  logic         response_valid,
    input  logic [12:0]  response_consumed,
    input  logic         response_frame_end,

    // transport
    input  logic         frame_done_valid,
    input  logic [3:0]   frame_done_queue,
    input  logic [7:0]   frame_done_request_id,
    input  logic         frame_done_message_last,
    // codes above 0x0F are not defined, so four bits are kept
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   frame_done_error,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [63:0]  queue_replay_epoch,
    output logic         cancel_valid,
    output logic [3:0]   cancel_queue,
    output logic [7:0]   cancel_request_id,
    output logic [3:0]   cancel_epoch,
    input  logic         replay_valid,
    input  logic [3:0]   replay_queue,
    input  logic [7:0]   replay_psn,

    // data reads issued by the splitter and returned by the ROB
    input  logic         read_issued_valid,
    input  logic [3:0]   read_issued_queue,
    input  logic         read_returned_valid,
    input  logic [3:0]   read_returned_queue
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------
    localparam logic [5:0] S_SWEEP            = 6'd0;
    localparam logic [5:0] S_IDLE             = 6'd1;
    localparam logic [5:0] S_DONE             = 6'd2;
    localparam logic [5:0] S_DOOR             = 6'd3;
    localparam logic [5:0] S_TAKE             = 6'd4;
    localparam logic [5:0] S_START_BAD        = 6'd6;
    localparam logic [5:0] S_FETCH_READ       = 6'd8;
    localparam logic [5:0] S_FETCH_WAIT       = 6'd9;
    localparam logic [5:0] S_FETCH_PLAN       = 6'd10;
    localparam logic [5:0] S_FETCH_ISSUE      = 6'd11;
    localparam logic [5:0] S_RETIRE           = 6'd12;
    localparam logic [5:0] S_LINK_CACHE       = 6'd13;
    localparam logic [5:0] S_LINK_CHECK       = 6'd14;
    localparam logic [5:0] S_LINK_READ        = 6'd15;
    localparam logic [5:0] S_LINK_WAIT        = 6'd16;
    localparam logic [5:0] S_LINK_WALK        = 6'd17;
    localparam logic [5:0] S_LINK_WRITE       = 6'd18;
    localparam logic [5:0] S_RETIRE_DONE      = 6'd19;
    localparam logic [5:0] S_FRAME_LOAD       = 6'd20;
    localparam logic [5:0] S_FRAME_LOAD_WAIT  = 6'd21;
    localparam logic [5:0] S_FRAME_NEXT       = 6'd22;
    localparam logic [5:0] S_FRAME_CACHE      = 6'd23;
    localparam logic [5:0] S_FRAME_CACHE_WAIT = 6'd24;
    localparam logic [5:0] S_FRAME_CHECK      = 6'd25;
    localparam logic [5:0] S_FRAME_RESPONSE   = 6'd26;
    localparam logic [5:0] S_FRAME_ADVANCE    = 6'd27;
    localparam logic [5:0] S_FRAME_LINK       = 6'd28;
    localparam logic [5:0] S_FRAME_RECORD     = 6'd29;
    localparam logic [5:0] S_FRAME_END        = 6'd30;
    localparam logic [5:0] S_FRAME_STORE      = 6'd31;
    localparam logic [5:0] S_FRAME_RELEASE    = 6'd32;
    localparam logic [5:0] S_FRAME_FILLER     = 6'd33;
    localparam logic [5:0] S_BACK_START       = 6'd34;
    localparam logic [5:0] S_BACK_HEAD        = 6'd35;
    localparam logic [5:0] S_BACK_CHAIN       = 6'd36;
    localparam logic [5:0] S_BACK_LOAD        = 6'd40;
    localparam logic [5:0] S_BACK_LOAD_WAIT   = 6'd41;
    localparam logic [5:0] S_BACK_PLAN        = 6'd42;
    localparam logic [5:0] S_BACK_REREAD      = 6'd43;
    localparam logic [5:0] S_BACK_RESUME      = 6'd44;
    localparam logic [5:0] S_BACK_ENTRY       = 6'd45;
    localparam logic [5:0] S_BACK_INTERRUPT   = 6'd46;
    localparam logic [5:0] S_BACK_ADVANCE     = 6'd47;
    localparam logic [5:0] S_BACK_STORE       = 6'd48;
    localparam logic [5:0] S_BACK_ERROR       = 6'd49;
    localparam logic [5:0] S_BACK_FINISH      = 6'd50;
    localparam logic [5:0] S_LINK_DECIDE      = 6'd51;
    localparam logic [5:0] S_BACK_HEAD_WAIT   = 6'd52;
    localparam logic [5:0] S_BACK_DECIDE      = 6'd53;
    localparam logic [5:0] S_FRAME_JUDGE      = 6'd54;
    localparam logic [5:0] S_BACK_BOUND       = 6'd55;
    localparam logic [5:0] S_FETCH_BOUND      = 6'd56;
    localparam logic [5:0] S_STOP             = 6'd57;
    localparam logic [5:0] S_DISPATCH         = 6'd58;
    localparam logic [5:0] S_DONE_CHECK       = 6'd59;
    localparam logic [5:0] S_RETIRE_CHECK     = 6'd60;
    localparam logic [5:0] S_FRAME_SUM        = 6'd61;
    localparam logic [5:0] S_REPLAY_CHECK     = 6'd5;
    localparam logic [5:0] S_REPLAY_JUDGE     = 6'd7;
    localparam logic [5:0] S_REPLAY_COPY      = 6'd37;
    localparam logic [5:0] S_REPLAY_SET       = 6'd38;
    localparam logic [5:0] S_REPLAY_SPAN      = 6'd39;

    localparam logic [1:0] WAIT_NONE     = 2'd0;
    localparam logic [1:0] WAIT_FILL     = 2'd1;
    localparam logic [1:0] WAIT_RESPONSE = 2'd2;


    localparam logic [3:0] JOB_NONE     = 4'd0;
    localparam logic [3:0] JOB_DONE     = 4'd1;
    localparam logic [3:0] JOB_START    = 4'd2;
    localparam logic [3:0] JOB_RESPONSE = 4'd3;
    localparam logic [3:0] JOB_RETIRE   = 4'd4;
    localparam logic [3:0] JOB_REREAD   = 4'd5;
    localparam logic [3:0] JOB_TAKE     = 4'd6;
    localparam logic [3:0] JOB_FETCH    = 4'd7;
    localparam logic [3:0] JOB_RESUME   = 4'd8;
    localparam logic [3:0] JOB_FRAME    = 4'd9;
    localparam logic [3:0] JOB_BACK     = 4'd10;
    localparam logic [3:0] JOB_REPLAY   = 4'd11;

    (* fsm_encoding = "one-hot" *) logic [5:0] state;
    logic [3:0]  queue;
    logic [4:0]  step;
    logic [22:0] step_hot;    // one-hot copy of step
    logic        read_back;
    logic [3:0]  read_back_step;
    logic        read_valid;
    logic [3:0]  read_valid_step;
    logic [35:0] ram_read_q;
    logic        sweep_reset;
    logic        sweep_first;
    logic        sweep_active;
    logic [15:0] fenced;
    logic [3:0]  job;
    logic [3:0]  job_queue;

    // ------------------------------------------------------------------------
    // Queue rows
    // ------------------------------------------------------------------------
    logic [5:0] c_head, n_head;
    logic [6:0] c_filled, n_filled;
    logic [6:0] c_reserved, n_reserved;
    logic [2:0] c_last_slot, n_last_slot;
    logic [3:0] c_fetch, n_fetch;
    logic [3:0] c_ring_head, n_ring_head;
    logic [3:0] c_ring_tail, n_ring_tail;
    logic [4:0] c_ring_count, n_ring_count;
    logic [6:0] c_frames, n_frames;
    logic [4:0] c_wr_done, n_wr_done;
    logic [7:0] c_next_request, n_next_request;
    logic [7:0] c_done_next, n_done_next;
    logic [7:0] c_generation, n_generation;
    logic [3:0] c_epoch, n_epoch;
    logic [3:0] c_code, n_code;
    logic [9:0] c_flags, n_flags;
    logic [7:0] c_psn, n_psn;
    logic [3:0] c_behind, n_behind;
    logic       row_write;

    logic       flag_write;
    logic       flag_settle;
    queue_row_t current_row, next_row;
    logic [15:0] ready_row, need_row, near_row, back_row, clean_row, idle_row, busy_row, settled_row;
    logic [7:0]  status_generation;
    logic [3:0]  status_code;

    // the current row belongs to a queue that reads RUNNING or PENDING
    assign sweep_active = c_flags[F_RUNNING] || c_ring_count != 5'd0 || c_frames != 7'd0 ||
                          c_flags[F_CLEANUP] || c_flags[F_BACK_BUSY];

    logic [3:0] queue_next;
    logic       queue_switch;

    assign queue_switch = link_down || state == S_SWEEP || state == S_DISPATCH;

    always_comb begin
        queue_next = queue;
        if (link_down)                queue_next = 4'd0;
        else if (state == S_SWEEP)    queue_next = queue + 4'd1;
        else if (state == S_DISPATCH) queue_next = job_queue;
    end

    assign {c_head, c_filled, c_reserved, c_last_slot, c_fetch, c_ring_head, c_ring_tail,
            c_ring_count, c_frames, c_wr_done, c_next_request, c_done_next, c_generation,
            c_epoch, c_code, c_flags, c_psn, c_behind} = current_row;
    assign next_row = {n_head, n_filled, n_reserved, n_last_slot, n_fetch, n_ring_head, n_ring_tail,
                       n_ring_count, n_frames, n_wr_done, n_next_request, n_done_next, n_generation,
                       n_epoch, n_code, n_flags, n_psn, n_behind};

    // ------------------------------------------------------------------------
    // Board reset
    // ------------------------------------------------------------------------
    // A board reset clears the generations as configuration does, a core reset alone
    // keeps them. The flag is set while the board reset lasts and holds until the
    // reset sweep has rebuilt every row.
    logic board_reset_core;
    logic board_sweep;

    reset_sync board_reset_sync (
        .clk      (clk),
        .reset_in (board_reset),
        .reset    (board_reset_core)
    );

    always_ff @(posedge clk or posedge board_reset_core) begin
        if (board_reset_core)                                           board_sweep <= 1'b1;
        else if (state == S_SWEEP && queue == 4'd15 && !sweep_first &&
                 !link_down)                                            board_sweep <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Per-queue flags kept in registers
    // ------------------------------------------------------------------------
    logic [15:0] running, pending, stopped, rejected;
    logic [15:0] replay_wanted;
    logic [15:0] replay_parked;
    logic [15:0] boundary_hold;
    logic [3:0]  epoch      [0:15];
    logic        epoch_step;
    logic [15:0] epoch_hot;

    logic [15:0] start_ok, take_ready, need, back_wanted;
    always_comb begin
        for (int q = 0; q < 16; q++) begin
            start_ok[q]   = !running[q] && !pending[q] && idle_row[q] && (!stopped[q] || clean_row[q]);
            take_ready[q] = pending[q] && !running[q] && idle_row[q] && (!stopped[q] || clean_row[q]);
            queue_replay_epoch[4*q +: 4] = epoch[q];
        end
    end

    // The START and frame dispatch decisions are taken from values registered in S_IDLE.
    // Nothing they read changes between S_IDLE and S_DISPATCH, and the START inputs are
    // held while start_valid waits for start_ready.
    logic [15:0] queue_hot, start_hot;
    logic        start_held_pending, start_held_open, start_held_bad;
    logic        grant_held_ready;

    always_ff @(posedge clk) begin
        start_held_pending <= pending[start_queue];
        start_held_open    <= start_ok[start_queue];
        grant_held_ready   <= ready_row[grant_queue] && running[grant_queue];
    end

    // The START fields are shared by the four ports, so these copies load only while
    // this port's START waits. Loaded in every cycle, Yosys merges the four ports'
    // copies into one register that feeds every port across the die.
    always_ff @(posedge clk) begin
        if (start_valid) begin
            start_hot      <= 16'h1 << start_queue;
            start_held_bad <= start_last < start_first;
        end
    end

    logic queue_running, queue_stopped;
    assign queue_running = |(running & queue_hot);
    assign queue_stopped = |(stopped & queue_hot);

    assign queue_ready       = ready_row & running & ~replay_wanted & ~replay_parked &
                               {16{link_up}};
    assign need              = need_row & running & {16{link_up}};

    // A work request is written back only once the reads of its first walk have returned,
    // which its completion record marks, and every read issued before a stop, a replayed
    // frame or a report of a queue in error has returned. A replayed frame still being
    // commanded holds the write-back until its release marks it.
    logic [15:0] reads_settled;
    logic        reads_mark;
    logic        record_push, record_wait, record_settled;
    logic [3:0]  record_index;

    desc_reads reads (
        .clk            (clk),
        .reset          (reset),
        .fence          (link_down),
        .issued_valid   (read_issued_valid),
        .issued_queue   (read_issued_queue),
        .returned_valid (read_returned_valid),
        .returned_queue (read_returned_queue),
        .mark_valid     (reads_mark),
        .mark_queue     (queue),
        .settled        (reads_settled),
        .record_push    (record_push),
        .record_wait    (record_wait),
        .record_index   (record_index),
        .record_settled (record_settled)
    );

    // a queue shows RUNNING until its done status is written, and STOPPED after its error drained
    logic [15:0] shown_running, shown_stopped;
    assign shown_running     = running | busy_row;
    assign shown_stopped     = stopped & ~busy_row;
    assign queue_running_any = |shown_running;
    assign queue_error_any   = |shown_stopped;
    // A running queue shows no error code while its old one is being cleared.
    // The word is registered because the register bus sits across the die.
    always_ff @(posedge clk)
        status_word <= {8'h0, status_generation, 4'h0,
                        shown_running[status_queue] ? 4'h0 : status_code, 4'h0,
                        rejected[status_queue], shown_stopped[status_queue],
                        pending[status_queue], shown_running[status_queue]};

    // ------------------------------------------------------------------------
    // Frame, write-back and START contexts
    // ------------------------------------------------------------------------
    // frame job
    logic        frame_active;
    logic [3:0]  frame_queue;
    logic [1:0]  frame_wait;
    logic        frame_poke;
    logic        frame_started;
    logic        frame_filler;
    logic        frame_cancelled;
    logic        chain_ended;
    logic        error_pending;
    logic        error_done;     // the error descriptor's work request completed at it
    logic        walk_error;     // the link at the current descriptor failed the walk
    logic        back_error_done;
    logic [3:0]  error_code;
    logic        end_of_frame;
    logic        record_pending;
    logic        response_held;
    logic [12:0] response_bytes;
    logic        response_segment_end, response_message_end;
    logic        response_end;
    logic [6:0]  use_index;
    logic [6:0]  use_last;
    logic [1:0]  use_control;
    logic [6:0]  error_id;
    logic [27:0] message_offset;
    logic [27:0] segment_offset;
    logic [28:0] count;
    logic [63:0] source;
    logic [63:0] destination;
    logic [31:0] length_word;
    logic [15:0] descriptor_magic;
    logic [6:0]  descriptor_id;
    logic [6:0]  next_last;
    logic [63:0] next_table;
    logic        table_slot;
    logic        check_slot;
    logic        table_copy;
    logic        table_copy_half;
    logic        table_write;
    logic [1:0]  table_write_address;
    logic [31:0] table_write_data;
    logic [15:0] use_power;
    logic [15:0] use_hops;
    logic        hops_at_power;
    logic        frame_replayed;
    logic [15:0] frame_hot;       // one-hot frame_queue while frame_active

    assign back_wanted = back_row & reads_settled & ~(frame_hot & {16{frame_replayed}});

    // replay requests and the restore of a replay point
    logic        restore_ok;
    logic [7:0]  restore_psn;
    logic [3:0]  restore_behind;
    logic [7:0]  restore_request;

    // write-back job
    logic        back_waiting;
    logic [3:0]  back_queue;
    logic        error_job;
    logic        error_frame;    // the error entry goes to the back position, ID re-read
    logic        reread_held;
    logic        reread_held_failed;
    logic [63:0] back_table;
    logic [6:0]  back_index;
    logic [6:0]  back_last;
    logic [1:0]  back_control;
    logic [6:0]  back_error_id;
    logic [28:0] remaining;
    logic [63:0] interrupt_addr;
    logic [31:0] interrupt_data;
    logic [4:0]  plan_take;
    logic [4:0]  reread_total;
    logic        plan_includes_last;
    logic [6:0]  reread_first;
    logic [4:0]  entry;
    logic [6:0]  captured_id    [0:15];
    logic [2:0]  captured_flags;
    logic [6:0]  captured_last;
    logic [63:0] captured_next;
    logic        capture_link;

    // fetch and chain walk
    logic [63:0] fetch_table;
    logic [6:0]  fetch_index;
    logic [6:0]  fetch_last;
    logic [3:0]  plan_count;
    logic        plan_last;
    logic [3:0]  fetch_limit;
    logic        fetch_limit_last;
    logic [2:0]  retire_held_slot;
    logic [5:0]  retire_held_entry;
    logic [3:0]  retire_held_count;
    logic        retire_held_link;
    logic        retire_discard;
    logic        retire_held_failed;
    logic        link_ok;
    logic [1:0]  link_walk;
    logic [15:0] link_magic;
    logic        link_next_valid;
    logic [7:0]  link_last;
    logic [63:0] link_next;
    logic [15:0] hops;
    logic [15:0] power;
    logic        link_moved;
    logic        link_bad;
    logic        link_same_lo, link_same_hi, link_loop;

    // START staging
    logic [63:0] stage_table;
    logic [6:0]  stage_first;
    logic [6:0]  stage_last;
    logic [1:0]  stage_control;
    logic [47:0] stage_mac;
    logic [15:0] stage_queue_pair;
    logic [63:0] stage_interrupt_addr;
    logic [31:0] stage_interrupt_data;
    logic [3:0]  stage_tail;
    logic        take_after_door;
    logic        start_active;

    // ------------------------------------------------------------------------
    // Frame completion FIFO, one entry per frame in flight
    // ------------------------------------------------------------------------
    logic [7:0]  done_write, done_read;
    logic [16:0] done_head;
    logic        done_any;
    logic        done_any_c;
    logic        done_pop;

    desc_done_fifo done_reports (
        .clk                     (clk),
        .reset                   (reset),
        .frame_done_valid        (frame_done_valid),
        .frame_done_queue        (frame_done_queue),
        .frame_done_request_id   (frame_done_request_id),
        .frame_done_message_last (frame_done_message_last),
        .frame_done_error        (frame_done_error[3:0]),
        .pop                     (done_pop),
        .head                    (done_head),
        .not_empty               (done_any_c),
        .write_pointer           (done_write),
        .read_pointer            (done_read)
    );

    logic [16:4] done_entry;
    logic        done_ok_last;   // the frame ends its message without error
    logic [6:0]  done_before;    // frames of the queue before this one, unreported
    logic        done_replace;   // the frame's error becomes the queue's pending error
    logic        done_stop;      // S_DONE stops the queue
    logic        done_boundary;  // the report takes the last frame before a boundary error

    logic [7:0]  done_gap;
    logic        done_replace_c;

    assign done_ok_last = done_entry[12] && done_entry[16:13] == 4'd0;
    assign done_gap     = done_entry[11:4] - c_done_next;
    assign done_replace_c = done_entry[16:13] != 4'd0 &&
                            (!queue_stopped || (c_flags[F_FRAME_ERROR] && done_gap <= {1'b0, c_frames}));
    logic        done_live;
    logic        done_boundary_c;
    assign done_pop  = state == S_DONE;
    assign done_boundary_c = c_flags[F_DESCRIPTOR_ERROR] && !c_flags[F_FRAME_ERROR] &&
                             |(boundary_hold & queue_hot) && c_frames != 7'd0 &&
                             c_frames - 7'd1 <= {3'h0, c_behind};

    // ------------------------------------------------------------------------
    // Selection among queues
    // ------------------------------------------------------------------------
    logic        take_any, fetch_any, back_any;
    logic [3:0]  take_pick, fetch_pick, back_pick;
    logic        replay_any;
    logic [3:0]  replay_pick;
    logic        fetch_taken, back_taken;
    logic        fetch_near;

    // choices are registered, so the sequencer waits two cycles after a row write
    always_ff @(posedge clk or posedge reset) begin
        if (reset) done_any <= 1'b0;
        else       done_any <= done_any_c && !done_pop;
    end

    assign fetch_taken = !link_down && state == S_DISPATCH && job == JOB_FETCH;
    assign back_taken  = !link_down && state == S_DISPATCH && job == JOB_BACK;

    // a queue is restored once no frame job holds it and no fetch of it is in flight
    desc_picks picks (
        .clk          (clk),
        .reset        (reset),
        .take_ready   (take_ready),
        .fetch_wanted (need),
        .fetch_first  (near_row),
        .back_wanted  (back_wanted),
        .replay_ready (replay_wanted & settled_row & ~frame_hot),
        .fetch_taken  (fetch_taken),
        .back_taken   (back_taken),
        .job_queue    (job_queue),
        .take_any     (take_any),
        .take_pick    (take_pick),
        .fetch_any    (fetch_any),
        .fetch_pick   (fetch_pick),
        .fetch_first_any (fetch_near),
        .back_any     (back_any),
        .back_pick    (back_pick),
        .replay_any   (replay_any),
        .replay_pick  (replay_pick)
    );

    // ------------------------------------------------------------------------
    // Queue take: the doorbell is copied into the fetch, consume and ring words
    // ------------------------------------------------------------------------
    // step k reads copy_source(k), step k + 2 writes copy_target(k)
    function automatic logic [2:0] copy_source(input logic [4:0] k);
        case (k)
            5'd0, 5'd8, 5'd14: copy_source = 3'd2;
            5'd1, 5'd3, 5'd6, 5'd12: copy_source = 3'd0;
            5'd2, 5'd4, 5'd7, 5'd13: copy_source = 3'd1;
            5'd9:  copy_source = 3'd3;
            5'd10: copy_source = 3'd4;
            5'd15: copy_source = 3'd5;
            5'd16: copy_source = 3'd6;
            5'd18: copy_source = 3'd0;
            5'd19: copy_source = 3'd1;
            default: copy_source = 3'd7;
        endcase
    endfunction

    // the take copies at step k the word read two steps before, so target k - 2
    // Steps 0 and 1 clear both offsets, since a fence or reset inside a work request
    // leaves them in the RAM and the first descriptor is judged only at offset zero.
    function automatic logic [5:0] copy_target(input logic [4:0] k, input logic [3:0] tail);
        case (k)
            5'd0:  copy_target = W_USE_MSG_OFFSET;
            5'd1:  copy_target = W_USE_SEG_OFFSET;
            5'd2:  copy_target = W_FETCH_POINTERS;
            5'd3:  copy_target = W_FETCH_TABLE_LO;
            5'd4:  copy_target = W_FETCH_TABLE_HI;
            5'd5:  copy_target = W_FETCH_CHECK_LO;
            5'd6:  copy_target = W_FETCH_CHECK_HI;
            5'd7:  copy_target = W_FETCH_HOPS;
            5'd8:  copy_target = W_USE_TABLE_LO;
            5'd9:  copy_target = W_USE_TABLE_HI;
            5'd10: copy_target = W_USE_POINTERS;
            5'd11: copy_target = W_USE_MAC_LO;
            5'd12: copy_target = W_USE_MAC_QP;
            5'd13: copy_target = W_USE_COUNT;
            5'd20: copy_target = W_USE_CHECK_LO;
            5'd21: copy_target = W_USE_CHECK_HI;
            5'd22: copy_target = W_USE_HOPS;
            default: copy_target = {W_RING, tail + k[3:0] + 4'd2};
        endcase
    endfunction

    logic       take_bad;
    logic       row_step;

    // the step at which S_TAKE, S_BACK_CHAIN and S_BACK_STORE write the row, decoded one
    // cycle early: those states count their steps without pause
    always_ff @(posedge clk)
        row_step <= (state == S_TAKE && step == 5'd2) || (state == S_BACK_CHAIN && step == 5'd7) ||
                    (state == S_BACK_STORE && step == 5'd2);
    always_ff @(posedge clk) take_bad <= ram_read_q[13:7] < ram_read_q[6:0];

    // ------------------------------------------------------------------------
    // Descriptor checks
    // ------------------------------------------------------------------------
    logic        is_header;
    logic [27:0] length;
    logic        at_last;
    logic        next_valid;
    logic [28:0] message_left;
    logic        end_over, end_differs;
    logic [3:0]  check_code;
    logic [3:0]  judged_code;
    logic        judged_error, judged_header, judged_first;
    logic        fetch_finished;

    assign is_header           = length_word[28];
    assign length              = length_word[27:0];
    // at_last is read only in S_FRAME_JUDGE, S_FRAME_CHECK and S_FRAME_ADVANCE, and the
    // state before each of them leaves use_index and use_last alone, so the compare is
    // registered a cycle ahead.
    always_ff @(posedge clk) at_last <= use_index == use_last;
    assign next_valid          = length_word[31];
    // The end of the descriptor is compared with the message length in S_FRAME_SUM,
    // against the length left in the message. That is registered a cycle earlier,
    // from the offset and message length, which hold from S_FRAME_CACHE on. A left
    // length below zero means the offset is already past the message end.
    always_ff @(posedge clk) begin
        message_left <= {1'b0, segment_message_length} - {1'b0, message_offset};
        end_over     <= message_left[28] || {1'b0, length} > message_left;
        end_differs  <= message_left[28] || {1'b0, length} != message_left;
    end
    assign fetch_finished      = !c_fetch[0] && c_reserved == 7'd0;

    // CHAIN_LOOP and BAD_POINTER are reported at the linking descriptor after its own
    // transfer; the walk result belongs to it when it is the last descriptor fetched
    // registered at S_FRAME_CHECK, which precedes every S_FRAME_ADVANCE of the descriptor
    logic walk_error_now;
    assign walk_error_now = at_last && next_valid && c_fetch[3:2] != WALK_NONE && c_filled == 7'd1;
    always_ff @(posedge clk) if (state == S_FRAME_CHECK) walk_error <= walk_error_now;

    always_comb begin
        check_code = ERROR_NONE[3:0];
        if (descriptor_magic != DESCRIPTOR_MAGIC)
            check_code = ERROR_BAD_MAGIC[3:0];
        else if (length == 28'h0)
            check_code = ERROR_ZERO_LENGTH[3:0];
        else if (is_header && count != 29'h0)
            check_code = ERROR_LENGTH_MISMATCH[3:0];
        else if (!is_header && count == 29'h0)
            check_code = ERROR_MISSING_HEADER[3:0];
        else if (!is_header && end_over)
            check_code = ERROR_LENGTH_MISMATCH[3:0];
        else if (at_last && !next_valid && (is_header || end_differs))
            check_code = ERROR_LENGTH_MISMATCH[3:0];
    end

    // ------------------------------------------------------------------------
    // Fetch and write-back plans
    // ------------------------------------------------------------------------
    logic [3:0]  fetch_window;
    logic [7:0]  fetch_to_last;
    logic [4:0]  fetch_to_window;

    // descriptor i of a 32-byte aligned table sits in 512-byte window position table[8:5] + i
    assign fetch_window    = fetch_table[8:5] + fetch_index[3:0];
    assign fetch_to_last   = {1'b0, fetch_last} - {1'b0, fetch_index} + 8'd1;
    // A fetch ends at a 256-byte boundary, so a replay that resumes inside a group fetches
    // the same groups as the first walk and finds a failed one at the same descriptor.
    assign fetch_to_window = 5'd8 - {2'b0, fetch_window[2:0]};

    logic [4:0] fetch_bound_window;
    logic [7:0] fetch_bound_last;

    always_comb begin
        logic window_first, last_first;
        window_first     = fetch_bound_window <= 5'd8 && {3'h0, fetch_bound_window} <= fetch_bound_last;
        last_first       = fetch_bound_last <= 8'd8 && fetch_bound_last <= {3'h0, fetch_bound_window};
        fetch_limit_last = last_first;
        if (last_first)        fetch_limit = fetch_bound_last[3:0];
        else if (window_first) fetch_limit = fetch_bound_window[3:0];
        else                   fetch_limit = 4'd8;
    end

    logic [7:0]  back_to_last;
    logic [4:0]  back_to_window;
    logic [4:0]  back_take;
    logic        back_last_in;
    logic [6:0]  entry_index;
    logic        entry_wanted;

    assign back_to_last   = {1'b0, back_last} - {1'b0, back_index} + 8'd1;
    assign back_to_window = 5'd16 - {1'b0, back_table[8:5] + back_index[3:0]};

    // A step is bounded by the 512-byte window, the table end and the descriptors left.
    // The count left is capped to eight bits because a table holds at most 128.
    logic [4:0] bound_window;
    logic [7:0] bound_last;
    logic [7:0] bound_left;

    always_comb begin
        logic window_first, last_first;
        window_first = {3'h0, bound_window} <= bound_last && {3'h0, bound_window} <= bound_left;
        last_first   = bound_last <= {3'h0, bound_window} && bound_last <= bound_left;
        back_last_in = last_first;
        if (window_first)    back_take = bound_window;
        else if (last_first) back_take = bound_last[4:0];
        else                 back_take = bound_left[4:0];
    end

    logic [6:0]  back_entry;
    logic [63:0] address_base;
    logic [12:0] address_offset;
    logic [63:0] request_address;

    assign back_entry = state == S_BACK_ERROR ? back_index : entry_index;

    // one adder forms every descriptor, status entry and error entry address
    always_comb begin
        address_base   = back_table;
        address_offset = {4'h0, back_entry, 2'b00};
        if (state == S_FETCH_ISSUE) begin
            address_base   = fetch_table;
            address_offset = 13'h200 + {1'b0, fetch_index, 5'h0};
        end else if (state == S_BACK_REREAD) begin
            address_offset = 13'h200 + {1'b0, reread_first, 5'h0};
        end
    end

    assign request_address = address_base + {51'h0, address_offset};
    // status entry k of a re-read is descriptor reread_first + k, kept as a count
    logic [4:0] entries_left;
    logic       entry_final;

    // whether entry k gets a status write is known one cycle ahead
    logic [6:0] entry_index_next;
    assign entry_index_next = entry_index + 7'd1;
    assign entry_final  = entries_left == 5'd1;

    // ------------------------------------------------------------------------
    // Row-derived flags of the current queue after a row write
    // ------------------------------------------------------------------------
    logic frame_here;
    logic cleanup_ready_now;
    logic filler_cancel, filler_drop, filler_yield;

    // A descriptor error inside a frame closes the frame at once. With earlier frames of
    // the queue unacknowledged the frame is cancelled at the transport unit by its label,
    // because moving the epoch would also drop the earlier ones not yet past that unit,
    // and the queue then holds without a frame. A queue stopped by the transport unit
    // needs neither, since that unit drops the rest of the generation itself. A replay
    // request for the queue drops the error, which the replayed walk finds again.
    // A pending frame error lies before the frame in progress, so a descriptor error found
    // in it is dropped and the frame only closed.
    logic descriptor_error;
    assign descriptor_error = error_pending && !queue_stopped && !c_flags[F_FRAME_ERROR];
    assign filler_yield = state == S_FRAME_FILLER && descriptor_error &&
                          c_frames > 7'd1 && |(replay_wanted & queue_hot);
    assign filler_cancel = state == S_FRAME_FILLER && descriptor_error &&
                         c_frames > 7'd1 && !filler_yield;
    assign filler_drop = state == S_FRAME_FILLER && descriptor_error &&
                         c_frames <= 7'd1;

    assign frame_here = frame_active && frame_queue == queue && state != S_FRAME_RELEASE;

    // Cleanup can start once nothing of the queue is left in flight. It is decided only in
    // write-back states, where neither the queue nor the frame job changed in the cycle
    // before, so the frame comparison is registered from the next queue.
    logic back_frame_here;
    always_ff @(posedge clk) back_frame_here <= frame_active && frame_queue == queue_next;

    assign cleanup_ready_now  = c_flags[F_CLEANUP] && c_frames == 7'd0 && c_reserved == 7'd0 &&
                                !back_frame_here && c_wr_done == 5'd0;

    // S_BACK_HEAD follows S_BACK_HEAD_WAIT on the same row, and neither state writes it,
    // so the decision registered there is the one S_BACK_HEAD would form.
    logic cleanup_ready_held;
    always_ff @(posedge clk) cleanup_ready_held <= cleanup_ready_now;

    // frame cancel to the transport unit, by the label and epoch of the frame's first command
    always_ff @(posedge clk or posedge reset) begin
        if (reset) cancel_valid <= 1'b0;
        else       cancel_valid <= filler_cancel && !link_down;
    end

    always_ff @(posedge clk) begin
        cancel_queue      <= queue;
        cancel_request_id <= segment_request_id;
        cancel_epoch      <= segment_replay_epoch;
    end

    // ------------------------------------------------------------------------
    // Replay points, one per frame in flight at PSN modulo 8
    // ------------------------------------------------------------------------
    logic        point_start;
    logic        point_active;
    logic [35:0] point_write_data;
    logic        done_retires;
    logic        restore_fits;
    logic [35:0] restore_word;

    assign point_start  = state == S_FRAME_CHECK && judged_first;
    // decided in S_DONE_CHECK, which writes no row, so the frame count still holds in S_DONE
    logic done_counts;
    assign done_retires = state == S_DONE && done_counts;

    desc_replay replay (
        .clk              (clk),
        .reset            (reset),
        .link_down        (link_down),
        .queue            (queue),
        .queue_hot        (queue_hot),
        .step             (step),
        .pointers_step     (step_hot[4]),
        .use_pointers_step (step_hot[10]),
        .storing          (state == S_FRAME_STORE),
        .replay_check     (state == S_REPLAY_CHECK),
        .replay_span      (state == S_REPLAY_SPAN),
        .replay_judge     (state == S_REPLAY_JUDGE),
        .replay_copy      (state == S_REPLAY_COPY),
        .row_psn          (c_psn),
        .row_next_request (c_next_request),
        .row_frames       (c_frames),
        .row_behind       (c_behind),
        .row_frame_error  (c_flags[F_FRAME_ERROR]),
        .queue_stopped    (queue_stopped),
        .point_start      (point_start),
        .table_write         (table_write),
        .table_write_address (table_write_address),
        .table_write_data    (table_write_data),
        .table_slot          (table_slot),
        .check_slot          (check_slot),
        .use_control      (use_control),
        .use_last         (use_last),
        .use_index        (use_index),
        .remote_address   (segment_remote_address),
        .remote_key       (segment_remote_key),
        .message_length   (segment_message_length),
        .message_offset   (message_offset),
        .segment_offset   (segment_offset),
        .count            (count),
        .use_power        (use_power),
        .use_hops         (use_hops),
        .point_active     (point_active),
        .point_write_data (point_write_data),
        .replay_valid     (replay_valid),
        .replay_queue     (replay_queue),
        .replay_psn       (replay_psn),
        .done_pop         (done_pop),
        .done_retires     (done_retires),
        .done_write       (done_write),
        .done_read        (done_read),
        .restore_fits     (restore_fits),
        .restore_ok       (restore_ok),
        .restore_psn      (restore_psn),
        .restore_behind   (restore_behind),
        .restore_request  (restore_request),
        .restore_word     (restore_word)
    );

    // the restore writes the words it reads to these targets two steps later
    function automatic logic [5:0] restore_target(input logic [4:0] k);
        case (k)
            5'd2:  restore_target = W_FETCH_TABLE_LO;
            5'd3:  restore_target = W_FETCH_TABLE_HI;
            5'd4:  restore_target = W_FETCH_POINTERS;
            5'd5:  restore_target = W_FETCH_CHECK_LO;
            5'd6:  restore_target = W_FETCH_CHECK_HI;
            5'd7:  restore_target = W_FETCH_HOPS;
            5'd8:  restore_target = W_USE_TABLE_LO;
            5'd9:  restore_target = W_USE_TABLE_HI;
            5'd10: restore_target = W_USE_POINTERS;
            5'd11: restore_target = W_USE_REMOTE_LO;
            5'd12: restore_target = W_USE_REMOTE_HI;
            5'd13: restore_target = W_USE_KEY;
            5'd14: restore_target = W_USE_MSG_LENGTH;
            5'd15: restore_target = W_USE_MSG_OFFSET;
            5'd16: restore_target = W_USE_SEG_OFFSET;
            5'd17: restore_target = W_USE_COUNT;
            5'd18: restore_target = W_USE_CHECK_LO;
            5'd19: restore_target = W_USE_CHECK_HI;
            default: restore_target = W_USE_HOPS;
        endcase
    endfunction

    always_ff @(posedge clk) begin
        if (point_start) frame_replayed <= c_behind != 4'd0;
    end

    // Restore parked by an unfit request
    // A request that fails the bound still moves the epoch, which drops the copies of a
    // restore already in the pipeline. The copies still to come would be numbered by the
    // transport unit from its own count, so the queue commands nothing more until a
    // request that fits or a row write that leaves no copy to command.
    // The release follows the row write by a cycle, with the summary flags, because the
    // next-row compare into sixteen enables limited the core clock. A row written in
    // S_REPLAY_SET never releases, as the park it sets takes priority.
    logic [15:0] written_hot;
    logic        written_released;

    always_ff @(posedge clk) begin
        written_hot      <= queue_hot;
        written_released <= n_behind == 4'd0 && state != S_REPLAY_SET;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            replay_parked <= 16'h0;
        end else if (link_down) begin
            replay_parked <= 16'h0;
        end else begin
            for (int q = 0; q < 16; q++) begin
                if (queue_hot[q] && state == S_REPLAY_SET)
                    replay_parked[q] <= !restore_ok && c_behind != 4'd0;
                else if (written_hot[q] && flag_write && written_released)
                    replay_parked[q] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Host request channel
    // ------------------------------------------------------------------------
    // the sequencer fills a one-entry request register, which waits there for the host
    // request handshake, so no sequencer decision depends on host_request_ready
    logic        host_open;
    logic        request_valid;
    logic        request_write;
    logic [11:0] request_tag;
    logic [63:0] request_address_q;
    logic [9:0]  request_length;
    logic [31:0] request_data;

    assign host_open = !request_valid;

    logic [11:0] pool_tag;
    assign pool_tag = {link_epoch, PORT[1:0], 1'b1, 6'h0};

    // ------------------------------------------------------------------------
    // Row updates
    // ------------------------------------------------------------------------
    // a stop is requested by one state and applied by S_STOP in the next cycle
    logic       stop_now;
    logic       stop_force;
    logic [3:0] stop_code;
    logic       stop_consumer;
    logic       stop_held_force;
    logic [3:0] stop_held_code;
    logic       stop_held_consumer;
    logic       stop_held_allowed;
    logic       stop_apply;

    // the state before S_FRAME_RELEASE writes no row, so the frame count compared a
    // cycle earlier still holds there
    logic       frames_clear;
    logic       frames_before_clear;
    always_ff @(posedge clk) begin
        frames_clear        <= c_frames == 7'd0;
        frames_before_clear <= c_frames <= {3'h0, c_behind};
    end

    // A descriptor error at a frame boundary lies before every frame that a replay has still
    // to command again, and none of those is sent again, so only the frames counted beyond
    // them must be reported before the stop. After a cancel the count must reach zero.
    logic release_stop, hold_start;
    assign release_stop = frames_clear || (!frame_filler && frames_before_clear);
    assign hold_start   = state == S_FRAME_RELEASE && error_pending && !c_flags[F_FRAME_ERROR] &&
                          !release_stop && !queue_stopped;

    // set where a descriptor error starts a hold, read only while the hold lasts
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            boundary_hold <= 16'h0;
        end else begin
            for (int q = 0; q < 16; q++)
                if (queue_hot[q] && hold_start) boundary_hold[q] <= !frame_filler;
        end
    end

    assign stop_apply = state == S_STOP && stop_held_allowed;
    // A good report needs no mark, since the completion record covers the reads of its
    // work request. Reports of a queue in error keep marking, as the frames they retire
    // may have reads of abandoned copies out.
    logic done_marks;
    assign done_marks = done_entry[16:13] != 4'd0 || queue_stopped ||
                        c_flags[F_FRAME_ERROR] || c_flags[F_DESCRIPTOR_ERROR];
    assign reads_mark = (state == S_DONE && done_marks) || stop_apply ||
                        (state == S_FRAME_RELEASE && frame_replayed);

    // Labels of the frames that a restore had still to command again, which the
    // transport unit keeps: the fence sweep and the stop number past them.
    logic [7:0] label_past;
    assign label_past = c_next_request + {4'h0, c_behind};

    // A completion record of a first walk keeps its issue mark. The head record is judged
    // from S_BACK_START on and taken only once its reads have returned, and otherwise the
    // queue waits on the record's mark.
    logic back_pop, back_record;
    assign record_push  = state == S_FRAME_RECORD && !frame_replayed;
    assign record_index = state == S_FRAME_RECORD ? c_ring_tail : c_ring_head;
    assign back_record  = state == S_BACK_HEAD && !ram_read_q[RECORD_CHAIN] && c_wr_done != 5'd0;
    assign back_pop     = back_record && record_settled;
    assign record_wait  = back_record && !record_settled;

    always_comb begin
        n_head         = c_head;
        n_filled       = c_filled;
        n_reserved     = c_reserved;
        n_last_slot    = c_last_slot;
        n_fetch        = c_fetch;
        n_ring_head    = c_ring_head;
        n_ring_tail    = c_ring_tail;
        n_ring_count   = c_ring_count;
        n_frames       = c_frames;
        n_wr_done      = c_wr_done;
        n_next_request = c_next_request;
        n_done_next    = c_done_next;
        n_generation   = c_generation;
        n_epoch        = c_epoch;
        n_code         = c_code;
        n_flags        = c_flags;
        n_psn          = c_psn;
        n_behind       = c_behind;
        row_write      = 1'b0;
        stop_now       = 1'b0;
        stop_force     = 1'b0;
        stop_code      = ERROR_NONE[3:0];
        stop_consumer  = 1'b0;

        case (state)
            // every row is rebuilt after reset and at a fence
            S_SWEEP: begin
                row_write      = !sweep_first;
                n_head         = 6'd0;
                n_filled       = 7'd0;
                n_reserved     = 7'd0;
                n_last_slot    = 3'd0;
                n_fetch        = 4'd0;
                n_ring_head    = 4'd0;
                n_ring_tail    = 4'd0;
                n_ring_count   = 5'd0;
                n_frames       = 7'd0;
                n_wr_done      = 5'd0;
                n_flags        = 10'h0;
                n_flags[F_GEN_DUE] = 1'b1;
                n_psn          = 8'd0;
                n_behind       = 4'd0;
                if (sweep_reset) begin
                    // the generation is kept, and a queue that was running or pending
                    // reads STOPPED with code RESET, except after a board reset
                    n_next_request = 8'd0;
                    n_done_next    = 8'd0;
                    n_epoch        = 4'd0;
                    n_code         = sweep_active && !board_sweep ? ERROR_RESET[3:0] :
                                                                    ERROR_NONE[3:0];
                    if (board_sweep) n_generation = 8'd0;
                end else begin
                    // Labels of frames that a restore had still to command again were
                    // issued before the fence, so both labels move past them.
                    n_next_request = label_past;
                    n_done_next    = label_past;
                    if (|(fenced & queue_hot)) n_code = ERROR_LINK_DOWN[3:0];
                end
            end

            // Frames behind an aborted or retry-limited one are never reported, the frames
            // before it still are. The queue keeps serving replays until those are reported,
            // and an earlier failure reported later replaces the error.
            S_DONE: begin
                row_write = 1'b1;
                if (done_live) begin
                    if (done_entry[16:13] == 4'd0) n_done_next = c_done_next + 8'd1;
                    if (done_ok_last && !c_flags[F_LOST]) n_wr_done = c_wr_done + 5'd1;
                    // the transport unit reports nothing after an error, so only the frames
                    // before it are still to come
                    if (c_frames != 7'd0) n_frames = c_frames - 7'd1;
                    if (done_entry[16:13] != 4'd0) n_frames = done_before;
                    if (done_boundary) n_frames = 7'd0;
                    stop_code     = c_code;
                    stop_consumer = 1'b1;
                    stop_now      = done_stop;
                    if (done_replace) begin
                        n_code                 = done_entry[16:13];
                        n_flags[F_FRAME_ERROR] = 1'b1;
                        n_flags[F_ERROR_WRITE] = 1'b1;
                        stop_code              = done_entry[16:13];
                    end
                end
            end

            S_START_BAD: begin
                row_write  = 1'b1;
                stop_now   = 1'b1;
                stop_force = 1'b1;
                stop_code  = ERROR_BAD_POINTER[3:0];
            end

            S_TAKE: begin
                if (row_step && !take_bad) begin
                    row_write    = 1'b1;
                    n_head       = 6'd0;
                    n_filled     = 7'd0;
                    n_reserved   = 7'd0;
                    n_fetch      = 4'b0001;
                    n_ring_tail  = c_ring_tail + 4'd6;
                    n_ring_count = c_ring_count + 5'd6;
                    n_code       = ERROR_NONE[3:0];
                    n_flags[F_IN_WR]   = 1'b0;
                    n_flags[F_RUNNING] = 1'b1;
                    if (c_flags[F_GEN_DUE]) begin
                        n_generation       = c_generation + 8'd1;
                        n_flags[F_GEN_DUE] = 1'b0;
                        n_psn              = 8'd0;
                        n_behind           = 4'd0;
                    end
                end
            end

            S_FETCH_ISSUE: begin
                if (host_open) begin
                    row_write   = 1'b1;
                    n_reserved  = c_reserved + {3'b0, plan_count};
                    n_last_slot = free_slot;
                    if (plan_last) n_fetch[0] = 1'b0;
                end
            end

            S_RETIRE: begin
                row_write = retire_discard || retire_held_failed || !retire_held_link;
                if (row_write) n_reserved = c_reserved - {3'b0, retire_held_count};
                if (!retire_discard) begin
                    if (retire_held_failed) begin
                        n_fetch[1:0] = 2'b10;
                    end else if (!retire_held_link) begin
                        n_filled = c_filled + {3'b0, retire_held_count};
                    end
                end
            end

            S_RETIRE_DONE: begin
                row_write    = 1'b1;
                n_reserved   = c_reserved - {3'b0, retire_held_count};
                n_filled     = c_filled + {3'b0, retire_held_count};
                n_fetch[0]   = link_ok;
                n_fetch[3:2] = link_walk;
            end

            // refresh the flags once the frame job holds the queue
            S_FRAME_LOAD: row_write = step == 5'd0;

            S_FRAME_CHECK: begin
                if (judged_header) begin
                    row_write        = 1'b1;
                    n_flags[F_IN_WR] = 1'b1;
                end
                // A frame is counted at its first command, which always precedes its
                // frame_done. A frame commanded again after a replay is counted already.
                if (judged_first) begin
                    row_write      = 1'b1;
                    n_psn          = c_psn + 8'd1;
                    n_next_request = c_next_request + 8'd1;
                    if (c_behind != 4'd0) n_behind = c_behind - 4'd1;
                    else                  n_frames = c_frames + 7'd1;
                end
            end

            S_FRAME_ADVANCE: begin
                row_write = 1'b1;
                n_head    = c_head + 6'd1;
                n_filled  = c_filled - 7'd1;
            end

            // the record of a work request that ends in a replayed frame exists already
            S_FRAME_RECORD: begin
                row_write        = 1'b1;
                n_flags[F_IN_WR] = 1'b0;
                if (!frame_replayed) begin
                    n_ring_tail  = c_ring_tail + 4'd1;
                    n_ring_count = c_ring_count + 5'd1;
                end
            end

            // a replay resumes at the replay point, or only moves the epoch when the queue
            // has nothing to send again
            S_REPLAY_SET: begin
                row_write = 1'b1;
                n_epoch   = c_epoch + 4'd1;
                if (restore_ok) begin
                    n_head             = 6'd0;
                    n_filled           = 7'd0;
                    n_fetch            = 4'b0001;
                    n_next_request     = restore_request;
                    n_psn              = restore_psn;
                    n_behind           = restore_behind;
                    n_flags[F_IN_WR]   = 1'b1;
                    n_flags[F_RUNNING] = 1'b1;
                    n_flags[F_DESCRIPTOR_ERROR] = 1'b0;
                    // the walk sets the held code again if it finds the fault again
                    if (c_flags[F_DESCRIPTOR_ERROR] && !c_flags[F_FRAME_ERROR])
                        n_code = ERROR_NONE[3:0];
                end
            end

            S_FRAME_RELEASE: begin
                row_write     = 1'b1;
                if (chain_ended && !error_pending) n_flags[F_RUNNING] = 1'b0;
                stop_now      = error_pending && !c_flags[F_FRAME_ERROR] && release_stop;
                stop_code     = error_code;
                stop_consumer = 1'b1;
                if (stop_now && !queue_stopped) n_frames = 7'd0;
                // frames before the error are still unacknowledged, so the queue stays
                // open for their replays and stops at the last of their reports
                if (hold_start) begin
                    n_code                      = error_code;
                    n_flags[F_DESCRIPTOR_ERROR] = 1'b1;
                end
            end

            // The frames before the fault have been acknowledged, so the epoch now drops
            // only the frame in progress, which is never reported. A replayed copy is not
            // counted again, and the reports of its delivered copies may already have
            // taken the count to zero, so the count is never lowered below it.
            S_FRAME_FILLER: begin
                if (filler_drop) begin
                    row_write = 1'b1;
                    n_epoch   = c_epoch + 4'd1;
                    if (c_frames != 7'd0) n_frames = c_frames - 7'd1;
                end
            end

            // A cancelled frame is never reported, and its PSN and label are given back so
            // that a replay of the earlier frames spans only those. This waits for the
            // filler's response to keep the frame count compare out of the row update.
            S_FRAME_RESPONSE: begin
                if (frame_filler && frame_cancelled) begin
                    row_write      = 1'b1;
                    if (c_frames != 7'd0) n_frames = c_frames - 7'd1;
                    n_psn          = c_psn - 8'd1;
                    n_next_request = c_next_request - 8'd1;
                end
            end

            S_BACK_HEAD: begin
                if (!ram_read_q[RECORD_CHAIN]) begin
                    if (back_pop) begin
                        row_write            = 1'b1;
                        n_ring_head          = c_ring_head + 4'd1;
                        n_ring_count         = c_ring_count - 5'd1;
                        n_wr_done            = c_wr_done - 5'd1;
                        n_flags[F_BACK_BUSY] = 1'b1;
                        n_flags[F_BLOCKED]   = 1'b0;
                    end else if (cleanup_ready_held) begin
                        row_write    = 1'b1;
                        n_ring_head  = c_ring_tail;
                        n_ring_count = 5'd0;
                    end else if (c_wr_done == 5'd0) begin
                        row_write            = 1'b1;
                        n_flags[F_BLOCKED]   = 1'b1;
                    end
                end
            end

            S_BACK_CHAIN: begin
                if (row_step) begin
                    row_write    = 1'b1;
                    n_ring_head  = c_ring_head + 4'd6;
                    n_ring_count = c_ring_count - 5'd6;
                end
            end

            S_BACK_RESUME: begin
                if (reread_held_failed && !error_job) begin
                    row_write            = 1'b1;
                    n_wr_done            = 5'd0;
                    n_flags[F_LOST]      = 1'b1;
                    n_flags[F_CLEANUP]   = 1'b1;
                    n_flags[F_BACK_BUSY] = 1'b0;
                    stop_now             = 1'b1;
                    stop_code            = ERROR_DESC_READ[3:0];
                end
            end

            S_BACK_STORE: begin
                if (row_step) begin
                    row_write            = 1'b1;
                    n_flags[F_BACK_BUSY] = remaining != 29'h0;
                end
            end

            // reports still to come for the stopped chain are ignored from here
            S_BACK_FINISH: begin
                row_write              = 1'b1;
                n_flags[F_CLEANUP]     = 1'b0;
                n_flags[F_ERROR_WRITE] = 1'b0;
                n_flags[F_FRAME_ERROR] = 1'b0;
                n_flags[F_LOST]        = 1'b0;
                n_frames               = 7'd0;
                n_wr_done              = 5'd0;
                n_done_next            = c_next_request;
            end

            default: ;
        endcase

        // a queue stops at its first error, a bad START pointer always stops it, and the
        // frames before the error are left to be acknowledged
        if (stop_apply) begin
            row_write          = 1'b1;
            n_code             = stop_held_code;
            n_flags[F_RUNNING] = 1'b0;
            n_flags[F_GEN_DUE] = 1'b1;
            n_flags[F_DESCRIPTOR_ERROR] = 1'b0;
            n_behind           = 4'd0;

            // Frames that a restore had still to command again keep their labels at the
            // transport unit, so the next START numbers past them. With no frame left in
            // the count, a later report of one of them is ignored as well.
            n_next_request     = label_past;
            if (c_frames == 7'd0) n_done_next = label_past;
            if (!stop_held_force) begin
                n_flags[F_CLEANUP]     = 1'b1;
                n_flags[F_ERROR_WRITE] = stop_held_consumer;
            end
        end
    end

    desc_rows queue_rows (
        .clk               (clk),
        .reset             (reset),
        .link_down         (link_down),
        .window            (window),
        .queue             (queue),
        .queue_next        (queue_next),
        .queue_switch      (queue_switch),
        .row_write         (row_write),
        .next_row          (next_row),
        .frame_here        (frame_here),
        .current_row       (current_row),
        .flag_write        (flag_write),
        .flag_settle       (flag_settle),
        .ready_row         (ready_row),
        .need_row          (need_row),
        .near_row          (near_row),
        .back_row          (back_row),
        .clean_row         (clean_row),
        .idle_row          (idle_row),
        .busy_row          (busy_row),
        .settled_row       (settled_row),
        .status_queue      (status_queue),
        .status_generation (status_generation),
        .status_code       (status_code)
    );

    // ------------------------------------------------------------------------
    // RAM and cache addresses
    // ------------------------------------------------------------------------
    logic [5:0]  frame_word;
    logic [5:0]  back_word;

    // The load reads words 18 to 30 and then the table words. The store skips the MAC
    // and queue pair words, which only a take writes, and the table words, which a link
    // writes. The two are kept apart so that the read address carries no store terms.
    logic [5:0] frame_store_word;

    assign frame_word       = step_hot[13] ? W_USE_TABLE_LO : step_hot[14] ? W_USE_TABLE_HI :
                              W_USE_POINTERS + {1'b0, step};
    assign frame_store_word = step_hot[7]  ? W_USE_COUNT    : step_hot[8]  ? W_USE_CHECK_LO :
                              step_hot[9]  ? W_USE_CHECK_HI : step_hot[10] ? W_USE_HOPS :
                              W_USE_POINTERS + {1'b0, step};

    // write-back loads, error entries take the consume side
    always_comb begin
        case (step[2:0])
            3'd0:    back_word = error_job && !error_frame ? W_USE_TABLE_LO : W_BACK_TABLE_LO;
            3'd1:    back_word = error_job && !error_frame ? W_USE_TABLE_HI : W_BACK_TABLE_HI;
            3'd2:    back_word = error_job && !error_frame ? W_USE_POINTERS : W_BACK_POINTERS;
            3'd3:    back_word = W_BACK_REMAINING;
            3'd4:    back_word = W_BACK_INTR_LO;
            3'd5:    back_word = W_BACK_INTR_HI;
            default: back_word = W_BACK_INTR_DATA;
        endcase
    end

    always_comb begin
        ram_read_address = {queue, 3'b000, copy_source(step)};
        case (state)
            S_FETCH_READ:      ram_read_address = {queue, W_FETCH_TABLE_LO + {1'b0, step}};
            S_LINK_READ:       ram_read_address = {queue, W_FETCH_CHECK_LO + {1'b0, step}};
            S_FRAME_LOAD:      ram_read_address = {queue, frame_word};
            S_BACK_START:      ram_read_address = {queue, W_RING, c_ring_head};
            S_BACK_CHAIN:      ram_read_address = {queue, W_RING, c_ring_head + step[3:0]};
            S_BACK_LOAD:       ram_read_address = {queue, back_word};
            default: ;
        endcase
    end

    // the write port is registered, every word is read back three or more cycles later
    logic        write_next;
    logic [9:0]  write_address_next;
    logic [35:0] write_data_next;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) ram_write <= 1'b0;
        else       ram_write <= write_next;
    end

    always_ff @(posedge clk) begin
        ram_write_address <= write_address_next;
        ram_write_data    <= write_data_next;
    end

    always_comb begin
        write_next         = 1'b0;
        write_address_next = {queue, W_DOOR_TABLE_LO + {1'b0, step}};
        case (state)
            S_DOOR: write_next = 1'b1;

            S_TAKE: begin
                write_next         = 1'b1;
                write_address_next = {queue, copy_target(step, stage_tail)};
            end

            S_FETCH_ISSUE: begin
                write_next         = host_open;
                write_address_next = {queue, W_FETCH_POINTERS};
            end

            S_LINK_WRITE: begin
                write_next = step[2:0] < 3'd4 || link_moved;
                case (step[2:0])
                    3'd0:    write_address_next = {queue, W_FETCH_TABLE_LO};
                    3'd1:    write_address_next = {queue, W_FETCH_TABLE_HI};
                    3'd2:    write_address_next = {queue, W_FETCH_POINTERS};
                    3'd3:    write_address_next = {queue, W_FETCH_HOPS};
                    3'd4:    write_address_next = {queue, W_FETCH_CHECK_LO};
                    default: write_address_next = {queue, W_FETCH_CHECK_HI};
                endcase
            end

            S_FRAME_LINK: begin
                write_next         = 1'b1;
                write_address_next = {queue, step[0] ? W_USE_TABLE_HI : W_USE_TABLE_LO};
            end

            S_FRAME_RECORD: begin
                write_next         = 1'b1;
                write_address_next = {queue, W_RING, c_ring_tail};
            end

            S_FRAME_STORE: begin
                write_next         = 1'b1;
                write_address_next = {queue, frame_store_word};
            end

            // a chain record holds the doorbell words 0, 1, 2, 5, 6 and 7
            S_BACK_CHAIN: begin
                write_next = step[4:1] != 4'b0000;
                case (step[3:0])
                    4'd2:    write_address_next = {queue, W_BACK_TABLE_LO};
                    4'd3:    write_address_next = {queue, W_BACK_TABLE_HI};
                    4'd4:    write_address_next = {queue, W_BACK_POINTERS};
                    4'd5:    write_address_next = {queue, W_BACK_INTR_LO};
                    4'd6:    write_address_next = {queue, W_BACK_INTR_HI};
                    4'd7:    write_address_next = {queue, W_BACK_INTR_DATA};
                    default: write_address_next = {queue, W_BACK_REMAINING};
                endcase
            end

            S_BACK_HEAD: begin
                write_next         = back_pop;
                write_address_next = {queue, W_BACK_REMAINING};
            end

            S_REPLAY_COPY: begin
                write_next         = step >= 5'd2;
                write_address_next = {queue, restore_target(step)};
            end

            S_BACK_STORE: begin
                write_next = 1'b1;
                case (step[1:0])
                    2'd0:    write_address_next = {queue, W_BACK_TABLE_LO};
                    2'd1:    write_address_next = {queue, W_BACK_TABLE_HI};
                    2'd2:    write_address_next = {queue, W_BACK_POINTERS};
                    default: write_address_next = {queue, W_BACK_REMAINING};
                endcase
            end

            default: ;
        endcase
    end

    // Write data is an AND-OR of one-hot state and step terms. A binary step decoded
    // inside a priority multiplexer of about thirty sources gave nine LUT levels.
    logic [35:0] take_word, chain_word;
    logic        take_chain;

    assign take_chain = |step_hot[19:14];
    assign take_word  = step_hot[7] || step_hot[22] ? {20'h0001, 16'h0001} :  // power 1, hops 1
                        |step_hot[1:0] || step_hot[13] ? 36'h0 : {take_chain, ram_read_q[34:0]};
    assign chain_word = step_hot[8] ? 36'h0 : ram_read_q;

    function automatic logic [35:0] gate(input logic select, input logic [35:0] data);
        gate = {36{select}} & data;
    endfunction

    logic door, link, store, back;
    assign door  = state == S_DOOR;
    assign link  = state == S_LINK_WRITE;
    assign store = state == S_FRAME_STORE;
    assign back  = state == S_BACK_STORE;

    assign write_data_next =
        // doorbell
        gate(door && step_hot[0], {4'h0, stage_table[31:0]}) |
        gate(door && step_hot[1], {4'h0, stage_table[63:32]}) |
        gate(door && step_hot[2], {4'h0, stage_queue_pair, stage_control, stage_last,
                                   stage_first}) |
        gate(door && step_hot[3], {4'h0, stage_mac[31:0]}) |
        gate(door && step_hot[4], {4'h0, stage_queue_pair, stage_mac[47:32]}) |
        gate(door && step_hot[5], {4'h0, stage_interrupt_addr[31:0]}) |
        gate(door && step_hot[6], {4'h0, stage_interrupt_addr[63:32]}) |
        gate(door && step_hot[7], {4'h0, stage_interrupt_data}) |
        // take and chain record copies
        gate(state == S_TAKE, take_word) |
        gate(state == S_BACK_CHAIN, chain_word) |
        gate(state == S_BACK_HEAD, {7'h0, ram_read_q[28:0]}) |
        // fetch and walk
        gate(state == S_FETCH_ISSUE, {22'h0, fetch_last, fetch_index + {3'b0, plan_count}}) |
        gate(link && step_hot[0], {4'h0, link_next[31:0]}) |
        gate(link && step_hot[1], {4'h0, link_next[63:32]}) |
        gate(link && step_hot[2], {22'h0, link_last[6:0], 7'd0}) |
        gate(link && step_hot[3], {4'h0, power, hops}) |
        gate(link && step_hot[4], {4'h0, link_next[31:0]}) |
        gate(link && step_hot[5], {4'h0, link_next[63:32]}) |
        // frame job
        gate(state == S_FRAME_LINK && step_hot[0], {4'h0, next_table[31:0]}) |
        gate(state == S_FRAME_LINK && step_hot[1], {4'h0, next_table[63:32]}) |
        gate(state == S_FRAME_RECORD, {7'h0, count}) |
        gate(store && step_hot[0], {12'h0, error_done, error_id, use_control, use_last,
                                    use_index}) |
        gate(store && !step_hot[0], point_write_data) |
        // restore of a replay point
        gate(state == S_REPLAY_COPY, restore_word) |
        // write-back position
        gate(back && step_hot[0], {4'h0, back_table[31:0]}) |
        gate(back && step_hot[1], {4'h0, back_table[63:32]}) |
        gate(back && step_hot[2], {20'h0, back_control, back_last, back_index}) |
        gate(back && step_hot[3], {7'h0, remaining});

    always_comb begin
        if (state == S_FRAME_CACHE)
            cache_read_address = {queue, c_head, step[0]};
        else
            cache_read_address = {queue, retire_held_entry + {2'b0, retire_held_count} - 6'd1, 1'b1};
    end

    // ------------------------------------------------------------------------
    // Slot and scheduler outputs
    // ------------------------------------------------------------------------
    logic response_ready_job, reread_job, fetch_job, frame_resume, frame_start;

    logic [3:0] job_next;
    logic [3:0] job_next_queue;

    // job priority: completions first, then START, then work that frees resources
    always_comb begin
        job_next       = JOB_NONE;
        job_next_queue = 4'd0;
        if (done_any) begin
            job_next       = JOB_DONE;
            job_next_queue = done_head[3:0];
        end else if (start_valid) begin
            job_next       = JOB_START;
            job_next_queue = start_queue;
        end else if (response_ready_job) begin
            job_next       = JOB_RESPONSE;
            job_next_queue = frame_queue;
        end else if (retire_any) begin
            job_next       = JOB_RETIRE;
            job_next_queue = retire_queue;
        end else if (reread_job) begin
            job_next       = JOB_REREAD;
            job_next_queue = back_queue;
        end else if (replay_any) begin
            job_next       = JOB_REPLAY;
            job_next_queue = replay_pick;
        end else if (take_any) begin
            job_next       = JOB_TAKE;
            job_next_queue = take_pick;
        end else if (fetch_job) begin
            job_next       = JOB_FETCH;
            job_next_queue = fetch_pick;
        end else if (frame_resume) begin
            job_next       = JOB_RESUME;
            job_next_queue = frame_queue;
        end else if (frame_start) begin
            job_next       = JOB_FRAME;
            job_next_queue = grant_queue;
        end else if (!back_waiting && back_any) begin
            job_next       = JOB_BACK;
            job_next_queue = back_pick;
        end
    end

    assign start_ready = state == S_DISPATCH && job == JOB_START;

    logic [15:0] start_fenced;
    assign start_fenced = start_ready ? start_hot : 16'h0;
    assign start_busy  = start_active;
    assign grant_taken = state == S_DISPATCH && job == JOB_FRAME && grant_valid &&
                         grant_queue == job_queue && grant_held_ready && link_up;

    assign response_ready_job = frame_wait == WAIT_RESPONSE && response_held && !point_active;
    assign reread_job         = back_waiting && reread_held;
    // A queue holding fewer than 16 descriptors, cached or in flight, is picked before the
    // deeper refills, and only it may take the last free fetch slot, so a queue that has
    // just started is not held behind the refills of queues that still hold descriptors.
    assign fetch_job          = fetch_any && free_any && (fetch_near || free_spare);
    assign frame_resume       = frame_wait == WAIT_FILL && frame_poke;
    // The grant is checked again in S_DISPATCH, so a grant held from the cycle before is
    // enough to choose the frame job.
    logic grant_ready_held;
    always_ff @(posedge clk) grant_ready_held <= grant_valid && queue_ready[grant_queue];
    assign frame_start        = !frame_active && grant_ready_held;

    assign fetch_open   = state == S_FETCH_ISSUE && host_open;
    assign fetch_queue  = queue;
    assign fetch_entry  = c_head + c_filled[5:0] + c_reserved[5:0];
    assign fetch_count  = plan_count;
    assign fetch_word   = {fetch_window, 1'b0};
    assign fetch_link   = plan_last;
    assign fetch_after  = c_reserved != 7'd0;
    assign fetch_before = c_last_slot;

    assign retire_take      = (state == S_RETIRE &&
                               (retire_discard || retire_held_failed || !retire_held_link)) ||
                              state == S_RETIRE_DONE;
    assign retire_take_slot = retire_held_slot;

    assign reread_open  = state == S_BACK_REREAD && host_open;
    assign reread_word  = {back_table[8:5] + reread_first[3:0], 1'b0};
    assign reread_count = reread_total;

    // every table-end and error interrupt is offered to the moderation unit, which
    // answers whether the engine writes it now
    assign interrupt_valid  = state == S_BACK_INTERRUPT && host_open;
    assign interrupt_queue  = queue;
    assign interrupt_error  = error_job;
    assign interrupt_masked = back_control[1];

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state              <= S_SWEEP;
            queue              <= 4'd15;
            queue_hot          <= 16'h8000;
            sweep_first        <= 1'b1;
            step               <= 5'd0;
            step_hot           <= 23'h1;
            read_back          <= 1'b0;
            read_back_step     <= 4'd0;
            read_valid         <= 1'b0;
            read_valid_step    <= 4'd0;
            sweep_reset        <= 1'b1;
            fenced             <= 16'h0;
            running            <= 16'h0;
            pending            <= 16'h0;
            stopped            <= 16'h0;
            rejected           <= 16'h0;
            replay_wanted      <= 16'h0;
            start_rejected     <= 1'b0;
            frame_active       <= 1'b0;
            frame_queue        <= 4'd0;
            frame_hot          <= 16'h0;
            frame_wait         <= WAIT_NONE;
            frame_poke         <= 1'b0;
            frame_started      <= 1'b0;
            frame_filler       <= 1'b0;
            frame_cancelled    <= 1'b0;
            chain_ended        <= 1'b0;
            error_pending      <= 1'b0;
            error_done         <= 1'b0;
            error_code         <= ERROR_NONE[3:0];
            end_of_frame       <= 1'b0;
            record_pending     <= 1'b0;
            response_held      <= 1'b0;
            response_bytes     <= 13'd0;
            response_end       <= 1'b0;
            segment_valid      <= 1'b0;
            back_waiting       <= 1'b0;
            back_queue         <= 4'd0;
            error_job          <= 1'b0;
            error_frame        <= 1'b0;
            reread_held        <= 1'b0;
            reread_held_failed <= 1'b0;
            entry              <= 5'd0;
            job                <= JOB_NONE;
            job_queue          <= 4'd0;
            stage_tail         <= 4'd0;
            take_after_door    <= 1'b0;
            start_active       <= 1'b0;
            retire_discard     <= 1'b0;
            stop_held_force    <= 1'b0;
            stop_held_code     <= ERROR_NONE[3:0];
            stop_held_consumer <= 1'b0;
            stop_held_allowed  <= 1'b0;
            host_request_valid <= 1'b0;
            request_valid      <= 1'b0;
            fence_done         <= 1'b0;
            for (int q = 0; q < 16; q++) epoch[q] <= 4'h0;
            epoch_step         <= 1'b0;
            epoch_hot          <= 16'h0;
        end else begin
            // The replay epoch moves one cycle after S_REPLAY_SET or a dropped filler, from
            // registered copies, because the queue decode sits far from the epoch registers.
            // No frame of the queue reaches the transport unit in that cycle.
            epoch_step <= !link_down && (state == S_REPLAY_SET || filler_drop);
            epoch_hot  <= queue_hot;
            for (int q = 0; q < 16; q++)
                if (epoch_step && epoch_hot[q]) epoch[q] <= epoch[q] + 4'd1;

            start_rejected <= 1'b0;
            read_back       <= 1'b0;
            read_back_step  <= step[3:0];
            read_valid      <= read_back;
            read_valid_step <= read_back_step;
            queue           <= queue_next;
            queue_hot       <= 16'h1 << queue_next;
            fence_done     <= !link_up && state == S_IDLE && slots_empty && !host_request_valid &&
                              !request_valid &&
                              !segment_valid && !frame_active && !back_waiting;

            // handshakes that complete outside the sequencer
            if (host_request_valid && host_request_ready) host_request_valid <= 1'b0;
            if (request_valid && (!host_request_valid || host_request_ready)) begin
                host_request_valid   <= 1'b1;
                request_valid        <= 1'b0;
            end
            if (segment_valid && segment_ready) segment_valid <= 1'b0;
            if (response_valid) begin
                response_held  <= 1'b1;
                response_bytes <= response_consumed;
                response_end   <= response_frame_end;
            end
            if (reread_done) begin
                reread_held        <= 1'b1;
                reread_held_failed <= reread_failed;
            end

            if (stop_now) begin
                stop_held_allowed  <= stop_force || !queue_stopped;
                stop_held_force    <= stop_force;
                stop_held_code     <= stop_code;
                stop_held_consumer <= stop_consumer;
            end
            // a queue error drops the held doorbell
            if (stop_apply) begin
                for (int q = 0; q < 16; q++) begin
                    if (queue_hot[q]) begin
                        running[q] <= 1'b0;
                        stopped[q] <= 1'b1;
                        pending[q] <= 1'b0;
                    end
                end
                if (frame_active && frame_queue == queue) frame_poke <= 1'b1;
            end

            if (link_down) begin
                // fence: stop every queue and rebuild every row. A queue whose walk has
                // ended still shows RUNNING until its done status is written, so it is
                // fenced as well.
                for (int q = 0; q < 16; q++)
                    if (shown_running[q] || pending[q] || start_fenced[q]) stopped[q] <= 1'b1;
                fenced             <= shown_running | pending | start_fenced;
                // A START taken in this cycle counts as executed before the fence. On a
                // pending queue it is still rejected, any other is fenced with its queue.
                // The register access waits for the sweep, so it sees the LINK_DOWN code.
                if (start_ready) begin
                    start_active <= 1'b1;
                    if (start_held_pending) begin
                        rejected       <= rejected | start_hot;
                        start_rejected <= 1'b1;
                    end else begin
                        rejected       <= rejected & ~start_hot;
                    end
                end
                running            <= 16'h0;
                pending            <= 16'h0;
                frame_active       <= 1'b0;
                frame_hot          <= 16'h0;
                frame_wait         <= WAIT_NONE;
                response_held      <= 1'b0;
                segment_valid      <= 1'b0;
                back_waiting       <= 1'b0;
                reread_held        <= 1'b0;
                host_request_valid <= 1'b0;
                request_valid      <= 1'b0;
                // a fence during the reset sweep restarts it and keeps its codes
                if (state != S_SWEEP) sweep_reset <= 1'b0;
                sweep_first        <= 1'b0;
                state              <= S_SWEEP;
            end else begin
                case (state)
                    // after reset the first cycle only loads row 0
                    S_SWEEP: begin
                        sweep_first <= 1'b0;
                        if (sweep_reset && sweep_active && !sweep_first && !board_sweep)
                            stopped <= stopped | queue_hot;
                        if (queue == 4'd15 && !sweep_first) begin
                            sweep_reset <= 1'b0;
                            state       <= S_IDLE;
                        end
                    end

                    // the job is chosen here and started in S_DISPATCH, and the cycle after a
                    // row write waits for its flags
                    S_IDLE: begin
                        step         <= 5'd0;
                        step_hot     <= 23'h1;
                        entry        <= 5'd0;
                        start_active <= 1'b0;
                        job          <= job_next;
                        if (!flag_write && !flag_settle && job_next != JOB_NONE) begin
                            job_queue <= job_next_queue;
                            state     <= S_DISPATCH;
                        end
                    end

                    S_DISPATCH: begin
                        state <= S_IDLE;
                        case (job)
                            JOB_DONE: state <= S_DONE_CHECK;
                            JOB_START: begin
                                if (start_held_pending) begin
                                    rejected        <= rejected | start_hot;
                                    start_rejected  <= 1'b1;
                                end else if (start_held_open) begin
                                    rejected        <= rejected & ~start_hot;
                                    start_active    <= 1'b1;
                                    if (start_held_bad) begin
                                        state <= S_START_BAD;
                                    end else begin
                                        running         <= running | start_hot;
                                        stopped         <= stopped & ~start_hot;
                                        take_after_door <= 1'b1;
                                        state           <= S_DOOR;
                                    end
                                end else begin
                                    pending             <= pending | start_hot;
                                    rejected            <= rejected & ~start_hot;
                                    start_active        <= 1'b1;
                                    take_after_door     <= 1'b0;
                                    state               <= S_DOOR;
                                end
                            end
                            JOB_RESPONSE: state <= S_FRAME_RESPONSE;
                            JOB_RETIRE:   state <= S_RETIRE_CHECK;
                            JOB_REREAD:   state <= S_BACK_RESUME;
                            JOB_REPLAY:   state <= S_REPLAY_CHECK;
                            JOB_TAKE:     state <= S_TAKE;
                            JOB_FETCH: begin
                                state         <= S_FETCH_READ;
                            end
                            JOB_RESUME:   state <= S_FRAME_NEXT;
                            JOB_FRAME: begin
                                // the scheduler holds its grant, so this is the chosen queue
                                if (grant_taken) begin
                                    frame_active  <= 1'b1;
                                    frame_queue   <= job_queue;
                                    frame_hot     <= 16'h1 << job_queue;
                                    frame_started <= 1'b0;
                                    chain_ended   <= 1'b0;
                                    error_pending <= 1'b0;
                                    error_done    <= 1'b0;
                                    frame_filler  <= 1'b0;
                                    frame_cancelled <= 1'b0;
                                    state         <= S_FRAME_LOAD;
                                end
                            end
                            JOB_BACK: begin
                                error_job    <= 1'b0;
                                state        <= S_BACK_START;
                            end
                            default: state <= S_IDLE;
                        endcase
                    end

                    S_DONE_CHECK: state <= S_DONE;

                    S_DONE: begin
                        if (frame_active && frame_queue == queue) frame_poke <= 1'b1;
                        state <= S_IDLE;
                    end

                    // ----------------------------------------------------------------
                    // START and take
                    // ----------------------------------------------------------------
                    S_DOOR: begin
                        step <= step + 5'd1;
                        step_hot <= {step_hot[21:0], 1'b0};
                        if (step == 5'd7) begin
                            step  <= 5'd0;
                            step_hot <= 23'h1;
                            state <= take_after_door ? S_TAKE : S_IDLE;
                        end
                    end

                    // the doorbell pointers arrive at step 2 and decide the take at step 3
                    S_TAKE: begin
                        step <= step + 5'd1;
                        step_hot <= {step_hot[21:0], 1'b0};
                        if (row_step) begin
                            stage_tail     <= c_ring_tail;
                            pending <= pending & ~queue_hot;
                            if (take_bad) begin
                                state <= S_START_BAD;
                            end else begin
                                running <= running | queue_hot;
                                stopped <= stopped & ~queue_hot;
                            end
                        end
                        if (step == 5'd22) state <= S_IDLE;
                    end

                    S_START_BAD: state <= S_IDLE;

                    // ----------------------------------------------------------------
                    // Replay
                    // ----------------------------------------------------------------
                    S_REPLAY_CHECK: begin
                        if (!(frame_active && frame_queue == queue) && c_reserved == 7'd0) begin
                            for (int q = 0; q < 16; q++)
                                if (queue_hot[q]) replay_wanted[q] <= 1'b0;
                            state <= S_REPLAY_SPAN;
                        end else begin
                            state <= S_IDLE;
                        end
                    end

                    S_REPLAY_SPAN: state <= S_REPLAY_JUDGE;

                    S_REPLAY_JUDGE: begin
                        step     <= 5'd0;
                        step_hot <= 23'h1;
                        state    <= restore_fits ? S_REPLAY_COPY : S_REPLAY_SET;
                    end

                    S_REPLAY_COPY: begin
                        step     <= step + 5'd1;
                        step_hot <= {step_hot[21:0], 1'b0};
                        if (step == 5'd20) state <= S_REPLAY_SET;
                    end

                    S_REPLAY_SET: begin
                        for (int q = 0; q < 16; q++)
                            if (queue_hot[q] && restore_ok) running[q] <= 1'b1;
                        state <= S_IDLE;
                    end

                    // ----------------------------------------------------------------
                    // Descriptor fetch
                    // ----------------------------------------------------------------
                    S_FETCH_READ: begin
                        read_back <= 1'b1;
                        step      <= step + 5'd1;
                        step_hot  <= {step_hot[21:0], 1'b0};
                        if (step == 5'd2) state <= S_FETCH_WAIT;
                    end

                    S_FETCH_WAIT: if (!read_back && !read_valid) state <= S_FETCH_BOUND;

                    S_FETCH_BOUND: state <= S_FETCH_PLAN;

                    S_FETCH_PLAN: state <= S_FETCH_ISSUE;

                    S_FETCH_ISSUE: begin
                        if (host_open) begin
                            request_valid        <= 1'b1;
                            state                <= S_IDLE;
                        end
                    end

                    // ----------------------------------------------------------------
                    // Fetch retirement and chain walk
                    // ----------------------------------------------------------------
                    // a queue that stopped or already failed a fetch drops what arrives
                    S_RETIRE_CHECK: begin
                        retire_discard <= !queue_running || c_fetch[1];
                        state          <= S_RETIRE;
                    end

                    S_RETIRE: begin
                        step <= 5'd0;
                        step_hot <= 23'h1;
                        if (row_write) begin
                            if (frame_active && frame_queue == queue) frame_poke <= 1'b1;
                            state <= S_IDLE;
                        end else begin
                            state <= S_LINK_CACHE;
                        end
                    end

                    S_LINK_CACHE: state <= S_LINK_CHECK;

                    S_LINK_CHECK: state <= S_LINK_DECIDE;

                    // a bad link descriptor is left for the frame job to report
                    // a loop is checked before a bad pointer, which then ends the walk
                    S_LINK_DECIDE: begin
                        if (link_magic != DESCRIPTOR_MAGIC || !link_next_valid) begin
                            state <= S_RETIRE_DONE;
                        end else begin
                            state <= S_LINK_READ;
                        end
                    end

                    S_LINK_READ: begin
                        read_back <= 1'b1;
                        step      <= step + 5'd1;
                        step_hot  <= {step_hot[21:0], 1'b0};
                        if (step == 5'd2) state <= S_LINK_WAIT;
                    end

                    S_LINK_WAIT: begin
                        step <= 5'd0;
                        step_hot <= 23'h1;
                        if (!read_back && !read_valid) state <= S_LINK_WALK;
                    end

                    S_LINK_WALK: state <= link_loop || link_bad ? S_RETIRE_DONE :
                                                                                S_LINK_WRITE;

                    S_LINK_WRITE: begin
                        step <= step + 5'd1;
                        step_hot <= {step_hot[21:0], 1'b0};
                        if (step == 5'd5) state <= S_RETIRE_DONE;
                    end

                    S_RETIRE_DONE: begin
                        if (frame_active && frame_queue == queue) frame_poke <= 1'b1;
                        state <= S_IDLE;
                    end

                    // ----------------------------------------------------------------
                    // Frame job
                    // ----------------------------------------------------------------
                    S_FRAME_LOAD: begin
                        read_back <= 1'b1;
                        step      <= step + 5'd1;
                        step_hot  <= {step_hot[21:0], 1'b0};
                        if (step == 5'd14) state <= S_FRAME_LOAD_WAIT;
                    end

                    S_FRAME_LOAD_WAIT: if (!read_back && !read_valid) state <= S_FRAME_NEXT;

                    S_FRAME_NEXT: begin
                        step       <= 5'd0;
                        step_hot   <= 23'h1;
                        frame_poke <= 1'b0;
                        frame_wait <= WAIT_NONE;
                        if (!queue_running) begin
                            state <= frame_started ? S_FRAME_FILLER : S_FRAME_RELEASE;
                        end else if (error_pending) begin
                            state <= S_FRAME_FILLER;
                        end else if (c_filled == 7'd0) begin
                            if (fetch_finished) begin
                                if (c_fetch[1]) begin
                                    error_pending <= 1'b1;
                                    error_code    <= ERROR_DESC_READ[3:0];
                                    state         <= frame_started ? S_FRAME_FILLER : S_FRAME_STORE;
                                end else begin
                                    chain_ended <= 1'b1;
                                    state       <= S_FRAME_STORE;
                                end
                            end else if (!frame_started) begin
                                state <= S_FRAME_STORE;
                            end else begin
                                frame_wait <= WAIT_FILL;
                                state      <= S_IDLE;
                            end
                        end else begin
                            state <= S_FRAME_CACHE;
                        end
                    end

                    S_FRAME_CACHE: begin
                        step <= step + 5'd1;
                        step_hot <= {step_hot[21:0], 1'b0};
                        if (step == 5'd1) state <= S_FRAME_CACHE_WAIT;
                    end

                    S_FRAME_CACHE_WAIT: state <= S_FRAME_SUM;

                    S_FRAME_SUM: state <= S_FRAME_JUDGE;

                    S_FRAME_JUDGE: state <= S_FRAME_CHECK;

                    S_FRAME_CHECK: begin
                        step           <= 5'd0;
                        step_hot       <= 23'h1;
                        end_of_frame   <= 1'b0;
                        record_pending <= 1'b0;
                        if (judged_error) begin
                            error_pending <= 1'b1;
                            error_code    <= judged_code;
                            state         <= frame_started ? S_FRAME_FILLER : S_FRAME_STORE;
                        end else if (is_header) begin
                            state <= S_FRAME_ADVANCE;
                        end else begin
                            segment_valid <= 1'b1;
                            frame_wait    <= WAIT_RESPONSE;
                            state         <= S_IDLE;
                        end
                    end

                    S_FRAME_RESPONSE: begin
                        response_held <= 1'b0;
                        frame_wait    <= WAIT_NONE;
                        frame_started <= 1'b1;
                        end_of_frame  <= response_end;
                        if (frame_filler) begin
                            state <= S_FRAME_END;
                        end else if (response_segment_end) begin
                            record_pending <= response_message_end;
                            state          <= S_FRAME_ADVANCE;
                        end else begin
                            state <= response_end ? S_FRAME_END : S_FRAME_NEXT;
                        end
                    end

                    S_FRAME_ADVANCE: begin
                        step <= 5'd0;
                        step_hot <= 23'h1;
                        if (walk_error) begin
                            // a completed work request is recorded first, an open frame closed
                            error_pending <= 1'b1;
                            error_code    <= c_fetch[3:2] == WALK_LOOP ? ERROR_CHAIN_LOOP[3:0] :
                                                                         ERROR_BAD_POINTER[3:0];
                            error_done    <= record_pending;
                            state         <= record_pending ? S_FRAME_RECORD :
                                             end_of_frame   ? S_FRAME_END :
                                             frame_started  ? S_FRAME_FILLER : S_FRAME_STORE;
                        end else if (at_last && next_valid) begin
                            state <= S_FRAME_LINK;
                        end else begin
                            if (at_last) chain_ended <= 1'b1;
                            state <= record_pending ? S_FRAME_RECORD :
                                     end_of_frame ? S_FRAME_END : S_FRAME_NEXT;
                        end
                    end

                    S_FRAME_LINK: begin
                        step <= step + 5'd1;
                        step_hot <= {step_hot[21:0], 1'b0};
                        if (step == 5'd1)
                            state <= record_pending ? S_FRAME_RECORD :
                                     end_of_frame ? S_FRAME_END : S_FRAME_NEXT;
                    end

                    S_FRAME_RECORD: begin
                        record_pending <= 1'b0;
                        state          <= end_of_frame || error_pending ? S_FRAME_END : S_FRAME_NEXT;
                    end

                    S_FRAME_END: begin
                        step  <= 5'd0;
                        step_hot <= 23'h1;
                        state <= S_FRAME_STORE;
                    end

                    S_FRAME_STORE: begin
                        step <= step + 5'd1;
                        step_hot <= {step_hot[21:0], 1'b0};
                        if (step == 5'd10) state <= S_FRAME_RELEASE;
                    end

                    S_FRAME_RELEASE: begin
                        frame_active <= 1'b0;
                        frame_hot    <= 16'h0;
                        frame_wait   <= WAIT_NONE;
                        if (chain_ended && !error_pending) running <= running & ~queue_hot;
                        state <= S_IDLE;
                    end

                    // an error inside a frame first closes it with a one-byte request
                    S_FRAME_FILLER: begin
                        if (filler_yield) error_pending <= 1'b0;
                        frame_cancelled <= filler_cancel;
                        frame_filler  <= 1'b1;
                        segment_valid <= 1'b1;
                        frame_wait    <= WAIT_RESPONSE;
                        state         <= S_IDLE;
                    end

                    // ----------------------------------------------------------------
                    // Status write-back
                    // ----------------------------------------------------------------
                    S_BACK_START: begin
                        step <= 5'd0;
                        step_hot <= 23'h1;
                        if (c_flags[F_BACK_BUSY]) begin
                            state <= S_BACK_LOAD;
                        end else if (c_ring_count != 5'd0) begin
                            read_back <= 1'b1;
                            state     <= S_BACK_HEAD_WAIT;
                        end else if (cleanup_ready_now && c_flags[F_ERROR_WRITE]) begin
                            error_job   <= 1'b1;
                            error_frame <= c_flags[F_FRAME_ERROR];
                            state       <= S_BACK_LOAD;
                        end else if (cleanup_ready_now) begin
                            state <= S_BACK_FINISH;
                        end else begin
                            state <= S_IDLE;
                        end
                    end

                    S_BACK_HEAD_WAIT: state <= S_BACK_HEAD;

                    S_BACK_HEAD: begin
                        step <= 5'd0;
                        step_hot <= 23'h1;
                        if (ram_read_q[RECORD_CHAIN]) begin
                            state <= S_BACK_CHAIN;
                        end else if (c_wr_done != 5'd0) begin
                            state <= S_IDLE;
                        end else if (cleanup_ready_held) begin
                            // records of work requests that never completed are dropped
                            error_job   <= c_flags[F_ERROR_WRITE];
                            error_frame <= c_flags[F_FRAME_ERROR];
                            state       <= c_flags[F_ERROR_WRITE] ? S_BACK_LOAD : S_BACK_FINISH;
                        end else begin
                            state <= S_IDLE;
                        end
                    end

                    S_BACK_CHAIN: begin
                        step <= step + 5'd1;
                        step_hot <= {step_hot[21:0], 1'b0};
                        if (row_step) state <= S_IDLE;
                    end

                    S_BACK_LOAD: begin
                        read_back <= 1'b1;
                        step      <= step + 5'd1;
                        step_hot  <= {step_hot[21:0], 1'b0};
                        if (step == 5'd6) state <= S_BACK_LOAD_WAIT;
                    end

                    S_BACK_LOAD_WAIT: begin
                        step <= 5'd0;
                        step_hot <= 23'h1;
                        if (!read_back && !read_valid)
                            state <= !error_job ? S_BACK_BOUND :
                                     error_frame ? S_BACK_REREAD : S_BACK_ERROR;
                    end

                    S_BACK_BOUND: state <= S_BACK_PLAN;

                    S_BACK_PLAN: begin
                        entry <= 5'd0;
                        state <= S_BACK_DECIDE;
                    end

                    S_BACK_DECIDE: begin
                        entry <= 5'd0;
                        state <= back_control[0] || plan_includes_last ? S_BACK_REREAD : S_BACK_ADVANCE;
                    end

                    S_BACK_REREAD: begin
                        if (host_open) begin
                            request_valid        <= 1'b1;
                            back_waiting         <= 1'b1;
                            back_queue           <= queue;
                            reread_held          <= 1'b0;
                            state                <= S_IDLE;
                        end
                    end

                    S_BACK_RESUME: begin
                        back_waiting <= 1'b0;
                        reread_held  <= 1'b0;
                        // a failed re-read of an error entry's header drops that entry
                        state        <= error_job ? (reread_held_failed ? S_BACK_FINISH : S_BACK_ERROR) :
                                        reread_held_failed ? S_IDLE : S_BACK_ENTRY;
                    end

                    S_BACK_ENTRY: begin
                        if (!entry_wanted || host_open) begin
                            if (entry_wanted) begin
                                request_valid        <= 1'b1;
                            end
                            entry <= entry + 5'd1;
                            if (entry_final)
                                state <= plan_includes_last && !back_control[1] ? S_BACK_INTERRUPT :
                                                                                  S_BACK_ADVANCE;
                        end
                    end

                    S_BACK_INTERRUPT: begin
                        if (host_open && interrupt_ready) begin
                            request_valid        <= !interrupt_hold;
                            state                <= error_job ? S_BACK_FINISH : S_BACK_ADVANCE;
                        end
                    end

                    S_BACK_ADVANCE: begin
                        step  <= 5'd0;
                        step_hot <= 23'h1;
                        state <= S_BACK_STORE;
                    end

                    S_BACK_STORE: begin
                        step <= step + 5'd1;
                        step_hot <= {step_hot[21:0], 1'b0};
                        if (row_step) state <= S_IDLE;
                    end

                    S_BACK_ERROR: begin
                        if (host_open) begin
                            // a suppressed error interrupt still clears the held ones
                            request_valid        <= 1'b1;
                            state                <= S_BACK_INTERRUPT;
                        end
                    end

                    S_BACK_FINISH: state <= S_IDLE;

                    S_STOP: state <= S_IDLE;

                    default: state <= S_IDLE;
                endcase
                if (stop_now) state <= S_STOP;
            end

            // a request that arrives while its queue is restored asks for another restore,
            // and one for a held frame's queue wakes the frame job
            if (link_down)         replay_wanted <= 16'h0;
            else if (replay_valid) replay_wanted[replay_queue] <= 1'b1;
            if (replay_valid && frame_active && frame_queue == replay_queue && !link_down)
                frame_poke <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Datapath registers
    // ------------------------------------------------------------------------
    // Whether a response ends the segment and the message, compared one cycle ahead: the
    // response waits at least two cycles for its job, and the offsets and lengths change
    // only in frame states.
    always_ff @(posedge clk) begin
        response_segment_end <= segment_offset + {15'h0, response_bytes} == length;
        response_message_end <= message_offset + {15'h0, response_bytes} == segment_message_length;
    end

    // the next table is compared with the checkpoint in halves as the checkpoint is read
    assign link_loop = link_same_lo && link_same_hi;

    assign capture_link = {1'b0, capture_position} == reread_total - 5'd1;

    // the state RAM output is registered once more because the EBR has no output register here
    always_ff @(posedge clk) ram_read_q <= ram_read_data;

    always_ff @(posedge clk) begin
        if (capture_valid && capture_enable[4]) captured_id[capture_position] <= capture_data[38:32];
    end

    always_ff @(posedge clk) begin
        // loaded in every idle cycle, so the last one before S_DISPATCH holds the job's entry
        if (state == S_IDLE) done_entry <= done_head[16:4];
        // Labels below the oldest unreported frame belong to frames from before the last
        // fence or error, which are ignored.
        // The stop of S_DONE is decided here as well. Neither the row nor the stopped flags
        // change between S_DONE_CHECK and S_DONE.
        if (state == S_DONE_CHECK) begin
            done_live      <= !done_gap[7];
            done_counts    <= !done_gap[7] && done_entry[16:13] == 4'd0 && c_frames != 7'd0;
            done_before    <= done_gap[6:0];
            done_replace   <= done_replace_c;
            done_stop      <= !done_gap[7] && !queue_stopped &&
                              (done_replace_c ? done_gap[6:0] == 7'd0 :
                                                ((c_flags[F_FRAME_ERROR] || c_flags[F_DESCRIPTOR_ERROR]) &&
                                                 c_frames == 7'd1) || done_boundary_c);
            done_boundary  <= !done_gap[7] && !queue_stopped && !done_replace_c && done_boundary_c;
        end

        // host requests
        if (state == S_FETCH_ISSUE && host_open) begin
            request_write     <= 1'b0;
            request_tag       <= pool_tag | {9'h0, free_slot};
            request_address_q <= request_address;
            request_length    <= {1'b0, plan_count, 5'h0};
        end
        if (state == S_BACK_REREAD && host_open) begin
            request_write     <= 1'b0;
            request_tag       <= pool_tag | 12'd7;
            request_address_q <= request_address;
            request_length    <= {reread_total, 5'h0};
        end
        if (state == S_BACK_ENTRY && entry_wanted && host_open) begin
            request_write     <= 1'b1;
            request_address_q <= request_address;
            request_data      <= {9'h0, captured_id[entry[3:0]], 14'h0, 2'b01};
        end
        if (state == S_BACK_INTERRUPT && host_open) begin
            request_write     <= 1'b1;
            request_address_q <= interrupt_addr;
            request_data      <= interrupt_data;
        end
        if (state == S_BACK_ERROR && host_open) begin
            request_write     <= 1'b1;
            request_address_q <= request_address;
            request_data      <= error_frame ? {9'h0, captured_id[0], 4'h0, c_code, 6'h0, 2'b10} :
                                 {9'h0, back_error_id, 4'h0, c_code, 6'h0, 1'b1, back_error_done};
        end
        if (request_valid && (!host_request_valid || host_request_ready)) begin
            host_request_write   <= request_write;
            host_request_tag     <= request_tag;
            host_request_address <= request_address_q;
            host_request_length  <= request_length;
            host_request_data    <= request_data;
        end

        // START staging
        if (start_valid && start_ready) begin
            stage_table          <= start_table;
            stage_first          <= start_first;
            stage_last           <= start_last;
            stage_control        <= start_control;
            stage_mac            <= start_dest_mac;
            stage_queue_pair     <= start_queue_pair;
            stage_interrupt_addr <= start_interrupt_addr;
            stage_interrupt_data <= start_interrupt_data;
        end

        // fetch plan
        if (state == S_FETCH_BOUND) begin
            fetch_bound_window <= fetch_to_window;
            fetch_bound_last   <= fetch_to_last;
        end
        if (state == S_FETCH_PLAN) begin
            plan_count <= fetch_limit;
            plan_last  <= fetch_limit_last;
        end
        if (read_valid && (state == S_FETCH_READ || state == S_FETCH_WAIT)) begin
            case (read_valid_step[1:0])
                2'd0:    fetch_table[31:0]  <= ram_read_q[31:0];
                2'd1:    fetch_table[63:32] <= ram_read_q[31:0];
                default: begin
                    fetch_index <= ram_read_q[6:0];
                    fetch_last  <= ram_read_q[13:7];
                end
            endcase
        end

        // retirement and the walk
        if (state == S_IDLE) begin
            retire_held_slot  <= retire_slot;
            retire_held_entry <= retire_entry;
            retire_held_count <= retire_count;
            retire_held_link  <= retire_link;
            retire_held_failed <= retire_failed;
            link_ok           <= 1'b0;
            link_walk         <= WALK_NONE;
        end
        if (state == S_LINK_CHECK) begin
            link_next_valid <= cache_read_data[31];
            link_last       <= cache_read_data[47:40];
            link_magic      <= cache_read_data[63:48];
        end
        if (state == S_LINK_CHECK) link_next <= cache_read_data[127:64];
        if (state == S_FRAME_CACHE_WAIT) next_table <= cache_read_data[127:64];
        if (state == S_LINK_DECIDE) link_bad <= link_next[4:0] != 5'h0 || link_last[7];
        if (read_valid && (state == S_LINK_READ || state == S_LINK_WAIT)) begin
            case (read_valid_step[1:0])
                2'd0: begin
                    link_same_lo      <= ram_read_q[31:0] == link_next[31:0];
                end
                2'd1: begin
                    link_same_hi      <= ram_read_q[31:0] == link_next[63:32];
                end
                default: ;
            endcase
        end
        if (state == S_LINK_WALK) begin
            link_moved <= hops == power;
            if (link_loop) begin
                link_walk <= WALK_LOOP;
            end else if (link_bad) begin
                link_walk <= WALK_POINTER;
            end else begin
                link_ok <= 1'b1;
            end
        end

        // frame job
        if (read_valid && (state == S_FRAME_LOAD || state == S_FRAME_LOAD_WAIT)) begin
            case (read_valid_step[3:0])
                4'd0: begin
                    use_index   <= ram_read_q[6:0];
                    use_last    <= ram_read_q[13:7];
                    use_control <= ram_read_q[15:14];
                    error_id    <= ram_read_q[22:16];
                end
                4'd7: segment_dest_mac[31:0]        <= ram_read_q[31:0];
                4'd8: begin
                    segment_dest_mac[47:32] <= ram_read_q[15:0];
                    segment_queue_pair      <= ram_read_q[31:16];
                end
                default: ;
            endcase
        end
        if (state == S_FRAME_LOAD && step == 5'd0) begin
            segment_generation   <= c_generation;
            segment_replay_epoch <= c_epoch;
        end
        if (state == S_FRAME_CACHE && step == 5'd1) begin
            source      <= cache_read_data[63:0];
            destination <= cache_read_data[127:64];
        end
        if (state == S_FRAME_CACHE_WAIT) begin
            length_word      <= cache_read_data[31:0];
            descriptor_id    <= cache_read_data[38:32];
            next_last        <= cache_read_data[46:40];
            descriptor_magic <= cache_read_data[63:48];
        end
        // error_id matters only once an error ends the frame job, which passes S_FRAME_NEXT
        // after it only while the filler is held, so it is cleared there for DESC_READ_ERROR
        if (state == S_FRAME_NEXT && !error_pending) error_id <= 7'd0;
        // The outcome of S_FRAME_CHECK is decoded here as well, so that its row write and
        // next state come from single flops. is_header and frame_started hold until then.
        if (state == S_FRAME_JUDGE) begin
            judged_code   <= segment_offset == 28'h0 ? check_code : ERROR_NONE[3:0];
            judged_error  <= segment_offset == 28'h0 && check_code != ERROR_NONE[3:0];
            judged_header <= !(segment_offset == 28'h0 && check_code != ERROR_NONE[3:0]) && is_header;
            judged_first  <= !(segment_offset == 28'h0 && check_code != ERROR_NONE[3:0]) && !is_header &&
                             !frame_started;
        end
        if (state == S_FRAME_CHECK) begin
            if (judged_error) begin
                error_id <= descriptor_id;
            end else if (!is_header) begin
                if (!frame_started) segment_request_id <= c_next_request;
                segment_address <= source + {36'h0, segment_offset};
                segment_length  <= length - segment_offset;
            end
        end
        if (state == S_FRAME_ADVANCE && walk_error) error_id <= descriptor_id;
        if (state == S_FRAME_ADVANCE) begin
            if (walk_error) begin
                // the error entry is written at this descriptor
            end else if (at_last && next_valid) begin
                use_index   <= 7'd0;
                use_last    <= next_last;
                use_control <= {length_word[30], length_word[29]};
            end else if (!at_last) begin
                use_index <= use_index + 7'd1;
            end
        end
        // the filler rereads the first byte of the last segment, already read once
        if (state == S_FRAME_FILLER) segment_length <= 28'd1;

        // write-back job
        if (read_valid && (state == S_BACK_LOAD || state == S_BACK_LOAD_WAIT)) begin
            case (read_valid_step[2:0])
                3'd2: begin
                    back_index    <= ram_read_q[6:0];
                    back_last     <= ram_read_q[13:7];
                    back_control  <= ram_read_q[15:14];
                    back_error_id   <= ram_read_q[22:16];
                    back_error_done <= ram_read_q[23];
                end
                3'd4: interrupt_addr[31:0]  <= ram_read_q[31:0];
                3'd5: interrupt_addr[63:32] <= ram_read_q[31:0];
                default: interrupt_data     <= ram_read_q[31:0];
            endcase
        end
        if (state == S_BACK_BOUND) begin
            bound_window <= back_to_window;
            bound_last   <= back_to_last;
            bound_left   <= remaining[28:8] != 21'h0 ? 8'hFF : remaining[7:0];
        end
        if (state == S_BACK_RESUME) begin
            entry_index  <= reread_first;
            entries_left <= reread_total;
            entry_wanted <= back_control[0] || reread_first == back_last;
        end
        if (state == S_BACK_ENTRY && (!entry_wanted || host_open)) begin
            entry_index  <= entry_index_next;
            entries_left <= entries_left - 5'd1;
            entry_wanted <= back_control[0] || entry_index_next == back_last;
        end
        // the error entry of a frame error re-reads the header at the back position
        if (state == S_BACK_LOAD_WAIT && error_job && error_frame) begin
            reread_first <= back_index;
            reread_total <= 5'd1;
        end
        if (state == S_BACK_PLAN) begin
            plan_take          <= back_take;
            reread_total       <= back_control[0] ? back_take : 5'd1;
            reread_first       <= back_control[0] ? back_index : back_last;
            plan_includes_last <= back_last_in;
        end
        if (state == S_BACK_ADVANCE) begin
            if (plan_includes_last && captured_flags[2]) begin
                back_index   <= 7'd0;
                back_last    <= captured_last;
                back_control <= captured_flags[1:0];
            end else begin
                back_index <= back_index + {2'b00, plan_take};
            end
        end
        // only the last descriptor of a re-read can hold a table link
        if (capture_valid && capture_link) begin
            if (capture_enable[3]) captured_flags <= capture_data[31:29];
            if (capture_enable[5]) captured_last  <= capture_data[46:40];
            for (int b = 8; b < 16; b++)
                if (capture_enable[b]) captured_next[8*(b-8) +: 8] <= capture_data[8*b +: 8];
        end
    end

    // ------------------------------------------------------------------------
    // Context registers with explicit load enables
    // ------------------------------------------------------------------------
    // Each register below is loaded under one enable from a small multiplexer. Written
    // among the other loads of the datapath block they were mapped without a clock
    // enable, at two LUTs a bit.
    logic frame_loading, link_loading, back_loading;
    logic header_taken, response_taken, table_advance, check_advance, walk_advance;
    logic back_advance;

    assign frame_loading  = read_valid && (state == S_FRAME_LOAD || state == S_FRAME_LOAD_WAIT);
    assign link_loading   = read_valid && (state == S_LINK_READ || state == S_LINK_WAIT);
    assign back_loading   = read_valid && (state == S_BACK_LOAD || state == S_BACK_LOAD_WAIT);
    assign header_taken   = state == S_FRAME_CHECK && judged_header;
    assign response_taken = state == S_FRAME_RESPONSE && !frame_filler;
    assign table_advance  = state == S_FRAME_ADVANCE && !walk_error && at_last && next_valid;
    assign check_advance  = table_advance && hops_at_power;
    assign walk_advance   = state == S_LINK_WALK && !link_loop && !link_bad;
    assign back_advance   = state == S_BACK_ADVANCE && plan_includes_last && captured_flags[2];

    // frame context
    always_ff @(posedge clk) begin
        if (header_taken || frame_loading && read_valid_step[3:0] == 4'd1)
            segment_remote_address[31:0] <= header_taken ? destination[31:0] : ram_read_q[31:0];
        if (header_taken || frame_loading && read_valid_step[3:0] == 4'd2)
            segment_remote_address[63:32] <= header_taken ? destination[63:32] : ram_read_q[31:0];
        if (header_taken || frame_loading && read_valid_step[3:0] == 4'd3)
            segment_remote_key <= header_taken ? source[31:0] : ram_read_q[31:0];

        if (header_taken || state == S_FRAME_FILLER || frame_loading && read_valid_step[3:0] == 4'd4)
            segment_message_length <= header_taken              ? length :
                                      state == S_FRAME_FILLER   ? message_offset + 28'd1 :
                                                                  ram_read_q[27:0];
        if (header_taken || response_taken || frame_loading && read_valid_step[3:0] == 4'd5)
            message_offset <= header_taken   ? 28'h0 :
                              response_taken ? message_offset + {15'h0, response_bytes} :
                                               ram_read_q[27:0];
        if (header_taken || response_taken || state == S_FRAME_ADVANCE && !is_header ||
            frame_loading && read_valid_step[3:0] == 4'd6)
            segment_offset <= response_taken ? segment_offset + {15'h0, response_bytes} :
                              frame_loading  ? ram_read_q[27:0] : 28'h0;
        if (header_taken || state == S_FRAME_ADVANCE || state == S_FRAME_RECORD ||
            frame_loading && read_valid_step[3:0] == 4'd9)
            count <= state == S_FRAME_ADVANCE ? count + 29'd1 :
                     frame_loading            ? ram_read_q[28:0] : 29'h0;
    end

    // consumed table and its walker state, the same Brent step that the fetch side took
    // registered a cycle ahead as at_last is, since no state that moves the walker
    // leads to S_FRAME_ADVANCE
    always_ff @(posedge clk) hops_at_power <= use_hops == use_power;

    // The table and checkpoint are read only as point words, so they sit in the LUT RAM of
    // the replay block, in two slots of two halves. A checkpoint step points the checkpoint
    // at the table's slot, and a table step moves the table to the other slot when the
    // checkpoint shares its slot. A link's table is written from the state RAM write
    // register in the two cycles after S_FRAME_LINK, before any point or store reads it.
    always_ff @(posedge clk) begin
        if (state == S_FRAME_LOAD && step == 5'd0) begin
            table_slot <= 1'b0;
            check_slot <= 1'b1;
        end else if (check_advance) begin
            check_slot <= table_slot;
        end else if (table_advance && table_slot == check_slot) begin
            table_slot <= !table_slot;
        end
        table_copy      <= state == S_FRAME_LINK;
        table_copy_half <= step[0];
    end

    // load steps 10 and 11 give the checkpoint, 13 and 14 the table
    assign table_write         = table_copy || frame_loading && (read_valid_step[3:1] == 3'b101 ||
                                 read_valid_step[3:0] == 4'd13 || read_valid_step[3:1] == 3'b111);
    assign table_write_address = table_copy ? {table_slot, table_copy_half} :
                                 {read_valid_step[3:1] == 3'b101,
                                  read_valid_step[3:1] == 3'b111 || read_valid_step[3:0] == 4'd11};
    assign table_write_data    = table_copy ? ram_write_data[31:0] : ram_read_q[31:0];

    always_ff @(posedge clk) begin
        if (table_advance || frame_loading && read_valid_step[3:0] == 4'd12)
            use_hops <= frame_loading ? ram_read_q[15:0] : check_advance ? 16'd1 : use_hops + 16'd1;
        if (check_advance || frame_loading && read_valid_step[3:0] == 4'd12)
            use_power <= frame_loading ? ram_read_q[31:16] : {use_power[14:0], 1'b0};
    end

    // fetch side walker state
    always_ff @(posedge clk) begin
        if (walk_advance || link_loading && read_valid_step[1] == 1'b1)
            hops <= link_loading ? ram_read_q[15:0] : hops == power ? 16'd1 : hops + 16'd1;
        if (walk_advance && hops == power || link_loading && read_valid_step[1] == 1'b1)
            power <= link_loading ? ram_read_q[31:16] : {power[14:0], 1'b0};
    end

    // write-back position
    always_ff @(posedge clk) begin
        if (back_advance || back_loading && read_valid_step[2:0] == 3'd0)
            back_table[31:0] <= back_advance ? captured_next[31:0] : ram_read_q[31:0];
        if (back_advance || back_loading && read_valid_step[2:0] == 3'd1)
            back_table[63:32] <= back_advance ? captured_next[63:32] : ram_read_q[31:0];
        if (state == S_BACK_DECIDE || back_loading && read_valid_step[2:0] == 3'd3)
            remaining <= back_loading ? ram_read_q[28:0] : remaining - {24'h0, plan_take};
    end

    assign segment_queue          = frame_queue;
    assign segment_message_offset = message_offset;

endmodule
