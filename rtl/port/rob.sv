// ============================================================================
// rob.sv : reorder buffer with in-order retirement
// ============================================================================

module rob (
    input  logic         clk,
    input  logic         reset,

    // link state
    input  logic         link_down,
    output logic         fence_done,

    // slot allocation from the splitter
    input  logic         alloc_valid,
    input  logic [5:0]   alloc_slot,
    input  logic [8:0]   alloc_start,
    input  logic [9:0]   alloc_length,
    input  logic         alloc_frame_last,
    input  logic [3:0]   alloc_queue,
    output logic         retire_free,
    output logic         slot_complete,
    output logic [9:0]   slot_complete_length,
    output logic         reads_spread,

    // completion writes and piece events
    input  logic         cpl_write_valid,
    input  logic         cpl_write_pool,
    input  logic [5:0]   cpl_write_slot,
    input  logic [4:0]   cpl_write_word,
    input  logic [127:0] cpl_write_data,
    input  logic [15:0]  cpl_write_enable,
    input  logic [15:0]  cpl_write_parity,
    input  logic         cpl_piece_valid,
    input  logic         cpl_piece_pool,
    input  logic [5:0]   cpl_piece_slot,
    input  logic [9:0]   cpl_piece_bytes,
    input  logic [1:0]   cpl_piece_status,

    // retirement to the packer
    output logic         retire_valid,
    input  logic         retire_ready,
    output logic [127:0] retire_data,
    output logic [3:0]   retire_first_byte,
    output logic [3:0]   retire_last_byte,
    output logic         retire_slot_last,
    output logic         retire_frame_last,
    output logic         retire_error,
    output logic         retire_parity_error,
    output logic [3:0]   retire_queue,

    // faults
    input  logic [23:0]  timeout_cycles,
    output logic         protocol_error,
    output logic         completion_timeout
);

    function automatic logic [3:0] first_lane(input logic [15:0] enable);
        first_lane = 4'd0;
        for (int lane = 15; lane >= 0; lane--)
            if (enable[lane]) first_lane = 4'(lane);
    endfunction

    function automatic logic [3:0] last_lane(input logic [15:0] enable);
        last_lane = 4'd0;
        for (int lane = 0; lane < 16; lane++)
            if (enable[lane]) last_lane = 4'(lane);
    endfunction

    function automatic logic [15:0] lane_span(input logic [3:0] first, input logic [3:0] last);
        for (int lane = 0; lane < 16; lane++)
            lane_span[lane] = 4'(lane) >= first && 4'(lane) <= last;
    endfunction

    // ------------------------------------------------------------------------
    // Allocation stage
    // ------------------------------------------------------------------------
    logic       alloc_q_valid;
    logic [5:0] alloc_q_slot;
    logic [8:0] alloc_q_start;
    logic [8:0] alloc_q_end;
    logic [9:0] alloc_q_length;
    logic       alloc_q_frame_last;
    logic [3:0] alloc_q_queue;
    logic [8:0] alloc_end;

    // A request never crosses its 512-byte block, so the end fits in 9 bits.
    assign alloc_end = 9'({1'b0, alloc_start} + alloc_length - 10'd1);

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            alloc_q_valid <= 1'b0;
        else
            alloc_q_valid <= alloc_valid && !link_down;
    end

    always_ff @(posedge clk) begin
        alloc_q_slot       <= alloc_slot;
        alloc_q_start      <= alloc_start;
        alloc_q_end        <= alloc_end;
        alloc_q_length     <= alloc_length;
        alloc_q_frame_last <= alloc_frame_last;
        alloc_q_queue      <= alloc_queue;
    end

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------
    // Every table is a LUT RAM with one writer. The allocation stage writes
    // the request fields and flips the slot's generation, and the piece stage
    // writes the byte count and flags tagged with the generation it read. A
    // state whose generation differs from the slot's is left from an earlier
    // request and reads as empty, so allocation never has to clear it.
    logic [8:0] slot_start      [64];
    logic [8:0] slot_end        [64];
    logic [9:0] slot_length     [64];
    logic [4:0] slot_span       [64];
    logic       slot_frame_last [64];
    logic [3:0] slot_queue      [64];

    // Yosys builds this four-port table from flip-flops and 64-way
    // multiplexers unless it is marked for LUT RAM.
    (* ram_style = "distributed" *) logic slot_generation [64];

    logic [9:0] state_received  [64];
    logic [2:0] state_flags     [64];   // generation, error, done

    localparam int FLAG_DONE       = 0;
    localparam int FLAG_ERROR      = 1;
    localparam int FLAG_GENERATION = 2;

    // Power-up contents keep the state tables free of unknowns in simulation.
    initial begin
        for (int s = 0; s < 64; s++) begin
            slot_generation[s] = 1'b0;
            state_received[s]  = '0;
            state_flags[s]     = '0;
        end
    end

    always_ff @(posedge clk)
        if (alloc_q_valid) begin
            slot_start[alloc_q_slot]      <= alloc_q_start;
            slot_end[alloc_q_slot]        <= alloc_q_end;
            slot_length[alloc_q_slot]     <= alloc_q_length;
            slot_span[alloc_q_slot]       <= alloc_q_end[8:4] - alloc_q_start[8:4];
            slot_frame_last[alloc_q_slot] <= alloc_q_frame_last;
            slot_queue[alloc_q_slot]      <= alloc_q_queue;
            slot_generation[alloc_q_slot] <= !state_flags[alloc_q_slot][FLAG_GENERATION];
        end

    function automatic logic state_current(input logic [2:0] flags, input logic generation);
        state_current = flags[FLAG_GENERATION] == generation;
    endfunction

    // A slot is allocated while it lies between the free and alloc counts.
    logic [6:0] alloc_count;
    logic [6:0] free_count;
    logic [6:0] used_count;

    function automatic logic slot_allocated(input logic [5:0] slot, input logic [5:0] oldest,
                                            input logic [6:0] used);
        slot_allocated = {1'b0, 6'(slot - oldest)} < used;
    endfunction

    // ------------------------------------------------------------------------
    // Piece accounting
    // ------------------------------------------------------------------------
    logic        piece_p_valid;
    logic [5:0]  piece_p_slot;
    logic [9:0]  piece_p_bytes;
    logic [1:0]  piece_p_status;
    logic [2:0]  piece_p_flags;
    logic        piece_p_generation;
    logic        piece_p_current;

    logic        piece_q_valid;
    logic [5:0]  piece_q_slot;
    logic        piece_q_generation;
    logic [9:0]  piece_q_bytes;
    logic        piece_q_failed;
    logic [9:0]  piece_q_received;
    logic [9:0]  piece_q_length;
    logic        piece_q_open;

    logic [10:0] piece_sum;
    logic        piece_complete;
    logic        piece_overflow;
    logic        piece_fault;
    logic        piece_update;
    logic        piece_done;
    logic        piece_bypass;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            piece_p_valid <= 1'b0;
            piece_q_valid <= 1'b0;
        end else begin
            piece_p_valid <= cpl_piece_valid && !cpl_piece_pool && !link_down;
            piece_q_valid <= piece_p_valid && !link_down;
        end
    end

    // The completion bus is shared by the four ports, so the input registers load only
    // for this port. Loaded in every cycle, Yosys merges the four ports' copies into one
    // register whose fan-out crosses the die.
    always_ff @(posedge clk) begin
        if (cpl_piece_valid) begin
            piece_p_slot   <= cpl_piece_slot;
            piece_p_bytes  <= cpl_piece_bytes;
            piece_p_status <= cpl_piece_status;
        end
    end

    assign piece_p_flags      = state_flags[piece_p_slot];
    assign piece_p_generation = slot_generation[piece_p_slot];
    assign piece_p_current    = state_current(piece_p_flags, piece_p_generation);

    // The previous piece writes its slot at the end of this cycle, so a piece
    // for the same slot takes the new count and open flag from the bypass.
    assign piece_bypass = piece_q_valid && piece_q_slot == piece_p_slot;

    always_ff @(posedge clk) begin
        piece_q_slot       <= piece_p_slot;
        piece_q_generation <= piece_p_generation;
        piece_q_bytes      <= piece_p_bytes;
        piece_q_failed     <= piece_p_status != 2'd0;
        piece_q_length     <= slot_length[piece_p_slot];

        if (piece_bypass) begin
            piece_q_received <= piece_sum[9:0];
            piece_q_open     <= piece_q_open && !piece_done;
        end else begin
            piece_q_received <= piece_p_current ? state_received[piece_p_slot] : 10'd0;
            piece_q_open     <= slot_allocated(piece_p_slot, free_count[5:0], used_count) &&
                                !(piece_p_current && piece_p_flags[FLAG_DONE]);
        end
    end

    assign piece_sum      = {1'b0, piece_q_received} + {1'b0, piece_q_bytes};
    assign piece_complete = piece_q_failed || piece_sum == {1'b0, piece_q_length};
    assign piece_overflow = !piece_q_failed && piece_sum > {1'b0, piece_q_length};
    assign piece_fault    = piece_q_valid && (!piece_q_open || piece_overflow);
    assign piece_update   = piece_q_valid && piece_q_open;
    assign piece_done     = piece_update && piece_complete;

    always_ff @(posedge clk)
        if (piece_update) begin
            state_received[piece_q_slot] <= piece_sum[9:0];
            state_flags[piece_q_slot]    <= {piece_q_generation, piece_q_failed, piece_complete};
        end

    // completed request back to the splitter's read window
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            slot_complete <= 1'b0;
        else
            slot_complete <= piece_done && !link_down;
    end

    always_ff @(posedge clk)
        slot_complete_length <= piece_q_length;

    // ------------------------------------------------------------------------
    // Partly received reads
    // ------------------------------------------------------------------------
    // A bridge that serves many reads piece by piece finishes them together,
    // which the transport's start-up reserve covers. A slot counts from its
    // first piece with bytes to its last, one cycle behind the piece stage; an
    // OK piece of length 0 leaves the count as it is (Spec. 4.4).
    localparam int SPREAD_READS = 8;

    logic       partial_open;
    logic       partial_close;
    logic [6:0] partial_reads;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            partial_open  <= 1'b0;
            partial_close <= 1'b0;
            partial_reads <= 7'd0;
            reads_spread  <= 1'b0;
        end else if (link_down) begin
            partial_open  <= 1'b0;
            partial_close <= 1'b0;
            partial_reads <= 7'd0;
            reads_spread  <= 1'b0;
        end else begin
            partial_open  <= piece_update && piece_q_received == 10'd0 && piece_q_bytes != 10'd0 &&
                             !piece_complete;
            partial_close <= piece_done && piece_q_received != 10'd0;
            if (partial_open && !partial_close)
                partial_reads <= partial_reads + 7'd1;
            else if (partial_close && !partial_open)
                partial_reads <= partial_reads - 7'd1;
            reads_spread <= partial_reads >= 7'(SPREAD_READS);
        end
    end

    // The table entries are passed in, because a continuous assignment is
    // evaluated again only when an operand changes. Read inside the function,
    // they left Icarus blind to every completion.
    function automatic logic slot_done(input logic [2:0] flags, input logic generation);
        slot_done = flags[FLAG_DONE] && state_current(flags, generation);
    endfunction

    // ------------------------------------------------------------------------
    // Write path and write check
    // ------------------------------------------------------------------------
    logic         write_p_valid;
    logic [5:0]   write_p_slot;
    logic [4:0]   write_p_word;
    logic [15:0]  write_p_enable;
    logic [143:0] write_p_data;

    logic         check_valid;
    logic         check_open;
    logic [8:0]   check_start;
    logic [8:0]   check_end;
    logic [8:0]   check_first;
    logic [8:0]   check_last;
    logic         write_fault;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_p_valid <= 1'b0;
            check_valid   <= 1'b0;
        end else begin
            write_p_valid <= cpl_write_valid && !cpl_write_pool && !link_down;
            check_valid   <= write_p_valid && |write_p_enable && !link_down;
        end
    end

    // loaded only for this port, as the piece registers above
    always_ff @(posedge clk) begin
        if (cpl_write_valid) begin
            write_p_slot   <= cpl_write_slot;
            write_p_word   <= cpl_write_word;
            write_p_enable <= cpl_write_enable;
            for (int lane = 0; lane < 16; lane++)
                write_p_data[9*lane +: 9] <= {cpl_write_parity[lane], cpl_write_data[8*lane +: 8]};
        end
    end

    always_ff @(posedge clk) begin
        check_open  <= slot_allocated(write_p_slot, free_count[5:0], used_count) &&
                       !slot_done(state_flags[write_p_slot], slot_generation[write_p_slot]);
        check_start <= slot_start[write_p_slot];
        check_end   <= slot_end[write_p_slot];
        check_first <= {write_p_word, first_lane(write_p_enable)};
        check_last  <= {write_p_word, last_lane(write_p_enable)};
    end

    assign write_fault = check_valid &&
                         (!check_open || check_first < check_start || check_last > check_end);

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            protocol_error <= 1'b0;
        else
            protocol_error <= (piece_fault || write_fault) && !link_down;
    end

    // ------------------------------------------------------------------------
    // Retirement sequencer
    // ------------------------------------------------------------------------
    // The sequencer walks the slots in allocation order and preloads the next
    // complete slot, so the word stage moves to it in the cycle after the last
    // word of the current slot. The done bit under the pointer is looked up
    // for both outcomes of the advance and registered, which keeps the 64-way
    // lookup out of the pointer loop.
    logic       stage_enable;

    logic [6:0] sequence_count;
    logic [6:0] sequence_count_next;
    logic       sequence_ready;
    logic       sequence_advance;
    logic [5:0] sequence_slot;
    logic [5:0] sequence_slot_next;

    logic       next_valid;
    logic [5:0] next_slot;
    logic [4:0] next_word;
    logic [4:0] next_span;
    logic [3:0] next_first_lane;
    logic [3:0] next_last_lane;
    logic       next_error;
    logic       next_frame_last;
    logic [3:0] next_queue;

    logic       current_valid;
    logic [5:0] current_slot;
    logic [4:0] current_word;
    logic [4:0] current_remaining;
    logic       current_last;
    logic [3:0] current_first_lane;
    logic [3:0] current_last_lane;
    logic       current_error;
    logic       current_frame_last;
    logic [3:0] current_queue;
    logic       current_take;

    assign sequence_slot      = sequence_count[5:0];
    assign sequence_slot_next = sequence_count_next[5:0];
    assign current_take       = !current_valid || current_last;
    assign sequence_advance   = sequence_ready && (!next_valid || (stage_enable && current_take));

    // Both lookups are taken and then combined by AND-OR, not by a multiplexer, because
    // resource sharing would otherwise fold them into one LUT RAM read whose address
    // waits for sequence_advance.
    logic ready_at_next, ready_at_current;
    assign ready_at_next    = slot_done(state_flags[sequence_slot_next],
                                        slot_generation[sequence_slot_next]) &&
                              sequence_count_next != alloc_count;
    assign ready_at_current = slot_done(state_flags[sequence_slot], slot_generation[sequence_slot]) &&
                              sequence_count != alloc_count;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            sequence_count      <= '0;
            sequence_count_next <= 7'd1;
            sequence_ready      <= 1'b0;
            next_valid          <= 1'b0;
            current_valid       <= 1'b0;
        end else if (link_down) begin
            sequence_count      <= '0;
            sequence_count_next <= 7'd1;
            sequence_ready      <= 1'b0;
            next_valid          <= 1'b0;
            current_valid       <= 1'b0;
        end else begin
            if (sequence_advance) begin
                sequence_count      <= sequence_count_next;
                sequence_count_next <= sequence_count_next + 7'd1;
            end
            sequence_ready <= (sequence_advance && ready_at_next) ||
                              (!sequence_advance && ready_at_current);

            if (sequence_advance)
                next_valid <= 1'b1;
            else if (stage_enable && current_take)
                next_valid <= 1'b0;

            if (stage_enable && current_take)
                current_valid <= next_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (sequence_advance) begin
            next_slot       <= sequence_slot;
            next_word       <= slot_start[sequence_slot][8:4];
            next_span       <= slot_span[sequence_slot];
            next_first_lane <= slot_start[sequence_slot][3:0];
            next_last_lane  <= slot_end[sequence_slot][3:0];
            next_error      <= state_flags[sequence_slot][FLAG_ERROR];
            next_frame_last <= slot_frame_last[sequence_slot];
            next_queue      <= slot_queue[sequence_slot];
        end

        if (stage_enable) begin
            if (current_take) begin
                current_slot       <= next_slot;
                current_word       <= next_word;
                current_remaining  <= next_span;
                current_last       <= next_span == 5'd0;
                current_first_lane <= next_first_lane;
                current_last_lane  <= next_last_lane;
                current_error      <= next_error;
                current_frame_last <= next_frame_last;
                current_queue      <= next_queue;
            end else begin
                current_word       <= current_word + 5'd1;
                current_remaining  <= current_remaining - 5'd1;
                current_last       <= current_remaining == 5'd1;
                current_first_lane <= 4'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot counts and completion timeout
    // ------------------------------------------------------------------------
    // The timer runs while the oldest unsequenced slot is allocated and not
    // complete, so it counts from the later of its allocation and the
    // completion of the slot before it. It runs from a registered copy of the
    // head state and registers its expiry, which keeps the sequence compare and
    // the 24-bit limit compare out of the completion_timeout path. The count
    // restarts at one, so the two registers delay the pulse by one cycle only.
    logic [23:0] wait_cycles;
    logic        head_waiting;
    logic        head_waiting_q;
    logic        wait_expired;
    logic        wait_expired_q;

    assign head_waiting = alloc_count != sequence_count && !sequence_ready;

    // The limit comes from a register bank across the die, so it is registered here
    // and a new LINK_TIMEOUT applies one cycle after it is written.
    logic [23:0] timeout_limit;
    logic        timeout_on;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            timeout_limit <= '0;
            timeout_on    <= 1'b0;
        end else begin
            timeout_limit <= timeout_cycles;
            timeout_on    <= timeout_cycles != 24'd0;
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            alloc_count        <= '0;
            free_count         <= '0;
            used_count         <= '0;
            retire_free        <= 1'b0;
            head_waiting_q     <= 1'b0;
            wait_cycles        <= 24'd1;
            wait_expired       <= 1'b0;
            wait_expired_q     <= 1'b0;
            completion_timeout <= 1'b0;
        end else if (link_down) begin
            alloc_count        <= '0;
            free_count         <= '0;
            used_count         <= '0;
            retire_free        <= 1'b0;
            head_waiting_q     <= 1'b0;
            wait_cycles        <= 24'd1;
            wait_expired       <= 1'b0;
            wait_expired_q     <= 1'b0;
            completion_timeout <= 1'b0;
        end else begin
            if (alloc_q_valid)
                alloc_count <= alloc_count + 7'd1;
            if (retire_free)
                free_count <= free_count + 7'd1;
            if (alloc_q_valid && !retire_free)
                used_count <= used_count + 7'd1;
            else if (retire_free && !alloc_q_valid)
                used_count <= used_count - 7'd1;
            retire_free <= stage_enable && current_valid && current_last;

            // timer from registered head state
            head_waiting_q <= head_waiting;
            if (!head_waiting_q)
                wait_cycles <= 24'd1;
            else if (wait_cycles != timeout_limit)
                wait_cycles <= wait_cycles + 24'd1;
            wait_expired   <= head_waiting_q && timeout_on && wait_cycles == timeout_limit;
            wait_expired_q <= wait_expired;

            // The expiry is a cycle old here, so the pulse also needs the head to be
            // waiting in this cycle and the last. Otherwise a head that completed
            // meanwhile could time out after it was taken, or pass its expiry to the
            // slot behind it.
            completion_timeout <= wait_expired && !wait_expired_q &&
                                  head_waiting_q && !sequence_ready;
        end
    end

    // ------------------------------------------------------------------------
    // Data RAM
    // ------------------------------------------------------------------------
    logic [143:0] read_data;

    rob_ram ram (
        .clk           (clk),
        .write_valid   (write_p_valid),
        .write_address ({write_p_slot, write_p_word}),
        .write_enable  (write_p_enable),
        .write_data    (write_p_data),
        .read_enable   (stage_enable),
        .read_address  ({current_slot, current_word}),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // Word pipeline
    // ------------------------------------------------------------------------
    // A write is in the RAM at the second clock edge after it is presented.
    // Its piece event, which never comes earlier, sets the done flag at the
    // third edge at the soonest, and the RAM cannot take the slot's first read
    // address before the seventh, so a word is always written before it is
    // read, whatever the order of the pieces.
    logic        issue_valid;
    logic [3:0]  issue_first_lane;
    logic [3:0]  issue_last_lane;
    logic [15:0] issue_lanes;
    logic        issue_slot_last;
    logic        issue_frame_last;
    logic        issue_error;
    logic [3:0]  issue_queue;

    logic        word_valid;
    logic [3:0]  word_first_lane;
    logic [3:0]  word_last_lane;
    logic [15:0] word_lanes;
    logic        word_slot_last;
    logic        word_frame_last;
    logic        word_error;
    logic [3:0]  word_queue;
    logic [15:0] word_lane_bad;
    logic        word_parity_error;
    logic [3:0]  current_end_lane;

    assign current_end_lane = current_last ? current_last_lane : 4'd15;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            issue_valid <= 1'b0;
            word_valid  <= 1'b0;
        end else if (link_down) begin
            issue_valid <= 1'b0;
            word_valid  <= 1'b0;
        end else if (stage_enable) begin
            issue_valid <= current_valid;
            word_valid  <= issue_valid;
        end
    end

    always_ff @(posedge clk)
        if (stage_enable) begin
            issue_first_lane <= current_first_lane;
            issue_last_lane  <= current_end_lane;
            issue_lanes      <= lane_span(current_first_lane, current_end_lane);
            issue_slot_last  <= current_last;
            issue_frame_last <= current_last && current_frame_last;
            issue_error      <= current_error;
            issue_queue      <= current_queue;

            word_first_lane  <= issue_first_lane;
            word_last_lane   <= issue_last_lane;
            word_lanes       <= issue_lanes;
            word_slot_last   <= issue_slot_last;
            word_frame_last  <= issue_frame_last;
            word_error       <= issue_error;
            word_queue       <= issue_queue;
        end

    // Parity is checked only on valid bytes of slots that completed without
    // error, because an error slot can hold bytes that were never written.
    always_comb
        for (int lane = 0; lane < 16; lane++)
            word_lane_bad[lane] = ^read_data[9*lane +: 9];

    assign word_parity_error = |(word_lane_bad & word_lanes) && !word_error;

    // ------------------------------------------------------------------------
    // Output register and skid
    // ------------------------------------------------------------------------
    // The pipeline runs while the skid register is empty. When the packer
    // stalls, the word in flight lands in the skid register and the whole
    // pipeline, RAM read included, holds from the next cycle.
    localparam int OUT_BITS = 128 + 4 + 4 + 1 + 1 + 1 + 1 + 4;

    logic [OUT_BITS-1:0] word_out;
    logic [OUT_BITS-1:0] out_q;
    logic [OUT_BITS-1:0] skid_q;
    logic                out_valid;
    logic                skid_valid;

    for (genvar lane = 0; lane < 16; lane++) begin : g_data
        assign word_out[8*lane +: 8] = read_data[9*lane +: 8];
    end
    assign word_out[OUT_BITS-1:128] = {word_first_lane, word_last_lane, word_slot_last,
                                       word_frame_last, word_error, word_parity_error,
                                       word_queue};

    assign stage_enable = !skid_valid;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (link_down) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!skid_valid) begin
            if (!out_valid || retire_ready)
                out_valid <= word_valid;
            else if (word_valid)
                skid_valid <= 1'b1;
        end else if (retire_ready) begin
            skid_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            if (!out_valid || retire_ready)
                out_q <= word_out;
            else
                skid_q <= word_out;
        end else if (retire_ready) begin
            out_q <= skid_q;
        end
    end

    assign retire_valid = out_valid;
    assign {retire_first_byte, retire_last_byte, retire_slot_last, retire_frame_last,
            retire_error, retire_parity_error, retire_queue} = out_q[OUT_BITS-1:128];
    assign retire_data = out_q[127:0];

    // ------------------------------------------------------------------------
    // Fence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            fence_done <= 1'b0;
        else
            fence_done <= used_count == 7'd0 && !alloc_q_valid && !next_valid &&
                          !current_valid && !issue_valid && !word_valid && !out_valid &&
                          !link_down;
    end

endmodule
