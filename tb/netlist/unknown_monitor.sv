// Unknown-level monitor on the pins of tb_top, for four-state runs
`timescale 1ps/1ps
`default_nettype none

// A second root module next to tb_top (iverilog -s tb_top -s unknown_monitor).
// The data buses are only judged while the design drives them, because the
// SDRAM model puts unknown data on DQ between tAC and tOH of every read.
module unknown_monitor;

    localparam integer DETAIL_LIMIT = 20;

    longint start_ns;
    realtime start_time;
    integer unknowns;
    realtime first_time;
    reg started;

    initial begin
        unknowns = 0;
        first_time = 0;
        started = 1'b0;
        if (!$value$plusargs("xcheck_start_ns=%d", start_ns))
            $fatal(1, "xcheck: no +xcheck_start_ns given");
        start_time = start_ns * 1000.0;
        #(start_time);
        started = 1'b1;
        $display("xcheck: checking pins from %0.3f us", $realtime / 1.0e6);
    end

    task automatic note(input string name, input integer width, input logic [31:0] value);
        integer k;
        logic bad;
        begin
            bad = 1'b0;
            for (k = 0; k < width; k = k + 1)
                if (value[k] === 1'bx || value[k] === 1'bz)
                    bad = 1'b1;
            if (started && bad) begin
                if (unknowns == 0)
                    first_time = $realtime;
                unknowns = unknowns + 1;
                if (unknowns <= DETAIL_LIMIT)
                    $display("xcheck: FAIL %0s = %0b at %0.3f us", name, value, $realtime / 1.0e6);
            end
        end
    endtask

    // every output pin
    always @(tb_top.led or started) note("led", 4, tb_top.led);
    always @(tb_top.rgmii0_txc or started) note("rgmii0_txc", 1, tb_top.rgmii0_txc);
    always @(tb_top.rgmii0_tx_ctl or started) note("rgmii0_tx_ctl", 1, tb_top.rgmii0_tx_ctl);
    always @(tb_top.rgmii0_txd or started) note("rgmii0_txd", 4, tb_top.rgmii0_txd);
    always @(tb_top.rgmii1_txc or started) note("rgmii1_txc", 1, tb_top.rgmii1_txc);
    always @(tb_top.rgmii1_tx_ctl or started) note("rgmii1_tx_ctl", 1, tb_top.rgmii1_tx_ctl);
    always @(tb_top.rgmii1_txd or started) note("rgmii1_txd", 4, tb_top.rgmii1_txd);
    always @(tb_top.rgmii2_txc or started) note("rgmii2_txc", 1, tb_top.rgmii2_txc);
    always @(tb_top.rgmii2_tx_ctl or started) note("rgmii2_tx_ctl", 1, tb_top.rgmii2_tx_ctl);
    always @(tb_top.rgmii2_txd or started) note("rgmii2_txd", 4, tb_top.rgmii2_txd);
    always @(tb_top.mdc or started) note("mdc", 1, tb_top.mdc);
    always @(tb_top.phy_rst_n or started) note("phy_rst_n", 3, tb_top.phy_rst_n);
    always @(tb_top.sdram_clk or started) note("sdram_clk", 1, tb_top.sdram_clk);
    always @(tb_top.sdram_cke or started) note("sdram_cke", 1, tb_top.sdram_cke);
    always @(tb_top.sdram_cs_n or started) note("sdram_cs_n", 1, tb_top.sdram_cs_n);
    always @(tb_top.sdram_ras_n or started) note("sdram_ras_n", 1, tb_top.sdram_ras_n);
    always @(tb_top.sdram_cas_n or started) note("sdram_cas_n", 1, tb_top.sdram_cas_n);
    always @(tb_top.sdram_we_n or started) note("sdram_we_n", 1, tb_top.sdram_we_n);
    always @(tb_top.sdram_ba or started) note("sdram_ba", 2, tb_top.sdram_ba);
    always @(tb_top.sdram_a or started) note("sdram_a", 13, tb_top.sdram_a);
    always @(tb_top.sdram_dqm or started) note("sdram_dqm", 4, tb_top.sdram_dqm);

    // bidirectional pins, their enables always and their levels while driven
    always @(tb_top.dut.mdio_oe or started) note("mdio output enable", 1, tb_top.dut.mdio_oe);
    always @(tb_top.dut.sdram_dq_oe_n or started) note("sdram_dq output enables", 32, tb_top.dut.sdram_dq_oe_n);

    // The pin follows its enable a delta later, so it is read 1 ps after the change.
    always @(tb_top.mdio or tb_top.dut.mdio_oe or started) begin
        #1;
        if (tb_top.dut.mdio_oe === 1'b1)
            note("mdio", 1, tb_top.mdio);
    end

    always @(tb_top.sdram_dq or tb_top.dut.sdram_dq_oe_n or started) begin
        #1;
        if (tb_top.dut.sdram_dq_oe_n === 32'd0)
            note("sdram_dq", 32, tb_top.sdram_dq);
    end

    final begin
        if (!started)
            $display("xcheck: FAIL the run ended before the check started");
        else if (unknowns == 0)
            $display("xcheck: no unknown level on any pin from %0.3f us to %0.3f us",
                     start_time / 1.0e6, $realtime / 1.0e6);
        else
            $display("xcheck: %0d changes to an unknown level, the first at %0.3f us",
                     unknowns, first_time / 1.0e6);
    end

endmodule

`default_nettype wire
