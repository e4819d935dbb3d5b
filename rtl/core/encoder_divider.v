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
    reg [21:0] dividend [0:2];
    reg [5:0]  remainder [0:2];
    reg [20:0] quotient [0:2];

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

    // Two restoring steps a cycle
    function [7:0] divide_step;
        input [5:0] remainder_in;
        input [1:0] bits;
        input [5:0] count;
        reg [6:0] partial;
        reg [1:0] q;
        integer i;
        begin
            partial = {1'b0, remainder_in};
            for (i = 1; i >= 0; i = i - 1) begin
                partial = {partial[5:0], bits[i]};
                if (partial >= {1'b0, count}) begin
                    partial = partial - {1'b0, count};
                    q[i] = 1'b1;
                end else begin
                    q[i] = 1'b0;
                end
            end
            divide_step = {q, partial[5:0]};
        end
    endfunction

    // The mean of int16 values fits 16 bits, so the upper quotient bits are zero.
    function [15:0] signed_result;
        input        neg;
        input [15:0] q;
        begin
            signed_result = neg ? (~q + 16'd1) : q;
        end
    endfunction

    reg [7:0] step_result [0:2];
    integer n;

    always @(*) begin
        for (n = 0; n < 3; n = n + 1)
            step_result[n] = divide_step(remainder[n], dividend[n][21:20], divisor);
    end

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
                dividend[0] <= {1'b0, magnitude(in_sum_x, in_count)};
                dividend[1] <= {1'b0, magnitude(in_sum_y, in_count)};
                dividend[2] <= {1'b0, magnitude(in_sum_z, in_count)};
                for (n = 0; n < 3; n = n + 1) begin
                    remainder[n] <= 6'd0;
                    quotient[n] <= 21'd0;
                end
                out_count <= in_count;
                out_tag <= in_tag;
            end else if (busy) begin
                for (n = 0; n < 3; n = n + 1) begin
                    remainder[n] <= step_result[n][5:0];
                    quotient[n] <= {quotient[n][18:0], step_result[n][7:6]};
                    dividend[n] <= {dividend[n][19:0], 2'd0};
                end
                step <= step + 4'd1;
                if (step == 4'd10) begin
                    busy <= 1'b0;
                    out_valid <= 1'b1;
                    out_x <= signed_result(negative[0], {quotient[0][13:0], step_result[0][7:6]});
                    out_y <= signed_result(negative[1], {quotient[1][13:0], step_result[1][7:6]});
                    out_z <= signed_result(negative[2], {quotient[2][13:0], step_result[2][7:6]});
                end
            end
        end
    end

endmodule

`default_nettype wire
