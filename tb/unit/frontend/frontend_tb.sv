// Parameter registers and point front end against an integer model
`timescale 1ns / 1ps

module frontend_tb;

    parameter VARIANT = 0;
    parameter SEED    = 1;

    localparam ROWS = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam COLS = (VARIANT == 1) ? 320 : 256;

    reg clk = 0;
    reg rst = 1;

    always #5 clk = !clk;

    reg         reg_stb = 0;
    reg         reg_we = 0;
    reg  [15:0] reg_addr = 0;
    reg  [31:0] reg_wdata = 0;
    reg         reg_bank = 0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        reg_err;
    wire [431:0] extrinsics0;
    wire [431:0] extrinsics1;
    wire [191:0] roi;

    pillar_params params (
        .clk         (clk),
        .rst         (rst),
        .reg_stb     (reg_stb),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_bank    (reg_bank),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .reg_err     (reg_err),
        .extrinsics0 (extrinsics0),
        .extrinsics1 (extrinsics1),
        .roi         (roi)
    );

    reg         in_valid = 0;
    reg  [15:0] in_x = 0, in_y = 0, in_z = 0;
    reg  [7:0]  in_r = 0;
    reg         in_bank = 0;
    wire        out_valid;
    wire [15:0] out_vx, out_vy, out_vz;
    wire [7:0]  out_r;
    wire        out_inside, out_in_grid;
    wire [9:0]  out_row;
    wire [8:0]  out_col;

    frontend #(.VARIANT(VARIANT)) dut (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_x        (in_x),
        .in_y        (in_y),
        .in_z        (in_z),
        .in_r        (in_r),
        .in_bank     (in_bank),
        .extrinsics  (extrinsics1),
        .roi         (roi),
        .out_valid   (out_valid),
        .out_vx      (out_vx),
        .out_vy      (out_vy),
        .out_vz      (out_vz),
        .out_r       (out_r),
        .out_inside  (out_inside),
        .out_in_grid (out_in_grid),
        .out_row     (out_row),
        .out_col     (out_col)
    );

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) passed++;
        else begin
            failed++;
            if (failed < 20) $display("MISMATCH %s", what);
        end
    endtask

    // model copy of the tables, written through the register slave
    longint ext_model [0:1][0:1][0:11];
    longint roi_model [0:1][0:5];

    task automatic reg_access(input bit we, input int addr, input int data, input bit bank,
                              output int rdata, output bit err);
        @(negedge clk);
        reg_stb   = 1;
        reg_we    = we;
        reg_addr  = addr[15:0];
        reg_wdata = data;
        reg_bank  = bank;
        @(negedge clk);
        reg_stb = 0;
        while (!reg_ack) @(negedge clk);
        rdata = reg_rdata;
        err   = reg_err;
    endtask

    function automatic longint sext(input longint v, input int bits);
        longint m = longint'(1) << (bits - 1);
        v = v & ((longint'(1) << bits) - 1);
        return (v ^ m) - m;
    endfunction

    // register map: tables, sign extension, holes
    task automatic register_test();
        int rdata;
        bit err;
        int value;
        for (int bank = 0; bank < 2; bank++)
            for (int a = 'h1100; a < 'h1200; a++) begin
                value = $urandom;
                reg_access(1, a, value, bank[0], rdata, err);
                reg_access(0, a, 0, bank[0], rdata, err);
                if ((a >= 'h1100 && a < 'h110C) || (a >= 'h1110 && a < 'h111C)) begin
                    check(!err && longint'(rdata) == sext(value, 18),
                          $sformatf("extrinsics read %h bank %0d: %h err %0d", a, bank, rdata, err));
                    ext_model[bank][(a >> 4) & 1][a & 15] = sext(value, 18);
                end else if (a >= 'h1120 && a < 'h1126) begin
                    check(!err && longint'(rdata) == sext(value, 16),
                          $sformatf("ROI read %h bank %0d: %h err %0d", a, bank, rdata, err));
                    roi_model[bank][a & 15] = sext(value, 16);
                end else
                    check(err, $sformatf("no error at %h", a));
            end
    endtask

    task automatic write_ext(input int bank, input int head, input int k, input longint v);
        int rdata;
        bit err;
        reg_access(1, 'h1100 + 16 * head + k, int'(v), bank[0], rdata, err);
        ext_model[bank][head][k] = sext(v, 18);
    endtask

    task automatic write_roi(input int bank, input int k, input longint v);
        int rdata;
        bit err;
        reg_access(1, 'h1120 + k, int'(v), bank[0], rdata, err);
        roi_model[bank][k] = sext(v, 16);
    endtask

    // One access whose strobe comes `gap` cycles after the cycle of the
    // previous acknowledge, which the caller has just seen. Outside its
    // strobe cycle the bus carries random values, which the slave must ignore.
    task automatic timed_access(input int gap, input bit we, input int addr, input int data,
                                input bit bank, output int rdata, output bit err);
        int waited = 0;
        repeat (gap) begin
            reg_we = $urandom;
            reg_addr = $urandom;
            reg_wdata = $urandom;
            reg_bank = $urandom;
            @(negedge clk);
        end
        reg_stb   = 1;
        reg_we    = we;
        reg_addr  = addr[15:0];
        reg_wdata = data;
        reg_bank  = bank;
        @(negedge clk);
        reg_stb = 0;
        reg_we = $urandom;
        reg_addr = $urandom;
        reg_wdata = $urandom;
        reg_bank = $urandom;
        while (!reg_ack && waited < 20) begin
            @(negedge clk);
            waited++;
        end
        check(reg_ack, $sformatf("no acknowledge for %s %h", we ? "write" : "read", addr));
        rdata = reg_rdata;
        err   = reg_err;
    endtask

    // A read of a table word issued 1 to 5 cycles after the acknowledge of a
    // write to it returns the new word, and the same word of the other bank
    // keeps its value.
    task automatic write_then_read_test();
        int addresses [$];
        int rdata;
        bit err;
        int value;
        longint expected_word;
        longint other_word;
        int table_index;
        int word;
        for (int a = 'h1100; a < 'h110C; a++) addresses.push_back(a);
        for (int a = 'h1110; a < 'h111C; a++) addresses.push_back(a);
        for (int a = 'h1120; a < 'h1126; a++) addresses.push_back(a);

        @(negedge clk);
        foreach (addresses[i])
            for (int bank = 0; bank < 2; bank++)
                for (int gap = 1; gap <= 5; gap++) begin
                    int a = addresses[i];
                    bit is_roi = a >= 'h1120;
                    table_index = (a >> 4) & 1;
                    word = a & 15;
                    value = $urandom;
                    expected_word = is_roi ? sext(value, 16) : sext(value, 18);
                    other_word = is_roi ? roi_model[1 - bank][word] : ext_model[1 - bank][table_index][word];

                    timed_access(1, 1, a, value, bank[0], rdata, err);
                    check(!err, $sformatf("write %h bank %0d: error", a, bank));
                    timed_access(gap, 0, a, 0, bank[0], rdata, err);
                    check(!err && longint'(rdata) == expected_word,
                          $sformatf("read %h bank %0d %0d cycles after the write's acknowledge: %h, want %h",
                                    a, bank, gap, rdata, expected_word[31:0]));
                    timed_access(1, 0, a, 0, !bank[0], rdata, err);
                    check(!err && longint'(rdata) == other_word,
                          $sformatf("read %h bank %0d after a write of bank %0d: %h, want %h",
                                    a, 1 - bank, bank, rdata, other_word[31:0]));

                    if (is_roi) roi_model[bank][word] = expected_word;
                    else ext_model[bank][table_index][word] = expected_word;
                end

        // back-to-back writes of one word, then the read
        foreach (addresses[i]) begin
            int a = addresses[i];
            bit is_roi = a >= 'h1120;
            int first = $urandom;
            value = $urandom;
            expected_word = is_roi ? sext(value, 16) : sext(value, 18);
            timed_access(1, 1, a, first, 1'b0, rdata, err);
            timed_access(1, 1, a, value, 1'b0, rdata, err);
            timed_access(1, 0, a, 0, 1'b0, rdata, err);
            check(!err && longint'(rdata) == expected_word,
                  $sformatf("read %h after two writes: %h, want %h", a, rdata, expected_word[31:0]));
            if (is_roi) roi_model[0][a & 15] = expected_word;
            else ext_model[0][(a >> 4) & 1][a & 15] = expected_word;
        end
    endtask

    // expected outputs
    typedef struct {
        longint v [3];
        bit     in_roi;
        bit     in_grid;
        longint row;
        longint col;
        int     r;
    } result_t;

    function automatic result_t model(input int bank, input longint p [3], input int r);
        result_t o;
        for (int i = 0; i < 3; i++) begin
            longint s = 8192;
            for (int j = 0; j < 3; j++)
                s += ext_model[bank][1][3 * i + j] * p[j];
            o.v[i] = (s >>> 14) + ext_model[bank][1][9 + i];
        end
        o.in_roi = o.v[0] >= roi_model[bank][0] && o.v[0] <= roi_model[bank][1] &&
                   o.v[1] >= roi_model[bank][2] && o.v[1] <= roi_model[bank][3] &&
                   o.v[2] >= roi_model[bank][4] && o.v[2] <= roi_model[bank][5];
        o.row = (o.v[0] - roi_model[bank][0]) >>> 5;
        o.col = (o.v[1] - roi_model[bank][2]) >>> 5;
        o.in_grid = o.in_roi && o.row < ROWS && o.col < COLS;
        o.r = r;
        return o;
    endfunction

    result_t expected [$];
    int      points_checked = 0;
    int      inside_seen = 0;
    int      grid_seen = 0;

    always @(posedge clk) begin
        if (out_valid) begin
            result_t e;
            if (expected.size() == 0)
                check(0, "output without input");
            else begin
                e = expected.pop_front();
                points_checked++;
                check(out_vx == e.v[0][15:0] && out_vy == e.v[1][15:0] && out_vz == e.v[2][15:0] &&
                      out_r == e.r[7:0] && out_inside == e.in_roi && out_in_grid == e.in_grid &&
                      (!e.in_grid || (out_row == e.row[9:0] && out_col == e.col[8:0])),
                      $sformatf("point %0d: got v %0d %0d %0d in %0d grid %0d cell %0d %0d, want v %0d %0d %0d in %0d grid %0d cell %0d %0d",
                                points_checked, $signed(out_vx), $signed(out_vy), $signed(out_vz), out_inside,
                                out_in_grid, out_row, out_col, e.v[0], e.v[1], e.v[2], e.in_roi, e.in_grid,
                                e.row, e.col));
                if (e.in_roi) inside_seen++;
                if (e.in_grid) grid_seen++;
            end
        end
    end

    task automatic send(input int bank, input longint x, input longint y, input longint z);
        longint p [3];
        int r = $urandom_range(0, 255);
        p[0] = sext(x, 16);
        p[1] = sext(y, 16);
        p[2] = sext(z, 16);
        while ($urandom_range(0, 3) == 0) begin
            @(negedge clk);
            in_valid = 0;
        end
        @(negedge clk);
        in_valid = 1;
        in_x     = p[0][15:0];
        in_y     = p[1][15:0];
        in_z     = p[2][15:0];
        in_r     = r[7:0];
        in_bank  = bank[0];
        expected.push_back(model(bank, p, r));
    endtask

    // With a unit rotation in bank 0 a head point lands on v = p + T, so
    // boundary cases can be placed exactly.
    task automatic boundary_test();
        longint xmin = -700, ymin = -2100, zmin = -400;
        longint xmax = xmin + 32 * ROWS + 45;
        longint ymax = ymin + 32 * COLS + 80;
        longint zmax = 900;
        longint tx = 35, ty = -20, tz = 7;
        longint xs [$], ys [$], zs [$];

        for (int k = 0; k < 9; k++)
            write_ext(0, 1, k, (k % 4 == 0) ? 16384 : 0);
        write_ext(0, 1, 9, tx);
        write_ext(0, 1, 10, ty);
        write_ext(0, 1, 11, tz);
        write_roi(0, 0, xmin);
        write_roi(0, 1, xmax);
        write_roi(0, 2, ymin);
        write_roi(0, 3, ymax);
        write_roi(0, 4, zmin);
        write_roi(0, 5, zmax);

        xs = '{xmin - 1, xmin, xmin + 1, xmin + 31, xmin + 32, xmin + 32 * ROWS - 1,
               xmin + 32 * ROWS, xmax - 1, xmax, xmax + 1, 0, -1};
        ys = '{ymin - 1, ymin, ymin + 1, ymin + 31, ymin + 32, ymin + 32 * COLS - 1,
               ymin + 32 * COLS, ymax - 1, ymax, ymax + 1, 0, -1};
        zs = '{zmin - 1, zmin, zmin + 1, zmax - 1, zmax, zmax + 1, 0, -1};
        foreach (xs[i])
            foreach (ys[j])
                foreach (zs[k])
                    send(0, xs[i] - tx, ys[j] - ty, zs[k] - tz);
        @(negedge clk);
        in_valid = 0;
    endtask

    // Full-range rotations and points exercise the product and sum widths.
    task automatic random_test(input int count);
        for (int k = 0; k < 12; k++)
            write_ext(1, 1, k, $urandom_range(0, 3) == 0 ? ((k % 2) ? -131072 : 131071)
                                                        : longint'($signed($urandom)) % 131072);
        write_roi(1, 0, -20000);
        write_roi(1, 1, 30000);
        write_roi(1, 2, -15000);
        write_roi(1, 3, 12000);
        write_roi(1, 4, -32768);
        write_roi(1, 5, 32767);
        for (int n = 0; n < count; n++) begin
            int bank = $urandom_range(0, 1);
            int pick = $urandom_range(0, 3);
            longint x = (pick == 0) ? ($urandom_range(0, 1) ? 32767 : -32768) : $signed($urandom) % 32768;
            longint y = $signed($urandom) % 32768;
            longint z = (pick == 1) ? -32768 : $signed($urandom) % 4096;
            if (bank == 0 && pick != 0) begin
                x = $signed($urandom) % (32 * ROWS);
                y = $signed($urandom) % (32 * COLS);
                z = $signed($urandom) % 1000;
            end
            send(bank, x, y, z);
        end
        @(negedge clk);
        in_valid = 0;
    endtask

    initial begin
        void'($urandom(SEED));
        repeat (20) @(negedge clk);
        rst = 0;
        repeat (5) @(negedge clk);

        register_test();
        write_then_read_test();
        boundary_test();
        random_test(20000);

        @(negedge clk);
        in_valid = 0;
        repeat (20) @(negedge clk);
        check(expected.size() == 0, "points missing at the output");
        check(inside_seen > 100 && grid_seen > 100, "too few points inside");
        $display("frontend variant %0d: %0d points, %0d inside, %0d in grid",
                 VARIANT, points_checked, inside_seen, grid_seen);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "frontend test failed");
        $finish;
    end

endmodule
