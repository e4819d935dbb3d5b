// Floor division of three coordinate sums by the pillar's point count
`default_nettype none

module encoder_divider #(
    parameter TAG_WIDTH = 19
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [20:0]          in_sum_x,
    input  wire [20:0]          in_sum_y,
    input  wire [20:0]          in_sum_z,
    input  wire [5:0]           in_count,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output reg                  out_valid,
    input  wire                 out_ready,
    output reg  [15:0]          out_x,
    output reg  [15:0]          out_y,
    output reg  [15:0]          out_z,
    output reg  [5:0]           out_count,
    output reg  [TAG_WIDTH-1:0] out_tag
);

    reg        busy;
    reg [3:0]  step;
    reg [5:0]  divisor;
    reg [2:0]  negative;
    reg [15:0] dividend [0:2];
    reg [5:0]  remainder [0:2];
    reg [15:0] quotient [0:2];

    assign in_ready = ~busy & (~out_valid | out_ready);

    // Negative sums divide their magnitude rounded up, so the result is a floor.
    function [20:0] magnitude;
        input [20:0] sum;
        input [5:0]  count;
        begin
            if (sum[20])
                magnitude = (~sum + 21'd1) + {15'd0, count} - 21'd1;
            else
                magnitude = sum;
        end
    endfunction

    // One restoring step a cycle
    function [6:0] divide_step;
        input [5:0] remainder_in;
        input       next_bit;
        input [5:0] count;
        reg   [6:0] partial;
        begin
            partial = {remainder_in, next_bit};
            if (partial >= {1'b0, count})
                divide_step = {1'b1, partial[5:0] - count};
            else
                divide_step = {1'b0, partial[5:0]};
        end
    endfunction

    function [15:0] signed_result;
        input        neg;
        input [15:0] q;
        begin
            signed_result = neg ? (~q + 16'd1) : q;
        end
    endfunction

    reg [20:0] start_magnitude [0:2];
    reg [6:0]  step_result [0:2];
    integer n, k;

    always @(*) begin
        start_magnitude[0] = magnitude(in_sum_x, in_count);
        start_magnitude[1] = magnitude(in_sum_y, in_count);
        start_magnitude[2] = magnitude(in_sum_z, in_count);
        for (n = 0; n < 3; n = n + 1)
            step_result[n] = divide_step(remainder[n], dividend[n][15], divisor);
    end

    // The mean of int16 values fits 16 bits, so the magnitude's top five bits are
    // already below the count and the division starts at bit 15.
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            out_valid <= 1'b0;
            step <= 4'd0;
        end else begin
            if (out_valid && out_ready)
                out_valid <= 1'b0;

            if (in_valid && in_ready) begin
                busy <= 1'b1;
                step <= 4'd0;
                divisor <= in_count;
                negative <= {in_sum_z[20], in_sum_y[20], in_sum_x[20]};
                for (k = 0; k < 3; k = k + 1) begin
                    remainder[k] <= {1'b0, start_magnitude[k][20:16]};
                    dividend[k] <= start_magnitude[k][15:0];
                end
                out_count <= in_count;
                out_tag <= in_tag;
            end else if (busy) begin
                for (k = 0; k < 3; k = k + 1) begin
                    remainder[k] <= step_result[k][5:0];
                    quotient[k] <= {quotient[k][14:0], step_result[k][6]};
                    dividend[k] <= {dividend[k][14:0], 1'b0};
                end
                step <= step + 4'd1;
                if (step == 4'd15) begin
                    busy <= 1'b0;
                    out_valid <= 1'b1;
                    out_x <= signed_result(negative[0], {quotient[0][14:0], step_result[0][6]});
                    out_y <= signed_result(negative[1], {quotient[1][14:0], step_result[1][6]});
                    out_z <= signed_result(negative[2], {quotient[2][14:0], step_result[2][6]});
                end
            end
        end
    end

`ifndef SYNTHESIS
    integer check;
    always @(posedge clk) begin
        if (!rst && in_valid && in_ready)
            for (check = 0; check < 3; check = check + 1)
                if ({1'b0, start_magnitude[check][20:16]} >= in_count)
                    $error("encoder_divider: mean outside 16 bits");
    end
`endif

endmodule

`default_nettype wire
