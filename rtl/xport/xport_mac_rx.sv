// ============================================================================
// xport_mac_rx.sv : MAC receiver for ACK and NAK frames
// ============================================================================

// The first 22 bytes of a frame, which hold every field that is checked, are
// shifted into a register and held there. The fields are judged only after
// the frame has ended, in two registered steps.
module xport_mac_rx #(
    parameter int PORT = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic [47:0] port_mac,

    input  logic [7:0]  rx_data,
    input  logic        rx_valid,
    input  logic        rx_error,

    // acknowledgement found
    output logic        ack_valid,
    output logic [36:0] ack_entry,

    // frames dropped, for the receive counters
    output logic        drop_fcs,
    output logic        drop_destination,
    output logic        drop_ethertype,
    output logic        drop_opcode
);

    localparam int          MIN_FRAME    = 64;
    localparam int          HEADER_BYTES = 22;
    localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB20E3;
    localparam logic [7:0]  OPCODE_ACK   = 8'h11;
    localparam logic [7:0]  OPCODE_NAK   = 8'h12;

    typedef enum logic [1:0] {
        IDLE,
        PREAMBLE,
        FRAME,
        DISCARD
    } state_t;

    state_t     state;
    logic [6:0] length;
    logic       damaged;
    logic [31:0] crc;
    logic [31:0] crc_next;

    xport_crc32 crc_step (
        .crc_in  (crc),
        .data    (rx_data),
        .crc_out (crc_next)
    );

    // ------------------------------------------------------------------------
    // Preamble and frame bytes
    // ------------------------------------------------------------------------
    logic frame_ends;

    assign frame_ends = state == FRAME && !rx_valid;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state   <= IDLE;
            length  <= 7'd0;
            damaged <= 1'b0;
            crc     <= 32'hFFFFFFFF;
        end else begin
            case (state)
                IDLE: begin
                    if (rx_valid && rx_data == 8'h55 && !rx_error)
                        state <= PREAMBLE;
                    else if (rx_valid)
                        state <= DISCARD;
                end

                PREAMBLE: begin
                    length  <= 7'd0;
                    damaged <= 1'b0;
                    crc     <= 32'hFFFFFFFF;
                    if (!rx_valid)
                        state <= IDLE;
                    else if (rx_data == 8'hD5)
                        state <= FRAME;
                    else if (rx_data != 8'h55 || rx_error)
                        state <= DISCARD;
                end

                FRAME: begin
                    if (!rx_valid) begin
                        state <= IDLE;
                    end else begin
                        crc <= crc_next;
                        // only the first 64 bytes are ever counted
                        if (length != 7'h7F)
                            length <= length + 7'd1;
                        if (rx_error)
                            damaged <= 1'b1;
                    end
                end

                default: begin
                    if (!rx_valid)
                        state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Header capture
    // ------------------------------------------------------------------------
    logic [8*HEADER_BYTES-1:0] header;
    logic                      header_full;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            header_full <= 1'b0;
        else if (state == PREAMBLE)
            header_full <= 1'b0;
        else if (state == FRAME && rx_valid && length == 7'(HEADER_BYTES - 1))
            header_full <= 1'b1;
    end

    always_ff @(posedge clk)
        if (state == FRAME && rx_valid && !header_full)
            header <= {header[8*HEADER_BYTES-9:0], rx_data};

    // fields, the first byte of the frame at the top
    logic [47:0] destination;
    logic [15:0] ethertype;
    logic [7:0]  opcode;
    logic [7:0]  generation;
    logic [7:0]  source_queue;
    logic [23:0] psn;

    assign destination  = header[175:128];
    assign ethertype    = header[79:64];
    assign opcode       = header[63:56];
    assign generation   = header[55:48];
    assign source_queue = header[31:24];
    assign psn          = header[23:0];

    // ------------------------------------------------------------------------
    // Verdict, first step: compare every field
    // ------------------------------------------------------------------------
    // Nothing compared here changes in the cycles after a frame, because a
    // preamble cannot start inside the gap.
    logic ending;
    logic judging;
    logic fcs_good;
    logic long_enough;
    logic addressed;
    logic ethertype_match;
    logic opcode_match;
    logic nak;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            ending          <= 1'b0;
            judging         <= 1'b0;
            fcs_good        <= 1'b0;
            long_enough     <= 1'b0;
            addressed       <= 1'b0;
            ethertype_match <= 1'b0;
            opcode_match    <= 1'b0;
            nak             <= 1'b0;
        end else begin
            ending          <= frame_ends;
            judging         <= ending;
            fcs_good        <= crc == CRC_RESIDUE && !damaged;
            long_enough     <= length >= 7'(MIN_FRAME);
            addressed       <= destination == port_mac && source_queue[7:4] == 4'(PORT);
            ethertype_match <= ethertype == 16'h88B5;
            opcode_match    <= opcode == OPCODE_ACK || opcode == OPCODE_NAK;
            nak             <= opcode == OPCODE_NAK;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict, second step
    // ------------------------------------------------------------------------
    logic good;

    assign good = fcs_good && long_enough;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            ack_valid        <= 1'b0;
            drop_fcs         <= 1'b0;
            drop_destination <= 1'b0;
            drop_ethertype   <= 1'b0;
            drop_opcode      <= 1'b0;
        end else begin
            ack_valid        <= judging && good && addressed && ethertype_match && opcode_match;
            drop_fcs         <= judging && !good;
            drop_destination <= judging && good && !addressed;
            drop_ethertype   <= judging && good && addressed && !ethertype_match;
            drop_opcode      <= judging && good && addressed && ethertype_match && !opcode_match;
        end
    end

    always_ff @(posedge clk)
        if (judging)
            ack_entry <= {nak, generation, source_queue[3:0], psn};

endmodule
