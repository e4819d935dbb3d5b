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
    // pin, PLL A or the soft pulse reaches every domain.
    wire sys_arst = ~rst_n | ~pll_a_locked | soft_sys_reset;
    wire pillar_arst = sys_rst | ~pll_b_locked | soft_reset[3];
    wire conv_arst = sys_rst | ~pll_b_locked | soft_reset[4];
    wire conv_hard_arst = sys_rst | ~pll_b_locked;

    assign rx0_arst = sys_rst | soft_reset[0];
    assign rx1_arst = sys_rst | soft_reset[1];
    assign rx2_arst = sys_rst | soft_reset[2];

    // release per domain, then hold
    wire [3:0] domain_clk = {conv_clk, conv_clk, pillar_clk, sys_clk};
    wire [3:0] domain_arst = {conv_hard_arst, conv_arst, pillar_arst, sys_arst};
    wire [3:0] released;
    // The sys reset also asserts the other domains' resets asynchronously,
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
