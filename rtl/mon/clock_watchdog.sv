// ============================================================================
// clock_watchdog.sv : loss detector for a monitored clock
// ============================================================================

module clock_watchdog #(
    parameter int LOST_CYCLES    = 64,
    parameter int PRESENT_CYCLES = 1024
) (
    input  logic toggle,
    input  logic clk_ref,
    input  logic reset,
    output logic clock_lost
);

    // ------------------------------------------------------------------------
    // Edge detection in clk_ref
    // ------------------------------------------------------------------------
    logic toggle_synced;
    logic toggle_previous;
    logic toggle_seen;

    sync_bit toggle_sync (
        .clk   (clk_ref),
        .reset (reset),
        .d     (toggle),
        .q     (toggle_synced)
    );

    always_ff @(posedge clk_ref or posedge reset) begin
        if (reset) toggle_previous <= 1'b0;
        else       toggle_previous <= toggle_synced;
    end

    assign toggle_seen = toggle_synced ^ toggle_previous;

    // ------------------------------------------------------------------------
    // Lost and present counters
    // ------------------------------------------------------------------------
    localparam int COUNT_WIDTH = $clog2(PRESENT_CYCLES + 1);

    logic [COUNT_WIDTH-1:0] quiet_cycles;
    logic [COUNT_WIDTH-1:0] active_cycles;

    always_ff @(posedge clk_ref or posedge reset) begin
        if (reset) begin
            quiet_cycles  <= '0;
            active_cycles <= '0;
            clock_lost    <= 1'b1;
        end else begin
            if (toggle_seen)
                quiet_cycles <= '0;
            else if (quiet_cycles != COUNT_WIDTH'(LOST_CYCLES))
                quiet_cycles <= quiet_cycles + 1'b1;

            if (quiet_cycles == COUNT_WIDTH'(LOST_CYCLES))
                active_cycles <= '0;
            else if (active_cycles != COUNT_WIDTH'(PRESENT_CYCLES))
                active_cycles <= active_cycles + 1'b1;

            if (quiet_cycles == COUNT_WIDTH'(LOST_CYCLES))
                clock_lost <= 1'b1;
            else if (active_cycles == COUNT_WIDTH'(PRESENT_CYCLES))
                clock_lost <= 1'b0;
        end
    end

endmodule
