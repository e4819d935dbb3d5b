// One byte per sys_clk cycle to RGMII transmit pins
`default_nettype none

module rgmii_tx (
    input  wire       clk,
    input  wire       clk90,
    input  wire [7:0] tx_byte,
    input  wire       tx_en,

    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd
);

    // output DDR cells
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_ddr
            ODDRX1F ddr (.D0(tx_byte[i]), .D1(tx_byte[i + 4]), .SCLK(clk), .RST(1'b0),
                          .Q(rgmii_txd[i]));
        end
    endgenerate

    ODDRX1F ctl_ddr (.D0(tx_en), .D1(tx_en), .SCLK(clk), .RST(1'b0), .Q(rgmii_tx_ctl));

    // Forwarded clock from the 90 degree phase, so TXC edges sit mid-way in each data half.
    ODDRX1F clock_ddr (.D0(1'b1), .D1(1'b0), .SCLK(clk90), .RST(1'b0), .Q(rgmii_txc));

endmodule

`default_nettype wire
