// Two-state models of the ECP5 logic cells that synth_ecp5 leaves in a netlist
`timescale 1ps/1ps
`default_nettype none

// These models are written for speed under Verilator: every cell is a plain
// continuous assignment or one always block, selected by its parameters at
// elaboration. A parameter setting that synth_ecp5 does not produce stops the
// run at time zero instead of being simulated wrongly.
/* verilator lint_off DECLFILENAME */ // module names fixed by the device library
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTITOP */

module LUT4 #(
    parameter [15:0] INIT = 16'h0000
) (
    input  wire A, B, C, D,
    output wire Z
);

    assign Z = INIT[{D, C, B, A}];

endmodule

// Wide-function muxes, for netlists built without -nowidelut
module PFUMX (
    input  wire ALUT, BLUT, C0,
    output wire Z
);

    assign Z = C0 ? ALUT : BLUT;

endmodule

module L6MUX21 (
    input  wire D0, D1, SD,
    output wire Z
);

    assign Z = SD ? D1 : D0;

endmodule

// Slice flip-flop
//
// LSR sets Q to the REGSET value (or to M in PRLD mode), synchronously with
// LSR over CE, or asynchronously. Q powers up at its REGSET value, as the
// device's global set/reset leaves it after configuration.
module TRELLIS_FF #(
    parameter GSR = "ENABLED",
    parameter CEMUX = "CE",
    parameter CLKMUX = "CLK",
    parameter LSRMUX = "LSR",
    parameter LSRMODE = "LSR",
    parameter REGSET = "RESET",
    parameter SRMODE = "LSR_OVER_CE"
) (
    input  wire CLK, LSR, CE, DI, M,
    output reg  Q
);

    localparam INITIAL = REGSET == "SET" ? 1'b1 : 1'b0;

    wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
    wire clear = LSRMUX == "INV" ? ~LSR : LSR;
    wire clear_value = LSRMODE == "PRLD" ? M : INITIAL;

    initial begin
        Q = INITIAL;
        if (!(CEMUX == "CE" || CEMUX == "1" || CEMUX == "0" || CEMUX == "INV") ||
            !(CLKMUX == "CLK" || CLKMUX == "INV") || !(LSRMUX == "LSR" || LSRMUX == "INV") ||
            !(SRMODE == "LSR_OVER_CE" || SRMODE == "ASYNC") || !(LSRMODE == "LSR" || LSRMODE == "PRLD"))
            $fatal(1, "TRELLIS_FF %m: unsupported setting");
    end

    generate
        if (SRMODE == "ASYNC" && CLKMUX == "INV") begin : async_negedge
            always @(negedge CLK or posedge clear)
                if (clear)
                    Q <= clear_value;
                else if (enable)
                    Q <= DI;
        end else if (SRMODE == "ASYNC") begin : async_posedge
            always @(posedge CLK or posedge clear)
                if (clear)
                    Q <= clear_value;
                else if (enable)
                    Q <= DI;
        end else if (CLKMUX == "INV") begin : sync_negedge
            always @(negedge CLK)
                if (clear)
                    Q <= clear_value;
                else if (enable)
                    Q <= DI;
        end else begin : sync_posedge
            always @(posedge CLK)
                if (clear)
                    Q <= clear_value;
                else if (enable)
                    Q <= DI;
        end
    endgenerate

endmodule

// Adder slice of two bits
//
// Each half is a LUT4 whose output propagates the carry. Its generate term is
// the LUT's lower LUT2 (INIT bits 3 to 0 over A and B). INJECT1 cuts the
// carry into the sum and forces the generate term low.
module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0, B0, C0, D0,
    input  wire A1, B1, C1, D1,
    output wire S0, S1,
    output wire COUT
);

    localparam CUT0 = INJECT1_0 == "YES";
    localparam CUT1 = INJECT1_1 == "YES";

    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire generate0 = CUT0 ? 1'b0 : INIT0[{B0, A0}];
    wire carry0 = propagate0 ? CIN : generate0;
    assign S0 = propagate0 ^ (CUT0 ? 1'b0 : CIN);

    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate1 = CUT1 ? 1'b0 : INIT1[{B1, A1}];
    assign COUT = propagate1 ? carry0 : generate1;
    assign S1 = propagate1 ^ (CUT1 ? 1'b0 : carry0);

endmodule

// Distributed RAM, 16 words of 4 bits, asynchronous read
module TRELLIS_DPR16X4 #(
    parameter [63:0] INITVAL = 64'h0000000000000000,
    parameter WCKMUX = "WCK",
    parameter WREMUX = "WRE"
) (
    input  wire [3:0] DI,
    input  wire [3:0] WAD,
    input  wire       WRE,
    input  wire       WCK,
    input  wire [3:0] RAD,
    output wire [3:0] DO
);

    reg [3:0] words [0:15];
    integer k;

    wire write = WREMUX == "1" ? 1'b1 : WREMUX == "0" ? 1'b0 : WREMUX == "INV" ? ~WRE : WRE;

    initial begin
        for (k = 0; k < 16; k = k + 1)
            words[k] = INITVAL[4 * k +: 4];
        if (!(WCKMUX == "WCK" || WCKMUX == "INV") ||
            !(WREMUX == "WRE" || WREMUX == "INV" || WREMUX == "1" || WREMUX == "0"))
            $fatal(1, "TRELLIS_DPR16X4 %m: unsupported setting");
    end

    generate
        if (WCKMUX == "INV") begin : write_negedge
            always @(negedge WCK)
                if (write)
                    words[WAD] <= DI;
        end else begin : write_posedge
            always @(posedge WCK)
                if (write)
                    words[WAD] <= DI;
        end
    endgenerate

    assign DO = words[RAD];

endmodule

// Input and output pads; netlist_sim.py swaps bidirectional pads for netlist_bidir_pad
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            // An output pad that the design tristates would float the pin,
            // which this two-state model cannot show, so it stops the run.
            assign B = I;
            assign O = I;
            always @(posedge T)
                $fatal(1, "TRELLIS_IO %m: output pad tristated");
        end else begin : unsupported
            initial
                $fatal(1, "TRELLIS_IO %m: DIR %s is not modelled", DIR);
        end
    endgenerate

endmodule

// Tristate driver that synth_ecp5 leaves on a bidirectional port without a pad cell
module \$_TBUF_ (
    input  wire A, E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule

// Global clock buffer with its enable
module DCCA (
    input  wire CLKI, CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule

`default_nettype wire
