// ============================================================================
// cpl_router.sv : completion router to the reorder buffers
// ============================================================================

module cpl_router (
    input  logic         clk,
    input  logic         reset,

    // link state
    input  logic         link_down,
    input  logic [2:0]   link_epoch,

    // completion packets from the RX FIFO
    input  logic         rx_entry_valid,
    output logic         rx_entry_ready,
    input  logic [95:0]  rx_entry_data,
    input  logic         rx_entry_second,
    input  logic         rx_entry_first,
    input  logic         rx_entry_last,

    // writes and piece events, one shared bus with a valid per port
    output logic [3:0]   cpl_write_valid,
    output logic         cpl_write_pool,
    output logic [5:0]   cpl_write_slot,
    output logic [4:0]   cpl_write_word,
    output logic [127:0] cpl_write_data,
    output logic [15:0]  cpl_write_enable,
    output logic [15:0]  cpl_write_parity,
    output logic [3:0]   cpl_piece_valid,
    output logic         cpl_piece_pool,
    output logic [5:0]   cpl_piece_slot,
    output logic [9:0]   cpl_piece_bytes,
    output logic [1:0]   cpl_piece_status,

    // events
    output logic         stale_completion,
    output logic         link_error
);

    localparam logic [7:0] TYPE_CPL = 8'h03;

    // ------------------------------------------------------------------------
    // Entry register
    // ------------------------------------------------------------------------
    // The router takes an entry every cycle except the cycle after a piece
    // whose last entry leaves a partial word behind a full one. Ready is
    // registered, so the entry taken in that cycle waits here.
    logic        accepting;
    logic        flush_next;
    logic        entry_valid;
    logic [95:0] entry_data;
    logic        entry_second;
    logic        entry_first;
    logic        entry_last;

    assign rx_entry_ready = accepting && !flush_next;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            entry_valid <= 1'b0;
        else if (link_down)
            entry_valid <= 1'b0;
        else if (rx_entry_ready)
            entry_valid <= rx_entry_valid;
    end

    always_ff @(posedge clk)
        if (rx_entry_valid && rx_entry_ready) begin
            entry_data   <= rx_entry_data;
            entry_second <= rx_entry_second;
            entry_first  <= rx_entry_first;
            entry_last   <= rx_entry_last;
        end

    // ------------------------------------------------------------------------
    // Header and sequencing
    // ------------------------------------------------------------------------
    // Data byte k of a piece is packet byte 6 + k and goes to host position
    // address low + k, so each entry's bytes move by one rotation to their
    // host lanes, and they touch at most two host words.
    logic [11:0] header_tag;
    logic [1:0]  header_status;
    logic [8:0]  header_address;
    logic [9:0]  header_length;

    assign header_tag     = entry_data[19:8];
    assign header_status  = entry_data[21:20];
    assign header_address = entry_data[32:24];
    assign header_length  = entry_data[42:33];

    logic        in_packet;
    logic        piece_open;
    logic        discard;
    logic [1:0]  packet_port;
    logic        packet_pool;
    logic [5:0]  packet_slot;
    logic [1:0]  packet_status;
    logic [9:0]  packet_length;
    logic [9:0]  position;
    logic [9:0]  bytes_left;
    logic [10:0] packet_bytes;

    logic        step;
    logic        take_entry;
    logic        current_discard;
    logic        current_open;
    logic [9:0]  current_position;
    logic [9:0]  current_left;
    logic [9:0]  current_length;
    logic [3:0]  entry_room;
    logic [3:0]  entry_bytes;
    logic [4:0]  entry_end;
    logic        entry_piece_end;
    logic        entry_flush;
    logic [10:0] entry_packet_bytes;

    assign take_entry = entry_valid && !flush_next;

    assign current_discard  = entry_first ? header_tag[11:9] != link_epoch : discard;
    assign current_open     = entry_first ? 1'b1           : piece_open;
    assign current_position = entry_first ? {1'b0, header_address} : position;
    assign current_left     = entry_first ? header_length  : bytes_left;
    assign current_length   = entry_first ? header_length  : packet_length;

    // Data bytes held by this entry: six in the first, twelve or six after.
    // The piece end and the flush are decided on the low four bits of the
    // count, in parallel with the byte count itself.
    logic left_small;

    assign entry_room  = entry_first ? (entry_second ? 4'd6 : 4'd0) : (entry_second ? 4'd12 : 4'd6);
    assign left_small  = current_left[9:4] == 6'd0 && current_left[3:0] <= entry_room;
    assign entry_bytes = left_small ? current_left[3:0] : entry_room;
    assign entry_end   = {1'b0, current_position[3:0]} + {1'b0, entry_bytes};

    assign entry_piece_end = current_open && left_small;
    assign entry_flush     = entry_piece_end && !current_discard &&
                             {1'b0, current_position[3:0]} + {1'b0, current_left[3:0]} > 5'd16;

    assign entry_packet_bytes = (entry_first ? 11'd0 : packet_bytes) + (entry_second ? 11'd12 : 11'd6);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            accepting        <= 1'b0;
            flush_next       <= 1'b0;
            in_packet        <= 1'b0;
            piece_open       <= 1'b0;
            discard          <= 1'b0;
            stale_completion <= 1'b0;
        end else if (link_down) begin
            accepting        <= 1'b1;
            flush_next       <= 1'b0;
            in_packet        <= 1'b0;
            piece_open       <= 1'b0;
            discard          <= 1'b0;
            stale_completion <= 1'b0;
        end else begin
            accepting        <= 1'b1;
            stale_completion <= 1'b0;
            if (flush_next) begin
                flush_next <= 1'b0;
            end else if (take_entry) begin
                flush_next       <= entry_flush;
                in_packet        <= !entry_last;
                piece_open       <= current_open && !entry_piece_end;
                discard          <= current_discard;
                stale_completion <= entry_first && current_discard;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packet checks
    // ------------------------------------------------------------------------
    // Checked a cycle later from registered fields, since a link error only
    // starts a link down.
    logic        check_valid;
    logic        check_first;
    logic        check_last;
    logic        check_frame_fault;
    logic        check_short;
    logic [7:0]  check_type;
    logic [1:0]  check_status;
    logic [8:0]  check_address;
    logic [9:0]  check_length;
    logic [10:0] check_bytes;
    logic        check_header_fault;
    logic        check_length_fault;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            check_valid <= 1'b0;
        else if (link_down)
            check_valid <= 1'b0;
        else
            check_valid <= take_entry;
    end

    always_ff @(posedge clk)
        if (take_entry) begin
            check_first       <= entry_first;
            check_last        <= entry_last;
            check_frame_fault <= entry_first == in_packet;
            check_short       <= entry_last && current_open && !entry_piece_end;
            check_type        <= entry_data[7:0];
            check_status      <= header_status;
            check_address     <= header_address;
            check_length      <= current_length;
            check_bytes       <= entry_packet_bytes;
        end

    assign check_header_fault = check_type != TYPE_CPL || check_length > 10'd512 ||
                                (check_status != 2'd0 && check_length != 10'd0) ||
                                {1'b0, check_address} + {1'b0, check_length} > 11'd512;
    assign check_length_fault = {1'b0, check_length} + 11'd10 > check_bytes ||
                                {1'b0, check_length} + 11'd16 <= check_bytes;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            link_error <= 1'b0;
        else
            link_error <= check_valid && !link_down &&
                          ((check_first && check_header_fault) || (check_last && check_length_fault) ||
                           check_frame_fault || check_short);
    end

    always_ff @(posedge clk)
        if (take_entry) begin
            if (entry_first) begin
                packet_port   <= header_tag[8:7];
                packet_pool   <= header_tag[6];
                packet_slot   <= header_tag[5:0];
                packet_status <= header_status;
                packet_length <= header_length;
            end
            position     <= current_position + {6'd0, entry_bytes};
            bytes_left   <= current_left - {6'd0, entry_bytes};
            packet_bytes <= entry_packet_bytes;
        end

    // ------------------------------------------------------------------------
    // Step register
    // ------------------------------------------------------------------------
    // One step per cycle: an entry step, or the flush step that writes the
    // partial word left by the previous one.
    logic        step_active;
    logic [1:0]  step_port;
    logic        step_pool;
    logic [5:0]  step_slot;
    logic        step_flush;
    logic        step_write;
    logic        step_complete;
    logic        step_final;
    logic        step_piece;
    logic [9:0]  step_piece_bytes;
    logic [1:0]  step_piece_status;
    logic [4:0]  step_word;
    logic [3:0]  step_rotate;
    logic [3:0]  step_start;
    logic [4:0]  step_end;
    logic [95:0] step_data;
    logic [11:0] step_parity;
    logic [4:0]  flush_word;

    assign step = take_entry && !current_discard && current_open;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            step_active <= 1'b0;
            step_write  <= 1'b0;
            step_piece  <= 1'b0;
            step_flush  <= 1'b0;
        end else if (link_down) begin
            step_active <= 1'b0;
            step_write  <= 1'b0;
            step_piece  <= 1'b0;
            step_flush  <= 1'b0;
        end else if (flush_next) begin
            step_active <= 1'b1;
            step_write  <= 1'b1;
            step_piece  <= 1'b1;
            step_flush  <= 1'b1;
        end else begin
            step_active <= step;
            step_write  <= step && (entry_end[4] || (entry_piece_end && entry_bytes != 4'd0));
            step_piece  <= step && entry_piece_end && !entry_flush;
            step_flush  <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (flush_next) begin
            step_word  <= flush_word;
            step_final <= 1'b1;
        end else begin
            step_port         <= entry_first ? header_tag[8:7] : packet_port;
            step_pool         <= entry_first ? header_tag[6]   : packet_pool;
            step_slot         <= entry_first ? header_tag[5:0] : packet_slot;
            step_piece_bytes  <= current_length;
            step_piece_status <= entry_first ? header_status : packet_status;
            step_word         <= current_position[8:4];
            step_rotate       <= current_position[3:0] - (entry_first ? 4'd6 : 4'd0);
            step_start        <= current_position[3:0];
            step_end          <= entry_end;
            step_complete     <= entry_end[4];
            step_final        <= entry_piece_end && !entry_flush;
            step_data         <= entry_data;
            for (int b = 0; b < 12; b++)
                step_parity[b] <= ^entry_data[8*b +: 8];
            flush_word        <= 5'(current_position[8:4] + 5'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Rotate stage
    // ------------------------------------------------------------------------
    // Entry byte j moves to lane (j + rotate) mod 16, with its parity bit.
    function automatic logic [143:0] rotate_lanes(input logic [143:0] data, input logic [3:0] amount);
        rotate_lanes = data;
        if (amount[0]) rotate_lanes = {rotate_lanes[134:0], rotate_lanes[143:135]};
        if (amount[1]) rotate_lanes = {rotate_lanes[125:0], rotate_lanes[143:126]};
        if (amount[2]) rotate_lanes = {rotate_lanes[107:0], rotate_lanes[143:108]};
        if (amount[3]) rotate_lanes = {rotate_lanes[71:0],  rotate_lanes[143:72]};
    endfunction

    logic [143:0] step_lanes;
    logic         lane_write;
    logic         lane_piece;
    logic         lane_complete;
    logic         lane_final;
    logic [1:0]   lane_port;
    logic         lane_pool;
    logic [5:0]   lane_slot;
    logic [4:0]   lane_word;
    logic [9:0]   lane_piece_bytes;
    logic [1:0]   lane_piece_status;
    logic [143:0] lane_data;
    logic [15:0]  lane_first_word;
    logic [15:0]  lane_second_word;
    logic [15:0]  lane_below_start;

    for (genvar b = 0; b < 16; b++) begin : g_lanes
        if (b < 12) begin : g_byte
            assign step_lanes[9*b +: 9] = {step_parity[b], step_data[8*b +: 8]};
        end else begin : g_pad
            assign step_lanes[9*b +: 9] = 9'd0;
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            lane_write <= 1'b0;
            lane_piece <= 1'b0;
        end else if (link_down) begin
            lane_write <= 1'b0;
            lane_piece <= 1'b0;
        end else begin
            lane_write <= step_write;
            lane_piece <= step_piece;
        end
    end

    always_ff @(posedge clk) begin
        lane_complete     <= step_active && step_complete && !step_flush;
        lane_final        <= step_active && step_final;
        lane_port         <= step_port;
        lane_pool         <= step_pool;
        lane_slot         <= step_slot;
        lane_word         <= step_word;
        lane_piece_bytes  <= step_piece_bytes;
        lane_piece_status <= step_piece_status;
        lane_data         <= rotate_lanes(step_lanes, step_rotate);
        for (int lane = 0; lane < 16; lane++) begin
            lane_below_start[lane] <= step_flush || 4'(lane) < step_start;
            lane_first_word[lane]  <= step_active && !step_flush && 4'(lane) >= step_start &&
                                      5'(lane) < step_end;
            lane_second_word[lane] <= !step_flush && 5'(lane) + 5'd16 < step_end;
        end
    end

    // ------------------------------------------------------------------------
    // Merge stage and outputs
    // ------------------------------------------------------------------------
    // The partial word of a piece waits in the accumulator until the bytes
    // that complete it arrive, or until the piece ends.
    logic [143:0] partial;
    logic [15:0]  partial_enable;
    logic [143:0] write_lanes;
    logic [15:0]  write_enable;

    for (genvar lane = 0; lane < 16; lane++) begin : g_merge
        assign write_lanes[9*lane +: 9] = lane_below_start[lane] ? partial[9*lane +: 9] :
                                                                   lane_data[9*lane +: 9];

        always_ff @(posedge clk)
            if (lane_complete || lane_first_word[lane])
                partial[9*lane +: 9] <= lane_data[9*lane +: 9];
    end

    assign write_enable = partial_enable | lane_first_word;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            partial_enable  <= '0;
            cpl_write_valid <= '0;
            cpl_piece_valid <= '0;
        end else if (link_down) begin
            partial_enable  <= '0;
            cpl_write_valid <= '0;
            cpl_piece_valid <= '0;
        end else begin
            if (lane_final)
                partial_enable <= '0;
            else if (lane_complete)
                partial_enable <= lane_second_word;
            else
                partial_enable <= write_enable;
            cpl_write_valid <= lane_write ? 4'b0001 << lane_port : 4'b0000;
            cpl_piece_valid <= lane_piece ? 4'b0001 << lane_port : 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        cpl_write_pool   <= lane_pool;
        cpl_write_slot   <= lane_slot;
        cpl_write_word   <= lane_word;
        cpl_write_enable <= write_enable;
        for (int lane = 0; lane < 16; lane++) begin
            cpl_write_data[8*lane +: 8] <= write_lanes[9*lane +: 8];
            cpl_write_parity[lane]      <= write_lanes[9*lane + 8];
        end
        cpl_piece_pool   <= lane_pool;
        cpl_piece_slot   <= lane_slot;
        cpl_piece_bytes  <= lane_piece_status != 2'd0 ? 10'd0 : lane_piece_bytes;
        cpl_piece_status <= lane_piece_status;
    end

endmodule
