// Packetizer testbench: packet cutting for 128 and 160 positions, abort trailer
`timescale 1ns/1ps
`default_nettype none

module tb_packetizer;

    reg sys_clk = 0;
    reg conv_clk = 0;
    always #4.0 sys_clk = ~sys_clk;
    always #5.556 conv_clk = ~conv_clk;

    reg sys_rst = 1;
    reg conv_rst = 1;

    reg          hdr_valid = 0;
    wire         hdr_ready;
    reg  [512:0] hdr_data = 0;
    reg          px_valid = 0;
    wire         px_ready;
    reg  [31:0]  px_data = 0;
    reg          px_end = 0;

    wire         out_valid;
    reg          out_ready = 0;
    wire [31:0]  out_data;
    wire         out_last;
    wire [10:0]  out_len;
    wire         sweep_done;
    wire         sweep_done_bank;

    packetizer dut (
        .sys_clk(sys_clk), .sys_rst(sys_rst), .conv_clk(conv_clk), .conv_rst(conv_rst),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data),
        .px_valid(px_valid), .px_ready(px_ready), .px_data(px_data), .px_end(px_end),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
        .out_last(out_last), .out_len(out_len),
        .sweep_done(sweep_done), .sweep_done_bank(sweep_done_bank)
    );

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [1023:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    function [31:0] pattern(input [15:0] sweep, input integer k);
        pattern = {sweep[7:0], 24'd0} ^ k ^ 32'h5A00_3C00;
    endfunction

    // sweep being sent
    reg [15:0]  sweep_sequence;
    reg [15:0]  rows;
    reg [15:0]  positions;
    reg         bank;
    reg [511:0] header;
    integer     source_words = 0;
    integer     source_sent = 0;
    reg         source_go = 0;
    reg         source_header_done = 0;
    reg         source_end_sent = 0;
    integer     slow_source = 0;

    always @(posedge conv_clk) begin
        if (conv_rst) begin
            hdr_valid <= 1'b0;
            px_valid <= 1'b0;
            px_end <= 1'b0;
        end else begin
            if (source_go && !source_header_done && !hdr_valid) begin
                hdr_valid <= 1'b1;
                hdr_data <= {bank, header};
            end
            // once the header has moved, its payload is free to change
            if (hdr_valid && hdr_ready) begin
                hdr_valid <= 1'b0;
                hdr_data <= ~hdr_data;
                source_header_done = 1'b1;
            end

            if (!px_valid || px_ready) begin
                if (source_go && source_header_done && !source_end_sent && ($urandom % (4 + slow_source) < 3)) begin
                    px_valid <= 1'b1;
                    if (source_sent < source_words) begin
                        px_data <= pattern(sweep_sequence, source_sent);
                        px_end <= 1'b0;
                        source_sent = source_sent + 1;
                    end else begin
                        px_data <= 32'hDEAD_BEEF;
                        px_end <= 1'b1;
                        source_end_sent = 1'b1;
                    end
                end else begin
                    px_valid <= 1'b0;
                end
            end
        end
    end

    // output monitor
    reg  [31:0] packet [0:299];
    integer     beat = 0;
    reg  [10:0] packet_len;
    integer     slow_sink = 0;
    integer     headers_seen = 0;
    integer     data_seen = 0;
    integer     trailers_seen = 0;
    integer     bad_data = 0;
    integer     bad_framing = 0;
    integer     expect_row = 0;
    integer     expect_position = 0;
    integer     expect_word = 0;
    reg  [7:0]  trailer_status;
    reg  [31:0] trailer_count;
    integer     done_count = 0;
    reg         done_bank;
    integer     i;

    always @(posedge sys_clk) begin
        out_ready <= ($urandom % (4 + slow_sink)) < 3;

        if (sweep_done) begin
            done_count = done_count + 1;
            done_bank = sweep_done_bank;
        end

        if (out_valid && out_ready) begin
            if (beat == 0)
                packet_len = out_len;
            else if (out_len != packet_len)
                bad_framing = bad_framing + 1;
            packet[beat] = out_data;
            beat = beat + 1;
            if (out_last != (beat * 4 == packet_len))
                bad_framing = bad_framing + 1;
            if (out_last) begin
                if (packet_len == 11'd64) begin
                    headers_seen = headers_seen + 1;
                    for (i = 0; i < 16; i = i + 1)
                        if (packet[i] != header[32 * i +: 32]) begin
                            bad_data = bad_data + 1;
                            $display("  header word %0d %h expected %h", i, packet[i], header[32 * i +: 32]);
                        end
                end else if (packet_len == 11'd1032) begin
                    data_seen = data_seen + 1;
                    if (packet[0] != {sweep_sequence, 8'h00, 8'h02}) bad_framing = bad_framing + 1;
                    if (packet[1] != {expect_position[15:0], expect_row[15:0]}) begin
                        bad_framing = bad_framing + 1;
                        $display("  packet at row %0d position %0d, expected %0d %0d",
                                 packet[1][15:0], packet[1][31:16], expect_row, expect_position);
                    end
                    for (i = 0; i < 256; i = i + 1)
                        if (packet[2 + i] != pattern(sweep_sequence, expect_word + i)) begin
                            bad_data = bad_data + 1;
                            if (bad_data < 5) $display("  data word %0d of packet %0d: %h expected %h", i, data_seen, packet[2 + i], pattern(sweep_sequence, expect_word + i));
                        end
                    expect_word = expect_word + 256;
                    expect_position = expect_position + 32;
                    if (expect_position >= positions) begin
                        expect_position = 0;
                        expect_row = expect_row + 1;
                    end
                end else if (packet_len == 11'd8) begin
                    trailers_seen = trailers_seen + 1;
                    if (packet[0][31:16] != sweep_sequence || packet[0][7:0] != 8'h03)
                        bad_framing = bad_framing + 1;
                    trailer_status = packet[0][15:8];
                    trailer_count = packet[1];
                end else begin
                    bad_framing = bad_framing + 1;
                end
                beat = 0;
            end
        end
    end

    // one sweep; abort_at < 0 lets it run to the end
    task run_sweep(input [15:0] sequence_number, input [15:0] row_count,
                   input [15:0] position_count, input sweep_bank, input integer abort_at);
        integer trailers_before, done_before, wait_cycles;
        begin
            @(negedge conv_clk);
            sweep_sequence = sequence_number;
            rows = row_count;
            positions = position_count;
            bank = sweep_bank;
            for (i = 0; i < 16; i = i + 1) header[32 * i +: 32] = $urandom;
            header[31:0] = {sequence_number, 8'd1, 8'h01};
            header[63:48] = row_count;
            header[79:64] = position_count;
            headers_seen = 0;
            data_seen = 0;
            trailers_seen = 0;
            bad_data = 0;
            bad_framing = 0;
            expect_row = 0;
            expect_position = 0;
            expect_word = 0;
            trailers_before = trailers_seen;
            done_before = done_count;
            source_words = row_count * position_count * 8;
            source_sent = 0;
            source_header_done = 0;
            source_end_sent = 0;
            source_go = 1;

            if (abort_at >= 0) begin
                while (source_sent < abort_at) @(negedge conv_clk);
                conv_rst = 1;
                source_go = 0;
                repeat (20) @(negedge conv_clk);
                conv_rst = 0;
            end

            wait_cycles = 0;
            while (trailers_seen == trailers_before && wait_cycles < 400000) begin
                @(negedge sys_clk);
                wait_cycles = wait_cycles + 1;
            end
            source_go = 0;
            repeat (20) @(negedge sys_clk);
            check(trailers_seen == 1, "trailer sent");
            check(headers_seen == 1, "header sent");
            check(bad_data == 0, "packet contents");
            check(bad_framing == 0, "packet framing");
            check(trailer_count == data_seen, "trailer counts the data packets sent");
            if (abort_at < 0) begin
                check(trailer_status == 0, "trailer status 0");
                check(data_seen == row_count * position_count / 32, "data packets a sweep");
                check(done_count == done_before + 1 && done_bank == sweep_bank, "sweep_done with the bank");
            end else begin
                check(trailer_status == 1, "aborted trailer");
                check(data_seen < row_count * position_count / 32, "data stopped");
                check(done_count == done_before, "no sweep_done for a lost sweep");
            end
            $display("sweep %0d: %0d data packets, trailer status %0d count %0d",
                     sequence_number, data_seen, trailer_status, trailer_count);
        end
    endtask

    initial begin
        repeat (10) @(posedge sys_clk);
        sys_rst = 0;
        conv_rst = 0;
        repeat (20) @(posedge sys_clk);

        run_sweep(16'd0, 16'd3, 16'd128, 1'b0, -1);
        run_sweep(16'd1, 16'd2, 16'd160, 1'b1, -1);

        slow_sink = 20;
        run_sweep(16'd2, 16'd1, 16'd160, 1'b0, -1);
        slow_sink = 0;

        run_sweep(16'd3, 16'd4, 16'd128, 1'b1, 700);
        run_sweep(16'd4, 16'd2, 16'd128, 1'b1, -1);

        slow_source = 30;
        run_sweep(16'd5, 16'd2, 16'd160, 1'b0, 100);
        run_sweep(16'd6, 16'd1, 16'd160, 1'b0, -1);

        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    initial begin
        #50_000_000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end

endmodule

`default_nettype wire
