// ============================================================================
// EHXPLLL.v : general-purpose PLL simulation model
// ============================================================================

`timescale 1ps / 1fs

// The model measures the CLKI period over one cycle and derives the VCO
// period from the divider of the output named by FEEDBK_PATH:
//   Tvco = Tin * CLKI_DIV / CLKFB_DIV / DIV(feedback output)
// Each enabled output runs at Tvco * DIV with the phase offset
// ((CPHASE - (DIV - 1)) + FPHASE / 8) * Tvco. LOCK rises after
// LOCK_CYCLES stable input periods and falls at RST or when the input period
// changes by more than 1 %. CLKFB and the dynamic phase inputs are ignored,
// and an unconnected ENCLK input counts as enabled.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off REALCVT */
/* verilator lint_off MULTIDRIVEN */

module EHXPLLL (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    parameter CLKI_DIV         = 1;
    parameter CLKFB_DIV        = 1;
    parameter CLKOP_DIV        = 8;
    parameter CLKOS_DIV        = 8;
    parameter CLKOS2_DIV       = 8;
    parameter CLKOS3_DIV       = 8;
    parameter CLKOP_ENABLE     = "ENABLED";
    parameter CLKOS_ENABLE     = "DISABLED";
    parameter CLKOS2_ENABLE    = "DISABLED";
    parameter CLKOS3_ENABLE    = "DISABLED";
    parameter CLKOP_CPHASE     = 0;
    parameter CLKOS_CPHASE     = 0;
    parameter CLKOS2_CPHASE    = 0;
    parameter CLKOS3_CPHASE    = 0;
    parameter CLKOP_FPHASE     = 0;
    parameter CLKOS_FPHASE     = 0;
    parameter CLKOS2_FPHASE    = 0;
    parameter CLKOS3_FPHASE    = 0;
    parameter FEEDBK_PATH      = "CLKOP";
    parameter CLKOP_TRIM_POL   = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL   = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA  = "DIVA";
    parameter OUTDIVIDER_MUXB  = "DIVB";
    parameter OUTDIVIDER_MUXC  = "DIVC";
    parameter OUTDIVIDER_MUXD  = "DIVD";
    parameter PLL_LOCK_MODE    = 0;
    parameter PLL_LOCK_DELAY   = 200;
    parameter STDBY_ENABLE     = "DISABLED";
    parameter REFIN_RESET      = "DISABLED";
    parameter SYNC_ENABLE      = "DISABLED";
    parameter INT_LOCK_STICKY  = "ENABLED";
    parameter DPHASE_SOURCE    = "DISABLED";
    parameter PLLRST_ENA       = "DISABLED";
    parameter INTFB_WAKE       = "DISABLED";

    // model setting, not a cell parameter
    localparam integer LOCK_CYCLES = 16;

    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                                                CLKOP_DIV;

    // input period measurement and lock
    realtime last_edge     = 0;
    realtime input_period  = 0;
    realtime vco_period    = 0;
    integer  stable_cycles = 0;
    reg      locked        = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            locked        <= 1'b0;
            stable_cycles  = 0;
            last_edge      = 0;
        end else begin
            if (last_edge > 0) begin
                if (input_period > 0
                    && ($realtime - last_edge) < input_period * 1.01
                    && ($realtime - last_edge) > input_period * 0.99) begin
                    if (stable_cycles < LOCK_CYCLES) stable_cycles = stable_cycles + 1;
                end else begin
                    stable_cycles = 0;
                    locked       <= 1'b0;
                end
                input_period = $realtime - last_edge;
                vco_period   = input_period * CLKI_DIV / CLKFB_DIV / FEEDBACK_DIV;
                if (stable_cycles >= LOCK_CYCLES) locked <= 1'b1;
            end
            last_edge = $realtime;
        end
    end

    // output generators
    reg clk_op  = 1'b0;
    reg clk_os  = 1'b0;
    reg clk_os2 = 1'b0;
    reg clk_os3 = 1'b0;

    function automatic realtime phase_offset(input integer cphase, input integer fphase,
                                             input integer divider);
        realtime offset;
        offset = ((cphase - (divider - 1)) + fphase / 8.0) * vco_period;
        while (offset < 0) offset = offset + divider * vco_period;
        return offset;
    endfunction

    always begin : op_generator
        wait (locked);
        #(phase_offset(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV));
        while (locked) begin
            clk_op = 1'b1;
            #(vco_period * CLKOP_DIV / 2.0);
            clk_op = 1'b0;
            #(vco_period * CLKOP_DIV - vco_period * CLKOP_DIV / 2.0);
        end
    end

    always begin : os_generator
        wait (locked);
        #(phase_offset(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV));
        while (locked) begin
            clk_os = 1'b1;
            #(vco_period * CLKOS_DIV / 2.0);
            clk_os = 1'b0;
            #(vco_period * CLKOS_DIV - vco_period * CLKOS_DIV / 2.0);
        end
    end

    always begin : os2_generator
        wait (locked);
        #(phase_offset(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV));
        while (locked) begin
            clk_os2 = 1'b1;
            #(vco_period * CLKOS2_DIV / 2.0);
            clk_os2 = 1'b0;
            #(vco_period * CLKOS2_DIV - vco_period * CLKOS2_DIV / 2.0);
        end
    end

    always begin : os3_generator
        wait (locked);
        #(phase_offset(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV));
        while (locked) begin
            clk_os3 = 1'b1;
            #(vco_period * CLKOS3_DIV / 2.0);
            clk_os3 = 1'b0;
            #(vco_period * CLKOS3_DIV - vco_period * CLKOS3_DIV / 2.0);
        end
    end

    assign CLKOP    = (CLKOP_ENABLE  == "ENABLED") & (ENCLKOP  !== 1'b0) & clk_op;
    assign CLKOS    = (CLKOS_ENABLE  == "ENABLED") & (ENCLKOS  !== 1'b0) & clk_os;
    assign CLKOS2   = (CLKOS2_ENABLE == "ENABLED") & (ENCLKOS2 !== 1'b0) & clk_os2;
    assign CLKOS3   = (CLKOS3_ENABLE == "ENABLED") & (ENCLKOS3 !== 1'b0) & clk_os3;
    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = clk_op;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on REALCVT */
/* verilator lint_on MULTIDRIVEN */
