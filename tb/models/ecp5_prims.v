// Behavioural models of the ECP5 primitives used in the RTL
`timescale 1ps/1ps
`default_nettype none
/* verilator lint_off DECLFILENAME */ // the primitives share one file, as in the device library

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    // configuration clears every I/O register
    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end

endmodule

module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg high_half;
    reg low_half;

    initial begin
        high_half = 1'b0;
        low_half = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            high_half <= 1'b0;
            low_half <= 1'b0;
        end else begin
            high_half <= D0;
            low_half <= D1;
        end
    end

    assign Q = SCLK ? high_half : low_half;

endmodule

module OFS1P3DX (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule

module OFS1P3BX (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q
);

    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule

module IFS1P3DX (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule

// Block RAM with two ports of their own width. Only the modes the RTL uses
// are modelled: widths 1, 2, 4, 9 and 18, REGMODE NOREG or OUTREG, sync
// reset of the output, and no chip selects or initial values. A read that
// meets a write of the other port on the same bits in the same cycle returns
// the inverse of the old data, because the device does not define it and a
// design must never use it.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */ // chip selects and the port B clock are not modelled
// The netlist smoke test brings its own DP16KD model with every parameter of the cell.
`ifndef NETLIST_CELL_MODELS
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter GSR                 = "DISABLED"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    /* verilator lint_on UNUSEDPARAM */
    /* verilator lint_on UNUSEDSIGNAL */

    // x1 to x4 address 16,384 bits, x9 and x18 address 18,432 with parity
    localparam integer BITS = (DATA_WIDTH_A >= 9) ? 18432 : 16384;

    reg mem [0:BITS-1];

    wire [17:0] data_in_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                              DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                              DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                              ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                              ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // mode strings compare at their own lengths
    /* verilator lint_off WIDTHEXPAND */
    localparam OUTPUT_A  = REGMODE_A == "OUTREG";
    localparam OUTPUT_B  = REGMODE_B == "OUTREG";
    localparam THROUGH_A = WRITEMODE_A == "WRITETHROUGH";
    localparam THROUGH_B = WRITEMODE_B == "WRITETHROUGH";
    localparam NORMAL_A  = WRITEMODE_A == "NORMAL";
    localparam NORMAL_B  = WRITEMODE_B == "NORMAL";
    /* verilator lint_on WIDTHEXPAND */

    reg  [17:0] latch_a;
    reg  [17:0] latch_b;
    reg  [17:0] output_a;
    reg  [17:0] output_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = OUTPUT_A ? output_a : latch_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = OUTPUT_B ? output_b : latch_b;

    // first bit of a word; x18 word addresses start at bit 4, x9 at bit 3
    function integer first_bit(input integer width, input integer address);
        case (width)
            1:       first_bit = address;
            2:       first_bit = 2 * (address >> 1);
            4:       first_bit = 4 * (address >> 2);
            9:       first_bit = 9 * (address >> 3);
            default: first_bit = 18 * (address >> 4);
        endcase
    endfunction

    function [17:0] read_word(input integer width, input integer first);
        integer k;
        read_word = 18'd0;
        for (k = 0; k < width; k = k + 1)
            read_word[k] = mem[first + k];
    endfunction

    integer k;

    initial begin
        if ((DATA_WIDTH_A >= 9) != (DATA_WIDTH_B >= 9) || RESETMODE != "SYNC")
            $error("DP16KD model: mode not modelled");
        for (k = 0; k < BITS; k = k + 1)
            mem[k] = 1'b0;
        latch_a = 18'd0;
        latch_b = 18'd0;
        output_a = 18'd0;
        output_b = 18'd0;
    end

    // Both ports run from CLKA, which is how the RTL uses the block, so a
    // collision is two accesses on the same edge.
    wire [31:0]  first_a = first_bit(DATA_WIDTH_A, {18'd0, address_a});
    wire [31:0]  first_b = first_bit(DATA_WIDTH_B, {18'd0, address_b});
    wire         overlap = first_a < first_b + DATA_WIDTH_B && first_b < first_a + DATA_WIDTH_A;

    always @(posedge CLKA) begin

        // port reads, old data unless the port writes through
        if (CEA) begin
            if (RSTA)
                latch_a <= 18'd0;
            else if (WEA && THROUGH_A)
                latch_a <= data_in_a;
            else if (!(WEA && NORMAL_A))
                latch_a <= (CEB && WEB && overlap) ? ~read_word(DATA_WIDTH_A, first_a)
                                                   : read_word(DATA_WIDTH_A, first_a);
        end
        if (CEB) begin
            if (RSTB)
                latch_b <= 18'd0;
            else if (WEB && THROUGH_B)
                latch_b <= data_in_b;
            else if (!(WEB && NORMAL_B))
                latch_b <= (CEA && WEA && overlap) ? ~read_word(DATA_WIDTH_B, first_b)
                                                   : read_word(DATA_WIDTH_B, first_b);
        end

        // output registers
        if (RSTA)
            output_a <= 18'd0;
        else if (OCEA)
            output_a <= latch_a;
        if (RSTB)
            output_b <= 18'd0;
        else if (OCEB)
            output_b <= latch_b;

        // writes, port B last where both write the same bits
        if (CEA && WEA)
            for (k = 0; k < DATA_WIDTH_A; k = k + 1)
                mem[first_a + k] <= data_in_a[k];
        if (CEB && WEB)
            for (k = 0; k < DATA_WIDTH_B; k = k + 1)
                mem[first_b + k] <= data_in_b[k];
    end

endmodule
`endif

// The PLL measures its input period over LOCK_CYCLES rising edges and then
// runs every enabled output from that figure, so a slow or fast oscillator
// scales all outputs. Dynamic phase stepping is not modelled.
/* verilator lint_off UNUSEDPARAM */ // parameters and ports the model accepts and ignores
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
    parameter integer CLKI_DIV      = 1,
    parameter integer CLKFB_DIV     = 1,
    parameter integer CLKOP_DIV     = 8,
    parameter integer CLKOS_DIV     = 8,
    parameter integer CLKOS2_DIV    = 8,
    parameter integer CLKOS3_DIV    = 8,
    parameter CLKOP_ENABLE          = "ENABLED",
    parameter CLKOS_ENABLE          = "DISABLED",
    parameter CLKOS2_ENABLE         = "DISABLED",
    parameter CLKOS3_ENABLE         = "DISABLED",
    parameter integer CLKOP_CPHASE  = 0,
    parameter integer CLKOS_CPHASE  = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE  = 0,
    parameter integer CLKOS_FPHASE  = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH           = "CLKOP",
    parameter CLKOP_TRIM_POL        = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL        = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA       = "DIVA",
    parameter OUTDIVIDER_MUXB       = "DIVB",
    parameter OUTDIVIDER_MUXC       = "DIVC",
    parameter OUTDIVIDER_MUXD       = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE          = "DISABLED",
    parameter REFIN_RESET           = "DISABLED",
    parameter SYNC_ENABLE           = "DISABLED",
    parameter INT_LOCK_STICKY       = "ENABLED",
    parameter DPHASE_SOURCE         = "DISABLED",
    parameter PLLRST_ENA            = "DISABLED",
    parameter INTFB_WAKE            = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    /* verilator lint_on UNUSEDPARAM */
    /* verilator lint_on UNUSEDSIGNAL */

    localparam integer LOCK_CYCLES = 256;

    reg [3:0] clock_out;
    reg       running;
    integer   epoch;
    integer   input_edges;
    real      first_edge;
    real      vco_period;
    real      start_time;
    real      half_period [0:3];
    real      offset [0:3];

    assign CLKOP = clock_out[0];
    assign CLKOS = clock_out[1];
    assign CLKOS2 = clock_out[2];
    assign CLKOS3 = clock_out[3];
    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    function integer divider(input integer k);
        case (k)
            0: divider = CLKOP_DIV;
            1: divider = CLKOS_DIV;
            2: divider = CLKOS2_DIV;
            default: divider = CLKOS3_DIV;
        endcase
    endfunction

    // shift in eighths of a VCO period
    function integer shift_eighths(input integer k);
        case (k)
            0: shift_eighths = 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;
            1: shift_eighths = 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE;
            2: shift_eighths = 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE;
            default: shift_eighths = 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;
        endcase
    endfunction

    function enabled(input integer k);
        case (k)
            0: enabled = CLKOP_ENABLE == "ENABLED";
            1: enabled = CLKOS_ENABLE == "ENABLED";
            2: enabled = CLKOS2_ENABLE == "ENABLED";
            default: enabled = CLKOS3_ENABLE == "ENABLED";
        endcase
    endfunction

    initial begin
        clock_out = 4'b0000;
        running = 1'b0;
        LOCK = 1'b0;
        epoch = 0;
        input_edges = 0;
        first_edge = 0.0;
        vco_period = 0.0;
        start_time = 0.0;
    end

    // lock acquisition
    always @(posedge CLKI or posedge RST or posedge STDBY) begin
        if (RST || STDBY) begin
            running <= 1'b0;
            LOCK <= 1'b0;
            input_edges <= 0;
            epoch <= epoch + 1;
        end else if (!running) begin
            if (input_edges == 0)
                first_edge <= $realtime;
            if (input_edges == LOCK_CYCLES)
                start_lock($realtime);
            else
                input_edges <= input_edges + 1;
        end
    end

    task start_lock(input real now);
        integer k;
        real period;
        real feedback_shift;
        begin
            period = (now - first_edge) / LOCK_CYCLES;
            vco_period = period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            // outputs are placed relative to CLKOP, which is aligned to CLKI by the feedback
            feedback_shift = shift_eighths(0) * vco_period / 8.0;
            for (k = 0; k < 4; k = k + 1) begin
                half_period[k] = vco_period * divider(k) / 2.0;
                offset[k] = shift_eighths(k) * vco_period / 8.0 - feedback_shift;
                while (offset[k] < 0.0)
                    offset[k] = offset[k] + 2.0 * half_period[k];
            end
            start_time = now;
            running <= 1'b1;
            LOCK <= 1'b1;
        end
    endtask

    task automatic run_output(input [1:0] k);
        integer run_epoch;
        real next_edge;
        forever begin
            wait (running);
            run_epoch = epoch;
            next_edge = start_time + offset[k];
            while (running && epoch == run_epoch) begin
                /* verilator lint_off ZERODLY */ // edge times only grow, so the delay is never zero
                #(next_edge - $realtime);
                /* verilator lint_on ZERODLY */
                if (running && epoch == run_epoch)
                    clock_out[k] = ~clock_out[k];
                next_edge = next_edge + half_period[k];
            end
            clock_out[k] = 1'b0;
        end
    endtask

    initial begin
        fork
            if (enabled(0)) run_output(2'd0);
            if (enabled(1)) run_output(2'd1);
            if (enabled(2)) run_output(2'd2);
            if (enabled(3)) run_output(2'd3);
        join
    end

endmodule

`default_nettype wire
