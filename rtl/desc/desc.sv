// ============================================================================
// desc.sv : descriptor unit of one port
// ============================================================================

module desc #(
    parameter int PORT = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         board_reset,

    // link state
    input  logic         link_up,
    input  logic [2:0]   link_epoch,
    input  logic         link_down,
    output logic         fence_done,
    input  logic [3:0]   window,
    output logic         protocol_error,

    // register bus
    input  logic         start_valid,
    output logic         start_ready,
    output logic         start_busy,
    input  logic [3:0]   start_queue,
    input  logic [63:0]  start_table,
    input  logic [6:0]   start_first,
    input  logic [6:0]   start_last,
    input  logic [1:0]   start_control,
    input  logic [47:0]  start_dest_mac,
    input  logic [15:0]  start_queue_pair,
    input  logic [7:0]   start_weight,
    input  logic [63:0]  start_interrupt_addr,
    input  logic [31:0]  start_interrupt_data,
    input  logic [23:0]  start_moderation,
    input  logic [3:0]   status_queue,
    output logic [31:0]  status_word,
    output logic         start_rejected,
    output logic         queue_running_any,
    output logic         queue_error_any,

    // completion router
    input  logic         cpl_write_valid,
    input  logic         cpl_write_pool,
    input  logic [5:0]   cpl_write_slot,
    input  logic [4:0]   cpl_write_word,
    input  logic [127:0] cpl_write_data,
    input  logic [15:0]  cpl_write_enable,
    // parity is produced for the ROB, descriptors are checked by magic
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  cpl_write_parity,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         cpl_piece_valid,
    input  logic         cpl_piece_pool,
    input  logic [5:0]   cpl_piece_slot,
    input  logic [9:0]   cpl_piece_bytes,
    input  logic [1:0]   cpl_piece_status,

    // host requests
    output logic         host_request_valid,
    input  logic         host_request_ready,
    output logic         host_request_write,
    output logic [11:0]  host_request_tag,
    output logic [63:0]  host_request_address,
    output logic [9:0]   host_request_length,
    output logic [31:0]  host_request_data,

    // splitter
    output logic         segment_valid,
    input  logic         segment_ready,
    output logic [3:0]   segment_queue,
    output logic [63:0]  segment_address,
    output logic [27:0]  segment_length,
    output logic [27:0]  segment_message_offset,
    output logic [27:0]  segment_message_length,
    output logic [63:0]  segment_remote_address,
    output logic [31:0]  segment_remote_key,
    output logic [47:0]  segment_dest_mac,
    output logic [15:0]  segment_queue_pair,
    output logic [7:0]   segment_generation,
    output logic [3:0]   segment_replay_epoch,
    output logic [7:0]   segment_request_id,
    input  logic         response_valid,
    input  logic [12:0]  response_consumed,
    input  logic         response_frame_end,

    // transport
    input  logic         frame_done_valid,
    input  logic [3:0]   frame_done_queue,
    input  logic [7:0]   frame_done_request_id,
    input  logic         frame_done_message_last,
    input  logic [7:0]   frame_done_error,
    output logic [63:0]  queue_replay_epoch,
    output logic         cancel_valid,
    output logic [3:0]   cancel_queue,
    output logic [7:0]   cancel_request_id,
    output logic [3:0]   cancel_epoch,
    input  logic         replay_valid,
    input  logic [3:0]   replay_queue,
    // the queue holds at most eight frames unacknowledged, so the low bits name one
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]  replay_psn,
    /* verilator lint_on UNUSEDSIGNAL */

    // data reads issued by the splitter and returned by the ROB
    input  logic         read_issued_valid,
    input  logic [3:0]   read_issued_queue,
    input  logic         read_returned_valid,
    input  logic [3:0]   read_returned_queue
);

    // ------------------------------------------------------------------------
    // Engine connections
    // ------------------------------------------------------------------------
    logic [15:0]  queue_ready;
    logic         grant_valid, grant_taken;
    logic [3:0]   grant_queue;

    logic         fetch_open, fetch_link, fetch_after, free_any, free_spare;
    logic [3:0]   fetch_queue, fetch_count;
    logic [5:0]   fetch_entry;
    logic [4:0]   fetch_word;
    logic [2:0]   fetch_before, free_slot;
    logic         retire_any, retire_link, retire_failed, retire_take, slots_empty;
    logic [2:0]   retire_slot, retire_take_slot;
    logic [3:0]   retire_queue, retire_count;
    logic [5:0]   retire_entry;
    logic         reread_open, reread_done, reread_failed;
    logic [4:0]   reread_word, reread_count;
    logic         capture_valid;
    logic [3:0]   capture_position;

    logic         cache_write_valid;
    logic [10:0]  cache_write_address, cache_read_address;
    logic [127:0] cache_write_data, cache_read_data;
    logic [15:0]  cache_write_enable;

    logic         ram_write;
    logic [9:0]   ram_write_address, ram_read_address;
    logic [35:0]  ram_write_data, ram_read_data;

    logic         interrupt_valid, interrupt_ready, interrupt_hold;
    logic [3:0]   interrupt_queue;
    logic         interrupt_error, interrupt_masked;

    logic         engine_request_valid, engine_request_ready, engine_request_write;
    logic [11:0]  engine_request_tag;
    logic [63:0]  engine_request_address;
    logic [9:0]   engine_request_length;
    logic [31:0]  engine_request_data;

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------
    desc_cache cache (
        .clk           (clk),
        .write_valid   (cache_write_valid),
        .write_address (cache_write_address),
        .write_data    (cache_write_data),
        .write_enable  (cache_write_enable),
        .read_address  (cache_read_address),
        .read_data     (cache_read_data)
    );

    desc_ram queue_state (
        .clk           (clk),
        .write_valid   (ram_write),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data)
    );

    // ------------------------------------------------------------------------
    // START stage
    // ------------------------------------------------------------------------
    // A rejected START is known only a cycle after its handshake, so the weight
    // and the moderation context wait here for that cycle.
    logic        stage_taken;
    logic        context_write;
    logic [3:0]  stage_queue;
    logic [7:0]  stage_weight;
    logic [23:0] stage_moderation;
    logic [63:0] stage_interrupt_addr;
    logic [31:0] stage_interrupt_data;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) stage_taken <= 1'b0;
        else       stage_taken <= start_valid && start_ready;
    end

    always_ff @(posedge clk) begin
        if (start_valid && start_ready) begin
            stage_queue          <= start_queue;
            stage_weight         <= start_weight;
            stage_moderation     <= start_moderation;
            stage_interrupt_addr <= start_interrupt_addr;
            stage_interrupt_data <= start_interrupt_data;
        end
    end

    assign context_write = stage_taken && !start_rejected;

    // ------------------------------------------------------------------------
    // Queue weights
    // ------------------------------------------------------------------------
    // The weights sit in LUT RAM, which has no reset, so a queue not written
    // since the core reset reads as weight 1.
    logic [7:0]  weight_ram [0:15];
    logic [15:0] weight_written;
    logic [7:0]  grant_weight;

    always_ff @(posedge clk) begin
        if (context_write) weight_ram[stage_queue] <= stage_weight;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset)              weight_written <= 16'h0;
        else if (context_write) weight_written[stage_queue] <= 1'b1;
    end

    assign grant_weight = weight_written[grant_queue] ? weight_ram[grant_queue] : 8'd1;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------
    desc_sched scheduler (
        .clk          (clk),
        .reset        (reset),
        .ready        (queue_ready),
        .grant_taken  (grant_taken),
        .grant_valid  (grant_valid),
        .grant_queue  (grant_queue),
        .grant_weight (grant_weight)
    );

    desc_slots slots (
        .clk                 (clk),
        .reset               (reset),
        .fence               (link_down),
        .cpl_write_valid     (cpl_write_valid),
        .cpl_write_pool      (cpl_write_pool),
        .cpl_write_slot      (cpl_write_slot),
        .cpl_write_word      (cpl_write_word),
        .cpl_write_data      (cpl_write_data),
        .cpl_write_enable    (cpl_write_enable),
        .cpl_piece_valid     (cpl_piece_valid),
        .cpl_piece_pool      (cpl_piece_pool),
        .cpl_piece_slot      (cpl_piece_slot),
        .cpl_piece_bytes     (cpl_piece_bytes),
        .cpl_piece_status    (cpl_piece_status),
        .protocol_error      (protocol_error),
        .fetch_open          (fetch_open),
        .fetch_queue         (fetch_queue),
        .fetch_entry         (fetch_entry),
        .fetch_count         (fetch_count),
        .fetch_word          (fetch_word),
        .fetch_link          (fetch_link),
        .fetch_after         (fetch_after),
        .fetch_before        (fetch_before),
        .free_any            (free_any),
        .free_spare          (free_spare),
        .free_slot           (free_slot),
        .retire_any          (retire_any),
        .retire_slot         (retire_slot),
        .retire_queue        (retire_queue),
        .retire_entry        (retire_entry),
        .retire_count        (retire_count),
        .retire_link         (retire_link),
        .retire_failed       (retire_failed),
        .retire_take         (retire_take),
        .retire_take_slot    (retire_take_slot),
        .empty               (slots_empty),
        .reread_open         (reread_open),
        .reread_word         (reread_word),
        .reread_count        (reread_count),
        .reread_done         (reread_done),
        .reread_failed       (reread_failed),
        .cache_write_valid   (cache_write_valid),
        .cache_write_address (cache_write_address),
        .cache_write_data    (cache_write_data),
        .cache_write_enable  (cache_write_enable),
        .capture_valid       (capture_valid),
        .capture_position    (capture_position)
    );

    desc_engine #(.PORT(PORT)) engine (
        .clk                     (clk),
        .reset                   (reset),
        .board_reset             (board_reset),
        .link_up                 (link_up),
        .link_epoch              (link_epoch),
        .link_down               (link_down),
        .fence_done              (fence_done),
        .window                  (window),
        .start_valid             (start_valid),
        .start_ready             (start_ready),
        .start_busy              (start_busy),
        .start_queue             (start_queue),
        .start_table             (start_table),
        .start_first             (start_first),
        .start_last              (start_last),
        .start_control           (start_control),
        .start_dest_mac          (start_dest_mac),
        .start_queue_pair        (start_queue_pair),
        .start_interrupt_addr    (start_interrupt_addr),
        .start_interrupt_data    (start_interrupt_data),
        .status_queue            (status_queue),
        .status_word             (status_word),
        .start_rejected          (start_rejected),
        .queue_running_any       (queue_running_any),
        .queue_error_any         (queue_error_any),
        .queue_ready             (queue_ready),
        .grant_valid             (grant_valid),
        .grant_queue             (grant_queue),
        .grant_taken             (grant_taken),
        .fetch_open              (fetch_open),
        .fetch_queue             (fetch_queue),
        .fetch_entry             (fetch_entry),
        .fetch_count             (fetch_count),
        .fetch_word              (fetch_word),
        .fetch_link              (fetch_link),
        .fetch_after             (fetch_after),
        .fetch_before            (fetch_before),
        .free_any                (free_any),
        .free_spare              (free_spare),
        .free_slot               (free_slot),
        .retire_any              (retire_any),
        .retire_slot             (retire_slot),
        .retire_queue            (retire_queue),
        .retire_entry            (retire_entry),
        .retire_count            (retire_count),
        .retire_link             (retire_link),
        .retire_failed           (retire_failed),
        .retire_take             (retire_take),
        .retire_take_slot        (retire_take_slot),
        .slots_empty             (slots_empty),
        .reread_open             (reread_open),
        .reread_word             (reread_word),
        .reread_count            (reread_count),
        .reread_done             (reread_done),
        .reread_failed           (reread_failed),
        .capture_valid           (capture_valid),
        .capture_position        (capture_position),
        .capture_data            (cache_write_data),
        .capture_enable          (cache_write_enable),
        .cache_read_address      (cache_read_address),
        .cache_read_data         (cache_read_data),
        .ram_write               (ram_write),
        .ram_write_address       (ram_write_address),
        .ram_write_data          (ram_write_data),
        .ram_read_address        (ram_read_address),
        .ram_read_data           (ram_read_data),
        .host_request_valid      (engine_request_valid),
        .host_request_ready      (engine_request_ready),
        .host_request_write      (engine_request_write),
        .host_request_tag        (engine_request_tag),
        .host_request_address    (engine_request_address),
        .host_request_length     (engine_request_length),
        .host_request_data       (engine_request_data),
        .interrupt_valid         (interrupt_valid),
        .interrupt_ready         (interrupt_ready),
        .interrupt_queue         (interrupt_queue),
        .interrupt_error         (interrupt_error),
        .interrupt_masked        (interrupt_masked),
        .interrupt_hold          (interrupt_hold),
        .segment_valid           (segment_valid),
        .segment_ready           (segment_ready),
        .segment_queue           (segment_queue),
        .segment_address         (segment_address),
        .segment_length          (segment_length),
        .segment_message_offset  (segment_message_offset),
        .segment_message_length  (segment_message_length),
        .segment_remote_address  (segment_remote_address),
        .segment_remote_key      (segment_remote_key),
        .segment_dest_mac        (segment_dest_mac),
        .segment_queue_pair      (segment_queue_pair),
        .segment_generation      (segment_generation),
        .segment_replay_epoch    (segment_replay_epoch),
        .segment_request_id      (segment_request_id),
        .response_valid          (response_valid),
        .response_consumed       (response_consumed),
        .response_frame_end      (response_frame_end),
        .frame_done_valid        (frame_done_valid),
        .frame_done_queue        (frame_done_queue),
        .frame_done_request_id   (frame_done_request_id),
        .frame_done_message_last (frame_done_message_last),
        .frame_done_error        (frame_done_error),
        .queue_replay_epoch      (queue_replay_epoch),
        .cancel_valid            (cancel_valid),
        .cancel_queue            (cancel_queue),
        .cancel_request_id       (cancel_request_id),
        .cancel_epoch            (cancel_epoch),
        .replay_valid            (replay_valid),
        .replay_queue            (replay_queue),
        .replay_psn              (replay_psn[7:0]),
        .read_issued_valid       (read_issued_valid),
        .read_issued_queue       (read_issued_queue),
        .read_returned_valid     (read_returned_valid),
        .read_returned_queue     (read_returned_queue)
    );

    desc_moderation moderator (
        .clk                        (clk),
        .reset                      (reset),
        .link_down                  (link_down),
        .context_write              (context_write),
        .context_queue              (stage_queue),
        .context_interrupt_addr     (stage_interrupt_addr),
        .context_interrupt_data     (stage_interrupt_data),
        .context_moderation         (stage_moderation),
        .interrupt_valid            (interrupt_valid),
        .interrupt_ready            (interrupt_ready),
        .interrupt_queue            (interrupt_queue),
        .interrupt_error            (interrupt_error),
        .interrupt_masked           (interrupt_masked),
        .interrupt_hold             (interrupt_hold),
        .engine_request_valid       (engine_request_valid),
        .engine_request_ready       (engine_request_ready),
        .engine_request_write       (engine_request_write),
        .engine_request_tag         (engine_request_tag),
        .engine_request_address     (engine_request_address),
        .engine_request_length      (engine_request_length),
        .engine_request_data        (engine_request_data),
        .host_request_valid         (host_request_valid),
        .host_request_ready         (host_request_ready),
        .host_request_write         (host_request_write),
        .host_request_tag           (host_request_tag),
        .host_request_address       (host_request_address),
        .host_request_length        (host_request_length),
        .host_request_data          (host_request_data)
    );

endmodule
