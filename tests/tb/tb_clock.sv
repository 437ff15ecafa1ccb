// ============================================================================
// tb_clock.sv : free-running clock with frequency offset and wander
// ============================================================================

`timescale 1ps / 1fs

module tb_clock #(
    parameter real FREQUENCY_MHZ = 25.0,
    parameter real OFFSET_PPM    = 0.0,
    parameter real WANDER_PPM    = 0.0,
    parameter real WANDER_US     = 50.0,
    parameter real START_PS      = 0.0
) (
    input  logic enable,
    output logic clk
);

    // ------------------------------------------------------------------------
    // Frequency offset
    // ------------------------------------------------------------------------
    // The offset follows a triangle of WANDER_PPM amplitude around OFFSET_PPM
    // with a period of WANDER_US, so the frequency keeps moving and no two
    // clocks stay in one phase relation. Python may move the centre with
    // offset_ppm at run time.
    real offset_ppm = OFFSET_PPM;
    real period_ps;
    real elapsed_ps;
    real phase;
    real ppm;

    initial begin
        clk        = 1'b0;
        elapsed_ps = 0.0;
        if (START_PS > 0.0) #(START_PS);
        forever begin
            if (enable !== 1'b1) begin
                clk = 1'b0;
                @(posedge enable);
            end
            phase = (WANDER_US > 0.0) ? elapsed_ps / (WANDER_US * 1.0e6) : 0.0;
            phase = phase - $floor(phase);
            ppm   = offset_ppm + WANDER_PPM * ((phase < 0.5) ? (4.0 * phase - 1.0)
                                                             : (3.0 - 4.0 * phase));
            period_ps   = 1.0e6 / (FREQUENCY_MHZ * (1.0 + ppm * 1.0e-6));
            clk         = 1'b1;
            #(period_ps / 2.0);
            clk         = 1'b0;
            #(period_ps - period_ps / 2.0);
            elapsed_ps  = elapsed_ps + period_ps;
        end
    end

endmodule
