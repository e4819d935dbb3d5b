// Random traffic through cdc_handshake, with resets of each side in mid-traffic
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

    // words accepted by the source and not yet delivered
    logic [WIDTH-1:0] outstanding[$];
    int               delivered = 0;

    // word offered in the first cycle after a reset
    logic [15:0] probe_sequence;
    bit          probe_pending = 0;

    // source
    // The low 16 bits of every word are its sequence number, the rest is random.
    bit dst_reset_seen = 0;

    always @(posedge src_clk) begin
        if (src_valid && src_ready) begin
            outstanding.push_back(src_data);
            src_data <= {$urandom(), src_data[15:0] + 16'd1};
        end

        src_rst <= src_reset_request;
        dst_reset_seen <= dst_rst;

        if (src_reset_request) begin
            src_valid <= 0;
        end else if (src_rst) begin
            src_valid <= 1;
            probe_sequence = src_data[15:0];
            probe_pending = 1;
        end else if (dst_reset_seen && !dst_rst) begin
            src_valid <= 1;
            probe_sequence = src_data[15:0];
            probe_pending = 1;
        end else if (!src_valid || src_ready) begin
            src_valid <= traffic && (dst_rst || $urandom_range(99) < offer_percent);
        end
    end

    // destination and scoreboard
    logic [WIDTH-1:0] expected;
    bit               waiting = 0;
    logic [WIDTH-1:0] waiting_word;
    int               resets = 0;
    int               waiting_resets;

    always @(posedge dst_clk) begin
        dst_rst <= dst_reset_request;
        dst_ready <= $urandom_range(99) < ready_percent;

        if (dst_valid && dst_ready) begin
            delivered++;
            if (outstanding.size() == 0) begin
                fail($sformatf("word %h delivered with nothing outstanding", dst_data));
            end else begin
                expected = outstanding.pop_front();
                if (dst_data === expected)
                    passed++;
                else
                    fail($sformatf("word %h delivered, expected %h", dst_data, expected));
            end
            if (probe_pending && dst_data[15:0] == probe_sequence) begin
                probe_pending = 0;
                passed++;
            end
        end

        // an offered word stays until taken
        if (waiting && resets == waiting_resets && !(dst_valid && dst_data === waiting_word))
            fail($sformatf("word %h withdrawn before it was taken", waiting_word));
        waiting = dst_valid && !dst_ready;
        waiting_word = dst_data;
        waiting_resets = resets;
    end

    // A reset empties the link. Queue flushing waits for the reset to rise,
    // which is after every clocked process of that edge has sampled.
    int lost_to_src_reset = 0, lost_to_dst_reset = 0;

    always @(posedge src_rst or posedge dst_rst) begin
        if (outstanding.size() != 0) begin
            if (src_rst)
                lost_to_src_reset++;
            else
                lost_to_dst_reset++;
        end
        outstanding.delete();
        resets++;
    end

    // both outputs low during either reset
    bit reset_leak = 0;

    always @(src_clk or dst_clk) begin
        if ((src_rst || dst_rst) && (src_ready || dst_valid))
            reset_leak = 1;
    end

    // helpers
    task automatic src_cycles(int count);
        repeat (count) @(negedge src_clk);
    endtask

    task automatic dst_cycles(int count);
        repeat (count) @(negedge dst_clk);
    endtask

    task automatic run_words(int count, int offer, int ready);
        int target;
        offer_percent = offer;
        ready_percent = ready;
        target = delivered + count;
        for (int i = 0; i < 400 * count && delivered < target; i++)
            dst_cycles(1);
        if (delivered < target)
            fail($sformatf("only %0d of %0d words delivered at %0d%% offer, %0d%% ready",
                           count - (target - delivered), count, offer, ready));
    endtask

    task automatic wait_probe;
        for (int i = 0; i < 400 && probe_pending; i++)
            dst_cycles(1);
        if (probe_pending) begin
            fail($sformatf("word %0d offered in the first cycle after reset never delivered", probe_sequence));
            probe_pending = 0;
        end
    endtask

    task automatic check_reset_window(string side);
        if (reset_leak)
            fail($sformatf("src_ready or dst_valid high during %s reset", side));
        else
            passed++;
        reset_leak = 0;
    endtask

    initial begin
        // start-up reset
        src_cycles(20);
        dst_cycles(20);
        @(negedge src_clk) src_reset_request = 0;
        @(negedge dst_clk) dst_reset_request = 0;
        traffic = 1;
        wait_probe();
        check_reset_window("start-up");

        // traffic mixes
        run_words(400, 100, 100);
        run_words(300, 90, 20);
        run_words(300, 20, 90);
        run_words(300, 50, 50);
        run_words(100, 100, 5);

        // resets in mid-traffic
        for (int round = 0; round < 40; round++) begin
            offer_percent = 90;
            ready_percent = $urandom_range(40, 100);
            if (round % 2 == 0) begin
                src_cycles($urandom_range(0, 40));
                @(negedge src_clk) src_reset_request = 1;
                src_cycles($urandom_range(16, 30));
                @(negedge src_clk) src_reset_request = 0;
                wait_probe();
                check_reset_window("source");
            end else begin
                dst_cycles($urandom_range(0, 40));
                @(negedge dst_clk) dst_reset_request = 1;
                dst_cycles($urandom_range(16, 30));
                @(negedge dst_clk) dst_reset_request = 0;
                wait_probe();
                check_reset_window("destination");
            end
            run_words(20, 90, ready_percent);
        end

        // drain
        traffic = 0;
        for (int i = 0; i < 2000 && (src_valid || outstanding.size() != 0); i++)
            dst_cycles(1);
        if (src_valid || outstanding.size() != 0)
            fail($sformatf("%0d words still outstanding at the end", outstanding.size() + src_valid));

        // the resets must have caught words in flight
        if (lost_to_src_reset == 0)
            fail("no source reset hit a word in flight");
        else
            passed++;
        if (lost_to_dst_reset == 0)
            fail("no destination reset hit a word in flight");
        else
            passed++;

        $display("periods %0.3f/%0.3f ns: %0d words delivered, in flight at reset %0d source, %0d destination",
                 src_period, dst_period, delivered, lost_to_src_reset, lost_to_dst_reset);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
