// ============================================================================
// hlink_tx_link.sv : request arbiter, TX FIFO and transmit framer
// ============================================================================

module hlink_tx_link (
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
    input  logic             link_tx_reset,
    input  logic             rx_locked,
    input  logic             rx_ready,
    input  logic [15:0]      completion_returned,
    input  logic [15:0]      register_returned,
    output logic             tx_active,
    output logic [15:0]      tx_word,
    output logic [3:0]       tx_code
);

    logic        entry_valid;
    logic [97:0] entry_data;
    logic        entry_pop;

    hlink_tx_fifo fifo (
        .core_clk             (core_clk),
        .core_reset           (core_reset),
        .link_up              (link_up),
        .host_request_valid   (host_request_valid),
        .host_request_ready   (host_request_ready),
        .host_request_write   (host_request_write),
        .host_request_tag     (host_request_tag),
        .host_request_address (host_request_address),
        .host_request_length  (host_request_length),
        .host_request_data    (host_request_data),
        .reg_response_valid   (reg_response_valid),
        .reg_response_ready   (reg_response_ready),
        .reg_response_tag     (reg_response_tag),
        .reg_response_data    (reg_response_data),
        .reg_response_error   (reg_response_error),
        .request_granted      (request_granted),
        .link_tx_clk          (link_tx_clk),
        .link_tx_reset_in     (link_tx_reset),
        .entry_valid          (entry_valid),
        .entry_data           (entry_data),
        .entry_pop            (entry_pop)
    );

    hlink_tx_frame frame (
        .clk                 (link_tx_clk),
        .reset               (link_tx_reset),
        .rx_locked           (rx_locked),
        .rx_ready            (rx_ready),
        .tx_active           (tx_active),
        .entry_valid         (entry_valid),
        .entry_data          (entry_data),
        .entry_pop           (entry_pop),
        .completion_returned (completion_returned),
        .register_returned   (register_returned),
        .tx_word             (tx_word),
        .tx_code             (tx_code)
    );

endmodule
