// Random traffic through cdc_fifo across unrelated clocks, with a reset of
// each side in mid-traffic.
`timescale 1ns/1ps
module tb_cdc_fifo;
    logic wr_clk = 0, rd_clk = 0;
    logic wr_rst = 1, rd_rst = 1;
    always #3.7 wr_clk = ~wr_clk;
    always #5.3 rd_clk = ~rd_clk;

    logic        wr_valid = 0, rd_ready = 0;
    wire         wr_ready, rd_valid;
    logic [31:0] wr_data = 0;
    wire  [31:0] rd_data;

    cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) dut (.*);

    int passed = 0, failed = 0;
    logic [31:0] next_write = 0, next_read = 0;
    bit   stop_write = 0;

    always @(posedge wr_clk) begin
        if (wr_rst || stop_write) begin
            wr_valid <= 0;
        end else begin
            if (wr_valid && wr_ready) begin
                next_write <= next_write + 1;
                wr_valid <= 0;
            end
            if ((!wr_valid || wr_ready) && !stop_write && ($urandom_range(0, 3) != 0)) begin
                wr_valid <= 1;
                wr_data <= (wr_valid && wr_ready) ? next_write + 1 : next_write;
            end
        end
    end

    always @(posedge rd_clk) begin
        rd_ready <= ($urandom_range(0, 2) != 0);
        if (rd_valid && rd_ready) begin
            if (rd_data !== next_read) begin
                failed++;
                $display("mismatch: got %0d expected %0d", rd_data, next_read);
            end else passed++;
            next_read <= next_read + 1;
        end
    end

    initial begin
        #100 wr_rst = 0; rd_rst = 0;
        #20000;
        // read side reset: data in flight is lost, both sides restart
        @(posedge rd_clk) rd_rst = 1;
        repeat (3) @(posedge wr_clk);
        if (wr_ready) begin failed++; $display("wr_ready high while reader in reset"); end
        repeat (20) @(posedge rd_clk);
        @(posedge wr_clk) stop_write = 1;
        repeat (10) @(posedge wr_clk);
        @(posedge rd_clk) rd_rst = 0;
        repeat (10) @(posedge wr_clk);
        next_write = 5000; next_read = 5000; stop_write = 0;
        #20000;
        // write side reset
        @(posedge wr_clk) begin wr_rst = 1; stop_write = 1; end
        repeat (20) @(posedge wr_clk);
        if (rd_valid) begin failed++; $display("rd_valid high after writer reset"); end
        @(posedge wr_clk) wr_rst = 0;
        next_write = 9000; next_read = 9000;
        @(posedge wr_clk) stop_write = 0;
        #20000;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed < 3000) $fatal(1, "cdc_fifo test failed");
        $finish;
    end
endmodule
