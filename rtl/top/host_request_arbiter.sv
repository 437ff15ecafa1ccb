// ============================================================================
// host_request_arbiter.sv : merges descriptor and splitter host requests
// ============================================================================

module host_request_arbiter (
    input  logic        clk,
    input  logic        reset,

    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic        desc_write,
    input  logic [11:0] desc_tag,
    input  logic [63:0] desc_address,
    input  logic [9:0]  desc_length,
    input  logic [31:0] desc_data,

    input  logic        split_valid,
    output logic        split_ready,
    input  logic        split_write,
    input  logic [11:0] split_tag,
    input  logic [63:0] split_address,
    input  logic [9:0]  split_length,
    input  logic [31:0] split_data,

    output logic        host_request_valid,
    input  logic        host_request_ready,
    output logic        host_request_write,
    output logic [11:0] host_request_tag,
    output logic [63:0] host_request_address,
    output logic [9:0]  host_request_length,
    output logic [31:0] host_request_data
);

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------
    // The grant moves only after a transfer or while the granted side is idle,
    // so the output never changes under a stalled valid.
    logic grant_split;
    logic last_was_split;

    always_comb begin
        if (desc_valid && split_valid) grant_split = !last_was_split;
        else                           grant_split = split_valid;
    end

    logic held;
    logic held_split;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            held           <= 1'b0;
            held_split     <= 1'b0;
            last_was_split <= 1'b0;
        end else begin
            if (host_request_valid && host_request_ready) begin
                held           <= 1'b0;
                last_was_split <= held ? held_split : grant_split;
            end else if (host_request_valid && !held) begin
                held       <= 1'b1;
                held_split <= grant_split;
            end else if (!host_request_valid) begin
                // Both sides withdraw a waiting request at a link down, so a grant held
                // for a side that went idle is released.
                held <= 1'b0;
            end
        end
    end

    logic select_split;
    assign select_split = held ? held_split : grant_split;

    // ------------------------------------------------------------------------
    // Output multiplexer
    // ------------------------------------------------------------------------
    assign host_request_valid   = select_split ? split_valid   : desc_valid;
    assign host_request_write   = select_split ? split_write   : desc_write;
    assign host_request_tag     = select_split ? split_tag     : desc_tag;
    assign host_request_address = select_split ? split_address : desc_address;
    assign host_request_length  = select_split ? split_length  : desc_length;
    assign host_request_data    = select_split ? split_data    : desc_data;

    assign desc_ready  = host_request_ready && !select_split;
    assign split_ready = host_request_ready &&  select_split;

endmodule
