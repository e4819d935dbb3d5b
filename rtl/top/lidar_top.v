// Device top level: pins, shell and core
`default_nettype none

module lidar_top #(
    parameter VARIANT = 0
) (
    input  wire        clk25,
    input  wire        rst_n,
    output wire [3:0]  led,

    input  wire        rgmii0_rxc,
    input  wire        rgmii0_rx_ctl,
    input  wire [3:0]  rgmii0_rxd,
    output wire        rgmii0_txc,
    output wire        rgmii0_tx_ctl,
    output wire [3:0]  rgmii0_txd,
    input  wire        rgmii1_rxc,
    input  wire        rgmii1_rx_ctl,
    input  wire [3:0]  rgmii1_rxd,
    output wire        rgmii1_txc,
    output wire        rgmii1_tx_ctl,
    output wire [3:0]  rgmii1_txd,
    input  wire        rgmii2_rxc,
    input  wire        rgmii2_rx_ctl,
    input  wire [3:0]  rgmii2_rxd,
    output wire        rgmii2_txc,
    output wire        rgmii2_tx_ctl,
    output wire [3:0]  rgmii2_txd,

    output wire        mdc,
    inout  wire        mdio,
    output wire [2:0]  phy_rst_n,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    `include "shell_core_wires.vh"

    // bidirectional pins
    wire        mdio_o;
    wire        mdio_oe;
    wire [31:0] sdram_dq_o;
    wire [31:0] sdram_dq_oe_n;
    wire [31:0] sdram_dq_i;

    assign mdio = mdio_oe ? mdio_o : 1'bz;

    // Synthesis gets one BB per DQ pad, because an inferred tristate puts an
    // inverter before T and the shell's enable registers then stay out of
    // the pads' IOLOGIC.
    genvar pad;

    generate
        for (pad = 0; pad < 32; pad = pad + 1) begin : sdram_dq_pad
`ifdef SYNTHESIS
            BB buffer (.I(sdram_dq_o[pad]), .T(sdram_dq_oe_n[pad]), .O(sdram_dq_i[pad]), .B(sdram_dq[pad]));
`else
            assign sdram_dq[pad] = sdram_dq_oe_n[pad] ? 1'bz : sdram_dq_o[pad];
            assign sdram_dq_i[pad] = sdram_dq[pad];
`endif
        end
    endgenerate

    shell shell_inst (
        .clk25(clk25), .rst_n(rst_n), .led(led),
        .rgmii0_rxc(rgmii0_rxc), .rgmii0_rx_ctl(rgmii0_rx_ctl), .rgmii0_rxd(rgmii0_rxd),
        .rgmii0_txc(rgmii0_txc), .rgmii0_tx_ctl(rgmii0_tx_ctl), .rgmii0_txd(rgmii0_txd),
        .rgmii1_rxc(rgmii1_rxc), .rgmii1_rx_ctl(rgmii1_rx_ctl), .rgmii1_rxd(rgmii1_rxd),
        .rgmii1_txc(rgmii1_txc), .rgmii1_tx_ctl(rgmii1_tx_ctl), .rgmii1_txd(rgmii1_txd),
        .rgmii2_rxc(rgmii2_rxc), .rgmii2_rx_ctl(rgmii2_rx_ctl), .rgmii2_rxd(rgmii2_rxd),
        .rgmii2_txc(rgmii2_txc), .rgmii2_tx_ctl(rgmii2_tx_ctl), .rgmii2_txd(rgmii2_txd),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio), .phy_rst_n(phy_rst_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm),
        .sdram_dq_o(sdram_dq_o), .sdram_dq_oe_n(sdram_dq_oe_n), .sdram_dq_i(sdram_dq_i),
        `include "shell_core_ports.vh"
    );

    core #(
        .VARIANT(VARIANT)
    ) core_inst (
        `include "shell_core_ports.vh"
    );

endmodule

`default_nettype wire
