// ============================================================================
// mgmt_phy.sv : MDIO, PHY reset and PHY interrupt registers
// ============================================================================

module mgmt_phy #(
    parameter int RESET_CYCLES = 250_000
) (
    input  logic        clk,
    input  logic        reset,

    // register access, answered in the next cycle
    input  logic        register_valid,
    input  logic        register_write,
    input  logic [3:0]  register_index,
    input  logic [31:0] register_write_data,
    output logic        register_done,
    output logic [31:0] register_read_data,
    output logic        register_error,

    // MDIO buses
    output logic [1:0]  mdc,
    output logic [1:0]  mdio_out,
    output logic [1:0]  mdio_oe,
    input  logic [1:0]  mdio_in,

    // PHY reset and interrupt pins
    output logic [3:0]  phy_reset_n,
    input  logic [3:0]  phy_interrupt_n
);

    localparam logic [3:0] MDIO_COMMAND   = 4'h0;
    localparam logic [3:0] MDIO_STATUS    = 4'h1;
    localparam logic [3:0] MDIO_DIVIDER   = 4'h2;
    localparam logic [3:0] PHY_RESET      = 4'h4;
    localparam logic [3:0] PHY_RESET_TIME = 4'h5;
    localparam logic [3:0] PHY_INTERRUPT  = 4'h6;

    localparam logic [7:0]  MINIMUM_HALF_PERIOD = 8'd5;
    localparam logic [23:0] RESET_TIME_DEFAULT  = 24'(RESET_CYCLES);

    logic [27:0] command;
    logic [7:0]  half_period;
    logic        command_rejected;
    logic        mdio_start;
    logic        mdio_busy;
    logic [15:0] mdio_read_data;
    logic        mdio_no_response;

    logic [3:0]  reset_hold;
    logic [3:0]  reset_pulse;
    logic [23:0] reset_time;
    logic [23:0] reset_timer;
    logic [3:0]  interrupt_n_synced;

    // ------------------------------------------------------------------------
    // Frame engine
    // ------------------------------------------------------------------------
    mdio_master engine (
        .clk            (clk),
        .reset          (reset),
        .half_period    (half_period),
        .start          (mdio_start),
        .start_write    (command[27]),
        .start_bus      (command[26]),
        .start_phy      (command[25:21]),
        .start_register (command[20:16]),
        .start_data     (command[15:0]),
        .busy           (mdio_busy),
        .read_data      (mdio_read_data),
        .no_response    (mdio_no_response),
        .mdc            (mdc),
        .mdio_out       (mdio_out),
        .mdio_oe        (mdio_oe),
        .mdio_in        (mdio_in)
    );

    sync_bit #(.WIDTH(4)) interrupt_sync (
        .clk   (clk),
        .reset (reset),
        .d     (phy_interrupt_n),
        .q     (interrupt_n_synced)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    // A command written while the engine is busy is dropped, because the
    // engine latches the command only at its start.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            register_done      <= 1'b0;
            register_read_data <= 32'h0;
            register_error     <= 1'b0;
            command            <= 28'h0;
            half_period        <= MINIMUM_HALF_PERIOD;
            command_rejected   <= 1'b0;
            mdio_start         <= 1'b0;
            reset_hold         <= 4'h0;
            reset_pulse        <= 4'hF;
            reset_time         <= RESET_TIME_DEFAULT;
            reset_timer        <= RESET_TIME_DEFAULT;
        end else begin
            register_done <= register_valid;
            mdio_start    <= 1'b0;

            // timed PHY reset
            if (reset_timer != 24'd0)
                reset_timer <= reset_timer - 24'd1;
            else
                reset_pulse <= 4'h0;

            if (register_valid) begin
                register_read_data <= 32'h0;
                register_error     <= 1'b0;

                case (register_index)
                    MDIO_COMMAND: begin
                        register_read_data <= {4'h0, command};
                        if (register_write) begin
                            if (mdio_busy || mdio_start) begin
                                command_rejected <= 1'b1;
                                register_error   <= 1'b1;
                            end else begin
                                command          <= register_write_data[27:0];
                                command_rejected <= 1'b0;
                                mdio_start       <= 1'b1;
                            end
                        end
                    end

                    MDIO_STATUS: begin
                        register_read_data <= {13'h0, mdio_no_response, command_rejected,
                                               mdio_busy || mdio_start, mdio_read_data};
                        register_error     <= register_write;
                    end

                    MDIO_DIVIDER: begin
                        register_read_data <= {24'h0, half_period};
                        if (register_write)
                            half_period <= (register_write_data[7:0] < MINIMUM_HALF_PERIOD)
                                         ? MINIMUM_HALF_PERIOD : register_write_data[7:0];
                    end

                    PHY_RESET: begin
                        register_read_data <= {20'h0, ~phy_reset_n, reset_pulse, reset_hold};
                        if (register_write) begin
                            reset_hold <= register_write_data[3:0];
                            if (register_write_data[7:4] != 4'h0) begin
                                reset_pulse <= reset_pulse | register_write_data[7:4];
                                reset_timer <= reset_time;
                            end
                        end
                    end

                    PHY_RESET_TIME: begin
                        register_read_data <= {8'h0, reset_time};
                        if (register_write)
                            reset_time <= register_write_data[23:0];
                    end

                    PHY_INTERRUPT: begin
                        register_read_data <= {28'h0, ~interrupt_n_synced};
                        register_error     <= register_write;
                    end

                    default: register_error <= 1'b1;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // PHY reset pins
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) phy_reset_n <= 4'h0;
        else       phy_reset_n <= ~(reset_hold | reset_pulse);
    end

    logic [3:0] unused_write_data;
    assign unused_write_data = register_write_data[31:28];

endmodule
