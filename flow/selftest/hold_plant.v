// Planted hold violation: a shift register on a clock that is a flip-flop output routed in the fabric.
module hold_plant (
    input clk,
    input d,
    output q
);
    reg divided = 1'b0;
    always @(posedge clk) divided <= ~divided;

    reg [511:0] chain;
    always @(posedge divided) chain <= {chain[510:0], d};
    assign q = chain[511];
endmodule
