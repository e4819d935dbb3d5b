// Behavioural models of the ECP5 primitives used in rtl/shell
`timescale 1ps/1ps
`default_nettype none
/* verilator lint_off DECLFILENAME */ // the five primitives share one file, as in the device library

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
