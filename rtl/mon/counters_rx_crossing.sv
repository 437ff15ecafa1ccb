// ============================================================================
// counters_rx_crossing.sv : receive events of one port into core_clk
// ============================================================================

// Each event type is counted modulo 4 in eth_rx_clk and the count crosses in
// Gray code, so any pattern of events, up to one per eth_rx_clk cycle, is
// seen while core_clk runs faster than a third of eth_rx_clk. The counts are
// reset by the core reset only. While the port's receive domain is in reset
// its MAC receiver is silent, so the counts hold still, and the core side
// drops whatever arrives while it sees that reset.
module counters_rx_crossing (
    input  logic        eth_rx_clk,
    input  logic        eth_rx_reset,
    input  logic [5:0]  rx_event,

    input  logic        core_clk,
    input  logic        core_reset,
    output logic        rx_in_reset,
    output logic [23:0] pending,
    input  logic [5:0]  take,
    output logic        lost
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic source_reset;

    reset_sync source_reset_sync (
        .clk      (eth_rx_clk),
        .reset_in (core_reset),
        .reset    (source_reset)
    );

    sync_bit receive_reset_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (eth_rx_reset),
        .q     (rx_in_reset)
    );

    // ------------------------------------------------------------------------
    // Event counts, one per type
    // ------------------------------------------------------------------------
    logic [5:0] saturated;

    for (genvar t = 0; t < 6; t++) begin : g_type
        logic [1:0] source_count;
        logic [1:0] synced_count;
        logic [1:0] previous_count;
        logic [1:0] delta;
        logic [4:0] total;
        logic [3:0] waiting;
        logic       full;

        always_ff @(posedge eth_rx_clk or posedge source_reset) begin
            if (source_reset)     source_count <= 2'd0;
            else if (rx_event[t]) source_count <= source_count + 2'd1;
        end

        gray_counter_sync #(.WIDTH(2)) count_sync (
            .source_clk   (eth_rx_clk),
            .source_reset (source_reset),
            .count_in     (source_count),
            .dest_clk     (core_clk),
            .dest_reset   (core_reset),
            .count_out    (synced_count)
        );

        // events seen this cycle, added to what the bank has not yet taken
        assign delta = synced_count - previous_count;
        assign total = take[t] ? {3'd0, delta} : {1'b0, waiting} + {3'd0, delta};

        always_ff @(posedge core_clk or posedge core_reset) begin
            if (core_reset) begin
                previous_count <= 2'd0;
                waiting        <= 4'd0;
                full           <= 1'b0;
            end else begin
                previous_count <= synced_count;
                if (rx_in_reset) begin
                    waiting <= 4'd0;
                    full    <= 1'b0;
                end else begin
                    waiting <= total[3:0];
                    full    <= total[4];
                end
            end
        end

        assign pending[4*t +: 4] = waiting;
        assign saturated[t]      = full;
    end

    assign lost = |saturated;

endmodule
