// ============================================================================
// hlink_rx_fifo.sv : store-and-forward receive FIFO into core_clk
// ============================================================================

module hlink_rx_fifo (
    input  logic        write_clk,
    input  logic        write_reset_in,
    input  logic        entry_write,
    input  logic [99:0] entry_data,
    input  logic        packet_commit,
    input  logic        packet_rewind,
    output logic        fifo_full,

    input  logic        read_clk,
    input  logic        read_reset_in,
    output logic        entry_valid,
    input  logic        entry_ready,
    output logic [99:0] entry_out
);

    localparam int DEPTH_BITS = 9;

    logic write_reset;
    logic read_reset;

    fifo_reset_handshake reset_handshake (
        .write_clk        (write_clk),
        .write_reset_in   (write_reset_in),
        .write_fifo_reset (write_reset),
        .read_clk         (read_clk),
        .read_reset_in    (read_reset_in),
        .read_fifo_reset  (read_reset)
    );

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // Entries are written at write_pointer and become visible only when the
    // packet commits. The visible pointer walks up to the commit point one
    // step per cycle, so its Gray code never changes by more than one bit.
    logic [DEPTH_BITS:0] write_pointer;
    logic [DEPTH_BITS:0] commit_pointer;
    logic [DEPTH_BITS:0] visible_pointer;
    logic [DEPTH_BITS:0] read_pointer_synced;

    assign fifo_full = (write_pointer[DEPTH_BITS] != read_pointer_synced[DEPTH_BITS])
                    && (write_pointer[DEPTH_BITS-1:0] == read_pointer_synced[DEPTH_BITS-1:0]);

    always_ff @(posedge write_clk or posedge write_reset) begin
        if (write_reset) begin
            write_pointer   <= '0;
            commit_pointer  <= '0;
            visible_pointer <= '0;
        end else begin
            if (packet_rewind)
                write_pointer <= commit_pointer;
            else if (entry_write)
                write_pointer <= write_pointer + 1'b1;

            // a commit comes at least one cycle after the packet's last
            // write, so a write in the same cycle belongs to the next packet
            if (packet_commit)
                commit_pointer <= write_pointer;

            if (visible_pointer != commit_pointer)
                visible_pointer <= visible_pointer + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [99:0] storage [2**DEPTH_BITS];
    logic        read_enable;
    logic [DEPTH_BITS:0] read_pointer;
    logic [99:0] ram_data;

    always_ff @(posedge write_clk) begin
        if (entry_write) storage[write_pointer[DEPTH_BITS-1:0]] <= entry_data;
    end

    always_ff @(posedge read_clk) begin
        if (read_enable) ram_data <= storage[read_pointer[DEPTH_BITS-1:0]];
    end

    // ------------------------------------------------------------------------
    // Pointer crossings
    // ------------------------------------------------------------------------

    logic [DEPTH_BITS:0] visible_pointer_synced;

    gray_counter_sync #(
        .WIDTH (DEPTH_BITS + 1)
    ) write_pointer_crossing (
        .source_clk   (write_clk),
        .source_reset (write_reset),
        .count_in     (visible_pointer),
        .dest_clk     (read_clk),
        .dest_reset   (read_reset),
        .count_out    (visible_pointer_synced)
    );

    gray_counter_sync #(
        .WIDTH     (DEPTH_BITS + 1),
        .PIPELINED (1'b1)
    ) read_pointer_crossing (
        .source_clk   (read_clk),
        .source_reset (read_reset),
        .count_in     (read_pointer),
        .dest_clk     (write_clk),
        .dest_reset   (write_reset),
        .count_out    (read_pointer_synced)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // The block RAM output is taken into a fabric register before any logic
    // sees it, because the RAM's clock-to-output time without its own output
    // register is about 4 ns. The RAM latch and the output register form a
    // two-entry pipeline, so one entry is read per cycle without a bubble.
    logic ram_valid;
    logic load_output;

    assign load_output = ram_valid && (!entry_valid || entry_ready);
    assign read_enable = (read_pointer != visible_pointer_synced) && (!ram_valid || load_output);

    always_ff @(posedge read_clk or posedge read_reset) begin
        if (read_reset) begin
            read_pointer <= '0;
            ram_valid    <= 1'b0;
            entry_valid  <= 1'b0;
        end else begin
            if (read_enable) read_pointer <= read_pointer + 1'b1;

            if (read_enable)      ram_valid <= 1'b1;
            else if (load_output) ram_valid <= 1'b0;

            if (load_output)      entry_valid <= 1'b1;
            else if (entry_ready) entry_valid <= 1'b0;
        end
    end

    always_ff @(posedge read_clk) begin
        if (load_output) entry_out <= ram_data;
    end

endmodule
