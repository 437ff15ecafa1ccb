// ============================================================================
// desc_reads.sv : outstanding data reads of each queue
// ============================================================================

module desc_reads (
    input  logic        clk,
    input  logic        reset,
    input  logic        fence,

    input  logic        issued_valid,
    input  logic [3:0]  issued_queue,
    input  logic        returned_valid,
    input  logic [3:0]  returned_queue,

    // reads issued up to a mark must return before the queue writes status again
    input  logic        mark_valid,
    input  logic [3:0]  mark_queue,
    output logic [15:0] settled
);

    // Reads return here when their slot retires, which is in issue order, so the reads
    // before a mark are the first ones to return after it.
    logic [6:0] outstanding [0:15];
    logic [6:0] earlier     [0:15];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            for (int q = 0; q < 16; q++) begin
                outstanding[q] <= 7'd0;
                earlier[q]      <= 7'd0;
            end
            settled <= 16'hFFFF;
        end else if (fence) begin
            for (int q = 0; q < 16; q++) begin
                outstanding[q] <= 7'd0;
                earlier[q]      <= 7'd0;
            end
            settled <= 16'hFFFF;
        end else begin
            for (int q = 0; q < 16; q++) begin
                logic       up, down;
                logic [6:0] count;
                up    = issued_valid && issued_queue == q[3:0];
                down  = returned_valid && returned_queue == q[3:0];
                count = outstanding[q] + {6'd0, up} - {6'd0, down};
                outstanding[q] <= count;
                if (mark_valid && mark_queue == q[3:0])
                    earlier[q] <= count;
                else if (down && earlier[q] != 7'd0)
                    earlier[q] <= earlier[q] - 7'd1;
                settled[q] <= earlier[q] == 7'd0;
            end
        end
    end

endmodule
