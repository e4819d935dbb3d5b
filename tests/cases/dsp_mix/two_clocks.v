// Two registered multipliers on two clocks, for the DSP clock-line hook test
module two_clocks(input clka, input clkb, input [17:0] a, input [17:0] b, output [35:0] pa, output [35:0] pb);
    MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0")) ma (
        .A0(a[0]),.A1(a[1]),.A2(a[2]),.A3(a[3]),.A4(a[4]),.A5(a[5]),.A6(a[6]),.A7(a[7]),.A8(a[8]),
        .B0(b[0]),.B1(b[1]),.B2(b[2]),.B3(b[3]),.B4(b[4]),.B5(b[5]),.B6(b[6]),.B7(b[7]),.B8(b[8]),
        .CLK0(clka), .CE0(1'b1), .RST0(1'b0),
        .P0(pa[0]),.P1(pa[1]),.P2(pa[2]),.P3(pa[3]),.P4(pa[4]),.P5(pa[5]),.P6(pa[6]),.P7(pa[7]));
    MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0")) mb (
        .A0(a[9]),.A1(a[10]),.A2(a[11]),.A3(a[12]),.A4(a[13]),.A5(a[14]),.A6(a[15]),.A7(a[16]),.A8(a[17]),
        .B0(b[9]),.B1(b[10]),.B2(b[11]),.B3(b[12]),.B4(b[13]),.B5(b[14]),.B6(b[15]),.B7(b[16]),.B8(b[17]),
        .CLK0(clkb), .CE0(1'b1), .RST0(1'b0),
        .P0(pb[0]),.P1(pb[1]),.P2(pb[2]),.P3(pb[3]),.P4(pb[4]),.P5(pb[5]),.P6(pb[6]),.P7(pb[7]));
endmodule
