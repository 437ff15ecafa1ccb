// ============================================================================
// xport_info_fifo.sv : 64-entry frame information FIFO
// ============================================================================

// An entry is 253 bits, held as eight 36-bit words of one block RAM, so a push
// and a pop each take eight cycles. The push is taken into a holding register
// at once, so the splitter waits only when two frames start within eight
// cycles.
module xport_info_fifo (
    input  logic         clk,
    input  logic         reset,
    input  logic         flush,

    input  logic         push_valid,
    output logic         push_ready,
    input  logic [252:0] push_entry,

    output logic         pop_valid,
    input  logic         pop_ready,
    output logic [252:0] pop_entry,

    output logic         empty
);

    localparam int ENTRIES = 64;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    logic [35:0]  holding [0:7];
    logic         holding_valid;
    logic [2:0]   write_word;
    logic [5:0]   write_entry;
    logic [6:0]   stored;
    logic         entry_written;
    logic         entry_freed;
    logic         out_of_reset;

    // Ready stays low until the cycle after the reset is released.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) out_of_reset <= 1'b0;
        else       out_of_reset <= 1'b1;
    end

    assign push_ready    = out_of_reset && !holding_valid;
    assign entry_written = holding_valid && write_word == 3'd7;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            holding_valid <= 1'b0;
            write_word    <= 3'd0;
            write_entry   <= 6'd0;
        end else if (flush) begin
            holding_valid <= 1'b0;
            write_word    <= 3'd0;
        end else if (!holding_valid) begin
            holding_valid <= push_valid && push_ready;
        end else if (stored != 7'(ENTRIES)) begin
            write_word <= write_word + 3'd1;
            if (entry_written) begin
                holding_valid <= 1'b0;
                write_entry   <= write_entry + 6'd1;
            end
        end
    end

    always_ff @(posedge clk)
        if (push_valid && push_ready)
            for (int i = 0; i < 8; i++)
                holding[i] <= 36'({35'd0, push_entry} >> (36 * i));

    // ------------------------------------------------------------------------
    // Entry count
    // ------------------------------------------------------------------------
    logic write_step;

    assign write_step = holding_valid && stored != 7'(ENTRIES) && !flush;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            stored <= 7'd0;
        else if (flush)
            stored <= 7'd0;
        else
            stored <= stored + 7'(write_step && entry_written) - 7'(entry_freed);
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    // Words are read in order into the output register, and the entry is
    // freed once its last word has arrived.
    logic [5:0]   read_entry;
    logic [2:0]   read_word;
    logic         reading;
    logic         word_arriving;
    logic [2:0]   arriving_word;
    logic [35:0]  read_data;
    logic [35:0]  gathered [0:7];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            read_entry    <= 6'd0;
            read_word     <= 3'd0;
            reading       <= 1'b0;
            word_arriving <= 1'b0;
            arriving_word <= 3'd0;
            pop_valid     <= 1'b0;
            entry_freed   <= 1'b0;
        end else if (flush) begin
            read_entry    <= write_entry;
            read_word     <= 3'd0;
            reading       <= 1'b0;
            word_arriving <= 1'b0;
            pop_valid     <= 1'b0;
            entry_freed   <= 1'b0;
        end else begin
            entry_freed   <= 1'b0;
            word_arriving <= reading;
            arriving_word <= read_word;

            if (pop_valid && pop_ready)
                pop_valid <= 1'b0;

            if (!reading && !pop_valid && !word_arriving && stored != 7'd0)
                reading <= 1'b1;

            if (reading) begin
                read_word <= read_word + 3'd1;
                if (read_word == 3'd7)
                    reading <= 1'b0;
            end

            if (word_arriving && arriving_word == 3'd7) begin
                pop_valid   <= 1'b1;
                entry_freed <= 1'b1;
                read_entry  <= read_entry + 6'd1;
            end
        end
    end

    always_ff @(posedge clk)
        if (word_arriving)
            gathered[arriving_word] <= read_data;

    assign pop_entry = {gathered[7][0], gathered[6], gathered[5], gathered[4], gathered[3],
                        gathered[2], gathered[1], gathered[0]};
    assign empty     = !holding_valid && stored == 7'd0 && !pop_valid && !reading && !word_arriving;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    xport_ram #(.LANES(1)) ram (
        .write_clk     (clk),
        .write_enable  (write_step),
        .write_address ({write_entry, write_word}),
        .write_data    (holding[write_word]),
        .read_clk      (clk),
        .read_enable   (reading),
        .read_address  ({read_entry, read_word}),
        .read_data     (read_data)
    );

endmodule
