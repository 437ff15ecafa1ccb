// ============================================================================
// mdio_master.sv : clause 22 MDIO frame engine for two buses
// ============================================================================

module mdio_master (
    input  logic        clk,
    input  logic        reset,

    // command
    input  logic [7:0]  half_period,
    input  logic        start,
    input  logic        start_write,
    input  logic        start_bus,
    input  logic [4:0]  start_phy,
    input  logic [4:0]  start_register,
    input  logic [15:0] start_data,
    output logic        busy,
    output logic [15:0] read_data,
    output logic        no_response,

    // buses
    output logic [1:0]  mdc,
    output logic [1:0]  mdio_out,
    output logic [1:0]  mdio_oe,
    input  logic [1:0]  mdio_in
);

    // Frame bits 0 to 31 are the preamble, 32 to 45 start, opcode and
    // addresses, 46 and 47 the turnaround and 48 to 63 the data. Only bits
    // 32 to 63 are stored. The half period must be 3 or more so that the last
    // read bit is taken before the frame ends.
    localparam logic [5:0] LAST_DRIVEN_READ_BIT = 6'd45;

    logic        active_bus;
    logic        active_write;
    logic [7:0]  active_half_period;
    logic [7:0]  phase_count;
    logic        clock_level;
    logic [5:0]  bit_index;
    logic [31:0] frame;
    logic [16:0] received;
    logic [1:0]  rise_delay;
    logic [1:0]  mdio_synced;

    sync_bit #(.WIDTH(2)) mdio_sync (
        .clk   (clk),
        .reset (reset),
        .d     (mdio_in),
        .q     (mdio_synced)
    );

    // ------------------------------------------------------------------------
    // Bit timing
    // ------------------------------------------------------------------------
    // MDIO changes when MDC falls and the PHY samples it at the rising edge,
    // half a period later. Read data is taken from the synchronizer two
    // cycles after MDC rises, which is the pin value at the clk_ref edge that
    // raised MDC (400 ns after the previous rise at 2.5 MHz, against the
    // PHY's 300 ns maximum output delay).
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            busy               <= 1'b0;
            active_bus         <= 1'b0;
            active_write       <= 1'b0;
            active_half_period <= 8'd5;
            phase_count        <= 8'd0;
            clock_level        <= 1'b0;
            bit_index          <= 6'd0;
            frame              <= 32'h0;
            rise_delay         <= 2'b00;
            received           <= 17'h0;
            read_data          <= 16'h0;
            no_response        <= 1'b0;
            mdc                <= 2'b00;
            mdio_out           <= 2'b11;
            mdio_oe            <= 2'b00;
        end else begin
            rise_delay <= {rise_delay[0], 1'b0};

            if (rise_delay[1])
                received <= {received[15:0], mdio_synced[active_bus]};

            if (!busy) begin
                if (start) begin
                    busy                <= 1'b1;
                    active_bus          <= start_bus;
                    active_write        <= start_write;
                    active_half_period  <= half_period;
                    phase_count         <= half_period - 8'd1;
                    clock_level         <= 1'b0;
                    bit_index           <= 6'd0;
                    no_response         <= 1'b0;
                    frame               <= {2'b01, start_write ? 2'b01 : 2'b10,
                                            start_phy, start_register,
                                            2'b10, start_write ? start_data : 16'hFFFF};
                    mdio_out[start_bus] <= 1'b1;
                    mdio_oe[start_bus]  <= 1'b1;
                end
            end else if (phase_count != 8'd0) begin
                phase_count <= phase_count - 8'd1;
            end else begin
                phase_count <= active_half_period - 8'd1;

                if (!clock_level) begin
                    // rising edge
                    clock_level     <= 1'b1;
                    mdc[active_bus] <= 1'b1;
                    rise_delay[0]   <= 1'b1;
                end else begin
                    // falling edge, next bit or end of frame
                    clock_level     <= 1'b0;
                    mdc[active_bus] <= 1'b0;
                    if (bit_index == 6'd63) begin
                        busy                 <= 1'b0;
                        mdio_oe[active_bus]  <= 1'b0;
                        mdio_out[active_bus] <= 1'b1;
                        if (!active_write) begin
                            read_data   <= received[15:0];
                            no_response <= received[16];
                        end
                    end else begin
                        bit_index <= bit_index + 6'd1;
                        if (bit_index[5]) begin
                            frame                <= {frame[30:0], 1'b1};
                            mdio_out[active_bus] <= frame[30];
                        end else begin
                            mdio_out[active_bus] <= (bit_index == 6'd31) ? frame[31] : 1'b1;
                        end
                        if (!active_write && bit_index == LAST_DRIVEN_READ_BIT)
                            mdio_oe[active_bus] <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
