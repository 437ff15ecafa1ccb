// ============================================================================
// gray_sync_tb.sv : pipelined Gray counter crossing against the plain one
// ============================================================================

`timescale 1ns/1ps

module gray_sync_tb;

    logic        source_clk = 1'b0;
    logic        dest_clk   = 1'b0;
    logic        reset      = 1'b1;
    logic [15:0] count      = '0;
    logic [15:0] plain_out;
    logic [15:0] split_out;
    logic [15:0] plain_delayed;
    logic [9:0]  pointer_out;
    logic [5:0]  short_out;
    logic [9:0]  pointer_previous;
    logic [5:0]  short_previous;
    int          errors     = 0;

    always #5.0 source_clk = !source_clk;
    always #3.3 dest_clk   = !dest_clk;

    gray_counter_sync #(.WIDTH(16)) plain (
        .source_clk (source_clk), .source_reset (reset), .count_in (count),
        .dest_clk   (dest_clk),   .dest_reset   (reset), .count_out (plain_out)
    );

    gray_counter_sync #(.WIDTH(16), .PIPELINED(1'b1)) split (
        .source_clk (source_clk), .source_reset (reset), .count_in (count),
        .dest_clk   (dest_clk),   .dest_reset   (reset), .count_out (split_out)
    );

    gray_counter_sync #(.WIDTH(10), .PIPELINED(1'b1)) pointer (
        .source_clk (source_clk), .source_reset (reset), .count_in (count[9:0]),
        .dest_clk   (dest_clk),   .dest_reset   (reset), .count_out (pointer_out)
    );

    gray_counter_sync #(.WIDTH(6), .PIPELINED(1'b1)) short (
        .source_clk (source_clk), .source_reset (reset), .count_in (count[5:0]),
        .dest_clk   (dest_clk),   .dest_reset   (reset), .count_out (short_out)
    );

    // the split conversion is exactly one destination cycle behind the plain one
    always @(posedge dest_clk) begin
        plain_delayed    <= plain_out;
        pointer_previous <= pointer_out;
        short_previous   <= short_out;
        if (!reset) begin
            if (split_out != plain_delayed) begin
                errors++;
                if (errors <= 4) $display("split %h, plain %h", split_out, plain_delayed);
            end
            if (10'(pointer_out - pointer_previous) > 10'd2 || 6'(short_out - short_previous) > 6'd2) begin
                errors++;
                if (errors <= 4) $display("narrow counts jumped: %h %h", pointer_out, short_out);
            end
        end
    end

    // every value of the 16-bit count, stepping on three cycles of four
    initial begin
        repeat (3) @(posedge source_clk);
        reset <= 1'b0;
        while (count != 16'hFFFF) begin
            @(posedge source_clk);
            if ($urandom % 4 != 0) count <= count + 16'd1;
        end
        repeat (20) @(posedge dest_clk);
        if (split_out != count || pointer_out != count[9:0] || short_out != count[5:0]) begin
            errors++;
            $display("final %h %h %h, count %h", split_out, pointer_out, short_out, count);
        end
        if (errors != 0) $fatal(1, "gray sync test: %0d errors", errors);
        $display("gray sync test: passed");
        $finish;
    end

endmodule
