// grid_ctrl unit testbench: clears after reset, buffer cycle, marked-row clears, conv holding a buffer
`timescale 1ns/1ps
`default_nettype none

module tb_grid_ctrl;
    parameter int VARIANT = 0;

    localparam int ROWS = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam int COLS = (VARIANT == 1) ? 320 : 256;
    localparam int GRID_BASE = 'h400000;
    localparam int GRID_STRIDE = 'h140000;
    localparam int MAP_BASE = 'h280000;

    bit clk = 0;
    always #7 clk = ~clk;
    bit rst = 1;

    logic       grid_take = 0, row_mark = 0, row_mark_buf = 0, handoff = 0, handoff_buf = 0;
    logic [1:0] conv_held = 0;
    logic [9:0] row_mark_row = 0;
    wire        grid_ready, grid_buf, maps_clean;
    wire [543:0] grid_rows0, grid_rows1;
    wire [1:0]  grid_state0, grid_state1;

    wire        p5_req_valid, p5_req_write, p5_wdata_valid, p5_rdata_ready;
    wire [23:0] p5_req_addr;
    wire [8:0]  p5_req_len;
    wire [31:0] p5_wdata;
    logic       p5_req_ready = 0, p5_wdata_ready = 0, p5_wack = 0;

    grid_ctrl #(.VARIANT(VARIANT)) dut (
        .clk(clk), .rst(rst),
        .grid_take(grid_take), .grid_ready(grid_ready), .grid_buf(grid_buf),
        .row_mark(row_mark), .row_mark_buf(row_mark_buf), .row_mark_row(row_mark_row),
        .handoff(handoff), .handoff_buf(handoff_buf),
        .conv_held(conv_held),
        .maps_clean(maps_clean), .grid_rows0(grid_rows0), .grid_rows1(grid_rows1),
        .grid_state0(grid_state0), .grid_state1(grid_state1),
        .p5_req_valid(p5_req_valid), .p5_req_ready(p5_req_ready), .p5_req_write(p5_req_write),
        .p5_req_addr(p5_req_addr), .p5_req_len(p5_req_len),
        .p5_wdata_valid(p5_wdata_valid), .p5_wdata_ready(p5_wdata_ready), .p5_wdata(p5_wdata),
        .p5_rdata_valid(1'b0), .p5_rdata_ready(p5_rdata_ready), .p5_rdata(32'd0),
        .p5_wack(p5_wack));

    // Port 5 responder: records every request, counts data words, acknowledges in order
    int        requested [int];
    int        requests_pending = 0;
    int        words_expected = 0;
    int        words_seen = 0;
    int        acks_owed = 0;
    int        errors = 0;
    longint    cycle = 0;
    bit        maps_clean_seen_early = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        p5_req_ready <= ($urandom % 100) >= 20;
        p5_wdata_ready <= ($urandom % 100) >= 10;
        p5_wack <= 0;
        if (!rst && p5_req_valid && p5_req_ready) begin
            if (!p5_req_write || p5_req_len != 256 || p5_req_addr % 256 != 0) begin
                $display("ERROR: bad clear request %h len %0d", p5_req_addr, p5_req_len);
                errors++;
            end
            if (requested.exists(p5_req_addr))
                requested[p5_req_addr]++;
            else
                requested[p5_req_addr] = 1;
            words_expected += 256;
            acks_owed++;
        end
        if (!rst && p5_wdata_valid && p5_wdata_ready) begin
            words_seen++;
            if (p5_wdata != 0) begin
                $display("ERROR: non-zero clear data");
                errors++;
            end
        end
        if (!rst && acks_owed > 0 && words_seen >= words_expected - 256 * (acks_owed - 1) &&
            ($urandom % 4) == 0) begin
            p5_wack <= 1;
            acks_owed--;
        end
    end

    int passed = 0, failed = 0;

    task automatic expect_requests(string what, int expected [int]);
        int missing = 0, extra = 0;
        foreach (expected[a])
            if (!requested.exists(a) || requested[a] != 1)
                missing++;
        foreach (requested[a])
            if (!expected.exists(a))
                extra++;
        if (missing != 0 || extra != 0) begin
            $display("ERROR: %s: %0d addresses missing or repeated, %0d extra", what, missing, extra);
            errors++;
        end
    endtask

    task automatic finish_test(string name, int errors_at_start);
        if (errors == errors_at_start) passed++; else failed++;
        $display("%s: %s", name, errors == errors_at_start ? "pass" : "FAIL");
    endtask

    function automatic int row_address(int buffer, int row);
        return GRID_BASE + GRID_STRIDE * buffer + row * COLS * 8;
    endfunction

    task automatic reset_and_clear_all(string name);
        int expected [int];
        int start = errors;
        longint limit;
        requested.delete();
        for (int m = 0; m < 4; m++)
            for (int a = 0; a < ROWS * COLS; a += 256)
                expected[MAP_BASE + 'h40000 * m + a] = 1;
        for (int b = 0; b < 2; b++)
            for (int r = 0; r < ROWS; r++)
                for (int a = 0; a < COLS * 8; a += 256)
                    expected[row_address(b, r) + a] = 1;
        limit = cycle + 8 * ROWS * COLS * 8;
        while (!(grid_state0 == 0 && grid_state1 == 0) && cycle < limit) begin
            @(negedge clk);
            if (grid_ready && !maps_clean) begin
                $display("ERROR: a grid buffer was ready before the maps were clean");
                errors++;
            end
        end
        if (!maps_clean || !grid_ready || grid_rows0 != 0 || grid_rows1 != 0) begin
            $display("ERROR: %s: not clean after %0d cycles (maps %0d ready %0d)", name,
                     limit, maps_clean, grid_ready);
            errors++;
        end
        if (words_seen != words_expected || acks_owed != 0) begin
            $display("ERROR: %s: %0d of %0d words, %0d acks owed", name, words_seen,
                     words_expected, acks_owed);
            errors++;
        end
        expect_requests(name, expected);
        finish_test(name, start);
    endtask

    // One sweep through a buffer: take, marks, hand-off, conv done, clear of marked rows
    task automatic buffer_cycle(string name, int marks, bit stale_done);
        int expected [int];
        int rows_marked [int];
        int start = errors;
        int b, r;
        longint limit;
        requested.delete();
        @(negedge clk);
        if (!grid_ready) begin
            $display("ERROR: %s: no buffer ready", name);
            errors++;
        end
        b = grid_buf;
        grid_take = 1;
        @(negedge clk);
        grid_take = 0;
        if ((b == 0 ? grid_state0 : grid_state1) != 1) begin
            $display("ERROR: %s: buffer %0d not encoding", name, b);
            errors++;
        end
        for (int i = 0; i < marks; i++) begin
            r = (i == 0) ? 0 : (i == 1) ? ROWS - 1 : $urandom % ROWS;
            rows_marked[r] = 1;
            row_mark = 1;
            row_mark_buf = b[0];
            row_mark_row = r[9:0];
            @(negedge clk);
            row_mark = 0;
            repeat ($urandom % 3) @(negedge clk);
        end
        foreach (rows_marked[rr])
            for (int a = 0; a < COLS * 8; a += 256)
                expected[row_address(b, rr) + a] = 1;
        if (stale_done) begin
            // A release seen while the buffer is still being encoded must not start its clear
            conv_held[b] = 1;
            repeat (3) @(negedge clk);
            conv_held[b] = 0;
            repeat (20) @(negedge clk);
            if ((b == 0 ? grid_state0 : grid_state1) != 1) begin
                $display("ERROR: %s: stale conv done changed buffer %0d", name, b);
                errors++;
            end
        end
        if ((b == 0 ? grid_rows0 : grid_rows1) == 0 && marks > 0) begin
            $display("ERROR: %s: row marks not recorded", name);
            errors++;
        end
        handoff = 1;
        handoff_buf = b[0];
        @(negedge clk);
        handoff = 0;
        repeat (30) @(negedge clk);
        if ((b == 0 ? grid_state0 : grid_state1) != 2 || requested.size() != 0) begin
            $display("ERROR: %s: buffer %0d not held for conv", name, b);
            errors++;
        end
        conv_held[b] = 1;
        repeat (40) @(negedge clk);
        if ((b == 0 ? grid_state0 : grid_state1) != 2 || requested.size() != 0) begin
            $display("ERROR: %s: buffer %0d not held while conv reads it", name, b);
            errors++;
        end
        conv_held[b] = 0;
        limit = cycle + 4 * (marks + 1) * COLS * 8 + 1000;
        while ((b == 0 ? grid_state0 : grid_state1) != 0 && cycle < limit)
            @(negedge clk);
        if ((b == 0 ? grid_state0 : grid_state1) != 0 || (b == 0 ? grid_rows0 : grid_rows1) != 0) begin
            $display("ERROR: %s: buffer %0d not clean", name, b);
            errors++;
        end
        expect_requests(name, expected);
        finish_test(name, start);
    endtask

    // A reset of pillar while conv reads buffer b: the other buffer and the
    // maps are cleared at once, and b only once conv lets it go.
    task automatic reset_while_conv_holds(string name);
        int expected [int];
        int start = errors;
        int b;
        longint limit;
        b = grid_buf;
        grid_take = 1;
        @(negedge clk);
        grid_take = 0;
        handoff = 1;
        handoff_buf = b[0];
        @(negedge clk);
        handoff = 0;
        repeat (5) @(negedge clk);
        conv_held[b] = 1;
        repeat (20) @(negedge clk);

        rst = 1;
        repeat (20) @(negedge clk);
        rst = 0;
        requested.delete();
        for (int m = 0; m < 4; m++)
            for (int a = 0; a < ROWS * COLS; a += 256)
                expected[MAP_BASE + 'h40000 * m + a] = 1;
        for (int r = 0; r < ROWS; r++)
            for (int a = 0; a < COLS * 8; a += 256)
                expected[row_address(1 - b, r) + a] = 1;
        limit = cycle + 8 * ROWS * COLS * 8;
        while ((b == 0 ? grid_state1 : grid_state0) != 0 && cycle < limit)
            @(negedge clk);
        repeat (200) @(negedge clk);
        if ((b == 0 ? grid_state0 : grid_state1) != 2) begin
            $display("ERROR: %s: buffer %0d left conv's hold while conv reads it", name, b);
            errors++;
        end
        expect_requests({name, ", other buffer"}, expected);

        requested.delete();
        expected.delete();
        for (int r = 0; r < ROWS; r++)
            for (int a = 0; a < COLS * 8; a += 256)
                expected[row_address(b, r) + a] = 1;
        conv_held[b] = 0;
        limit = cycle + 8 * ROWS * COLS * 8;
        while ((b == 0 ? grid_state0 : grid_state1) != 0 && cycle < limit)
            @(negedge clk);
        if ((b == 0 ? grid_state0 : grid_state1) != 0 || (b == 0 ? grid_rows0 : grid_rows1) != 0) begin
            $display("ERROR: %s: buffer %0d not cleared after conv let it go", name, b);
            errors++;
        end
        expect_requests({name, ", released buffer"}, expected);
        finish_test(name, start);
    endtask

    initial begin
        repeat (20) @(negedge clk);
        rst = 0;
        reset_and_clear_all("clear after reset");
        buffer_cycle("buffer cycle with marks", 40, 0);
        buffer_cycle("buffer cycle, stale conv done", 10, 1);
        buffer_cycle("buffer cycle without marks", 0, 0);

        // Reset in the middle of a clear: everything is cleared again
        buffer_cycle("buffer cycle before reset", 5, 0);
        begin
            int b = grid_buf;
            grid_take = 1;
            @(negedge clk);
            grid_take = 0;
            row_mark = 1;
            row_mark_buf = b[0];
            row_mark_row = 7;
            @(negedge clk);
            row_mark = 0;
            handoff = 1;
            handoff_buf = b[0];
            @(negedge clk);
            handoff = 0;
            repeat (5) @(negedge clk);
            conv_held[b] = 1;
            repeat (5) @(negedge clk);
            conv_held[b] = 0;
            repeat (300) @(negedge clk);
        end
        rst = 1;
        repeat (20) @(negedge clk);
        while (acks_owed > 0 || words_seen != words_expected) begin
            words_seen = words_expected;
            acks_owed = 0;
            @(negedge clk);
        end
        rst = 0;
        if (grid_ready || maps_clean) begin
            $display("ERROR: ready or maps clean straight after reset");
            errors++;
            failed++;
        end
        reset_and_clear_all("clear after reset in mid-clear");
        reset_while_conv_holds("reset while conv reads a buffer");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
