// ============================================================================
// xport_ack_fifo.sv : 16-entry acknowledgement FIFO, eth_rx to core
// ============================================================================

// The entries sit in LUT RAM written in eth_rx_clk and read asynchronously in
// core_clk. An entry is written a cycle before the write pointer that covers
// it moves, and the pointer then takes two more core cycles to arrive.
module xport_ack_fifo (
    input  logic        write_clk,
    input  logic        write_reset_in,
    input  logic        write,
    input  logic [36:0] write_entry,
    output logic        accepted,
    output logic        overflow,

    input  logic        read_clk,
    input  logic        read_reset_in,
    output logic        read_valid,
    input  logic        read_ready,
    output logic [36:0] read_entry
);

    localparam int ENTRIES = 16;

    logic write_fifo_reset;
    logic read_fifo_reset;

    fifo_reset_handshake reset_handshake (
        .write_clk        (write_clk),
        .write_reset_in   (write_reset_in),
        .write_fifo_reset (write_fifo_reset),
        .read_clk         (read_clk),
        .read_reset_in    (read_reset_in),
        .read_fifo_reset  (read_fifo_reset)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    logic [36:0] entries [0:ENTRIES-1];
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer_seen;
    logic        full;

    assign full = (write_pointer - read_pointer_seen) == 5'(ENTRIES);

    always_ff @(posedge write_clk)
        if (write && !full)
            entries[write_pointer[3:0]] <= write_entry;

    // An acknowledgement that finds the FIFO full is dropped, which is safe
    // because acknowledgements are cumulative.
    always_ff @(posedge write_clk or posedge write_fifo_reset) begin
        if (write_fifo_reset) begin
            write_pointer <= 5'd0;
            accepted      <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            accepted <= write && !full;
            overflow <= write && full;
            if (write && !full)
                write_pointer <= write_pointer + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------
    logic [4:0] read_pointer;
    logic [4:0] write_pointer_seen;

    gray_counter_sync #(.WIDTH(5)) write_pointer_crossing (
        .source_clk   (write_clk),
        .source_reset (write_fifo_reset),
        .count_in     (write_pointer),
        .dest_clk     (read_clk),
        .dest_reset   (read_fifo_reset),
        .count_out    (write_pointer_seen)
    );

    gray_counter_sync #(.WIDTH(5)) read_pointer_crossing (
        .source_clk   (read_clk),
        .source_reset (read_fifo_reset),
        .count_in     (read_pointer),
        .dest_clk     (write_clk),
        .dest_reset   (write_fifo_reset),
        .count_out    (read_pointer_seen)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    assign read_valid = !read_fifo_reset && write_pointer_seen != read_pointer;
    assign read_entry = entries[read_pointer[3:0]];

    always_ff @(posedge read_clk or posedge read_fifo_reset) begin
        if (read_fifo_reset)
            read_pointer <= 5'd0;
        else if (read_valid && read_ready)
            read_pointer <= read_pointer + 5'd1;
    end

endmodule
