// ============================================================================
// tb_packet_sink.sv : byte stream captured into Python-readable lines
// ============================================================================

`timescale 1ps / 1fs

module tb_packet_sink #(
    parameter int LINES   = 2048,
    parameter int RECORDS = 1024
) (
    input  logic        clk,
    input  logic        clear,
    input  logic        byte_valid,
    input  logic [7:0]  byte_data,
    input  logic        record_end,
    input  logic [31:0] flags
);

    // ------------------------------------------------------------------------
    // Storage read by the testbench
    // ------------------------------------------------------------------------
    // A record is complete when records_captured passes it. Python reads it,
    // normally in the same time step, and raises records_consumed and
    // lines_consumed. Line and record numbers count up without wrapping.
    logic [511:0] line_data    [LINES];
    logic [31:0]  record_line  [RECORDS];
    logic [15:0]  record_bytes [RECORDS];
    logic [31:0]  record_flags [RECORDS];
    logic [31:0]  records_captured;
    logic [31:0]  records_consumed;
    logic [31:0]  lines_consumed;
    logic         overflow;

    logic [511:0] assembly;
    logic [31:0]  line_next;
    logic [31:0]  first_line;
    int           count;

    initial begin
        records_captured = 0;
        records_consumed = 0;
        lines_consumed   = 0;
        overflow         = 1'b0;
        assembly         = '0;
        line_next        = 0;
        first_line       = 0;
        count            = 0;
    end

    task automatic store_line;
        if (line_next - lines_consumed >= LINES) overflow = 1'b1;
        line_data[line_next % LINES] = assembly;
        line_next = line_next + 1;
        assembly  = '0;
    endtask

    // A record cut off by clear (the bridge empties its queue at a link reset,
    // the PHY starts a new frame) is dropped, its lines given up.
    always @(posedge clk) begin
        if (clear && count != 0) begin
            count    = 0;
            assembly = '0;
        end
        if (byte_valid) begin
            if (count == 0) first_line = line_next;
            assembly[8 * (count % 64) +: 8] = byte_data;
            count = count + 1;
            if (count % 64 == 0) store_line();
        end
        if (record_end) begin
            if (count % 64 != 0) store_line();
            if (records_captured - records_consumed >= RECORDS) overflow = 1'b1;
            if (count == 0) first_line = line_next;
            record_line[records_captured % RECORDS]  = first_line;
            record_bytes[records_captured % RECORDS] = 16'(count);
            record_flags[records_captured % RECORDS] = flags;
            records_captured <= records_captured + 1;
            count = 0;
        end
    end

endmodule
