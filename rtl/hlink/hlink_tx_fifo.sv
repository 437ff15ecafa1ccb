// ============================================================================
// hlink_tx_fifo.sv : request arbiter and transmit FIFO into link_tx_clk
// ============================================================================

// Entry layout: [97:96] kind (0 MRD, 1 MWR, 2 RCPL), [95:32] address field,
// [31:0] payload. MRD puts {length, tag} in the payload and RCPL puts
// {error, tag} in the address field.
module hlink_tx_fifo (
    input  logic             core_clk,
    input  logic             core_reset,
    input  logic             link_up,

    input  logic [3:0]       host_request_valid,
    output logic [3:0]       host_request_ready,
    input  logic [3:0]       host_request_write,
    input  logic [4*12-1:0]  host_request_tag,
    input  logic [4*64-1:0]  host_request_address,
    input  logic [4*10-1:0]  host_request_length,
    input  logic [4*32-1:0]  host_request_data,

    input  logic             reg_response_valid,
    output logic             reg_response_ready,
    input  logic [7:0]       reg_response_tag,
    input  logic [31:0]      reg_response_data,
    input  logic             reg_response_error,

    input  logic [15:0]      request_granted,

    input  logic             link_tx_clk,
    input  logic             link_tx_reset_in,
    output logic             entry_valid,
    output logic [97:0]      entry_data,
    input  logic             entry_pop
);

    localparam int DEPTH_BITS = 5;

    localparam logic [1:0] KIND_MRD  = 2'd0;
    localparam logic [1:0] KIND_MWR  = 2'd1;
    localparam logic [1:0] KIND_RCPL = 2'd2;

    logic write_reset;
    logic read_reset;

    fifo_reset_handshake reset_handshake (
        .write_clk        (core_clk),
        .write_reset_in   (core_reset),
        .write_fifo_reset (write_reset),
        .read_clk         (link_tx_clk),
        .read_reset_in    (link_tx_reset_in),
        .read_fifo_reset  (read_reset)
    );

    // ------------------------------------------------------------------------
    // Round-robin arbiter
    // ------------------------------------------------------------------------

    // Each cycle at most one source is offered the next slot, and its ready
    // is that registered offer. The offer is decided from the valids of the
    // cycle before, so a transfer taken in the current cycle is not yet in
    // the space count: an offer needs two free entries, or one when nothing
    // was taken. Source 4 is the
    // register read completion. A completion that arrives while the link is
    // down is taken and dropped, because the bridge that asked for it has
    // been reset.
    logic [DEPTH_BITS:0] write_pointer;
    logic [DEPTH_BITS:0] read_pointer_synced;
    logic [DEPTH_BITS:0] fifo_used;
    logic [15:0]         request_consumed;
    logic [15:0]         request_available;
    logic [4:0]          offer;
    logic [4:0]          taken;
    logic [4:0]          eligible;
    logic [2:0]          last_grant;
    logic                space_ok;
    logic                credit_ok;
    logic                host_taken;
    logic                accept;

    assign fifo_used         = write_pointer - read_pointer_synced;
    assign request_available = request_granted - request_consumed;
    assign taken             = offer & {reg_response_valid, host_request_valid};
    assign accept            = (taken != '0);
    assign host_taken        = (taken[3:0] != '0);

    assign space_ok  = (fifo_used <= (DEPTH_BITS+1)'(2**DEPTH_BITS - 2))
                    || (fifo_used == (DEPTH_BITS+1)'(2**DEPTH_BITS - 1) && !accept);

    // The credit count is compared a cycle early, so the requests taken in
    // this cycle and the one before are allowed for.
    logic credits_three;
    logic credits_two;
    logic credits_one;
    logic host_taken_before;

    assign credit_ok = credits_three
                    || (credits_two && !(host_taken && host_taken_before))
                    || (credits_one && !host_taken && !host_taken_before);

    always_ff @(posedge core_clk or posedge write_reset) begin
        if (write_reset) begin
            credits_three     <= 1'b0;
            credits_two       <= 1'b0;
            credits_one       <= 1'b0;
            host_taken_before <= 1'b0;
        end else begin
            credits_three     <= !request_available[15] && request_available >= 16'd3;
            credits_two       <= (request_available == 16'd2);
            credits_one       <= (request_available == 16'd1);
            host_taken_before <= host_taken;
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++)
            eligible[p] = host_request_valid[p] && credit_ok;
        eligible[4] = reg_response_valid;
    end

    // priority starts after the last source taken
    function automatic logic [4:0] first_after(input logic [4:0] request, input logic [2:0] last);
        logic [4:0] pick;
        pick = '0;
        for (int k = 5; k >= 1; k--) begin
            logic [3:0] index;
            index = {1'b0, last} + 4'(k);
            if (index >= 4'd5) index = index - 4'd5;
            if (request[index[2:0]]) pick = 5'b00001 << index[2:0];
        end
        return pick;
    endfunction

    assign host_request_ready = offer[3:0];
    assign reg_response_ready = offer[4] || (!link_up && !write_reset);

    always_ff @(posedge core_clk or posedge write_reset) begin
        if (write_reset) begin
            offer      <= '0;
            last_grant <= 3'd4;
        end else begin
            offer <= (link_up && space_ok) ? first_after(eligible, last_grant) : '0;
            for (int k = 0; k < 5; k++)
                if (taken[k]) last_grant <= 3'(k);
        end
    end

    // ------------------------------------------------------------------------
    // Entry assembly and write
    // ------------------------------------------------------------------------

    // one-hot grant, so the source fields can be OR-ed together
    logic [97:0] new_entry;
    logic [97:0] port_entry [4];
    logic [97:0] storage [2**DEPTH_BITS];
    logic [97:0] write_data;
    logic [DEPTH_BITS-1:0] write_address;
    logic        write_enable;

    for (genvar p = 0; p < 4; p++) begin : port_entries
        assign port_entry[p] = !taken[p]             ? 98'b0 :
                               host_request_write[p] ? {KIND_MWR, host_request_address[64*p +: 64],
                                                        host_request_data[32*p +: 32]} :
                                                       {KIND_MRD, host_request_address[64*p +: 64],
                                                        10'b0, host_request_length[10*p +: 10],
                                                        host_request_tag[12*p +: 12]};
    end

    assign new_entry = (taken[4] ? {KIND_RCPL, 55'b0, reg_response_error, reg_response_tag,
                                    reg_response_data} : 98'b0)
                     | port_entry[0] | port_entry[1] | port_entry[2] | port_entry[3];

    // The RAM is written a cycle after the pointer moves. The read side sees
    // the pointer through its Gray crossing later than that.
    always_ff @(posedge core_clk) begin
        write_data    <= new_entry;
        write_address <= write_pointer[DEPTH_BITS-1:0];
        if (write_enable) storage[write_address] <= write_data;
    end

    always_ff @(posedge core_clk or posedge write_reset) begin
        if (write_reset) begin
            write_pointer    <= '0;
            write_enable     <= 1'b0;
            request_consumed <= '0;
        end else begin
            write_enable <= accept && link_up;
            if (accept && link_up) write_pointer <= write_pointer + 1'b1;
            if (!link_up)        request_consumed <= '0;
            else if (host_taken) request_consumed <= request_consumed + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pointer crossings and read side
    // ------------------------------------------------------------------------

    logic [DEPTH_BITS:0] read_pointer;
    logic [DEPTH_BITS:0] write_pointer_synced;

    gray_counter_sync #(
        .WIDTH     (DEPTH_BITS + 1),
        .PIPELINED (1'b1)
    ) write_pointer_crossing (
        .source_clk   (core_clk),
        .source_reset (write_reset),
        .count_in     (write_pointer),
        .dest_clk     (link_tx_clk),
        .dest_reset   (read_reset),
        .count_out    (write_pointer_synced)
    );

    gray_counter_sync #(
        .WIDTH (DEPTH_BITS + 1)
    ) read_pointer_crossing (
        .source_clk   (link_tx_clk),
        .source_reset (read_reset),
        .count_in     (read_pointer),
        .dest_clk     (core_clk),
        .dest_reset   (write_reset),
        .count_out    (read_pointer_synced)
    );

    // output register, refilled in the cycle after a pop
    always_ff @(posedge link_tx_clk or posedge read_reset) begin
        if (read_reset) begin
            read_pointer <= '0;
            entry_valid  <= 1'b0;
        end else if (!entry_valid || entry_pop) begin
            entry_valid <= (read_pointer != write_pointer_synced);
            if (read_pointer != write_pointer_synced) read_pointer <= read_pointer + 1'b1;
        end
    end

    always_ff @(posedge link_tx_clk) begin
        if (!entry_valid || entry_pop) entry_data <= storage[read_pointer[DEPTH_BITS-1:0]];
    end

endmodule
