// ============================================================================
// host_request_arbiter_tb.sv : arbiter order, stalls and fences
// ============================================================================

`timescale 1ns / 1ps

module host_request_arbiter_tb;

    logic        clk = 1'b0;
    logic        reset = 1'b1;

    logic        desc_valid, desc_ready;
    logic [11:0] desc_tag;
    logic        split_valid, split_ready;
    logic [11:0] split_tag;
    logic        host_request_valid, host_request_ready;
    logic        host_request_write;
    logic [11:0] host_request_tag;
    logic [63:0] host_request_address;
    logic [9:0]  host_request_length;
    logic [31:0] host_request_data;

    host_request_arbiter dut (
        .clk                  (clk),
        .reset                (reset),
        .desc_valid           (desc_valid),
        .desc_ready           (desc_ready),
        .desc_write           (1'b0),
        .desc_tag             (desc_tag),
        .desc_address         ({52'h0, desc_tag}),
        .desc_length          (10'd32),
        .desc_data            (32'h0),
        .split_valid          (split_valid),
        .split_ready          (split_ready),
        .split_write          (1'b0),
        .split_tag            (split_tag),
        .split_address        ({52'h1, split_tag}),
        .split_length         (10'd512),
        .split_data           (32'h0),
        .host_request_valid   (host_request_valid),
        .host_request_ready   (host_request_ready),
        .host_request_write   (host_request_write),
        .host_request_tag     (host_request_tag),
        .host_request_address (host_request_address),
        .host_request_length  (host_request_length),
        .host_request_data    (host_request_data)
    );

    always #5 clk = !clk;

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------
    // Tag bit 11 names the source and the low bits count its requests. A fence
    // withdraws both waiting requests and holds ready low for a while, as a
    // link down does to the descriptor unit, the splitter and the slice.
    int          seed;
    int          cycle;
    int          errors;
    int          fences;
    int          withdrawn_waiting;
    int          taken      [0:1];
    int          wait_count [0:1];
    logic [10:0] sequence_number [0:1];
    logic        source_valid    [0:1];
    int          down_cycles;
    logic        fence;
    logic        took [0:1];

    assign desc_valid  = source_valid[0];
    assign split_valid = source_valid[1];
    assign desc_tag    = {1'b0, sequence_number[0]};
    assign split_tag   = {1'b1, sequence_number[1]};

    logic        was_stalled;
    logic [11:0] stalled_tag;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        errors         = 0;
        fences         = 0;
        withdrawn_waiting = 0;
        for (int s = 0; s < 2; s++) begin
            taken[s]           = 0;
            wait_count[s]      = 0;
            sequence_number[s] = 11'd0;
            source_valid[s]    = 1'b0;
        end
        host_request_ready = 1'b0;
        down_cycles        = 0;
        fence              = 1'b0;
        was_stalled        = 1'b0;
        stalled_tag        = 12'h0;

        repeat (4) @(posedge clk);
        reset <= 1'b0;

        void'($urandom(seed));
        for (cycle = 0; cycle < 40000; cycle++) begin
            @(negedge clk);

            // sources
            fence = $urandom % 300 == 0;
            if (fence) begin
                fences++;
                if (was_stalled) withdrawn_waiting++;
                for (int s = 0; s < 2; s++) begin
                    if (source_valid[s]) sequence_number[s] = sequence_number[s] + 11'd1;
                    source_valid[s] = 1'b0;
                    wait_count[s]   = 0;
                end
                down_cycles = 5 + $urandom % 40;
            end else begin
                for (int s = 0; s < 2; s++)
                    if (!source_valid[s] && down_cycles == 0 && $urandom % 3 == 0)
                        source_valid[s] = 1'b1;
            end
            if (down_cycles != 0) begin
                down_cycles--;
                host_request_ready = 1'b0;
            end else begin
                host_request_ready = $urandom % 4 != 0;
            end

            // a request waiting for ready stays unchanged unless a fence withdrew it
            #4;
            if (was_stalled && !fence && (!host_request_valid || host_request_tag != stalled_tag)) begin
                $display("FAIL cycle %0d: request %h changed while waiting for ready", cycle,
                         stalled_tag);
                errors++;
            end
            was_stalled = host_request_valid && !host_request_ready;
            stalled_tag = host_request_tag;

            // transfers in order, each to its own source
            if (host_request_valid && host_request_ready) begin
                if (host_request_tag[10:0] != sequence_number[host_request_tag[11]] ||
                    !source_valid[host_request_tag[11]]) begin
                    $display("FAIL cycle %0d: request %h out of order", cycle, host_request_tag);
                    errors++;
                end
                if (desc_ready != (host_request_tag[11] == 1'b0) ||
                    split_ready != (host_request_tag[11] == 1'b1)) begin
                    $display("FAIL cycle %0d: ready given to the wrong source", cycle);
                    errors++;
                end
            end

            // each waiting source is served within two transfers while ready is high
            for (int s = 0; s < 2; s++) begin
                took[s] = source_valid[s] && (s == 0 ? desc_ready : split_ready);
                if (took[s]) begin
                    taken[s]++;
                    wait_count[s] = 0;
                end else if (source_valid[s] && host_request_ready) begin
                    wait_count[s]++;
                    if (wait_count[s] == 4) begin
                        $display("FAIL cycle %0d: %s request %0d waits with ready high", cycle,
                                 s == 0 ? "descriptor" : "splitter", sequence_number[s]);
                        errors++;
                    end
                end
            end
            if (errors > 20) break;

            @(posedge clk);
            #1;
            for (int s = 0; s < 2; s++) begin
                if (took[s]) begin
                    sequence_number[s] = sequence_number[s] + 11'd1;
                    source_valid[s]    = 1'b0;
                end
            end
        end

        $display("host_request_arbiter_tb: %0d descriptor and %0d splitter requests, %0d fences, %0d with a waiting request withdrawn",
                 taken[0], taken[1], fences, withdrawn_waiting);
        if (withdrawn_waiting == 0) begin
            $display("FAIL no fence withdrew a waiting request");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS host_request_arbiter_tb");
            $finish;
        end
        $fatal(1, "host_request_arbiter_tb: %0d failures", errors);
    end

endmodule
