`default_nettype none

// Per-channel requantizer, one result per cycle. The output is already
// max(q, ZP) - ZP, which is 0 for y <= 0 and min(y, 255 - ZP) otherwise, where
// y = ((acc + B) M + 2^(s-1)) >> s.
module conv_requant (
    input  wire               clk,
    input  wire               rst,

    input  wire               in_valid,
    input  wire               in_bias,
    input  wire signed [24:0] in_acc,
    input  wire [4:0]         in_channel,
    input  wire [5:0]         in_position,
    input  wire               in_half,

    output wire [4:0]         table_channel,
    input  wire [23:0]        table_bias,
    input  wire [15:0]        table_mult,
    input  wire [5:0]         table_shift,
    input  wire [7:0]         table_zp,

    output wire               out_valid,
    output wire               out_bias,
    output wire [4:0]         out_channel,
    output wire [5:0]         out_position,
    output wire               out_half,
    output reg  [7:0]         out_data
);

    localparam STAGES = 9;

    // valid, bias, channel, position, half travel alongside the data
    reg [13:0] info [0:STAGES];
    integer k;
    always @(posedge clk) begin
        info[0] <= {in_valid & ~rst, in_bias, in_channel, in_position, in_half};
        for (k = 1; k <= STAGES; k = k + 1)
            info[k] <= {info[k-1][13] & ~rst, info[k-1][12:0]};
    end

    assign table_channel = info[0][11:7];
    assign {out_valid, out_bias, out_channel, out_position, out_half} = info[STAGES];

    // bias add
    reg signed [24:0] acc_0, acc_1;
    reg signed [25:0] total_2;
    reg [15:0]        mult_2;
    reg [5:0]         shift_2, shift_3, shift_4, shift_5, shift_6;
    reg [2:0]         shift_7;
    reg [7:0]         zp_2, zp_3, zp_4, zp_5, zp_6, zp_7, zp_8;

    always @(posedge clk) begin
        acc_0 <= in_acc;
        acc_1 <= acc_0;
        total_2 <= {acc_1[24], acc_1} + {{2{table_bias[23]}}, table_bias};
        mult_2 <= table_mult;
        shift_2 <= table_shift;
        zp_2 <= table_zp;
    end

    // Scale, split over two multipliers. Each runs between the MULT18X18D's
    // own input and output registers, which stand for stages 3 and 4.
    reg signed [43:0] round_3, round_4, round_5;
    wire signed [34:0] low_product_4;
    wire signed [25:0] high_product_4;

    encoder_multiplier #(.A_WIDTH(18), .B_WIDTH(17), .PRODUCT_WIDTH(35)) low_multiplier (
        .clk(clk),
        .a({1'b0, total_2[16:0]}),
        .b({1'b0, mult_2}),
        .product(low_product_4)
    );

    encoder_multiplier #(.A_WIDTH(9), .B_WIDTH(17), .PRODUCT_WIDTH(26)) high_multiplier (
        .clk(clk),
        .a(total_2[25:17]),
        .b({1'b0, mult_2}),
        .product(high_product_4)
    );

    reg signed [43:0] product_5;
    reg signed [43:0] rounded_6;
    reg signed [43:0] coarse_7;
    reg signed [43:0] scaled_8;

    always @(posedge clk) begin
        round_3 <= (shift_2 == 6'd0) ? 44'sd0 : (44'sd1 <<< (shift_2 - 6'd1));
        shift_3 <= shift_2;
        zp_3 <= zp_2;

        round_4 <= round_3;
        shift_4 <= shift_3;
        zp_4 <= zp_3;

        product_5 <= {{1{high_product_4[25]}}, high_product_4, 17'd0} + {{9{low_product_4[34]}}, low_product_4};
        round_5 <= round_4;
        shift_5 <= shift_4;
        zp_5 <= zp_4;

        rounded_6 <= product_5 + round_5;
        shift_6 <= shift_5;
        zp_6 <= zp_5;

        coarse_7 <= rounded_6 >>> {shift_6[5:3], 3'd0};
        shift_7 <= shift_6[2:0];
        zp_7 <= zp_6;

        scaled_8 <= coarse_7 >>> shift_7[2:0];
        zp_8 <= zp_7;
    end

    // clamp
    wire [8:0] ceiling = 9'd255 - {1'b0, zp_8};

    always @(posedge clk) begin
        if (scaled_8 <= 44'sd0)
            out_data <= 8'd0;
        else if (scaled_8 > $signed({35'd0, ceiling}))
            out_data <= ceiling[7:0];
        else
            out_data <= scaled_8[7:0];
    end

endmodule

`default_nettype wire
