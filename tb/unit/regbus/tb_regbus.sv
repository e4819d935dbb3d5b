// Register bus testbench: commands, statuses, banks, resets and the transmit mux
`timescale 1ns/1ps
`default_nettype none

module tb_regbus;

    // clocks
    reg sys_clk = 0;
    reg pillar_clk = 0;
    reg conv_clk = 0;
    always #4.0 sys_clk = ~sys_clk;
    always #7.143 pillar_clk = ~pillar_clk;
    always #5.556 conv_clk = ~conv_clk;

    reg rst_n = 0;
    reg pll_a_locked = 0;
    reg pll_b_locked = 0;

    wire rx0_arst, rx1_arst, rx2_arst;
    wire sys_rst, pillar_rst, conv_rst, conv_hard_rst;
    wire [5:0] in_reset;
    wire [4:0] soft_reset;
    wire soft_sys_reset;

    reset_ctrl resets (
        .rst_n(rst_n), .pll_a_locked(pll_a_locked), .pll_b_locked(pll_b_locked),
        .sys_clk(sys_clk), .pillar_clk(pillar_clk), .conv_clk(conv_clk),
        .soft_reset(soft_reset), .soft_sys_reset(soft_sys_reset),
        .rx0_arst(rx0_arst), .rx1_arst(rx1_arst), .rx2_arst(rx2_arst),
        .sys_rst(sys_rst), .pillar_rst(pillar_rst), .conv_rst(conv_rst),
        .conv_hard_rst(conv_hard_rst), .in_reset(in_reset)
    );

    // command source
    reg         cmd_valid = 0;
    wire        cmd_ready;
    reg  [31:0] cmd_data = 0;
    reg         cmd_last = 0;
    reg  [10:0] cmd_len = 0;
    reg  [47:0] cmd_src_mac = 48'h0A_0B_0C_0D_0E_0F;
    reg  [31:0] cmd_src_ip = 32'hC0A8_0A01;
    reg  [15:0] cmd_src_port = 16'd50000;

    wire        reply_valid, reply_ready, reply_last;
    wire [31:0] reply_data;
    wire [10:0] reply_len;
    wire [47:0] reply_mac;
    wire [31:0] reply_ip;
    wire [15:0] reply_port;

    wire        output_enable;
    wire [2:0]  phy_reset;
    wire [47:0] dest_mac;
    wire [31:0] dest_ip;
    wire [15:0] dest_port;
    wire [95:0] local_ip;
    wire        mdio_start, mdio_read, mdio_busy;
    wire [4:0]  mdio_phy, mdio_register;
    wire [15:0] mdio_write_data, mdio_read_data;

    reg  [2:0]  rx_good = 0, rx_error = 0, rx_overflow = 0;
    reg  [1:0]  head_drop = 0;

    wire        preg_stb, preg_we, preg_bank;
    wire [15:0] preg_addr;
    wire [31:0] preg_wdata;
    reg         preg_ack = 0;
    reg  [31:0] preg_rdata = 0;
    reg         preg_err = 0;

    wire        creg_stb, creg_we, creg_bank;
    wire [15:0] creg_addr;
    wire [31:0] creg_wdata;
    reg         creg_ack = 0;
    reg  [31:0] creg_rdata = 0;
    reg         creg_err = 0;

    reg         open_req = 0;
    wire        open_ack, open_bank;
    wire [7:0]  open_commit;
    reg         conv_accept = 0, conv_accept_bank = 0;
    reg         sweep_done = 0, sweep_done_bank = 0;

    regbus #(.SYS_RESET_DELAY_LOG2(6)) dut (
        .sys_clk(sys_clk), .sys_rst(sys_rst),
        .pillar_clk(pillar_clk), .pillar_rst(pillar_rst),
        .conv_clk(conv_clk), .conv_rst(conv_rst), .conv_hard_rst(conv_hard_rst),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data), .cmd_last(cmd_last),
        .cmd_len(cmd_len), .cmd_src_mac(cmd_src_mac), .cmd_src_ip(cmd_src_ip), .cmd_src_port(cmd_src_port),
        .reply_valid(reply_valid), .reply_ready(reply_ready), .reply_data(reply_data),
        .reply_last(reply_last), .reply_len(reply_len),
        .reply_mac(reply_mac), .reply_ip(reply_ip), .reply_port(reply_port),
        .soft_reset(soft_reset), .soft_sys_reset(soft_sys_reset), .domain_in_reset(in_reset),
        .link_up(3'b101), .output_enable(output_enable), .phy_reset(phy_reset),
        .dest_mac(dest_mac), .dest_ip(dest_ip), .dest_port(dest_port), .local_ip(local_ip),
        .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_phy(mdio_phy),
        .mdio_register(mdio_register), .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
        .rx_good(rx_good), .rx_error(rx_error), .rx_overflow(rx_overflow), .head_drop(head_drop),
        .preg_stb(preg_stb), .preg_we(preg_we), .preg_addr(preg_addr), .preg_wdata(preg_wdata),
        .preg_bank(preg_bank), .preg_ack(preg_ack), .preg_rdata(preg_rdata), .preg_err(preg_err),
        .creg_stb(creg_stb), .creg_we(creg_we), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
        .creg_bank(creg_bank), .creg_ack(creg_ack), .creg_rdata(creg_rdata), .creg_err(creg_err),
        .open_req(open_req), .open_ack(open_ack), .open_bank(open_bank), .open_commit(open_commit),
        .conv_accept(conv_accept), .conv_accept_bank(conv_accept_bank),
        .sweep_done(sweep_done), .sweep_done_bank(sweep_done_bank)
    );

    // PHY management
    wire mdc, mdio_o, mdio_oe;
    reg  phy_mdio = 1'b1;
    wire mdio_line = mdio_oe ? mdio_o : phy_mdio;

    mdio_master #(.HALF_PERIOD(8'd4)) mdio (
        .clk(sys_clk), .rst(sys_rst), .start(mdio_start), .read(mdio_read),
        .phy(mdio_phy), .register_address(mdio_register), .write_data(mdio_write_data),
        .busy(mdio_busy), .read_data(mdio_read_data),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_line)
    );

    // transmit mux with a small output source
    reg         out_valid = 0;
    wire        out_ready;
    reg  [31:0] out_data = 0;
    reg         out_last = 0;
    reg  [10:0] out_len = 0;

    wire        tx_valid, tx_last;
    reg         tx_ready = 0;
    wire [31:0] tx_data;
    wire [10:0] tx_len;
    wire [47:0] tx_dst_mac;
    wire [31:0] tx_dst_ip;
    wire [15:0] tx_dst_port, tx_src_port;

    tx_mux mux (
        .clk(sys_clk), .rst(sys_rst),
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

    // slave models
    reg [31:0] pillar_plain [0:2];
    reg [31:0] pillar_table [0:2047];
    reg [31:0] conv_table [0:32767];
    integer pillar_wait = 0, conv_wait = 0;
    integer pillar_strobes = 0, conv_strobes = 0, identity_strobes = 0;
    integer rx2_high = 0;

    always @(posedge sys_clk)
        if (rx2_arst) rx2_high = rx2_high + 1;
    integer conv_latency_max = 16;
    reg conv_silent = 0;

    function pillar_valid(input [15:0] a);
        pillar_valid = a <= 16'h0001 || (a <= 16'h1002 && a >= 16'h1000) ||
                       (a >= 16'h1100 && a <= 16'h110B) || (a >= 16'h1110 && a <= 16'h111B) ||
                       (a >= 16'h1120 && a <= 16'h1125) || (a >= 16'h1200 && a <= 16'h131F) ||
                       (a >= 16'h1400 && a <= 16'h1460);
    endfunction

    function conv_valid(input [15:0] a);
        conv_valid = a >= 16'h4000 && a <= 16'h6460;
    endfunction

    reg [31:0] pillar_answer, conv_answer;
    reg pillar_answer_err, conv_answer_err;

    always @(posedge pillar_clk) begin
        preg_ack <= 1'b0;
        if (pillar_rst) begin
            pillar_wait <= 0;
        end else begin
            if (preg_stb) begin
                pillar_strobes = pillar_strobes + 1;
                pillar_answer_err = !pillar_valid(preg_addr);
                pillar_answer = 32'd0;
                // A write is answered with the value it replaced, as the
                // assembler does, so a read that gets a write's answer shows.
                if (!pillar_answer_err) begin
                    if (preg_addr == 16'h0000) begin
                        pillar_answer = 32'h4C42_0102;
                        identity_strobes = identity_strobes + 1;
                    end else if (preg_addr == 16'h0001) begin
                        pillar_answer = {16'd256, 16'd544};
                        identity_strobes = identity_strobes + 1;
                    end else if (preg_addr < 16'h1100) begin
                        pillar_answer = pillar_plain[preg_addr - 16'h1000];
                        if (preg_we) pillar_plain[preg_addr - 16'h1000] = preg_wdata;
                    end else begin
                        pillar_answer = pillar_table[{preg_bank, 10'd0} + (preg_addr - 16'h1100)];
                        if (preg_we) pillar_table[{preg_bank, 10'd0} + (preg_addr - 16'h1100)] = preg_wdata;
                    end
                end
                pillar_wait <= 1 + ($urandom % 16);
            end else if (pillar_wait > 0) begin
                pillar_wait <= pillar_wait - 1;
                if (pillar_wait == 1) begin
                    preg_ack <= 1'b1;
                    preg_rdata <= pillar_answer;
                    preg_err <= pillar_answer_err;
                end
            end
        end
    end

    always @(posedge conv_clk) begin
        creg_ack <= 1'b0;
        if (conv_rst) begin
            conv_wait <= 0;
        end else begin
            if (creg_stb) begin
                conv_strobes = conv_strobes + 1;
                conv_answer_err = !conv_valid(creg_addr);
                conv_answer = 32'd0;
                if (!conv_answer_err) begin
                    conv_answer = conv_table[{creg_bank, 14'd0} + (creg_addr - 16'h4000)];
                    if (creg_we) conv_table[{creg_bank, 14'd0} + (creg_addr - 16'h4000)] = creg_wdata;
                end
                conv_wait <= conv_silent ? 0 : 1 + ($urandom % conv_latency_max);
            end else if (conv_wait > 0) begin
                conv_wait <= conv_wait - 1;
                if (conv_wait == 1) begin
                    creg_ack <= 1'b1;
                    creg_rdata <= conv_answer;
                    creg_err <= conv_answer_err;
                end
            end
        end
    end

    // Probe bridge on its own slave. Its start is driven from its done, so
    // each access after the first starts in the done cycle of the one before.
    localparam PROBE_STEPS = 12;
    integer     probe_steps = PROBE_STEPS;
    integer     probe_step = 0;
    integer     probe_finished = 0;
    reg         probe_go = 0;
    reg         probe_chain = 0;
    wire        probe_done;
    wire [1:0]  probe_result;
    wire [31:0] probe_read;
    wire        probe_stb, probe_we, probe_bank;
    wire [15:0] probe_addr;
    wire [31:0] probe_wdata;
    reg         probe_ack = 0;
    reg  [31:0] probe_rdata = 0;

    reg         probe_write [0:PROBE_STEPS-1];
    reg  [15:0] probe_address [0:PROBE_STEPS-1];
    reg  [31:0] probe_value [0:PROBE_STEPS-1];
    reg  [31:0] probe_expected [0:PROBE_STEPS-1];
    integer     probe_next;

    always @(*) probe_next = probe_step + (probe_done ? 1 : 0);
    wire probe_more = probe_next < PROBE_STEPS;
    wire probe_start = probe_go | (probe_chain & probe_done & probe_more);
    wire [3:0] probe_pick = probe_more ? probe_next[3:0] : 4'd0;

    regbus_bridge probe (
        .sys_clk(sys_clk), .sys_rst(sys_rst),
        .start(probe_start), .write(probe_write[probe_pick]), .bank(1'b0),
        .address(probe_address[probe_pick]), .write_data(probe_value[probe_pick]),
        .domain_down(1'b0),
        .done(probe_done), .result(probe_result), .read_data(probe_read),
        .dom_clk(pillar_clk), .dom_rst(pillar_rst),
        .dom_stb(probe_stb), .dom_we(probe_we), .dom_addr(probe_addr), .dom_wdata(probe_wdata),
        .dom_bank(probe_bank), .dom_ack(probe_ack), .dom_rdata(probe_rdata), .dom_err(1'b0)
    );

    reg         probe_reads_ok = 1;
    always @(posedge sys_clk)
        if (probe_done) begin
            if (probe_result != 2'd0 ||
                (!probe_write[probe_step] && probe_read != probe_expected[probe_step])) begin
                probe_reads_ok = 0;
                $display("  probe access %0d: result %0d, read %h, expected %h", probe_step,
                         probe_result, probe_read, probe_expected[probe_step]);
            end
            probe_finished <= probe_finished + 1;
            probe_step <= probe_step + 1;
        end

    // The probe's slave commits a write on the edge that raises its
    // acknowledge, the latest that any core slave does.
    reg  [31:0] probe_memory [0:3];
    integer     probe_wait = 0;
    integer     probe_strobe_count = 0;
    integer     probe_overlap = 0;
    reg         probe_busy = 0;
    reg         probe_order_ok = 1;
    reg         probe_pending_we = 0;
    reg  [1:0]  probe_pending_address = 0;
    reg  [31:0] probe_pending_data = 0;

    always @(posedge pillar_clk) begin
        probe_ack <= 1'b0;
        if (probe_stb) begin
            if (probe_busy || probe_ack)
                probe_overlap = probe_overlap + 1;
            if (probe_strobe_count >= PROBE_STEPS ||
                probe_we != probe_write[probe_strobe_count] || probe_addr != probe_address[probe_strobe_count] ||
                (probe_we && probe_wdata != probe_value[probe_strobe_count]))
                probe_order_ok = 0;
            probe_strobe_count = probe_strobe_count + 1;
            probe_busy = 1;
            probe_pending_we = probe_we;
            probe_pending_address = probe_addr[1:0];
            probe_pending_data = probe_wdata;
            probe_rdata <= probe_memory[probe_addr[1:0]];
            probe_wait = 1 + ($urandom % 4);
        end else if (probe_wait > 0) begin
            probe_wait = probe_wait - 1;
            if (probe_wait == 0) begin
                probe_ack <= 1'b1;
                probe_busy = 0;
                if (probe_pending_we)
                    probe_memory[probe_pending_address] <= probe_pending_data;
            end
        end
    end

    task probe_run;
        integer n;
        reg [31:0] shadow [0:3];
        begin
            for (n = 0; n < 4; n = n + 1) begin
                probe_memory[n] = 32'h0BAD_0000 + n;
                shadow[n] = probe_memory[n];
            end
            // writes and reads of two addresses, each read right behind a write
            for (n = 0; n < PROBE_STEPS; n = n + 1) begin
                probe_write[n] = (n % 2) == 0;
                probe_address[n] = 16'h1000 + ((n / 4) % 2);
                probe_value[n] = $urandom;
                if (probe_write[n]) shadow[probe_address[n] - 16'h1000] = probe_value[n];
                probe_expected[n] = shadow[probe_address[n] - 16'h1000];
            end
            probe_step = 0;
            probe_finished = 0;
            @(negedge sys_clk);
            probe_chain = 1;
            probe_go = 1;
            @(negedge sys_clk);
            probe_go = 0;
            n = 0;
            while (probe_finished < PROBE_STEPS && n < 2000) begin
                @(negedge sys_clk);
                n = n + 1;
            end
            repeat (40) @(negedge sys_clk);
            probe_chain = 0;
        end
    endtask

    // length of the latest reset of each domain, in its own cycles
    integer sys_reset_run = 0, pillar_reset_run = 0, conv_reset_run = 0;
    integer sys_reset_last = 0, pillar_reset_last = 0, conv_reset_last = 0;
    integer sys_resets = 0, sys_resets_before = 0;
    always @(posedge sys_clk)
        if (sys_rst) sys_reset_run = sys_reset_run + 1;
        else if (sys_reset_run != 0) begin
            sys_reset_last = sys_reset_run;
            sys_reset_run = 0;
            sys_resets = sys_resets + 1;
        end
    always @(posedge pillar_clk)
        if (pillar_rst) pillar_reset_run = pillar_reset_run + 1;
        else if (pillar_reset_run != 0) begin pillar_reset_last = pillar_reset_run; pillar_reset_run = 0; end
    always @(posedge conv_clk)
        if (conv_rst) conv_reset_run = conv_reset_run + 1;
        else if (conv_reset_run != 0) begin conv_reset_last = conv_reset_run; conv_reset_run = 0; end

    // reply handed to the transmit mux, first beat of each command
    time    reply_end = 0;
    time    command_start = 0;
    reg     command_open = 0;
    always @(posedge sys_clk) begin
        if (reply_valid && reply_ready && reply_last)
            reply_end = $time;
        if (cmd_valid && cmd_ready) begin
            if (!command_open)
                command_start = $time;
            command_open = !cmd_last;
        end
    end

    // sys reset starts, in sys cycles after the latest reply
    integer sys_reset_starts = 0;
    integer sys_reset_after_reply = 0;
    always @(posedge sys_rst) begin
        sys_reset_starts = sys_reset_starts + 1;
        sys_reset_after_reply = ($time - reply_end) / 8;
    end

    // no strobe may reach a domain in reset
    always @(posedge pillar_clk) if (preg_stb && pillar_rst) check(0, "pillar strobe during reset");
    always @(posedge conv_clk) if (creg_stb && conv_rst) check(0, "conv strobe during reset");

    // PHY model: answers reads with 0xBEEF after the turnaround
    reg [15:0] phy_value = 16'hBEEF;
    integer mdc_edges = 0;
    always @(posedge mdc) begin
        if (!mdio.busy) mdc_edges = 0;
        mdc_edges = mdc_edges + 1;
        if (mdc_edges >= 48 && mdc_edges <= 63)
            phy_mdio <= #20 phy_value[63 - mdc_edges];
        else if (mdc_edges == 47)
            phy_mdio <= #20 1'b0;
        else
            phy_mdio <= #20 1'b1;
    end
    always @(negedge mdio.busy) mdc_edges = 0;

    // frames as a PHY sees them on the pin, and when each access ended
    reg [63:0] pin_shift = 0;
    reg [63:0] pin_frames [0:7];
    time       frame_end [0:7];
    integer    frame_count = 0;
    always @(posedge mdc) pin_shift <= {pin_shift[62:0], mdio_line};
    always @(negedge mdio.busy) begin
        if (frame_count < 8) begin
            pin_frames[frame_count] = pin_shift;
            frame_end[frame_count] = $time;
        end
        frame_count = frame_count + 1;
    end

    // transmit monitor
    reg  [31:0] got [0:299];
    integer     got_count = 0;
    reg  [10:0] got_len;
    reg  [15:0] got_src_port;
    reg  [47:0] got_mac;
    integer     replies = 0;
    integer     outputs_seen = 0;
    integer     beat = 0;
    reg         tx_hold = 0;
    reg  [15:0] order [0:15];
    integer     order_count = 0;

    // status word and first data word of every reply, by reply number
    reg  [31:0] reply_status_log [0:63];
    reg  [31:0] reply_data_log [0:63];

    always @(posedge sys_clk) begin
        tx_ready <= !tx_hold && ($urandom % 4 != 0);
        if (tx_valid && tx_ready && tx_last && order_count < 16) begin
            order[order_count] = tx_src_port;
            order_count = order_count + 1;
        end
        if (tx_valid && tx_ready) begin
            if (tx_src_port == 16'd7500) begin
                got[beat] <= tx_data;
                if (beat == 2) reply_status_log[replies % 64] = tx_data;
                if (beat == 3) reply_data_log[replies % 64] = tx_data;
                if (beat == 0) begin
                    got_len <= tx_len;
                    got_mac <= tx_dst_mac;
                end
                beat = beat + 1;
                if (tx_last) begin
                    got_count = beat;
                    got_src_port <= tx_src_port;
                    replies = replies + 1;
                    beat = 0;
                end
            end else if (tx_last) begin
                outputs_seen = outputs_seen + 1;
            end
        end
    end

    // Both sources are clocked processes, and the tasks below only start
    // them and wait for them on falling edges, away from the rising-edge
    // updates.
    reg [31:0] words [0:299];
    integer    send_count = 0;
    integer    send_position = 0;
    reg [10:0] send_length = 0;
    reg        send_busy = 0;

    always @(posedge sys_clk) begin
        if (cmd_valid && cmd_ready && cmd_last)
            send_busy <= 1'b0;
        if (!cmd_valid || cmd_ready) begin
            if (send_busy && send_position < send_count && ($urandom % 3 != 0)) begin
                cmd_valid <= 1'b1;
                cmd_data <= words[send_position];
                cmd_last <= send_position == send_count - 1;
                cmd_len <= send_length;
                send_position <= send_position + 1;
            end else begin
                cmd_valid <= 1'b0;
            end
        end
    end

    task send_datagram(input integer word_count, input [10:0] length);
        begin
            @(negedge sys_clk);
            send_count = word_count;
            send_position = 0;
            send_length = length;
            send_busy = 1'b1;
            @(negedge sys_clk);
            while (send_busy) @(negedge sys_clk);
        end
    endtask

    integer output_packets = 0;

    always @(posedge sys_clk) begin
        if (!out_valid || out_ready) begin
            if (out_valid && out_last)
                output_packets = output_packets - 1;
            if (output_packets > 0) begin
                out_valid <= 1'b1;
                out_len <= 11'd8;
                out_last <= out_valid && !out_last;
                out_data <= (out_valid && !out_last) ? 32'hB0 : 32'hA0;
            end else begin
                out_valid <= 1'b0;
                out_last <= 1'b0;
            end
        end
    end

    task send_outputs(input integer packets);
        begin
            @(negedge sys_clk);
            output_packets = packets;
            while (output_packets > 0) @(negedge sys_clk);
        end
    endtask

    integer reply_wait;

    task wait_reply;
        integer replies_before;
        begin
            replies_before = replies;
            reply_wait = 0;
            while (replies == replies_before && reply_wait < 20000) begin
                @(posedge sys_clk);
                reply_wait = reply_wait + 1;
            end
            check(replies == replies_before + 1, "reply arrived");
            @(posedge sys_clk);
        end
    endtask

    task command(input [7:0] opcode, input [7:0] tag, input [15:0] count,
                 input [31:0] address, input integer data_words);
        begin
            words[0] = {count, tag, opcode};
            words[1] = address;
            send_datagram(2 + data_words, 11'd8 + 4 * data_words);
            wait_reply;
        end
    endtask

    task expect_reply(input [7:0] opcode, input [7:0] tag, input [15:0] count,
                      input [31:0] address, input [7:0] status, input [7:0] index,
                      input integer data_words);
        begin
            check(got[0] == {count, tag, opcode | 8'h80}, "reply word 0");
            check(got[1] == address, "reply address");
            check(got[2] == {16'd0, index, status}, "reply status and index");
            check(got_count == 3 + data_words, "reply length in words");
            check(got_len == 12 + 4 * data_words, "reply length field");
            check(got_src_port == 16'd7500 && got_mac == cmd_src_mac, "reply addressed to the source");
            if (got[2] != {16'd0, index, status})
                $display("  status word %h, expected status %0d index %0d", got[2], status, index);
        end
    endtask

    task read_one(input [31:0] address, output [31:0] value, output [7:0] status);
        begin
            command(8'h01, 8'h11, 16'd1, address, 0);
            value = got[3];
            status = got[2][7:0];
        end
    endtask

    task write_one(input [31:0] address, input [31:0] value, output [7:0] status);
        begin
            words[2] = value;
            command(8'h02, 8'h22, 16'd1, address, 1);
            status = got[2][7:0];
        end
    endtask

    // sweep handshake
    task open_sweep(output reg bank, output reg [7:0] commit);
        begin
            @(posedge pillar_clk);
            open_req <= 1'b1;
            while (!open_ack) @(posedge pillar_clk);
            bank = open_bank;
            commit = open_commit;
            open_req <= 1'b0;
            while (open_ack) @(posedge pillar_clk);
        end
    endtask

    task accept(input bank);
        begin
            @(posedge conv_clk);
            conv_accept <= 1'b1;
            conv_accept_bank <= bank;
            @(posedge conv_clk);
            conv_accept <= 1'b0;
            repeat (30) @(posedge sys_clk);
        end
    endtask

    task done(input bank);
        begin
            @(posedge sys_clk);
            sweep_done <= 1'b1;
            sweep_done_bank <= bank;
            @(posedge sys_clk);
            sweep_done <= 1'b0;
            repeat (2) @(posedge sys_clk);
        end
    endtask

    // reply latency for the reset cases, from the last command beat
    integer latency;
    always @(posedge sys_clk) latency = latency + 1;

    reg [31:0] value;
    reg [7:0]  status;
    reg        bank;
    reg [7:0]  commit_seen;
    integer    i;
    integer    strobes_before;
    integer    replies_before;
    integer    resets_before;
    time       last_reply;
    integer    idle_gap [0:2];
    integer    idle_total;
    reg [31:0] order_address;
    reg [31:0] order_value;

    initial begin
        for (i = 0; i < 2048; i = i + 1) pillar_table[i] = 0;
        for (i = 0; i < 32768; i = i + 1) conv_table[i] = 0;
        for (i = 0; i < 3; i = i + 1) pillar_plain[i] = 0;
        latency = 0;
        repeat (5) @(posedge sys_clk);
        pll_a_locked = 1;
        pll_b_locked = 1;
        repeat (3) @(posedge sys_clk);
        rst_n = 1;
        while (sys_rst || pillar_rst || conv_rst) @(posedge sys_clk);
        repeat (10) @(posedge sys_clk);

        // identity and sys registers
        read_one(32'h0, value, status);
        check(status == 0 && value == 32'h4C42_0102, "ID");
        read_one(32'h1, value, status);
        check(status == 0 && value == {16'd256, 16'd544}, "GRID");
        read_one(32'h14, value, status);
        check(value == 32'hC0A8_0A0A, "LOCAL_IP 0 reset value");
        read_one(32'h3, value, status);
        check(value[18:16] == 3'b101 && value[5:0] == 6'd0 && value[9:8] == 2'b00, "STATUS after reset");
        read_one(32'hFFF, value, status);
        check(status == 0 && value == 0, "unlisted sys address reads 0");

        words[2] = 32'h0000_1234; words[3] = 32'h5678_9ABC; words[4] = 32'hC0A8_0A02; words[5] = 32'd7600;
        command(8'h02, 8'h05, 16'd4, 32'h10, 4);
        expect_reply(8'h02, 8'h05, 16'd4, 32'h10, 8'd0, 8'd0, 0);
        check(dest_mac == 48'h1234_5678_9ABC && dest_ip == 32'hC0A8_0A02 && dest_port == 16'd7600, "DEST registers");
        command(8'h01, 8'h06, 16'd4, 32'h10, 0);
        expect_reply(8'h01, 8'h06, 16'd4, 32'h10, 8'd0, 8'd0, 4);
        check(got[3] == 32'h1234 && got[4] == 32'h5678_9ABC && got[6] == 32'd7600, "DEST read back");

        // receive counters
        @(posedge sys_clk);
        rx_good <= 3'b011; head_drop <= 2'b10; rx_overflow <= 3'b010;
        @(posedge sys_clk);
        rx_good <= 3'b001; head_drop <= 2'b00; rx_overflow <= 3'b000;
        @(posedge sys_clk);
        rx_good <= 0;
        command(8'h01, 8'h07, 16'd12, 32'h20, 0);
        check(got[3] == 2 && got[4] == 1 && got[5] == 0 && got[11] == 0 && got[12] == 2, "RX counters");

        // bad commands
        command(8'h03, 8'h08, 16'd1, 32'h0, 0);
        expect_reply(8'h03, 8'h08, 16'd1, 32'h0, 8'd4, 8'd0, 0);
        command(8'h01, 8'h09, 16'd0, 32'h0, 0);
        expect_reply(8'h01, 8'h09, 16'd0, 32'h0, 8'd4, 8'd0, 0);
        command(8'h01, 8'h0A, 16'd300, 32'h0, 0);
        expect_reply(8'h01, 8'h0A, 16'd300, 32'h0, 8'd4, 8'd0, 0);
        words[2] = 1; words[3] = 2;
        command(8'h02, 8'h0B, 16'd1, 32'h10, 2);
        expect_reply(8'h02, 8'h0B, 16'd1, 32'h10, 8'd4, 8'd0, 0);
        words[0] = {16'd1, 8'h0C, 8'h01};
        send_datagram(1, 11'd4);
        wait_reply;
        expect_reply(8'h01, 8'h0C, 16'd1, 32'h0, 8'd4, 8'd0, 1);
        read_one(32'h10, value, status);
        check(value == 32'h1234, "bad write changed nothing");

        // bad addresses
        read_one(32'h8000, value, status);
        check(status == 3, "address 0x8000 is bad");
        read_one(32'h1_1000, value, status);
        check(status == 3, "address above 16 bits is bad");
        read_one(32'h2000, value, status);
        check(status == 3, "unlisted pillar address is bad");

        // pillar writes and reads, stop at the first failing word
        words[2] = 11; words[3] = 22; words[4] = 33; words[5] = 44;
        command(8'h02, 8'h10, 16'd4, 32'h1000, 4);
        expect_reply(8'h02, 8'h10, 16'd4, 32'h1000, 8'd3, 8'd3, 0);
        command(8'h01, 8'h11, 16'd5, 32'h0FFF, 0);
        expect_reply(8'h01, 8'h11, 16'd5, 32'h0FFF, 8'd3, 8'd4, 5);
        check(got[3] == 0 && got[4] == 11 && got[5] == 22 && got[6] == 33 && got[7] == 0, "read stops at the failing word");

        for (i = 0; i < 256; i = i + 1) words[2 + i] = 32'h100 + i;
        command(8'h02, 8'h12, 16'd256, 32'h1200, 256);
        expect_reply(8'h02, 8'h12, 16'd256, 32'h1200, 8'd0, 8'd0, 0);
        command(8'h01, 8'h13, 16'd256, 32'h1200, 0);
        expect_reply(8'h01, 8'h13, 16'd256, 32'h1200, 8'd0, 8'd0, 256);
        value = 0;
        for (i = 0; i < 256; i = i + 1) if (got[3 + i] != 32'h100 + i) value = value + 1;
        check(value == 0, "256-word table write and read back");
        check(pillar_table[1024 + 16'h100] == 32'h100, "write went to write bank 1");

        // conv table
        for (i = 0; i < 8; i = i + 1) words[2 + i] = 32'hFFFF_FF80 + i;
        command(8'h02, 8'h14, 16'd8, 32'h4000, 8);
        expect_reply(8'h02, 8'h14, 16'd8, 32'h4000, 8'd0, 8'd0, 0);
        read_one(32'h4007, value, status);
        check(status == 0 && value == 32'hFFFF_FF87, "conv table read back");

        // ID and GRID come from the core's decoder through the pillar bridge
        strobes_before = identity_strobes;
        command(8'h01, 8'h15, 16'd3, 32'h0, 0);
        expect_reply(8'h01, 8'h15, 16'd3, 32'h0, 8'd0, 8'd0, 3);
        check(got[3] == 32'h4C42_0102 && got[4] == {16'd256, 16'd544} && got[5] == 32'h0,
              "ID and GRID read in one command with SOFT_RESET");
        check(identity_strobes == strobes_before + 2, "ID and GRID reads reach the pillar slave");
        write_one(32'h0, 32'h1234_5678, status);
        check(status == 0 && identity_strobes == strobes_before + 2, "ID write ignored in sys");

        // A read issued right behind a write to the same address returns
        // the written value, in sys, in pillar and in conv.
        for (i = 0; i < 24; i = i + 1) begin
            case (i % 3)
                0: order_address = 32'h13;
                1: order_address = 32'h1001;
                default: order_address = 32'h4005 + (i % 4);
            endcase
            order_value = $urandom;
            if (i % 3 == 0) order_value[31:16] = 16'd0;
            replies_before = replies;
            words[0] = {16'd1, 8'h60, 8'h02}; words[1] = order_address; words[2] = order_value;
            send_datagram(3, 11'd12);
            words[0] = {16'd1, 8'h61, 8'h01}; words[1] = order_address;
            send_datagram(2, 11'd8);
            reply_wait = 0;
            while (replies < replies_before + 2 && reply_wait < 20000) begin
                @(posedge sys_clk);
                reply_wait = reply_wait + 1;
            end
            check(replies == replies_before + 2 &&
                  reply_status_log[replies_before % 64] == 32'd0 &&
                  reply_status_log[(replies_before + 1) % 64] == 32'd0 &&
                  reply_data_log[(replies_before + 1) % 64] == order_value,
                  "read right behind a write to the same address returns the written value");
            if (reply_data_log[(replies_before + 1) % 64] != order_value)
                $display("  address %h wrote %h, read %h", order_address, order_value,
                         reply_data_log[(replies_before + 1) % 64]);
        end

        // A bridge start in the cycle of the previous access's done is the
        // next access, and the domain sees one strobe at a time, in order.
        probe_run;
        check(probe_finished == probe_steps, "every chained bridge access completed");
        check(probe_strobe_count == probe_steps && probe_order_ok, "domain strobes in issue order");
        check(probe_overlap == 0, "no strobe while an access is outstanding");
        check(probe_reads_ok, "chained reads return the value written just before");

        // bank locks: a sweep takes bank 0, commit makes bank 0 the write bank
        open_sweep(bank, commit_seen);
        check(bank == 0 && commit_seen == 0, "first sweep takes bank 0, commit 0");
        read_one(32'h3, value, status);
        check(value[9:8] == 2'b01, "bank 0 locked in STATUS");
        write_one(32'h4000, 32'h5, status);
        check(status == 0, "write to the unlocked write bank");
        command(8'h04, 8'h20, 16'd1, 32'h0, 0);
        expect_reply(8'h04, 8'h20, 16'd1, 32'h0, 8'd0, 8'd0, 0);
        read_one(32'h4, value, status);
        check(value == 32'h101, "COMMIT after one commit");
        write_one(32'h4000, 32'h6, status);
        check(status == 1, "write to a locked bank refused");
        check(conv_table[0] == 32'h0, "locked bank unchanged");
        write_one(32'h1120, 32'h6, status);
        check(status == 1, "pillar banked write to a locked bank refused");
        write_one(32'h1001, 32'h77, status);
        check(status == 0, "unbanked pillar write while locked");
        read_one(32'h4000, value, status);
        check(status == 0 && value == 32'h0, "read of a locked bank allowed");
        command(8'h04, 8'h21, 16'd1, 32'h0, 0);
        expect_reply(8'h04, 8'h21, 16'd1, 32'h0, 8'd1, 8'd0, 0);
        read_one(32'h4, value, status);
        check(value == 32'h101, "refused commit changes nothing");

        // the next sweep takes bank 1 with commit 1
        open_sweep(bank, commit_seen);
        check(bank == 1 && commit_seen == 1, "second sweep takes bank 1, commit 1");
        check(dut.banks.bank_counts[0].pillar_count == 1 && dut.banks.bank_counts[1].pillar_count == 1, "pillar counts 1 and 1");
        accept(0);
        check(dut.banks.bank_counts[0].pillar_count == 0 && dut.banks.bank_counts[0].conv_count == 1, "accept moves bank 0 sweep to conv");
        write_one(32'h4000, 32'h7, status);
        check(status == 1, "bank 0 still locked in conv");
        done(0);
        check(dut.banks.bank_counts[0].conv_count == 0, "done releases bank 0");
        write_one(32'h4000, 32'h7, status);
        check(status == 0 && conv_table[0] == 32'h7, "write after release");

        // pillar reset forgets the unaccepted bank 1 sweep
        open_sweep(bank, commit_seen);
        accept(1);
        check(dut.banks.bank_counts[1].pillar_count == 1 && dut.banks.bank_counts[1].conv_count == 1, "bank 1 counts 1 and 1");
        write_one(32'h2, 32'h08, status);
        repeat (40) @(posedge sys_clk);
        check(dut.banks.bank_counts[1].pillar_count == 0 && dut.banks.bank_counts[1].conv_count == 1, "pillar reset forgets pillar sweeps only");
        strobes_before = identity_strobes;
        read_one(32'h0, value, status);
        check(status == 2 && value == 0 && identity_strobes == strobes_before, "ID read while pillar is in reset");
        write_one(32'h2, 32'h0, status);
        command(8'h04, 8'h22, 16'd1, 32'h0, 0);
        expect_reply(8'h04, 8'h22, 16'd1, 32'h0, 8'd0, 8'd0, 0);
        write_one(32'h4000, 32'h8, status);
        check(status == 1, "bank 1 locked by its sweep in conv");
        command(8'h04, 8'h25, 16'd1, 32'h0, 0);
        expect_reply(8'h04, 8'h25, 16'd1, 32'h0, 8'd1, 8'd0, 0);

        // conv reset forgets the accepted one
        write_one(32'h2, 32'h10, status);
        repeat (40) @(posedge sys_clk);
        check(dut.banks.bank_counts[1].conv_count == 0, "conv reset forgets conv sweeps");

        // DR-10: conv weight write while conv is held in reset answers at once
        strobes_before = conv_strobes;
        words[0] = {16'd1, 8'h30, 8'h02}; words[1] = 32'h4001; words[2] = 32'h99;
        send_datagram(3, 11'd12);
        latency = 0;
        wait_reply;
        expect_reply(8'h02, 8'h30, 16'd1, 32'h4001, 8'd2, 8'd0, 0);
        check(latency < 60, "status 2 at once");
        check(conv_strobes == strobes_before, "nothing sent into conv in reset");
        read_one(32'h3, value, status);
        check(value[4] == 1'b1, "STATUS shows conv in reset");
        write_one(32'h2, 32'h0, status);
        check(status == 0, "conv reset released");
        write_one(32'h4001, 32'h99, status);
        check(status == 0, "first access after the release");
        read_one(32'h4001, value, status);
        check(status == 0 && value == 32'h99, "conv write landed after the release");
        command(8'h04, 8'h23, 16'd1, 32'h0, 0);
        expect_reply(8'h04, 8'h23, 16'd1, 32'h0, 8'd0, 8'd0, 0);

        // conv enters reset while an access is in flight
        conv_silent = 1;
        sys_resets_before = sys_resets;
        fork
            begin
                words[0] = {16'd1, 8'h31, 8'h01}; words[1] = 32'h4002;
                send_datagram(2, 11'd8);
                wait_reply;
            end
            begin
                while (!creg_stb) @(posedge conv_clk);
                repeat (3) @(posedge conv_clk);
                pll_b_locked = 0;
                repeat (30) @(posedge sys_clk);
                pll_b_locked = 1;
            end
        join
        expect_reply(8'h01, 8'h31, 16'd1, 32'h4002, 8'd2, 8'd0, 1);
        conv_silent = 0;
        while (conv_rst || pillar_rst) @(posedge sys_clk);
        check(conv_reset_last >= 16 && pillar_reset_last >= 16 && sys_resets == sys_resets_before,
              "PLL B loss resets pillar and conv for 16 cycles or more, not sys");
        read_one(32'h4001, value, status);
        check(status == 0, "conv answers again after the PLL returns");

        // conv enters reset after a request has crossed into the handshake but
        // before conv took it: the request is withdrawn and never executed
        strobes_before = conv_strobes;
        fork
            begin
                words[0] = {16'd1, 8'h32, 8'h02}; words[1] = 32'h4003; words[2] = 32'h55;
                send_datagram(3, 11'd12);
                wait_reply;
            end
            begin
                while (dut.conv_bridge.sys_state != 2'd1) @(posedge sys_clk);
                pll_b_locked = 0;
                repeat (30) @(posedge sys_clk);
                pll_b_locked = 1;
            end
        join
        expect_reply(8'h02, 8'h32, 16'd1, 32'h4003, 8'd2, 8'd0, 0);
        while (conv_rst || pillar_rst) @(posedge sys_clk);
        repeat (200) @(posedge sys_clk);
        check(conv_strobes == strobes_before, "request caught by a conv reset is withdrawn");
        read_one(32'h4003, value, status);
        check(status == 0 && value != 32'h55, "withdrawn write never lands");

        // the rx2 soft reset bit pulses and clears itself before the reply,
        // while rx0 and rx1 stay held until written back
        rx2_high = 0;
        write_one(32'h2, 32'h7, status);
        check(status == 0, "rx soft reset replied");
        check(rx2_high >= 120 && rx2_high <= 140 && !rx2_arst, "rx2 reset pulsed about 128 cycles and ended before the reply");
        check(rx0_arst && rx1_arst, "rx0 and rx1 held in reset");
        read_one(32'h2, value, status);
        check(value == 32'h3, "SOFT_RESET bit 2 reads 0 afterwards");
        read_one(32'h3, value, status);
        check(value[2:0] == 3'b011, "STATUS shows rx0 and rx1 in reset, rx2 out");
        write_one(32'h2, 32'h0, status);
        check(status == 0 && !rx0_arst && !rx1_arst, "rx0 and rx1 released");

        // silent slave times out as a bad address
        conv_silent = 1;
        read_one(32'h4001, value, status);
        check(status == 3, "silent slave answered as bad address");
        conv_silent = 0;

        // MDIO read through the register
        write_one(32'hA, {5'd0, 1'b1, 5'd3, 5'd2, 16'd0}, status);
        value = 32'h8000_0000;
        i = 0;
        while (value[31] && i < 50) begin
            read_one(32'hA, value, status);
            i = i + 1;
        end
        check(value == 32'h0000_BEEF, "MDIO read data");
        check(frame_count == 1 && pin_frames[0][63:18] == {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd3, 5'd2},
              "MDIO read frame: preamble, start, read opcode, PHY address from bits 25:21, register from 20:16");

        // A second MDIO write while the first runs is answered only once the first has ended.
        write_one(32'hA, {5'd0, 1'b0, 5'd17, 5'd9, 16'h1C3A}, status);
        check(status == 0 && mdio_busy, "first MDIO write answered while its access runs");
        write_one(32'hA, {5'd0, 1'b0, 5'd30, 5'd1, 16'hE5A1}, status);
        check(status == 0 && frame_count == 2, "second MDIO write answered after the first access ended");
        value = 32'h8000_0000;
        i = 0;
        while (value[31] && i < 100) begin
            read_one(32'hA, value, status);
            i = i + 1;
        end
        check(frame_count == 3, "both MDIO writes sent");
        check(pin_frames[1] == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd17, 5'd9, 2'b10, 16'h1C3A},
              "first MDIO write frame on the pin");
        check(pin_frames[2] == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd30, 5'd1, 2'b10, 16'hE5A1},
              "second MDIO write frame on the pin");
        check(value == 32'h0000_BEEF, "MDIO read data kept through the writes");

        // output stream: discarded while disabled, replies first when enabled
        outputs_seen = 0;
        send_outputs(4);
        check(outputs_seen == 0, "output discarded while disabled");
        write_one(32'h8, 32'h1, status);
        fork
            send_outputs(4);
            read_one(32'h0, value, status);
        join
        check(value == 32'h4C42_0102, "reply between output packets");
        repeat (20) @(posedge sys_clk);
        check(outputs_seen == 4, "output sent when enabled");

        // with the port stalled, a reply overtakes queued output packets
        tx_hold = 1;
        order_count = 0;
        fork
            send_outputs(3);
            begin
                while (!out_valid) @(posedge sys_clk);
                read_one(32'h1, value, status);
            end
            begin
                while (!reply_valid) @(posedge sys_clk);
                repeat (10) @(posedge sys_clk);
                tx_hold = 0;
            end
        join
        repeat (20) @(posedge sys_clk);
        check(order_count == 4 && order[0] == 16'd7401 && order[1] == 16'd7500 &&
              order[2] == 16'd7401 && order[3] == 16'd7401, "reply ahead of queued output");

        // sys soft reset: reply first, then every register back to reset
        command(8'h04, 8'h24, 16'd1, 32'h0, 0);
        write_one(32'h2, 32'h100, status);
        check(status == 0, "sys soft reset replied");
        pillar_reset_last = 0;
        conv_reset_last = 0;
        sys_reset_last = 0;
        repeat (200) @(posedge sys_clk);
        while (sys_rst || pillar_rst || conv_rst) @(posedge sys_clk);
        check(sys_reset_last >= 16 && pillar_reset_last >= 16 && conv_reset_last >= 16,
              "sys soft reset resets every domain");
        repeat (5) @(posedge sys_clk);
        read_one(32'h12, value, status);
        check(value == 0, "DEST_IP back to 0 after sys reset");
        read_one(32'h4, value, status);
        check(value == 0, "COMMIT back to 0 after sys reset");

        // sys soft reset waits for 64 idle cycles in one piece
        write_one(32'h12, 32'hC0A8_0A63, status);
        check(status == 0, "DEST_IP written before the sys reset");
        resets_before = sys_reset_starts;
        write_one(32'h2, 32'h100, status);
        check(status == 0, "sys soft reset replied before the idle gaps");
        idle_total = 0;
        for (i = 0; i < 3; i = i + 1) begin
            while ($time - reply_end < 44 * 8) @(negedge sys_clk);
            last_reply = reply_end;
            read_one(32'h12, value, status);
            idle_gap[i] = (command_start - last_reply) / 8;
            idle_total = idle_total + idle_gap[i];
            check(idle_gap[i] < 64, "idle gap shorter than the reset wait");
            check(status == 0 && value == 32'hC0A8_0A63, "command during the reset wait answered with the old DEST_IP");
            check(sys_reset_starts == resets_before, "no sys reset during the reset wait");
        end
        check(idle_total > 64, "idle gaps add up past the reset wait");

        // The reset is due 67 cycles after the reply, one to return to ST_HEAD0,
        // 64 counted there and two in the output flip-flops. reset_ctrl asserts
        // sys_rst asynchronously, so it adds no cycle.
        i = 0;
        while (sys_reset_starts == resets_before && i < 1000) begin
            @(posedge sys_clk);
            i = i + 1;
        end
        $display("  sys reset %0d cycles after the last reply, idle gaps %0d %0d %0d",
                 sys_reset_after_reply, idle_gap[0], idle_gap[1], idle_gap[2]);
        check(sys_reset_starts == resets_before + 1, "one sys reset after the idle wait");
        check(sys_reset_after_reply >= 64 && sys_reset_after_reply <= 67,
              "sys reset 64 to 67 cycles after the last reply");
        while (sys_rst || pillar_rst || conv_rst) @(posedge sys_clk);
        repeat (5) @(posedge sys_clk);
        read_one(32'h12, value, status);
        check(status == 0 && value == 0, "DEST_IP back to 0 after the idle wait");

        // commits racing sweep opens: a sweep always carries its bank's commit
        for (i = 0; i < 12; i = i + 1) begin
            fork
                command(8'h04, 8'h40 + i[7:0], 16'd1, 32'h0, 0);
                begin
                    repeat ($urandom % 60) @(posedge pillar_clk);
                    open_sweep(bank, commit_seen);
                end
            join
            check(got[2] == 32'd0, "racing commit done");
            check(bank == commit_seen[0], "sweep bank matches its commit number");
            accept(bank);
            done(bank);
        end
        read_one(32'h4, value, status);
        check(value == 32'h00C, "twelve commits counted");
        check(dut.banks.bank_counts[0].pillar_count == 0 && dut.banks.bank_counts[0].conv_count == 0 &&
              dut.banks.bank_counts[1].pillar_count == 0 && dut.banks.bank_counts[1].conv_count == 0,
              "no sweep left in flight");

        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

    initial begin
        #20_000_000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end

endmodule

`default_nettype wire
