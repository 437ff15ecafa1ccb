// ============================================================================
// hlink_tx_frame.sv : transmit framing, CRC, credits, TS and IDLE
// ============================================================================

module hlink_tx_frame (
    input  logic        clk,
    input  logic        reset,

    input  logic        rx_locked,
    input  logic        rx_ready,
    output logic        tx_active,

    input  logic        entry_valid,
    input  logic [97:0] entry_data,
    output logic        entry_pop,

    input  logic [15:0] completion_returned,
    input  logic [15:0] register_returned,

    output logic [15:0] tx_word,
    output logic [3:0]  tx_code
);

    `include "hlink_crc32.svh"

    localparam logic [3:0] CODE_IDLE  = 4'b1000;
    localparam logic [3:0] CODE_DATA  = 4'b1100;
    localparam logic [3:0] CODE_START = 4'b1110;

    localparam logic [7:0] TYPE_MRD  = 8'h01;
    localparam logic [7:0] TYPE_MWR  = 8'h02;
    localparam logic [7:0] TYPE_RCPL = 8'h06;
    localparam logic [7:0] TYPE_CRD  = 8'h07;

    localparam logic [1:0] KIND_MRD  = 2'd0;
    localparam logic [1:0] KIND_MWR  = 2'd1;

    localparam logic [15:0] COMPLETION_CREDITS = 16'd504;
    localparam logic [15:0] REGISTER_CREDITS   = 16'd8;

    localparam int READY_TS        = 16;
    localparam int CRD_THRESHOLD   = 16;
    localparam int CRD_INTERVAL    = 224;

    // ------------------------------------------------------------------------
    // Credit reporting
    // ------------------------------------------------------------------------

    // The CRD timer fires 32 cycles early, so that the packet being sent and
    // the one already staged still leave the CRD inside the 256-cycle bound.
    logic [15:0] completion_granted;
    logic [15:0] register_granted;
    logic [15:0] completion_reported;
    logic [15:0] register_reported;
    logic [16:0] unreported;
    logic [7:0]  crd_timer;
    logic        crd_due;
    logic        crd_wanted;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            completion_granted <= COMPLETION_CREDITS;
            register_granted   <= REGISTER_CREDITS;
            unreported         <= '0;
        end else begin
            completion_granted <= completion_returned + COMPLETION_CREDITS;
            register_granted   <= register_returned + REGISTER_CREDITS;
            unreported         <= 17'(completion_granted - completion_reported)
                                + 17'(register_granted - register_reported);
        end
    end

    // registered a cycle behind the counts, which only delays a CRD
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            crd_due    <= 1'b0;
            crd_wanted <= 1'b0;
        end else begin
            crd_due    <= (unreported >= 17'(CRD_THRESHOLD)) || (crd_timer >= 8'(CRD_INTERVAL));
            crd_wanted <= (unreported != '0);
        end
    end

    // ------------------------------------------------------------------------
    // Next packet
    // ------------------------------------------------------------------------

    // The next packet is staged while the current one is sent, so the choice
    // between TS, CRD and FIFO entries is off the word path.
    logic         staged;
    logic [127:0] staged_payload;
    logic [3:0]   staged_words;
    logic [4:0]   ready_ts_staged;
    logic         ts_ready_flag;
    logic         take_staged;

    assign ts_ready_flag = rx_locked && rx_ready;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            staged              <= 1'b0;
            staged_words        <= '0;
            ready_ts_staged     <= '0;
            tx_active           <= 1'b0;
            completion_reported <= '0;
            register_reported   <= '0;
            crd_timer           <= '0;
            entry_pop           <= 1'b0;
        end else begin
            entry_pop <= 1'b0;
            if (tx_active && crd_timer != 8'hFF) crd_timer <= crd_timer + 8'd1;

            if (take_staged) begin
                staged <= 1'b0;
            end else if (!staged && !entry_pop) begin
                if (!tx_active) begin
                    staged       <= 1'b1;
                    staged_words <= 4'd5;
                    if (ts_ready_flag) begin
                        ready_ts_staged <= ready_ts_staged + 5'd1;
                        if (ready_ts_staged == 5'(READY_TS - 1)) tx_active <= 1'b1;
                    end
                end else if (crd_due || (!entry_valid && crd_wanted)) begin
                    staged              <= 1'b1;
                    staged_words        <= 4'd3;
                    completion_reported <= completion_granted;
                    register_reported   <= register_granted;
                    crd_timer           <= '0;
                end else if (entry_valid) begin
                    staged    <= 1'b1;
                    entry_pop <= 1'b1;
                    case (entry_data[97:96])
                        KIND_MRD: staged_words <= 4'd7;
                        KIND_MWR: staged_words <= 4'd8;
                        default:  staged_words <= 4'd4;
                    endcase
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!staged && !entry_pop) begin
            if (!tx_active) begin
                staged_payload <= {48'b0, 14'b0, ts_ready_flag, rx_locked,
                                   16'hAAAA, 16'hCCCC, 16'h0000, 16'hFFFF};
            end else if (crd_due || (!entry_valid && crd_wanted)) begin
                staged_payload <= {80'b0, register_granted, completion_granted, 8'h00, TYPE_CRD};
            end else begin
                case (entry_data[97:96])
                    KIND_MRD: staged_payload <= {16'b0, entry_data[95:32], 6'b0, entry_data[21:12],
                                                 4'b0, entry_data[11:0], 8'h00, TYPE_MRD};
                    KIND_MWR: staged_payload <= {entry_data[31:0], entry_data[95:32], 24'b0, TYPE_MWR};
                    default:  staged_payload <= {64'b0, entry_data[31:0], 8'h00, 7'b0, entry_data[40],
                                                 entry_data[39:32], TYPE_RCPL};
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word sequencer
    // ------------------------------------------------------------------------

    // payload holds the bytes still to send, byte 0 in bits [7:0]
    logic         busy;
    logic [127:0] payload;
    logic [3:0]   payload_words;
    logic [1:0]   crc_words;
    logic         first_word;
    logic [31:0]  crc_state;
    logic         last_word;

    assign last_word   = busy && payload_words == '0 && crc_words == 2'd1;
    assign take_staged = staged && (!busy || last_word);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            busy          <= 1'b0;
            payload_words <= '0;
            crc_words     <= '0;
            first_word    <= 1'b0;
            tx_word       <= '0;
            tx_code       <= CODE_IDLE;
        end else begin
            if (!busy) begin
                tx_word <= '0;
                tx_code <= CODE_IDLE;
            end else if (payload_words != '0) begin
                tx_word       <= payload[15:0];
                tx_code       <= first_word ? CODE_START : CODE_DATA;
                first_word    <= 1'b0;
                payload_words <= payload_words - 4'd1;
            end else begin
                tx_word   <= (crc_words == 2'd2) ? ~crc_state[15:0] : ~crc_state[31:16];
                tx_code   <= CODE_DATA;
                crc_words <= crc_words - 2'd1;
                if (crc_words == 2'd1) busy <= 1'b0;
            end

            if (take_staged) begin
                busy          <= 1'b1;
                first_word    <= 1'b1;
                payload_words <= staged_words;
                crc_words     <= 2'd2;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_staged) begin
            payload <= staged_payload;
        end else if (busy && payload_words != '0) begin
            payload   <= payload >> 16;
            crc_state <= crc32_word16(first_word ? 32'hFFFFFFFF : crc_state, payload[15:0]);
        end
    end

endmodule
