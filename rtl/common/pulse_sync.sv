// ============================================================================
// pulse_sync.sv : toggle-based single-pulse crossing
// ============================================================================

// Pulses closer together than about three destination cycles merge, so the
// source must space them (or count them and cross the count instead).
module pulse_sync (
    input  logic source_clk,
    input  logic source_reset,
    input  logic pulse_in,
    input  logic dest_clk,
    input  logic dest_reset,
    output logic pulse_out
);

    logic source_toggle;
    (* async_reg = "true" *) logic [1:0] dest_sync;
    logic dest_previous;

    // source toggle
    always_ff @(posedge source_clk or posedge source_reset) begin
        if (source_reset)  source_toggle <= 1'b0;
        else if (pulse_in) source_toggle <= ~source_toggle;
    end

    // destination edge detect
    always_ff @(posedge dest_clk or posedge dest_reset) begin
        if (dest_reset) begin
            dest_sync     <= 2'b00;
            dest_previous <= 1'b0;
        end else begin
            dest_sync     <= {dest_sync[0], source_toggle};
            dest_previous <= dest_sync[1];
        end
    end

    assign pulse_out = dest_sync[1] ^ dest_previous;

endmodule
