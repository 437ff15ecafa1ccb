// ============================================================================
// desc_slots.sv : descriptor pool slots and completion accounting
// ============================================================================

module desc_slots (
    input  logic         clk,
    input  logic         reset,
    input  logic         fence,

    // completion router, descriptor pool
    input  logic         cpl_write_valid,
    input  logic         cpl_write_pool,
    input  logic [5:0]   cpl_write_slot,
    input  logic [4:0]   cpl_write_word,
    input  logic [127:0] cpl_write_data,
    input  logic [15:0]  cpl_write_enable,
    input  logic         cpl_piece_valid,
    input  logic         cpl_piece_pool,
    input  logic [5:0]   cpl_piece_slot,
    input  logic [9:0]   cpl_piece_bytes,
    input  logic [1:0]   cpl_piece_status,
    output logic         protocol_error,

    // a fetch is issued on a free slot from 0 to 6
    input  logic         fetch_open,
    input  logic [3:0]   fetch_queue,
    input  logic [5:0]   fetch_entry,
    input  logic [3:0]   fetch_count,
    input  logic [4:0]   fetch_word,
    input  logic         fetch_link,
    input  logic         fetch_after,
    input  logic [2:0]   fetch_before,
    output logic         free_any,
    output logic         free_spare,
    output logic [2:0]   free_slot,

    // oldest complete fetch of a queue, retired by the engine
    output logic         retire_any,
    output logic [2:0]   retire_slot,
    output logic [3:0]   retire_queue,
    output logic [5:0]   retire_entry,
    output logic [3:0]   retire_count,
    output logic         retire_link,
    output logic         retire_failed,
    input  logic         retire_take,
    input  logic [2:0]   retire_take_slot,
    output logic         empty,

    // status re-read on slot 7
    input  logic         reread_open,
    input  logic [4:0]   reread_word,
    input  logic [4:0]   reread_count,
    output logic         reread_done,
    output logic         reread_failed,

    // writes into the cache and the re-read capture
    output logic         cache_write_valid,
    output logic [10:0]  cache_write_address,
    output logic [127:0] cache_write_data,
    output logic [15:0]  cache_write_enable,
    output logic         capture_valid,
    output logic [3:0]   capture_position
);

    localparam logic [2:0] REREAD_SLOT = 3'd7;

    logic [7:0] busy;
    logic [7:0] complete;
    logic [7:0] failed;
    logic [7:0] link;
    logic [7:0] after;
    logic [2:0] prior    [0:7];
    logic [4:0] count    [0:7];
    logic [10:0] received [0:7];  // bytes of the slot's pieces, beyond its length on a fault

    assign empty = busy == 8'h0;

    // ------------------------------------------------------------------------
    // Completion events, one register stage
    // ------------------------------------------------------------------------
    logic         write_valid;
    logic [5:0]   write_slot;
    logic [4:0]   write_word;
    logic         piece_valid;
    logic [5:0]   piece_slot;
    logic [9:0]   piece_bytes;
    logic [1:0]   piece_status;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_valid <= 1'b0;
            piece_valid <= 1'b0;
        end else begin
            write_valid <= cpl_write_valid && cpl_write_pool;
            piece_valid <= cpl_piece_valid && cpl_piece_pool;
        end
    end

    logic [127:0] write_data;
    logic [15:0]  write_enable;

    // These registers load only for the descriptor pool. The ROB registers the same
    // inputs, and without the enables synthesis merges the two copies into one, which
    // ties this unit to wherever the ROB is placed.
    always_ff @(posedge clk) begin
        if (cpl_write_valid && cpl_write_pool) begin
            write_slot   <= cpl_write_slot;
            write_word   <= cpl_write_word;
            write_data   <= cpl_write_data;
            write_enable <= cpl_write_enable;
        end
        if (cpl_piece_valid && cpl_piece_pool) begin
            piece_slot   <= cpl_piece_slot;
            piece_bytes  <= cpl_piece_bytes;
            piece_status <= cpl_piece_status;
        end
    end

    // ------------------------------------------------------------------------
    // Fetch records read at one slot
    // ------------------------------------------------------------------------
    // The queue, cache entry and first word of a slot are read only at the slot of a
    // completion write or at the slot offered for retirement, so they sit in LUT RAM. The
    // length is kept there as well, beside the flip-flop copy that every slot's piece
    // count compares with. A fetch and a re-read never open in the same cycle.
    logic [3:0] record_queue [0:7];
    logic [5:0] record_entry [0:7];
    logic [4:0] record_count [0:7];
    logic [4:0] record_word  [0:7];
    logic       record_write;
    logic [2:0] record_slot;

    assign record_write = !fence && (fetch_open || reread_open);
    assign record_slot  = reread_open ? REREAD_SLOT : free_slot;

    always_ff @(posedge clk) begin
        if (record_write) begin
            record_queue[record_slot] <= fetch_queue;
            record_entry[record_slot] <= fetch_entry;
            record_count[record_slot] <= reread_open ? reread_count : {1'b0, fetch_count};
            record_word[record_slot]  <= reread_open ? reread_word : fetch_word;
        end
    end

    // word position in the request gives descriptor k and its half
    logic [2:0]  write_index;
    logic [3:0]  write_position;
    logic [4:0]  write_relative;
    logic        write_inside;
    logic [7:0]  write_hit;

    assign write_index    = write_slot[2:0];
    assign write_relative = write_word - record_word[write_index];
    assign write_position = write_relative[4:1];
    assign write_inside   = busy[write_index] &&
                            {1'b0, write_relative} < {record_count[write_index], 1'b0};
    assign write_hit      = write_inside ? 8'h1 << write_index : 8'h0;

    // the slot lookup is registered before the cache write, pieces are counted one stage
    // earlier, which is safe because no entry is read within three cycles of its completion
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            cache_write_valid <= 1'b0;
            capture_valid     <= 1'b0;
        end else begin
            cache_write_valid <= write_valid && write_slot[5:3] == 3'd0 &&
                                 write_hit[6:0] != 7'h0;
            capture_valid     <= write_valid && write_slot[5:3] == 3'd0 &&
                                 write_hit[REREAD_SLOT] && write_word[0];
        end
    end

    // the re-read keeps only the second half of each descriptor
    always_ff @(posedge clk) begin
        cache_write_address <= {record_queue[write_index],
                                record_entry[write_index] + {2'b0, write_position}, write_word[0]};
        cache_write_data    <= write_data;
        cache_write_enable  <= write_enable;
        capture_position    <= write_position;
    end

    // every slot adds the piece length on its own, which keeps a lookup off the path
    logic [2:0]  piece_index;
    logic        piece_known;
    logic [7:0]  piece_hit;
    logic [7:0]  piece_over;
    logic [10:0] piece_total  [0:7];
    logic [9:0]  piece_length [0:7];

    assign piece_index = piece_slot[2:0];
    assign piece_known = piece_slot[5:3] == 3'd0 && busy[piece_index] && !complete[piece_index];

    // A piece is added at once and checked a cycle later against the stored count, so a
    // slot completes, or is found over its length, one cycle after its last piece.
    logic [7:0] piece_done;

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            piece_total[s]  = received[s] + {1'b0, piece_bytes};
            piece_length[s] = {count[s], 5'h0};
            piece_hit[s]    = piece_valid && piece_slot == {3'b000, s[2:0]} && busy[s] && !complete[s];
            piece_done[s]   = busy[s] && !complete[s] && received[s] == {1'b0, piece_length[s]};
            piece_over[s]   = busy[s] && !complete[s] && received[s] > {1'b0, piece_length[s]};
        end
    end

    // the slot comparisons are registered, the faults formed from them one cycle later
    // and combined in a third
    logic       write_check, write_inside_any;
    logic [7:0] write_hit_q;
    logic       piece_unknown;
    logic [7:0] piece_over_q;
    logic       write_fault, piece_fault;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_check      <= 1'b0;
            write_hit_q      <= 8'h0;
            piece_unknown    <= 1'b0;
            piece_over_q     <= 8'h0;
            write_fault      <= 1'b0;
            piece_fault      <= 1'b0;
            protocol_error   <= 1'b0;
        end else begin
            write_check      <= !fence && write_valid;
            write_hit_q      <= write_slot[5:3] == 3'd0 ? write_hit : 8'h0;
            piece_unknown    <= !fence && piece_valid && !piece_known;
            piece_over_q     <= fence ? 8'h0 : piece_over;
            write_fault      <= !fence && write_check && !write_inside_any;
            piece_fault      <= !fence && (piece_unknown || piece_over_q != 8'h0);
            protocol_error   <= !fence && (write_fault || piece_fault);
        end
    end

    assign write_inside_any = write_hit_q != 8'h0;

    // ------------------------------------------------------------------------
    // Slot selection
    // ------------------------------------------------------------------------
    always_comb begin
        free_any  = 1'b0;
        free_slot = 3'd0;
        for (int s = 6; s >= 0; s--) begin
            if (!busy[s]) begin
                free_any  = 1'b1;
                free_slot = s[2:0];
            end
        end
    end

    // Two or more free slots, registered. A slot taken by a fetch shows here two cycles
    // after the fetch's row write, and the engine dispatches no job in those two cycles.
    // A slot freed shows a cycle late, which only holds a refill back.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            free_spare <= 1'b0;
        end else begin
            logic [2:0] free_count;
            free_count = 3'd0;
            for (int s = 0; s < 7; s++)
                free_count = free_count + {2'b0, !busy[s]};
            free_spare <= free_count >= 3'd2;
        end
    end

    // the oldest complete fetch is offered from registers; the engine waits two cycles
    // after a retire before it chooses again, so a retired slot is never offered twice
    logic       ready_any;
    logic [2:0] ready_slot;

    always_comb begin
        ready_any  = 1'b0;
        ready_slot = 3'd0;
        for (int s = 6; s >= 0; s--) begin
            if (busy[s] && complete[s] && !after[s]) begin
                ready_any  = 1'b1;
                ready_slot = s[2:0];
            end
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) retire_any <= 1'b0;
        else       retire_any <= ready_any && !fence && !retire_take;
    end

    always_ff @(posedge clk) begin
        retire_slot   <= ready_slot;
        retire_queue  <= record_queue[ready_slot];
        retire_entry  <= record_entry[ready_slot];
        retire_count  <= record_count[ready_slot][3:0];
        retire_link   <= link[ready_slot];
        retire_failed <= failed[ready_slot];
    end

    // ------------------------------------------------------------------------
    // Slot updates
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            busy          <= 8'h0;
            complete      <= 8'h0;
            failed        <= 8'h0;
            link          <= 8'h0;
            after         <= 8'h0;
            reread_done   <= 1'b0;
            reread_failed <= 1'b0;
            for (int s = 0; s < 8; s++) begin
                prior[s]   <= 3'd0;
                count[s]    <= 5'd0;
                received[s] <= 11'd0;
            end
        end else begin
            reread_done   <= 1'b0;
            reread_failed <= 1'b0;

            if (fence) begin
                busy  <= 8'h0;
                after <= 8'h0;
            end else begin
                if (fetch_open) begin
                    busy[free_slot]     <= 1'b1;
                    complete[free_slot] <= 1'b0;
                    failed[free_slot]   <= 1'b0;
                    link[free_slot]     <= fetch_link;
                    after[free_slot]    <= fetch_after;
                    prior[free_slot]   <= fetch_before;
                    count[free_slot]    <= {1'b0, fetch_count};
                    received[free_slot] <= 11'd0;
                end

                if (reread_open) begin
                    busy[REREAD_SLOT]     <= 1'b1;
                    complete[REREAD_SLOT] <= 1'b0;
                    failed[REREAD_SLOT]   <= 1'b0;
                    count[REREAD_SLOT]    <= reread_count;
                    received[REREAD_SLOT] <= 11'd0;
                end

                for (int s = 0; s < 8; s++) begin
                    if (piece_hit[s]) begin
                        if (piece_status != 2'd0) begin
                            complete[s] <= 1'b1;
                            failed[s]   <= 1'b1;
                        end else begin
                            received[s] <= piece_total[s];
                        end
                    end else if (piece_done[s]) begin
                        complete[s] <= 1'b1;
                    end
                end

                // the re-read slot frees itself once complete
                if (busy[REREAD_SLOT] && complete[REREAD_SLOT]) begin
                    busy[REREAD_SLOT] <= 1'b0;
                    reread_done       <= 1'b1;
                    reread_failed     <= failed[REREAD_SLOT];
                end

                if (retire_take) begin
                    busy[retire_take_slot] <= 1'b0;
                    for (int s = 0; s < 7; s++)
                        if (after[s] && prior[s] == retire_take_slot) after[s] <= 1'b0;
                end
            end
        end
    end

endmodule
