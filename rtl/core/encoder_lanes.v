`default_nettype none

// Thirty-two channel lanes of the pillar encoder with the requantizer behind them.
// Each lane has one multiplier and takes one operation a cycle: five pillar-term
// products (D0 to D4) accumulate d, then four products per point (P0 to P3) give
// W'p + d, and the last product of a point updates the channel's running maximum.
// At a pillar's last point the maxima are copied aside and requantized four
// channels a cycle, giving eight grid words while the lanes go on with the next pillar.
module encoder_lanes (
    input  wire        clk,
    input  wire        rst,

    input  wire        load_factor,
    input  wire [4:0]  load_channel,
    input  wire [3:0]  load_index,
    input  wire [9:0]  load_factor_value,
    input  wire        load_param,
    input  wire [4:0]  load_param_channel,
    input  wire [23:0] load_bias,
    input  wire [15:0] load_mult,
    input  wire [5:0]  load_shift,
    input  wire [7:0]  zero_point,

    input  wire        op_valid,
    input  wire [3:0]  op_code,
    input  wire [17:0] op_operand,
    input  wire        op_first,
    input  wire        op_last,

    output wire        result_valid,
    output wire [31:0] result_word,
    output wire        busy
);

    /* verilator lint_off UNUSEDSIGNAL */
    // Bits above the byte are tested separately
    function [7:0] low_byte;
        input [45:0] t;
        input [5:0]  s;
        reg   [45:0] shifted;
        begin
            shifted = t >> s;
            low_byte = shifted[7:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    localparam OP_P0 = 4'd0;
    localparam OP_P3 = 4'd3;
    localparam OP_D0 = 4'd4;

    // Operation pipeline tags
    reg        valid_s1, valid_s2, valid_s3, valid_s4;
    reg [3:0]  code_s1, code_s2, code_s3;
    reg        first_s1, first_s2, first_s3;
    reg        last_s1, last_s2, last_s3;
    reg signed [17:0] operand_s1;

    always @(posedge clk) begin
        if (rst) begin
            valid_s1 <= 1'b0;
            valid_s2 <= 1'b0;
            valid_s3 <= 1'b0;
            valid_s4 <= 1'b0;
        end else begin
            valid_s1 <= op_valid;
            valid_s2 <= valid_s1;
            valid_s3 <= valid_s2;
            valid_s4 <= valid_s3 & (code_s3 == OP_P3) & last_s3;
        end
        code_s1 <= op_code;
        code_s2 <= code_s1;
        code_s3 <= code_s2;
        first_s1 <= op_first;
        first_s2 <= first_s1;
        first_s3 <= first_s2;
        last_s1 <= op_last;
        last_s2 <= last_s1;
        last_s3 <= last_s2;
        operand_s1 <= op_operand;
    end

    wire [27:0] lane_max [0:31];
    reg  [15:0] channel_mult [0:31];
    reg  [5:0]  channel_shift [0:31];

    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : lane
            // Factors sit in distributed RAM, indexed by the operation code
            reg        [9:0]  factor [0:15];
            reg signed [23:0] bias;
            reg signed [17:0] multiplicand;
            reg signed [27:0] product;
            reg signed [27:0] term;
            reg signed [27:0] value;
            reg signed [27:0] running_max;
            wire       [9:0]  selected = factor[op_code];

            always @(posedge clk) begin
                if (load_factor && load_channel == c)
                    factor[load_index] <= load_factor_value;
                if (load_param && load_param_channel == c)
                    bias <= load_bias;
            end

            // Stage 1: factor select
            always @(posedge clk)
                multiplicand <= {{8{selected[9]}}, selected};

            // Stage 2: product
            always @(posedge clk)
                product <= multiplicand * operand_s1;

            // Stage 3: d, then W'p + d per point, on one adder
            wire signed [27:0] addend = (code_s2 == OP_D0) ? {{4{bias[23]}}, bias} :
                                        (code_s2 > OP_D0 || code_s2 == OP_P0) ? term : value;
            wire signed [27:0] sum = addend + product;

            always @(posedge clk) begin
                if (valid_s2) begin
                    if (code_s2 >= OP_D0)
                        term <= sum;
                    else
                        value <= sum;
                end
            end

            // Stage 4: max reduce
            always @(posedge clk) begin
                if (valid_s3 && code_s3 == OP_P3) begin
                    if (first_s3 || value > running_max)
                        running_max <= value;
                end
            end

            assign lane_max[c] = running_max;
        end
    endgenerate

    always @(posedge clk) begin
        if (load_param) begin
            channel_mult[load_param_channel] <= load_mult;
            channel_shift[load_param_channel] <= load_shift;
        end
    end

    // Snapshot of a finished pillar
    reg [27:0] held_max [0:31];
    reg        requant_busy;
    reg [2:0]  group;
    integer k;

    always @(posedge clk) begin
        if (valid_s4)
            for (k = 0; k < 32; k = k + 1)
                held_max[k] <= lane_max[k];
    end

    always @(posedge clk) begin
        if (rst) begin
            requant_busy <= 1'b0;
            group <= 3'd0;
        end else if (valid_s4) begin
            requant_busy <= 1'b1;
            group <= 3'd0;
        end else if (requant_busy) begin
            group <= group + 3'd1;
            if (group == 3'd7)
                requant_busy <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && valid_s4 && requant_busy)
            $error("encoder_lanes: pillars closer than the requantizer allows");
    end
`endif

    // Requantizer, four channels a cycle
    reg        valid_q1, valid_q2, valid_q3, valid_q4, valid_q5, valid_q6;
    reg [7:0]  limit_q;
    reg signed [27:0] z_q1 [0:3];
    reg        [15:0] m_q1 [0:3];
    reg        [5:0]  s_q1 [0:3], s_q2 [0:3], s_q3 [0:3], s_q4 [0:3];
    reg signed [43:0] zm_q2 [0:3];
    reg signed [45:0] zm_q3 [0:3];
    reg        [45:0] round_q3 [0:3];
    reg signed [45:0] t_q4 [0:3];
    reg        [45:0] high_mask_q4 [0:3];
    reg        [7:0]  low_q5 [0:3];
    reg               high_q5 [0:3];
    reg               neg_q5 [0:3];
    reg        [7:0]  byte_q6 [0:3];
    integer i;

    always @(posedge clk) begin
        if (rst) begin
            valid_q1 <= 1'b0;
            valid_q2 <= 1'b0;
            valid_q3 <= 1'b0;
            valid_q4 <= 1'b0;
            valid_q5 <= 1'b0;
            valid_q6 <= 1'b0;
        end else begin
            valid_q1 <= requant_busy;
            valid_q2 <= valid_q1;
            valid_q3 <= valid_q2;
            valid_q4 <= valid_q3;
            valid_q5 <= valid_q4;
            valid_q6 <= valid_q5;
        end

        limit_q <= 8'd255 - zero_point;

        for (i = 0; i < 4; i = i + 1) begin
            z_q1[i] <= held_max[{group, i[1:0]}];
            m_q1[i] <= channel_mult[{group, i[1:0]}];
            s_q1[i] <= channel_shift[{group, i[1:0]}];

            zm_q2[i] <= z_q1[i] * $signed({1'b0, m_q1[i]});
            s_q2[i] <= s_q1[i];

            zm_q3[i] <= {{2{zm_q2[i][43]}}, zm_q2[i]};
            round_q3[i] <= (s_q2[i] == 6'd0) ? 46'd0 : (46'd1 << (s_q2[i] - 6'd1));
            s_q3[i] <= s_q2[i];

            t_q4[i] <= zm_q3[i] + $signed(round_q3[i]);
            high_mask_q4[i] <= ~((round_q3[i] << 9) - 46'd1);
            s_q4[i] <= s_q3[i];

            // Only the low byte, the sign and any bit above the byte matter after the shift
            low_q5[i] <= low_byte(t_q4[i], s_q4[i]);
            high_q5[i] <= |(t_q4[i][45:0] & high_mask_q4[i]);
            neg_q5[i] <= t_q4[i][45];

            if (neg_q5[i])
                byte_q6[i] <= 8'd0;
            else if (high_q5[i] || low_q5[i] > limit_q)
                byte_q6[i] <= limit_q;
            else
                byte_q6[i] <= low_q5[i];
        end
    end

    assign result_valid = valid_q6;
    assign result_word = {byte_q6[3], byte_q6[2], byte_q6[1], byte_q6[0]};
    assign busy = valid_s1 | valid_s2 | valid_s3 | valid_s4 | requant_busy |
                  valid_q1 | valid_q2 | valid_q3 | valid_q4 | valid_q5 | valid_q6;

endmodule

`default_nettype wire
