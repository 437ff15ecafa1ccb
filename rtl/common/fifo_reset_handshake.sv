// ============================================================================
// fifo_reset_handshake.sv : joint reset of both halves of a crossing FIFO
// ============================================================================

// Either side's domain reset raises that side's request, which the other side
// echoes as an acknowledge. The request is withdrawn only after the
// acknowledge is seen, and both halves stay in reset until the acknowledge has
// also been withdrawn. Every handshake flop is set asynchronously by its own
// domain reset, so a side whose clock has stopped still holds the other side
// in reset until its clock returns.
module fifo_reset_handshake (
    input  logic write_clk,
    input  logic write_reset_in,
    output logic write_fifo_reset,

    input  logic read_clk,
    input  logic read_reset_in,
    output logic read_fifo_reset
);

    logic write_request;
    logic write_acknowledge;
    logic read_request;
    logic read_acknowledge;

    logic write_sees_read_request;
    logic write_sees_read_acknowledge;
    logic read_sees_write_request;
    logic read_sees_write_acknowledge;

    // write side synchronizers
    sync_bit #(.WIDTH(2)) write_sync (
        .clk   (write_clk),
        .reset (write_reset_in),
        .d     ({read_request, read_acknowledge}),
        .q     ({write_sees_read_request, write_sees_read_acknowledge})
    );

    // read side synchronizers
    sync_bit #(.WIDTH(2)) read_sync (
        .clk   (read_clk),
        .reset (read_reset_in),
        .d     ({write_request, write_acknowledge}),
        .q     ({read_sees_write_request, read_sees_write_acknowledge})
    );

    // write side request, acknowledge and reset
    always_ff @(posedge write_clk or posedge write_reset_in) begin
        if (write_reset_in) begin
            write_request     <= 1'b1;
            write_acknowledge <= 1'b0;
            write_fifo_reset  <= 1'b1;
        end else begin
            if (write_sees_read_acknowledge)
                write_request <= 1'b0;
            write_acknowledge <= write_sees_read_request;
            write_fifo_reset  <= write_request | write_acknowledge
                               | write_sees_read_request | write_sees_read_acknowledge;
        end
    end

    // read side request, acknowledge and reset
    always_ff @(posedge read_clk or posedge read_reset_in) begin
        if (read_reset_in) begin
            read_request     <= 1'b1;
            read_acknowledge <= 1'b0;
            read_fifo_reset  <= 1'b1;
        end else begin
            if (read_sees_write_acknowledge)
                read_request <= 1'b0;
            read_acknowledge <= read_sees_write_request;
            read_fifo_reset  <= read_request | read_acknowledge
                              | read_sees_write_request | read_sees_write_acknowledge;
        end
    end

endmodule
