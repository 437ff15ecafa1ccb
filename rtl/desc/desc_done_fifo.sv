// ============================================================================
// desc_done_fifo.sv : frame completion reports awaiting the sequencer
// ============================================================================

module desc_done_fifo (
    input  logic        clk,
    input  logic        reset,

    input  logic        frame_done_valid,
    input  logic [3:0]  frame_done_queue,
    input  logic [7:0]  frame_done_request_id,
    input  logic        frame_done_message_last,
    input  logic [3:0]  frame_done_error,

    input  logic        pop,
    output logic [16:0] head,
    output logic        not_empty,
    output logic [7:0]  write_pointer,
    output logic [7:0]  read_pointer
);

    // Sixteen queues at WINDOW 8 can have 128 frames counted, and each is reported once.
    logic [16:0] reports [0:127];

    always_ff @(posedge clk) begin
        if (frame_done_valid)
            reports[write_pointer[6:0]] <= {frame_done_error, frame_done_message_last,
                                            frame_done_request_id, frame_done_queue};
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
        end else begin
            if (frame_done_valid) write_pointer <= write_pointer + 8'd1;
            if (pop)              read_pointer  <= read_pointer + 8'd1;
        end
    end

    always_ff @(posedge clk) head <= reports[read_pointer[6:0]];

    assign not_empty = write_pointer != read_pointer;

endmodule
