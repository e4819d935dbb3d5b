// Six random clients on sdram_ctrl against two behavioural x16 parts
`timescale 1ps/1ps

module tb_sdram #(
    parameter int READ_CAPTURE = 4,
    parameter int REFRESH_INTERVAL = 950
);

    // clocks: sys 125 MHz, pillar 70 MHz, conv 90 MHz
    localparam int SYS_HALF = 4000;
    localparam int PILLAR_HALF = 7143;
    localparam int CONV_HALF = 5556;

    // The SDRAM clock lags sys by 135 degrees. Pins see the same output
    // delay on clock and commands, and read data comes back half a
    // nanosecond later.
    localparam int PHASE = 3000;
    localparam int PIN_DELAY = 4500;
    localparam int BOARD_DELAY = 500;

    localparam int REFRESH_LIMIT = 975;

    logic sys_clk = 1'b0;
    logic pillar_clk = 1'b0;
    logic conv_clk = 1'b0;
    logic sdram_clk_phase = 1'b0;

    always #(SYS_HALF) sys_clk = ~sys_clk;
    always #(PILLAR_HALF) pillar_clk = ~pillar_clk;
    always #(CONV_HALF) conv_clk = ~conv_clk;
    always @(sys_clk) sdram_clk_phase <= #(PHASE) sys_clk;

    // resets, released on their own clock
    logic sys_rst = 1'b1;
    logic pillar_rst = 1'b1;
    logic conv_rst = 1'b1;
    logic sys_hold = 1'b1;
    logic pillar_hold = 1'b1;
    logic conv_hold = 1'b1;

    always @(posedge sys_clk or posedge sys_hold)
        if (sys_hold) sys_rst <= 1'b1; else sys_rst <= 1'b0;
    always @(posedge pillar_clk or posedge pillar_hold or posedge sys_hold)
        if (pillar_hold | sys_hold) pillar_rst <= 1'b1; else pillar_rst <= 1'b0;
    always @(posedge conv_clk or posedge conv_hold or posedge sys_hold)
        if (conv_hold | sys_hold) conv_rst <= 1'b1; else conv_rst <= 1'b0;

    wire [5:0] port_clk = {pillar_clk, conv_clk, pillar_clk, pillar_clk, pillar_clk, sys_clk};
    wire [5:0] port_rst = {pillar_rst, conv_rst, pillar_rst, pillar_rst, pillar_rst, sys_rst};

    // client buses
    logic [2:0]  mode [0:5];
    logic [5:0]  enable = 6'd0;
    wire  [5:0]  req_valid, req_ready, req_write, wdata_valid, wdata_ready;
    wire  [5:0]  rdata_valid, rdata_ready, wack;
    wire  [23:0] req_addr [0:5];
    wire  [8:0]  req_len [0:5];
    wire  [31:0] wdata [0:5];
    wire  [31:0] rdata [0:5];

    genvar n;
    generate
        for (n = 0; n < 6; n = n + 1) begin : client
            sdram_client #(.PORT(n), .READS(n != 0 && n != 5), .WRITES(n != 4), .ZEROS(n == 5)) bfm (
                .clk(port_clk[n]), .rst(port_rst[n]), .mode(mode[n]), .enable(enable[n]),
                .req_valid(req_valid[n]), .req_ready(req_ready[n]), .req_write(req_write[n]),
                .req_addr(req_addr[n]), .req_len(req_len[n]),
                .wdata_valid(wdata_valid[n]), .wdata_ready(wdata_ready[n]), .wdata(wdata[n]),
                .rdata_valid(rdata_valid[n]), .rdata_ready(rdata_ready[n]), .rdata(rdata[n]),
                .wack(wack[n])
            );
        end
    endgenerate

    // controller
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq_o;
    wire [31:0] sdram_dq_oe_n;
    logic [31:0] sdram_dq_i;

    sdram_ctrl #(.READ_CAPTURE(READ_CAPTURE), .REFRESH_INTERVAL(REFRESH_INTERVAL)) dut (
        .sys_clk(sys_clk), .sys_rst(sys_rst), .sdram_clk_phase(sdram_clk_phase),
        .p0_clk(port_clk[0]), .p0_rst(port_rst[0]), .p0_req_valid(req_valid[0]), .p0_req_ready(req_ready[0]),
        .p0_req_write(req_write[0]), .p0_req_addr(req_addr[0]), .p0_req_len(req_len[0]),
        .p0_wdata_valid(wdata_valid[0]), .p0_wdata_ready(wdata_ready[0]), .p0_wdata(wdata[0]),
        .p0_rdata_valid(rdata_valid[0]), .p0_rdata_ready(rdata_ready[0]), .p0_rdata(rdata[0]), .p0_wack(wack[0]),
        .p1_clk(port_clk[1]), .p1_rst(port_rst[1]), .p1_req_valid(req_valid[1]), .p1_req_ready(req_ready[1]),
        .p1_req_write(req_write[1]), .p1_req_addr(req_addr[1]), .p1_req_len(req_len[1]),
        .p1_wdata_valid(wdata_valid[1]), .p1_wdata_ready(wdata_ready[1]), .p1_wdata(wdata[1]),
        .p1_rdata_valid(rdata_valid[1]), .p1_rdata_ready(rdata_ready[1]), .p1_rdata(rdata[1]), .p1_wack(wack[1]),
        .p2_clk(port_clk[2]), .p2_rst(port_rst[2]), .p2_req_valid(req_valid[2]), .p2_req_ready(req_ready[2]),
        .p2_req_write(req_write[2]), .p2_req_addr(req_addr[2]), .p2_req_len(req_len[2]),
        .p2_wdata_valid(wdata_valid[2]), .p2_wdata_ready(wdata_ready[2]), .p2_wdata(wdata[2]),
        .p2_rdata_valid(rdata_valid[2]), .p2_rdata_ready(rdata_ready[2]), .p2_rdata(rdata[2]), .p2_wack(wack[2]),
        .p3_clk(port_clk[3]), .p3_rst(port_rst[3]), .p3_req_valid(req_valid[3]), .p3_req_ready(req_ready[3]),
        .p3_req_write(req_write[3]), .p3_req_addr(req_addr[3]), .p3_req_len(req_len[3]),
        .p3_wdata_valid(wdata_valid[3]), .p3_wdata_ready(wdata_ready[3]), .p3_wdata(wdata[3]),
        .p3_rdata_valid(rdata_valid[3]), .p3_rdata_ready(rdata_ready[3]), .p3_rdata(rdata[3]), .p3_wack(wack[3]),
        .p4_clk(port_clk[4]), .p4_rst(port_rst[4]), .p4_req_valid(req_valid[4]), .p4_req_ready(req_ready[4]),
        .p4_req_write(req_write[4]), .p4_req_addr(req_addr[4]), .p4_req_len(req_len[4]),
        .p4_wdata_valid(wdata_valid[4]), .p4_wdata_ready(wdata_ready[4]), .p4_wdata(wdata[4]),
        .p4_rdata_valid(rdata_valid[4]), .p4_rdata_ready(rdata_ready[4]), .p4_rdata(rdata[4]), .p4_wack(wack[4]),
        .p5_clk(port_clk[5]), .p5_rst(port_rst[5]), .p5_req_valid(req_valid[5]), .p5_req_ready(req_ready[5]),
        .p5_req_write(req_write[5]), .p5_req_addr(req_addr[5]), .p5_req_len(req_len[5]),
        .p5_wdata_valid(wdata_valid[5]), .p5_wdata_ready(wdata_ready[5]), .p5_wdata(wdata[5]),
        .p5_rdata_valid(rdata_valid[5]), .p5_rdata_ready(rdata_ready[5]), .p5_rdata(rdata[5]), .p5_wack(wack[5]),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq_o(sdram_dq_o), .sdram_dq_oe_n(sdram_dq_oe_n), .sdram_dq_i(sdram_dq_i)
    );

    // board: equal output delays, transport so that the clock survives
    logic        pin_clk = 1'b0;
    logic        pin_cke = 1'b0, pin_cs_n = 1'b1, pin_ras_n = 1'b1, pin_cas_n = 1'b1, pin_we_n = 1'b1;
    logic [1:0]  pin_ba = '0;
    logic [12:0] pin_a = '0;
    logic [3:0]  pin_dqm = '1;
    logic [31:0] pin_dq_o = '0;
    logic [31:0] pin_dq_oe_n = '1;
    wire         pin_dq_oe = ~&pin_dq_oe_n;
    wire  [31:0] dq;

    // The simulator samples the right-hand side of a delayed assignment late,
    // so the clock is delayed in two steps shorter than its half period.
    logic clk_midway = 1'b0;
    always @(sdram_clk) clk_midway <= #(PIN_DELAY / 2) sdram_clk;
    always @(clk_midway) pin_clk <= #(PIN_DELAY - PIN_DELAY / 2) clk_midway;
    always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm) begin
        pin_cke <= #(PIN_DELAY) sdram_cke;
        pin_cs_n <= #(PIN_DELAY) sdram_cs_n;
        pin_ras_n <= #(PIN_DELAY) sdram_ras_n;
        pin_cas_n <= #(PIN_DELAY) sdram_cas_n;
        pin_we_n <= #(PIN_DELAY) sdram_we_n;
        pin_ba <= #(PIN_DELAY) sdram_ba;
        pin_a <= #(PIN_DELAY) sdram_a;
        pin_dqm <= #(PIN_DELAY) sdram_dqm;
    end
    always @(sdram_dq_o, sdram_dq_oe_n) begin
        pin_dq_o <= #(PIN_DELAY) sdram_dq_o;
        pin_dq_oe_n <= #(PIN_DELAY) sdram_dq_oe_n;
    end

    generate
        for (n = 0; n < 32; n = n + 1) begin : pad
            assign dq[n] = pin_dq_oe_n[n] ? 1'bz : pin_dq_o[n];
        end
    endgenerate

    // The 32 enable registers must switch together
    int split_enables = 0;
    always @(posedge sys_clk)
        if (sdram_dq_oe_n != '0 && sdram_dq_oe_n != '1)
            split_enables++;
    always @(dq) sdram_dq_i <= #(BOARD_DELAY) dq;

    sdram_x16 #(.PART(0)) memory_low (
        .clk(pin_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n),
        .we_n(pin_we_n), .ba(pin_ba), .a(pin_a), .dqm(pin_dqm[1:0]), .dq(dq[15:0])
    );

    sdram_x16 #(.PART(1)) memory_high (
        .clk(pin_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n),
        .we_n(pin_we_n), .ba(pin_ba), .a(pin_a), .dqm(pin_dqm[3:2]), .dq(dq[31:16])
    );

    // optional trace of the pins
    bit trace = 1'b0;
    initial trace = $test$plusargs("trace");
    always @(posedge pin_clk)
        if (trace && !pin_cs_n && {pin_ras_n, pin_cas_n, pin_we_n} != 3'b111)
            $display("%t pins %b ba %0d a %h dq %h oe %b", $time, {pin_ras_n, pin_cas_n, pin_we_n}, pin_ba, pin_a, dq, pin_dq_oe);
    always @(posedge sys_clk)
        if (trace && |dut.return_hit)
            $display("%t return %b word %h", $time, dut.return_hit, dut.read_word);

    // bus monitor
    int contention = 0;
    always @(pin_dq_oe, memory_low.drive_enable, memory_high.drive_enable)
        if (pin_dq_oe && (memory_low.drive_enable != 2'b00 || memory_high.drive_enable != 2'b00)) begin
            if (contention < 5)
                $display("%t DQ driven by both sides", $time);
            contention++;
        end

    // command stream counters, at the controller's command register
    localparam logic [3:0] CMD_READ = 4'b0101;
    localparam logic [3:0] CMD_WRITE = 4'b0100;
    localparam logic [3:0] CMD_REF = 4'b0001;
    localparam logic [3:0] CMD_ACT = 4'b0011;
    localparam logic [3:0] CMD_PRE = 4'b0010;

    longint cycles = 0, data_cycles = 0, busy_cycles = 0, reads = 0, writes = 0;
    longint activates = 0, precharges = 0;
    longint since_refresh = 0, worst_refresh = 0, refreshes = 0;
    bit     counting = 1'b0;

    always @(posedge sys_clk) begin
        if (dut.state == 3'd5 && !sys_rst) begin
            since_refresh++;
            if (dut.cmd == CMD_REF) begin
                if (since_refresh > worst_refresh && refreshes > 0)
                    worst_refresh = since_refresh;
                since_refresh = 0;
                refreshes++;
            end
        end else begin
            since_refresh = 0;
        end
        if (counting) begin
            cycles++;
            if (dut.cmd == CMD_READ) begin data_cycles++; reads++; end
            if (dut.cmd == CMD_WRITE) begin data_cycles++; writes++; end
            if (dut.cmd == CMD_ACT) activates++;
            if (dut.cmd == CMD_PRE && !dut.cmd_a[10]) precharges++;
            if (dut.cur_valid | dut.nxt_valid | (|dut.head_valid))
                busy_cycles++;
        end
    end

    // Bank state as the command stream leaves it. The device takes a
    // PRECHARGE to an idle bank as a NOP, so the model lets it pass, but it
    // costs a command slot and restarts tRP ahead of the waiting ACTIVE. It
    // shows a row status used from before the bank's last PRECHARGE.
    logic [3:0] bank_seen_open = 4'd0;
    int         idle_precharges = 0;

    always @(posedge sys_clk) begin
        if (dut.cmd == CMD_ACT)
            bank_seen_open[dut.cmd_ba] <= 1'b1;
        if (dut.cmd == CMD_PRE && dut.cmd_a[10])
            bank_seen_open <= 4'd0;
        if (dut.cmd == CMD_PRE && !dut.cmd_a[10]) begin
            if (!bank_seen_open[dut.cmd_ba]) begin
                if (idle_precharges < 5)
                    $display("%t PRECHARGE to idle bank %0d", $time, dut.cmd_ba);
                idle_precharges++;
            end
            bank_seen_open[dut.cmd_ba] <= 1'b0;
        end
    end

    // results
    int passed = 0, failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) passed++;
        else failed++;
        $display("%s: %s", ok ? "PASS" : "FAIL", what);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge sys_clk);
    endtask

    task automatic drain(input string phase);
        int waited;
        enable = 6'd0;
        waited = 0;
        wait_cycles(100);
        while (waited < 200000 && (client[0].bfm.busy() | client[1].bfm.busy() | client[2].bfm.busy() |
                                   client[3].bfm.busy() | client[4].bfm.busy() | client[5].bfm.busy())) begin
            wait_cycles(10);
            waited += 10;
        end
        check(waited < 200000, $sformatf("%s drains", phase));
    endtask

    task automatic measure(input string name, input int warm, input int span, output real efficiency);
        real raw;
        wait_cycles(warm);
        cycles = 0; data_cycles = 0; busy_cycles = 0; reads = 0; writes = 0;
        activates = 0; precharges = 0;
        counting = 1'b1;
        wait_cycles(span);
        counting = 1'b0;
        raw = 100.0 * data_cycles / cycles;
        efficiency = busy_cycles == 0 ? 0.0 : 100.0 * data_cycles / busy_cycles;
        $display("efficiency %s: %0d data cycles (%0d read, %0d write) in %0d cycles, %0.1f%%, busy %0d cycles, %0.1f%%",
                 name, data_cycles, reads, writes, cycles, raw, busy_cycles, efficiency);
        $display("  %0d ACTIVE, %0d PRECHARGE", activates, precharges);
    endtask

    task automatic set_modes(input logic [2:0] m0, m1, m2, m3, m4, m5);
        mode[0] = m0; mode[1] = m1; mode[2] = m2; mode[3] = m3; mode[4] = m4; mode[5] = m5;
    endtask

    localparam logic [2:0] RANDOM = 3'd0, ROWS = 3'd1, SHORT = 3'd2, OCTETS = 3'd3, PACKETS = 3'd4, MISSES = 3'd5;

    real mix_rows, mix_rows_only, mix_random, mix_all, clear_only, row_misses;
    int  pillar_resets, conv_resets;
    longint miss_activates, miss_words;

    initial begin
        int run_us;
        if (!$value$plusargs("run_us=%d", run_us))
            run_us = 400;
        set_modes(RANDOM, RANDOM, RANDOM, RANDOM, RANDOM, RANDOM);

        // power-up
        #(200ns);
        sys_hold = 1'b0;
        pillar_hold = 1'b0;
        conv_hold = 1'b0;
        wait (dut.state == 3'd5);
        wait_cycles(10);

        // random traffic with a reset of each client domain
        enable = 6'h3f;
        #(run_us * 1us / 2);
        pillar_hold = 1'b1;
        #(300ns);
        pillar_hold = 1'b0;
        #(run_us * 1us / 4);
        conv_hold = 1'b1;
        #(250ns);
        conv_hold = 1'b0;
        #(run_us * 1us / 4);
        drain("random traffic");

        // efficiency mixes
        set_modes(PACKETS, SHORT, SHORT, OCTETS, ROWS, RANDOM);
        enable = 6'b011111;
        measure("rows+packets+octets+short", 2000, 50000, mix_all);
        drain("mixed traffic");

        set_modes(RANDOM, SHORT, SHORT, OCTETS, ROWS, RANDOM);
        enable = 6'b011110;
        measure("rows+octets+short", 2000, 50000, mix_rows);
        drain("row-heavy traffic");

        enable = 6'b010000;
        measure("rows only", 2000, 50000, mix_rows_only);
        drain("row reads");

        enable = 6'b001110;
        measure("octets+short", 2000, 50000, mix_random);
        drain("random short traffic");

        set_modes(RANDOM, RANDOM, RANDOM, RANDOM, RANDOM, PACKETS);
        enable = 6'b100000;
        measure("clears only", 2000, 50000, clear_only);
        drain("clears");

        set_modes(RANDOM, MISSES, MISSES, MISSES, MISSES, RANDOM);
        enable = 6'b011110;
        measure("row misses", 2000, 20000, row_misses);
        miss_activates = activates;
        miss_words = data_cycles;
        drain("row misses");

        // sys reset in mid-traffic, then traffic again
        set_modes(RANDOM, RANDOM, RANDOM, RANDOM, RANDOM, RANDOM);
        enable = 6'h3f;
        #(60us);
        sys_hold = 1'b1;
        #(400ns);
        sys_hold = 1'b0;
        wait (dut.state != 3'd5);
        wait (dut.state == 3'd5);
        #(100us);
        drain("traffic after sys reset");

        // checks
        client[0].bfm.check_memory();
        client[5].bfm.check_memory();
        for (int p = 0; p < 6; p++) begin
            case (p)
                0: report_port(p, client[0].bfm.reads_checked, client[0].bfm.read_errors, client[0].bfm.unexpected,
                               client[0].bfm.writes_acked, client[0].bfm.after_reset_pending, client[0].bfm.after_reset_ok);
                1: report_port(p, client[1].bfm.reads_checked, client[1].bfm.read_errors, client[1].bfm.unexpected,
                               client[1].bfm.writes_acked, client[1].bfm.after_reset_pending, client[1].bfm.after_reset_ok);
                2: report_port(p, client[2].bfm.reads_checked, client[2].bfm.read_errors, client[2].bfm.unexpected,
                               client[2].bfm.writes_acked, client[2].bfm.after_reset_pending, client[2].bfm.after_reset_ok);
                3: report_port(p, client[3].bfm.reads_checked, client[3].bfm.read_errors, client[3].bfm.unexpected,
                               client[3].bfm.writes_acked, client[3].bfm.after_reset_pending, client[3].bfm.after_reset_ok);
                4: report_port(p, client[4].bfm.reads_checked, client[4].bfm.read_errors, client[4].bfm.unexpected,
                               client[4].bfm.writes_acked, client[4].bfm.after_reset_pending, client[4].bfm.after_reset_ok);
                default: report_port(p, client[5].bfm.reads_checked, client[5].bfm.read_errors, client[5].bfm.unexpected,
                               client[5].bfm.writes_acked, client[5].bfm.after_reset_pending, client[5].bfm.after_reset_ok);
            endcase
        end
        check(memory_low.violations == 0 && memory_high.violations == 0,
              $sformatf("SDRAM model timing and protocol (%0d, %0d violations)",
                        memory_low.violations, memory_high.violations));
        check(contention == 0, "no DQ contention");
        check(split_enables == 0, "DQ output enables switch together");
        check(dut.flag_errors == 0, "scheduler flags in step with the state they stand for");
        check(dut.port[0].adapter.length_errors + dut.port[1].adapter.length_errors +
              dut.port[2].adapter.length_errors + dut.port[3].adapter.length_errors +
              dut.port[4].adapter.length_errors + dut.port[5].adapter.length_errors == 0,
              "head length flags in step with the length");
        check(miss_words > 1000 && miss_activates >= miss_words,
              $sformatf("row-miss traffic opens a row for every word (%0d ACTIVE, %0d words, %0.1f cycles a word)",
                        miss_activates, miss_words, 20000.0 / miss_words));
        check(idle_precharges == 0, $sformatf("every PRECHARGE closes an open row (%0d to idle banks)", idle_precharges));
        check(dut.port[0].adapter.lost_words + dut.port[1].adapter.lost_words + dut.port[2].adapter.lost_words +
              dut.port[3].adapter.lost_words + dut.port[4].adapter.lost_words + dut.port[5].adapter.lost_words == 0,
              "no read word refused by a return FIFO");
        check(dut.port[0].adapter.wrong_kind + dut.port[1].adapter.wrong_kind + dut.port[2].adapter.wrong_kind +
              dut.port[3].adapter.wrong_kind + dut.port[4].adapter.wrong_kind + dut.port[5].adapter.wrong_kind == 0,
              "every request of a kind its port carries");
        check(refreshes > 100 && worst_refresh <= REFRESH_LIMIT,
              $sformatf("refresh interval, worst %0d cycles over %0d refreshes", worst_refresh, refreshes));
        check(mix_rows >= 70.0, $sformatf("row-heavy mix efficiency %0.1f%% of busy cycles", mix_rows));
        check(clear_only >= 80.0, $sformatf("clear port alone writes in %0.1f%% of busy cycles", clear_only));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    task automatic report_port(input int p, input int checked, input int errors, input int stray,
                               input int acked, input int started, input int probes);
        $display("port %0d: %0d words checked, %0d wrong, %0d stray, %0d writes acknowledged, %0d of %0d first-cycle probes",
                 p, checked, errors, stray, acked, probes, started);
        check(errors == 0, $sformatf("port %0d read data", p));
        check(stray == 0, $sformatf("port %0d nothing stray or stale", p));
        check(checked > 0 && (acked > 0 || p == 4), $sformatf("port %0d carried traffic", p));
        check(started > 0 && probes == started, $sformatf("port %0d access in the first cycle after each reset", p));
    endtask

    initial begin
        #(100ms);
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
