// RTL of cell_models_design against its synthesized netlist
`timescale 1ns/1ps
`default_nettype none

module cell_models_tb;

    localparam integer CYCLES = 400000;

    reg clk = 1'b0;
    reg [31:0] r = 32'd0;
    reg [31:0] s = 32'd0;
    wire [35:0] q36 [0:1];
    wire [17:0] qa [0:1];
    wire [17:0] qb [0:1];
    wire [8:0] q9 [0:1];
    wire [3:0] q4 [0:1];
    wire [35:0] p [0:1];
    wire [31:0] u [0:1];
    wire [25:0] w [0:1];
    integer cycle;
    integer passed = 0;
    integer failed = 0;

    cell_models_design rtl (.clk(clk), .r(r), .s(s), .q36(q36[0]), .qa(qa[0]), .qb(qb[0]), .q9(q9[0]),
                            .q4(q4[0]), .p(p[0]), .u(u[0]), .w(w[0]));
    cell_models_design_gates gates (.clk(clk), .r(r), .s(s), .q36(q36[1]), .qa(qa[1]), .qb(qb[1]), .q9(q9[1]),
                                    .q4(q4[1]), .p(p[1]), .u(u[1]), .w(w[1]));

    always #5 clk = ~clk;

    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            r = $random;
            s = $random;
            if (cycle > 2) begin
                if ({q36[0], qa[0], qb[0], q9[0], q4[0], p[0], u[0], w[0]} ===
                    {q36[1], qa[1], qb[1], q9[1], q4[1], p[1], u[1], w[1]})
                    passed = passed + 1;
                else begin
                    failed = failed + 1;
                    if (failed <= 10)
                        $display("FAIL cycle %0d: q36 %h %h, qa %h %h, qb %h %h, q9 %h %h, q4 %h %h, p %h %h, u %h %h, w %h %h",
                                 cycle, q36[0], q36[1], qa[0], qa[1], qb[0], qb[1], q9[0], q9[1], q4[0], q4[1],
                                 p[0], p[1], u[0], u[1], w[0], w[1]);
                end
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cell models differ from the RTL");
        $finish;
    end

endmodule

`default_nettype wire
