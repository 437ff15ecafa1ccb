// ============================================================================
// counters_fifo.sv : sixteen-entry event queue in LUT RAM
// ============================================================================

// The pointers carry a wrap bit, so equal pointers mean empty and pointers
// that differ only in the wrap bit mean full.
module counters_fifo #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             empty,
    output logic [WIDTH-1:0] head,
    output logic [4:0]       write_pointer,
    output logic [4:0]       read_pointer,
    output logic             overflow
);

    logic [WIDTH-1:0] entries [16];
    logic             full;
    logic             write;

    assign empty = write_pointer == read_pointer;
    assign full  = write_pointer == {~read_pointer[4], read_pointer[3:0]};
    assign write = push && (!full || pop);

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    always_ff @(posedge clk)
        if (write) entries[write_pointer[3:0]] <= push_data;

    assign head = entries[read_pointer[3:0]];

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
            overflow      <= 1'b0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 5'd1;
            if (pop && !empty)
                read_pointer <= read_pointer + 5'd1;
            overflow <= push && !write;
        end
    end

endmodule
