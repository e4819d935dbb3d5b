// Frames cut by a sys reset at every byte position, checked at the wire
`timescale 1ns / 1ps
`default_nettype none

module tb_mac_cut;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #4 clk = ~clk;

    logic        q_valid = 1'b0;
    wire         q_ready;
    logic [35:0] q_data = '0;
    wire  [7:0]  tx_byte;
    wire         tx_en;

    mac_tx dut (
        .clk(clk),
        .rst(rst),
        .local_mac(48'h02_00_00_00_00_02),
        .local_ip(32'hC0A8_0102),
        .q_valid(q_valid),
        .q_ready(q_ready),
        .q_data(q_data),
        .arp_seen(1'b0),
        .arp_mac(48'd0),
        .arp_ip(32'd0),
        .tx_byte(tx_byte),
        .tx_en(tx_en)
    );

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed < 10)
                $display("FAIL: %s", what);
        end
    endtask

    // CRC-32 of Ethernet, reflected
    function automatic bit [31:0] crc32(input byte unsigned data [$], input int count);
        bit [31:0] crc = 32'hFFFF_FFFF;
        for (int n = 0; n < count; n++) begin
            crc ^= data[n];
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    // a frame passes when its last four bytes are the FCS of the rest
    function automatic bit fcs_good(input byte unsigned frame [$]);
        bit [31:0] fcs;
        if (frame.size() < 5)
            return 1'b0;
        fcs = crc32(frame, frame.size() - 4);
        return {frame[$], frame[$-1], frame[$-2], frame[$-3]} == fcs;
    endfunction

    // A cut frame must fail the check by construction rather than by chance,
    // so it has to end in the complement of the FCS of the bytes before it.
    function automatic bit marked_bad(input byte unsigned frame [$]);
        bit [31:0] fcs;
        if (frame.size() < 5)
            return 1'b1;
        fcs = ~crc32(frame, frame.size() - 4);
        return {frame[$], frame[$-1], frame[$-2], frame[$-3]} == fcs;
    endfunction

    // store side: four header words, then the payload words
    logic [35:0] words [$];

    task automatic load_datagram(input int length, input int seed);
        int beats = (length + 3) / 4;
        words.delete();
        words.push_back({4'd0, 32'hC0A8_0164});
        words.push_back({4'd0, 32'h0000_0A0B});
        words.push_back({4'd0, 16'd7401, 16'h0203});
        words.push_back({9'(beats), 16'd7401, 11'(length)});
        for (int n = 0; n < beats; n++)
            words.push_back({4'd0, 32'(n * 32'h0101_0101 + seed)});
    endtask

    always @(posedge clk) begin
        if (q_valid && q_ready)
            void'(words.pop_front());
    end

    always @(negedge clk) begin
        q_valid = (words.size() != 0) && !rst;
        q_data = (words.size() != 0) ? words[0] : '0;
    end

    // wire side: every frame from the SFD to the fall of TX_EN, and the gaps
    byte unsigned frames [$][$];
    byte unsigned current [$];
    bit     in_frame = 1'b0;
    bit     after_sfd = 1'b0;
    int     idle_run = 100;
    int     short_gaps = 0;

    always @(posedge clk) begin
        if (tx_en) begin
            if (!in_frame && idle_run < 12)
                short_gaps++;
            in_frame = 1'b1;
            idle_run = 0;
            if (after_sfd)
                current.push_back(tx_byte);
            else if (tx_byte == 8'hD5)
                after_sfd = 1'b1;
        end else begin
            if (in_frame && after_sfd)
                frames.push_back(current);
            current.delete();
            in_frame = 1'b0;
            after_sfd = 1'b0;
            idle_run++;
        end
    end

    task automatic wait_idle(input int cycles);
        int quiet = 0;
        while (quiet < cycles) begin
            @(posedge clk);
            quiet = tx_en ? 0 : quiet + 1;
        end
    endtask

    initial begin
        byte unsigned whole [$];
        int length, frame_bytes, passing, cut_frames;

        repeat (20) @(posedge clk);
        rst <= 1'b0;
        repeat (5) @(posedge clk);

        for (int trial = 0; trial < 3; trial++) begin
            length = (trial == 0) ? 8 : (trial == 1) ? 64 : 1032;

            // the whole frame first
            frames.delete();
            load_datagram(length, trial);
            wait_idle(40);
            check(frames.size() == 1, $sformatf("length %0d: %0d frames sent whole", length, frames.size()));
            if (frames.size() != 1)
                continue;
            whole = frames[0];
            check(fcs_good(whole), $sformatf("length %0d: whole frame fails its FCS", length));
            frame_bytes = whole.size() + 8;

            // then one cut at every cycle from the first header word to past the end
            passing = 0;
            cut_frames = 0;
            for (int cut = 0; cut < frame_bytes + 20; cut++) begin
                frames.delete();
                load_datagram(length, trial);
                wait (q_valid);
                repeat (cut) @(posedge clk);
                rst <= 1'b1;
                repeat (16) @(posedge clk);
                rst <= 1'b0;
                words.delete();
                wait_idle(40);
                foreach (frames[f]) begin
                    if (fcs_good(frames[f])) begin
                        passing++;
                        check(frames[f] == whole,
                              $sformatf("length %0d cut %0d: a frame passes its FCS but is not the whole frame",
                                        length, cut));
                    end else begin
                        cut_frames++;
                        check(marked_bad(frames[f]),
                              $sformatf("length %0d cut %0d: a cut frame fails its FCS only by chance",
                                        length, cut));
                    end
                end
            end
            check(short_gaps == 0, $sformatf("length %0d: %0d gaps under 12 bytes", length, short_gaps));
            $display("length %0d: %0d cuts, %0d frames whole, %0d frames ended with a bad FCS",
                     length, frame_bytes + 20, passing, cut_frames);

            // and a frame right after a reset goes out whole
            frames.delete();
            load_datagram(length, trial + 7);
            wait_idle(40);
            check(frames.size() == 1 && fcs_good(frames[0]),
                  $sformatf("length %0d: no good frame after the cuts", length));
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
