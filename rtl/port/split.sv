// ============================================================================
// split.sv : gather splitter and tag ring of one port
// ============================================================================

module split #(
    parameter int PORT        = 0,
    parameter int READ_WINDOW = 4096
) (
    input  logic         clk,
    input  logic         reset,

    // link state
    input  logic         link_up,
    input  logic         link_down,
    input  logic [2:0]   link_epoch,

    // segment commands from the descriptor unit
    input  logic         segment_valid,
    output logic         segment_ready,
    input  logic [3:0]   segment_queue,
    input  logic [63:0]  segment_address,
    input  logic [27:0]  segment_length,
    input  logic [27:0]  segment_message_offset,
    input  logic [27:0]  segment_message_length,
    input  logic [63:0]  segment_remote_address,
    input  logic [31:0]  segment_remote_key,
    input  logic [47:0]  segment_dest_mac,
    input  logic [15:0]  segment_queue_pair,
    input  logic [7:0]   segment_generation,
    input  logic [3:0]   segment_replay_epoch,
    input  logic [7:0]   segment_request_id,
    output logic         response_valid,
    output logic [12:0]  response_consumed,
    output logic         response_frame_end,

    // read requests to the host link
    output logic         host_request_valid,
    input  logic         host_request_ready,
    output logic         host_request_write,
    output logic [11:0]  host_request_tag,
    output logic [63:0]  host_request_address,
    output logic [9:0]   host_request_length,
    output logic [31:0]  host_request_data,

    // slot allocation to the reorder buffer
    output logic         alloc_valid,
    output logic [5:0]   alloc_slot,
    output logic [8:0]   alloc_start,
    output logic [9:0]   alloc_length,
    output logic         alloc_frame_last,
    output logic [3:0]   alloc_queue,
    input  logic         retire_free,
    input  logic         slot_complete,
    input  logic [9:0]   slot_complete_length,

    // frame information to the transport unit
    output logic         frame_valid,
    input  logic         frame_ready,
    output logic [3:0]   frame_queue,
    output logic [63:0]  frame_remote_address,
    output logic [31:0]  frame_remote_key,
    output logic [27:0]  frame_message_length,
    output logic [27:0]  frame_message_offset,
    output logic [12:0]  frame_payload_length,
    output logic [47:0]  frame_dest_mac,
    output logic [15:0]  frame_queue_pair,
    output logic [7:0]   frame_generation,
    output logic [3:0]   frame_replay_epoch,
    output logic [7:0]   frame_request_id
);

    localparam logic [1:0] PORT_ID = 2'(PORT);

    typedef enum logic [1:0] {
        IDLE,
        CUT,
        LIMIT,
        ISSUE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Command registers
    // ------------------------------------------------------------------------
    logic        accepting;
    logic        command_taken;
    logic        issued;

    logic [63:0] address;
    logic [27:0] segment_left;
    logic [27:0] message_offset;
    logic [27:0] message_left;
    logic [12:0] consumed;
    logic [63:0] remote_address;
    logic [9:0]  request_length;

    assign command_taken = segment_valid && segment_ready;

    always_ff @(posedge clk)
        if (command_taken) begin
            frame_queue          <= segment_queue;
            frame_remote_key     <= segment_remote_key;
            frame_message_length <= segment_message_length;
            frame_dest_mac       <= segment_dest_mac;
            frame_queue_pair     <= segment_queue_pair;
            frame_generation     <= segment_generation;
            frame_replay_epoch   <= segment_replay_epoch;
            frame_request_id     <= segment_request_id;
            remote_address       <= segment_remote_address;
        end

    always_ff @(posedge clk)
        if (command_taken) begin
            address        <= segment_address;
            segment_left   <= segment_length;
            message_offset <= segment_message_offset;
            message_left   <= segment_message_length - segment_message_offset;
            consumed       <= '0;
        end else if (issued) begin
            address        <= address + {54'd0, request_length};
            segment_left   <= segment_left - {18'd0, request_length};
            message_offset <= message_offset + {18'd0, request_length};
            message_left   <= message_left - {18'd0, request_length};
            consumed       <= consumed + {3'd0, request_length};
        end

    // ------------------------------------------------------------------------
    // Cut
    // ------------------------------------------------------------------------
    // A request ends at the next 512-byte host boundary, the next 4,096-byte
    // message boundary or the end of the segment, whichever comes first. The
    // limits are compared in the cut cycle and combined in the next one.
    logic [9:0]  block_left;
    logic [12:0] frame_left;

    logic [9:0]  cut_limit;
    logic        cut_segment_fits_block;
    logic        cut_segment_fits_frame;
    logic        cut_frame_fits_block;
    logic        cut_frame_fits_segment;
    logic        cut_message_ends;
    logic        segment_fits;

    logic        request_frame_last;
    logic        request_segment_last;

    assign block_left = 10'd512 - {1'b0, address[8:0]};
    assign frame_left = 13'd4096 - {1'b0, message_offset[11:0]};

    always_ff @(posedge clk)
        if (state == CUT) begin
            cut_limit              <= {3'b000, block_left} <= frame_left ? block_left : frame_left[9:0];
            cut_segment_fits_block <= segment_left <= {18'd0, block_left};
            cut_segment_fits_frame <= segment_left <= {15'd0, frame_left};
            cut_frame_fits_block   <= frame_left <= {3'b000, block_left};
            cut_frame_fits_segment <= {15'd0, frame_left} <= segment_left;
            cut_message_ends       <= message_left == segment_left;
            frame_message_offset   <= message_offset;
            frame_payload_length   <= message_left < 28'd4096 ? message_left[12:0] : 13'd4096;
            frame_remote_address   <= remote_address + {36'd0, message_offset};
        end

    assign segment_fits = cut_segment_fits_block && cut_segment_fits_frame;

    always_ff @(posedge clk)
        if (state == LIMIT) begin
            request_length       <= segment_fits ? segment_left[9:0] : cut_limit;
            request_segment_last <= segment_fits;
            request_frame_last   <= (cut_frame_fits_block && cut_frame_fits_segment) ||
                                    (cut_message_ends && segment_fits);
        end

    // ------------------------------------------------------------------------
    // Tag ring
    // ------------------------------------------------------------------------
    logic [6:0] ring_tail;
    logic [6:0] ring_used;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            ring_tail <= '0;
            ring_used <= '0;
        end else if (link_down) begin
            ring_tail <= '0;
            ring_used <= '0;
        end else begin
            if (issued)
                ring_tail <= ring_tail + 7'd1;
            if (issued && !retire_free)
                ring_used <= ring_used + 7'd1;
            else if (retire_free && !issued)
                ring_used <= ring_used - 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read window
    // ------------------------------------------------------------------------
    // Requests stop while READ_WINDOW bytes or more are still outstanding. The
    // four ports would otherwise fill their slots at once after a START and
    // queue tens of microseconds of completions on the link, which delays the
    // descriptor fetches of the frames behind them.
    logic [15:0] outstanding;
    logic        window_full;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            outstanding <= '0;
        else if (link_down)
            outstanding <= '0;
        else
            outstanding <= outstanding + (issued ? {6'd0, request_length} : 16'd0)
                                       - (slot_complete ? {6'd0, slot_complete_length} : 16'd0);
    end

    assign window_full = outstanding >= 16'(READ_WINDOW);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    // The request and the frame information of a frame's first request are
    // two streams, each held until its own transfer, and the step ends when
    // both are done. A request waits while all 64 slots are in use or the
    // read window is full.
    logic request_pending;
    logic frame_pending;
    logic step_done;

    assign host_request_valid = state == ISSUE && request_pending && !ring_used[6] && !window_full;
    assign frame_valid        = state == ISSUE && frame_pending;
    assign issued             = host_request_valid && host_request_ready;
    assign step_done          = state == ISSUE && (!request_pending || issued) &&
                                (!frame_pending || frame_ready);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state              <= IDLE;
            accepting          <= 1'b0;
            segment_ready      <= 1'b0;
            request_pending    <= 1'b0;
            frame_pending      <= 1'b0;
            response_valid     <= 1'b0;
            response_consumed  <= '0;
            response_frame_end <= 1'b0;
        end else if (link_down) begin
            state              <= IDLE;
            accepting          <= 1'b1;
            segment_ready      <= 1'b0;
            request_pending    <= 1'b0;
            frame_pending      <= 1'b0;
            response_valid     <= 1'b0;
            response_frame_end <= 1'b0;
        end else begin
            accepting      <= 1'b1;
            response_valid <= 1'b0;
            case (state)
                IDLE: begin
                    segment_ready <= accepting && link_up && !command_taken;
                    if (command_taken)
                        state <= CUT;
                end

                CUT: begin
                    if (segment_left == 28'd0) begin
                        response_valid     <= 1'b1;
                        response_consumed  <= consumed;
                        response_frame_end <= 1'b0;
                        state              <= IDLE;
                    end else begin
                        state <= LIMIT;
                    end
                end

                LIMIT: begin
                    request_pending <= 1'b1;
                    frame_pending   <= message_offset[11:0] == 12'd0;
                    state           <= ISSUE;
                end

                ISSUE: begin
                    if (issued)
                        request_pending <= 1'b0;
                    if (frame_ready)
                        frame_pending <= 1'b0;
                    if (step_done) begin
                        if (request_frame_last || request_segment_last) begin
                            response_valid     <= 1'b1;
                            response_consumed  <= consumed + (issued ? {3'd0, request_length} : 13'd0);
                            response_frame_end <= request_frame_last;
                            state              <= IDLE;
                        end else begin
                            state <= CUT;
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign host_request_write   = 1'b0;
    assign host_request_tag     = {link_epoch, PORT_ID, 1'b0, ring_tail[5:0]};
    assign host_request_address = address;
    assign host_request_length  = request_length;
    assign host_request_data    = '0;

    assign alloc_valid      = issued;
    assign alloc_slot       = ring_tail[5:0];
    assign alloc_start      = address[8:0];
    assign alloc_length     = request_length;
    assign alloc_frame_last = request_frame_last;
    assign alloc_queue      = frame_queue;

endmodule
