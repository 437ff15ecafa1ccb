// ============================================================================
// tb_packet_source.sv : byte stream fed from Python-written lines
// ============================================================================

`timescale 1ps / 1fs

module tb_packet_source #(
    parameter int LINES   = 2048,
    parameter int RECORDS = 1024
) (
    input  logic       clk,
    input  logic       enable,
    output logic       valid,
    input  logic       ready,
    output logic [7:0] data,
    output logic       last
);

    // ------------------------------------------------------------------------
    // Storage written by the testbench
    // ------------------------------------------------------------------------
    // Python fills 64-byte lines, then a record with the first line and the
    // length, then raises records_written. Each record starts on a new line.
    logic [511:0] line_data    [LINES];
    logic [31:0]  record_line  [RECORDS];
    logic [15:0]  record_bytes [RECORDS];
    logic [31:0]  records_written;
    logic [31:0]  records_read;
    logic [31:0]  records_discarded;

    int offset;

    initial begin
        valid             = 1'b0;
        data              = 8'h00;
        last              = 1'b0;
        offset            = 0;
        records_written   = 0;
        records_read      = 0;
        records_discarded = 0;
    end

    // ------------------------------------------------------------------------
    // Stream out
    // ------------------------------------------------------------------------
    // While enable is low every queued record is dropped, as the bridge drops
    // its queue when the link resets.
    logic [31:0] record;
    logic [31:0] line_index;

    always @(posedge clk) begin
        if (!enable) begin
            if (records_read != records_written)
                records_discarded <= records_discarded + (records_written - records_read);
            records_read <= records_written;
            valid        <= 1'b0;
            last         <= 1'b0;
            offset        = 0;
        end else if (!valid || ready) begin
            if (records_read != records_written) begin
                record     = records_read % RECORDS;
                line_index = (record_line[record] + offset / 64) % LINES;
                valid     <= 1'b1;
                data      <= line_data[line_index][8 * (offset % 64) +: 8];
                last      <= (offset == int'(record_bytes[record]) - 1);
                if (offset == int'(record_bytes[record]) - 1) begin
                    offset        = 0;
                    records_read <= records_read + 1;
                end else begin
                    offset = offset + 1;
                end
            end else begin
                valid <= 1'b0;
                last  <= 1'b0;
            end
        end
    end

endmodule
