// ============================================================================
// rnic_standin.sv : behavioural adapter for checking the harness
// ============================================================================

`timescale 1ps / 1fs

// Stands in for rnic_top with the same ports, for harness checks only. It
// trains the link, answers register accesses, grants credits, and on a write
// to DMA_GO reads a buffer from host memory and sends it as one Ethernet
// frame behind a 14-byte header, followed by a posted write to DMA_DONE_ADDR.
module rnic_top (
    input  logic        clk_ref,
    input  logic        reset_n,
    output logic [3:0]  led_n,
    input  logic        link_rx_clk_p,
    input  logic        link_rx_frame_p,
    input  logic [11:0] link_rx_data_p,
    output logic        link_tx_clk_p,
    output logic        link_tx_frame_p,
    output logic [3:0]  link_tx_data_p,
    output logic        link_reset_n,
    input  logic        link_alert_n,
    output logic [3:0]  eth_txc,
    output logic [3:0]  eth_tx_ctl,
    output logic [15:0] eth_txd,
    input  logic [3:0]  eth_rxc,
    input  logic [3:0]  eth_rx_ctl,
    input  logic [15:0] eth_rxd,
    output logic [1:0]  eth_mdc,
    inout  wire  [1:0]  eth_mdio,
    output logic [3:0]  eth_reset_n,
    input  logic [3:0]  eth_int_n,
    output logic        flash_cs_n,
    inout  wire  [3:0]  flash_dq
);

    localparam real UI_PS   = 1.0e6 / 600.0;
    localparam real TXC_PS  = 8000.0;

    localparam logic [3:0] CODE_IDLE  = 4'b1000;
    localparam logic [3:0] CODE_DATA  = 4'b1100;
    localparam logic [3:0] CODE_START = 4'b1110;

    localparam logic [15:0] DMA_ADDR_LO   = 16'h0F00;
    localparam logic [15:0] DMA_ADDR_HI   = 16'h0F04;
    localparam logic [15:0] DMA_LENGTH    = 16'h0F08;
    localparam logic [15:0] DMA_GO        = 16'h0F0C;
    localparam logic [15:0] DMA_DONE_ADDR = 16'h0F10;

    assign led_n       = 4'hF;
    assign eth_mdc     = 2'b00;
    assign eth_mdio    = 2'bzz;
    assign flash_cs_n  = 1'b1;
    assign flash_dq    = 4'bzzzz;
    assign eth_reset_n = {4{reset_n}};

    function automatic logic [31:0] crc32(input logic [7:0] data [$]);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        foreach (data[i]) begin
            crc = crc ^ {24'b0, data[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : (crc >> 1);
        end
        return ~crc;
    endfunction

    // ------------------------------------------------------------------------
    // Link reset
    // ------------------------------------------------------------------------
    int reset_count;

    initial begin
        link_reset_n = 1'b0;
        reset_count  = 0;
    end

    always @(posedge clk_ref or negedge reset_n) begin
        if (!reset_n) begin
            link_reset_n <= 1'b0;
            reset_count   = 0;
        end else if (!link_alert_n) begin
            link_reset_n <= 1'b0;
            reset_count   = 0;
        end else if (reset_count < 64) begin
            reset_count = reset_count + 1;
        end else begin
            link_reset_n <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Link state and registers
    // ------------------------------------------------------------------------
    logic        rx_locked;
    logic        rx_active;
    logic        tx_active;
    logic        peer_ready;
    int          peer_locked_ts;
    int          ready_ts_sent;
    logic [15:0] completion_granted;
    logic [15:0] register_granted;
    logic [15:0] reported_completion;
    logic [15:0] reported_register;
    logic [15:0] request_granted;
    logic [15:0] request_used;
    logic [31:0] registers [logic [15:0]];

    logic [7:0]  tx_queue [$];
    int          tx_lengths [$];
    logic [7:0]  mrd_queue [$];
    int          mrd_lengths [$];

    // DMA
    logic [7:0]  dma_data [4096];
    int          slot_offset [64];
    int          slot_low [64];
    int          dma_length;
    int          dma_received;
    int          dma_port;
    logic        dma_busy;

    task automatic reset_link_state;
        rx_locked           = 1'b0;
        rx_active           = 1'b0;
        tx_active           = 1'b0;
        peer_ready          = 1'b0;
        peer_locked_ts      = 0;
        ready_ts_sent       = 0;
        completion_granted  = 16'd0;
        register_granted    = 16'd0;
        reported_completion = 16'd0;
        reported_register   = 16'd0;
        request_granted     = 16'd0;
        request_used        = 16'd0;
        tx_queue.delete();
        tx_lengths.delete();
        mrd_queue.delete();
        mrd_lengths.delete();
        dma_busy = 1'b0;
    endtask

    initial reset_link_state();

    always @(negedge link_reset_n) reset_link_state();

    task automatic queue_packet(input logic [7:0] body [$], input int words_of, input bit request);
        logic [31:0] crc;
        while ((body.size() + 4) % words_of != 0) body.push_back(8'h00);
        crc = crc32(body);
        for (int b = 0; b < 4; b++) body.push_back(crc[8*b +: 8]);
        if (request) begin
            foreach (body[i]) mrd_queue.push_back(body[i]);
            mrd_lengths.push_back(body.size());
        end else begin
            foreach (body[i]) tx_queue.push_back(body[i]);
            tx_lengths.push_back(body.size());
        end
    endtask

    task automatic start_dma(input int port);
        logic [63:0] address;
        int          offset;
        int          size;
        int          slot;
        logic [7:0]  body [$];
        logic [11:0] tag;
        address      = {registers[DMA_ADDR_HI], registers[DMA_ADDR_LO]};
        dma_length   = int'(registers[DMA_LENGTH]);
        dma_received = 0;
        dma_port     = port;
        dma_busy     = 1'b1;
        offset       = 0;
        slot         = 0;
        while (offset < dma_length) begin
            size = 512 - int'((address + 64'(offset)) % 512);
            if (size > dma_length - offset) size = dma_length - offset;
            tag = {3'd0, 2'(port), 1'b0, 6'(slot)};
            slot_offset[slot] = offset;
            slot_low[slot]    = int'((address + 64'(offset)) % 512);
            body.delete();
            body.push_back(8'h01);
            body.push_back(8'h00);
            body.push_back(tag[7:0]);
            body.push_back({4'h0, tag[11:8]});
            body.push_back(8'(size));
            body.push_back({6'd0, 2'(size >> 8)});
            for (int b = 0; b < 8; b++) body.push_back(8'((address + 64'(offset)) >> (8 * b)));
            queue_packet(body, 2, 1'b1);
            offset = offset + size;
            slot   = slot + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Received packets
    // ------------------------------------------------------------------------
    task automatic handle_packet(input logic [7:0] bytes [$]);
        logic [31:0] crc;
        logic [7:0]  body [$];
        logic [15:0] address;
        logic [31:0] value;
        int          n;
        n = bytes.size();
        if (n < 6) return;
        crc = {bytes[n-1], bytes[n-2], bytes[n-3], bytes[n-4]};
        body = bytes[0:n-5];
        if (crc32(body) != crc) begin
            $display("%t standin: packet with a bad CRC", $realtime);
            return;
        end

        // training sequence
        if (bytes[0] == 8'hFF && n == 30) begin
            if (!rx_locked) begin
                peer_locked_ts = 0;
            end
            if (bytes[24][0] && peer_locked_ts < 8) peer_locked_ts = peer_locked_ts + 1;
            if (bytes[24][1]) peer_ready = 1'b1;
            return;
        end
        if (!rx_active && peer_ready && rx_locked) rx_active = 1'b1;
        if (!rx_active) return;

        case (bytes[0])
            8'h07: request_granted = {bytes[3], bytes[2]};
            8'h04: begin
                address = {bytes[3], bytes[2]};
                value   = {bytes[7], bytes[6], bytes[5], bytes[4]};
                registers[address] = value;
                if (address == DMA_GO) start_dma(int'(value[1:0]));
                register_granted = register_granted + 16'd1;
            end
            8'h05: begin
                address = {bytes[3], bytes[2]};
                body.delete();
                body.push_back(8'h06);
                body.push_back(bytes[1]);
                body.push_back(registers.exists(address) ? 8'h00 : 8'h01);
                body.push_back(8'h00);
                value = registers.exists(address) ? registers[address] : 32'h0;
                for (int b = 0; b < 4; b++) body.push_back(value[8*b +: 8]);
                queue_packet(body, 2, 1'b0);
                register_granted = register_granted + 16'd1;
            end
            8'h03: begin
                int length;
                int low;
                int slot;
                length = int'({bytes[5], bytes[4], bytes[3]} >> 9) & 'h3FF;
                low    = int'({bytes[4], bytes[3]}) & 'h1FF;
                slot   = int'(bytes[1]) & 'h3F;
                for (int i = 0; i < length; i++)
                    dma_data[slot_offset[slot] + low - slot_low[slot] + i] = bytes[6 + i];
                dma_received = dma_received + length;
                completion_granted = completion_granted + 16'((n / 6 + 1) / 2);
                if (dma_busy && dma_received == dma_length) begin
                    send_frame(dma_port);
                    dma_busy = 1'b0;
                end
            end
            default: $display("%t standin: packet type %h", $realtime, bytes[0]);
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Receive sampling, word lock and deskew
    // ------------------------------------------------------------------------
    localparam int HISTORY = 1024;
    localparam int LAG     = 24;

    logic [12:0] samples [HISTORY];
    longint      ui;
    int          run_length [4];
    int          phase;
    logic        word_locked;
    logic        aligned;
    int          lane_shift [12];
    logic [15:0] candidates [12];
    int          aligned_ts;
    int          good_ts;
    logic        in_packet;
    logic [7:0]  packet [$];

    function automatic logic [3:0] frame_code(input longint at);
        return {samples[at % HISTORY][12], samples[(at + 1) % HISTORY][12],
                samples[(at + 2) % HISTORY][12], samples[(at + 3) % HISTORY][12]};
    endfunction

    function automatic logic valid_code(input logic [3:0] code);
        return code == CODE_IDLE || code == CODE_DATA || code == CODE_START;
    endfunction

    task automatic reset_receiver;
        for (int p = 0; p < 4; p++) run_length[p] = 0;
        word_locked = 1'b0;
        aligned     = 1'b0;
        aligned_ts  = 0;
        good_ts     = 0;
        in_packet   = 1'b0;
        packet.delete();
        for (int l = 0; l < 12; l++) candidates[l] = '1;
    endtask

    initial begin
        ui = 0;
        reset_receiver();
    end

    always @(negedge link_reset_n) reset_receiver();

    always @(link_rx_clk_p) begin
        samples[ui % HISTORY] = {link_rx_frame_p, link_rx_data_p};
        ui = ui + 1;
        if (link_reset_n) receive(ui - 1);
    end

    task automatic receive(input longint newest);
        longint start;
        logic [3:0] code;
        if (!word_locked) begin
            if (newest < 3) return;
            start = newest - 3;
            if (valid_code(frame_code(start))) run_length[start % 4] = run_length[start % 4] + 1;
            else                               run_length[start % 4] = 0;
            if (run_length[start % 4] == 64) begin
                phase       = int'(start % 4);
                word_locked = 1'b1;
            end
            return;
        end
        if ((newest - 3 - LAG) % 4 != phase || newest < LAG + 16) return;
        start = newest - 3 - LAG;
        code  = frame_code(start);
        if (!valid_code(code)) begin
            $display("%t standin: frame code %b", $realtime, code);
            reset_receiver();
            return;
        end
        if (!aligned) align(start, code);
        else          decode(start, code);
    endtask

    task automatic align(input longint start, input logic [3:0] code);
        logic [15:0] window;
        logic [15:0] found;
        if (code != CODE_START) return;
        for (int l = 0; l < 12; l++) begin
            found = '0;
            for (int d = -7; d <= 8; d++) begin
                for (int k = 0; k < 16; k++) window[15 - k] = samples[(start + d + k) % HISTORY][l];
                found[d + 7] = window == 16'hF0CA;
            end
            candidates[l] = candidates[l] & found;
        end
        aligned_ts = aligned_ts + 1;
        if (aligned_ts == 4) begin
            aligned = 1'b1;
            for (int l = 0; l < 12; l++) begin
                if (candidates[l] == '0) aligned = 1'b0;
                for (int d = 15; d >= 0; d--) if (candidates[l][d]) lane_shift[l] = d - 7;
            end
            if (!aligned) begin
                aligned_ts = 0;
                for (int l = 0; l < 12; l++) candidates[l] = '1;
            end
        end
    endtask

    task automatic decode(input longint start, input logic [3:0] code);
        logic [47:0] word;
        for (int l = 0; l < 12; l++)
            for (int u = 0; u < 4; u++)
                word[4*l + 3 - u] = samples[(start + lane_shift[l] + u) % HISTORY][l];
        if (in_packet && code != CODE_DATA) finish();
        if (code == CODE_START) begin
            in_packet = 1'b1;
            packet.delete();
        end
        if (in_packet)
            for (int b = 0; b < 6; b++) packet.push_back(word[8*b +: 8]);
    endtask

    task automatic finish;
        logic [31:0] crc;
        logic [7:0]  body [$];
        int          n;
        in_packet = 1'b0;
        n = packet.size();
        if (!rx_locked && packet[0] == 8'hFF && n == 30) begin
            crc  = {packet[n-1], packet[n-2], packet[n-3], packet[n-4]};
            body = packet[0:n-5];
            if (crc32(body) == crc) good_ts = good_ts + 1;
            else                    good_ts = 0;
            if (good_ts == 16) rx_locked = 1'b1;
        end
        handle_packet(packet);
    endtask

    // ------------------------------------------------------------------------
    // Transmit words
    // ------------------------------------------------------------------------
    logic [7:0] sending [$];
    int         send_index;

    task automatic seal(input logic [7:0] body [$]);
        logic [31:0] crc;
        while ((body.size() + 4) % 2 != 0) body.push_back(8'h00);
        crc = crc32(body);
        for (int b = 0; b < 4; b++) body.push_back(crc[8*b +: 8]);
        sending = body;
    endtask

    task automatic load_ts;
        logic [7:0] body [$];
        logic       ready;
        ready = rx_locked && peer_locked_ts >= 8;
        body.delete();
        for (int b = 0; b < 2; b++) body.push_back(8'hFF);
        for (int b = 0; b < 2; b++) body.push_back(8'h00);
        for (int b = 0; b < 2; b++) body.push_back(8'hCC);
        for (int b = 0; b < 2; b++) body.push_back(8'hAA);
        body.push_back({6'd0, ready, rx_locked});
        body.push_back(8'h00);
        if (ready) begin
            ready_ts_sent = ready_ts_sent + 1;
            if (ready_ts_sent == 16) begin
                tx_active          = 1'b1;
                completion_granted = 16'd504;
                register_granted   = 16'd8;
            end
        end
        seal(body);
    endtask

    task automatic next_word(output logic [15:0] word, output logic [3:0] code);
        logic [7:0] body [$];
        if (send_index >= sending.size()) begin
            sending.delete();
            send_index = 0;
            if (!link_reset_n) begin
                // idle while held in reset
            end else if (!tx_active) begin
                load_ts();
            end else if (completion_granted != reported_completion
                         || register_granted != reported_register) begin
                body.delete();
                body.push_back(8'h07);
                body.push_back(8'h00);
                body.push_back(completion_granted[7:0]);
                body.push_back(completion_granted[15:8]);
                body.push_back(register_granted[7:0]);
                body.push_back(register_granted[15:8]);
                seal(body);
                reported_completion = completion_granted;
                reported_register   = register_granted;
            end else if (tx_lengths.size() != 0) begin
                for (int i = tx_lengths.pop_front(); i > 0; i--) sending.push_back(tx_queue.pop_front());
            end else if (mrd_lengths.size() != 0 && request_used != request_granted) begin
                request_used = request_used + 16'd1;
                for (int i = mrd_lengths.pop_front(); i > 0; i--) sending.push_back(mrd_queue.pop_front());
            end
        end
        if (sending.size() == 0) begin
            word = 16'h0;
            code = CODE_IDLE;
        end else begin
            word = {sending[send_index + 1], sending[send_index]};
            code = (send_index == 0) ? CODE_START : CODE_DATA;
            send_index = send_index + 2;
        end
    endtask

    initial begin
        logic [15:0] word;
        logic [3:0]  code;
        link_tx_clk_p   = 1'b0;
        link_tx_frame_p = 1'b0;
        link_tx_data_p  = 4'h0;
        send_index      = 0;
        #(3333.0);
        forever begin
            next_word(word, code);
            for (int u = 0; u < 4; u++) begin
                for (int l = 0; l < 4; l++) link_tx_data_p[l] = word[4*l + 3 - u];
                link_tx_frame_p = code[3 - u];
                link_tx_clk_p   = !link_tx_clk_p;
                #(UI_PS);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ethernet transmit
    // ------------------------------------------------------------------------
    // +short_ifg plants a fault: every frame is sent twice with 6 bytes of IFG
    int gap_bytes;

    initial gap_bytes = $test$plusargs("short_ifg") ? 6 : 12;

    logic [7:0] frame_buffer [4][8192];
    int         frame_write [4];
    int         frame_read [4];
    int         frames_queued [4];
    int         frames_sent [4];
    int         frame_length [4][16];

    initial begin
        for (int p = 0; p < 4; p++) begin
            frame_write[p]   = 0;
            frame_read[p]    = 0;
            frames_queued[p] = 0;
            frames_sent[p]   = 0;
        end
    end

    task automatic send_frame(input int port);
        logic [7:0]  frame [$];
        logic [31:0] fcs;
        logic [7:0]  body [$];
        logic [63:0] done_address;
        frame.delete();
        for (int b = 5; b >= 0; b--) frame.push_back(8'(48'h025A00000A01 >> (8 * b)));
        for (int b = 5; b >= 0; b--) frame.push_back(8'((48'h025A00000010 + 48'(port)) >> (8 * b)));
        frame.push_back(8'h88);
        frame.push_back(8'hB5);
        for (int i = 0; i < dma_length; i++) frame.push_back(dma_data[i]);
        while (frame.size() < 60) frame.push_back(8'h00);
        fcs = crc32(frame);
        for (int b = 0; b < 4; b++) frame.push_back(fcs[8*b +: 8]);
        repeat ((gap_bytes < 12) ? 2 : 1) begin
            foreach (frame[i]) begin
                frame_buffer[port][frame_write[port] % 8192] = frame[i];
                frame_write[port] = frame_write[port] + 1;
            end
            frame_length[port][frames_queued[port] % 16] = frame.size();
            frames_queued[port] = frames_queued[port] + 1;
        end

        // posted write of the length to DMA_DONE_ADDR
        done_address = 64'(registers[DMA_DONE_ADDR]);
        body.delete();
        body.push_back(8'h02);
        for (int b = 0; b < 3; b++) body.push_back(8'h00);
        for (int b = 0; b < 8; b++) body.push_back(done_address[8*b +: 8]);
        for (int b = 0; b < 4; b++) body.push_back(8'(dma_length >> (8 * b)));
        queue_packet(body, 2, 1'b1);
    endtask

    for (genvar p = 0; p < 4; p++) begin : mac
        initial begin
            logic [7:0] value;
            int         length;
            eth_txc[p]          = 1'b0;
            eth_tx_ctl[p]       = 1'b0;
            eth_txd[4*p +: 4]   = 4'h0;
            forever begin
                if (frames_queued[p] == frames_sent[p]) begin
                    eth_txc[p] = 1'b1;
                    eth_tx_ctl[p] = 1'b0;
                    #(TXC_PS / 2.0);
                    eth_txc[p] = 1'b0;
                    #(TXC_PS / 2.0);
                end else begin
                    length = frame_length[p][frames_sent[p] % 16];
                    frames_sent[p] = frames_sent[p] + 1;
                    for (int i = 0; i < 8 + length + gap_bytes; i++) begin
                        if (i < 7)               value = 8'h55;
                        else if (i == 7)         value = 8'hD5;
                        else if (i < 8 + length) begin
                            value = frame_buffer[p][frame_read[p] % 8192];
                            frame_read[p] = frame_read[p] + 1;
                        end
                        else                     value = 8'h00;
                        eth_txc[p]        = 1'b1;
                        eth_txd[4*p +: 4] = value[3:0];
                        eth_tx_ctl[p]     = i < 8 + length;
                        #(TXC_PS / 2.0);
                        eth_txc[p]        = 1'b0;
                        eth_txd[4*p +: 4] = value[7:4];
                        #(TXC_PS / 2.0);
                    end
                end
            end
        end
    end

endmodule
