// Random traffic through cdc_fifo across unrelated clocks, with one-sided and
// two-sided resets at random times against a scoreboard
`timescale 1ns/1ps
module tb_cdc_fifo;
    realtime wr_period = 7.4;
    realtime rd_period = 10.6;

    logic        wr_clk = 0, rd_clk = 0;
    logic        wr_rst = 1, rd_rst = 1;
    logic        wr_valid = 0, rd_ready = 0;
    wire         wr_ready, rd_valid;
    logic [31:0] wr_data = 0;
    wire  [31:0] rd_data;

    cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) dut (.*);

    // clocks
    initial begin
        void'($value$plusargs("wr_period=%f", wr_period));
        forever #(wr_period / 2) wr_clk = ~wr_clk;
    end

    initial begin
        void'($value$plusargs("rd_period=%f", rd_period));
        #(rd_period * 0.41);
        forever #(rd_period / 2) rd_clk = ~rd_clk;
    end

    // With +late_down each down level reaches the other side one edge after
    // the rest of its reset, and every window below grows by that edge.
    bit late_down = 0;
    int late_arrivals = 0;

    initial begin
        late_down = $test$plusargs("late_down");
        dut.late_down = late_down;
    end

    always @(posedge rd_clk)
        if (dut.wr_down_late)
            late_arrivals++;

    always @(posedge wr_clk)
        if (dut.rd_down_late)
            late_arrivals++;

    // results
    int passed = 0, failed = 0;

    task automatic fail(string message);
        failed++;
        if (failed <= 20)
            $display("[%0t] %s", $time, message);
    endtask

    // Words carry a 20-bit sequence number and a 12-bit check of it.
    function automatic logic [31:0] make_word(int sequence_number);
        logic [19:0] number = sequence_number[19:0];
        return {number[11:0] ^ {number[19:12], 4'hA} ^ 12'h5C3, number};
    endfunction

    // reset history, as the time each reset rose
    realtime wr_reset_times[$];
    realtime rd_reset_times[$];
    realtime last_reset = -1.0;

    always @(posedge wr_rst) begin
        wr_reset_times.push_back($realtime);
        last_reset = $realtime;
    end

    always @(posedge rd_rst) begin
        rd_reset_times.push_back($realtime);
        last_reset = $realtime;
    end

    function automatic bit reset_between(ref realtime times[$], input realtime start_time, input realtime end_time);
        for (int i = times.size() - 1; i >= 0; i--) begin
            if (times[i] < start_time)
                return 0;
            if (times[i] <= end_time)
                return 1;
        end
        return 0;
    endfunction

    // controls, changed on falling edges
    bit wr_reset_request = 1, rd_reset_request = 1;
    bit traffic = 0;
    int offer_percent = 80, ready_percent = 80;

    // producer
    int      next_write = 0;
    realtime push_time[int];
    int      pushed = 0;

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            push_time[next_write] = $realtime;
            pushed++;
            if (wr_rst)
                fail("write accepted during the write side's reset");
        end
        wr_rst <= wr_reset_request;

        // a word is offered in the first cycle after every write reset
        if (wr_valid && wr_ready) begin
            next_write = next_write + 1;
            wr_data <= make_word(next_write);
        end
        if (wr_reset_request)
            wr_valid <= 0;
        else if (wr_rst)
            wr_valid <= 1;
        else if (!wr_valid || wr_ready)
            wr_valid <= traffic && ($urandom_range(99) < offer_percent);
    end

    // consumer and scoreboard
    int next_read = 0;
    int delivered = 0, lost = 0, lost_to_wr = 0, lost_to_rd = 0;
    realtime window, read_slack;

    always @(posedge rd_clk) begin
        rd_rst <= rd_reset_request;
        rd_ready <= rd_reset_request ? 1'b1 : ($urandom_range(99) < ready_percent);

        if (rd_valid && rd_ready) begin
            int number;
            number = int'(rd_data[19:0]);
            delivered++;
            if (rd_rst)
                fail("word delivered during the read side's reset");
            if (rd_data !== make_word(number)) begin
                fail($sformatf("corrupt word %h", rd_data));
            end else if (!push_time.exists(number)) begin
                fail($sformatf("word %0d delivered but never written", number));
            end else if (number < next_read) begin
                fail($sformatf("word %0d delivered again or out of order, expected %0d or later", number, next_read));
            end else begin
                // Words skipped over must have met a reset after they were written.
                for (int skipped = next_read; skipped < number; skipped++) begin
                    if (!push_time.exists(skipped)) continue;
                    if (reset_between(rd_reset_times, push_time[skipped] - read_slack, $realtime)) begin
                        lost_to_rd++;
                    end else if (reset_between(wr_reset_times, push_time[skipped], $realtime)) begin
                        lost_to_wr++;
                    end else begin
                        fail($sformatf("word %0d lost with no reset after it was written", skipped));
                    end
                    lost++;
                end
                // A word written before a reset never arrives after it. The
                // read side acts at once on its own reset, and on a write side
                // reset once that has crossed.
                if (reset_between(rd_reset_times, push_time[number], $realtime))
                    fail($sformatf("word %0d written before a read side reset delivered after it", number));
                else if (reset_between(wr_reset_times, push_time[number], $realtime - window))
                    fail($sformatf("word %0d written before a write side reset delivered after it", number));
                else
                    passed++;
                next_read = number + 1;
            end
        end
    end

    // the write side must refuse soon after the read side went into reset
    int rd_reset_age = 0;

    always @(posedge wr_clk) begin
        rd_reset_age <= rd_rst ? rd_reset_age + 1 : 0;
        if (rd_reset_age > 3 + late_down + int'(3.0 * rd_period / wr_period) && wr_ready)
            fail("write side ready while the read side has been in reset for a while");
    end

    // helpers
    task automatic wr_cycles(int count);
        repeat (count) @(negedge wr_clk);
    endtask

    task automatic rd_cycles(int count);
        repeat (count) @(negedge rd_clk);
    endtask

    task automatic run_words(int count);
        int target;
        target = delivered + count;
        for (int i = 0; i < 400 * count && delivered < target; i++)
            rd_cycles(1);
        if (delivered < target)
            fail($sformatf("only %0d of %0d words delivered", count - (target - delivered), count));
    endtask

    // One reset of either side, or of both. A second reset of the same side
    // may follow shortly, while the first one's release is still crossing.
    int resets_done = 0, double_resets = 0;

    task automatic reset_round(int kind);
        int length;
        length = $urandom_range(0, 3) == 0 ? 1 : $urandom_range(2, 30);
        case (kind)
            0: begin
                @(negedge wr_clk) wr_reset_request = 1;
                wr_cycles(length);
                @(negedge wr_clk) wr_reset_request = 0;
                if ($urandom_range(0, 2) == 0) begin
                    wr_cycles($urandom_range(1, 8));
                    @(negedge wr_clk) wr_reset_request = 1;
                    wr_cycles($urandom_range(1, 4));
                    @(negedge wr_clk) wr_reset_request = 0;
                    double_resets++;
                end
            end
            1: begin
                @(negedge rd_clk) rd_reset_request = 1;
                rd_cycles(length);
                @(negedge rd_clk) rd_reset_request = 0;
                if ($urandom_range(0, 2) == 0) begin
                    rd_cycles($urandom_range(1, 8));
                    @(negedge rd_clk) rd_reset_request = 1;
                    rd_cycles($urandom_range(1, 4));
                    @(negedge rd_clk) rd_reset_request = 0;
                    double_resets++;
                end
            end
            default: begin
                fork
                    begin
                        @(negedge wr_clk) wr_reset_request = 1;
                        wr_cycles(length);
                        @(negedge wr_clk) wr_reset_request = 0;
                    end
                    begin
                        rd_cycles($urandom_range(0, 3));
                        @(negedge rd_clk) rd_reset_request = 1;
                        rd_cycles(length);
                        @(negedge rd_clk) rd_reset_request = 0;
                    end
                join
            end
        endcase
        resets_done++;
    endtask

    initial begin
        int rounds = 150;
        void'($value$plusargs("rounds=%d", rounds));
        // A write reset is seen on the read side within one write and three
        // read cycles. A read reset reaches the write side a little later,
        // after the round trip of an earlier release if it comes during one,
        // and words written meanwhile are emptied too.
        read_slack = 6.0 * rd_period + (late_down ? 9.0 : 8.0) * wr_period;
        window = wr_period + (late_down ? 4.0 : 3.0) * rd_period + 0.1;
        wr_data = make_word(0);

        // start-up reset
        wr_cycles(10);
        rd_cycles(10);
        @(negedge wr_clk) wr_reset_request = 0;
        @(negedge rd_clk) rd_reset_request = 0;
        traffic = 1;

        // traffic mixes
        offer_percent = 100; ready_percent = 100; run_words(300);
        offer_percent = 90;  ready_percent = 20;  run_words(300);
        offer_percent = 20;  ready_percent = 90;  run_words(200);

        // resets at random times in mid-traffic
        for (int round = 0; round < rounds; round++) begin
            offer_percent = $urandom_range(30, 100);
            ready_percent = $urandom_range(10, 100);
            if ($urandom_range(0, 1) == 0)
                wr_cycles($urandom_range(0, 60));
            else
                rd_cycles($urandom_range(0, 60));
            reset_round(round % 5 == 4 ? 2 : $urandom_range(0, 1));
            run_words(30);
        end

        // drain: every word written since the last reset arrives
        traffic = 0;
        ready_percent = 100;
        rd_cycles(200);
        if (next_read != next_write)
            fail($sformatf("words %0d to %0d never delivered", next_read, next_write - 1));
        else
            passed++;

        // the resets must have cut traffic from both sides
        if (lost_to_wr == 0 || lost_to_rd == 0)
            fail($sformatf("resets emptied no words (write side %0d, read side %0d)", lost_to_wr, lost_to_rd));
        else
            passed++;

        // the late model must have acted on both sides
        if (late_down) begin
            if (late_arrivals == 0)
                fail("no down level arrived late");
            else
                passed++;
        end

        $display("periods %0.3f/%0.3f ns: %0d written, %0d delivered, %0d resets (%0d double), %0d words emptied by resets (%0d write side, %0d read side), %0d late down levels",
                 wr_period, rd_period, pushed, delivered, resets_done, double_resets, lost, lost_to_wr, lost_to_rd, late_arrivals);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
