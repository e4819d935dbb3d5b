// Directed run of the EHXPLLL model: output frequency under an oscillator offset, and phase
`timescale 1ps/1ps
`default_nettype none

module pll_directed;

    localparam integer OSC_PPM = 100;
    localparam integer CYCLES = 70000;

    reg  clk25;
    real half;
    real next_edge;
    wire op;
    wire os;
    wire os2;
    wire os3;
    wire lock;

    integer passed;
    integer failed;
    integer expected_ppm;
    real    first_op;
    real    last_op;
    real    first_os2;
    real    measured_ppm;
    real    lag;

    // pillar and conv clocks as PLL B makes them, CLKOS2 moved by 2.5 VCO periods
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(14), .CLKOP_DIV(9), .CLKOS_DIV(7), .CLKOS2_DIV(9), .CLKOS3_DIV(5),
        .CLKOP_CPHASE(8), .CLKOS_CPHASE(6), .CLKOS2_CPHASE(10), .CLKOS2_FPHASE(4), .CLKOS3_CPHASE(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED")
    ) pll (
        .CLKI(clk25), .CLKFB(op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(op), .CLKOS(os), .CLKOS2(os2), .CLKOS3(os3), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    initial begin
        clk25 = 1'b0;
        half = 20000.0 / (1.0 + OSC_PPM * 1.0e-6);
        next_edge = 0.0;
        forever begin
            next_edge = next_edge + half;
            #(next_edge - $realtime);
            clk25 = ~clk25;
        end
    end

    task check(input string name, input real got, input real expected, input real tolerance);
        if (got >= expected - tolerance && got <= expected + tolerance)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0s: got %0.3f, expected %0.3f", name, got, expected);
        end
    endtask

    initial begin
        passed = 0;
        failed = 0;
        if (!$value$plusargs("expect_ppm=%d", expected_ppm))
            expected_ppm = OSC_PPM;

        @(posedge lock);
        @(posedge op) first_op = $realtime;
        @(posedge os2) first_os2 = $realtime;
        repeat (CYCLES) @(posedge op);
        last_op = $realtime;
        measured_ppm = (CYCLES * 1.0e6 / (last_op - first_op) / 70.0 - 1.0) * 1.0e6;
        lag = first_os2 - first_op;

        check("CLKOP offset in ppm", measured_ppm, expected_ppm, 0.5);
        check("CLKOS2 lag in degrees", lag * 70.0e-6 * 360.0, 100.0, 0.1);
        check("lock time in us", first_op / 1.0e6, 10.26, 0.1);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "directed PLL run failed");
        $finish;
    end

endmodule

`default_nettype wire
