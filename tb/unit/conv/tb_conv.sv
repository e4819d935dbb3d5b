// Self-checking testbench of the conv unit
`timescale 1ns / 1ps
`default_nettype none

module tb_conv;

    parameter int VARIANT = 0;

    localparam int ROWS = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam int COLS = (VARIANT == 1) ? 320 : 256;
    localparam int BLOCKS = (VARIANT == 1) ? 3 : 2;
    localparam int OUT_ROWS = ROWS / 2;
    localparam int OUT_POS = COLS / 2;
    localparam int MAX_WORDS = 272 * 128 * 8;
    localparam int GRID_BASE = 'h400000;
    localparam int GRID_STRIDE = 'h140000;

    // clocks and resets
    logic conv_clk = 1'b0;
    logic pillar_clk = 1'b0;
    logic conv_rst = 1'b1;
    logic pillar_rst = 1'b1;

    always #5.556 conv_clk = ~conv_clk;
    always #7.143 pillar_clk = ~pillar_clk;

    // unit
    logic          enc_valid = 1'b0;
    wire           enc_ready;
    logic [1057:0] enc_data = '0;
    wire [1:0]     grid_held;
    wire           conv_accept;
    wire           conv_accept_bank;
    logic          reg_stb = 1'b0;
    logic          reg_we = 1'b0;
    logic [15:0]   reg_addr = '0;
    logic [31:0]   reg_wdata = '0;
    logic          reg_bank = 1'b0;
    wire           reg_ack;
    wire [31:0]    reg_rdata;
    wire           reg_err;
    wire           p4_req_valid;
    logic          p4_req_ready = 1'b0;
    wire           p4_req_write;
    wire [23:0]    p4_req_addr;
    wire [8:0]     p4_req_len;
    wire           p4_wdata_valid;
    wire [31:0]    p4_wdata;
    logic          p4_rdata_valid = 1'b0;
    wire           p4_rdata_ready;
    logic [31:0]   p4_rdata = '0;
    wire           hdr_valid;
    logic          hdr_ready = 1'b0;
    wire [512:0]   hdr_data;
    wire           px_valid;
    logic          px_ready = 1'b0;
    wire [31:0]    px_data;
    wire           px_end;

    conv #(.VARIANT(VARIANT)) dut (
        .conv_clk(conv_clk),
        .conv_rst(conv_rst),
        .pillar_clk(pillar_clk),
        .pillar_rst(pillar_rst),
        .enc_valid(enc_valid),
        .enc_ready(enc_ready),
        .enc_data(enc_data),
        .grid_held(grid_held),
        .conv_accept(conv_accept),
        .conv_accept_bank(conv_accept_bank),
        .reg_stb(reg_stb),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_bank(reg_bank),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_err(reg_err),
        .p4_req_valid(p4_req_valid),
        .p4_req_ready(p4_req_ready),
        .p4_req_write(p4_req_write),
        .p4_req_addr(p4_req_addr),
        .p4_req_len(p4_req_len),
        .p4_wdata_valid(p4_wdata_valid),
        .p4_wdata_ready(1'b1),
        .p4_wdata(p4_wdata),
        .p4_rdata_valid(p4_rdata_valid),
        .p4_rdata_ready(p4_rdata_ready),
        .p4_rdata(p4_rdata),
        .p4_wack(1'b0),
        .hdr_valid(hdr_valid),
        .hdr_ready(hdr_ready),
        .hdr_data(hdr_data),
        .px_valid(px_valid),
        .px_ready(px_ready),
        .px_data(px_data),
        .px_end(px_end)
    );

    // results
    int passed = 0;
    int failed = 0;
    int errors_shown = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    // case files
    string case_dir;
    int    sweep_count;
    int    plan_bank [0:7];
    int    plan_buf [0:7];
    int    plan_abort [0:7];
    int    plan_words [0:7];
    int    plan_computed [0:7];
    logic [31:0]   params [0:9312];
    logic [31:0]   expect_words [0:MAX_WORDS-1];
    logic [1057:0] descriptor [0:0];
    logic [31:0]   sdram [0:2*GRID_STRIDE-1];

    // stall settings
    int stall_px = 4;
    int stall_sdram = 4;

    // SDRAM port 4 responder, dropping everything on a reset of conv
    int unsigned request_addr [$];
    longint      request_due [$];
    longint      cycle = 0;
    int unsigned burst_addr;
    int          burst_left = 0;
    bit [ROWS-1:0] sweep_rows;
    int          current_buf = 0;
    int          bad_requests = 0;
    int          requests = 0;

    always @(posedge conv_clk) begin
        cycle <= cycle + 1;
        if (conv_rst) begin
            request_addr.delete();
            request_due.delete();
            burst_left <= 0;
            p4_rdata_valid <= 1'b0;
            p4_req_ready <= 1'b0;
        end else begin
            p4_req_ready <= (stall_sdram == 0) || ($urandom % stall_sdram != 0);
            if (p4_req_valid && p4_req_ready) begin
                int unsigned offset;
                int row;
                offset = p4_req_addr - GRID_BASE - GRID_STRIDE * current_buf;
                row = offset / (COLS * 8);
                requests++;
                if (p4_req_write || p4_req_len != 9'd256 || (offset % 256) != 0 ||
                    row >= ROWS || !sweep_rows[row]) begin
                    bad_requests++;
                    if (bad_requests < 5)
                        $display("bad request: addr %h len %0d write %0d", p4_req_addr, p4_req_len, p4_req_write);
                end
                request_addr.push_back(p4_req_addr);
                request_due.push_back(cycle + 12 + $urandom % 20);
            end

            if (p4_rdata_valid && p4_rdata_ready)
                p4_rdata_valid <= 1'b0;
            if (burst_left == 0 && request_addr.size() != 0 && cycle >= request_due[0]) begin
                burst_addr <= request_addr.pop_front() - GRID_BASE;
                void'(request_due.pop_front());
                burst_left <= 256;
            end else if (burst_left != 0 && (!p4_rdata_valid || p4_rdata_ready) &&
                         ((stall_sdram == 0) || ($urandom % stall_sdram != 0))) begin
                p4_rdata_valid <= 1'b1;
                p4_rdata <= sdram[burst_addr];
                burst_addr <= burst_addr + 1;
                burst_left <= burst_left - 1;
            end
        end
    end

    // Reset quiet check. The unit's parts take their own copy of conv_rst, so
    // its valids must be low from the third sampled cycle of a reset on.
    int reset_age = 0;
    int reset_quiet_from = 3;
    int reset_leaks = 0;

    always @(posedge conv_clk) begin
        reset_age <= conv_rst ? reset_age + 1 : 0;
        if (conv_rst && reset_age + 1 >= reset_quiet_from && (hdr_valid || px_valid || p4_req_valid || conv_accept)) begin
            reset_leaks++;
            if (reset_leaks < 5)
                $display("valid in reset cycle %0d: hdr %0d px %0d req %0d accept %0d",
                         reset_age + 1, hdr_valid, px_valid, p4_req_valid, conv_accept);
        end
    end

    // output monitor
    int     words_seen = 0;
    int     mismatches = 0;
    int     ends_seen = 0;
    int     headers_seen = 0;
    logic [512:0] header_seen;
    int     accepts_seen = 0;
    int     accept_bank_seen = 0;
    int     done_seen = 0;
    int     done_buf_seen = 0;
    longint busy_steps = 0;
    longint sweep_cycles = 0;
    bit     in_sweep = 1'b0;

    always @(posedge conv_clk) begin
        if (conv_rst) begin
            px_ready <= 1'b0;
            hdr_ready <= 1'b0;
        end else begin
            px_ready <= (stall_px == 0) || ($urandom % stall_px != 0);
            hdr_ready <= ($urandom % 3 == 0);
        end

        if (hdr_valid && hdr_ready) begin
            headers_seen++;
            header_seen = hdr_data;
        end

        if (px_valid && px_ready) begin
            if (px_end) begin
                ends_seen++;
                in_sweep = 1'b0;
            end else begin
                if (words_seen >= MAX_WORDS || px_data !== expect_words[words_seen]) begin
                    mismatches++;
                    if (errors_shown < 10) begin
                        errors_shown++;
                        $display("mismatch at word %0d (row %0d position %0d channel %0d): got %h expected %h",
                                 words_seen, words_seen / (OUT_POS * 8), (words_seen / 8) % OUT_POS,
                                 4 * (words_seen % 8), px_data,
                                 words_seen < MAX_WORDS ? expect_words[words_seen] : 32'hx);
                    end
                end
                words_seen++;
            end
        end

        if (conv_accept) begin
            accepts_seen++;
            accept_bank_seen = conv_accept_bank;
            in_sweep = 1'b1;
        end

        if (in_sweep) begin
            sweep_cycles++;
            if (dut.step_valid)
                busy_steps++;
        end
    end

    // Every take loads all four row bitmaps in the next cycle, no load lands
    // while a sweep is running, and the word does not change under a load.
    // Sampled on falling edges, when every level of the cycle has settled.
    int            load_faults = 0;
    bit            take_before = 1'b0;
    bit            busy_before = 1'b0;
    logic [1057:0] word_before;
    wire  [3:0]    bitmap_loads = {dut.loader.issue_bitmap.chunk[0].load, dut.loader.write_bitmap.chunk[0].load,
                                   dut.seq.skip_bitmap.chunk[0].load, dut.out.skip_bitmap.chunk[0].load};

    always @(negedge conv_clk) begin
        if (take_before && bitmap_loads != 4'hf)
            load_faults++;
        if (bitmap_loads != 4'h0 && (busy_before || dut.sweep_data != word_before))
            load_faults++;
        take_before = dut.take;
        busy_before = dut.busy;
        word_before = dut.sweep_data;
    end

    // a release is a fall of the buffer's held level
    logic [1:0] held_before = 2'b00;

    always @(posedge pillar_clk) begin
        held_before <= grid_held;
        for (int b = 0; b < 2; b++)
            if (held_before[b] && !grid_held[b]) begin
                done_seen++;
                done_buf_seen = b;
            end
    end

    // Register access, one at a time as the shell sends them. The testbench
    // drives and samples on falling edges to stay clear of the unit's edges.
    task automatic reg_access(input bit write, input [15:0] addr, input [31:0] wdata, input bit bank,
                              output logic [31:0] rdata, output bit err, output bit timeout);
        int waited;
        @(negedge conv_clk);
        reg_stb = 1'b1;
        reg_we = write;
        reg_addr = addr;
        reg_wdata = wdata;
        reg_bank = bank;
        @(negedge conv_clk);
        reg_stb = 1'b0;
        waited = 1;
        while (!reg_ack && waited < 17) begin
            @(negedge conv_clk);
            waited++;
        end
        timeout = !reg_ack;
        rdata = reg_rdata;
        err = reg_err;
    endtask

    function automatic [15:0] param_addr(input int n);
        if (n < 9216)
            return 16'h4000 + 16'(n);
        else if (n < 9312)
            return 16'h6400 + 16'((n - 9216) / 32 * 32) + 16'((n - 9216) % 32);
        else
            return 16'h6460;
    endfunction

    function automatic [31:0] param_readback(input int n, input [31:0] word);
        if (n < 9216)
            return {{24{word[7]}}, word[7:0]};
        else if (n < 9248)
            return {{8{word[23]}}, word[23:0]};
        else if (n < 9280)
            return {16'd0, word[15:0]};
        else if (n < 9312)
            return {26'd0, word[5:0]};
        else
            return {24'd0, word[7:0]};
    endfunction

    task automatic load_params(input int sweep, input int bank);
        logic [31:0] rdata;
        bit err, timeout;
        int bad_writes, bad_reads, n;
        $readmemh($sformatf("%s/params%0d.hex", case_dir, sweep), params);
        bad_writes = 0;
        for (n = 0; n < 9313; n++) begin
            reg_access(1'b1, param_addr(n), params[n], bank[0], rdata, err, timeout);
            if (err || timeout)
                bad_writes++;
        end
        check(bad_writes == 0, $sformatf("sweep %0d: %0d parameter writes failed", sweep, bad_writes));

        // read back the tables and a spread of weights
        bad_reads = 0;
        for (n = 0; n < 9313; n = n + ((n < 9216) ? 97 : 1)) begin
            reg_access(1'b0, param_addr(n), 32'd0, bank[0], rdata, err, timeout);
            if (err || timeout || rdata !== param_readback(n, params[n])) begin
                bad_reads++;
                if (bad_reads < 4)
                    $display("readback %h: got %h expected %h", param_addr(n), rdata, param_readback(n, params[n]));
            end
        end
        check(bad_reads == 0, $sformatf("sweep %0d: %0d parameter reads wrong", sweep, bad_reads));
    endtask

    task automatic check_bad_addresses();
        logic [31:0] rdata;
        bit err, timeout;
        int misses;
        logic [15:0] bad [0:4];
        bad[0] = 16'h6461;
        bad[1] = 16'h647F;
        bad[2] = 16'h6480;
        bad[3] = 16'h7FFF;
        bad[4] = 16'h6500;
        misses = 0;
        for (int n = 0; n < 5; n++) begin
            reg_access(1'b0, bad[n], 32'd0, 1'b0, rdata, err, timeout);
            if (!err || timeout)
                misses++;
        end
        check(misses == 0, $sformatf("%0d unlisted addresses answered without error", misses));
    endtask

    task automatic load_sdram(input int sweep, input int grid_buf);
        int base;
        base = GRID_STRIDE * grid_buf;
        for (int n = 0; n < GRID_STRIDE; n++)
            sdram[base + n] = $urandom;
        $readmemh($sformatf("%s/sdram%0d.hex", case_dir, sweep), sdram);
    endtask

    // A unit that never takes the next sweep ends the run as a failure.
    task automatic send_sweep(input int sweep);
        int waited;
        @(negedge pillar_clk);
        enc_valid = 1'b1;
        enc_data = descriptor[0];
        waited = 0;
        while (!enc_ready) begin
            @(negedge pillar_clk);
            waited++;
            if (waited == 2000000) begin
                check(1'b0, $sformatf("sweep %0d: not taken within %0d cycles", sweep, waited));
                $display("%0d passed, %0d failed", passed, failed);
                $finish;
            end
        end
        @(negedge pillar_clk);
        enc_valid = 1'b0;
    endtask

    initial begin
        int file, status, limit, accepts_before, done_before, ends_before, waited;
        int bank, grid_buf, abort, cut_at;
        logic [31:0] rdata;
        bit err, timeout;

        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("FAIL: no +case= directory");
            $display("0 passed, 1 failed");
            $finish;
        end
        void'($value$plusargs("stall_px=%d", stall_px));
        void'($value$plusargs("stall_sdram=%d", stall_sdram));
        void'($value$plusargs("reset_quiet_from=%d", reset_quiet_from));

        file = $fopen($sformatf("%s/plan.txt", case_dir), "r");
        if (file == 0) begin
            $display("FAIL: no plan in %s", case_dir);
            $display("0 passed, 1 failed");
            $finish;
        end
        status = $fscanf(file, "%d\n", sweep_count);
        for (int s = 0; s < sweep_count; s++)
            status = $fscanf(file, "%d %d %d %d %d\n", plan_bank[s], plan_buf[s], plan_abort[s],
                             plan_words[s], plan_computed[s]);
        $fclose(file);

        repeat (20) @(posedge conv_clk);
        pillar_rst <= 1'b0;
        conv_rst <= 1'b0;
        repeat (40) @(posedge conv_clk);

        check_bad_addresses();

        for (int s = 0; s < sweep_count; s++) begin
            bank = plan_bank[s];
            grid_buf = plan_buf[s];
            abort = plan_abort[s];
            load_params(s, bank);
            load_sdram(s, grid_buf);
            $readmemh($sformatf("%s/expect%0d.hex", case_dir, s), expect_words);
            $readmemh($sformatf("%s/desc%0d.hex", case_dir, s), descriptor);
            current_buf = grid_buf;
            sweep_rows = descriptor[0][514 +: ROWS];

            words_seen = 0;
            mismatches = 0;
            busy_steps = 0;
            sweep_cycles = 0;
            accepts_before = accepts_seen;
            done_before = done_seen;
            ends_before = ends_seen;
            bad_requests = 0;
            load_faults = 0;
            requests = 0;
            cut_at = plan_words[s] / 3;

            send_sweep(s);

            limit = plan_computed[s] * BLOCKS * 9300 * (stall_sdram > 0 ? 2 : 1) +
                    plan_words[s] * (stall_px > 0 ? 3 : 1) + 200000;
            waited = 0;
            while (ends_seen == ends_before && waited < limit && !(abort && words_seen >= cut_at)) begin
                @(posedge conv_clk);
                waited++;
            end

            if (abort) begin
                // reset of conv in mid-sweep, then a register read in the first cycle after it
                check(words_seen >= cut_at, $sformatf("sweep %0d: stalled before the reset point", s));
                conv_rst <= 1'b1;
                repeat (20) @(posedge conv_clk);
                conv_rst <= 1'b0;
                reg_access(1'b0, 16'h6460, 32'd0, bank[0], rdata, err, timeout);
                check(!err && !timeout && rdata == {24'd0, params[9312][7:0]},
                      $sformatf("sweep %0d: register read right after the reset", s));
                repeat (200) @(posedge pillar_clk);
                check(mismatches == 0, $sformatf("sweep %0d: %0d words before the reset differ", s, mismatches));
                check(ends_seen == ends_before, $sformatf("sweep %0d: end beat after a reset", s));
                check(done_seen == done_before + 1 && done_buf_seen == grid_buf,
                      $sformatf("sweep %0d: grid buffer not released after the reset", s));
                check(bad_requests == 0, $sformatf("sweep %0d: %0d bad SDRAM requests", s, bad_requests));
                $display("sweep %0d: cut by a reset after %0d words", s, words_seen);
                continue;
            end

            repeat (20) @(posedge pillar_clk);
            check(ends_seen == ends_before + 1, $sformatf("sweep %0d: no end beat within %0d cycles", s, limit));
            check(words_seen == plan_words[s], $sformatf("sweep %0d: %0d words, expected %0d", s, words_seen, plan_words[s]));
            check(mismatches == 0, $sformatf("sweep %0d: %0d words differ", s, mismatches));
            check(header_seen == descriptor[0][512:0], $sformatf("sweep %0d: header differs", s));
            check(accepts_seen == accepts_before + 1 && accept_bank_seen == bank,
                  $sformatf("sweep %0d: accept event missing or wrong bank", s));
            check(done_seen == done_before + 1 && done_buf_seen == grid_buf,
                  $sformatf("sweep %0d: grid buffer release missing or wrong", s));
            check(bad_requests == 0, $sformatf("sweep %0d: %0d bad SDRAM requests", s, bad_requests));
            check(load_faults == 0, $sformatf("sweep %0d: %0d bitmap loads out of place", s, load_faults));
            $display("sweep %0d: %0d words, %0d computed rows, %0d requests, %0d cycles, %0d array steps (%0.2f%%)",
                     s, words_seen, plan_computed[s], requests, sweep_cycles, busy_steps,
                     100.0 * busy_steps / sweep_cycles);
        end

        check(reset_leaks == 0, $sformatf("%0d valid cycles inside a reset", reset_leaks));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
