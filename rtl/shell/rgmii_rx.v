// RGMII receive pins to one byte per RXC cycle
`default_nettype none

module rgmii_rx (
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,

    output wire       clk,
    output reg  [7:0] rx_byte,
    output reg        rx_dv,
    output reg        rx_er
);

    wire [3:0] rise_data;
    wire [3:0] fall_data;
    wire       rise_ctl;
    wire       fall_ctl;

    assign clk = rgmii_rxc;

    // input DDR cells
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_ddr
            IDDRX1F ddr (.D(rgmii_rxd[i]), .SCLK(rgmii_rxc), .RST(1'b0),
                          .Q0(rise_data[i]), .Q1(fall_data[i]));
        end
    endgenerate

    IDDRX1F ctl_ddr (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0),
                     .Q0(rise_ctl), .Q1(fall_ctl));

    // The falling-edge half of RX_CTL carries DV xor ER.
    always @(posedge rgmii_rxc) begin
        rx_byte <= {fall_data, rise_data};
        rx_dv <= rise_ctl;
        rx_er <= rise_ctl ^ fall_ctl;
    end

endmodule

`default_nettype wire
