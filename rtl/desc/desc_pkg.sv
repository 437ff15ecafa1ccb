// ============================================================================
// desc_pkg.sv : descriptor unit constants
// ============================================================================

package desc_pkg;

    // ------------------------------------------------------------------------
    // Error codes
    // ------------------------------------------------------------------------
    localparam logic [7:0] ERROR_NONE            = 8'h00;
    localparam logic [7:0] ERROR_BAD_MAGIC       = 8'h01;
    localparam logic [7:0] ERROR_ZERO_LENGTH     = 8'h02;
    localparam logic [7:0] ERROR_LENGTH_MISMATCH = 8'h03;
    localparam logic [7:0] ERROR_MISSING_HEADER  = 8'h04;
    localparam logic [7:0] ERROR_CHAIN_LOOP      = 8'h05;
    localparam logic [7:0] ERROR_BAD_POINTER     = 8'h06;
    localparam logic [7:0] ERROR_DESC_READ       = 8'h08;
    // reported by the transport unit through frame_done_error
    /* verilator lint_off UNUSEDPARAM */
    localparam logic [7:0] ERROR_READ            = 8'h07;
    localparam logic [7:0] ERROR_PARITY          = 8'h09;
    localparam logic [7:0] ERROR_RETRY_LIMIT     = 8'h0A;
    /* verilator lint_on UNUSEDPARAM */
    localparam logic [7:0] ERROR_LINK_DOWN       = 8'h0B;
    localparam logic [7:0] ERROR_RESET           = 8'h0C;

    localparam logic [15:0] DESCRIPTOR_MAGIC = 16'hAD4B;

    // ------------------------------------------------------------------------
    // Queue state RAM, 64 words of 36 bits per queue
    // ------------------------------------------------------------------------
    // pending doorbell, written and read in address order
    localparam logic [5:0] W_DOOR_TABLE_LO  = 6'd0;
    /* verilator lint_off UNUSEDPARAM */
    localparam logic [5:0] W_DOOR_TABLE_HI  = 6'd1;
    localparam logic [5:0] W_DOOR_POINTERS  = 6'd2;   // [6:0] first, [13:7] last, [15:14] control, [31:16] queue pair
    localparam logic [5:0] W_DOOR_MAC_LO    = 6'd3;
    localparam logic [5:0] W_DOOR_MAC_HI    = 6'd4;
    localparam logic [5:0] W_DOOR_INTR_LO   = 6'd5;
    localparam logic [5:0] W_DOOR_INTR_HI   = 6'd6;
    localparam logic [5:0] W_DOOR_INTR_DATA = 6'd7;
    /* verilator lint_on UNUSEDPARAM */

    // fetch side of the chain walk
    localparam logic [5:0] W_FETCH_TABLE_LO = 6'd8;
    localparam logic [5:0] W_FETCH_TABLE_HI = 6'd9;
    localparam logic [5:0] W_FETCH_POINTERS = 6'd10;  // [6:0] next index, [13:7] last
    localparam logic [5:0] W_FETCH_CHECK_LO = 6'd11;
    localparam logic [5:0] W_FETCH_CHECK_HI = 6'd12;
    localparam logic [5:0] W_FETCH_HOPS     = 6'd13;  // [15:0] hop count, [31:16] power

    // consume side, words 16 to 30 are loaded by a frame job
    localparam logic [5:0] W_USE_TABLE_LO   = 6'd16;
    localparam logic [5:0] W_USE_TABLE_HI   = 6'd17;
    localparam logic [5:0] W_USE_POINTERS   = 6'd18;  // [6:0] index, [13:7] last, [15:14] control, [22:16] error ID
    localparam logic [5:0] W_USE_REMOTE_LO  = 6'd19;
    localparam logic [5:0] W_USE_REMOTE_HI  = 6'd20;
    localparam logic [5:0] W_USE_KEY        = 6'd21;
    localparam logic [5:0] W_USE_MSG_LENGTH = 6'd22;
    localparam logic [5:0] W_USE_MSG_OFFSET = 6'd23;
    localparam logic [5:0] W_USE_SEG_OFFSET = 6'd24;
    localparam logic [5:0] W_USE_MAC_LO     = 6'd25;
    localparam logic [5:0] W_USE_MAC_QP     = 6'd26;  // [15:0] MAC [47:32], [31:16] queue pair
    localparam logic [5:0] W_USE_COUNT      = 6'd27;  // [28:0] descriptors of the open work request
    // walker state of the consumed table, the fetch side's state when it entered that table
    localparam logic [5:0] W_USE_CHECK_LO   = 6'd28;
    localparam logic [5:0] W_USE_CHECK_HI   = 6'd29;
    localparam logic [5:0] W_USE_HOPS       = 6'd30;  // [15:0] hop count, [31:16] power

    // status write-back side
    localparam logic [5:0] W_BACK_TABLE_LO  = 6'd32;
    localparam logic [5:0] W_BACK_TABLE_HI  = 6'd33;
    localparam logic [5:0] W_BACK_POINTERS  = 6'd34;  // [6:0] index, [13:7] last, [15:14] control
    localparam logic [5:0] W_BACK_INTR_LO   = 6'd35;
    localparam logic [5:0] W_BACK_INTR_HI   = 6'd36;
    localparam logic [5:0] W_BACK_INTR_DATA = 6'd37;
    localparam logic [5:0] W_BACK_REMAINING = 6'd38;  // [28:0] descriptors left to write back

    // completion records, a ring of 16 from word 48
    localparam logic [1:0] W_RING = 2'b11;

    // record word: [35] chain record, [28:0] work request descriptor count
    localparam int RECORD_CHAIN = 35;

    // ------------------------------------------------------------------------
    // Queue rows
    // ------------------------------------------------------------------------
    localparam int F_IN_WR       = 0;
    localparam int F_GEN_DUE     = 1;
    localparam int F_CLEANUP     = 2;
    localparam int F_ERROR_WRITE = 3;
    localparam int F_LOST        = 4;
    localparam int F_BACK_BUSY   = 5;
    localparam int F_BLOCKED     = 6;
    localparam int F_RUNNING     = 7;   // started and not yet ended or stopped
    // A frame_done error is pending: frames counts the frames before the failed one still
    // unacknowledged, the queue commands only frames of a replay, and it stops once the
    // count reaches zero. The error entry goes to the failed work request's header.
    localparam int F_FRAME_ERROR = 8;
    // A descriptor error found at a frame boundary waits for the frames before it in the
    // same way, with its code in the row. A replay clears it and the replayed walk finds
    // the error again.
    localparam int F_DESCRIPTOR_ERROR = 9;

    localparam logic [1:0] WALK_NONE    = 2'd0;
    localparam logic [1:0] WALK_LOOP    = 2'd1;
    localparam logic [1:0] WALK_POINTER = 2'd2;

    typedef struct packed {
        logic [5:0] head;
        logic [6:0] filled;
        logic [6:0] reserved;
        logic [2:0] last_slot;
        logic [3:0] fetch;          // [0] more, [1] error, [3:2] walk
        logic [3:0] ring_head;
        logic [3:0] ring_tail;
        logic [4:0] ring_count;
        logic [6:0] frames;
        logic [4:0] wr_done;
        logic [7:0] next_request;
        logic [7:0] done_next;      // label of the oldest frame not yet reported
        logic [7:0] generation;
        logic [3:0] epoch;
        logic [3:0] code;
        logic [9:0] flags;          // F_* above
        logic [7:0] psn;            // low PSN bits of the next frame commanded
        logic [3:0] behind;         // frames to command again before a new one
    } queue_row_t;

endpackage
