// Port 2 transmit mux under back-pressure: packet picks against the skid, beat order, reply priority and the input skid
`timescale 1ns/1ps
`default_nettype none

module tb_tx_mux;

    reg clk = 0;
    reg rst = 1;
    always #4.0 clk = ~clk;

    // reply source
    reg         reply_valid = 0;
    wire        reply_ready;
    reg  [31:0] reply_data = 0;
    reg         reply_last = 0;
    reg  [10:0] reply_len = 0;
    reg  [47:0] reply_mac = 0;
    reg  [31:0] reply_ip = 0;
    reg  [15:0] reply_port = 0;

    // output source and its destination registers
    reg         out_valid = 0;
    wire        out_ready;
    reg  [31:0] out_data = 0;
    reg         out_last = 0;
    reg  [10:0] out_len = 0;
    reg         output_enable = 1;
    reg  [47:0] dest_mac = 0;
    reg  [31:0] dest_ip = 0;
    reg  [15:0] dest_port = 0;

    // port 2 side
    wire        tx_valid, tx_last;
    wire        tx_ready;
    wire [31:0] tx_data;
    wire [10:0] tx_len;
    wire [47:0] tx_dst_mac;
    wire [31:0] tx_dst_ip;
    wire [15:0] tx_dst_port, tx_src_port;

    tx_mux dut (
        .clk(clk), .rst(rst),
        .reply_valid(reply_valid), .reply_ready(reply_ready), .reply_data(reply_data),
        .reply_last(reply_last), .reply_len(reply_len),
        .reply_mac(reply_mac), .reply_ip(reply_ip), .reply_port(reply_port),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
        .out_last(out_last), .out_len(out_len),
        .output_enable(output_enable), .dest_mac(dest_mac), .dest_ip(dest_ip), .dest_port(dest_port),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
        .tx_len(tx_len), .tx_dst_mac(tx_dst_mac), .tx_dst_ip(tx_dst_ip),
        .tx_dst_port(tx_dst_port), .tx_src_port(tx_src_port)
    );

    // bookkeeping
    integer passed = 0;
    integer failed = 0;

    integer failed_by_rule [string];

    // The first five failures of each rule are printed, and a count of each at the end.
    task fail(input string rule, input string what);
        failed = failed + 1;
        if (!failed_by_rule.exists(rule))
            failed_by_rule[rule] = 0;
        failed_by_rule[rule] = failed_by_rule[rule] + 1;
        if (failed_by_rule[rule] <= 5)
            $display("FAIL at %0t: %0s", $time, what);
    endtask

    task check(input bit condition, input string rule, input string what);
        if (condition)
            passed = passed + 1;
        else
            fail(rule, what);
    endtask

    // rules watched in every cycle, which count only their failures
    task watch(input bit condition, input string rule, input string what);
        if (!condition)
            fail(rule, what);
    endtask

    // phase settings
    integer reply_gap = 0;
    integer out_gap = 0;
    integer hole_pct = 0;
    integer max_len = 8;
    integer short_pct = 40;
    integer disable_pct = 0;
    integer ready_pct = 100;
    integer stall_per_mille = 0;
    integer stall_min = 20;
    integer stall_max = 200;
    integer last_stall_pct = 0;
    integer last_stall_max = 8;
    integer reply_target = 0;
    integer out_target = 0;

    function integer packet_length();
        if ($urandom_range(0, 99) < short_pct)
            packet_length = $urandom_range(1, 3);
        else
            packet_length = $urandom_range(1, max_len);
    endfunction

    // Beat words carry the source in bit 31, the packet number in 30:16 and the beat in 15:0.

    // reply source process
    integer reply_packets = 0;
    integer reply_beats = 0;
    integer reply_beat = 0;
    integer reply_wait = 0;

    always @(posedge clk) begin
        if (!rst) begin
            // A packet's length and addresses change only while no first beat waits, so the
            // value the mux loads is the value in the cycle its first beat is taken.
            if (!(reply_valid && !reply_ready && reply_beat == 0) && $urandom_range(0, 2) == 0) begin
                reply_len <= 11'($urandom);
                reply_mac <= {$urandom, $urandom};
                reply_ip <= $urandom;
                reply_port <= 16'($urandom);
            end

            if (reply_valid && reply_ready) begin
                reply_valid <= 1'b0;
                reply_beat = reply_beat + 1;
                if (reply_last) begin
                    reply_beats = 0;
                    reply_packets = reply_packets + 1;
                    reply_wait = $urandom_range(0, reply_gap);
                end
            end

            if (!(reply_valid && !reply_ready)) begin
                if (reply_beats == 0) begin
                    if (reply_wait > 0) begin
                        reply_wait = reply_wait - 1;
                    end else if (reply_packets < reply_target) begin
                        reply_beats = packet_length();
                        reply_beat = 0;
                        reply_valid <= 1'b1;
                        reply_data <= {1'b0, 15'(reply_packets), 16'd0};
                        reply_last <= reply_beats == 1;
                    end
                end else if ($urandom_range(0, 99) >= hole_pct) begin
                    reply_valid <= 1'b1;
                    reply_data <= {1'b0, 15'(reply_packets), 16'(reply_beat)};
                    reply_last <= reply_beat == reply_beats - 1;
                end
            end
        end
    end

    // output source process
    integer out_packets = 0;
    integer out_beats = 0;
    integer out_beat = 0;
    integer out_wait = 0;

    // First beats that the mux's input skid holds and the mux has not taken yet. The
    // destination and the output enable are loaded when the mux takes the first beat,
    // so they stay put until then; the length travels with the beats.
    integer first_held = 0;
    bit     first_waits;

    always @(posedge clk) begin
        if (!rst) begin
            first_held = first_held + (out_valid && out_ready && out_beat == 0) -
                         (dut.core_valid && dut.core_ready && dut.core_data[31] && dut.core_data[15:0] == 0);
            first_waits = (out_valid && !out_ready && out_beat == 0) || first_held != 0;

            if (!(out_valid && !out_ready && out_beat == 0))
                if ($urandom_range(0, 2) == 0)
                    out_len <= 11'($urandom);
            if (!first_waits) begin
                if ($urandom_range(0, 3) == 0) begin
                    dest_mac <= {$urandom, $urandom};
                    dest_ip <= $urandom;
                    dest_port <= 16'($urandom);
                end
                if ($urandom_range(0, 7) == 0)
                    output_enable <= $urandom_range(0, 99) >= disable_pct;
            end

            if (out_valid && out_ready) begin
                out_valid <= 1'b0;
                out_beat = out_beat + 1;
                if (out_last) begin
                    out_beats = 0;
                    out_packets = out_packets + 1;
                    out_wait = $urandom_range(0, out_gap);
                end
            end

            if (!(out_valid && !out_ready)) begin
                if (out_beats == 0) begin
                    if (out_wait > 0) begin
                        out_wait = out_wait - 1;
                    end else if (out_packets < out_target) begin
                        out_beats = packet_length();
                        out_beat = 0;
                        out_valid <= 1'b1;
                        out_data <= {1'b1, 15'(out_packets), 16'd0};
                        out_last <= out_beats == 1;
                    end
                end else if ($urandom_range(0, 99) >= hole_pct) begin
                    out_valid <= 1'b1;
                    out_data <= {1'b1, 15'(out_packets), 16'(out_beat)};
                    out_last <= out_beat == out_beats - 1;
                end
            end
        end
    end

    // port 2 back-pressure
    reg     ready_base = 0;
    integer stall_left = 0;
    integer last_hold = 0;

    // A last beat is held for last_hold cycles from the cycle it appears, which needs
    // tx_ready to follow tx_last in the same cycle.
    assign tx_ready = ready_base && !(tx_valid && tx_last && last_hold != 0);

    always @(posedge clk) begin
        if (stall_left > 0) begin
            stall_left <= stall_left - 1;
            ready_base <= 1'b0;
        end else if ($urandom_range(0, 999) < stall_per_mille) begin
            stall_left <= $urandom_range(stall_min, stall_max);
            ready_base <= 1'b0;
        end else begin
            ready_base <= $urandom_range(0, 99) < ready_pct;
        end

        if (!tx_valid || tx_ready)
            last_hold <= $urandom_range(0, 99) < last_stall_pct ? $urandom_range(1, last_stall_max) : 0;
        else if (tx_last && last_hold != 0)
            last_hold <= last_hold - 1;
    end

    // scoreboard
    localparam integer NONE = 0;
    localparam integer REPLY = 1;
    localparam integer OUTPUT = 2;

    typedef struct packed {
        logic        last;
        logic [31:0] data;
        logic [10:0] len;
        logic [47:0] mac;
        logic [31:0] ip;
        logic [15:0] dst_port;
        logic [15:0] src_port;
    } beat_t;

    beat_t expected [$];
    beat_t packet;
    beat_t head;
    bit    same;
    string text;

    integer skid = 0;
    integer words_in, words_out;
    bit     waited = 0;
    bit     waited_stalled = 0;
    integer pick = NONE;
    integer source = NONE;
    bit     discard = 0;
    bit     tx_open = 0;
    reg [15:0] tx_tag;
    reg [15:0] tx_next_beat;
    integer cycles = 0;
    integer idle_cycles = 0;

    // words between the core's port and the mux's input skid output
    typedef struct packed {
        logic        last;
        logic [31:0] data;
        logic [10:0] len;
    } core_word_t;

    core_word_t core_words [$];
    core_word_t core_word;
    integer     core_stalls = 0;

    // coverage figures
    integer replies_sent = 0;
    integer outputs_sent = 0;
    integer outputs_dropped = 0;
    integer beats_sent = 0;
    integer picks_waited = 0;
    integer picks_waited_stalled = 0;
    integer picks_contended = 0;
    integer ends_full = 0;

    function string name(input integer which);
        name = which == REPLY ? "reply" : which == OUTPUT ? "output" : "none";
    endfunction

    // first beat, or the next beat of the open packet, taken from one source
    task take(input integer from, input beat_t word, input bit first);
        if (first) begin
            check(pick == from, "packet started against the pick",
                  $sformatf("%0s packet %0d started while the pick was %0s", name(from), word.data[30:16],
                            name(pick)));
            check(skid == 0, "packet started with words in the skid",
                  $sformatf("%0s packet %0d started with %0s in the skid", name(from), word.data[30:16],
                            skid == 1 ? "one word" : $sformatf("%0d words", skid)));
            source = from;
            discard = from == OUTPUT && !output_enable;
            packet = word;
        end else begin
            check(source == from, "beat from the other source",
                  $sformatf("%0s beat inside a%0s packet", name(from), source == REPLY ? " reply" : "n output"));
        end

        packet.last = word.last;
        packet.data = word.data;
        if (!(from == OUTPUT && discard)) begin
            expected.push_back(packet);
            words_in = words_in + 1;
        end

        if (word.last) begin
            if (from == REPLY)
                replies_sent = replies_sent + 1;
            else if (discard)
                outputs_dropped = outputs_dropped + 1;
            else
                outputs_sent = outputs_sent + 1;
            if (skid == 1 && words_in == 1 && !(tx_valid && tx_ready))
                ends_full = ends_full + 1;
            pick = NONE;
            source = NONE;
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            skid = 0;
            pick = NONE;
            source = NONE;
        end else begin
            cycles = cycles + 1;
            words_in = 0;
            words_out = 0;

            // The port count of words in the skid is compared with the mux's own registers,
            // because the spare word has no port of its own.
            watch(skid == tx_valid + dut.spare_valid, "skid count",
                  $sformatf("%0d words in the skid by the ports, %0d by the registers",
                            skid, tx_valid + dut.spare_valid));

            // The core's words pass the input skid unchanged and in order. The mux's own
            // rules are watched at the skid's output.
            if (out_valid && out_ready)
                core_words.push_back({out_last, out_data, out_len});
            if (out_valid && !out_ready)
                core_stalls = core_stalls + 1;
            if (dut.core_valid && dut.core_ready) begin
                if (core_words.size() == 0) begin
                    fail("input skid", $sformatf("word %08h out of the input skid with none taken", dut.core_data));
                    core_word = {dut.core_last, dut.core_data, dut.core_len};
                end else begin
                    core_word = core_words.pop_front();
                    check({dut.core_last, dut.core_data, dut.core_len} == core_word, "input skid",
                          $sformatf("word %08h last %0d length %0d out of the input skid, expected %08h %0d %0d",
                                    dut.core_data, dut.core_last, dut.core_len,
                                    core_word.data, core_word.last, core_word.len));
                end
            end

            // The mux picks in a cycle between packets with an empty skid, a reply first.
            if (source == NONE && pick == NONE && (reply_valid || dut.core_valid)) begin
                if (skid == 0) begin
                    pick = reply_valid ? REPLY : OUTPUT;
                    if (reply_valid && dut.core_valid)
                        picks_contended = picks_contended + 1;
                    if (waited)
                        picks_waited = picks_waited + 1;
                    if (waited_stalled)
                        picks_waited_stalled = picks_waited_stalled + 1;
                    waited = 0;
                    waited_stalled = 0;
                end else begin
                    waited = 1;
                    if (skid == 1 && tx_valid && !tx_ready)
                        waited_stalled = 1;
                end
            end

            watch(!(reply_valid && reply_ready && dut.core_valid && dut.core_ready), "beat from the other source",
                  "both sources taken in one cycle");

            if (reply_valid && reply_ready)
                take(REPLY, {reply_last, reply_data, reply_len, reply_mac, reply_ip, reply_port, 16'd7500},
                     source != REPLY);
            if (dut.core_valid && dut.core_ready)
                take(OUTPUT, {core_word.last, core_word.data, core_word.len, dest_mac, dest_ip, dest_port,
                              16'd7401}, source != OUTPUT);

            // port 2
            if (tx_valid) begin
                if (expected.size() == 0) begin
                    fail("beat order", $sformatf("beat %08h at port 2 with none expected", tx_data));
                end else begin
                    // held while port 2 stalls, counted once as the beat leaves
                    head = expected[0];
                    text = $sformatf("packet %08h: %0d %012h %08h %0d %0d at port 2, expected %0d %012h %08h %0d %0d",
                                     head.data, tx_len, tx_dst_mac, tx_dst_ip, tx_dst_port, tx_src_port,
                                     head.len, head.mac, head.ip, head.dst_port, head.src_port);
                    same = {tx_len, tx_dst_mac, tx_dst_ip, tx_dst_port, tx_src_port} ==
                           {head.len, head.mac, head.ip, head.dst_port, head.src_port};
                    if (tx_ready)
                        check(same, "length and addresses", text);
                    else
                        watch(same, "length and addresses", text);
                end
            end

            if (tx_valid && tx_ready) begin
                if (tx_open) begin
                    check(tx_data[31:16] == tx_tag, "packets interleaved",
                          $sformatf("beat %08h interleaved into packet %04h", tx_data, tx_tag));
                    check(tx_data[15:0] == tx_next_beat, "beat lost or duplicated",
                          $sformatf("beat %08h after beat %0d, lost or duplicated", tx_data, tx_next_beat - 1));
                end else begin
                    check(tx_data[15:0] == 0, "beat lost or duplicated",
                          $sformatf("packet starts at beat %08h", tx_data));
                end
                tx_open = !tx_last;
                tx_tag = tx_data[31:16];
                tx_next_beat = tx_data[15:0] + 1;

                if (expected.size() != 0) begin
                    head = expected.pop_front();
                    check(tx_data == head.data && tx_last == head.last, "beat order",
                          $sformatf("beat %08h last %0d at port 2, expected %08h last %0d",
                                    tx_data, tx_last, head.data, head.last));
                end
                beats_sent = beats_sent + 1;
                words_out = 1;
                idle_cycles = 0;
            end else begin
                idle_cycles = idle_cycles + 1;
            end

            skid = skid + words_in - words_out;
        end
    end

    task report();
        foreach (failed_by_rule[rule])
            $display("FAIL %0s: %0d", rule, failed_by_rule[rule]);
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    endtask

    // phases
    task run_phase(input string label, input integer packets);
        reply_target = reply_target + packets;
        out_target = out_target + packets;
        wait (reply_packets == reply_target && out_packets == out_target);
        $display("%0s: %0d replies, %0d outputs sent, %0d dropped, %0d beats, %0d cycles",
                 label, replies_sent, outputs_sent, outputs_dropped, beats_sent, cycles);
    endtask

    initial begin
        repeat (5) @(posedge clk);
        rst <= 1'b0;

        // no back-pressure
        reply_gap = 3; out_gap = 3; max_len = 8;
        run_phase("full rate", 1500);

        // random ready
        ready_pct = 50;
        run_phase("random ready", 1500);

        // one- to three-beat packets, the last beat often held
        short_pct = 100; ready_pct = 70; last_stall_pct = 50; last_stall_max = 4;
        reply_gap = 1; out_gap = 1;
        run_phase("short packets", 2000);

        // long stalls
        short_pct = 40; max_len = 24; ready_pct = 90; last_stall_pct = 0;
        stall_per_mille = 4; stall_min = 20; stall_max = 300;
        run_phase("long stalls", 800);

        // every last beat held
        short_pct = 70; max_len = 6; stall_per_mille = 0; ready_pct = 85;
        last_stall_pct = 100; last_stall_max = 8; reply_gap = 0; out_gap = 0;
        run_phase("last-beat stalls", 1500);

        // output disabled about half the time
        disable_pct = 50; last_stall_pct = 30; ready_pct = 60; reply_gap = 4; out_gap = 2;
        run_phase("output disabled", 1500);

        // sparse traffic with holes inside packets
        disable_pct = 10; hole_pct = 30; reply_gap = 20; out_gap = 10; stall_per_mille = 2;
        stall_min = 5; stall_max = 60;
        run_phase("sparse, holes", 1000);

        // drain
        wait (expected.size() == 0 && skid == 0 && core_words.size() == 0);
        repeat (20) @(posedge clk);

        check(replies_sent == reply_target, "packets taken",
              $sformatf("%0d of %0d replies taken", replies_sent, reply_target));
        check(outputs_sent + outputs_dropped == out_target, "packets taken",
              $sformatf("%0d of %0d outputs taken", outputs_sent + outputs_dropped, out_target));
        check(!tx_valid && !tx_open, "packets taken", "port 2 idle at the end");
        check(picks_waited >= 1000, "coverage", $sformatf("%0d picks waited for the skid", picks_waited));
        check(picks_waited_stalled >= 500, "coverage",
              $sformatf("%0d picks waited on a held last word", picks_waited_stalled));
        check(picks_contended >= 1000, "coverage",
              $sformatf("%0d picks with both sources waiting", picks_contended));
        check(ends_full >= 500, "coverage", $sformatf("%0d packets ended with both skid words full", ends_full));
        check(outputs_dropped >= 500, "coverage", $sformatf("%0d output packets dropped", outputs_dropped));
        check(core_stalls >= 1000, "coverage", $sformatf("%0d core words held at the input skid", core_stalls));
        $display("picks: %0d waited for the skid, %0d of them on a held last word, %0d with both sources waiting",
                 picks_waited, picks_waited_stalled, picks_contended);
        $display("packets ending with both skid words full: %0d", ends_full);
        $display("core words held at the input skid: %0d", core_stalls);
        report();
    end

    // time-outs
    always @(posedge clk)
        if (!rst && idle_cycles == 5000) begin
            fail("time-out", "no beat left port 2 for 5000 cycles");
            report();
        end

    initial begin
        #40_000_000;
        fail("time-out", "run longer than 40 ms");
        report();
    end

endmodule

`default_nettype wire
