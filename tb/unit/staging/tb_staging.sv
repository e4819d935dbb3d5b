// staging against two head sources, an SDRAM port model and an assembler model in the pillar domain
`timescale 1ns/1ps
`default_nettype none

module tb_staging;

    typedef bit [31:0] words_t[$];

    // clocks and resets
    logic sys_clk = 0;
    logic pillar_clk = 0;
    logic sys_rst = 1;
    logic pillar_rst = 1;

    always #4.0 sys_clk = ~sys_clk;
    always #7.143 pillar_clk = ~pillar_clk;

    // DUT
    logic        head_valid [2];
    wire         head_ready [2];
    logic [31:0] head_data [2];
    logic        head_last [2];
    logic [10:0] head_len [2];
    wire  [1:0]  head_drop;
    wire         p0_req_valid;
    logic        p0_req_ready = 0;
    wire         p0_req_write;
    wire  [23:0] p0_req_addr;
    wire  [8:0]  p0_req_len;
    wire         p0_wdata_valid;
    logic        p0_wdata_ready = 0;
    wire  [31:0] p0_wdata;
    logic        p0_wack = 0;
    wire         desc_valid [2];
    logic        desc_ready [2];
    wire  [63:0] desc_data [2];
    wire  [31:0] desc_ts [2];
    logic        slot_free [2];

    initial begin
        for (int h = 0; h < 2; h++) begin
            head_valid[h] = 0;
            head_data[h] = 0;
            head_last[h] = 0;
            head_len[h] = 0;
            desc_ready[h] = 0;
            slot_free[h] = 0;
        end
    end

    staging dut (
        .sys_clk(sys_clk), .sys_rst(sys_rst), .pillar_clk(pillar_clk), .pillar_rst(pillar_rst),
        .head0_valid(head_valid[0] && !sys_rst), .head0_ready(head_ready[0]), .head0_data(head_data[0]),
        .head0_last(head_last[0]), .head0_len(head_len[0]),
        .head1_valid(head_valid[1] && !sys_rst), .head1_ready(head_ready[1]), .head1_data(head_data[1]),
        .head1_last(head_last[1]), .head1_len(head_len[1]),
        .head_drop(head_drop),
        .p0_req_valid(p0_req_valid), .p0_req_ready(p0_req_ready), .p0_req_write(p0_req_write),
        .p0_req_addr(p0_req_addr), .p0_req_len(p0_req_len),
        .p0_wdata_valid(p0_wdata_valid), .p0_wdata_ready(p0_wdata_ready), .p0_wdata(p0_wdata),
        .p0_wack(p0_wack),
        .desc0_valid(desc_valid[0]), .desc0_ready(desc_ready[0]), .desc0_data(desc_data[0]), .desc0_ts(desc_ts[0]),
        .desc1_valid(desc_valid[1]), .desc1_ready(desc_ready[1]), .desc1_data(desc_data[1]), .desc1_ts(desc_ts[1]),
        .slot_free0(slot_free[0]), .slot_free1(slot_free[1])
    );

    int passed = 0;
    int failed = 0;
    bit verbose = 0;

    initial verbose = $test$plusargs("verbose");

    function automatic void check(input bit ok, input string what);
        if (ok) passed++;
        else begin
            failed++;
            $display("%t FAIL %s", $realtime, what);
        end
    endfunction

    // Packets are keyed by a serial number carried in the sweep number and
    // packet index, so every descriptor can be traced back to its packet.
    typedef struct {
        words_t points;
        bit [31:0] timestamp;
        bit        last;
        int        count;
        bit        good;
    } packet_t;

    packet_t sent [2][int];
    int      next_serial [2] = '{0, 0};
    int      sent_count [2] = '{0, 0};
    int      drop_count [2] = '{0, 0};
    int      desc_count [2] = '{0, 0};
    int      last_serial [2] = '{-1, -1};

    // malformed kinds: 0 good, 1 magic, 2 version, 3 count 0, 4 count 129,
    // 5 index 1024, 6 length mismatch, 7 shorter than a header
    function automatic words_t make_packet(input int h, input int count, input int kind,
                                           output bit [10:0] length);
        words_t words;
        packet_t packet;
        int serial = next_serial[h]++;
        bit [15:0] sweep = 16'(serial >> 10);
        bit [15:0] index = 16'(serial % 1024);
        bit [15:0] field_count = 16'(count);
        bit [7:0]  magic = (kind == 1) ? 8'h4D : 8'h4C;
        bit [7:0]  version = (kind == 2) ? 8'd2 : 8'd1;
        packet.last = ($urandom_range(0, 7) == 0);
        packet.timestamp = $urandom;
        packet.count = count;
        packet.good = (kind == 0);
        if (kind == 3) field_count = 0;
        if (kind == 4) field_count = 129;
        if (kind == 5) index = 16'd1024;
        words.push_back({7'd0, packet.last, 8'h00, version, magic});
        words.push_back({index, sweep});
        words.push_back({16'h5A5A, field_count});
        words.push_back(packet.timestamp);
        for (int i = 0; i < 2 * count; i++) begin
            packet.points.push_back($urandom);
            words.push_back(packet.points[i]);
        end
        length = 11'(16 + 8 * count);
        if (kind == 6) length = length - 11'd8;
        if (kind == 7) begin
            words = words[0:1];
            length = 11'd8;
        end
        sent[h][serial] = packet;
        sent_count[h]++;
        return words;
    endfunction

    // head sources, driven on the falling edge
    int head_gap_percent = 20;
    bit abort_heads = 0;

    task automatic send_packet(input int h, input int count, input int kind = 0);
        bit [10:0] length;
        words_t words = make_packet(h, count, kind, length);
        bit accepted;
        foreach (words[i]) begin
            if (abort_heads) break;
            @(negedge sys_clk);
            while ($urandom_range(1, 100) <= head_gap_percent) @(negedge sys_clk);
            head_valid[h] = 1;
            head_data[h] = words[i];
            head_last[h] = (i == words.size() - 1);
            head_len[h] = length;
            do begin
                accepted = head_ready[h];
                @(negedge sys_clk);
            end while (!accepted && !abort_heads);
            head_valid[h] = 0;
            head_data[h] = 32'hDEAD_BEEF;
        end
    endtask

    // SDRAM port 0: requests and data paired in order, acknowledged after a delay
    bit [31:0] sdram [int];
    int        request_ready_percent = 70;
    int        data_ready_percent = 80;
    typedef struct { bit [23:0] addr; int len; } request_t;
    request_t  requests[$];
    bit [31:0] data_words[$];
    int        ack_times[$];
    int        cycle = 0;
    int        write_errors = 0;

    always @(posedge sys_clk) begin
        cycle <= cycle + 1;
        if (sys_rst) begin
            requests.delete();
            data_words.delete();
            ack_times.delete();
        end
        p0_req_ready <= ($urandom_range(1, 100) <= request_ready_percent);
        p0_wdata_ready <= ($urandom_range(1, 100) <= data_ready_percent);
        p0_wack <= 0;
        if (p0_req_valid && p0_req_ready && !sys_rst) begin
            if (!p0_req_write || p0_req_len == 0 || p0_req_addr[7:0] != 0) write_errors++;
            requests.push_back('{addr: p0_req_addr, len: int'(p0_req_len)});
        end
        if (p0_wdata_valid && p0_wdata_ready && !sys_rst)
            data_words.push_back(p0_wdata);
        if (requests.size() != 0 && data_words.size() >= requests[0].len) begin
            request_t request;
            int when;
            request = requests.pop_front();
            when = cycle + $urandom_range(2, 30);
            for (int i = 0; i < request.len; i++)
                sdram[int'(request.addr) + i] = data_words.pop_front();
            if (ack_times.size() != 0 && when <= ack_times[$]) when = ack_times[$] + 1;
            ack_times.push_back(when);
        end
        if (ack_times.size() != 0 && ack_times[0] <= cycle) begin
            void'(ack_times.pop_front());
            p0_wack <= 1;
        end
        for (int h = 0; h < 2; h++)
            if (head_drop[h]) drop_count[h]++;
    end

    // Nothing is taken by a side in reset. The head sources drop their
    // valids in reset, as the receive buffers do. The head readies may only
    // stay up for the first cycle of a sys reset and the port 0 valids for
    // the first two, while the other side, reset in the same cycle, takes
    // or offers nothing.
    int reset_leaks = 0;
    int reset_cycles = 0;

    always @(posedge sys_clk) begin
        reset_cycles <= sys_rst ? reset_cycles + 1 : 0;
        if (sys_rst && reset_cycles >= 1 && (head_ready[0] || head_ready[1])) reset_leaks++;
        if (sys_rst && reset_cycles >= 2 && (p0_req_valid || p0_wdata_valid)) reset_leaks++;
    end

    always @(posedge pillar_clk)
        if (pillar_rst && (desc_valid[0] || desc_valid[1])) reset_leaks++;

    // assembler model: checks each descriptor against its packet and the
    // ring slot, then frees slots in ring order after a delay
    int  desc_ready_percent = 60;
    bit  hold_frees = 0;
    int  pillar_cycle = 0;
    int  free_times [2][$];

    always @(posedge pillar_clk) begin
        pillar_cycle <= pillar_cycle + 1;
        for (int h = 0; h < 2; h++) begin
            desc_ready[h] <= ($urandom_range(1, 100) <= desc_ready_percent);
            slot_free[h] <= 0;
            if (pillar_rst) begin
                desc_count[h] = 0;
                free_times[h].delete();
                desc_ready[h] <= 0;
            end else begin
                if (desc_valid[h] && desc_ready[h]) begin
                    int serial;
                    int slot;
                    int count;
                    bit ok;
                    serial = int'(desc_data[h][25:16]) + 1024 * int'(desc_data[h][15:0]);
                    slot = desc_count[h] % 1024;
                    count = int'(desc_data[h][33:26]);
                    ok = 1;
                    if (verbose) $display("%t head %0d descriptor %h ts %h", $realtime, h, desc_data[h], desc_ts[h]);
                    if (!sent[h].exists(serial) || !sent[h][serial].good) begin
                        check(0, $sformatf("head %0d: descriptor for unknown or malformed packet %0d", h, serial));
                    end else begin
                        packet_t packet;
                        packet = sent[h][serial];
                        if (count != packet.count || desc_ts[h] != packet.timestamp ||
                            desc_data[h][34] != packet.last || desc_data[h][63:35] != 0)
                            ok = 0;
                        for (int i = 0; i < 2 * packet.count; i++)
                            if (sdram[h * 32'h40000 + 256 * slot + i] != packet.points[i]) ok = 0;
                        check(ok, $sformatf("head %0d: descriptor %0d, packet %0d, slot %0d", h, desc_count[h], serial, slot));
                        check(serial > last_serial[h], $sformatf("head %0d: packet %0d out of order", h, serial));
                        last_serial[h] = serial;
                        sent[h].delete(serial);
                    end
                    desc_count[h]++;
                    free_times[h].push_back(pillar_cycle + $urandom_range(5, 200));
                end
                if (!hold_frees && free_times[h].size() != 0 && free_times[h][0] <= pillar_cycle) begin
                    void'(free_times[h].pop_front());
                    slot_free[h] <= 1;
                end
            end
        end
    end

    task automatic wait_idle(input int cycles = 3000);
        repeat (cycles) @(posedge sys_clk);
    endtask

    // every packet sent was either described or dropped, exactly once
    task automatic check_accounting(input string what);
        for (int h = 0; h < 2; h++)
            check(sent_count[h] == desc_count_total[h] + drop_count[h],
                  $sformatf("%s, head %0d: %0d sent, %0d described, %0d dropped", what, h,
                            sent_count[h], desc_count_total[h], drop_count[h]));
    endtask

    int desc_count_total [2] = '{0, 0};
    int sent_before [2];
    int desc_before [2];
    int drop_before [2];

    function automatic void snapshot;
        sent_before = sent_count;
        desc_before = desc_count_total;
        drop_before = drop_count;
    endfunction

    always @(posedge pillar_clk)
        for (int h = 0; h < 2; h++)
            if (!pillar_rst && desc_valid[h] && desc_ready[h]) desc_count_total[h]++;

    initial begin
        int drops_before [2];

        #200 sys_rst = 0;
        #100 pillar_rst = 0;
        wait_idle(100);

        // full packets on both heads at once
        fork
            for (int i = 0; i < 40; i++) send_packet(0, 128);
            for (int i = 0; i < 40; i++) send_packet(1, 128);
        join
        wait_idle();
        check(desc_count_total[0] == 40 && desc_count_total[1] == 40, "80 full packets described");
        check(drop_count[0] == 0 && drop_count[1] == 0, "no drops on good traffic");
        check(write_errors == 0, "requests are 256-word-aligned writes");

        // malformed packets among good ones, varied sizes
        fork
            for (int kind = 1; kind <= 7; kind++) begin
                send_packet(0, $urandom_range(1, 128), kind);
                send_packet(0, $urandom_range(1, 128));
            end
            for (int i = 0; i < 20; i++) send_packet(1, $urandom_range(1, 128));
        join
        wait_idle();
        check(drop_count[0] == 7 && drop_count[1] == 0, $sformatf("seven malformed packets dropped: %0d", drop_count[0]));
        check_accounting("malformed");

        // ring full: frees held back, 1,030 one-point packets on head 0
        hold_frees = 1;
        head_gap_percent = 0;
        drops_before = drop_count;
        for (int i = 0; i < 1030; i++) send_packet(0, 1);
        wait_idle();
        check(drop_count[0] - drops_before[0] == 6, $sformatf("six packets dropped on a full ring: %0d", drop_count[0] - drops_before[0]));
        hold_frees = 0;
        wait_idle(6000);
        for (int i = 0; i < 30; i++) send_packet(0, 128);
        wait_idle();
        check_accounting("ring full and release");

        // pillar reset in mid-traffic on both heads; descriptors still in the
        // crossing are lost with it, at most its depth and two per head
        head_gap_percent = 20;
        snapshot();
        fork
            for (int i = 0; i < 60; i++) send_packet(0, $urandom_range(1, 128));
            for (int i = 0; i < 60; i++) send_packet(1, $urandom_range(1, 128));
            begin
                wait_idle(2000);
                @(posedge pillar_clk);
                pillar_rst <= 1;
                repeat (20) @(posedge pillar_clk);
                pillar_rst <= 0;
                last_serial[0] = -1;
                last_serial[1] = -1;
            end
        join
        wait_idle();
        for (int h = 0; h < 2; h++) begin
            int lost;
            lost = (sent_count[h] - sent_before[h]) - (desc_count_total[h] - desc_before[h]) -
                   (drop_count[h] - drop_before[h]);
            check(lost >= 0 && lost <= 18, $sformatf("head %0d: %0d packets lost in the crossing at the reset", h, lost));
        end

        // clean traffic after the reset, including a packet offered as it ends
        snapshot();
        fork
            for (int i = 0; i < 30; i++) send_packet(0, $urandom_range(1, 128));
            for (int i = 0; i < 30; i++) send_packet(1, $urandom_range(1, 128));
        join
        wait_idle();
        for (int h = 0; h < 2; h++)
            check(sent_count[h] - sent_before[h] == desc_count_total[h] - desc_before[h] &&
                  drop_count[h] == drop_before[h], $sformatf("head %0d: all packets described after the reset", h));

        snapshot();
        fork
            send_packet(0, 128);
            begin
                @(posedge pillar_clk);
                pillar_rst <= 1;
                repeat (20) @(posedge pillar_clk);
                pillar_rst <= 0;
            end
            begin
                wait (pillar_rst == 1);
                wait (pillar_rst == 0);
                send_packet(1, 100);
            end
        join
        wait_idle();
        check(desc_count_total[1] - desc_before[1] == 1, "packet offered as the pillar reset ends is described");

        // sys reset in mid-traffic, which resets pillar and the SDRAM port too,
        // and the head streams restart on packet boundaries as the shell's would
        fork
            for (int i = 0; i < 40; i++) send_packet(0, $urandom_range(1, 128));
            for (int i = 0; i < 40; i++) send_packet(1, $urandom_range(1, 128));
            begin
                wait_idle(1500);
                @(negedge sys_clk);
                abort_heads = 1;
                sys_rst = 1;
                pillar_rst = 1;
                repeat (20) @(negedge sys_clk);
                sys_rst = 0;
                repeat (2) @(negedge sys_clk);
                pillar_rst = 0;
                last_serial[0] = -1;
                last_serial[1] = -1;
            end
        join
        abort_heads = 0;
        wait_idle();
        snapshot();
        fork
            for (int i = 0; i < 30; i++) send_packet(0, $urandom_range(1, 128));
            for (int i = 0; i < 30; i++) send_packet(1, $urandom_range(1, 128));
        join
        wait_idle();
        for (int h = 0; h < 2; h++)
            check(sent_count[h] - sent_before[h] == desc_count_total[h] - desc_before[h] &&
                  drop_count[h] == drop_before[h], $sformatf("head %0d: all packets described after a sys reset", h));

        check(reset_leaks == 0, $sformatf("no transfer during a reset: %0d cycles", reset_leaks));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "staging testbench failed");
        $finish;
    end

    initial begin
        #50ms;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
