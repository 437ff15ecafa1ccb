// ============================================================================
// mgmt_crossing.sv : register access handshake from core_clk to clk_ref
// ============================================================================

// One access is open at a time. The core side holds the request fields and
// raises a request level, the clk_ref side executes the access and raises an
// acknowledge level once its response registers are loaded, and both levels
// return to zero before the next access (four-phase handshake). The request
// fields are never reset, so a core reset cannot tear them while the clk_ref
// side is reading them.
module mgmt_crossing (
    // core_clk side
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        request_valid,
    output logic        request_ready,
    input  logic        request_write,
    input  logic [6:0]  request_address,
    input  logic [31:0] request_data,
    output logic        response_valid,
    output logic [31:0] response_data,
    output logic        response_error,

    // clk_ref side
    input  logic        clk_ref,
    input  logic        ref_reset,
    output logic        access_valid,
    output logic        access_write,
    output logic [6:0]  access_address,
    output logic [31:0] access_data,
    input  logic        access_done,
    input  logic [31:0] access_read_data,
    input  logic        access_error
);

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        CORE_SETTLE, CORE_IDLE, CORE_WAIT_ACKNOWLEDGE, CORE_WAIT_RELEASE
    } core_state_t;

    core_state_t core_state;
    logic [5:0]  settle_count;
    logic        request_level;
    logic        held_write;
    logic [6:0]  held_address;
    logic [31:0] held_data;
    logic        core_sees_acknowledge;
    logic        core_sees_alive;

    logic        acknowledge_level;
    logic        ref_alive;
    logic [31:0] ref_response_data;
    logic        ref_response_error;

    sync_bit #(.WIDTH(2)) core_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     ({acknowledge_level, ref_alive}),
        .q     ({core_sees_acknowledge, core_sees_alive})
    );

    // request fields
    always_ff @(posedge core_clk) begin
        if (request_valid && request_ready) begin
            held_write   <= request_write;
            held_address <= request_address;
            held_data    <= request_data;
        end
    end

    // After a core reset the side waits 64 cycles before it looks at the
    // acknowledge. A request cut short by the reset may still have been seen
    // by clk_ref, and its acknowledge must be allowed to rise and fall first.
    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            core_state     <= CORE_SETTLE;
            settle_count   <= 6'd0;
            request_level  <= 1'b0;
            request_ready  <= 1'b0;
            response_valid <= 1'b0;
            response_data  <= 32'h0;
            response_error <= 1'b0;
        end else begin
            response_valid <= 1'b0;

            case (core_state)
                CORE_SETTLE: begin
                    if (settle_count != 6'd63)
                        settle_count <= settle_count + 6'd1;
                    else if (core_sees_alive && !core_sees_acknowledge) begin
                        request_ready <= 1'b1;
                        core_state    <= CORE_IDLE;
                    end
                end

                CORE_IDLE: begin
                    if (request_valid) begin
                        request_level <= 1'b1;
                        request_ready <= 1'b0;
                        core_state    <= CORE_WAIT_ACKNOWLEDGE;
                    end
                end

                CORE_WAIT_ACKNOWLEDGE: begin
                    if (core_sees_acknowledge) begin
                        response_valid <= 1'b1;
                        response_data  <= ref_response_data;
                        response_error <= ref_response_error;
                        request_level  <= 1'b0;
                        core_state     <= CORE_WAIT_RELEASE;
                    end
                end

                CORE_WAIT_RELEASE: begin
                    if (!core_sees_acknowledge) begin
                        request_ready <= 1'b1;
                        core_state    <= CORE_IDLE;
                    end
                end

                default: core_state <= CORE_SETTLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // clk_ref side
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        REF_IDLE, REF_ACCESS, REF_RESPOND, REF_WAIT_RELEASE
    } ref_state_t;

    ref_state_t ref_state;
    logic       ref_sees_request;

    sync_bit ref_sync (
        .clk   (clk_ref),
        .reset (ref_reset),
        .d     (request_level),
        .q     (ref_sees_request)
    );

    // The response registers are loaded one cycle before the acknowledge
    // rises, so they have settled for a whole clk_ref cycle plus the core
    // synchronizer when the core side samples them.
    always_ff @(posedge clk_ref or posedge ref_reset) begin
        if (ref_reset) begin
            ref_state          <= REF_IDLE;
            ref_alive          <= 1'b0;
            acknowledge_level  <= 1'b0;
            access_valid       <= 1'b0;
            access_write       <= 1'b0;
            access_address     <= 7'h0;
            access_data        <= 32'h0;
            ref_response_data  <= 32'h0;
            ref_response_error <= 1'b0;
        end else begin
            ref_alive    <= 1'b1;
            access_valid <= 1'b0;

            case (ref_state)
                REF_IDLE: begin
                    if (ref_sees_request) begin
                        access_valid   <= 1'b1;
                        access_write   <= held_write;
                        access_address <= held_address;
                        access_data    <= held_data;
                        ref_state      <= REF_ACCESS;
                    end
                end

                REF_ACCESS: begin
                    if (access_done) begin
                        ref_response_data  <= access_write ? 32'h0 : access_read_data;
                        ref_response_error <= access_error;
                        ref_state          <= REF_RESPOND;
                    end
                end

                REF_RESPOND: begin
                    acknowledge_level <= 1'b1;
                    ref_state         <= REF_WAIT_RELEASE;
                end

                REF_WAIT_RELEASE: begin
                    if (!ref_sees_request) begin
                        acknowledge_level <= 1'b0;
                        ref_state         <= REF_IDLE;
                    end
                end

                default: ref_state <= REF_IDLE;
            endcase
        end
    end

endmodule
