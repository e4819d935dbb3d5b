// Behavioural model of the ECP5 DP16KD block RAM for netlist runs
`timescale 1ps/1ps
`default_nettype none

// Yosys's ECP5 library declares this cell as a black box, which a simulator
// reads as a RAM that always returns 0. The model covers what synth_ecp5
// produces and the output registers that the convolution instantiates:
// chip selects tied low, rising clocks, the same width on both ports, no
// write-through, output registers below 36 bits, and the 36-bit mode with
// port A writing {DIB, DIA} and port B reading {DOB, DOA}. The initial
// contents are not loaded, so netlist_smoke.py refuses a netlist with
// nonzero INITVAL parameters.
/* verilator lint_off DECLFILENAME */ // module name fixed by the device library
/* verilator lint_off UNUSEDSIGNAL */ // pins that synth_ecp5 ties off
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */ // string parameters are compared at their default widths
/* verilator lint_off MULTIDRIVEN */ // the two ports write the array from their own clocks
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
    parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
    parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
    parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
    parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
    parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
    parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
    parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
    parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
    parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
    parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
    parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
    parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
    parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
    parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
    parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
    input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
    input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
    output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
    output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,

    input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
    input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
    output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
    output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                       DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                       DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    reg [17:0] doa;
    reg [17:0] doa_narrow;
    reg [17:0] doa_wide;
    reg [17:0] dob;
    reg [17:0] doa_held;
    reg [17:0] dob_held;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (REGMODE_A == "OUTREG") ? doa_held : doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = (REGMODE_B == "OUTREG") ? dob_held : dob;

    // output registers, loaded on their own enables
    always @(posedge CLKA)
        if (RSTA)
            doa_held <= 18'd0;
        else if (OCEA)
            doa_held <= doa;

    always @(posedge CLKB)
        if (RSTB)
            dob_held <= 18'd0;
        else if (OCEB)
            dob_held <= dob;

    // 9, 18 and 36 bits wide use 18-bit words, narrower modes 4-bit nibbles
    reg [17:0] words [0:1023];
    reg [3:0]  nibbles [0:4095];
    integer k;

    initial begin
        for (k = 0; k < 1024; k = k + 1)
            words[k] = 18'd0;
        for (k = 0; k < 4096; k = k + 1)
            nibbles[k] = 4'd0;
        doa_narrow = 18'd0;
        doa_wide = 18'd0;
        dob = 18'd0;
        doa_held = 18'd0;
        dob_held = 18'd0;
        if (DATA_WIDTH_A != DATA_WIDTH_B || (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") ||
            (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") ||
            (DATA_WIDTH_A == 36 && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")) ||
            CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
            WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_B == "WRITETHROUGH")
            $fatal(1, "DP16KD %m uses a mode that this model does not cover");
    end

    // read of one port's width, bits above the width are 0
    function [17:0] read_word(input integer width, input [13:0] address);
        begin
            case (width)
                1:  read_word = {17'd0, nibbles[address[13:2]][address[1:0]]};
                2:  read_word = {16'd0, address[1] ? nibbles[address[13:2]][3:2] : nibbles[address[13:2]][1:0]};
                4:  read_word = {14'd0, nibbles[address[13:2]]};
                9:  read_word = {9'd0, address[3] ? words[address[13:4]][17:9] : words[address[13:4]][8:0]};
                default: read_word = words[address[13:4]];
            endcase
        end
    endfunction

    // write of one port's width, with the byte enables in the low address bits at 18 bits
    task write_word(input integer width, input [13:0] address, input [17:0] data);
        begin
            case (width)
                1:  nibbles[address[13:2]][address[1:0]] <= data[0];
                2:  if (address[1])
                        nibbles[address[13:2]][3:2] <= data[1:0];
                    else
                        nibbles[address[13:2]][1:0] <= data[1:0];
                4:  nibbles[address[13:2]] <= data[3:0];
                9:  if (address[3])
                        words[address[13:4]][17:9] <= data[8:0];
                    else
                        words[address[13:4]][8:0] <= data[8:0];
                default: begin
                    if (address[0])
                        words[address[13:4]][8:0] <= data[8:0];
                    if (address[1])
                        words[address[13:4]][17:9] <= data[17:9];
                end
            endcase
        end
    endtask

    // port A, the write side in 36-bit mode
    wire [9:0] wide_a = {ada[13:5], 1'b0};

    task port_a;
        if (CEA && !CSA0 && !CSA1 && !CSA2) begin
            if (DATA_WIDTH_A == 36) begin
                if (WEA) begin
                    if (ada[0]) words[wide_a][8:0] <= dia[8:0];
                    if (ada[1]) words[wide_a][17:9] <= dia[17:9];
                    if (ada[2]) words[wide_a + 10'd1][8:0] <= dib[8:0];
                    if (ada[3]) words[wide_a + 10'd1][17:9] <= dib[17:9];
                end
            end else if (WEA) begin
                if (WRITEMODE_A == "READBEFOREWRITE")
                    doa_narrow <= read_word(DATA_WIDTH_A, ada);
                write_word(DATA_WIDTH_A, ada, dia);
            end else begin
                doa_narrow <= read_word(DATA_WIDTH_A, ada);
            end
        end
    endtask

    // port B, the read side in 36-bit mode
    wire [9:0] wide_b = {adb[13:5], 1'b0};

    task port_b;
        if (CEB && !CSB0 && !CSB1 && !CSB2) begin
            if (DATA_WIDTH_B == 36) begin
                doa_wide <= words[wide_b];
                dob <= words[wide_b + 10'd1];
            end else if (WEB) begin
                if (WRITEMODE_B == "READBEFOREWRITE")
                    dob <= read_word(DATA_WIDTH_B, adb);
                write_word(DATA_WIDTH_B, adb, dib);
            end else begin
                dob <= read_word(DATA_WIDTH_B, adb);
            end
        end
    endtask

    generate
        if (RESETMODE == "ASYNC") begin : async_reset
            always @(posedge CLKA or posedge RSTA)
                if (RSTA)
                    doa_narrow <= 18'd0;
                else
                    port_a;

            always @(posedge CLKB or posedge RSTB)
                if (RSTB) begin
                    doa_wide <= 18'd0;
                    dob <= 18'd0;
                end else
                    port_b;
        end else begin : sync_reset
            always @(posedge CLKA)
                if (RSTA)
                    doa_narrow <= 18'd0;
                else
                    port_a;

            always @(posedge CLKB)
                if (RSTB) begin
                    doa_wide <= 18'd0;
                    dob <= 18'd0;
                end else
                    port_b;
        end
    endgenerate

    always @(*)
        doa = DATA_WIDTH_B == 36 ? doa_wide : doa_narrow;

endmodule

`default_nettype wire
