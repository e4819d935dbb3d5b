`default_nettype none

// One multiply-accumulate lane of the array with its dump register.
//
// The module keeps its own hierarchy so that every lane keeps its own weight
// register. The multiplier has a register on each input and on its output
// that connect to nothing else, so the placer can put them beside it.
(* keep_hierarchy *)
module conv_lane #(
    parameter PAD = 0
) (
    input  wire        clk,

    input  wire [7:0]  weight,
    input  wire [7:0]  own,
    input  wire [7:0]  left,
    input  wire [2:0]  select,
    input  wire [2:0]  accumulate,
    input  wire        shift,

    input  wire [24:0] chain_in,
    output reg  [24:0] chain_out
);

    wire sel_left = select[2];
    wire sel_pad = select[1];
    wire sel_zero = select[0];
    wire acc_valid = accumulate[2];
    wire acc_first = accumulate[1];
    wire acc_last = accumulate[0];

    reg signed [7:0]  weight_in, weight_hold;
    reg        [7:0]  data_in, data_hold;
    reg signed [16:0] product, product_hold;
    reg signed [24:0] acc;

    wire blank = sel_zero | (sel_pad & (PAD != 0));
    wire signed [24:0] sum = acc_first ? {{8{product_hold[16]}}, product_hold}
                                       : acc + {{8{product_hold[16]}}, product_hold};

    always @(posedge clk) begin
        weight_in <= weight;
        data_in <= blank ? 8'd0 : (sel_left ? left : own);
        weight_hold <= weight_in;
        data_hold <= data_in;
        product <= weight_hold * $signed({1'b0, data_hold});
        product_hold <= product;
        if (acc_valid)
            acc <= sum;
        if (acc_valid & acc_last)
            chain_out <= sum;
        else if (shift)
            chain_out <= chain_in;
    end

endmodule

`default_nettype wire
