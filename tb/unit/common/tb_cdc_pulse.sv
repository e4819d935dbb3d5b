// Events through cdc_pulse across unrelated clocks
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
    bit      probe_after_reset = 0;
    realtime minimum_gap;

    // event source
    // An event is taken at the edge after src_pulse rises, and its time is
    // that edge. Events taken while either reset is high must never arrive.
    realtime outstanding[$];
    realtime last_event = -1.0e9;
    realtime probe_time;
    bit      probe_next = 0, probe_pending = 0;
    bit      dst_reset_seen = 0;
    int      sent = 0, sent_in_src_reset = 0, sent_in_dst_reset = 0;
    int      probes = 0, probes_delivered = 0;

    always @(posedge src_clk) begin
        if (src_pulse) begin
            last_event = $realtime;
            if (src_rst)
                sent_in_src_reset++;
            else if (dst_rst)
                sent_in_dst_reset++;
            else if (probe_next) begin
                probe_time = $realtime;
                probe_pending = 1;
                probes++;
            end else begin
                sent++;
                if (!close_events)
                    outstanding.push_back($realtime);
            end
            probe_next = 0;
        end

        src_rst <= src_reset_request;
        dst_reset_seen <= dst_rst;

        src_pulse <= 0;
        if (probe_after_reset && !src_reset_request && (src_rst || (dst_reset_seen && !dst_rst))) begin
            src_pulse <= 1;
            probe_next = 1;
        end else if (traffic && $realtime + src_period - last_event >= minimum_gap) begin
            src_pulse <= close_events || $urandom_range(1) == 1;
        end
    end

    // destination and scoreboard
    // Events are at least eight destination cycles apart, so each pulse
    // belongs to the oldest outstanding event.
    realtime taken;
    int      delivered = 0;

    always @(posedge dst_clk) begin
        dst_rst <= dst_reset_request;

        if (dst_pulse && !close_events) begin
            if (probe_pending && $realtime - probe_time > dst_period) begin
                probe_pending = 0;
                probes_delivered++;
            end else if (outstanding.size() == 0) begin
                fail("pulse with no event outstanding");
            end else begin
                taken = outstanding.pop_front();
                delivered++;
                if ($realtime - taken <= latency_limit)
                    passed++;
                else
                    fail($sformatf("event taken at %0.3f ns arrived late", taken));
            end
        end

        while (outstanding.size() != 0 && $realtime - outstanding[0] > latency_limit) begin
            fail($sformatf("event taken at %0.3f ns lost", outstanding[0]));
            void'(outstanding.pop_front());
        end
        if (probe_pending && $realtime - probe_time > latency_limit)
            probe_pending = 0;
    end

    // A reset drops the events in flight. Flushing waits for the reset to
    // rise, which is after every clocked process of that edge has sampled.
    int flushed = 0;

    always @(posedge src_rst or posedge dst_rst) begin
        flushed += outstanding.size();
        outstanding.delete();
        probe_pending = 0;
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

    // Traffic stops nine destination cycles before a reset ends, so the probe
    // after it keeps the legal spacing.
    task automatic reset_side(bit source, bit probe);
        if (source) begin
            src_cycles($urandom_range(0, 40));
            @(negedge src_clk) src_reset_request = 1;
            src_cycles($urandom_range(16, 30));
            traffic = 0;
            dst_cycles(9);
            probe_after_reset = probe;
            @(negedge src_clk) src_reset_request = 0;
        end else begin
            dst_cycles($urandom_range(0, 40));
            @(negedge dst_clk) dst_reset_request = 1;
            dst_cycles($urandom_range(16, 30));
            traffic = 0;
            dst_cycles(9);
            probe_after_reset = probe;
            @(negedge dst_clk) dst_reset_request = 0;
        end
        dst_cycles(1);
        src_cycles(2);
        probe_after_reset = 0;
        settle();
    endtask

    initial begin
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
            run_events(600);

            // resets with events in flight and during the reset
            for (int round = 0; round < 24; round++) begin
                traffic = 1;
                reset_side(round % 2 == 0, round % 4 >= 2);
                run_events(10);
            end
            settle();

            if (outstanding.size() != 0)
                fail($sformatf("%0d events outstanding at the end", outstanding.size()));
            if (sent_in_src_reset == 0)
                fail("no event sent during a source reset");
            else
                passed++;
            if (sent_in_dst_reset == 0)
                fail("no event sent during a destination reset");
            else
                passed++;

            $display("periods %0.3f/%0.3f ns: %0d events delivered, %0d sent during resets, %0d in flight at reset",
                     src_period, dst_period, delivered, sent_in_src_reset + sent_in_dst_reset, flushed);
            $display("events in the first source cycle after a reset: %0d of %0d delivered",
                     probes_delivered, probes);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
