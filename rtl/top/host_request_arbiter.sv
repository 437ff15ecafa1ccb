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
    // The grant is a flop, so neither side's ready depends on the other side's
    // valid, and the splitter and the descriptor unit, which are placed apart,
    // share no combinational path through here. It moves only after a transfer
    // or while the granted side is idle, so the output never changes under a
    // stalled valid, and a side that withdraws its request at a link down
    // leaves nothing behind. A side that turns valid while the other holds an
    // idle grant waits one cycle.
    logic select_split;
    logic own_valid;
    logic other_valid;

    assign own_valid   = select_split ? split_valid : desc_valid;
    assign other_valid = select_split ? desc_valid  : split_valid;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            select_split <= 1'b0;
        else if ((own_valid && host_request_ready || !own_valid) && other_valid)
            select_split <= !select_split;
    end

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
