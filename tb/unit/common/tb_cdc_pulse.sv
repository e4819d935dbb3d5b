// Events through cdc_pulse across unrelated clocks, with one-sided and
// two-sided resets at random times against a scoreboard
`timescale 1ns/1ps
module tb_cdc_pulse;
    realtime src_period = 8.0;
    realtime dst_period = 14.286;
    realtime latency_limit;

    logic src_clk = 0, dst_clk = 0;
    logic src_rst = 1, dst_rst = 1;
    logic src_pulse = 0;
    wire  dst_pulse;

    cdc_pulse dut (.*);

    // clocks
    initial begin
        void'($value$plusargs("src_period=%f", src_period));
        forever #(src_period / 2) src_clk = ~src_clk;
    end

    initial begin
        void'($value$plusargs("dst_period=%f", dst_period));
        latency_limit = 6 * dst_period;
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
    bit      src_reset_request = 1, dst_reset_request = 1;
    bit      traffic = 0;
    bit      close_events = 0;
    realtime minimum_gap;

    // reset history, as intervals from rise to fall
    realtime reset_rise[$];
    realtime reset_fall[$];
    int      src_resets = 0, dst_resets = 0;

    always @(posedge src_rst or posedge dst_rst) begin
        if (reset_rise.size() == 0 || reset_fall[reset_fall.size() - 1] < 1.0e17) begin
            reset_rise.push_back($realtime);
            reset_fall.push_back(1.0e18);
        end
    end

    always @(negedge src_rst or negedge dst_rst) begin
        if (!src_rst && !dst_rst && reset_rise.size() != 0)
            reset_fall[reset_rise.size() - 1] = $realtime;
    end

    // An event may be lost when it comes during a reset, while the link is
    // still closed after one, or when a reset comes before it arrives.
    realtime reopen_slack;

    function automatic bit excused(realtime event_time);
        for (int i = reset_rise.size() - 1; i >= 0; i--) begin
            if (reset_fall[i] + reopen_slack < event_time)
                return 0;
            if (reset_rise[i] <= event_time + latency_limit)
                return 1;
        end
        return 0;
    endfunction

    // event source
    // An event is taken at the edge after src_pulse rises, and its time is
    // that edge.
    realtime outstanding[$];
    realtime last_event = -1.0e9;
    int      sent = 0, sent_in_reset = 0;
    bit      probe = 0;

    always @(posedge src_clk) begin
        if (src_pulse) begin
            last_event = $realtime;
            sent++;
            if (src_rst || dst_rst)
                sent_in_reset++;
            if (!close_events)
                outstanding.push_back($realtime);
        end

        src_rst <= src_reset_request;

        // an event in the first cycle after every source reset
        src_pulse <= 0;
        if (probe && src_rst && !src_reset_request)
            src_pulse <= 1;
        else if (traffic && $realtime + src_period - last_event >= minimum_gap)
            src_pulse <= close_events || $urandom_range(1) == 1;
    end

    // destination and scoreboard
    // Events are at least eight destination cycles apart, so each pulse
    // belongs to the oldest outstanding event.
    int delivered = 0, lost = 0;

    always @(posedge dst_clk) begin
        dst_rst <= dst_reset_request;

        while (outstanding.size() != 0 && $realtime - outstanding[0] > latency_limit) begin
            if (excused(outstanding[0]))
                lost++;
            else
                fail($sformatf("event taken at %0.3f ns lost", outstanding[0]));
            void'(outstanding.pop_front());
        end

        if (dst_pulse && !close_events) begin
            if (dst_rst)
                fail("pulse during the destination's reset");
            if (outstanding.size() == 0) begin
                fail("pulse with no event outstanding");
            end else begin
                void'(outstanding.pop_front());
                delivered++;
                passed++;
            end
        end
    end

    // helpers
    task automatic src_cycles(int count);
        repeat (count) @(negedge src_clk);
    endtask

    task automatic dst_cycles(int count);
        repeat (count) @(negedge dst_clk);
    endtask

    task automatic run_events(int count);
        int target;
        target = delivered + count;
        traffic = 1;
        for (int i = 0; i < 100 * count && delivered < target; i++)
            dst_cycles(1);
        if (delivered < target)
            fail($sformatf("only %0d of %0d events delivered", count - (target - delivered), count));
    endtask

    task automatic settle;
        traffic = 0;
        dst_cycles(16);
        src_cycles(16);
    endtask

    // One reset of either side, or of both, with events running throughout.
    // A second reset of the same side may follow while the first one's
    // release is still crossing.
    int double_resets = 0;

    task automatic reset_round(int kind);
        int length;
        length = $urandom_range(0, 3) == 0 ? 1 : $urandom_range(2, 30);
        if (kind == 0 || kind == 2) begin
            src_resets++;
            fork
                begin
                    @(negedge src_clk) src_reset_request = 1;
                    src_cycles(length);
                    @(negedge src_clk) src_reset_request = 0;
                end
                if (kind == 2) begin
                    dst_resets++;
                    dst_cycles($urandom_range(0, 3));
                    @(negedge dst_clk) dst_reset_request = 1;
                    dst_cycles(length);
                    @(negedge dst_clk) dst_reset_request = 0;
                end
            join
        end else begin
            dst_resets++;
            @(negedge dst_clk) dst_reset_request = 1;
            dst_cycles(length);
            @(negedge dst_clk) dst_reset_request = 0;
        end
        if (kind != 2 && $urandom_range(0, 2) == 0) begin
            double_resets++;
            if (kind == 0) begin
                src_cycles($urandom_range(1, 8));
                @(negedge src_clk) src_reset_request = 1;
                src_cycles($urandom_range(1, 4));
                @(negedge src_clk) src_reset_request = 0;
            end else begin
                dst_cycles($urandom_range(1, 8));
                @(negedge dst_clk) dst_reset_request = 1;
                dst_cycles($urandom_range(1, 4));
                @(negedge dst_clk) dst_reset_request = 0;
            end
        end
    endtask

    initial begin
        int rounds = 150;
        void'($value$plusargs("rounds=%d", rounds));
        close_events = $test$plusargs("close");

        // start-up reset
        src_cycles(20);
        dst_cycles(20);
        @(negedge src_clk) src_reset_request = 0;
        @(negedge dst_clk) dst_reset_request = 0;
        settle();

        if (close_events) begin
            // about three destination cycles apart, and never less than one source cycle
            minimum_gap = 3 * dst_period;
            traffic = 1;
            for (int i = 0; i < 100000 && sent < 40; i++)
                src_cycles(1);
            settle();
            if (sent >= 40)
                passed++;
            else
                fail($sformatf("only %0d close events sent", sent));
            $display("periods %0.3f/%0.3f ns: %0d events sent %0.3f ns apart",
                     src_period, dst_period, sent, $ceil(minimum_gap / src_period) * src_period);
        end else begin
            minimum_gap = 8 * dst_period;
            reopen_slack = 12.0 * (src_period + dst_period);
            run_events(600);

            // resets at random times with events in flight
            for (int round = 0; round < rounds; round++) begin
                traffic = 1;
                probe = $urandom_range(0, 1);
                if ($urandom_range(0, 1) == 0)
                    src_cycles($urandom_range(0, 60));
                else
                    dst_cycles($urandom_range(0, 60));
                reset_round(round % 5 == 4 ? 2 : $urandom_range(0, 1));
                run_events(10);
            end
            settle();
            dst_cycles(10);

            if (outstanding.size() != 0)
                fail($sformatf("%0d events outstanding at the end", outstanding.size()));
            if (sent_in_reset == 0 || lost == 0)
                fail($sformatf("%0d events sent during resets, %0d lost", sent_in_reset, lost));
            else
                passed++;

            $display("periods %0.3f/%0.3f ns: %0d events delivered, %0d sent during resets, %0d lost to resets",
                     src_period, dst_period, delivered, sent_in_reset, lost);
            $display("%0d source and %0d destination resets, %0d double", src_resets, dst_resets, double_resets);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
