// ============================================================================
// mgmt.sv : PHY management and configuration flash access
// ============================================================================

module mgmt #(
    parameter int PHY_RESET_CYCLES = 250_000
) (
    // clocks and resets
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        clk_ref,
    input  logic        ref_reset,

    // register sub-bus, 0x1300 to 0x137F
    input  logic        mgmt_request_valid,
    output logic        mgmt_request_ready,
    input  logic        mgmt_request_write,
    input  logic [6:0]  mgmt_request_address,
    input  logic [31:0] mgmt_request_data,
    output logic        mgmt_response_valid,
    output logic [31:0] mgmt_response_data,
    output logic        mgmt_response_error,

    // PHY management pins
    output logic [1:0]  eth_mdc,
    inout  wire  [1:0]  eth_mdio,
    output logic [3:0]  eth_reset_n,
    input  logic [3:0]  eth_int_n,

    // configuration flash pins
    output logic        flash_cs_n,
    inout  wire  [3:0]  flash_dq
);

    logic        access_valid;
    logic        access_write;
    logic [6:0]  access_address;
    logic [31:0] access_data;
    logic        access_done;
    logic [31:0] access_read_data;
    logic        access_error;

    logic        phy_done;
    logic [31:0] phy_read_data;
    logic        phy_error;
    logic        flash_done;
    logic [31:0] flash_read_data;
    logic        flash_error;

    logic [1:0]  mdio_out;
    logic [1:0]  mdio_oe;
    logic        flash_sck;
    logic [3:0]  flash_dq_out;
    logic [3:0]  flash_dq_oe;

    // ------------------------------------------------------------------------
    // core_clk to clk_ref
    // ------------------------------------------------------------------------
    mgmt_crossing crossing (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .request_valid    (mgmt_request_valid),
        .request_ready    (mgmt_request_ready),
        .request_write    (mgmt_request_write),
        .request_address  (mgmt_request_address),
        .request_data     (mgmt_request_data),
        .response_valid   (mgmt_response_valid),
        .response_data    (mgmt_response_data),
        .response_error   (mgmt_response_error),
        .clk_ref          (clk_ref),
        .ref_reset        (ref_reset),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_data      (access_data),
        .access_done      (access_done),
        .access_read_data (access_read_data),
        .access_error     (access_error)
    );

    // ------------------------------------------------------------------------
    // Decode, 0x00 to 0x3F PHY, 0x40 to 0x7F flash
    // ------------------------------------------------------------------------
    assign access_done      = phy_done || flash_done;
    assign access_read_data = flash_done ? flash_read_data : phy_read_data;
    assign access_error     = flash_done ? flash_error : phy_error;

    mgmt_phy #(
        .RESET_CYCLES (PHY_RESET_CYCLES)
    ) phy (
        .clk                 (clk_ref),
        .reset               (ref_reset),
        .register_valid      (access_valid && !access_address[6]),
        .register_write      (access_write),
        .register_index      (access_address[5:2]),
        .register_write_data (access_data),
        .register_done       (phy_done),
        .register_read_data  (phy_read_data),
        .register_error      (phy_error),
        .mdc                 (eth_mdc),
        .mdio_out            (mdio_out),
        .mdio_oe             (mdio_oe),
        .mdio_in             (eth_mdio),
        .phy_reset_n         (eth_reset_n),
        .phy_interrupt_n     (eth_int_n)
    );

    flash_ctrl flash (
        .clk                 (clk_ref),
        .reset               (ref_reset),
        .register_valid      (access_valid && access_address[6]),
        .register_write      (access_write),
        .register_index      (access_address[5:2]),
        .register_write_data (access_data),
        .register_done       (flash_done),
        .register_read_data  (flash_read_data),
        .register_error      (flash_error),
        .flash_cs_n          (flash_cs_n),
        .flash_sck           (flash_sck),
        .flash_dq_out        (flash_dq_out),
        .flash_dq_oe         (flash_dq_oe),
        .flash_dq_in         (flash_dq)
    );

    // ------------------------------------------------------------------------
    // Pads
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < 2; b++) begin : mdio_pad
        assign eth_mdio[b] = mdio_oe[b] ? mdio_out[b] : 1'bz;
    end

    for (genvar d = 0; d < 4; d++) begin : flash_pad
        assign flash_dq[d] = flash_dq_oe[d] ? flash_dq_out[d] : 1'bz;
    end

    // MCLK is a dedicated configuration pin reached only through USRMCLK.
    USRMCLK flash_clock_pad (
        .USRMCLKI  (flash_sck),
        .USRMCLKTS (1'b0)
    );

    logic [1:0] unused_address;
    assign unused_address = access_address[1:0];

endmodule
