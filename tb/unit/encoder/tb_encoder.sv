// Encoder unit testbench: port 3 responder, builder stubs, grid stub, golden comparison
`timescale 1ns/1ps
`default_nettype none

module tb_encoder;
    parameter int VARIANT = 0;

    localparam int COLS = (VARIANT == 1) ? 320 : 256;
    localparam int GRID_BASE = 'h400000;
    localparam int GRID_STRIDE = 'h140000;
    localparam int MAP_BASE = 'h280000;

    bit clk = 0;
    always #7 clk = ~clk;
    bit rst = 1;

    // Register bus
    logic        reg_stb = 0, reg_we = 0, reg_bank = 0;
    logic [15:0] reg_addr = 0;
    logic [31:0] reg_wdata = 0;
    wire         reg_ack, reg_err;
    wire  [31:0] reg_rdata;

    logic [95:0]  roi_b0 = 0, roi_b1 = 0;
    logic         sweep_valid = 0;
    wire          sweep_ready;
    logic [255:0] sweep_data = 0;
    logic         done0_valid = 0, done1_valid = 0;
    wire          done0_ready, done1_ready;
    logic [127:0] done0_data = 0, done1_data = 0;
    logic [63:0]  done0_drop = 0, done1_drop = 0;

    wire        cnt0_rd_set, cnt1_rd_set, bm0_rd_set, bm1_rd_set;
    wire [12:0] cnt0_rd_addr, cnt1_rd_addr, bm0_rd_addr, bm1_rd_addr;
    logic [5:0] cnt0_q1, cnt0_q2, cnt1_q1, cnt1_q2;
    logic [31:0] bm0_q1, bm0_q2, bm1_q1, bm1_q2;

    wire        release0, release0_set, release1, release1_set;
    wire        grid_take, row_mark, row_mark_buf, grid_handoff, grid_handoff_buf;
    wire [9:0]  row_mark_row;
    logic       grid_ready = 0, grid_buf = 0;
    logic [543:0] grid_rows [0:1];

    wire        p3_req_valid, p3_req_write;
    logic       p3_req_ready = 0;
    wire [23:0] p3_req_addr;
    wire [8:0]  p3_req_len;
    wire        p3_wdata_valid;
    logic       p3_wdata_ready = 0;
    wire [31:0] p3_wdata;
    logic       p3_rdata_valid = 0;
    wire        p3_rdata_ready;
    logic [31:0] p3_rdata = 0;
    logic       p3_wack = 0;

    wire          conv_valid;
    logic         conv_ready = 0;
    wire [1057:0] conv_data;

    encoder #(.VARIANT(VARIANT)) dut (
        .clk(clk), .rst(rst),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_bank(reg_bank), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err),
        .roi_b0(roi_b0), .roi_b1(roi_b1),
        .sweep_valid(sweep_valid), .sweep_ready(sweep_ready), .sweep_data(sweep_data),
        .done0_valid(done0_valid), .done0_ready(done0_ready), .done0_data(done0_data),
        .done0_drop(done0_drop),
        .done1_valid(done1_valid), .done1_ready(done1_ready), .done1_data(done1_data),
        .done1_drop(done1_drop),
        .cnt0_rd_set(cnt0_rd_set), .cnt0_rd_addr(cnt0_rd_addr), .cnt0_rd_data(cnt0_q2),
        .cnt1_rd_set(cnt1_rd_set), .cnt1_rd_addr(cnt1_rd_addr), .cnt1_rd_data(cnt1_q2),
        .bm0_rd_set(bm0_rd_set), .bm0_rd_addr(bm0_rd_addr), .bm0_rd_data(bm0_q2),
        .bm1_rd_set(bm1_rd_set), .bm1_rd_addr(bm1_rd_addr), .bm1_rd_data(bm1_q2),
        .release0(release0), .release0_set(release0_set),
        .release1(release1), .release1_set(release1_set),
        .grid_take(grid_take), .grid_ready(grid_ready), .grid_buf(grid_buf),
        .row_mark(row_mark), .row_mark_buf(row_mark_buf), .row_mark_row(row_mark_row),
        .grid_rows0(grid_rows[0]), .grid_rows1(grid_rows[1]),
        .grid_handoff(grid_handoff), .grid_handoff_buf(grid_handoff_buf),
        .p3_req_valid(p3_req_valid), .p3_req_ready(p3_req_ready), .p3_req_write(p3_req_write),
        .p3_req_addr(p3_req_addr), .p3_req_len(p3_req_len),
        .p3_wdata_valid(p3_wdata_valid), .p3_wdata_ready(p3_wdata_ready), .p3_wdata(p3_wdata),
        .p3_rdata_valid(p3_rdata_valid), .p3_rdata_ready(p3_rdata_ready), .p3_rdata(p3_rdata),
        .p3_wack(p3_wack),
        .conv_valid(conv_valid), .conv_ready(conv_ready), .conv_data(conv_data));

    // Shadow SDRAM, builder tables and grid
    bit [31:0] mem [int];
    bit [31:0] grid_mem [int];
    bit [5:0]  counts [int];
    bit [31:0] bitmaps [int];
    int        errors = 0;
    bit        trace = 0;
    int        stall_percent = 30;
    longint    max_cycles = 0;

    // Present heads and their sets for the sweep in flight
    bit        used_present [0:1];
    bit        used_set [0:1];
    int        current_buf = 0;

    function automatic bit [31:0] read_word(int addr);
        if (addr >= GRID_BASE) begin
            $display("ERROR: read of grid address %h", addr);
            errors++;
            return 0;
        end
        if (mem.exists(addr))
            return mem[addr];
        if (addr >= MAP_BASE && addr < 'h380000)
            return 0;
        return 32'hBAD00000 | (addr & 'hffff);
    endfunction

    function automatic void write_word(int addr, bit [31:0] data);
        int region;
        if (addr >= GRID_BASE + GRID_STRIDE * current_buf &&
            addr < GRID_BASE + GRID_STRIDE * (current_buf + 1)) begin
            if (grid_mem.exists(addr)) begin
                $display("ERROR: grid word %h written twice", addr);
                errors++;
            end
            grid_mem[addr] = data;
            return;
        end
        if (addr >= MAP_BASE && addr < 'h380000) begin
            region = (addr - MAP_BASE) / 'h40000;
            if (!(used_present[region / 2] && used_set[region / 2] == region % 2)) begin
                $display("ERROR: map clear %h outside the sweep's sets", addr);
                errors++;
            end
            if (data != 0) begin
                $display("ERROR: map write %h of non-zero %h", addr, data);
                errors++;
            end
            mem[addr] = data;
            return;
        end
        $display("ERROR: write to %h outside the grid buffer and maps", addr);
        errors++;
    endfunction

    // Builder read ports, two-cycle latency
    function automatic int count_key(int head, int set, int addr);
        return (head << 15) | (set << 14) | addr;
    endfunction

    always @(posedge clk) begin
        cnt0_q1 <= counts.exists(count_key(0, cnt0_rd_set, cnt0_rd_addr)) ?
                   counts[count_key(0, cnt0_rd_set, cnt0_rd_addr)] : 6'h2a;
        cnt1_q1 <= counts.exists(count_key(1, cnt1_rd_set, cnt1_rd_addr)) ?
                   counts[count_key(1, cnt1_rd_set, cnt1_rd_addr)] : 6'h2a;
        bm0_q1 <= bitmaps.exists(count_key(0, bm0_rd_set, bm0_rd_addr)) ?
                  bitmaps[count_key(0, bm0_rd_set, bm0_rd_addr)] : 0;
        bm1_q1 <= bitmaps.exists(count_key(1, bm1_rd_set, bm1_rd_addr)) ?
                  bitmaps[count_key(1, bm1_rd_set, bm1_rd_addr)] : 0;
        cnt0_q2 <= cnt0_q1;
        cnt1_q2 <= cnt1_q1;
        bm0_q2 <= bm0_q1;
        bm1_q2 <= bm1_q1;
    end

    // Port 3 responder, strictly in order
    typedef struct { bit write; int addr; int len; } request_t;
    request_t  requests [$];
    bit [31:0] write_data [$];
    int        ack_due [$];
    longint    cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (p3_req_valid && p3_req_ready) begin
            request_t r;
            r.write = p3_req_write;
            r.addr = p3_req_addr;
            r.len = p3_req_len;
            if (r.len < 1 || r.len > 256 || (r.addr % 512) + r.len > 512) begin
                $display("ERROR: bad request addr %h len %0d", r.addr, r.len);
                errors++;
            end
            requests.push_back(r);
        end
        if (p3_wdata_valid && p3_wdata_ready)
            write_data.push_back(p3_wdata);
        p3_req_ready <= ($urandom % 100) >= stall_percent;
        p3_wdata_ready <= ($urandom % 100) >= stall_percent;
    end

    always @(posedge clk) begin
        p3_wack <= 0;
        if (ack_due.size() > 0 && ack_due[0] <= cycle) begin
            void'(ack_due.pop_front());
            p3_wack <= 1;
        end
    end

    initial begin
        request_t r;
        forever begin
            @(negedge clk);
            if (requests.size() == 0)
                continue;
            r = requests.pop_front();
            if (r.write) begin
                while (write_data.size() < r.len)
                    @(negedge clk);
                for (int i = 0; i < r.len; i++)
                    write_word(r.addr + i, write_data.pop_front());
                ack_due.push_back(cycle + 2 + $urandom % 6);
            end else begin
                repeat (2 + $urandom % 8) @(negedge clk);
                for (int i = 0; i < r.len; i++) begin
                    while (($urandom % 100) < stall_percent / 2) begin
                        p3_rdata_valid <= 0;
                        @(negedge clk);
                    end
                    p3_rdata_valid <= 1;
                    p3_rdata <= read_word(r.addr + i);
                    @(negedge clk);
                    if (!p3_rdata_ready) begin
                        $display("ERROR: read data refused");
                        errors++;
                    end
                end
                p3_rdata_valid <= 0;
            end
        end
    end

    // Grid buffer stub
    always @(posedge clk) begin
        if (grid_take) begin
            if (!grid_ready) begin
                $display("ERROR: grid taken while none was ready");
                errors++;
            end
            grid_ready <= 0;
            grid_rows[grid_buf] <= '0;
            grid_mem.delete();
        end
        if (row_mark) begin
            if (row_mark_buf != grid_buf) begin
                $display("ERROR: row mark for buffer %0d", row_mark_buf);
                errors++;
            end
            grid_rows[row_mark_buf][row_mark_row] <= 1'b1;
        end
    end

    // Release pulses
    int release_seen [0:1];
    bit release_set [0:1];
    always @(posedge clk) begin
        if (trace && dut.desc_push)
            $display("%0d: desc phase %0d id %0d id1 %0d n0 %0d t1 %0d row %0d col %0d", cycle, dut.join_phase, dut.join_id, dut.join_id1,
                     dut.join_count0, dut.join_take1, dut.join_row, dut.join_col);
        if (trace && dut.map_pop)
            $display("%0d: map %h", cycle, dut.map_head);
        if (trace && dut.centroid_pop)
            $display("%0d: pillar row %0d col %0d n %0d c %0d %0d %0d px %0d py %0d", cycle, dut.centroid_row, dut.centroid_col,
                     dut.centroid_head[72:67], $signed(dut.centroid_head[15:0]), $signed(dut.centroid_head[31:16]), $signed(dut.centroid_head[47:32]),
                     dut.issue_px, dut.issue_py);
        if (trace && (release0 || release1)) $display("%0d: release %b %b", cycle, release0, release1);
        if (release0) begin
            release_seen[0]++;
            release_set[0] = release0_set;
        end
        if (release1) begin
            release_seen[1]++;
            release_set[1] = release1_set;
        end
    end

    // Register access
    task automatic reg_access(input bit we, input int addr, input bit [31:0] data, input bit bank,
                              output bit [31:0] rdata, output bit err);
        int waited;
        @(negedge clk);
        reg_stb <= 1;
        reg_we <= we;
        reg_addr <= addr[15:0];
        reg_wdata <= data;
        reg_bank <= bank;
        @(negedge clk);
        reg_stb <= 0;
        waited = 1;
        while (!reg_ack) begin
            @(negedge clk);
            waited++;
            if (waited > 16) begin
                $display("ERROR: no register ack for %h", addr);
                errors++;
                break;
            end
        end
        rdata = reg_rdata;
        err = reg_err;
    endtask

    int passed = 0, failed = 0;

    // watchdog: a case that stops handing sweeps over ends as a failure
    longint last_progress = 0;

    always @(posedge clk) begin
        if ((sweep_valid && sweep_ready) || (conv_valid && conv_ready))
            last_progress <= cycle;
        if (cycle - last_progress > 8000000) begin
            $display("ERROR: no sweep taken or handed over for 8000000 cycles");
            $display("%0d passed, %0d failed", passed, failed + 1);
            $finish;
        end
    end

    // Progress trace for debugging a stuck sweep
    always @(posedge clk) begin
        if (trace && cycle % 2000 == 0)
            $display("%0d: sv %0d sr %0d main %0d lookup %0d/%0d items %0d join %0d enc %0d scat %0d issue %0d req %0d wr %0d clr %0d",
                     cycle, sweep_valid, sweep_ready, dut.main_state, dut.lookup_state, dut.lookup_phase, dut.lookup_items,
                     dut.join_state, dut.pillars_encoded, dut.pillars_scattered, dut.issue_state,
                     requests.size(), dut.writes_open, dut.clear_level);
    end

    task automatic register_test();
        bit [31:0] rdata;
        bit err;
        int errors_at_start = errors;
        int bad [4] = '{'h1320, 'h1461, 'h14ff, 'h1300 + 'h20};
        reg_access(1, 'h1205, 32'hffffff85, 1, rdata, err);
        reg_access(1, 'h1401, 32'h00800001, 1, rdata, err);
        reg_access(1, 'h1422, 32'h0001ffff, 1, rdata, err);
        reg_access(1, 'h1443, 32'h000000e7, 1, rdata, err);
        reg_access(1, 'h1460, 32'h000001fe, 1, rdata, err);
        reg_access(0, 'h1205, 0, 1, rdata, err);
        if (rdata != 32'hffffff85 || err) begin $display("ERROR: weight readback %h", rdata); errors++; end
        reg_access(0, 'h1401, 0, 1, rdata, err);
        if (rdata != 32'hff800001 || err) begin $display("ERROR: bias readback %h", rdata); errors++; end
        reg_access(0, 'h1422, 0, 1, rdata, err);
        if (rdata != 32'h0000ffff || err) begin $display("ERROR: mult readback %h", rdata); errors++; end
        reg_access(0, 'h1443, 0, 1, rdata, err);
        if (rdata != 32'h00000027 || err) begin $display("ERROR: shift readback %h", rdata); errors++; end
        reg_access(0, 'h1460, 0, 1, rdata, err);
        if (rdata != 32'h000000fe || err) begin $display("ERROR: zp readback %h", rdata); errors++; end
        reg_access(0, 'h1205, 0, 0, rdata, err);
        if (rdata == 32'hffffff85) begin $display("ERROR: banks not separate"); errors++; end
        // a read in the cycle after a write's ack
        reg_access(1, 'h1441, 32'h00000011, 0, rdata, err);
        reg_access(0, 'h1441, 0, 0, rdata, err);
        if (rdata != 32'h00000011 || err) begin $display("ERROR: read after write %h", rdata); errors++; end
        foreach (bad[i]) begin
            reg_access(0, bad[i], 0, 0, rdata, err);
            if (!err) begin $display("ERROR: no error for %h", bad[i]); errors++; end
            reg_access(1, bad[i], 1, 0, rdata, err);
            if (!err) begin $display("ERROR: no error for write %h", bad[i]); errors++; end
        end
        if (errors == errors_at_start) passed++; else failed++;
        $display("register test: %s", errors == errors_at_start ? "pass" : "FAIL");
    endtask

    // Expected readback of every table word written, by bank and address
    bit [31:0] readback [int];
    int        setup_reads = 0;

    function automatic bit [31:0] readback_value(int a, bit [31:0] d);
        if (a >= 'h1200 && a < 'h1320) return {{24{d[7]}}, d[7:0]};
        if (a >= 'h1400 && a < 'h1420) return {{8{d[23]}}, d[23:0]};
        if (a >= 'h1420 && a < 'h1440) return {16'd0, d[15:0]};
        if (a >= 'h1440 && a < 'h1460) return {26'd0, d[5:0]};
        return {24'd0, d[7:0]};
    endfunction

    // Reads of the sweep's own bank while setup loads it, which share the
    // table ports with setup and stall it
    task automatic read_during_setup(bit bank);
        bit [31:0] rdata;
        bit err;
        int waited = 0;
        int n = 0;
        while (!dut.setup_active && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        foreach (readback[k]) begin
            if (k[16] != bank || $urandom % 4 != 0)
                continue;
            if (!dut.setup_active)
                break;
            reg_access(0, k & 'hffff, 0, bank, rdata, err);
            setup_reads++;
            if (err || rdata != readback[k]) begin
                $display("ERROR: read of %h during setup gave %h, expected %h", k & 'hffff, rdata,
                         readback[k]);
                errors++;
            end
            if (++n == 32)
                break;
        end
    endtask

    // One sweep from its file
    task automatic run_sweep(string path, int index);
        int fd, code, errors_at_start;
        string key;
        int a, d, b, h, s, w;
        bit [255:0] record;
        bit [127:0] done [0:1];
        bit [63:0] drop [0:1];
        bit present [0:1];
        bit [95:0] r0, r1;
        int gb;
        bit [31:0] expect_grid [int];
        bit [511:0] expect_header;
        bit [543:0] expect_rows;
        int expect_pillars, expect_points;
        bit [31:0] rdata;
        bit err;
        longint start, timeout;
        bit [31:0] tmp;
        int stale [$];

        errors_at_start = errors;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("ERROR: cannot open %s", path);
            errors++;
            failed++;
            return;
        end
        forever begin
            code = $fscanf(fd, "%s", key);
            if (code != 1 || key == "END")
                break;
            case (key)
                "W": begin
                    code = $fscanf(fd, "%h %h %h", a, d, b);
                    reg_access(1, a, d, b[0], rdata, err);
                    if (err) begin $display("ERROR: write %h refused", a); errors++; end
                    readback[b[0] << 16 | a] = readback_value(a, d);
                end
                "S": code = $fscanf(fd, "%h", record);
                "D0": code = $fscanf(fd, "%h %h %h", present[0], done[0], drop[0]);
                "D1": code = $fscanf(fd, "%h %h %h", present[1], done[1], drop[1]);
                "ROI": code = $fscanf(fd, "%h %h", r0, r1);
                "GB": code = $fscanf(fd, "%h", gb);
                "U": begin
                    code = $fscanf(fd, "%h %h", h, s);
                    // Collect first, because deleting inside foreach is not safe
                    stale.delete();
                    foreach (counts[k]) if ((k >> 14) == (h << 1 | s)) stale.push_back(k);
                    foreach (stale[i]) counts.delete(stale[i]);
                    stale.delete();
                    foreach (bitmaps[k]) if ((k >> 14) == (h << 1 | s)) stale.push_back(k);
                    foreach (stale[i]) bitmaps.delete(stale[i]);
                end
                "B": begin
                    code = $fscanf(fd, "%h %h %h %h", h, s, w, d);
                    bitmaps[count_key(h, s, w)] = d;
                end
                "C": begin
                    code = $fscanf(fd, "%h %h %h %h", h, s, a, d);
                    counts[count_key(h, s, a)] = d[5:0];
                end
                "M": begin
                    code = $fscanf(fd, "%h %h", a, d);
                    mem[a] = d;
                end
                "E": begin
                    code = $fscanf(fd, "%h %h", a, d);
                    expect_grid[a] = d;
                end
                "H": code = $fscanf(fd, "%h", expect_header);
                "RB": code = $fscanf(fd, "%h", expect_rows);
                "P": code = $fscanf(fd, "%h %h", expect_pillars, expect_points);
                default: begin
                    $display("ERROR: unknown line %s in %s", key, path);
                    errors++;
                end
            endcase
        end
        $fclose(fd);
        if (trace)
            $display("%0d: sweep %0d loaded", cycle, index);

        roi_b0 <= r0;
        roi_b1 <= r1;
        grid_buf <= gb[0];
        current_buf = gb;
        used_present[0] = record[25];
        used_present[1] = record[26];
        used_set[0] = done[0][0];
        used_set[1] = done[1][0];
        release_seen[0] = 0;
        release_seen[1] = 0;
        grid_ready <= 1;

        @(negedge clk);
        sweep_valid <= 1;
        sweep_data <= record;
        done0_valid <= present[0];
        done0_data <= done[0];
        done0_drop <= drop[0];
        done1_valid <= present[1];
        done1_data <= done[1];
        done1_drop <= drop[1];
        start = cycle;
        // Handshakes are sampled at the falling edge, away from the DUT's updates
        fork
            begin
                while (!sweep_ready) @(negedge clk);
                @(negedge clk);
                sweep_valid <= 0;
            end
            begin
                if (present[0]) begin
                    while (!done0_ready) @(negedge clk);
                    @(negedge clk);
                end
                done0_valid <= 0;
            end
            begin
                if (present[1]) begin
                    while (!done1_ready) @(negedge clk);
                    @(negedge clk);
                end
                done1_valid <= 0;
            end
        join
        read_during_setup(record[16]);

        timeout = 4000000;
        while (!conv_valid && timeout > 0) begin
            @(negedge clk);
            timeout--;
        end
        if (!conv_valid) begin
            $display("ERROR: sweep %0d never handed to conv", index);
            errors++;
        end else begin
            $display("sweep %0d: %0d pillars, %0d points, %0d cycles", index, expect_pillars,
                     expect_points, cycle - start);
            if (max_cycles > 0 && cycle - start > max_cycles) begin
                $display("ERROR: sweep took more than %0d cycles", max_cycles);
                errors++;
            end
            if (conv_data[511:0] != expect_header) begin
                $display("ERROR: header mismatch");
                for (int i = 0; i < 64; i++)
                    if (conv_data[8 * i +: 8] != expect_header[8 * i +: 8])
                        $display("  byte %0d: got %h expected %h", i, conv_data[8 * i +: 8],
                                 expect_header[8 * i +: 8]);
                errors++;
            end
            if (conv_data[512] != record[16] || conv_data[513] != gb[0]) begin
                $display("ERROR: bank or buffer bit");
                errors++;
            end
            if (conv_data[1057:514] != expect_rows || grid_rows[gb] != expect_rows) begin
                $display("ERROR: row bitmap mismatch");
                errors++;
            end
            if (grid_mem.size() != expect_grid.size()) begin
                $display("ERROR: %0d grid words written, %0d expected", grid_mem.size(),
                         expect_grid.size());
                errors++;
            end
            w = 0;
            foreach (expect_grid[k]) begin
                tmp = grid_mem.exists(k) ? grid_mem[k] : 32'hxxxxxxxx;
                if (!grid_mem.exists(k) || grid_mem[k] != expect_grid[k]) begin
                    if (w < 10)
                        $display("ERROR: grid %h cell %0d word %0d: got %h expected %h", k,
                                 (k - GRID_BASE - GRID_STRIDE * gb) / 8, k % 8, tmp, expect_grid[k]);
                    w++;
                end
            end
            if (w > 0) begin
                $display("ERROR: %0d grid words differ", w);
                errors++;
            end
            repeat ($urandom % 5) @(negedge clk);
            conv_ready = 1;
            #1;
            if (!grid_handoff || grid_handoff_buf != gb[0]) begin
                $display("ERROR: no grid hand-off pulse");
                errors++;
            end
            @(negedge clk);
            conv_ready = 0;
            @(negedge clk);
            for (int hh = 0; hh < 2; hh++) begin
                if (!used_present[hh])
                    continue;
                if (release_seen[hh] != 1 || release_set[hh] != used_set[hh]) begin
                    $display("ERROR: head %0d release %0d set %0d", hh, release_seen[hh], release_set[hh]);
                    errors++;
                end
                foreach (mem[k]) begin
                    if (k >= MAP_BASE + 'h40000 * (2 * hh + used_set[hh]) &&
                        k < MAP_BASE + 'h40000 * (2 * hh + used_set[hh] + 1) && mem[k] != 0) begin
                        $display("ERROR: map word %h left at %h", k, mem[k]);
                        errors++;
                        break;
                    end
                end
            end
        end
        if (errors == errors_at_start) passed++; else failed++;
        $display("sweep %0d: %s", index, errors == errors_at_start ? "pass" : "FAIL");
    endtask

    initial begin
        string dir;
        int fd, n, code;
        if (!$value$plusargs("dir=%s", dir))
            dir = ".";
        if ($value$plusargs("stall=%d", stall_percent))
            ;
        trace = $test$plusargs("trace");
        if ($value$plusargs("max_cycles=%d", max_cycles))
            ;
        grid_rows[0] = '0;
        grid_rows[1] = '0;
        repeat (20) @(posedge clk);
        rst <= 0;
        // Register access in the first cycle after reset
        register_test();
        fd = $fopen({dir, "/count.txt"}, "r");
        if (fd == 0) begin
            $display("ERROR: no cases in %s", dir);
            failed++;
        end else begin
            code = $fscanf(fd, "%d", n);
            $fclose(fd);
            for (int i = 0; i < n; i++)
                run_sweep($sformatf("%s/sweep%0d.txt", dir, i), i);
        end
        $display("register reads during setup: %0d", setup_reads);
        if (setup_reads == 0) begin
            $display("ERROR: no register read met a table setup");
            failed++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
