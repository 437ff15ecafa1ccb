// ============================================================================
// xport_frame_fifo.sv : store-and-forward frame FIFO, core to eth_tx
// ============================================================================

// The reader never sees a write pointer. The writer publishes a count of
// whole frames instead, so a frame becomes visible only after its last beat
// is in the RAM, and a rollback never has to be undone on the read side.
module xport_frame_fifo (
    input  logic         write_clk,
    input  logic         write_reset_in,
    output logic         write_fifo_reset,
    output logic         write_ready,
    input  logic         write,
    input  logic [132:0] write_beat,
    input  logic         commit,
    input  logic         frame_following,
    input  logic         rollback,
    output logic [7:0]   sent_count,

    input  logic         read_clk,
    input  logic         read_reset_in,
    output logic         read_fifo_reset,
    output logic         frame_available,
    output logic         frame_behind,
    output logic         filling,
    input  logic         frame_take,
    input  logic         read_start,
    input  logic         read_advance,
    output logic [132:0] read_beat,
    input  logic         frame_sent
);

    localparam int DEPTH       = 512;
    localparam int NEARLY_FULL = DEPTH - 16;

    // ------------------------------------------------------------------------
    // Joint reset
    // ------------------------------------------------------------------------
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
    logic [9:0]   write_pointer;
    logic [9:0]   frame_start;
    logic [9:0]   read_pointer_seen;
    logic [9:0]   occupancy;
    logic         ram_write;
    logic [8:0]   ram_write_address;
    logic [143:0] ram_write_data;
    logic         commit_written;
    logic [7:0]   frames_committed;
    logic         write_filling;

    // Ready is registered, so it keeps room for the beat that may be
    // written in the cycle it is computed.
    assign occupancy = write_pointer - read_pointer_seen;

    always_ff @(posedge write_clk or posedge write_fifo_reset) begin
        if (write_fifo_reset) begin
            write_ready       <= 1'b0;
            write_filling     <= 1'b0;
            write_pointer     <= 10'd0;
            frame_start       <= 10'd0;
            ram_write         <= 1'b0;
            commit_written    <= 1'b0;
            frames_committed  <= 8'd0;
        end else begin
            write_ready       <= occupancy < 10'(DEPTH - 1);
            write_filling     <= frame_following && occupancy < 10'(NEARLY_FULL);
            ram_write         <= write;
            commit_written    <= commit;
            if (commit_written)
                frames_committed <= frames_committed + 8'd1;

            if (rollback)
                write_pointer <= frame_start;
            else if (write)
                write_pointer <= write_pointer + 10'd1;

            if (commit)
                frame_start <= write_pointer + 10'd1;
        end
    end

    always_ff @(posedge write_clk) begin
        ram_write_address <= write_pointer[8:0];
        ram_write_data    <= {11'd0, write_beat};
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------
    logic [9:0] read_pointer;
    logic [7:0] frames_committed_seen;
    logic [7:0] frames_sent;

    gray_counter_sync #(.WIDTH(8)) committed_crossing (
        .source_clk   (write_clk),
        .source_reset (write_fifo_reset),
        .count_in     (frames_committed),
        .dest_clk     (read_clk),
        .dest_reset   (read_fifo_reset),
        .count_out    (frames_committed_seen)
    );

    gray_counter_sync #(.WIDTH(10)) read_pointer_crossing (
        .source_clk   (read_clk),
        .source_reset (read_fifo_reset),
        .count_in     (read_pointer),
        .dest_clk     (write_clk),
        .dest_reset   (write_fifo_reset),
        .count_out    (read_pointer_seen)
    );

    gray_counter_sync #(.WIDTH(8)) sent_crossing (
        .source_clk   (read_clk),
        .source_reset (read_fifo_reset),
        .count_in     (frames_sent),
        .dest_clk     (write_clk),
        .dest_reset   (write_fifo_reset),
        .count_out    (sent_count)
    );

    // The flag is only a hint for the MAC's start-up reserve, so a two-flop
    // synchronizer is enough and a stale value costs only time.
    sync_bit filling_sync (
        .clk   (read_clk),
        .reset (read_fifo_reset),
        .d     (write_filling),
        .q     (filling)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    // The RAM is read one beat ahead of the MAC and its data arrives two
    // cycles after the address. Each beat taken reads the next address at
    // once, even past the end of the frame, because the RAM output is too
    // late in the cycle to decide whether to read. Only beats taken move the
    // pointer that the writer sees, so a read past the end frees nothing and
    // is read again when the next frame starts.
    logic [9:0]   read_pointer_next;
    logic [7:0]   frames_taken;
    // Eleven bits of every 144-bit word are spare.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [143:0] ram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Both flags are equality tests of the counts. With a subtraction for the
    // frame behind, the mapper shared its carry chain into the available flag,
    // which lies in front of the MAC's start and the RAM's read enable.
    assign frame_available = frames_committed_seen != frames_taken;
    assign frame_behind    = frame_available && frames_committed_seen != frames_taken + 8'd1;
    assign read_beat       = ram_read_data[132:0];

    always_ff @(posedge read_clk or posedge read_fifo_reset) begin
        if (read_fifo_reset) begin
            read_pointer      <= 10'd0;
            read_pointer_next <= 10'd1;
            frames_taken      <= 8'd0;
            frames_sent       <= 8'd0;
        end else begin
            if (read_advance) begin
                read_pointer      <= read_pointer_next;
                read_pointer_next <= read_pointer_next + 10'd1;
            end
            if (frame_take)
                frames_taken <= frames_taken + 8'd1;
            if (frame_sent)
                frames_sent <= frames_sent + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    xport_ram #(.LANES(4), .REGMODE("OUTREG")) ram (
        .write_clk     (write_clk),
        .write_enable  (ram_write),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_clk      (read_clk),
        .read_enable   (read_start || read_advance),
        .read_address  (read_advance ? read_pointer_next[8:0] : read_pointer[8:0]),
        .read_data     (ram_read_data)
    );

endmodule
