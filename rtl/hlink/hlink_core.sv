// ============================================================================
// hlink_core.sv : receive dispatch, credit counts and link control
// ============================================================================

module hlink_core #(
    parameter int RESET_HOLD_CYCLES    = 256,
    parameter int TRAIN_TIMEOUT_CYCLES = 93750
) (
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        board_reset,

    input  logic        fifo_valid,
    output logic        fifo_ready,
    input  logic [99:0] fifo_entry,

    output logic        rx_entry_valid,
    input  logic        rx_entry_ready,
    output logic [95:0] rx_entry_data,
    output logic        rx_entry_second,
    output logic        rx_entry_first,
    output logic        rx_entry_last,

    output logic        reg_request_valid,
    input  logic        reg_request_ready,
    output logic        reg_request_write,
    output logic [15:0] reg_request_address,
    output logic [31:0] reg_request_data,
    output logic [7:0]  reg_request_tag,
    input  logic        reg_done,

    output logic [15:0] completion_returned,
    output logic [15:0] register_returned,

    input  logic        rx_active_async,
    input  logic        tx_active_async,
    input  logic        rx_error_event,
    input  logic [3:0]  rx_error_cause,
    input  logic        link_clock_lost_async,
    input  logic        link_tx_pll_locked_async,
    input  logic        link_alert_n_async,
    input  logic        protocol_error,
    input  logic        completion_timeout,
    input  logic [3:0]  fence_done,

    output logic        link_up,
    output logic [2:0]  link_epoch,
    output logic [31:0] link_down_count,
    output logic        link_down,
    output logic        link_hold,
    output logic        link_reset_n,
    output logic [3:0]  link_down_cause,
    output logic [7:0]  link_train_attempts
);

    localparam logic [7:0] TYPE_RWR = 8'h04;

    localparam logic [3:0] CAUSE_CLOCK_LOST    = 4'h1;
    localparam logic [3:0] CAUSE_PROTOCOL      = 4'h8;
    localparam logic [3:0] CAUSE_TIMEOUT       = 4'h9;
    localparam logic [3:0] CAUSE_TRAINING      = 4'hA;
    localparam logic [3:0] CAUSE_CORE_RESET    = 4'hB;
    localparam logic [3:0] CAUSE_ALERT         = 4'hC;
    localparam logic [3:0] CAUSE_PLL_UNLOCK    = 4'hD;
    localparam logic [3:0] CAUSE_STATE_LOST    = 4'hE;

    // ------------------------------------------------------------------------
    // Receive dispatch
    // ------------------------------------------------------------------------

    logic entry_cpl;

    assign entry_cpl = fifo_entry[99];

    assign rx_entry_valid  = fifo_valid && entry_cpl;
    assign rx_entry_data   = fifo_entry[95:0];
    assign rx_entry_second = fifo_entry[96];
    assign rx_entry_first  = fifo_entry[97];
    assign rx_entry_last   = fifo_entry[98];

    // RWR and RRD are one entry each
    assign reg_request_valid   = fifo_valid && !entry_cpl;
    assign reg_request_write   = (fifo_entry[7:0] == TYPE_RWR);
    assign reg_request_tag     = fifo_entry[15:8];
    assign reg_request_address = fifo_entry[31:16];
    assign reg_request_data    = fifo_entry[63:32];

    assign fifo_ready = entry_cpl ? rx_entry_ready : reg_request_ready;

    // ------------------------------------------------------------------------
    // Link state inputs
    // ------------------------------------------------------------------------

    logic rx_active;
    logic tx_active;
    logic clock_lost;
    logic pll_locked;
    logic alert;

    sync_bit #(
        .WIDTH (5)
    ) state_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     ({rx_active_async, tx_active_async, link_clock_lost_async,
                 link_tx_pll_locked_async, !link_alert_n_async}),
        .q     ({rx_active, tx_active, clock_lost, pll_locked, alert})
    );

    // ------------------------------------------------------------------------
    // Link control
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        HOLD,
        TRAIN,
        UP
    } link_state_t;

    link_state_t state;
    logic [8:0]  hold_count;
    logic [16:0] train_count;
    logic        hold_reached;
    logic        train_expired;
    logic        down_now;
    logic [3:0]  down_cause_now;
    logic        retrain_now;

    always_comb begin
        down_now       = 1'b1;
        down_cause_now = '0;
        if (clock_lost)                      down_cause_now = CAUSE_CLOCK_LOST;
        else if (rx_error_event)             down_cause_now = rx_error_cause;
        else if (protocol_error)             down_cause_now = CAUSE_PROTOCOL;
        else if (completion_timeout)         down_cause_now = CAUSE_TIMEOUT;
        else if (alert)                      down_cause_now = CAUSE_ALERT;
        else if (!pll_locked)                down_cause_now = CAUSE_PLL_UNLOCK;
        else if (!rx_active || !tx_active)   down_cause_now = CAUSE_STATE_LOST;
        else                                 down_now       = 1'b0;
    end

    // Both count compares are registered beside their counts, each against the value the
    // count is given, so the state decode no longer waits for a 17-bit compare.
    assign retrain_now = train_expired || rx_error_event
                      || clock_lost || alert || !pll_locked;

    // The ports' fence_done is registered again here so that the path across the die
    // ends at a register beside the link control. Release then acts on a value one
    // cycle older, which is safe because a stale value clears long before hold_reached.
    logic fence_all;

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) fence_all <= 1'b0;
        else            fence_all <= fence_done == 4'hF;
    end

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            state               <= HOLD;
            hold_count          <= '0;
            hold_reached        <= 1'(RESET_HOLD_CYCLES == 0);
            train_count         <= '0;
            train_expired       <= 1'(TRAIN_TIMEOUT_CYCLES == 0);
            link_up             <= 1'b0;
            link_down           <= 1'b0;
            link_hold           <= 1'b1;
            link_reset_n        <= 1'b0;
            link_down_cause     <= CAUSE_CORE_RESET;
            link_train_attempts <= '0;
        end else begin
            link_down <= 1'b0;

            case (state)
                // link domains and the bridge held in reset
                HOLD: begin
                    if (hold_count != 9'(RESET_HOLD_CYCLES)) begin
                        hold_count   <= hold_count + 9'd1;
                        hold_reached <= hold_count == 9'(RESET_HOLD_CYCLES - 1);
                    end
                    if (hold_reached && fence_all && pll_locked
                        && !clock_lost && !alert) begin
                        state         <= TRAIN;
                        train_count   <= '0;
                        train_expired <= 1'(TRAIN_TIMEOUT_CYCLES == 0);
                        link_hold     <= 1'b0;
                        link_reset_n  <= 1'b1;
                    end
                end

                TRAIN: begin
                    train_count   <= train_count + 17'd1;
                    train_expired <= train_count == 17'(TRAIN_TIMEOUT_CYCLES - 1);
                    if (rx_active && tx_active) begin
                        state   <= UP;
                        link_up <= 1'b1;
                    end else if (retrain_now) begin
                        state               <= HOLD;
                        hold_count          <= '0;
                        hold_reached        <= 1'(RESET_HOLD_CYCLES == 0);
                        link_hold           <= 1'b1;
                        link_reset_n        <= 1'b0;
                        link_train_attempts <= link_train_attempts + 8'd1;
                        // An attempt that times out never went active, so the
                        // state-lost code stands for the timeout here.
                        link_down_cause     <= (down_cause_now == CAUSE_STATE_LOST)
                                             ? CAUSE_TRAINING : down_cause_now;
                    end
                end

                default: begin
                    if (down_now) begin
                        state           <= HOLD;
                        hold_count      <= '0;
                        hold_reached    <= 1'(RESET_HOLD_CYCLES == 0);
                        link_up         <= 1'b0;
                        link_down       <= 1'b1;
                        link_hold       <= 1'b1;
                        link_reset_n    <= 1'b0;
                        link_down_cause <= down_cause_now;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Link epoch and link-down count
    // ------------------------------------------------------------------------

    // Only the board reset clears the count. A core reset that cuts an open
    // link session steps it like any other link down, so late completions of
    // that session stay stale. The core reset arrives through a synchronizer
    // and the link-down event through a register, because the core reset
    // clears the sources of both asynchronously.
    logic core_reset_seen;
    logic down_seen;
    logic session_open;

    sync_bit core_reset_crossing (
        .clk   (core_clk),
        .reset (board_reset),
        .d     (core_reset),
        .q     (core_reset_seen)
    );

    always_ff @(posedge core_clk or posedge board_reset) begin
        if (board_reset) begin
            down_seen       <= 1'b0;
            session_open    <= 1'b0;
            link_down_count <= '0;
        end else begin
            down_seen <= link_down;
            if (down_seen || (core_reset_seen && session_open)) begin
                session_open    <= 1'b0;
                link_down_count <= link_down_count + 32'd1;
            end else if (link_up) begin
                session_open <= 1'b1;
            end
        end
    end

    assign link_epoch = link_down_count[2:0];

    // ------------------------------------------------------------------------
    // Credit returns
    // ------------------------------------------------------------------------

    // The return events are registered where they arise, so the counters and
    // their crossings never sit at the end of the router's or the register
    // bus's handshake logic.
    logic completion_read;
    logic register_completed;

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            completion_read    <= 1'b0;
            register_completed <= 1'b0;
        end else begin
            completion_read    <= rx_entry_valid && rx_entry_ready;
            register_completed <= reg_done;
        end
    end

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            completion_returned <= '0;
            register_returned   <= '0;
        end else if (state == HOLD) begin
            completion_returned <= '0;
            register_returned   <= '0;
        end else begin
            if (completion_read)    completion_returned <= completion_returned + 16'd1;
            if (register_completed) register_returned   <= register_returned + 16'd1;
        end
    end

endmodule
