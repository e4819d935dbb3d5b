// Behavioural model of the ECP5 MULT18X18D, unregistered or registered on CLK0, for netlist runs
`timescale 1ps/1ps
`default_nettype none

// Yosys's ECP5 library has no simulation model for this cell. synth_ecp5 maps
// products to it with every register bypassed, and the encoder lanes instantiate
// it with the A, B and output registers on CLK0. Only those modes are modelled,
// and any other setting stops the run instead of simulating it wrongly.
/* verilator lint_off DECLFILENAME */ // module name fixed by the device library
/* verilator lint_off UNUSEDSIGNAL */ // clocks, enables and C inputs of the registered modes
/* verilator lint_off UNUSEDPARAM */
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter GSR = "ENABLED",
    parameter RESETMODE = "SYNC",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED"
) (
    input  wire A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
    input  wire B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
    input  wire C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
    output wire P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17,
    output wire P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33,
    output wire P34, P35,
    output wire SIGNEDP
);

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // Registers on CLK0, cleared at configuration as the block's are
    reg [17:0] a_held = 18'd0;
    reg [17:0] b_held = 18'd0;
    reg [35:0] product_held = 36'd0;
    wire [17:0] a_in = (REG_INPUTA_CLK == "CLK0") ? a_held : a;
    wire [17:0] b_in = (REG_INPUTB_CLK == "CLK0") ? b_held : b;

    // sign or zero extension per operand
    wire signed [36:0] a_wide = {{19{SIGNEDA & a_in[17]}}, a_in};
    wire signed [36:0] b_wide = {{19{SIGNEDB & b_in[17]}}, b_in};
    wire signed [73:0] product = a_wide * b_wide;

    always @(posedge CLK0) begin
        if (CE0) begin
            a_held <= RST0 ? 18'd0 : a;
            b_held <= RST0 ? 18'd0 : b;
            product_held <= RST0 ? 36'd0 : product[35:0];
        end
    end

    wire [35:0] product_out = (REG_OUTPUT_CLK == "CLK0") ? product_held : product[35:0];

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product_out;
    assign SIGNEDP = SIGNEDA | SIGNEDB;

    initial begin
        if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") ||
            (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0") ||
            (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0") ||
            REG_INPUTC_CLK != "NONE" || REG_PIPELINE_CLK != "NONE")
            $fatal(1, "MULT18X18D %m uses registers, which this model does not cover");
    end

endmodule

`default_nettype wire
