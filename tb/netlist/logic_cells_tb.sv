// RTL of logic_cells_design against its synthesized netlist
`timescale 1ns/1ps
`default_nettype none

module logic_cells_tb;

    localparam integer CYCLES = 400000;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg [31:0] r = 32'd0;
    reg [31:0] s = 32'd0;
    wire [31:0] sum [0:1];
    wire [31:0] difference [0:1];
    wire [2:0] compare [0:1];
    wire [15:0] count_async [0:1];
    wire [15:0] count_sync [0:1];
    wire [7:0] falling [0:1];
    wire [7:0] lut_ram_q [0:1];
    wire [7:0] lut_ram_r [0:1];
    wire [11:0] mixed [0:1];
    integer cycle;
    integer passed = 0;
    integer failed = 0;

    logic_cells_design rtl (.clk(clk), .reset(reset), .r(r), .s(s), .sum(sum[0]), .difference(difference[0]),
                            .compare(compare[0]), .count_async(count_async[0]), .count_sync(count_sync[0]),
                            .falling(falling[0]), .lut_ram_q(lut_ram_q[0]), .lut_ram_r(lut_ram_r[0]),
                            .mixed(mixed[0]));
    logic_cells_design_gates gates (.clk(clk), .reset(reset), .r(r), .s(s), .sum(sum[1]),
                                    .difference(difference[1]), .compare(compare[1]),
                                    .count_async(count_async[1]), .count_sync(count_sync[1]),
                                    .falling(falling[1]), .lut_ram_q(lut_ram_q[1]), .lut_ram_r(lut_ram_r[1]),
                                    .mixed(mixed[1]));

    always #5 clk = ~clk;

    // The LUT RAM has no reset, so it is filled before the comparison starts.
    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk);
            #2;
            r = $random;
            s = $random;
            if (cycle < 16)
                r[7:3] = {cycle[3:0], 1'b1};
            reset = cycle < 20 || (cycle % 997) == 3 ? 1'b1 : 1'b0;
            if (cycle > 20) begin
                if ({sum[0], difference[0], compare[0], count_async[0], count_sync[0], falling[0], lut_ram_q[0],
                     lut_ram_r[0], mixed[0]} ===
                    {sum[1], difference[1], compare[1], count_async[1], count_sync[1], falling[1], lut_ram_q[1],
                     lut_ram_r[1], mixed[1]})
                    passed = passed + 1;
                else begin
                    failed = failed + 1;
                    if (failed <= 10)
                        $display("FAIL cycle %0d: sum %h %h, difference %h %h, compare %h %h, count_async %h %h, count_sync %h %h, falling %h %h, lut_ram_q %h %h, lut_ram_r %h %h, mixed %h %h",
                                 cycle, sum[0], sum[1], difference[0], difference[1], compare[0], compare[1],
                                 count_async[0], count_async[1], count_sync[0], count_sync[1], falling[0],
                                 falling[1], lut_ram_q[0], lut_ram_q[1], lut_ram_r[0], lut_ram_r[1], mixed[0],
                                 mixed[1]);
                end
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "logic cell models differ from the RTL");
        $finish;
    end

endmodule

`default_nettype wire
