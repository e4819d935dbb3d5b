`default_nettype none

// Thirty-two channel lanes of the pillar encoder with the requantizer behind them.
// Each lane has one multiplier and one accumulator. Five pillar-term products (D0 to D4)
// give the term d without the bias, and four products per point (P0 to P3), started from
// d, give W'p + d, whose maximum the lane keeps. At a pillar's last point the requantizer
// adds the bias and reads the maxima four channels a cycle, giving eight grid words.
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

    localparam OP_P0 = 4'd0;
    localparam OP_P3 = 4'd3;
    localparam OP_D4 = 4'd8;

    // Entry stages
    // Every operation is registered twice on entry. The code and operand go through
    // a copy per group of four lanes and then a copy per lane, because together they
    // drive 32 factor tables and multipliers spread along the multiplier row.
    reg        valid_e, point_end_e, term_end_e, start_e, first_e, last_e;
    reg        valid_s0, point_end_s0, term_end_s0, start_s0, first_s0, last_s0;

    always @(posedge clk) begin
        valid_e <= ~rst & op_valid;
        point_end_e <= op_valid & (op_code == OP_P3);
        term_end_e <= op_valid & (op_code == OP_D4);
        start_e <= op_valid & (op_code == OP_P0);
        first_e <= op_first;
        last_e <= op_last;

        valid_s0 <= ~rst & valid_e;
        point_end_s0 <= point_end_e;
        term_end_s0 <= term_end_e;
        start_s0 <= start_e;
        first_s0 <= first_e;
        last_s0 <= last_e;
    end

    wire [3:0]  group_code [0:7];
    wire [17:0] group_operand [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : lane_group
            reg [3:0]  code;
            reg [17:0] operand;

            (* keep *)
            always @(posedge clk) begin
                code <= op_code;
                operand <= op_operand;
            end

            assign group_code[g] = code;
            assign group_operand[g] = operand;
        end
    endgenerate

    // Operation pipeline tags
    reg        valid_s1, valid_s2, valid_s3, valid_s4;
    reg        point_end_s1, point_end_s2, point_end_s3, point_end_s4;
    reg        term_end_s1;
    reg        start_s1;
    reg        first_s1, first_s2, first_s3, first_s4, first_s5;
    reg        last_s1, last_s2, last_s3, last_s4;

    always @(posedge clk) begin
        if (rst) begin
            valid_s1 <= 1'b0;
            valid_s2 <= 1'b0;
            valid_s3 <= 1'b0;
            valid_s4 <= 1'b0;
        end else begin
            valid_s1 <= valid_s0;
            valid_s2 <= valid_s1;
            valid_s3 <= valid_s2;
            valid_s4 <= valid_s3;
        end
        point_end_s1 <= point_end_s0;
        point_end_s2 <= point_end_s1;
        point_end_s3 <= point_end_s2;
        point_end_s4 <= point_end_s3;
        term_end_s1 <= term_end_s0;
        start_s1 <= start_s0;
        first_s1 <= first_s0;
        first_s2 <= first_s1;
        first_s3 <= first_s2;
        first_s4 <= first_s3;
        first_s5 <= first_s4;
        last_s1 <= last_s0;
        last_s2 <= last_s1;
        last_s3 <= last_s2;
        last_s4 <= last_s3;
    end

    // Stage controls take a copy per group of four lanes, and each lane then its own
    wire [7:0] group_valid_s2, group_start_s2, group_point_end_s2, group_term_end_s2;
    wire [7:0] group_valid_s3, group_point_end_s3;

    generate
        for (g = 0; g < 8; g = g + 1) begin : control_group
            reg valid_2, start_2, point_end_2, term_end_2, valid_3, point_end_3;

            (* keep *)
            always @(posedge clk) begin
                valid_2 <= ~rst & valid_s1;
                start_2 <= start_s1;
                point_end_2 <= point_end_s1;
                term_end_2 <= term_end_s1;
                valid_3 <= ~rst & valid_s2;
                point_end_3 <= point_end_s2;
            end

            assign group_valid_s2[g] = valid_2;
            assign group_start_s2[g] = start_2;
            assign group_point_end_s2[g] = point_end_2;
            assign group_term_end_s2[g] = term_end_2;
            assign group_valid_s3[g] = valid_3;
            assign group_point_end_s3[g] = point_end_3;
        end
    endgenerate

    reg  pillar_end_s5;
    reg  first_write_s5;

    always @(posedge clk) begin
        pillar_end_s5 <= ~rst & valid_s4 & point_end_s4 & last_s4;
        first_write_s5 <= ~rst & valid_s4 & point_end_s4 & first_s4;
    end

    // Table writes, registered once before they fan out across the array
    reg [31:0] factor_write;
    reg [3:0]  factor_index;
    reg [9:0]  factor_value;
    reg [3:0]  param_write;
    reg [2:0]  param_row;
    reg [23:0] param_bias;
    reg [15:0] param_mult;
    reg [5:0]  param_shift;
    integer n;

    always @(posedge clk) begin
        for (n = 0; n < 32; n = n + 1)
            factor_write[n] <= load_factor && load_channel == n[4:0];
        factor_index <= load_index;
        factor_value <= load_factor_value;
        for (n = 0; n < 4; n = n + 1)
            param_write[n] <= load_param && load_param_channel[1:0] == n[1:0];
        param_row <= load_param_channel[4:2];
        param_bias <= load_bias;
        param_mult <= load_mult;
        param_shift <= load_shift;
    end

    // Factor writes take a second copy per group of four lanes, because one write
    // address register otherwise spans the whole multiplier row. The walk starts
    // long after the last write lands.
    wire [3:0] group_factor_write [0:7];
    wire [3:0] group_factor_index [0:7];
    wire [9:0] group_factor_value [0:7];

    generate
        for (g = 0; g < 8; g = g + 1) begin : table_group
            reg [3:0] write;
            reg [3:0] index;
            reg [9:0] value;

            (* keep *)
            always @(posedge clk) begin
                write <= factor_write[4 * g +: 4];
                index <= factor_index;
                value <= factor_value;
            end

            assign group_factor_write[g] = write;
            assign group_factor_index[g] = index;
            assign group_factor_value[g] = value;
        end
    endgenerate

    wire [27:0] lane_max [0:31];

    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : lane
            // Factors sit in distributed RAM, indexed by the operation code
            reg        [9:0]  factor [0:15];
            reg signed [27:0] product;
            reg signed [27:0] accumulator;
            reg signed [27:0] term;
            reg signed [27:0] value;
            reg signed [27:0] running_max;

            reg        [3:0]  code;
            reg signed [17:0] operand_entry;
            reg               take_sum;
            reg               from_term;
            reg               group_end;
            reg               take_term;
            reg               take_value;
            reg               take_max;
            reg               take_update;
            reg               greater;

            // The code copy gets a power-up value because Yosys otherwise moves it into
            // the factor table's read port, where the keep is lost and the copies of a
            // group are merged again after the table is mapped.
            initial code = 4'd0;

            always @(posedge clk)
                if (group_factor_write[c / 4][c % 4])
                    factor[group_factor_index[c / 4]] <= group_factor_value[c / 4];

            // Stages 1 to 3: factor select and product
            // The factor and operand registers and the first product register sit
            // inside the multiplier block, and the second product register is the
            // fabric copy next to the accumulator.
            wire signed [27:0] product_raw;

            encoder_multiplier #(.A_WIDTH(10), .B_WIDTH(18), .PRODUCT_WIDTH(28)) multiplier (
                .clk(clk), .a(factor[code]), .b(operand_entry), .product(product_raw));

            always @(posedge clk)
                product <= product_raw;

            // Each lane keeps its own copy of the code, the operand and the stage controls, so
            // that no single flip-flop fans out across the array. The keep stops
            // synthesis from merging the copies back into one.
            (* keep *)
            always @(posedge clk) begin
                code <= group_code[c / 4];
                operand_entry <= group_operand[c / 4];
                take_sum <= group_valid_s2[c / 4];
                from_term <= group_start_s2[c / 4];
                group_end <= rst | group_point_end_s2[c / 4] | group_term_end_s2[c / 4];
                take_term <= group_valid_s2[c / 4] & group_term_end_s2[c / 4];
                take_value <= group_valid_s2[c / 4] & group_point_end_s2[c / 4];
                take_max <= group_valid_s3[c / 4] & group_point_end_s3[c / 4];
                take_update <= take_max;
            end

            // Stage 4: accumulate, restarting after D4 and after every P3
            wire signed [27:0] sum = (from_term ? term : accumulator) + product;

            always @(posedge clk) begin
                if (group_end)
                    accumulator <= 28'd0;
                else if (take_sum)
                    accumulator <= sum;
                if (take_term)
                    term <= sum;
                if (take_value)
                    value <= sum;
            end

            // Stages 5 and 6: max reduce, compare then update
            // Points are at least four cycles apart, so the value is still held and
            // the maximum is current by the next compare.
            always @(posedge clk) begin
                greater <= (value >= running_max);
                if (take_update && (first_s5 || greater))
                    running_max <= value;
            end

            assign lane_max[c] = running_max;
        end
    endgenerate

    // Requantizer, four channels a cycle
    // The maxima are read in place: the next pillar's first point reaches the
    // max stage at least nine cycles after this pillar's last, one after the
    // requantizer's eighth read.
    reg        requant_busy;
    reg [2:0]  group;

    always @(posedge clk) begin
        if (rst) begin
            requant_busy <= 1'b0;
            group <= 3'd0;
        end else if (pillar_end_s5) begin
            requant_busy <= 1'b1;
            group <= 3'd0;
        end else if (requant_busy) begin
            group <= group + 3'd1;
            if (group == 3'd7)
                requant_busy <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    reg [3:0] since_pillar_end;
    always @(posedge clk) begin
        if (rst || pillar_end_s5)
            since_pillar_end <= 4'd0;
        else if (since_pillar_end != 4'd15)
            since_pillar_end <= since_pillar_end + 4'd1;
        if (!rst && pillar_end_s5 && requant_busy)
            $error("encoder_lanes: pillars closer than the requantizer allows");
        if (!rst && first_write_s5 && since_pillar_end < 4'd8)
            $error("encoder_lanes: a maximum was overwritten before the requantizer read it");
    end
`endif

    // Channel parameters, one table per position in the word
    reg        valid_q0, valid_q1, valid_q2, valid_q3, valid_q4, valid_q5, valid_q6, valid_q7;
    reg [7:0]  limit;

    always @(posedge clk) begin
        if (rst) begin
            valid_q0 <= 1'b0;
            valid_q1 <= 1'b0;
            valid_q2 <= 1'b0;
            valid_q3 <= 1'b0;
            valid_q4 <= 1'b0;
            valid_q5 <= 1'b0;
            valid_q6 <= 1'b0;
            valid_q7 <= 1'b0;
        end else begin
            valid_q0 <= requant_busy;
            valid_q1 <= valid_q0;
            valid_q2 <= valid_q1;
            valid_q3 <= valid_q2;
            valid_q4 <= valid_q3;
            valid_q5 <= valid_q4;
            valid_q6 <= valid_q5;
            valid_q7 <= valid_q6;
        end
        limit <= 8'd255 - zero_point;
    end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : position
            reg [23:0] bias_table [0:7];
            reg [15:0] mult_table [0:7];
            reg [5:0]  shift_table [0:7];

            always @(posedge clk)
                if (param_write[p]) begin
                    bias_table[param_row] <= param_bias;
                    mult_table[param_row] <= param_mult;
                    shift_table[param_row] <= param_shift;
                end

            reg        [2:0]  read_group;
            reg        [2:0]  row_q0;
            reg               upper_q0;
            reg signed [27:0] lower_half_q0, upper_half_q0;
            reg signed [27:0] z_q1;
            reg signed [23:0] bias_q1;
            reg        [15:0] mult_q1;
            reg        [5:0]  shift_q1, shift_q2, shift_q3, shift_q4;
            reg        [2:0]  shift_q5;
            reg signed [43:0] product_q4;
            reg        [16:0] window_q5;
            reg               negative_q5, negative_q6;
            reg               over_q6;
            reg        [9:0]  rounded_q6;
            reg        [7:0]  byte_q7;

            // Each position counts the groups itself, and the eight-way read of the
            // maxima is split over two cycles, because the lanes are spread across
            // the array.
            (* keep *)
            always @(posedge clk) begin
                if (rst || pillar_end_s5)
                    read_group <= 3'd0;
                else if (requant_busy)
                    read_group <= read_group + 3'd1;
            end

            // Stages 0 and 1: read the maximum and the channel's parameters
            always @(posedge clk) begin
                lower_half_q0 <= lane_max[{1'b0, read_group[1:0], p[1:0]}];
                upper_half_q0 <= lane_max[{1'b1, read_group[1:0], p[1:0]}];
                upper_q0 <= read_group[2];
                row_q0 <= read_group;

                z_q1 <= upper_q0 ? upper_half_q0 : lower_half_q0;
                bias_q1 <= bias_table[row_q0];
                mult_q1 <= mult_table[row_q0];
                shift_q1 <= shift_table[row_q0];
            end

            // Stages 2 to 4: bias and scale
            // The biased value and M go straight into the registers inside the two
            // multipliers, and the partial products leave from the registers at their
            // outputs, because these blocks can be placed far from the lanes and no
            // route there may share a cycle with the multiply.
            wire signed [27:0] biased = z_q1 + {{4{bias_q1[23]}}, bias_q1};
            wire        [32:0] low_q3;
            wire signed [26:0] high_q3;

            encoder_multiplier #(.A_WIDTH(18), .B_WIDTH(17), .PRODUCT_WIDTH(33)) low_multiplier (
                .clk(clk), .a({1'b0, biased[16:0]}), .b({1'b0, mult_q1}), .product(low_q3));

            encoder_multiplier #(.A_WIDTH(11), .B_WIDTH(17), .PRODUCT_WIDTH(27)) high_multiplier (
                .clk(clk), .a(biased[27:17]), .b({1'b0, mult_q1}), .product(high_q3));

            always @(posedge clk) begin
                shift_q2 <= shift_q1;
                shift_q3 <= shift_q2 - 6'd1;

                product_q4 <= {high_q3, 17'd0} + {11'd0, low_q3};
                shift_q4 <= shift_q3;
            end

            // Stages 5 and 6: y = t >> (s - 1) kept as a ten-bit window with a
            // sticky flag for anything above it, then (y + 1) >> 1 rounds half up.
            // A negative t always gives a result of zero or below.
            //
            // The coarse shift drops every bit at 17 + 8k or above, k = (s - 1) >> 3.
            // Those bits are ORed in four bytes here, independent of the shift, and
            // the bytes at or above k are picked in stage 6, so that no OR chain
            // follows the shift amount.
            reg [42:0] coarse;
            reg [16:0] fine;
            reg        fine_over;
            reg [3:0]  above_q5;
            reg [2:0]  coarse_step_q5;

            always @(*) begin
                coarse = product_q4[42:0];
                if (shift_q4[5])
                    coarse = coarse >> 32;
                if (shift_q4[4])
                    coarse = coarse >> 16;
                if (shift_q4[3])
                    coarse = coarse >> 8;

                fine = window_q5;
                fine_over = (coarse_step_q5 == 3'd0 && above_q5[0]) ||
                            (coarse_step_q5 <= 3'd1 && above_q5[1]) ||
                            (coarse_step_q5 <= 3'd2 && above_q5[2]) ||
                            (coarse_step_q5 <= 3'd3 && above_q5[3]);
                if (shift_q5[2])
                    fine = fine >> 4;
                fine_over = fine_over | (|fine[16:13]);
                fine = {4'd0, fine[12:0]};
                if (shift_q5[1])
                    fine = fine >> 2;
                fine_over = fine_over | (|fine[12:11]);
                fine = {6'd0, fine[10:0]};
                if (shift_q5[0])
                    fine = fine >> 1;
                fine_over = fine_over | fine[10];
            end

            always @(posedge clk) begin
                window_q5 <= coarse[16:0];
                above_q5 <= {|product_q4[42:41], |product_q4[40:33], |product_q4[32:25],
                             |product_q4[24:17]};
                coarse_step_q5 <= shift_q4[5:3];
                negative_q5 <= product_q4[43];
                shift_q5 <= shift_q4[2:0];

                rounded_q6 <= {1'b0, fine[9:1]} + {9'd0, fine[0]};
                over_q6 <= fine_over;
                negative_q6 <= negative_q5;
            end

            // Stage 7: clamp
            always @(posedge clk) begin
                if (negative_q6)
                    byte_q7 <= 8'd0;
                else if (over_q6 || rounded_q6 > {2'd0, limit})
                    byte_q7 <= limit;
                else
                    byte_q7 <= rounded_q6[7:0];
            end

            assign result_word[8 * p +: 8] = byte_q7;
        end
    endgenerate

    assign result_valid = valid_q7;
    assign busy = valid_e | valid_s0 | valid_s1 | valid_s2 | valid_s3 | valid_s4 | requant_busy |
                  valid_q0 | valid_q1 | valid_q2 | valid_q3 | valid_q4 | valid_q5 | valid_q6 | valid_q7;

endmodule

`default_nettype wire
