// Domain resets from the board pin, PLL lock and the SOFT_RESET bits
`default_nettype none

module reset_ctrl #(
    parameter HOLD_CYCLES = 16
) (
    input  wire       rst_n,
    input  wire       pll_a_locked,
    input  wire       pll_b_locked,
    input  wire       sys_clk,
    input  wire       pillar_clk,
    input  wire       conv_clk,
    input  wire [4:0] soft_reset,
    input  wire       soft_sys_reset,

    output wire       rx0_arst,
    output wire       rx1_arst,
    output wire       rx2_arst,
    output wire       sys_rst,
    output wire       pillar_rst,
    output wire       conv_rst,
    output wire       conv_hard_rst,
    output wire [5:0] in_reset
);

    // Every domain reset is asserted from sys_rst, so a sys reset from the
    // pin, PLL A or the soft pulse reaches every domain. The sys requests for
    // the other domains are registered, so that no gate sits in front of an
    // asynchronous reset pin, and set at once by sys_rst.
    reg [2:0] rx_request;
    reg       pillar_request;
    reg       conv_request;
    reg       conv_hard_request;

    always @(posedge sys_clk or posedge sys_rst) begin
        if (sys_rst) begin
            rx_request <= 3'b111;
            pillar_request <= 1'b1;
            conv_request <= 1'b1;
            conv_hard_request <= 1'b1;
        end else begin
            rx_request <= soft_reset[2:0];
            pillar_request <= soft_reset[3];
            conv_request <= soft_reset[4];
            conv_hard_request <= 1'b0;
        end
    end

    wire sys_arst = ~rst_n | ~pll_a_locked | soft_sys_reset;
    wire pillar_arst = pillar_request | ~pll_b_locked;
    wire conv_arst = conv_request | ~pll_b_locked;
    wire conv_hard_arst = conv_hard_request | ~pll_b_locked;

    assign rx0_arst = rx_request[0];
    assign rx1_arst = rx_request[1];
    assign rx2_arst = rx_request[2];

    // release per domain, then hold
    wire [3:0] domain_clk = {conv_clk, conv_clk, pillar_clk, sys_clk};
    wire [3:0] domain_arst = {conv_hard_arst, conv_arst, pillar_arst, sys_arst};
    wire [3:0] released;
    // The sys reset also sets the other domains' requests asynchronously,
    // so it is both a synchronous reset and an asynchronous one by design.
    /* verilator lint_off SYNCASYNCNET */
    reg  [3:0] holding;
    /* verilator lint_on SYNCASYNCNET */

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : domains
            reg [4:0] hold_count;

            reset_sync release_sync (.clk(domain_clk[d]), .arst(domain_arst[d]), .rst(released[d]));

            always @(posedge domain_clk[d] or posedge released[d]) begin
                if (released[d]) begin
                    holding[d] <= 1'b1;
                    hold_count <= 5'd0;
                end else if (hold_count != HOLD_CYCLES - 1) begin
                    hold_count <= hold_count + 5'd1;
                end else begin
                    holding[d] <= 1'b0;
                end
            end
        end
    endgenerate

    assign sys_rst = holding[0];
    assign pillar_rst = holding[1];
    assign conv_rst = holding[2];
    assign conv_hard_rst = holding[3];

    // status in sys: rx0, rx1, rx2, pillar, conv, sys
    cdc_sync #(.WIDTH(6)) status_sync (
        .clk(sys_clk),
        .d({sys_rst, conv_rst, pillar_rst, rx2_arst, rx1_arst, rx0_arst}),
        .q(in_reset)
    );

endmodule

`default_nettype wire
