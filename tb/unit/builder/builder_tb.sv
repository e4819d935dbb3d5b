// Pillar builder against an integer model of the pillar rules
`timescale 1ns / 1ps

module builder_tb;

    parameter VARIANT  = 0;
    parameter HEAD     = 0;
    parameter SEED     = 1;
    parameter LAT_MIN  = 20;
    parameter LAT_MAX  = 40;
    parameter READY_PC = 70;

    localparam ROWS  = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam COLS  = (VARIANT == 1) ? 320 : 256;
    localparam WORDS = ROWS * COLS / 32;

    reg clk = 0;
    reg rst = 1;

    always #7 clk = !clk;

    // ------------------------------------------------------------------
    // device under test

    reg          work_valid = 0;
    wire         work_ready;
    reg  [1:0]   work_kind = 0;
    reg  [9:0]   work_slot = 0;
    reg  [7:0]   work_count = 0;
    reg          work_bank = 0;
    wire         slot_free;
    wire         done_valid;
    reg          done_ready = 0;
    wire [127:0] done_data;
    wire [63:0]  done_drop;
    reg          cnt_rd_set = 0;
    reg  [12:0]  cnt_rd_addr = 0;
    wire [5:0]   cnt_rd_data;
    reg          bm_rd_set = 0;
    reg  [12:0]  bm_rd_addr = 0;
    wire [31:0]  bm_rd_data;
    reg          release_pulse = 0;
    reg          release_set = 0;
    reg          maps_clean = 1;
    reg  [431:0] extrinsics = 0;
    reg  [191:0] roi = 0;

    wire         req_valid;
    reg          req_ready = 0;
    wire         req_write;
    wire [23:0]  req_addr;
    wire [8:0]   req_len;
    wire         wdata_valid;
    reg          wdata_ready = 0;
    wire [31:0]  wdata;
    reg          rdata_valid = 0;
    wire         rdata_ready;
    reg  [31:0]  rdata = 0;
    reg          wack = 0;

    builder #(.HEAD(HEAD), .VARIANT(VARIANT)) dut (
        .clk           (clk),
        .rst           (rst),
        .work_valid    (work_valid),
        .work_ready    (work_ready),
        .work_kind     (work_kind),
        .work_slot     (work_slot),
        .work_count    (work_count),
        .work_bank     (work_bank),
        .slot_free     (slot_free),
        .done_valid    (done_valid),
        .done_ready    (done_ready),
        .done_data     (done_data),
        .done_drop     (done_drop),
        .cnt_rd_set    (cnt_rd_set),
        .cnt_rd_addr   (cnt_rd_addr),
        .cnt_rd_data   (cnt_rd_data),
        .bm_rd_set     (bm_rd_set),
        .bm_rd_addr    (bm_rd_addr),
        .bm_rd_data    (bm_rd_data),
        .release_pulse (release_pulse),
        .release_set   (release_set),
        .maps_clean    (maps_clean),
        .extrinsics    (extrinsics),
        .roi           (roi),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_write     (req_write),
        .req_addr      (req_addr),
        .req_len       (req_len),
        .wdata_valid   (wdata_valid),
        .wdata_ready   (wdata_ready),
        .wdata         (wdata),
        .rdata_valid   (rdata_valid),
        .rdata_ready   (rdata_ready),
        .rdata         (rdata),
        .wack          (wack)
    );

    // ------------------------------------------------------------------
    // bookkeeping

    int passed = 0;
    int failed = 0;
    longint cycle = 0;

    task automatic check(input bit ok, input string what);
        if (ok) passed++;
        else begin
            failed++;
            if (failed < 30) $display("[%0d] MISMATCH %s", cycle, what);
        end
    endtask

    function automatic longint sext(input longint v, input int bits);
        longint m = longint'(1) << (bits - 1);
        v = v & ((longint'(1) << bits) - 1);
        return (v ^ m) - m;
    endfunction

    // address map of this head
    function automatic int ring_addr(input int slot);
        return 'h040000 * HEAD + 256 * slot;
    endfunction
    function automatic int map_addr(input int set, input int cell_no);
        return 'h280000 + 'h040000 * (2 * HEAD + set) + cell_no;
    endfunction
    function automatic int record_addr(input int set, input int id);
        return 'h380000 + 'h002000 * (2 * HEAD + set) + id;
    endfunction
    function automatic int slot_addr(input int set, input int id, input int k);
        return 'h080000 + 'h080000 * (2 * HEAD + set) + 64 * id + 2 * k;
    endfunction

    // region of an address: 0 ring, 1 slots, 2 map, 3 records, -1 other;
    // set is the buffer set of this head, or -1
    function automatic void region_of(input int a, output int region, output int set);
        region = -1;
        set = -1;
        if (a >= 'h040000 * HEAD && a < 'h040000 * HEAD + 'h40000) region = 0;
        for (int s = 0; s < 2; s++) begin
            if (a >= slot_addr(s, 0, 0) && a < slot_addr(s, 0, 0) + 'h80000) begin region = 1; set = s; end
            if (a >= map_addr(s, 0) && a < map_addr(s, 0) + ROWS * COLS) begin region = 2; set = s; end
            if (a >= record_addr(s, 0) && a < record_addr(s, 0) + 8192) begin region = 3; set = s; end
        end
    endfunction

    // ------------------------------------------------------------------
    // SDRAM port responder: in order, random ready, random read latency

    typedef struct { bit write; int addr; int len; } request_t;
    typedef struct { longint due; int data; } word_t;

    int       shadow [int];
    request_t requests [$];
    int       write_words [$];
    word_t    read_words [$];
    longint   wack_due [$];
    longint   last_read_due = 0;
    longint   last_wack_due = 0;
    int       write_log [2][int];
    int       write_requests [2];
    bit       set_owned [2];
    int       map_reads = 0;
    bit       slow_acks = 0;
    int       most_unacked = 0;

    function automatic int peek(input int a);
        int region, set;
        if (shadow.exists(a)) return shadow[a];
        region_of(a, region, set);
        return region == 2 ? 0 : (a * 32'h9E3779B1) ^ 32'h5A5A5A5A;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            requests.delete();
            write_words.delete();
            read_words.delete();
            wack_due.delete();
            rdata_valid <= 0;
            wack <= 0;
            req_ready <= 0;
            wdata_ready <= 0;
        end else begin
            if (req_valid && req_ready) begin
                request_t r;
                int region, set;
                r.write = req_write;
                r.addr  = req_addr;
                r.len   = req_len;
                check(r.len >= 1 && r.len <= 256 && (r.addr % 512) + r.len <= 512,
                      $sformatf("request length %0d at %h", r.len, r.addr));
                region_of(r.addr, region, set);
                if (r.write)
                    check(region >= 1 && set >= 0 && set_owned[set],
                          $sformatf("write to %h, region %0d set %0d not owned", r.addr, region, set));
                else
                    check(region == 0 || (region == 2 && set_owned[set]),
                          $sformatf("read of %h, region %0d set %0d", r.addr, region, set));
                requests.push_back(r);
            end
            if (wdata_valid && wdata_ready)
                write_words.push_back(wdata);
            if (rdata_valid && rdata_ready)
                void'(read_words.pop_front());

            if (requests.size() > 0) begin
                request_t r;
                r = requests[0];
                if (r.write && write_words.size() >= r.len) begin
                    int region, set;
                    longint due;
                    region_of(r.addr, region, set);
                    for (int k = 0; k < r.len; k++) begin
                        int w;
                        w = write_words.pop_front();
                        shadow[r.addr + k] = w;
                        if (set >= 0) write_log[set][r.addr + k] = w;
                    end
                    if (set >= 0) write_requests[set]++;
                    // Slow acknowledgements let thousands of writes stay unacknowledged.
                    if (slow_acks)
                        last_wack_due = (last_wack_due > cycle ? last_wack_due : cycle) + $urandom_range(1, 6);
                    else begin
                        due = cycle + $urandom_range(2, 12);
                        last_wack_due = due > last_wack_due ? due : last_wack_due + 1;
                    end
                    wack_due.push_back(last_wack_due);
                    void'(requests.pop_front());
                end else if (!r.write) begin
                    int region, set;
                    longint due;
                    due = cycle + $urandom_range(LAT_MIN, LAT_MAX);
                    region_of(r.addr, region, set);
                    if (region == 2) map_reads++;
                    if (due > last_read_due) last_read_due = due;
                    for (int k = 0; k < r.len; k++) begin
                        word_t w;
                        w.due  = last_read_due;
                        w.data = peek(r.addr + k);
                        read_words.push_back(w);
                    end
                    void'(requests.pop_front());
                end
            end

            if (wack_due.size() > most_unacked) most_unacked = wack_due.size();
            if (wack_due.size() > 0 && wack_due[0] <= cycle) begin
                void'(wack_due.pop_front());
                wack <= 1;
            end else
                wack <= 0;

            rdata_valid <= read_words.size() > 0 && read_words[0].due <= cycle;
            rdata       <= read_words.size() > 0 ? read_words[0].data : 0;
            req_ready   <= $urandom_range(0, 99) < READY_PC;
            wdata_ready <= $urandom_range(0, 99) < READY_PC;
        end
    end

    // ------------------------------------------------------------------
    // parameters: bank 0 is a unit rotation, so points can be placed on
    // exact cells; bank 1 rotates and scales

    longint ext_model [0:1][0:11];
    longint roi_model [0:1][0:5];

    task automatic set_parameters();
        longint xmin = -8000, ymin = -5000;
        longint r1 [9] = '{12000, -9000, 0, 9000, 12000, 0, 0, 0, 15000};
        for (int b = 0; b < 2; b++) begin
            roi_model[b][0] = xmin;
            roi_model[b][1] = xmin + 32 * ROWS + 100;
            roi_model[b][2] = ymin;
            roi_model[b][3] = ymin + 32 * COLS + 60;
            roi_model[b][4] = -500;
            roi_model[b][5] = 2000;
        end
        for (int k = 0; k < 9; k++) begin
            ext_model[0][k] = (k % 4 == 0) ? 16384 : 0;
            ext_model[1][k] = r1[k];
        end
        ext_model[0][9] = 30;
        ext_model[0][10] = -17;
        ext_model[0][11] = 5;
        ext_model[1][9] = -250;
        ext_model[1][10] = 123;
        ext_model[1][11] = -77;
        for (int b = 0; b < 2; b++) begin
            for (int k = 0; k < 12; k++)
                extrinsics[216 * b + 18 * k +: 18] = ext_model[b][k][17:0];
            for (int k = 0; k < 6; k++)
                roi[96 * b + 16 * k +: 16] = roi_model[b][k][15:0];
        end
    endtask

    // ------------------------------------------------------------------
    // model of the pillar rules

    typedef struct { int x; int y; int z; int r; } point_t;

    typedef struct {
        int received, in_roi, outside, full, limit, pillars;
        int set;
        int expect_log [int];
        int expect_requests;
        bit bitmap [int];
        int counts [int];
    } sweep_model_t;

    function automatic void transform(input int bank, input point_t p, output longint v [3],
                                      output bit in_roi, output bit in_grid, output int cell_no);
        longint q [3];
        longint row, col;
        q[0] = sext(p.x, 16);
        q[1] = sext(p.y, 16);
        q[2] = sext(p.z, 16);
        for (int i = 0; i < 3; i++) begin
            longint s = 8192;
            for (int j = 0; j < 3; j++)
                s += ext_model[bank][3 * i + j] * q[j];
            v[i] = (s >>> 14) + ext_model[bank][9 + i];
        end
        in_roi = v[0] >= roi_model[bank][0] && v[0] <= roi_model[bank][1] &&
                 v[1] >= roi_model[bank][2] && v[1] <= roi_model[bank][3] &&
                 v[2] >= roi_model[bank][4] && v[2] <= roi_model[bank][5];
        row = (v[0] - roi_model[bank][0]) >>> 5;
        col = (v[1] - roi_model[bank][2]) >>> 5;
        in_grid = in_roi && row < ROWS && col < COLS;
        cell_no = int'(row * COLS + col);
    endfunction

    function automatic void model_sweep(input int set, input int bank, input point_t points [$],
                                        ref sweep_model_t m);
        int cell_id [int];
        int slot_fill [int];
        int next_id = 0;
        m.received = points.size();
        m.in_roi = 0; m.outside = 0; m.full = 0; m.limit = 0;
        m.set = set;
        m.expect_requests = 0;
        m.expect_log.delete();
        m.bitmap.delete();
        m.counts.delete();
        foreach (points[n]) begin
            longint v [3];
            bit in_roi, in_grid;
            int cell_no, id;
            transform(bank, points[n], v, in_roi, in_grid, cell_no);
            if (!in_roi) continue;
            m.in_roi++;
            if (!in_grid) begin m.outside++; continue; end
            m.bitmap[cell_no] = 1;
            if (!cell_id.exists(cell_no)) begin
                if (next_id < 8192) begin
                    cell_id[cell_no] = next_id;
                    slot_fill[next_id] = 0;
                    m.expect_log[map_addr(set, cell_no)] = 32'h80000000 | next_id;
                    m.expect_log[record_addr(set, next_id)] = ((cell_no % COLS) << 16) | (cell_no / COLS);
                    m.expect_requests += 2;
                    next_id++;
                end else
                    cell_id[cell_no] = -1;
            end
            id = cell_id[cell_no];
            if (id < 0) begin m.limit++; continue; end
            if (slot_fill[id] == 32) begin m.full++; continue; end
            m.expect_log[slot_addr(set, id, slot_fill[id])] =
                int'({v[1][15:0], v[0][15:0]});
            m.expect_log[slot_addr(set, id, slot_fill[id]) + 1] =
                int'({8'd0, points[n].r[7:0], v[2][15:0]});
            m.expect_requests++;
            slot_fill[id]++;
        end
        m.pillars = next_id;
        foreach (slot_fill[id]) m.counts[id] = slot_fill[id];
    endfunction

    // ------------------------------------------------------------------
    // ring and work items

    int ring_next = 0;
    int ring_pending [$];

    always @(posedge clk) begin
        if (!rst && slot_free) begin
            int s;
            check(ring_pending.size() > 0, "slot freed with none outstanding");
            if (ring_pending.size() > 0) begin
                s = ring_pending.pop_front();
                // Poison the freed slot, so a late read of it shows up.
                for (int k = 0; k < 256; k++)
                    shadow[ring_addr(s) + k] = 32'hBAD0_0000 | k;
            end
        end
    end

    task automatic send_work(input int kind, input int slot, input int count, input int bank);
        @(negedge clk);
        work_valid = 1;
        work_kind  = kind[1:0];
        work_slot  = slot[9:0];
        work_count = count[7:0];
        work_bank  = bank[0];
        @(posedge clk);
        while (!work_ready) @(posedge clk);
        @(negedge clk);
        work_valid = 0;
        while ($urandom_range(0, 7) == 0) @(negedge clk);
    endtask

    task automatic send_packet(input point_t points [$], input bit discard);
        int slot;
        while (ring_pending.size() >= 1000) @(negedge clk);
        slot = ring_next;
        ring_next = (ring_next + 1) % 1024;
        foreach (points[n]) begin
            bit [7:0] ring_flags = 8'($urandom_range(0, 255));
            shadow[ring_addr(slot) + 2 * n]     = {points[n].y[15:0], points[n].x[15:0]};
            shadow[ring_addr(slot) + 2 * n + 1] = {ring_flags, points[n].r[7:0], points[n].z[15:0]};
        end
        ring_pending.push_back(slot);
        send_work(discard ? 1 : 0, slot, points.size(), 0);
    endtask

    // ------------------------------------------------------------------
    // scenes

    // head point that lands in the given cell_no of bank 0
    function automatic point_t at_cell(input int row, input int col, input int dx, input int dy);
        point_t p;
        p.x = int'(roi_model[0][0] + 32 * row + dx - ext_model[0][9]);
        p.y = int'(roi_model[0][2] + 32 * col + dy - ext_model[0][10]);
        p.z = int'($urandom_range(0, 1500) - 400 - ext_model[0][11]);
        p.r = $urandom_range(0, 255);
        return p;
    endfunction

    function automatic point_t random_at_cell(input int row, input int col);
        return at_cell(row, col, $urandom_range(0, 31), $urandom_range(0, 31));
    endfunction

    function automatic void scene_runs(ref point_t s [$]);
        s.delete();
        for (int n = 0; n < 45; n++) s.push_back(random_at_cell(3, 4));
        for (int k = 0; k < 30; k++) begin
            int row = $urandom_range(0, ROWS - 1), col = $urandom_range(0, COLS - 1);
            int run = $urandom_range(1, 40);
            for (int n = 0; n < run; n++) s.push_back(random_at_cell(row, col));
        end
    endfunction

    // X, Y, X at distances 1 to 6: the forwarding covers three points, so
    // distance 4 is the first to read the RAM alone. Each distance runs once
    // with all its cells in one bitmap word and once with cells anywhere,
    // and 80 points fill every pillar past 32 while they alternate.
    function automatic void scene_alternating(ref point_t s [$]);
        int rows [12], cols [12];
        int word_row = $urandom_range(0, ROWS - 1);
        int word_col = 32 * $urandom_range(0, COLS / 32 - 1);
        s.delete();
        for (int k = 0; k < 6; k++) begin
            rows[k] = word_row;
            cols[k] = word_col + 5 * k + $urandom_range(0, 4);
            rows[6 + k] = $urandom_range(0, ROWS - 1);
            cols[6 + k] = $urandom_range(0, COLS - 1);
        end
        for (int d = 1; d <= 6; d++)
            for (int group = 0; group < 2; group++)
                for (int n = 0; n < 80; n++)
                    s.push_back(random_at_cell(rows[6 * group + n % d], cols[6 * group + n % d]));
        for (int n = 0; n < 200; n++) begin
            int k = $urandom_range(0, 2);
            s.push_back(random_at_cell(rows[k], cols[k]));
        end
        for (int n = 0; n < 100; n++)
            s.push_back(random_at_cell(word_row, word_col + $urandom_range(0, 31)));

        // A count that did not saturate would wrap after 32 points past the cap.
        for (int n = 0; n < 160; n++)
            s.push_back(random_at_cell(rows[6], cols[6] ^ 2));
    endfunction

    // more than 8,192 cells, then revisits of early and refused cells
    function automatic void scene_many(ref point_t s [$]);
        int cells [$];
        s.delete();
        for (int c = 0; c < 9000; c++)
            cells.push_back((c * 7919) % (ROWS * COLS));
        foreach (cells[c]) begin
            s.push_back(random_at_cell(cells[c] / COLS, cells[c] % COLS));
            if (c % 5 == 0) s.push_back(random_at_cell(cells[c] / COLS, cells[c] % COLS));
        end
        for (int n = 0; n < 3000; n++) begin
            int c = cells[$urandom_range(0, 8999)];
            s.push_back(random_at_cell(c / COLS, c % COLS));
        end
    endfunction

    // every ROI face and grid edge, inside and just outside
    function automatic void scene_boundary(ref point_t s [$]);
        longint xmin = roi_model[0][0], xmax = roi_model[0][1];
        longint ymin = roi_model[0][2], ymax = roi_model[0][3];
        longint zmin = roi_model[0][4], zmax = roi_model[0][5];
        longint xs [$] = '{xmin - 1, xmin, xmin + 31, xmin + 32, xmin + 32 * ROWS - 1,
                           xmin + 32 * ROWS, xmax, xmax + 1, 0, -1};
        longint ys [$] = '{ymin - 1, ymin, ymin + 31, ymin + 32, ymin + 32 * COLS - 1,
                           ymin + 32 * COLS, ymax, ymax + 1, 0, -1};
        longint zs [$] = '{zmin - 1, zmin, zmax, zmax + 1, -1};
        s.delete();
        for (int rep = 0; rep < 2; rep++)
            foreach (xs[i]) foreach (ys[j]) foreach (zs[k]) begin
                point_t p;
                p.x = int'(xs[i] - ext_model[0][9]);
                p.y = int'(ys[j] - ext_model[0][10]);
                p.z = int'(zs[k] - ext_model[0][11]);
                p.r = $urandom_range(0, 255);
                s.push_back(p);
            end
    endfunction

    // rotated head points in a small area, so cells repeat
    function automatic void scene_rotated(ref point_t s [$], input int count);
        s.delete();
        for (int n = 0; n < count; n++) begin
            point_t p;
            p.x = $urandom_range(0, 900) - 450;
            p.y = $urandom_range(0, 700) - 350;
            p.z = $urandom_range(0, 1500) - 600;
            p.r = $urandom_range(0, 255);
            s.push_back(p);
        end
    endfunction

    // ------------------------------------------------------------------
    // one head sweep: send, then check what the encoder would see

    int sweep_number = 0;
    longint first_packet_cycle [int];
    longint done_cycle [int];
    sweep_model_t models [int];
    int done_seen = 0;

    task automatic run_sweep(input point_t scene [$], input int bank, input int discard_pc);
        point_t kept [$];
        point_t packet [$];
        int set = sweep_number % 2;
        int n = 0;
        sweep_model_t m;

        send_work(2, 0, 0, bank);
        first_packet_cycle[sweep_number] = -1;
        while (n < scene.size()) begin
            int size = $urandom_range(0, 3) == 0 ? $urandom_range(1, 8) : $urandom_range(100, 128);
            bit discard = $urandom_range(0, 99) < discard_pc;
            packet.delete();
            for (int k = 0; k < size && n < scene.size(); k++) begin
                packet.push_back(scene[n]);
                n++;
            end
            if (!discard)
                foreach (packet[k]) kept.push_back(packet[k]);
            send_packet(packet, discard);
            if (first_packet_cycle[sweep_number] < 0) first_packet_cycle[sweep_number] = cycle;
        end
        send_work(3, 0, 0, 0);
        model_sweep(set, bank, kept, m);
        models[sweep_number] = m;
        sweep_number++;
    endtask

    task automatic check_sweep(input int number);
        sweep_model_t m = models[number];
        int set = m.set;
        int errors;
        bit [127:0] record = done_records[number];
        bit [63:0]  drop = drop_records[number];

        check(record[0] == set[0], $sformatf("sweep %0d: set %0d", number, record[0]));
        check(record[14:1] == m.pillars, $sformatf("sweep %0d: pillars %0d, want %0d",
                                                      number, record[14:1], m.pillars));
        check(record[46:15] == m.received, $sformatf("sweep %0d: received %0d, want %0d",
                                                        number, record[46:15], m.received));
        check(record[78:47] == m.in_roi, $sformatf("sweep %0d: inside %0d, want %0d",
                                                      number, record[78:47], m.in_roi));
        check(record[110:79] == m.outside, $sformatf("sweep %0d: outside grid %0d, want %0d",
                                                        number, record[110:79], m.outside));
        check(record[127:111] == 0, "done record reserved bits");
        check(drop[31:0] == m.full, $sformatf("sweep %0d: pillar full %0d, want %0d",
                                                   number, drop[31:0], m.full));
        check(drop[63:32] == m.limit, $sformatf("sweep %0d: pillar limit %0d, want %0d",
                                                     number, drop[63:32], m.limit));

        // every map, record and slot write of the set, and nothing else
        errors = 0;
        foreach (m.expect_log[a])
            if (!write_log[set].exists(a) || write_log[set][a] != m.expect_log[a]) begin
                if (errors < 5)
                    $display("  sweep %0d: word %h is %h, want %h", number, a,
                             write_log[set].exists(a) ? write_log[set][a] : 32'hx, m.expect_log[a]);
                errors++;
            end
        foreach (write_log[set][a])
            if (!m.expect_log.exists(a)) begin
                if (errors < 5) $display("  sweep %0d: stray write at %h", number, a);
                errors++;
            end
        check(errors == 0, $sformatf("sweep %0d: %0d wrong SDRAM words", number, errors));
        check(write_requests[set] == m.expect_requests,
              $sformatf("sweep %0d: %0d write requests, want %0d", number, write_requests[set],
                        m.expect_requests));
        write_log[set].delete();
        write_requests[set] = 0;

        // counts, read the way the encoder reads them
        errors = 0;
        for (int id = 0; id < m.pillars + 2; id++) begin
            @(negedge clk);
            cnt_rd_set  = set[0];
            cnt_rd_addr = id[12:0];
            if (id >= 2 && id - 2 < m.pillars && cnt_rd_data != m.counts[id - 2]) begin
                if (errors < 5) $display("  sweep %0d: count of %0d is %0d, want %0d", number,
                                         id - 2, cnt_rd_data, m.counts[id - 2]);
                errors++;
            end
        end
        check(errors == 0, $sformatf("sweep %0d: %0d wrong counts", number, errors));

        // bitmap
        errors = 0;
        for (int w = 0; w < WORDS + 2; w++) begin
            @(negedge clk);
            bm_rd_set  = set[0];
            bm_rd_addr = w[12:0];
            if (w >= 2) begin
                bit [31:0] want = 0;
                for (int b = 0; b < 32; b++)
                    want[b] = m.bitmap.exists(32 * (w - 2) + b);
                if (bm_rd_data != want) begin
                    if (errors < 5) $display("  sweep %0d: bitmap word %0d is %h, want %h", number,
                                             w - 2, bm_rd_data, want);
                    errors++;
                end
            end
        end
        check(errors == 0, $sformatf("sweep %0d: %0d wrong bitmap words", number, errors));
    endtask

    // done records are taken at once and kept for the checker
    bit [127:0] done_records [int];
    bit [63:0]  drop_records [int];

    task automatic collect_done(input int sweeps);
        for (int number = 0; number < sweeps; number++) begin
            @(negedge clk);
            done_ready = 1;
            @(posedge clk);
            while (!done_valid) @(posedge clk);
            done_cycle[number] = cycle;
            check(requests.size() == 0 && wack_due.size() == 0 && write_words.size() == 0,
                  $sformatf("sweep %0d done with writes outstanding (%0d %0d %0d)", number,
                            requests.size(), wack_due.size(), write_words.size()));
            if (number == 3)
                $display("sweep 3: %0d writes unacknowledged at most", most_unacked);
            done_records[number] = done_data;
            drop_records[number] = done_drop;
            set_owned[number % 2] = 0;
            @(negedge clk);
            done_ready = 0;
        end
    endtask

    // Encoder stand-in: check each done sweep, clear its map and release its
    // set. Every other sweep is held until the builder has finished the next
    // one and waits for this set, so an early start would clear the bitmap
    // under the check and write into a set it does not own.
    task automatic encoder_loop(input int sweeps);
        for (int number = 0; number < sweeps; number++) begin
            int set = number % 2;
            while (!done_records.exists(number) || !models.exists(number)) @(negedge clk);
            if (number % 2 == 1 && number + 1 < sweeps) begin
                while (!done_records.exists(number + 1)) @(negedge clk);
                repeat (WORDS + 500) @(negedge clk);
            end
            check_sweep(number);
            done_seen++;

            // map clear, then release after a while, sometimes with
            // maps_clean low across it
            for (int cell_no = 0; cell_no < ROWS * COLS; cell_no++)
                shadow.delete(map_addr(set, cell_no));
            if ($urandom_range(0, 1)) begin
                maps_clean = 0;
                repeat ($urandom_range(10, 400)) @(negedge clk);
            end
            repeat ($urandom_range(1, 300)) @(negedge clk);
            set_owned[set] = 1;
            release_pulse = 1;
            release_set   = set[0];
            @(negedge clk);
            release_pulse = 0;
            repeat ($urandom_range(0, 50)) @(negedge clk);
            maps_clean = 1;
        end
    endtask

    // ------------------------------------------------------------------

    longint start_cycle, end_cycle;
    int throughput_points;

    initial begin
        point_t scene [$];
        int sweeps = 9;

        void'($urandom(SEED));
        set_parameters();
        set_owned[0] = 1;
        set_owned[1] = 1;
        repeat (20) @(negedge clk);
        rst = 0;
        repeat (5) @(negedge clk);

        fork
            collect_done(sweeps);
            encoder_loop(sweeps);
        join_none
        begin
                scene_runs(scene);
                run_sweep(scene, 0, 10);
                scene_alternating(scene);
                run_sweep(scene, 0, 0);
                scene_boundary(scene);
                run_sweep(scene, 0, 0);
                scene_many(scene);
                slow_acks = 1;
                run_sweep(scene, 0, 5);
                while (!done_records.exists(3)) @(negedge clk);
                slow_acks = 0;
                scene_rotated(scene, 3000);
                run_sweep(scene, 1, 5);
                scene_runs(scene);
                run_sweep(scene, 0, 0);
                scene_alternating(scene);
                run_sweep(scene, 1, 0);

                // sustained rate: full packets, mostly old cells
                scene_rotated(scene, 12000);
                run_sweep(scene, 1, 0);
                throughput_points = scene.size();

                scene_many(scene);
                run_sweep(scene, 0, 0);
        end
        wait (done_seen == sweeps);
        repeat (50) @(negedge clk);
        start_cycle = first_packet_cycle[7];
        end_cycle = done_cycle[7];
        check(ring_pending.size() == 0, $sformatf("%0d slots never freed", ring_pending.size()));
        $display("throughput: %0d points in %0d cycles, %.2f M points/s at 70 MHz",
                 throughput_points, end_cycle - start_cycle,
                 70.0 * throughput_points / (end_cycle - start_cycle));
        $display("map reads %0d", map_reads);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "builder test failed");
        $finish;
    end

    initial begin
        #50000000;
        check(0, "time-out");
        $display("done %0d, sweeps sent %0d, ring %0d pending, requests %0d, reads %0d",
                 done_seen, sweep_number, ring_pending.size(), requests.size(),
                 read_words.size());
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "builder test timed out");
    end

endmodule
