// Lane with its MULT18X18D instance against the lane's behavioural multiply
`timescale 1ns/1ps
`default_nettype none

module tb_lane;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg  [7:0]  weight, own, left;
    reg  [2:0]  select, accumulate;
    reg         shift;
    reg  [24:0] chain_in;
    wire [24:0] chain_behaviour, chain_cell;

    conv_lane #(.PAD(1)) instance_behaviour (
        .clk(clk), .weight(weight), .own(own), .left(left), .select(select), .accumulate(accumulate),
        .shift(shift), .chain_in(chain_in), .chain_out(chain_behaviour)
    );

    conv_lane_cell #(.PAD(1)) instance_cell (
        .clk(clk), .weight(weight), .own(own), .left(left), .select(select), .accumulate(accumulate),
        .shift(shift), .chain_in(chain_in), .chain_out(chain_cell)
    );

    integer cycle, mismatches, dumps;

    initial begin
        mismatches = 0;
        dumps = 0;
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);

            // Extreme operands a quarter of the time, to reach both signs' limits
            weight = ($urandom % 4 == 0) ? (($urandom % 2) ? 8'h80 : 8'h7f) : $urandom;
            own = ($urandom % 4 == 0) ? 8'hff : $urandom;
            left = $urandom;
            select = $urandom;
            accumulate = {($urandom % 8) != 0, ($urandom % 6) == 0, ($urandom % 5) == 0};
            shift = $urandom;
            chain_in = $urandom;
            if (accumulate[2] && accumulate[0])
                dumps = dumps + 1;

            // Registers start unknown, so the first cycles are not compared
            if (cycle > 40 && chain_behaviour !== chain_cell) begin
                mismatches = mismatches + 1;
                if (mismatches <= 5)
                    $display("ERROR: cycle %0d, chain %h from the multiply, %h from the cell",
                             cycle, chain_behaviour, chain_cell);
            end
        end

        if (dumps < 1000)
            $display("ERROR: only %0d dumps", dumps);
        $display("lane against cell: %0d cycles, %0d dumps, %0d mismatches", cycle, dumps, mismatches);
        $display("%0d passed, %0d failed", (mismatches == 0 && dumps >= 1000) ? 1 : 0,
                 (mismatches == 0 && dumps >= 1000) ? 0 : 1);
        $finish;
    end

endmodule

`default_nettype wire
