// ============================================================================
// link_monitor.sv : link event counters
// ============================================================================

module link_monitor (
    input  logic        clk,
    input  logic        reset,
    input  logic        link_down,
    input  logic [3:0]  link_down_cause,
    input  logic        stale_completion,
    input  logic [7:0]  link_train_attempts,
    output logic [31:0] link_crc_error_count,
    output logic [31:0] link_stale_cpl_count,
    output logic [31:0] link_training_count
);

    // Cause code of a CRC failure on hlink's link_down_cause
    localparam logic [3:0] CAUSE_CRC = 4'h2;

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            link_crc_error_count <= '0;
            link_stale_cpl_count <= '0;
        end else begin
            if (link_down && link_down_cause == CAUSE_CRC)
                link_crc_error_count <= link_crc_error_count + 1'b1;
            if (stale_completion)
                link_stale_cpl_count <= link_stale_cpl_count + 1'b1;
        end
    end

    assign link_training_count = {24'h0, link_train_attempts};

endmodule
