// Directed run of the SDRAM model, clean or with one violation (+violate=<check>)
`timescale 1ps/1ps
`default_nettype none

module sdram_directed;

    localparam real PERIOD = 8000.0;

    reg         clk;
    reg         cke;
    reg         cs_n;
    reg  [2:0]  command;
    reg  [1:0]  ba;
    reg  [12:0] a;
    reg  [1:0]  dqm;
    reg  [15:0] dq_out;
    reg         dq_enable;
    wire [15:0] dq;

    integer passed;
    integer failed;
    string  violate;

    assign dq = dq_enable ? dq_out : 16'bz;

    sdram_x16 #(.PART(0)) part (
        .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(command[2]), .cas_n(command[1]),
        .we_n(command[0]), .ba(ba), .a(a), .dqm(dqm), .dq(dq)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = ~clk;
    end

    // commands change on the falling edge, half a period from the sampling edge
    task issue(input [2:0] code, input [1:0] bank, input [12:0] address);
        begin
            @(negedge clk);
            command = code;
            ba = bank;
            a = address;
        end
    endtask

    task idle(input integer cycles);
        repeat (cycles) issue(3'b111, 2'd0, 13'd0);
    endtask

    task check(input string name, input [15:0] got, input [15:0] expected);
        if (got === expected)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0s: got %04x, expected %04x", name, got, expected);
        end
    endtask

    reg [15:0] first_read;
    reg [15:0] captured [0:3];
    reg [15:0] page_words [0:5];
    integer k;

    initial begin
        passed = 0;
        failed = 0;
        if (!$value$plusargs("violate=%s", violate))
            violate = "";
        cke = 1'b1;
        cs_n = 1'b0;
        command = 3'b111;
        ba = 2'd0;
        a = 13'd0;
        dqm = 2'b00;
        dq_out = 16'd0;
        dq_enable = 1'b0;
        part.set_seed(11);

        // init
        if (violate == "init") begin
            idle(12500);
            issue(3'b111, 2'd0, 13'd0);
            cs_n = 1'b0;
            issue(3'b010, 2'd0, 13'h0400);
        end
        idle(25100);
        issue(3'b010, 2'd0, 13'h0400);
        idle(3);
        issue(3'b001, 2'd0, 13'd0);
        idle(9);
        issue(3'b001, 2'd0, 13'd0);
        idle(9);
        issue(3'b000, 2'd0, 13'h0032);
        idle(2);

        // write a burst of four with one byte masked
        issue(3'b011, 2'd1, 13'd5);
        idle(2);
        issue(3'b100, 2'd1, 13'd8);
        dq_enable = 1'b1;
        dq_out = 16'h1111;
        for (k = 1; k < 4; k = k + 1) begin
            issue(3'b111, 2'd0, 13'd0);
            dq_out = 16'h1111 * (k + 1);
            dqm = k == 2 ? 2'b10 : 2'b00;
        end
        issue(3'b111, 2'd0, 13'd0);
        dq_enable = 1'b0;
        dqm = 2'b00;

        // read it back, and an unwritten word twice
        idle(1);
        issue(3'b101, 2'd1, 13'd8);
        fork
            begin
                repeat (3) @(posedge clk);
                for (k = 0; k < 4; k = k + 1) begin
                    @(posedge clk);
                    captured[k] = dq;
                end
            end
            begin
                idle(3);
                if (violate == "bus") begin
                    dq_out = 16'hffff;
                    dq_enable = 1'b1;
                end
                idle(5);
                dq_enable = 1'b0;
            end
        join
        check("beat 0", captured[0], 16'h1111);
        check("beat 1", captured[1], 16'h2222);
        check("beat 2, upper byte masked", captured[2][7:0], 8'h33);
        check("beat 3", captured[3], 16'h4444);

        issue(3'b101, 2'd1, 13'd100);
        repeat (4) @(posedge clk);
        first_read = dq;
        idle(4);
        issue(3'b101, 2'd1, 13'd100);
        repeat (4) @(posedge clk);
        check("power-up word read twice", dq, first_read);
        idle(4);

        // a second READ cuts the first burst after two words
        issue(3'b101, 2'd1, 13'd8);
        fork
            begin
                repeat (3) @(posedge clk);
                for (k = 0; k < 3; k = k + 1) begin
                    @(posedge clk);
                    captured[k] = dq;
                end
            end
            begin
                idle(1);
                issue(3'b101, 2'd1, 13'd100);
                idle(6);
            end
        join
        check("interrupted burst, word 0", captured[0], 16'h1111);
        check("interrupted burst, word 1", captured[1], 16'h2222);
        check("interrupting burst, word 0", captured[2], first_read);
        issue(3'b010, 2'd0, 13'h0400);
        idle(3);

        // full page at CAS latency 2, wrapping at the page end and cut by BURST TERMINATE
        issue(3'b000, 2'd0, 13'h0027);
        idle(2);
        issue(3'b011, 2'd3, 13'd77);
        idle(2);
        issue(3'b100, 2'd3, 13'd510);
        dq_enable = 1'b1;
        dq_out = 16'ha000;
        for (k = 1; k < 6; k = k + 1) begin
            issue(3'b111, 2'd0, 13'd0);
            dq_out = 16'ha000 + k;
        end
        issue(3'b110, 2'd0, 13'd0);
        dq_enable = 1'b0;
        idle(1);
        issue(3'b101, 2'd3, 13'd510);
        fork
            begin
                repeat (2) @(posedge clk);
                for (k = 0; k < 6; k = k + 1) begin
                    @(posedge clk);
                    page_words[k] = dq;
                end
            end
            begin
                idle(5);
                issue(3'b110, 2'd0, 13'd0);
                idle(3);
            end
        join
        for (k = 0; k < 6; k = k + 1)
            check($sformatf("full page word %0d", k), page_words[k], 16'ha000 + k);
        issue(3'b010, 2'd0, 13'h0400);
        idle(2);
        issue(3'b000, 2'd0, 13'h0032);
        idle(2);

        // each +violate mode shortens or breaks exactly one step below
        issue(3'b011, 2'd2, 13'd9);
        idle(violate == "trcd" ? 1 : 2);
        issue(3'b101, violate == "state" ? 2'd3 : 2'd2, 13'd0);
        idle(violate == "contention" ? 3 : 6);
        issue(3'b100, 2'd2, 13'd16);
        dq_enable = 1'b1;
        repeat (3) issue(3'b111, 2'd0, 13'd0);
        if (violate != "twr")
            issue(3'b111, 2'd0, 13'd0);
        issue(3'b010, 2'd0, 13'h0400);
        dq_enable = 1'b0;
        idle(violate == "trp" ? 1 : 2);
        issue(3'b011, 2'd2, 13'd3);
        idle(violate == "tras" ? 3 : 5);
        issue(3'b010, 2'd0, 13'h0400);
        idle(2);
        issue(3'b001, 2'd0, 13'd0);
        idle(violate == "trfc" ? 4 : 8);
        issue(3'b011, 2'd1, 13'd4);
        idle(7);

        // command changed 1 ns before the sampling edge
        if (violate == "setup") begin
            @(posedge clk);
            #(PERIOD - 1000.0);
            command = 3'b111;
            a = 13'h1fff;
        end
        issue(3'b010, 2'd0, 13'h0400);
        idle(3);

        // refresh stops for 65 ms with every bank closed
        if (violate == "refresh")
            idle(8200000);
        else
            repeat (3) begin
                issue(3'b001, 2'd0, 13'd0);
                idle(960);
            end

        if (part.violations != 0)
            $display("SDRAM model reported %0d violations", part.violations);
        failed = failed + part.violations;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "directed SDRAM run failed");
        $finish;
    end

endmodule

`default_nettype wire
