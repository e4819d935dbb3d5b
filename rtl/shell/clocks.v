// Board clocks from the 25 MHz oscillator: PLL A for sys, PLL B for pillar and conv
`default_nettype none

module clocks #(
    parameter SDRAM_PHASE = 180
) (
    input  wire clk25,
    output wire sys_clk,
    output wire sys_clk90,
    output wire sdram_clk_phase,
    output wire pll_a_locked,
    output wire pillar_clk,
    output wire conv_clk,
    output wire pll_b_locked
);

    // PLL A runs its VCO at 625 MHz, five VCO periods per sys cycle, so a
    // phase step is 1/8 VCO period (9 degrees of sys).
    /* verilator lint_off PINCONNECTEMPTY */ // unused PLL outputs are left open
    localparam SDRAM_EIGHTHS = (SDRAM_PHASE * 40 + 180) / 360;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(5),
        .CLKOS_FPHASE(2),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(4 + SDRAM_EIGHTHS / 8),
        .CLKOS2_FPHASE(SDRAM_EIGHTHS % 8)
    ) pll_a (
        .CLKI(clk25),
        .CLKFB(sys_clk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(sys_clk),
        .CLKOS(sys_clk90),
        .CLKOS2(sdram_clk_phase),
        .CLKOS3(),
        .LOCK(pll_a_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // PLL B: 5 MHz reference, VCO 630 MHz, divided by 9 and 7
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "70" *)
    (* FREQUENCY_PIN_CLKOS = "90" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(14),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(9),
        .CLKOP_CPHASE(8),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(7),
        .CLKOS_CPHASE(6),
        .CLKOS_FPHASE(0)
    ) pll_b (
        .CLKI(clk25),
        .CLKFB(pillar_clk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(pillar_clk),
        .CLKOS(conv_clk),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_b_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
