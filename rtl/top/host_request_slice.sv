// ============================================================================
// host_request_slice.sv : registered valid and ready for a host request stream
// ============================================================================

module host_request_slice (
    input  logic        clk,
    input  logic        reset,
    input  logic        flush,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic        in_write,
    input  logic [11:0] in_tag,
    input  logic [63:0] in_address,
    input  logic [9:0]  in_length,
    input  logic [31:0] in_data,

    output logic        out_valid,
    input  logic        out_ready,
    output logic        out_write,
    output logic [11:0] out_tag,
    output logic [63:0] out_address,
    output logic [9:0]  out_length,
    output logic [31:0] out_data
);

    // ------------------------------------------------------------------------
    // Two-entry skid buffer
    // ------------------------------------------------------------------------
    // Both ready and valid leave flops, so neither crosses the die from the
    // link's transmit arbiter into the port's ROB and splitter in one cycle.
    // The slice is emptied while the link is down, because a request held
    // there would otherwise leave after the retrain with a stale tag.
    localparam int WIDTH = 1 + 12 + 64 + 10 + 32;

    logic [WIDTH-1:0] main_entry;
    logic [WIDTH-1:0] skid_entry;
    logic             main_full;
    logic             skid_full;

    assign in_ready  = !skid_full;
    assign out_valid = main_full;
    assign {out_write, out_tag, out_address, out_length, out_data} = main_entry;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            main_full <= 1'b0;
            skid_full <= 1'b0;
        end else if (flush) begin
            main_full <= 1'b0;
            skid_full <= 1'b0;
        end else begin
            if (out_ready || !main_full) begin
                main_full <= skid_full || in_valid && in_ready;
                skid_full <= 1'b0;
            end else if (in_valid && in_ready) begin
                skid_full <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_ready || !main_full)
            main_entry <= skid_full ? skid_entry : {in_write, in_tag, in_address, in_length, in_data};
        if (in_ready)
            skid_entry <= {in_write, in_tag, in_address, in_length, in_data};
    end

endmodule
