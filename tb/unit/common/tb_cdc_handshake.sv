// Random traffic through cdc_handshake, with one-sided and two-sided resets at
// random times against a scoreboard
`timescale 1ns/1ps
module tb_cdc_handshake;
    localparam WIDTH = 48;

    realtime src_period = 8.0;
    realtime dst_period = 14.286;

    logic             src_clk = 0, dst_clk = 0;
    logic             src_rst = 1, dst_rst = 1;
    logic             src_valid = 0, dst_ready = 0;
    logic [WIDTH-1:0] src_data = '0;
    wire              src_ready, dst_valid;
    wire  [WIDTH-1:0] dst_data;

    cdc_handshake #(.WIDTH(WIDTH)) dut (.*);

    // clocks
    initial begin
        void'($value$plusargs("src_period=%f", src_period));
        forever #(src_period / 2) src_clk = ~src_clk;
    end

    initial begin
        void'($value$plusargs("dst_period=%f", dst_period));
        #(dst_period * 0.37);
        forever #(dst_period / 2) dst_clk = ~dst_clk;
    end

    // results
    int passed = 0, failed = 0;

    task automatic fail(string message);
        failed++;
        if (failed <= 20)
            $display("[%0t] %s", $time, message);
    endtask

    // controls, changed on falling edges
    bit src_reset_request = 1, dst_reset_request = 1;
    bit traffic = 0;
    int offer_percent = 80, ready_percent = 80;

    // The link holds at most one word. It is withdrawn by a source reset, and
    // a destination reset leaves it in place.
    bit               held = 0;
    bit               withdrawn = 0;
    bit               over_dst_reset = 0;
    logic [WIDTH-1:0] held_word;
    realtime          withdraw_time;
    realtime          window;

    int accepted = 0, delivered = 0;
    int withdrawals = 0, late_deliveries = 0, kept = 0, kept_delivered = 0;

    // source
    // The low 16 bits of every word are its sequence number, the rest is random.
    always @(posedge src_clk) begin
        if (src_valid && src_ready) begin
            if (src_rst)
                fail("word accepted during the source's reset");
            if (held && !withdrawn)
                fail($sformatf("word %h lost without a source reset", held_word));
            held = 1;
            withdrawn = 0;
            over_dst_reset = 0;
            held_word = src_data;
            accepted++;
            src_data <= {$urandom(), src_data[15:0] + 16'd1};
        end

        src_rst <= src_reset_request;

        // a word is offered in the first cycle after every source reset
        if (src_reset_request)
            src_valid <= 0;
        else if (src_rst)
            src_valid <= 1;
        else if (!src_valid || src_ready)
            src_valid <= traffic && ($urandom_range(99) < offer_percent);
    end

    always @(posedge src_rst) begin
        if (held && !withdrawn) begin
            withdrawn = 1;
            withdraw_time = $realtime;
            withdrawals++;
        end
    end

    always @(posedge dst_rst) begin
        if (held && !withdrawn && !over_dst_reset) begin
            over_dst_reset = 1;
            kept++;
        end
    end

    // destination and scoreboard
    logic [WIDTH-1:0] offered_word;
    bit               offered = 0;
    realtime          last_reset = 0.0;

    always @(posedge dst_clk) begin
        dst_rst <= dst_reset_request;
        dst_ready <= dst_reset_request ? 1'b1 : ($urandom_range(99) < ready_percent);

        if (dst_valid && dst_ready) begin
            delivered++;
            if (dst_rst)
                fail("word delivered during the destination's reset");
            if (!held) begin
                fail($sformatf("word %h delivered with nothing held", dst_data));
            end else if (dst_data !== held_word) begin
                fail($sformatf("word %h delivered, expected %h", dst_data, held_word));
            end else if (withdrawn && $realtime > withdraw_time + window) begin
                fail($sformatf("word %h delivered after its source reset", dst_data));
            end else begin
                passed++;
                if (withdrawn)
                    late_deliveries++;
                if (over_dst_reset)
                    kept_delivered++;
            end
            held = 0;
            withdrawn = 0;
        end

        // an offered word stays until taken or until a reset has crossed
        if (offered && $realtime > last_reset + window && !(dst_valid && dst_data === offered_word))
            fail($sformatf("word %h withdrawn before it was taken", offered_word));
        offered = dst_valid && !dst_ready;
        offered_word = dst_data;
    end

    always @(posedge src_rst or posedge dst_rst)
        last_reset = $realtime;

    // the source must refuse soon after the destination went into reset
    int dst_reset_age = 0;

    always @(posedge src_clk) begin
        dst_reset_age <= dst_rst ? dst_reset_age + 1 : 0;
        if (dst_reset_age > 3 + int'(3.0 * dst_period / src_period) && src_ready)
            fail("source ready while the destination has been in reset for a while");
    end

    // helpers
    task automatic src_cycles(int count);
        repeat (count) @(negedge src_clk);
    endtask

    task automatic dst_cycles(int count);
        repeat (count) @(negedge dst_clk);
    endtask

    task automatic run_words(int count);
        int target;
        target = delivered + count;
        for (int i = 0; i < 400 * count && delivered < target; i++)
            dst_cycles(1);
        if (delivered < target)
            fail($sformatf("only %0d of %0d words delivered at %0d%% offer, %0d%% ready",
                           count - (target - delivered), count, offer_percent, ready_percent));
    endtask

    // One reset of either side, or of both. A second reset of the same side
    // may follow shortly, while the first one's release is still crossing.
    // Some resets come right after a transfer.
    int resets_done = 0, double_resets = 0;

    task automatic reset_round(int kind);
        int length;
        length = $urandom_range(0, 3) == 0 ? 1 : $urandom_range(2, 30);
        case (kind)
            0: begin
                @(negedge src_clk) src_reset_request = 1;
                src_cycles(length);
                @(negedge src_clk) src_reset_request = 0;
                if ($urandom_range(0, 2) == 0) begin
                    src_cycles($urandom_range(1, 8));
                    @(negedge src_clk) src_reset_request = 1;
                    src_cycles($urandom_range(1, 4));
                    @(negedge src_clk) src_reset_request = 0;
                    double_resets++;
                end
            end
            1: begin
                @(negedge dst_clk) dst_reset_request = 1;
                dst_cycles(length);
                @(negedge dst_clk) dst_reset_request = 0;
                if ($urandom_range(0, 2) == 0) begin
                    dst_cycles($urandom_range(1, 8));
                    @(negedge dst_clk) dst_reset_request = 1;
                    dst_cycles($urandom_range(1, 4));
                    @(negedge dst_clk) dst_reset_request = 0;
                    double_resets++;
                end
            end
            // a destination reset in the cycle after a delivery
            2: begin
                @(posedge dst_clk iff (dst_valid && dst_ready));
                @(negedge dst_clk) dst_reset_request = 1;
                dst_cycles(length);
                @(negedge dst_clk) dst_reset_request = 0;
            end
            // a source reset in the cycle after an accept
            3: begin
                @(posedge src_clk iff (src_valid && src_ready));
                @(negedge src_clk) src_reset_request = 1;
                src_cycles(length);
                @(negedge src_clk) src_reset_request = 0;
            end
            default: begin
                fork
                    begin
                        @(negedge src_clk) src_reset_request = 1;
                        src_cycles(length);
                        @(negedge src_clk) src_reset_request = 0;
                    end
                    begin
                        dst_cycles($urandom_range(0, 3));
                        @(negedge dst_clk) dst_reset_request = 1;
                        dst_cycles(length);
                        @(negedge dst_clk) dst_reset_request = 0;
                    end
                join
            end
        endcase
        resets_done++;
    endtask

    initial begin
        int rounds = 200;
        void'($value$plusargs("rounds=%d", rounds));
        // a source reset reaches the destination within one source and
        // three destination cycles
        window = src_period + 3.0 * dst_period + 0.1;

        // start-up reset
        src_cycles(10);
        dst_cycles(10);
        @(negedge src_clk) src_reset_request = 0;
        @(negedge dst_clk) dst_reset_request = 0;
        traffic = 1;

        // traffic mixes
        offer_percent = 100; ready_percent = 100; run_words(300);
        offer_percent = 90;  ready_percent = 20;  run_words(200);
        offer_percent = 20;  ready_percent = 90;  run_words(200);

        // Resets at random times in mid-traffic. A slow consumer leaves words
        // waiting at the destination when its reset comes.
        for (int round = 0; round < rounds; round++) begin
            offer_percent = $urandom_range(30, 100);
            ready_percent = $urandom_range(0, 1) == 0 ? $urandom_range(2, 10) : $urandom_range(30, 100);
            if ($urandom_range(0, 1) == 0)
                src_cycles($urandom_range(0, 60));
            else
                dst_cycles($urandom_range(0, 60));
            reset_round(round % 5 == 4 ? 4 : $urandom_range(0, 3));
            ready_percent = $urandom_range(30, 100);
            run_words(10);
        end

        // drain
        traffic = 0;
        ready_percent = 100;
        dst_cycles(200);
        if (held && !withdrawn)
            fail($sformatf("word %h never delivered", held_word));
        else
            passed++;

        // the resets must have met words in flight
        if (withdrawals == 0 || kept_delivered == 0)
            fail($sformatf("%0d words withdrawn by source resets, %0d delivered after a destination reset",
                           withdrawals, kept_delivered));
        else
            passed++;

        $display("periods %0.3f/%0.3f ns: %0d words accepted, %0d delivered, %0d resets (%0d double)",
                 src_period, dst_period, accepted, delivered, resets_done, double_resets);
        $display("source resets withdrew %0d words (%0d delivered before the reset crossed), destination resets kept %0d (%0d delivered after)",
                 withdrawals, late_deliveries, kept, kept_delivered);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
