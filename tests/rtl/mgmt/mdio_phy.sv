// ============================================================================
// mdio_phy.sv : pair of clause 22 PHYs with wire checks
// ============================================================================

`timescale 1ps / 1fs

// Every frame seen on the bus is logged, whether or not it addresses one of
// the two PHYs. Read data is driven OUTPUT_DELAY_NS after the rising edge of
// MDC, the latest an IEEE 802.3 clause 22 PHY may take. Faults are counted in
// errors and printed.
module mdio_phy #(
    parameter logic [4:0] FIRST_ADDRESS   = 5'd0,
    parameter logic [4:0] SECOND_ADDRESS  = 5'd1,
    parameter real        OUTPUT_DELAY_NS = 300.0,
    parameter int         LOG_DEPTH       = 64
) (
    input  wire mdc,
    inout  wire mdio
);

    logic [15:0] registers [0:1][0:31];

    int          errors;
    int          frame_count;
    logic        log_write    [0:LOG_DEPTH-1];
    logic [4:0]  log_phy      [0:LOG_DEPTH-1];
    logic [4:0]  log_register [0:LOG_DEPTH-1];
    logic [15:0] log_data     [0:LOG_DEPTH-1];
    logic        log_answered [0:LOG_DEPTH-1];
    real         shortest_period;
    real         shortest_high;
    real         shortest_low;

    typedef enum {PREAMBLE, START, OPCODE, PHY, REGISTER, TURNAROUND, DATA} field_t;

    field_t      field;
    int          ones;
    int          count;
    logic [1:0]  opcode;
    logic [4:0]  phy;
    logic [4:0]  register_address;
    logic [15:0] data;
    logic        ours;
    int          which;
    logic        drive;
    logic        drive_value;
    real         last_rise;
    real         last_fall;
    real         last_change;

    assign mdio = drive ? drive_value : 1'bz;

    initial begin
        errors          = 0;
        frame_count     = 0;
        field           = PREAMBLE;
        ones            = 0;
        drive           = 1'b0;
        drive_value     = 1'b1;
        last_rise       = -1.0e12;
        last_fall       = -1.0e12;
        last_change     = -1.0e12;
        shortest_period = 1.0e12;
        shortest_high   = 1.0e12;
        shortest_low    = 1.0e12;
        for (int p = 0; p < 2; p++)
            for (int r = 0; r < 32; r++)
                registers[p][r] = 16'hA000 | ((p ? SECOND_ADDRESS : FIRST_ADDRESS) << 5) | r;
    end

    task automatic fault(input string message);
        errors++;
        $display("%0t mdio_phy %0d/%0d: %s", $time, FIRST_ADDRESS, SECOND_ADDRESS, message);
    endtask

    // ------------------------------------------------------------------------
    // Wire timing
    // ------------------------------------------------------------------------
    // Setup and hold are checked only while the station drives the line.
    logic station_drives;
    assign station_drives = !(field == DATA && opcode == 2'b10) &&
                            !(field == TURNAROUND && opcode == 2'b10);

    always @(mdio) begin
        last_change = $realtime;
        if (station_drives && $realtime - last_rise < 10_000.0)
            fault("MDIO changed within 10 ns after MDC rose");
    end

    always @(negedge mdc) begin
        if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
        last_fall = $realtime;
    end

    // ------------------------------------------------------------------------
    // Frame decoder
    // ------------------------------------------------------------------------
    always @(posedge mdc) begin
        logic bit_value;

        if ($realtime - last_rise < shortest_period) shortest_period = $realtime - last_rise;
        if ($realtime - last_fall < shortest_low)    shortest_low    = $realtime - last_fall;
        if (station_drives && $realtime - last_change < 10_000.0)
            fault("MDIO changed within 10 ns before MDC rose");
        last_rise = $realtime;
        bit_value = mdio;

        if (station_drives && bit_value !== 1'b0 && bit_value !== 1'b1)
            fault($sformatf("MDIO is %b while the station drives it", bit_value));

        case (field)
            PREAMBLE: begin
                if (bit_value === 1'b1) begin
                    ones++;
                end else begin
                    if (ones < 32) fault($sformatf("preamble of %0d ones", ones));
                    field = START;
                end
            end

            START: begin
                if (bit_value !== 1'b1) fault("start field is not 01");
                field = OPCODE;
                count = 0;
            end

            OPCODE: begin
                opcode = {opcode[0], bit_value};
                if (++count == 2) begin
                    if (opcode != 2'b01 && opcode != 2'b10)
                        fault($sformatf("opcode %b", opcode));
                    field = PHY;
                    count = 0;
                end
            end

            PHY: begin
                phy = {phy[3:0], bit_value};
                if (++count == 5) begin
                    field = REGISTER;
                    count = 0;
                end
            end

            REGISTER: begin
                register_address = {register_address[3:0], bit_value};
                if (++count == 5) begin
                    field = TURNAROUND;
                    count = 0;
                    ours  = phy == FIRST_ADDRESS || phy == SECOND_ADDRESS;
                    which = (phy == SECOND_ADDRESS) ? 1 : 0;
                    if (opcode == 2'b10 && ours)
                        data = registers[which][register_address];
                end
            end

            TURNAROUND: begin
                count++;
                if (opcode == 2'b01) begin
                    if (bit_value !== ((count == 1) ? 1'b1 : 1'b0))
                        fault("write turnaround is not 10");
                end else if (count == 1 && bit_value !== 1'b1) begin
                    fault("line not released in the first turnaround bit of a read");
                end else if (count == 2 && ours && bit_value !== 1'b0) begin
                    fault($sformatf("second turnaround bit of a read seen as %b", bit_value));
                end
                if (opcode == 2'b10 && ours)
                    drive_after(1'b1, (count == 1) ? 1'b0 : data[15]);
                if (count == 2) begin
                    field = DATA;
                    count = 0;
                    if (opcode == 2'b01) data = 16'h0;
                end
            end

            DATA: begin
                if (opcode == 2'b01) begin
                    data = {data[14:0], bit_value};
                end else if (ours && bit_value !== data[15 - count]) begin
                    fault($sformatf("read bit %0d seen as %b", 15 - count, bit_value));
                end
                count++;
                if (opcode == 2'b10 && ours) begin
                    if (count == 16) drive_after(1'b0, 1'b1);
                    else             drive_after(1'b1, data[15 - count]);
                end
                if (count == 16) begin
                    if (opcode == 2'b01 && ours)
                        registers[which][register_address] = data;
                    if (frame_count < LOG_DEPTH) begin
                        log_write[frame_count]    = opcode == 2'b01;
                        log_phy[frame_count]      = phy;
                        log_register[frame_count] = register_address;
                        log_data[frame_count]     = data;
                        log_answered[frame_count] = ours;
                    end
                    frame_count++;
                    field = PREAMBLE;
                    ones  = 0;
                end
            end

            default: field = PREAMBLE;
        endcase
    end

    task automatic drive_after(input logic enable, input logic value);
        fork
            begin
                #(OUTPUT_DELAY_NS * 1000.0);
                drive       = enable;
                drive_value = value;
            end
        join_none
    endtask

endmodule
