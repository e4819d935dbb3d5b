// Assembler unit testbench, each case checked against hand-written work items and sweep records
`timescale 1ns / 1ps
`default_nettype none

module tb_assembler;

    localparam int CLOCKS_PER_US = 4;
    localparam int LOST_US = 500;
    localparam int JOIN_US = 3000;
    localparam int GAP_US = 2500;

    // clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // DUT signals
    logic         desc_valid [2];
    logic         desc_ready [2];
    logic [63:0]  desc_data [2];
    logic [31:0]  desc_ts [2];
    logic         work_valid [2];
    logic         work_ready [2];
    logic [1:0]   work_kind [2];
    logic [9:0]   work_slot [2];
    logic [7:0]   work_count [2];
    logic         work_bank [2];
    logic         sweep_valid;
    logic         sweep_ready = 1'b1;
    logic [255:0] sweep_data;
    logic         open_req;
    logic         open_ack = 1'b0;
    logic         open_bank = 1'b0;
    logic [7:0]   open_commit = 8'd0;
    logic         reg_stb = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = 16'd0;
    logic [31:0]  reg_wdata = 32'd0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_err;

    assembler #(.CLOCKS_PER_US(CLOCKS_PER_US)) dut (
        .clk(clk), .rst(rst),
        .desc0_valid(desc_valid[0]), .desc0_ready(desc_ready[0]), .desc0_data(desc_data[0]), .desc0_ts(desc_ts[0]),
        .desc1_valid(desc_valid[1]), .desc1_ready(desc_ready[1]), .desc1_data(desc_data[1]), .desc1_ts(desc_ts[1]),
        .work0_valid(work_valid[0]), .work0_ready(work_ready[0]), .work0_kind(work_kind[0]),
        .work0_slot(work_slot[0]), .work0_count(work_count[0]), .work0_bank(work_bank[0]),
        .work1_valid(work_valid[1]), .work1_ready(work_ready[1]), .work1_kind(work_kind[1]),
        .work1_slot(work_slot[1]), .work1_count(work_count[1]), .work1_bank(work_bank[1]),
        .sweep_valid(sweep_valid), .sweep_ready(sweep_ready), .sweep_data(sweep_data),
        .open_req(open_req), .open_ack(open_ack), .open_bank(open_bank), .open_commit(open_commit),
        .reg_stb(reg_stb), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_bank(1'b0),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err)
    );

    // case bookkeeping
    typedef struct {
        longint time_us;
        int     number;
        int     index;
        int     count;
        bit     last;
        int     stamp;
    } descriptor_t;

    typedef struct {
        int     seq_number;
        int     bank;
        int     commit;
        bit     present [2];
        bit     lost [2];
        bit     short_sweep;
        int     number [2];
        longint stamp [2];
        int     missing [2];
        int     discarded [2];
        int     restart;
        longint earliest_us;
        longint latest_us;
    } record_t;

    descriptor_t sent [2][$];       // every descriptor of the case, in order
    descriptor_t pending [2][$];    // not yet offered
    string       items [2][$];      // work items seen
    longint      item_time [2][$];
    logic [255:0] records [$];
    longint      record_time [$];
    record_t     expected_records [$];
    string       expected_items [2];

    string  case_name;
    longint case_start = 0;
    int     case_errors = 0;
    int     cases_passed = 0;
    int     cases_failed = 0;
    int     opens = 0;
    logic   next_bank = 1'b0;
    logic [7:0] next_commit = 8'd0;
    bit     stall [2] = '{1'b0, 1'b0};

    function automatic longint now_us();
        return (cycle - case_start) / CLOCKS_PER_US;
    endfunction

    function automatic void fail(string text);
        $display("FAIL %s: %s", case_name, text);
        case_errors++;
    endfunction

    // descriptor drivers
    bit taken [2];
    bit early_drop = 1'b0;
    initial early_drop = $test$plusargs("early_drop");

    for (genvar h = 0; h < 2; h++) begin : drivers
        initial begin
            desc_valid[h] = 1'b0;
            desc_data[h] = 64'd0;
            desc_ts[h] = 32'd0;
            forever begin
                @(posedge clk);
                #1;

                // like a FIFO, the next due descriptor follows in the cycle after a transfer
                while (!rst && pending[h].size() > 0 && now_us() >= pending[h][0].time_us) begin
                    desc_data[h] = 64'd0;
                    desc_data[h][15:0] = pending[h][0].number[15:0];
                    desc_data[h][25:16] = pending[h][0].index[9:0];
                    desc_data[h][33:26] = pending[h][0].count[7:0];
                    desc_data[h][34] = pending[h][0].last;
                    desc_data[h][63:35] = 29'h15A5A5A5;
                    desc_ts[h] = pending[h][0].stamp;
                    desc_valid[h] = 1'b1;
                    taken[h] = 1'b0;
                    while (!taken[h] && !rst) begin
                        @(negedge clk);
                        taken[h] = desc_ready[h] && !rst;
                    end
                    // Diagnostic only: lowering valid before the edge breaks the stream rule, but it shows
                    // what the assembler does past the point where it takes one descriptor twice.
                    if (early_drop) desc_valid[h] = 1'b0;
                    @(posedge clk);
                    #1;
                    if (taken[h] && pending[h].size() > 0) void'(pending[h].pop_front());
                end
                desc_valid[h] = 1'b0;
            end
        end
    end

    // builder side
    always @(posedge clk) begin
        work_ready[0] <= !stall[0];
        work_ready[1] <= !stall[1];
    end

    for (genvar h = 0; h < 2; h++) begin : monitors
        always @(negedge clk) begin
            if (!rst && work_valid[h] && work_ready[h]) begin
                case (work_kind[h])
                    2'd0: items[h].push_back($sformatf("P%0d:%0d", work_slot[h], work_count[h]));
                    2'd1: items[h].push_back($sformatf("D%0d:%0d", work_slot[h], work_count[h]));
                    2'd2: items[h].push_back($sformatf("S%0d", work_bank[h]));
                    default: items[h].push_back("E");
                endcase
                item_time[h].push_back(now_us());
            end
        end
    end

    always @(negedge clk) begin
        if (!rst && sweep_valid && sweep_ready) begin
            records.push_back(sweep_data);
            record_time.push_back(now_us());
        end
    end

    // shell side of the open handshake
    initial begin
        forever begin
            @(negedge clk);
            if (rst || !open_req || open_ack) continue;
            repeat (3) @(posedge clk);
            #1;
            open_bank = next_bank;
            open_commit = next_commit;
            open_ack = 1'b1;
            opens++;
            do @(negedge clk); while (open_req);
            @(posedge clk);
            #1;
            open_ack = 1'b0;
            open_commit = 8'hXX;
        end
    end

    // open_req is held until acknowledged
    logic open_req_seen = 1'b0;
    logic open_ack_seen = 1'b0;
    always @(posedge clk) begin
        if (rst) begin
            open_req_seen <= 1'b0;
        end else begin
            if (open_req_seen && !open_req && !open_ack_seen)
                fail("open_req dropped before open_ack");
            open_req_seen <= open_req;
        end
        open_ack_seen <= open_ack;
    end

    // register slave
    task automatic reg_access(input bit write, input [15:0] address, input [31:0] data,
                              output logic [31:0] rdata, output logic err, output int latency);
        @(posedge clk);
        #1;
        reg_stb = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        @(posedge clk);
        #1;
        reg_stb = 1'b0;
        reg_we = 1'b0;
        latency = 1;
        while (!reg_ack && latency < 40) begin
            @(posedge clk);
            #1;
            latency++;
        end
        rdata = reg_rdata;
        err = reg_err;
        if (!reg_ack) latency = -1;
        @(posedge clk);
        #1;
        if (reg_ack) fail($sformatf("reg_ack longer than one cycle at %h", address));
    endtask

    task automatic reg_write(input [15:0] address, input [31:0] data);
        logic [31:0] rdata;
        logic err;
        int latency;
        reg_access(1'b1, address, data, rdata, err, latency);
        if (latency < 1 || latency > 16 || err)
            fail($sformatf("write %h: latency %0d err %0d", address, latency, err));
    endtask

    // descriptors
    function automatic int count_of(int number, int index);
        int value = (number * 7 + index * 37) % 129;
        return value == 0 ? 128 : value;
    endfunction

    function automatic void packet(int head, longint time_us, int number, int index, bit last = 1'b0,
                                   int stamp = -1);
        descriptor_t d;
        d.time_us = time_us;
        d.number = number;
        d.index = index;
        d.count = count_of(number, index);
        d.last = last;
        d.stamp = stamp == -1 ? 32'h5000_0000 + number * 1000 : stamp;
        if (pending[head].size() > 0 && pending[head][$].time_us > time_us)
            $fatal(1, "%s: head %0d descriptors out of order", case_name, head);
        pending[head].push_back(d);
        sent[head].push_back(d);
    endfunction

    // expected items: S0, S1, P, D, E, with P and D taking the next descriptor
    function automatic string repeat_token(string token, int n);
        string s = "";
        for (int i = 0; i < n; i++) s = {s, " ", token};
        return s;
    endfunction

    function automatic void split(string text, ref string tokens[$]);
        string word = "";
        tokens.delete();
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] == " ") begin
                if (word.len() > 0) tokens.push_back(word);
                word = "";
            end else begin
                word = {word, text.substr(i, i)};
            end
        end
        if (word.len() > 0) tokens.push_back(word);
    endfunction

    function automatic void check_items(int head);
        string pattern [$];
        string expected [$];
        int next = 0;
        split(expected_items[head], pattern);
        foreach (pattern[i]) begin
            if (pattern[i] == "P" || pattern[i] == "D") begin
                if (next >= sent[head].size()) begin
                    fail($sformatf("head %0d: pattern uses more descriptors than were sent", head));
                    return;
                end
                expected.push_back($sformatf("%s%0d:%0d", pattern[i], next % 1024, sent[head][next].count));
                next++;
            end else begin
                expected.push_back(pattern[i]);
            end
        end
        if (next != sent[head].size())
            fail($sformatf("head %0d: pattern covers %0d of %0d descriptors", head, next, sent[head].size()));
        for (int i = 0; i < expected.size() || i < items[head].size(); i++) begin
            string want = i < expected.size() ? expected[i] : "(none)";
            string got = i < items[head].size() ? items[head][i] : "(none)";
            if (want != got) begin
                fail($sformatf("head %0d work item %0d: expected %s, got %s", head, i, want, got));
                return;
            end
        end
    endfunction

    function automatic record_t sweep_record(int seq_number, int present0, int present1,
                                             int number0 = 0, int number1 = 0);
        record_t r;
        r.seq_number = seq_number;
        r.bank = next_bank;
        r.commit = next_commit;
        r.present[0] = present0[0];
        r.present[1] = present1[0];
        r.lost[0] = 1'b0;
        r.lost[1] = 1'b0;
        r.short_sweep = 1'b0;
        r.number[0] = present0 ? number0 : 0;
        r.number[1] = present1 ? number1 : 0;
        r.stamp[0] = present0 ? 32'h5000_0000 + number0 * 1000 : 0;
        r.stamp[1] = present1 ? 32'h5000_0000 + number1 * 1000 : 0;
        r.missing[0] = 0;
        r.missing[1] = 0;
        r.discarded[0] = 0;
        r.discarded[1] = 0;
        r.restart = seq_number == 0 ? 1 : 0;
        r.earliest_us = -1;
        r.latest_us = -1;
        return r;
    endfunction

    function automatic void compare(int i, string field, longint want, longint got);
        if (want != got) fail($sformatf("record %0d %s: expected %0d, got %0d", i, field, want, got));
    endfunction

    function automatic void check_records();
        if (records.size() != expected_records.size())
            fail($sformatf("%0d sweep records, expected %0d", records.size(), expected_records.size()));
        for (int i = 0; i < records.size() && i < expected_records.size(); i++) begin
            record_t r = expected_records[i];
            logic [255:0] d = records[i];
            compare(i, "sequence", r.seq_number, d[15:0]);
            compare(i, "bank", r.bank, d[16]);
            compare(i, "commit", r.commit, d[24:17]);
            compare(i, "head 0 present", r.present[0], d[25]);
            compare(i, "head 1 present", r.present[1], d[26]);
            compare(i, "head 0 lost", r.lost[0], d[27]);
            compare(i, "head 1 lost", r.lost[1], d[28]);
            compare(i, "short", r.short_sweep, d[29]);
            compare(i, "head 0 sweep", r.number[0], d[45:30]);
            compare(i, "head 1 sweep", r.number[1], d[61:46]);
            compare(i, "head 0 timestamp", r.stamp[0], d[93:62]);
            compare(i, "head 1 timestamp", r.stamp[1], d[125:94]);
            compare(i, "head 0 missing", r.missing[0], d[141:126]);
            compare(i, "head 1 missing", r.missing[1], d[157:142]);
            compare(i, "head 0 discarded", r.discarded[0], d[173:158]);
            compare(i, "head 1 discarded", r.discarded[1], d[189:174]);
            compare(i, "restart", r.restart, d[205:190]);
            compare(i, "reserved bits", 0, d[255:206] != 0);
            if (r.earliest_us >= 0 && record_time[i] < r.earliest_us)
                fail($sformatf("record %0d at %0d us, expected at or after %0d us", i, record_time[i],
                               r.earliest_us));
            if (r.latest_us >= 0 && record_time[i] > r.latest_us)
                fail($sformatf("record %0d at %0d us, expected by %0d us", i, record_time[i], r.latest_us));
        end
    endfunction

    // case framing
    task automatic begin_case(string name);
        case_name = name;
        case_errors = 0;
        for (int h = 0; h < 2; h++) begin
            sent[h].delete();
            pending[h].delete();
            items[h].delete();
            item_time[h].delete();
            expected_items[h] = "";
            stall[h] = 1'b0;
        end
        records.delete();
        record_time.delete();
        expected_records.delete();
        sweep_ready = 1'b1;
        opens = 0;
        next_bank = 1'b0;
        next_commit = 8'd0;
        rst = 1'b1;
        repeat (20) @(posedge clk);
        #1;
        rst = 1'b0;
        reg_write(16'h1000, LOST_US);
        reg_write(16'h1001, JOIN_US);
        reg_write(16'h1002, GAP_US);
        @(posedge clk);
        case_start = cycle;
    endtask

    task automatic run_until(longint time_us);
        while (now_us() < time_us) @(posedge clk);
        #1;
    endtask

    task automatic end_case(longint time_us, int expected_opens);
        run_until(time_us);
        for (int h = 0; h < 2; h++) begin
            if (pending[h].size() != 0) fail($sformatf("head %0d: %0d descriptors never taken", h, pending[h].size()));
            check_items(h);
        end
        check_records();
        if (opens != expected_opens) fail($sformatf("%0d sweep opens, expected %0d", opens, expected_opens));
        if (case_errors == 0) begin
            cases_passed++;
            $display("pass %s", case_name);
        end else begin
            cases_failed++;
        end
    endtask

    // cases
    task automatic case_registers();
        logic [31:0] rdata;
        logic err;
        int latency;
        begin_case("timer registers");
        reg_write(16'h1000, 32'h0001_0203);
        reg_write(16'h1001, 32'hFFFF_FFFE);
        reg_write(16'h1002, 32'd7);
        reg_access(1'b0, 16'h1000, 0, rdata, err, latency);
        if (rdata != 32'h0001_0203 || err) fail($sformatf("LOST_TIMEOUT read %h err %0d", rdata, err));
        reg_access(1'b0, 16'h1001, 0, rdata, err, latency);
        if (rdata != 32'hFFFF_FFFE || err) fail($sformatf("JOIN_WINDOW read %h err %0d", rdata, err));
        reg_access(1'b0, 16'h1002, 0, rdata, err, latency);
        if (rdata != 32'd7 || err) fail($sformatf("MIN_CLOSE_GAP read %h err %0d", rdata, err));
        reg_access(1'b0, 16'h1003, 0, rdata, err, latency);
        if (!err || latency < 1 || latency > 16) fail($sformatf("0x1003 read: err %0d latency %0d", err, latency));
        reg_access(1'b1, 16'h10FF, 1, rdata, err, latency);
        if (!err) fail("0x10FF write accepted");

        // reset values
        rst = 1'b1;
        repeat (20) @(posedge clk);
        #1;
        rst = 1'b0;
        reg_access(1'b0, 16'h1000, 0, rdata, err, latency);
        if (rdata != 32'd2000) fail($sformatf("LOST_TIMEOUT reset value %0d", rdata));
        reg_access(1'b0, 16'h1001, 0, rdata, err, latency);
        if (rdata != 32'd51000) fail($sformatf("JOIN_WINDOW reset value %0d", rdata));
        reg_access(1'b0, 16'h1002, 0, rdata, err, latency);
        if (rdata != 32'd46000) fail($sformatf("MIN_CLOSE_GAP reset value %0d", rdata));
        end_case(0, 0);
    endtask

    task automatic case_pair_inside_window();
        record_t r;
        begin_case("pair inside the window");
        next_bank = 1'b1;
        next_commit = 8'h5A;
        packet(0, 100, 100, 0);
        packet(0, 200, 100, 1);
        packet(0, 600, 100, 2, 1'b1);
        packet(1, 2800, 200, 0);
        packet(1, 2900, 200, 1, 1'b1);
        expected_items[0] = "S1 P P P E";
        expected_items[1] = "S1 P P E";
        r = sweep_record(0, 1, 1, 100, 200);
        r.earliest_us = 2900;
        r.latest_us = 2950;
        expected_records.push_back(r);
        end_case(9000, 1);
    endtask

    task automatic case_beyond_window();
        record_t r;
        begin_case("no pair beyond the window");
        next_commit = 8'd7;
        packet(0, 100, 10, 0);
        packet(0, 200, 10, 1, 1'b1);
        packet(1, 3200, 20, 0);
        packet(1, 3300, 20, 1, 1'b1);
        expected_items[0] = "S0 P P E";
        expected_items[1] = "S1 P P E";
        r = sweep_record(0, 1, 0, 10);
        r.earliest_us = 3100;
        r.latest_us = 3150;
        expected_records.push_back(r);
        r = sweep_record(1, 0, 1, 0, 20);
        r.bank = 1;
        r.commit = 8;
        r.earliest_us = 6200;
        r.latest_us = 6250;
        expected_records.push_back(r);
        run_until(3150);
        next_bank = 1'b1;
        next_commit = 8'd8;
        end_case(9000, 2);
    endtask

    task automatic case_beyond_window_first_open();
        record_t r;
        begin_case("no pair beyond the window, first sweep still open");
        for (int k = 0; k <= 40; k++) packet(0, 100 + 100 * k, 10, k, k == 40);
        packet(1, 3200, 20, 0, 1'b1);
        expected_items[0] = {"S0", repeat_token("P", 41), " E"};
        expected_items[1] = "S0 P E";
        r = sweep_record(0, 1, 0, 10);
        r.earliest_us = 4100;
        r.latest_us = 4150;
        expected_records.push_back(r);
        r = sweep_record(1, 0, 1, 0, 20);
        r.earliest_us = 6200;
        r.latest_us = 6250;
        expected_records.push_back(r);
        end_case(9000, 2);
    endtask

    task automatic case_new_number();
        record_t r;
        begin_case("new sweep number ends the active sweep");
        packet(0, 100, 10, 0);
        packet(0, 200, 10, 1);
        packet(0, 300, 11, 0);
        packet(1, 400, 20, 0, 1'b1);
        packet(0, 500, 11, 1, 1'b1);
        expected_items[0] = "S0 P P E S0 P P E";
        expected_items[1] = "S0 P E";
        r = sweep_record(0, 1, 1, 10, 20);
        r.earliest_us = 400;
        r.latest_us = 450;
        expected_records.push_back(r);
        r = sweep_record(1, 1, 0, 11);
        r.earliest_us = 3300;
        r.latest_us = 3350;
        expected_records.push_back(r);
        end_case(9000, 2);
    endtask

    task automatic case_missing();
        record_t r;
        begin_case("missing packets");
        packet(0, 100, 10, 0);
        packet(0, 200, 10, 2);
        packet(0, 300, 10, 5);
        packet(0, 400, 10, 6, 1'b1);
        packet(1, 250, 20, 3);
        packet(1, 350, 20, 4);
        packet(1, 450, 20, 9, 1'b1);
        expected_items[0] = "S0 P P P P E";
        expected_items[1] = "S0 P P P E";
        r = sweep_record(0, 1, 1, 10, 20);
        r.missing[0] = 3;
        r.missing[1] = 7;
        expected_records.push_back(r);
        end_case(9000, 1);
    endtask

    task automatic case_rejoin_16();
        record_t r;
        begin_case("first packet at index 16 starts a sweep");
        packet(0, 100, 30, 16);
        packet(0, 200, 30, 17, 1'b1);
        packet(1, 300, 40, 0, 1'b1);
        expected_items[0] = "S0 P P E";
        expected_items[1] = "S0 P E";
        r = sweep_record(0, 1, 1, 30, 40);
        r.missing[0] = 16;
        expected_records.push_back(r);
        end_case(9000, 1);
    endtask

    task automatic case_rejoin_17();
        record_t r;
        begin_case("first packet at index 17 is discarded with its sweep");
        packet(0, 100, 30, 17);
        packet(0, 200, 30, 18);
        packet(0, 300, 31, 0);
        packet(0, 400, 31, 1, 1'b1);
        packet(1, 500, 40, 0, 1'b1);
        expected_items[0] = "D D S0 P P E";
        expected_items[1] = "S0 P E";
        r = sweep_record(0, 1, 1, 31, 40);
        r.discarded[0] = 2;
        expected_records.push_back(r);
        end_case(9000, 1);
    endtask

    task automatic case_refused_number_during_sweep();
        record_t r;
        begin_case("refused sweep number returns during the next sweep");
        packet(0, 100, 30, 17);
        packet(0, 300, 31, 0);
        packet(0, 350, 30, 19);
        packet(0, 400, 31, 1, 1'b1);
        packet(1, 500, 40, 0, 1'b1);
        expected_items[0] = "D S0 P D P E";
        expected_items[1] = "S0 P E";
        r = sweep_record(0, 1, 1, 31, 40);
        r.discarded[0] = 2;
        expected_records.push_back(r);
        end_case(9000, 1);
    endtask

    task automatic case_lost_frozen();
        record_t r;
        begin_case("lost head, frozen sweep and later discards");
        packet(0, 100, 40, 0);
        packet(0, 200, 40, 1);
        packet(0, 300, 40, 2);
        packet(1, 150, 50, 0);
        packet(1, 250, 50, 1, 1'b1);
        packet(0, 1000, 40, 3);
        packet(0, 1100, 40, 4, 1'b1);
        packet(0, 4000, 41, 0);
        packet(1, 4100, 51, 0, 1'b1);
        packet(0, 4200, 41, 1, 1'b1);
        packet(0, 4500, 42, 0, 1'b1);
        packet(1, 4600, 52, 0, 1'b1);
        expected_items[0] = "S0 P P P E D D S0 P P E S0 P E";
        expected_items[1] = "S0 P P E S0 P E S0 P E";
        r = sweep_record(0, 1, 1, 40, 50);
        r.lost[0] = 1'b1;
        r.earliest_us = 800;
        r.latest_us = 850;
        expected_records.push_back(r);
        r = sweep_record(1, 1, 1, 41, 51);
        r.discarded[0] = 2;
        r.earliest_us = 4200;
        r.latest_us = 4250;
        expected_records.push_back(r);
        expected_records.push_back(sweep_record(2, 1, 1, 42, 52));
        end_case(9000, 3);
    endtask

    task automatic case_other_head_goes_on();
        record_t r;
        begin_case("one head lost while the other goes on");
        for (int k = 0; k < 20; k++) packet(1, 100 + 100 * k, 50, k, k == 19);
        packet(0, 150, 40, 0);
        packet(0, 900, 40, 1);
        packet(0, 1000, 40, 2);
        expected_items[0] = "S0 P E D D";
        expected_items[1] = {"S0", repeat_token("P", 20), " E"};
        r = sweep_record(0, 1, 1, 40, 50);
        r.lost[0] = 1'b1;
        r.discarded[0] = 2;
        r.earliest_us = 2000;
        r.latest_us = 2050;
        expected_records.push_back(r);
        end_case(9000, 1);
    endtask

    task automatic case_close_order();
        record_t r;
        begin_case("sweeps close in open order");
        packet(0, 100, 60, 0);
        packet(0, 300, 60, 1, 1'b1);
        packet(0, 3500, 61, 0);
        packet(0, 3600, 61, 1, 1'b1);
        for (int k = 0; k <= 68; k++) packet(1, 200 + 100 * k, 70, k, k == 68);
        expected_items[0] = "S0 P P E S0 P P E";
        expected_items[1] = {"S0", repeat_token("P", 69), " E"};
        r = sweep_record(0, 1, 1, 60, 70);
        r.earliest_us = 7000;
        r.latest_us = 7050;
        expected_records.push_back(r);
        r = sweep_record(1, 1, 0, 61);
        r.earliest_us = 7000;
        r.latest_us = 7050;
        expected_records.push_back(r);
        end_case(12000, 2);
    endtask

    task automatic case_forced_close();
        record_t r;
        begin_case("third sweep forces the oldest closed");
        for (int k = 0; k < 62; k++) packet(0, 100 + 100 * k, 80, k);
        packet(0, 6300, 80, 62);
        packet(0, 6400, 80, 63);
        for (int k = 0; k < 30; k++) packet(1, 3200 + 100 * k, 90, k);
        packet(1, 6250, 91, 0);
        packet(1, 6350, 91, 1, 1'b1);
        expected_items[0] = {"S0", repeat_token("P", 62), " E D D"};
        expected_items[1] = {"S0", repeat_token("P", 30), " E S0 P P E"};
        r = sweep_record(0, 1, 0, 80);
        r.earliest_us = 6250;
        r.latest_us = 6300;
        expected_records.push_back(r);
        r = sweep_record(1, 0, 1, 0, 90);
        r.earliest_us = 6250;
        r.latest_us = 6300;
        expected_records.push_back(r);
        r = sweep_record(2, 0, 1, 0, 91);
        r.earliest_us = 9250;
        r.latest_us = 9300;
        expected_records.push_back(r);
        end_case(12000, 3);
    endtask

    task automatic short_case(string name, longint second_start, bit second_last, bit short_expected,
                              longint close_us);
        record_t r;
        begin_case(name);
        for (int k = 0; k < 8; k++) packet(0, 100 + 100 * k, 100, k, k == 7);
        packet(1, 150, 200, 0);
        packet(1, 250, 200, 1);
        packet(0, second_start, 101, 0);
        packet(0, second_start + 100, 101, 1, second_last);
        expected_items[0] = {"S0", repeat_token("P", 8), " E S0 P P E"};
        expected_items[1] = "S0 P P E";
        r = sweep_record(0, 1, 1, 100, 200);
        r.lost[1] = 1'b1;
        r.earliest_us = 800;
        r.latest_us = 850;
        expected_records.push_back(r);
        r = sweep_record(1, 1, 0, 101);
        r.lost[0] = !second_last;
        r.short_sweep = short_expected;
        r.earliest_us = close_us;
        r.latest_us = close_us + 50;
        expected_records.push_back(r);
        end_case(9000, 2);
    endtask

    task automatic case_stall();
        record_t r;
        begin_case("builder stall on head 1, head 0 goes on");
        stall[1] = 1'b1;
        for (int k = 0; k < 40; k++) packet(1, 100 + 5 * k, 20, k, k == 39);
        for (int k = 0; k < 20; k++) packet(0, 120 + 5 * k, 10, k, k == 19);
        run_until(400);
        if (items[1].size() != 0) fail($sformatf("head 1 moved %0d items while stalled", items[1].size()));
        if (items[0].size() != 22)
            fail($sformatf("head 0 moved %0d of 22 items while head 1 stalled", items[0].size()));
        stall[1] = 1'b0;
        expected_items[0] = {"S0", repeat_token("P", 20), " E"};
        expected_items[1] = {"S0", repeat_token("P", 40), " E"};
        expected_records.push_back(sweep_record(0, 1, 1, 10, 20));
        end_case(9000, 1);
    endtask

    task automatic case_join_oldest();
        begin_case("head sweep joins the oldest open sweep");
        packet(0, 100, 10, 0);
        packet(0, 200, 10, 1, 1'b1);
        packet(0, 1000, 11, 0);
        packet(0, 1100, 11, 1, 1'b1);
        packet(1, 1500, 20, 0, 1'b1);
        packet(1, 1600, 21, 0, 1'b1);
        expected_items[0] = "S0 P P E S0 P P E";
        expected_items[1] = "S0 P E S0 P E";
        expected_records.push_back(sweep_record(0, 1, 1, 10, 20));
        expected_records.push_back(sweep_record(1, 1, 1, 11, 21));
        end_case(9000, 2);
    endtask

    task automatic case_slot_wrap();
        begin_case("ring slots wrap at 1,024");
        for (int k = 0; k < 600; k++) packet(0, 100 + 3 * k, 12, k, k == 599);
        for (int k = 0; k < 500; k++) packet(0, 2000 + 3 * k, 13, k, k == 499);
        packet(1, 150, 22, 0, 1'b1);
        packet(1, 2100, 23, 0, 1'b1);
        expected_items[0] = {"S0", repeat_token("P", 600), " E S0", repeat_token("P", 500), " E"};
        expected_items[1] = "S0 P E S0 P E";
        expected_records.push_back(sweep_record(0, 1, 1, 12, 22));
        expected_records.push_back(sweep_record(1, 1, 1, 13, 23));
        end_case(9000, 2);
    endtask

    task automatic case_burst();
        begin_case("descriptors back to back");
        for (int k = 0; k < 20; k++) packet(0, 100, 10, k, k == 19);
        for (int k = 0; k < 20; k++) packet(1, 100, 20, k, k == 19);
        expected_items[0] = {"S0", repeat_token("P", 20), " E"};
        expected_items[1] = {"S0", repeat_token("P", 20), " E"};
        expected_records.push_back(sweep_record(0, 1, 1, 10, 20));
        end_case(9000, 1);
    endtask

    task automatic case_record_backpressure();
        begin_case("encoder holds sweep_ready low");
        sweep_ready = 1'b0;
        for (int s = 0; s < 2; s++) begin
            packet(0, 100 + 400 * s, 10 + s, 0, 1'b1);
            packet(1, 200 + 400 * s, 20 + s, 0, 1'b1);
            expected_records.push_back(sweep_record(s, 1, 1, 10 + s, 20 + s));
        end
        expected_items[0] = repeat_token("S0 P E", 2);
        expected_items[1] = repeat_token("S0 P E", 2);
        run_until(3000);
        if (records.size() != 0) fail("record taken while sweep_ready was low");
        sweep_ready = 1'b1;
        end_case(9000, 2);
    endtask

    initial begin
        case_registers();
        case_pair_inside_window();
        case_beyond_window();
        case_beyond_window_first_open();
        case_new_number();
        case_missing();
        case_rejoin_16();
        case_rejoin_17();
        case_refused_number_during_sweep();
        case_lost_frozen();
        case_other_head_goes_on();
        case_close_order();
        case_forced_close();
        short_case("short sweep", 1200, 1'b0, 1'b1, 1800);
        short_case("long gap is not short", 3500, 1'b0, 1'b0, 4100);
        short_case("sweep ended by its last flag is not short", 1200, 1'b1, 1'b0, 1300);
        case_stall();
        case_join_oldest();
        case_slot_wrap();
        case_burst();
        case_record_backpressure();
        $display("%0d passed, %0d failed", cases_passed, cases_failed);
        if (cases_failed != 0) $fatal(1);
        $finish;
    end

    // watchdog
    initial begin
        #2s;
        $display("FAIL watchdog in case %s", case_name);
        $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
        $fatal(1);
    end

endmodule

`default_nettype wire
