// ============================================================================
// flash_spi.sv : SPI mode 0 byte shifter at half of clk_ref
// ============================================================================

module flash_spi (
    input  logic       clk,
    input  logic       reset,

    input  logic       byte_start,
    input  logic [7:0] byte_out,
    output logic       byte_done,
    output logic [7:0] byte_in,

    output logic       sck,
    output logic       mosi,
    input  logic       miso
);

    typedef enum logic [1:0] {IDLE, LOW, HIGH} state_t;

    state_t     state;
    logic [2:0] bit_count;
    logic [7:0] transmit;
    logic [7:0] receive;

    // MOSI changes with the falling edge of SCK and MISO is taken at the
    // end of the low phase, as SCK rises. The flash drives MISO from its own
    // falling edge, so this is a synchronous path with half an SCK period
    // (40 ns) of budget and needs no synchronizer.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state     <= IDLE;
            bit_count <= 3'd0;
            transmit  <= 8'h0;
            receive   <= 8'h0;
            byte_done <= 1'b0;
            byte_in   <= 8'h0;
            sck       <= 1'b0;
            mosi      <= 1'b0;
        end else begin
            byte_done <= 1'b0;

            case (state)
                IDLE: begin
                    if (byte_start) begin
                        transmit  <= {byte_out[6:0], 1'b0};
                        mosi      <= byte_out[7];
                        bit_count <= 3'd0;
                        state     <= LOW;
                    end
                end

                LOW: begin
                    sck     <= 1'b1;
                    receive <= {receive[6:0], miso};
                    state   <= HIGH;
                end

                HIGH: begin
                    sck <= 1'b0;
                    if (bit_count == 3'd7) begin
                        byte_done <= 1'b1;
                        byte_in   <= receive;
                        state     <= IDLE;
                    end else begin
                        bit_count <= bit_count + 3'd1;
                        mosi      <= transmit[7];
                        transmit  <= {transmit[6:0], 1'b0};
                        state     <= LOW;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
