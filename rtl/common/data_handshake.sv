// ============================================================================
// data_handshake.sv : latest-value crossing with a toggle handshake
// ============================================================================

// The source sends its current value whenever it differs from the last value
// sent and no transfer is open. The value register is held until the
// destination has taken it and acknowledged, so only the latest value
// crosses, never a torn one.
module data_handshake #(
    parameter int WIDTH = 16
) (
    input  logic             source_clk,
    input  logic             source_reset,
    input  logic [WIDTH-1:0] source_data,

    input  logic             dest_clk,
    input  logic             dest_reset,
    output logic [WIDTH-1:0] dest_data,
    output logic             dest_update
);

    logic [WIDTH-1:0] held;
    logic             busy;
    logic             request_pulse;
    logic             acknowledge_pulse;
    logic             dest_take;

    // source side
    assign request_pulse = !busy && (source_data != held);

    always_ff @(posedge source_clk or posedge source_reset) begin
        if (source_reset) begin
            held <= '0;
            busy <= 1'b0;
        end else if (request_pulse) begin
            held <= source_data;
            busy <= 1'b1;
        end else if (acknowledge_pulse) begin
            busy <= 1'b0;
        end
    end

    pulse_sync request_crossing (
        .source_clk   (source_clk),
        .source_reset (source_reset),
        .pulse_in     (request_pulse),
        .dest_clk     (dest_clk),
        .dest_reset   (dest_reset),
        .pulse_out    (dest_take)
    );

    pulse_sync acknowledge_crossing (
        .source_clk   (dest_clk),
        .source_reset (dest_reset),
        .pulse_in     (dest_take),
        .dest_clk     (source_clk),
        .dest_reset   (source_reset),
        .pulse_out    (acknowledge_pulse)
    );

    // destination side
    always_ff @(posedge dest_clk or posedge dest_reset) begin
        if (dest_reset) begin
            dest_data   <= '0;
            dest_update <= 1'b0;
        end else begin
            dest_update <= dest_take;
            if (dest_take) dest_data <= held;
        end
    end

endmodule
