// ============================================================================
// xport_framer.sv : headers, PSN and frame FIFO writes
// ============================================================================

module xport_framer #(
    parameter int PORT = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         link_down,
    input  logic [47:0]  port_mac,
    input  logic [63:0]  replay_epoch,
    input  logic [15:0]  replay_drop,
    input  logic [63:0]  replay_drop_epoch,

    // frame cancels from the descriptor unit
    input  logic         cancel_valid,
    input  logic [3:0]   cancel_queue,
    input  logic [7:0]   cancel_request_id,
    input  logic [3:0]   cancel_epoch,

    // frame information
    input  logic         info_valid,
    output logic         info_ready,
    input  logic [3:0]   info_queue,
    input  logic [63:0]  info_remote_address,
    input  logic [31:0]  info_remote_key,
    input  logic [27:0]  info_message_length,
    input  logic [27:0]  info_message_offset,
    input  logic [12:0]  info_payload_length,
    input  logic [47:0]  info_dest_mac,
    input  logic [15:0]  info_queue_pair,
    input  logic [7:0]   info_generation,
    input  logic [3:0]   info_replay_epoch,
    input  logic [7:0]   info_request_id,

    // payload from the packer
    input  logic         payload_valid,
    output logic         payload_ready,
    input  logic [127:0] payload_data,
    input  logic [4:0]   payload_count,
    input  logic         payload_last,
    input  logic         payload_abort,
    input  logic [7:0]   payload_error_code,

    // frame FIFO write side
    input  logic         fifo_ready,
    output logic         fifo_write,
    output logic [132:0] fifo_beat,
    output logic         fifo_commit,
    output logic         fifo_rollback,

    // PSN from the go-back-N state
    output logic         start_request,
    input  logic         start_grant,
    input  logic         start_drop,
    input  logic [23:0]  start_psn,

    // frame records
    input  logic         records_full,
    output logic         record_valid,
    output logic [3:0]   record_queue,
    output logic [7:0]   record_psn,
    output logic [8:0]   record_data,
    output logic [12:0]  record_bytes,
    output logic         abort_valid,
    output logic [3:0]   abort_queue,
    output logic [7:0]   abort_psn,
    output logic [16:0]  abort_report,
    output logic         cancelled_valid,

    output logic         idle
);

    localparam logic [7:0] OPCODE_FIRST  = 8'h00;
    localparam logic [7:0] OPCODE_MIDDLE = 8'h01;
    localparam logic [7:0] OPCODE_LAST   = 8'h02;
    localparam logic [7:0] OPCODE_ONLY   = 8'h03;

    typedef enum logic [2:0] {
        IDLE,
        HEAD0,
        HEAD1,
        HEAD2,
        BODY,
        DROP
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Byte order helpers
    // ------------------------------------------------------------------------
    function automatic logic [15:0] swap16(input logic [15:0] x);
        return {x[7:0], x[15:8]};
    endfunction

    function automatic logic [23:0] swap24(input logic [23:0] x);
        return {x[7:0], x[15:8], x[23:16]};
    endfunction

    function automatic logic [31:0] swap32(input logic [31:0] x);
        return {x[7:0], x[15:8], x[23:16], x[31:24]};
    endfunction

    function automatic logic [47:0] swap48(input logic [47:0] x);
        return {x[7:0], x[15:8], x[23:16], x[31:24], x[39:32], x[47:40]};
    endfunction

    function automatic logic [63:0] swap64(input logic [63:0] x);
        return {swap32(x[31:0]), swap32(x[63:32])};
    endfunction

    // ------------------------------------------------------------------------
    // Frame decisions, registered one cycle ahead of HEAD0
    // ------------------------------------------------------------------------
    // A frame is stale when it carries an older replay epoch than its queue,
    // or the epoch that a replay just asked the descriptor unit to leave.
    function automatic logic stale(input logic [63:0] current, input logic [15:0] drop,
                                   input logic [63:0] dropped, input logic [3:0] queue,
                                   input logic [3:0] epoch);
        return current[4*queue +: 4] != epoch || (drop[queue] && dropped[4*queue +: 4] == epoch);
    endfunction

    logic [27:0] frame_end_offset;
    logic        info_settled;
    logic [7:0]  opcode;
    logic        message_last;
    logic        info_stale;

    assign frame_end_offset = info_message_offset + 28'(info_payload_length);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            info_settled <= 1'b0;
            opcode       <= OPCODE_ONLY;
            message_last <= 1'b0;
            info_stale   <= 1'b0;
        end else begin
            info_settled <= info_valid && !info_ready && !link_down;
            message_last <= frame_end_offset == info_message_length;
            info_stale   <= stale(replay_epoch, replay_drop, replay_drop_epoch, info_queue,
                                  info_replay_epoch);
            case ({info_message_offset == 28'd0, frame_end_offset == info_message_length})
                2'b11:   opcode <= OPCODE_ONLY;
                2'b10:   opcode <= OPCODE_FIRST;
                2'b01:   opcode <= OPCODE_LAST;
                default: opcode <= OPCODE_MIDDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // PSN
    // ------------------------------------------------------------------------
    logic [23:0] frame_psn;

    always_ff @(posedge clk)
        if (state == IDLE)
            frame_psn <= start_psn;

    // ------------------------------------------------------------------------
    // Header beats
    // ------------------------------------------------------------------------
    logic [127:0] head0;
    logic [127:0] head1;
    logic [127:0] head2;
    logic [7:0]   source_queue;

    assign source_queue = {2'b00, 2'(PORT), info_queue};

    assign head0 = {info_generation, opcode, 8'hB5, 8'h88, swap48(port_mac), swap48(info_dest_mac)};
    assign head1 = {swap16(info_remote_key[31:16]), swap64(info_remote_address), swap24(frame_psn),
                    source_queue, swap16(info_queue_pair)};
    assign head2 = {16'd0, swap32({4'd0, info_message_offset}), 16'd0,
                    swap16({3'd0, info_payload_length}), swap32({4'd0, info_message_length}),
                    swap16(info_remote_key[15:0])};

    // ------------------------------------------------------------------------
    // Active frame
    // ------------------------------------------------------------------------
    logic [3:0] active_queue;
    logic [7:0] active_request_id;
    logic       active_message_last;
    logic [3:0] active_epoch;
    logic [7:0] active_psn;
    logic [12:0] active_bytes;
    logic       active_stale;

    always_ff @(posedge clk)
        if (state == IDLE) begin
            active_queue        <= info_queue;
            active_request_id   <= info_request_id;
            active_message_last <= message_last;
            active_epoch        <= info_replay_epoch;
            active_psn          <= start_psn[7:0];
            active_bytes        <= info_payload_length;
        end

    // Registered, so an epoch change reaches the last beat a cycle late. The
    // frame then keeps the PSN that it was given before the change, which
    // is still the right one for its data.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) active_stale <= 1'b0;
        else       active_stale <= stale(replay_epoch, replay_drop, replay_drop_epoch, active_queue,
                                         active_epoch);
    end

    // ------------------------------------------------------------------------
    // Frame cancels, one per queue
    // ------------------------------------------------------------------------
    logic [15:0] cancel_armed;
    logic [7:0]  cancel_label [0:15];
    logic [3:0]  cancel_mark  [0:15];
    logic        cancel_hit;
    logic        active_cancel;
    logic        frame_ended;
    logic        cancel_clear;

    // A cancel is given before the request that ends its frame, so it is in place
    // long before that frame's last beat.
    always_ff @(posedge clk) begin
        if (cancel_valid) begin
            cancel_label[cancel_queue] <= cancel_request_id;
            cancel_mark[cancel_queue]  <= cancel_epoch;
        end
    end

    assign cancel_hit = cancel_armed[active_queue] && cancel_label[active_queue] == active_request_id &&
                        cancel_mark[active_queue] == active_epoch;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) active_cancel <= 1'b0;
        else       active_cancel <= cancel_hit;
    end

    // ------------------------------------------------------------------------
    // Frame sequence
    // ------------------------------------------------------------------------
    logic start_frame;
    logic drop_frame;
    logic beat_taken;
    logic frame_ends;
    logic frame_fails;

    assign start_request = state == IDLE && info_valid && info_settled && !info_stale && !records_full
                        && !link_down;
    assign start_frame   = start_request && start_grant && !start_drop;
    assign drop_frame    = state == IDLE && info_valid && info_settled
                        && (info_stale || (start_request && start_grant && start_drop));
    assign beat_taken  = payload_valid && payload_ready;
    assign frame_ends  = state == BODY && beat_taken && payload_last;
    assign frame_fails = payload_abort || active_stale || active_cancel;

    always_comb begin
        case (state)
            BODY:    payload_ready = fifo_ready && !link_down;
            DROP:    payload_ready = !link_down;
            default: payload_ready = 1'b0;
        endcase
    end

    assign info_ready = !link_down && (drop_frame || (state == HEAD2 && fifo_ready));

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state <= IDLE;
        end else if (link_down) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:  if (drop_frame)                      state <= DROP;
                       else if (start_frame)                state <= HEAD0;
                HEAD0: if (fifo_ready)                      state <= HEAD1;
                HEAD1: if (fifo_ready)                      state <= HEAD2;
                HEAD2: if (fifo_ready)                      state <= BODY;
                BODY:  if (beat_taken && payload_last)      state <= IDLE;
                DROP:  if (beat_taken && payload_last)      state <= IDLE;
                default:                                    state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame FIFO writes
    // ------------------------------------------------------------------------
    // A beat holds the index of its last byte rather than its count, so the
    // MAC loads it from the RAM output without arithmetic.
    logic [3:0] payload_end;

    assign payload_end = 4'(payload_count - 5'd1);

    always_comb begin
        fifo_write = 1'b0;
        fifo_beat  = {1'b0, 4'd15, payload_data};
        case (state)
            HEAD0: begin
                fifo_write = fifo_ready;
                fifo_beat  = {1'b0, 4'd15, head0};
            end
            HEAD1: begin
                fifo_write = fifo_ready;
                fifo_beat  = {1'b0, 4'd15, head1};
            end
            HEAD2: begin
                fifo_write = fifo_ready;
                fifo_beat  = {1'b0, 4'd13, head2};
            end
            BODY: begin
                fifo_write = beat_taken && !(payload_last && frame_fails);
                fifo_beat  = {payload_last, payload_end, payload_data};
            end
            default: ;
        endcase
        if (link_down)
            fifo_write = 1'b0;
    end

    assign fifo_commit   = frame_ends && !frame_fails && !link_down;
    assign fifo_rollback = (frame_ends && frame_fails)
                        || (link_down && state != IDLE && state != DROP);

    // ------------------------------------------------------------------------
    // Records for frame_done
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            record_valid    <= 1'b0;
            abort_valid     <= 1'b0;
            cancelled_valid <= 1'b0;
        end else begin
            record_valid    <= fifo_commit;
            abort_valid     <= frame_ends && payload_abort && !active_stale && !active_cancel &&
                               !link_down;
            cancelled_valid <= frame_ends && active_cancel && !active_stale && !link_down;
        end
    end

    always_ff @(posedge clk) begin
        record_queue <= active_queue;
        record_psn   <= active_psn;
        record_data  <= {active_request_id, active_message_last};
        record_bytes <= active_bytes;
        abort_queue  <= active_queue;
        abort_psn    <= active_psn;
        abort_report <= {payload_error_code, active_message_last, active_request_id};
    end

    // A matching frame that ends, sent or dropped, uses the cancel up. The clear comes a
    // cycle after the last beat, when the active fields still name that frame and the
    // registered match covers a frame dropped in its first cycle.
    assign cancel_clear = frame_ended && active_cancel;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            frame_ended  <= 1'b0;
            cancel_armed <= 16'h0;
        end else if (link_down) begin
            frame_ended  <= 1'b0;
            cancel_armed <= 16'h0;
        end else begin
            frame_ended <= (state == BODY || state == DROP) && beat_taken && payload_last;
            if (cancel_clear) cancel_armed[active_queue] <= 1'b0;
            if (cancel_valid) cancel_armed[cancel_queue] <= 1'b1;
        end
    end

    assign idle = state == IDLE;

endmodule
