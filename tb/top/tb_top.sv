// Top-level testbench: plays a case into lidar_top and checks port 2
`timescale 1ps/1ps
`default_nettype none

module tb_top;

    parameter integer VARIANT = 0;
    parameter integer PIN_DELAY = 4500;
    parameter integer BOARD_DELAY = 500;

    localparam integer MAX_FRAME = 2048;
    localparam real GRACE = 50.0e6;
    localparam integer DETAIL_LIMIT = 20;

    // pins
    reg         clk25;
    reg         rst_n;
    wire [3:0]  led;
    wire        rgmii0_rxc, rgmii0_rx_ctl, rgmii0_txc, rgmii0_tx_ctl;
    wire [3:0]  rgmii0_rxd, rgmii0_txd;
    wire        rgmii1_rxc, rgmii1_rx_ctl, rgmii1_txc, rgmii1_tx_ctl;
    wire [3:0]  rgmii1_rxd, rgmii1_txd;
    wire        rgmii2_rxc, rgmii2_rx_ctl, rgmii2_txc, rgmii2_tx_ctl;
    wire [3:0]  rgmii2_rxd, rgmii2_txd;
    wire        mdc;
    wire        mdio;
    wire [2:0]  phy_rst_n;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;

    pullup (mdio);

    lidar_top #(.VARIANT(VARIANT)) dut (
        .clk25(clk25), .rst_n(rst_n), .led(led),
        .rgmii0_rxc(rgmii0_rxc), .rgmii0_rx_ctl(rgmii0_rx_ctl), .rgmii0_rxd(rgmii0_rxd),
        .rgmii0_txc(rgmii0_txc), .rgmii0_tx_ctl(rgmii0_tx_ctl), .rgmii0_txd(rgmii0_txd),
        .rgmii1_rxc(rgmii1_rxc), .rgmii1_rx_ctl(rgmii1_rx_ctl), .rgmii1_rxd(rgmii1_rxd),
        .rgmii1_txc(rgmii1_txc), .rgmii1_tx_ctl(rgmii1_tx_ctl), .rgmii1_txd(rgmii1_txd),
        .rgmii2_rxc(rgmii2_rxc), .rgmii2_rx_ctl(rgmii2_rx_ctl), .rgmii2_rxd(rgmii2_rxd),
        .rgmii2_txc(rgmii2_txc), .rgmii2_tx_ctl(rgmii2_tx_ctl), .rgmii2_txd(rgmii2_txd),
        .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

    rgmii_phy #(.PORT(0)) phy0 (
        .phy_rst_n(phy_rst_n[0]), .rxc(rgmii0_rxc), .rx_ctl(rgmii0_rx_ctl), .rxd(rgmii0_rxd),
        .txc(rgmii0_txc), .tx_ctl(rgmii0_tx_ctl), .txd(rgmii0_txd)
    );

    rgmii_phy #(.PORT(1)) phy1 (
        .phy_rst_n(phy_rst_n[1]), .rxc(rgmii1_rxc), .rx_ctl(rgmii1_rx_ctl), .rxd(rgmii1_rxd),
        .txc(rgmii1_txc), .tx_ctl(rgmii1_tx_ctl), .txd(rgmii1_txd)
    );

    rgmii_phy #(.PORT(2)) phy2 (
        .phy_rst_n(phy_rst_n[2]), .rxc(rgmii2_rxc), .rx_ctl(rgmii2_rx_ctl), .rxd(rgmii2_rxd),
        .txc(rgmii2_txc), .tx_ctl(rgmii2_tx_ctl), .txd(rgmii2_txd)
    );

    // SDRAM board
    localparam integer OUT_DELAY = PIN_DELAY + BOARD_DELAY;

    wire        memory_clk;
    reg         memory_clk_midway;
    reg         memory_clk_late;
    reg         memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n;
    reg  [1:0]  memory_ba;
    reg  [12:0] memory_a;
    reg  [3:0]  memory_dqm;
    wire [31:0] memory_dq;
    reg  [31:0] launch_dq;
    reg         launch_oe;
    reg  [31:0] return_dq;
    reg  [3:0]  return_enable;

    // The design's own DQ drive, tapped before its pad buffer. The stand-in top
    // level never drives DQ and has no such wires.
`ifdef TB_STAND_IN
    wire [31:0] fpga_dq_o = 32'd0;
    wire        fpga_dq_oe = 1'b0;
`else
    wire [31:0] fpga_dq_o = dut.sdram_dq_o;
    wire        fpga_dq_oe = ~&dut.sdram_dq_oe_n;
`endif

    initial begin
        memory_clk_midway = 1'b0;
        memory_clk_late = 1'b0;
        launch_oe = 1'b0;
        return_enable = 4'd0;
        if (PIN_DELAY < 0 || BOARD_DELAY < 0 || OUT_DELAY >= 7500 || BOARD_DELAY >= 2500)
            $fatal(1, "SDRAM board delays %0d ps and %0d ps are outside the range the board model handles",
                   PIN_DELAY, BOARD_DELAY);
    end

    // Under Verilator a delayed assignment goes wrong when its source changes
    // again before it lands, so the clock takes two steps shorter than its half
    // period, and the limits above keep the other paths below their shortest pulse.
    always @(sdram_clk) memory_clk_midway <= #(OUT_DELAY / 2) sdram_clk;
    always @(memory_clk_midway) memory_clk_late <= #(OUT_DELAY - OUT_DELAY / 2) memory_clk_midway;
    assign memory_clk = OUT_DELAY == 0 ? sdram_clk : memory_clk_late;

    always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm)
        {memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_ba, memory_a, memory_dqm} <=
            #(OUT_DELAY) {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm};

    // DQ, one bus at each end
    always @(fpga_dq_o, fpga_dq_oe)
        {launch_oe, launch_dq} <= #(OUT_DELAY) {fpga_dq_oe, fpga_dq_o};

    assign memory_dq = launch_oe ? launch_dq : 32'bz;

    always @(memory_dq, sdram_low.drive_enable, sdram_high.drive_enable)
        {return_enable, return_dq} <= #(BOARD_DELAY) {sdram_high.drive_enable, sdram_low.drive_enable, memory_dq};

    assign sdram_dq[7:0] = return_enable[0] ? return_dq[7:0] : 8'bz;
    assign sdram_dq[15:8] = return_enable[1] ? return_dq[15:8] : 8'bz;
    assign sdram_dq[23:16] = return_enable[2] ? return_dq[23:16] : 8'bz;
    assign sdram_dq[31:24] = return_enable[3] ? return_dq[31:24] : 8'bz;

    sdram_x16 #(.PART(0)) sdram_low (
        .clk(memory_clk), .cke(memory_cke), .cs_n(memory_cs_n), .ras_n(memory_ras_n),
        .cas_n(memory_cas_n), .we_n(memory_we_n), .ba(memory_ba), .a(memory_a),
        .dqm(memory_dqm[1:0]), .dq(memory_dq[15:0])
    );

    sdram_x16 #(.PART(1)) sdram_high (
        .clk(memory_clk), .cke(memory_cke), .cs_n(memory_cs_n), .ras_n(memory_ras_n),
        .cas_n(memory_cas_n), .we_n(memory_we_n), .ba(memory_ba), .a(memory_a),
        .dqm(memory_dqm[3:2]), .dq(memory_dq[31:16])
    );

    // The parts see a second driver only at their own end, so read data that
    // comes back while the design already drives its pins is counted here.
    integer pin_contention;
    initial pin_contention = 0;
    always @(fpga_dq_oe, return_enable)
        if (fpga_dq_oe === 1'b1 && return_enable != 4'd0) begin
            pin_contention = pin_contention + 1;
            if (pin_contention <= DETAIL_LIMIT)
                $display("[%0.3f ns] DQ driven by the design and the SDRAM at the design's pins",
                         $realtime / 1000.0);
        end

    mdio_responder mdio_slave (.mdc(mdc), .mdio(mdio));

    // Domain resets as the units see them, in STATUS order (rx0, rx1, rx2,
    // pillar, conv, sys). A netlist has lost these names, so there they read 0
    // and frames held for a release are never sent.
`ifdef TB_STAND_IN
    wire [5:0] domain_resets = 6'd0;
`elsif NO_INCLUDES
    wire [5:0] domain_resets = 6'd0;
`else
    wire [5:0] domain_resets = {dut.shell_inst.sys_rst, dut.shell_inst.conv_rst, dut.shell_inst.pillar_rst,
                                dut.shell_inst.port2.rx_rst, dut.shell_inst.port1.rx_rst,
                                dut.shell_inst.port0.rx_rst};
`endif

    reg  [5:0]    resets_before;
    longint       release_time [0:5];

    initial begin : release_times
        integer d;
        resets_before = 6'd0;
        for (d = 0; d < 6; d = d + 1)
            release_time[d] = -1;
    end

    always @(domain_resets) begin : note_release
        integer d;
        for (d = 0; d < 6; d = d + 1)
            if (resets_before[d] && !domain_resets[d])
                release_time[d] = $time;
        resets_before = domain_resets;
    end

    // case contents
    string        stimulus_path;
    string        expected_path;
    string        latency_path;
    integer       osc_ppm;
    real          end_time;
    reg           loaded;
    integer       setup_errors;

    longint       reset_start [$];
    longint       reset_length [$];
    reg           reset_in_frame [$];

    byte unsigned expected_bytes [$];
    int           out_offset [$];
    int           out_length [$];
    int           reply_offset [$];
    int           reply_length [$];
    int           arp_port [$];
    int           arp_offset [$];
    int           out_next;
    int           maybe_offset [$];
    int           maybe_length [$];
    int           maybe_group [$];
    int           maybe_next;
    int           maybe_data;
    reg [15:0]    maybe_sequence;
    int           reply_next;
    int           arp_next [0:2];
    integer       head_frames;
    int           head0_sweep [$];
    int           head1_sweep [$];
    reg [15:0]    header_sweep [0:1];
    reg [7:0]     header_flags;

    // DEST_* as written by the case's register commands, by send time
    longint       dest_time [$];
    int           dest_address [$];
    int unsigned  dest_value [$];
    int           dest_next;
    reg [47:0]    dest_mac;
    reg [31:0]    dest_ip;
    reg [15:0]    dest_port;

    // frames held back until a domain leaves reset
    longint       held_armed [$];
    int           held_domain [$];
    int           held_port [$];
    int           held_offset [$];
    int           held_length [$];
    byte unsigned held_bytes [$];
    integer       held_sent;

    // frames on port 2 cut short by a sys reset
    reg           cut_pending;
    integer       cut_frames;
    integer       excused_errors;
    integer       phy2_errors_seen;

    // sources of register commands
    reg [47:0]    source_mac [0:7];
    reg [31:0]    source_ip [0:7];
    reg [15:0]    source_port [0:7];
    integer       sources;

    // results
    integer       passed;
    integer       failed;
    integer       skipped;
    integer       details;
    real          last_activity;
    longint       trailer_sequence [$];
    int           trailer_status [$];
    real          trailer_time [$];
    real          trailer_final_point [$];

    reg [7:0]     frame [0:MAX_FRAME - 1];
    integer       frame_length;
    reg           frame_good;

    function integer hex_digit(input byte c);
        if (c >= "0" && c <= "9")
            hex_digit = c - "0";
        else if (c >= "a" && c <= "f")
            hex_digit = c - "a" + 10;
        else
            hex_digit = -1;
    endfunction

    task setup_error(input string message);
        begin
            setup_errors = setup_errors + 1;
            $display("error: %0s", message);
        end
    endtask

    // line without comment and trailing blanks
    function string clean_line(input string line);
        integer k;
        integer stop;
        begin
            stop = line.len();
            for (k = 0; k < line.len(); k = k + 1)
                if (line[k] == "#" && stop == line.len())
                    stop = k;
            while (stop > 0 && (line[stop - 1] == " " || line[stop - 1] == "\n" ||
                                line[stop - 1] == "\r" || line[stop - 1] == "\t"))
                stop = stop - 1;
            if (stop == 0)
                clean_line = "";
            else
                clean_line = line.substr(0, stop - 1);
        end
    endfunction

    // hex field into the byte store, returns its length or -1
    function integer store_hex(input string text);
        integer k;
        integer high;
        integer low;
        begin
            store_hex = text.len() / 2;
            if (text.len() == 0 || text.len() % 2 != 0)
                store_hex = -1;
            for (k = 0; k + 1 < text.len() && store_hex >= 0; k = k + 2) begin
                high = hex_digit(text[k]);
                low = hex_digit(text[k + 1]);
                if (high < 0 || low < 0)
                    store_hex = -1;
                else
                    expected_bytes.push_back(high * 16 + low);
            end
        end
    endfunction

    task phy_byte(input integer port, input [7:0] value);
        case (port)
            0: phy0.push_byte(value);
            1: phy1.push_byte(value);
            default: phy2.push_byte(value);
        endcase
    endtask

    task phy_frame(input integer port, input longint time_ps, input integer length);
        case (port)
            0: phy0.queue_frame(time_ps, length);
            1: phy1.queue_frame(time_ps, length);
            default: phy2.queue_frame(time_ps, length);
        endcase
    endtask

    // register commands towards port 2: sources and DEST_* writes
    task note_command(input longint time_ps, input integer start);
        integer ip;
        integer udp;
        integer payload;
        integer count;
        integer k;
        reg [31:0] address;
        reg [31:0] value;
        integer source;
        reg [47:0] mac;
        reg [31:0] ip_address;
        reg [15:0] port;
        begin
            ip = start + 14;
            if (expected_bytes[start + 12] == 8'h08 && expected_bytes[start + 13] == 8'h00 &&
                expected_bytes[ip + 9] == 8'd17) begin
                udp = ip + 4 * (expected_bytes[ip] & 15);
                payload = udp + 8;
                if ({expected_bytes[udp + 2], expected_bytes[udp + 3]} == 16'd7500) begin
                    for (k = 0; k < 6; k = k + 1)
                        mac[47 - 8 * k -: 8] = expected_bytes[start + 6 + k];
                    for (k = 0; k < 4; k = k + 1)
                        ip_address[31 - 8 * k -: 8] = expected_bytes[ip + 12 + k];
                    port = {expected_bytes[udp], expected_bytes[udp + 1]};
                    source = -1;
                    for (k = 0; k < sources; k = k + 1)
                        if (source_mac[k] == mac && source_ip[k] == ip_address && source_port[k] == port)
                            source = k;
                    if (source < 0 && sources < 8) begin
                        source_mac[sources] = mac;
                        source_ip[sources] = ip_address;
                        source_port[sources] = port;
                        sources = sources + 1;
                    end

                    if (expected_bytes[payload] == 8'h02) begin
                        count = {expected_bytes[payload + 3], expected_bytes[payload + 2]};
                        address = {expected_bytes[payload + 7], expected_bytes[payload + 6],
                                   expected_bytes[payload + 5], expected_bytes[payload + 4]};
                        for (k = 0; k < count; k = k + 1) begin
                            value = {expected_bytes[payload + 11 + 4 * k], expected_bytes[payload + 10 + 4 * k],
                                     expected_bytes[payload + 9 + 4 * k], expected_bytes[payload + 8 + 4 * k]};
                            if (address + k >= 32'h10 && address + k <= 32'h13) begin
                                dest_time.push_back(time_ps);
                                dest_address.push_back(address + k);
                                dest_value.push_back(value);
                            end
                        end
                    end
                end
            end
        end
    endtask

    // sweep number of a head point packet, -1 for any other frame
    task note_head_frame(input integer port, input integer start);
        integer udp;
        integer sweep;
        begin
            head_frames = head_frames + 1;
            sweep = -1;
            udp = start + 14 + 4 * (expected_bytes[start + 14] & 15);
            if (expected_bytes[start + 12] == 8'h08 && expected_bytes[start + 13] == 8'h00 &&
                expected_bytes[start + 23] == 8'd17 &&
                {expected_bytes[udp + 2], expected_bytes[udp + 3]} == 16'd7400 &&
                expected_bytes[udp + 8] == 8'h4c)
                sweep = {expected_bytes[udp + 13], expected_bytes[udp + 12]};
            if (port == 0)
                head0_sweep.push_back(sweep);
            else
                head1_sweep.push_back(sweep);
        end
    endtask

    function integer domain_index(input string name);
        domain_index = name == "rx0" ? 0 : name == "rx1" ? 1 : name == "rx2" ? 2 :
                       name == "pillar" ? 3 : name == "conv" ? 4 : name == "sys" ? 5 : -1;
    endfunction

    task load_stimulus;
        integer fd;
        integer fields;
        integer start;
        integer length;
        integer k;
        integer value;
        integer port;
        longint time_ns;
        longint length_ns;
        string line;
        string keyword;
        string text;
        string domain;
        begin
            fd = $fopen(stimulus_path, "r");
            if (fd == 0)
                setup_error({"cannot open stimulus ", stimulus_path});
            else begin
                while ($fgets(line, fd)) begin
                    line = clean_line(line);
                    if (line.len() != 0) begin
                        fields = $sscanf(line, "%s", keyword);
                        if (keyword == "variant") begin
                            fields = $sscanf(line, "%s %s", keyword, text);
                            value = text == "highway" ? 0 : text == "surround" ? 1 : text == "highway+" ? 2 : -1;
                            if (value != VARIANT)
                                setup_error({"stimulus is for variant ", text, ", not this binary's"});
                        end else if (keyword == "osc_ppm") begin
                            fields = $sscanf(line, "%s %d", keyword, osc_ppm);
                        end else if (keyword == "rx_ppm") begin
                            fields = $sscanf(line, "%s %d %d", keyword, port, value);
                            case (port)
                                0: phy0.set_ppm(value);
                                1: phy1.set_ppm(value);
                                2: phy2.set_ppm(value);
                                default: setup_error({"bad line: ", line});
                            endcase
                        end else if (keyword == "sdram_seed") begin
                            fields = $sscanf(line, "%s %d", keyword, value);
                            sdram_low.set_seed(value);
                            sdram_high.set_seed(value);
                        end else if (keyword == "reset" || keyword == "reset_in_frame") begin
                            fields = $sscanf(line, "%s %d %d", keyword, time_ns, length_ns);
                            reset_start.push_back(time_ns * 1000);
                            reset_length.push_back(length_ns * 1000);
                            reset_in_frame.push_back(keyword == "reset_in_frame");
                        end else if (keyword == "frame") begin
                            fields = $sscanf(line, "%s %d %d %s", keyword, time_ns, port, text);
                            start = expected_bytes.size();
                            length = store_hex(text);
                            if (fields != 4 || length < 18 || port < 0 || port > 2)
                                setup_error({"bad line: ", line.substr(0, line.len() > 60 ? 59 : line.len() - 1)});
                            else begin
                                if (port == 2)
                                    note_command(time_ns * 1000, start);
                                else
                                    note_head_frame(port, start);
                                for (k = 0; k < length; k = k + 1)
                                    phy_byte(port, expected_bytes[start + k]);
                                phy_frame(port, time_ns * 1000, length);
                            end
                            while (expected_bytes.size() > start)
                                void'(expected_bytes.pop_back());
                        end else if (keyword == "frame_at_release") begin
                            fields = $sscanf(line, "%s %d %s %d %s", keyword, time_ns, domain, port, text);
                            start = expected_bytes.size();
                            length = store_hex(text);
                            value = domain_index(domain);
                            if (fields != 5 || length < 18 || port < 0 || port > 2 || value < 0)
                                setup_error({"bad line: ", line.substr(0, line.len() > 60 ? 59 : line.len() - 1)});
                            else begin
                                if (port == 2)
                                    note_command(time_ns * 1000, start);
                                else
                                    note_head_frame(port, start);
                                held_armed.push_back(time_ns * 1000);
                                held_domain.push_back(value);
                                held_port.push_back(port);
                                held_offset.push_back(held_bytes.size());
                                held_length.push_back(length);
                                for (k = 0; k < length; k = k + 1)
                                    held_bytes.push_back(expected_bytes[start + k]);
                            end
                            while (expected_bytes.size() > start)
                                void'(expected_bytes.pop_back());
                        end else if (keyword == "end") begin
                            fields = $sscanf(line, "%s %d", keyword, time_ns);
                            end_time = time_ns * 1000.0;
                        end else
                            setup_error({"bad line: ", line.substr(0, line.len() > 60 ? 59 : line.len() - 1)});
                    end
                end
                $fclose(fd);
                if (end_time <= 0.0)
                    setup_error("stimulus has no end line");
            end
        end
    endtask

    task load_expected;
        integer fd;
        integer fields;
        integer port;
        integer start;
        integer length;
        string line;
        string keyword;
        string text;
        begin
            fd = $fopen(expected_path, "r");
            if (fd == 0)
                setup_error({"cannot open expected ", expected_path});
            else begin
                while ($fgets(line, fd)) begin
                    line = clean_line(line);
                    if (line.len() != 0) begin
                        fields = $sscanf(line, "%s", keyword);
                        start = expected_bytes.size();
                        length = 0;
                        if (keyword == "out") begin
                            fields = $sscanf(line, "%s %s", keyword, text);
                            length = store_hex(text);
                            out_offset.push_back(start);
                            out_length.push_back(length);
                        end else if (keyword == "resync") begin
                            out_offset.push_back(start);
                            out_length.push_back(-1);
                        end else if (keyword == "maybe") begin
                            fields = $sscanf(line, "%s %s", keyword, text);
                            length = store_hex(text);
                            maybe_offset.push_back(start);
                            maybe_length.push_back(length);
                            maybe_group.push_back(out_offset.size() - 1);
                            if (out_offset.size() == 0 || out_length[out_offset.size() - 1] >= 0)
                                length = -1;
                        end else if (keyword == "reply") begin
                            fields = $sscanf(line, "%s %s", keyword, text);
                            length = store_hex(text);
                            reply_offset.push_back(start);
                            reply_length.push_back(length);
                        end else if (keyword == "arp") begin
                            fields = $sscanf(line, "%s %d %s", keyword, port, text);
                            length = store_hex(text);
                            if (fields != 3 || port < 0 || port > 2 || length != 28)
                                length = -1;
                            arp_port.push_back(port);
                            arp_offset.push_back(start);
                        end else
                            length = -1;
                        if (length < 0)
                            setup_error({"bad line: ", line.substr(0, line.len() > 60 ? 59 : line.len() - 1)});
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    // case loading and clocks
    initial begin : startup
        real half;
        real next_edge;

        clk25 = 1'b0;
        rst_n = 1'b1;
        loaded = 1'b0;
        setup_errors = 0;
        osc_ppm = 0;
        end_time = 0.0;
        out_next = 0;
        maybe_next = 0;
        maybe_data = 0;
        maybe_sequence = 16'd0;
        reply_next = 0;
        arp_next[0] = 0;
        arp_next[1] = 0;
        arp_next[2] = 0;
        head_frames = 0;
        dest_next = 0;
        dest_mac = 48'd0;
        dest_ip = 32'd0;
        dest_port = 16'd0;
        sources = 0;
        header_sweep[0] = 16'd0;
        header_sweep[1] = 16'd0;
        header_flags = 8'h0c;
        held_sent = 0;
        cut_pending = 1'b0;
        cut_frames = 0;
        excused_errors = 0;
        phy2_errors_seen = 0;
        passed = 0;
        failed = 0;
        skipped = 0;
        details = 0;
        last_activity = 0.0;

        if (!$value$plusargs("stimulus=%s", stimulus_path))
            setup_error("no +stimulus=<file>");
        if (!$value$plusargs("expected=%s", expected_path))
            setup_error("no +expected=<file>");
        if (!$value$plusargs("latency=%s", latency_path))
            latency_path = "";
        if (setup_errors == 0) begin
            load_stimulus();
            load_expected();
        end
        if (setup_errors != 0)
            finish_run();
        $display("case: %0d head frames, %0d out, %0d reply, %0d arp expected",
                 head_frames, out_offset.size(), reply_offset.size(), arp_port.size());
        $display("clock periods: oscillator %0.4f ns, PHY receive %0.4f %0.4f %0.4f ns",
                 40.0 / (1.0 + osc_ppm * 1.0e-6), phy0.quarter * 0.004, phy1.quarter * 0.004, phy2.quarter * 0.004);
        loaded = 1'b1;
        phy0.start();
        phy1.start();
        phy2.start();

        half = 20000.0 / (1.0 + osc_ppm * 1.0e-6);
        next_edge = 0.0;
        forever begin
            next_edge = next_edge + half;
            #(next_edge - $realtime);
            clk25 = ~clk25;
        end
    end

    initial begin : board_reset
        wait (loaded);
        while (reset_start.size() > 0) begin
            if (reset_start[0] > $time)
                #(reset_start[0] - $time);

            // land in the middle of a frame that is leaving port 2
            if (reset_in_frame[0]) begin
                wait (phy2.in_frame === 1'b1);
                #(200000);
                $display("[%0.3f ns] reset pin pulled while port 2 sends a frame", $realtime / 1000.0);
            end

            rst_n = 1'b0;
            #(reset_length[0]);
            rst_n = 1'b1;
            void'(reset_start.pop_front());
            void'(reset_length.pop_front());
            void'(reset_in_frame.pop_front());
        end
    end

    // A held frame goes out in the first receive cycle after its domain, and
    // the port's own receive side, have left a reset asserted after its time.
    function integer phy_busy(input integer port);
        integer k;
        integer queued;
        begin
            queued = 0;
            case (port)
                0: begin
                    for (k = 0; k < phy0.frame_length.size(); k = k + 1)
                        queued = queued + phy0.frame_length[k];
                    phy_busy = phy0.frame_bytes.size() != queued;
                end
                1: begin
                    for (k = 0; k < phy1.frame_length.size(); k = k + 1)
                        queued = queued + phy1.frame_length[k];
                    phy_busy = phy1.frame_bytes.size() != queued;
                end
                default: begin
                    for (k = 0; k < phy2.frame_length.size(); k = k + 1)
                        queued = queued + phy2.frame_length[k];
                    phy_busy = phy2.frame_bytes.size() != queued;
                end
            endcase
        end
    endfunction

    task send_held(input integer index);
        integer k;
        integer first;
        begin
            first = held_offset[index];
            case (held_port[index])
                0: begin
                    for (k = held_length[index] - 1; k >= 0; k = k - 1)
                        phy0.frame_bytes.push_front(held_bytes[first + k]);
                    phy0.frame_length.push_front(held_length[index]);
                    phy0.frame_time.push_front($time);
                end
                1: begin
                    for (k = held_length[index] - 1; k >= 0; k = k - 1)
                        phy1.frame_bytes.push_front(held_bytes[first + k]);
                    phy1.frame_length.push_front(held_length[index]);
                    phy1.frame_time.push_front($time);
                end
                default: begin
                    for (k = held_length[index] - 1; k >= 0; k = k - 1)
                        phy2.frame_bytes.push_front(held_bytes[first + k]);
                    phy2.frame_length.push_front(held_length[index]);
                    phy2.frame_time.push_front($time);
                end
            endcase
            held_sent = held_sent + 1;
            $display("[%0.3f ns] frame held for the release of domain %0d sent on port %0d",
                     $realtime / 1000.0, held_domain[index], held_port[index]);
        end
    endtask

    initial begin : release_sender
        integer index;
        integer domain;
        integer port;
        reg     asserted;
        wait (loaded);
        for (index = 0; index < held_armed.size(); index = index + 1) begin
            domain = held_domain[index];
            port = held_port[index];
            if (held_armed[index] > $time)
                #(held_armed[index] - $time);
            asserted = domain_resets[domain] || release_time[domain] >= held_armed[index];
            while (!asserted || domain_resets[domain] || domain_resets[port]) begin
                @(domain_resets);
                if (domain_resets[domain])
                    asserted = 1'b1;
            end

            // A frame held for the same release may follow in this time step,
            // before note_release has run.
            if (release_time[domain] < held_armed[index])
                release_time[domain] = $time;
            while (phy_busy(port))
                #(1000);
            send_held(index);
        end
    end

    always @(negedge rst_n or posedge domain_resets[5])
        if (phy2.in_frame)
            cut_pending = 1'b1;

    // end of run
    initial begin : supervisor
        integer pending;
        wait (loaded);
        forever begin
            #(1000000);
            pending = phy0.frames_pending() + phy1.frames_pending() + phy2.frames_pending() +
                      held_armed.size() - held_sent;
            if (out_remaining() == 0 && reply_next == reply_offset.size() && arp_remaining() == 0 &&
                pending == 0 && $realtime - last_activity >= GRACE && !$test$plusargs("run_to_end"))
                finish_run();
            if ($realtime >= end_time) begin
                $display("end time %0.0f ns reached", end_time / 1000.0);
                finish_run();
            end
            if ($test$plusargs("progress") && $time % 64'd1000000000 == 0) begin
                $display("[%0.3f ms] %0d passed, %0d failed so far", $realtime / 1.0e9, passed, failed);
                $fflush();
            end
        end
    end

    function integer out_remaining;
        integer k;
        begin
            out_remaining = 0;
            for (k = out_next; k < out_offset.size(); k = k + 1)
                if (out_length[k] >= 0)
                    out_remaining = out_remaining + 1;
        end
    endfunction

    function integer arp_remaining;
        integer k;
        begin
            arp_remaining = 0;
            for (k = 0; k < arp_port.size(); k = k + 1)
                if (k >= arp_next[arp_port[k]])
                    arp_remaining = arp_remaining + 1;
        end
    endfunction

    task fail(input string message);
        begin
            failed = failed + 1;
            details = details + 1;
            if (details <= DETAIL_LIMIT) begin
                $display("[%0.3f ns] FAIL %0s", $realtime / 1000.0, message);
                $fflush();
            end
            else if (details == DETAIL_LIMIT + 1)
                $display("further failures not shown");
        end
    endtask

    task fetch_frame(input integer port);
        integer k;
        begin
            case (port)
                0: begin
                    frame_length = phy0.rx_length;
                    frame_good = phy0.rx_good;
                    for (k = 0; k < frame_length; k = k + 1)
                        frame[k] = phy0.rx_frame[k];
                end
                1: begin
                    frame_length = phy1.rx_length;
                    frame_good = phy1.rx_good;
                    for (k = 0; k < frame_length; k = k + 1)
                        frame[k] = phy1.rx_frame[k];
                end
                default: begin
                    frame_length = phy2.rx_length;
                    frame_good = phy2.rx_good;
                    for (k = 0; k < frame_length; k = k + 1)
                        frame[k] = phy2.rx_frame[k];
                end
            endcase
            last_activity = $realtime;
        end
    endtask

    function [47:0] frame_mac(input integer start);
        integer k;
        for (k = 0; k < 6; k = k + 1)
            frame_mac[47 - 8 * k -: 8] = frame[start + k];
    endfunction

    function [31:0] frame_word(input integer start);
        frame_word = {frame[start], frame[start + 1], frame[start + 2], frame[start + 3]};
    endfunction

    // first differing byte of a payload against an expected entry, -1 when equal
    function integer compare_payload(input integer start, input integer length,
                                     input integer offset, input integer expected_length);
        integer k;
        begin
            compare_payload = -1;
            if (length != expected_length)
                compare_payload = length < expected_length ? length : expected_length;
            for (k = 0; k < length && k < expected_length && compare_payload < 0; k = k + 1)
                if (frame[start + k] != expected_bytes[offset + k])
                    compare_payload = k;
        end
    endfunction

    task report_mismatch(input string stream, input integer index, input integer start,
                         input integer length, input integer offset, input integer expected_length,
                         input integer position);
        string message;
        begin
            if (position < length && position < expected_length)
                $sformat(message, "%0s payload %0d differs at byte %0d: got %02x, expected %02x (length %0d, expected %0d)",
                         stream, index, position, frame[start + position], expected_bytes[offset + position],
                         length, expected_length);
            else
                $sformat(message, "%0s payload %0d has length %0d, expected %0d",
                         stream, index, length, expected_length);
            fail(message);
        end
    endtask

    task apply_dest_writes;
        reg [31:0] value;
        while (dest_next < dest_time.size() && dest_time[dest_next] <= $time) begin
            value = dest_value[dest_next];
            case (dest_address[dest_next])
                32'h10: dest_mac[47:32] = value[15:0];
                32'h11: dest_mac[31:0] = value;
                32'h12: dest_ip = value;
                default: dest_port = value[15:0];
            endcase
            dest_next = dest_next + 1;
        end
    endtask

    task check_arp(input integer port);
        integer index;
        integer position;
        begin
            index = arp_next[port];
            while (index < arp_port.size() && arp_port[index] != port)
                index = index + 1;
            if (frame_mac(6) != {40'h024c420000, port[7:0]})
                fail($sformatf("port %0d ARP reply from source MAC %012x", port, frame_mac(6)));
            else if (frame_mac(0) != frame_mac(14 + 18))
                fail($sformatf("port %0d ARP reply to %012x, target hardware address %012x",
                               port, frame_mac(0), frame_mac(14 + 18)));
            else if (index >= arp_port.size())
                fail($sformatf("port %0d ARP reply with none expected", port));
            else begin
                position = compare_payload(14, 28, arp_offset[index], 28);
                if (position >= 0)
                    report_mismatch($sformatf("port %0d arp", port), index, 14, 28, arp_offset[index], 28, position);
                else
                    passed = passed + 1;
            end
            if (index < arp_port.size())
                arp_next[port] = index + 1;
        end
    endtask

    task check_udp(input integer port);
        integer total;
        integer udp_length;
        integer payload_length;
        integer k;
        integer position;
        integer index;
        integer source;
        reg [31:0] sum;
        reg [15:0] source_udp;
        reg [15:0] dest_udp;
        reg        header_ok;
        begin
            header_ok = 1'b1;
            total = {frame[16], frame[17]};
            sum = 0;
            for (k = 14; k < 34; k = k + 2)
                sum = sum + {frame[k], frame[k + 1]};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            udp_length = {frame[38], frame[39]};
            source_udp = {frame[34], frame[35]};
            dest_udp = {frame[36], frame[37]};
            payload_length = udp_length - 8;
            apply_dest_writes();

            if (frame[14] != 8'h45 || frame[15] != 8'h00 || {frame[18], frame[19]} != 16'h0000 ||
                {frame[20], frame[21]} != 16'h4000 || frame[22] != 8'd64 || frame[23] != 8'd17) begin
                fail($sformatf("port %0d IPv4 header fields %02x %02x id %02x%02x flags %02x%02x ttl %0d protocol %0d",
                               port, frame[14], frame[15], frame[18], frame[19], frame[20], frame[21],
                               frame[22], frame[23]));
                header_ok = 1'b0;
            end else if (sum[15:0] != 16'hffff) begin
                fail($sformatf("port %0d IPv4 header checksum wrong", port));
                header_ok = 1'b0;
            end else if (frame_word(26) != {8'd192, 8'd168, 8'd10, 8'd10 + port[7:0]}) begin
                fail($sformatf("port %0d source IP %08x", port, frame_word(26)));
                header_ok = 1'b0;
            end else if (total < 28 || 14 + total > frame_length || udp_length != total - 20) begin
                fail($sformatf("port %0d lengths: frame %0d, IPv4 %0d, UDP %0d", port, frame_length, total, udp_length));
                header_ok = 1'b0;
            end else if ({frame[40], frame[41]} != 16'h0000) begin
                fail($sformatf("port %0d UDP checksum is not 0", port));
                header_ok = 1'b0;
            end

            if (!header_ok) begin
                // the payload still takes its place in the stream
                if (source_udp == 16'd7401 && out_next < out_offset.size() && out_length[out_next] >= 0)
                    out_next = out_next + 1;
                else if (source_udp == 16'd7500 && reply_next < reply_offset.size())
                    reply_next = reply_next + 1;
            end else if (port != 2) begin
                fail($sformatf("port %0d sent a UDP datagram", port));
            end else if (source_udp == 16'd7401) begin
                if (frame_mac(0) != dest_mac || frame_word(30) != dest_ip || dest_udp != dest_port)
                    fail($sformatf("output sent to %012x %08x:%0d, DEST is %012x %08x:%0d",
                                   frame_mac(0), frame_word(30), dest_udp, dest_mac, dest_ip, dest_port));
                else
                    check_out(payload_length);
            end else if (source_udp == 16'd7500) begin
                source = -1;
                for (k = 0; k < sources; k = k + 1)
                    if (frame_mac(0) == source_mac[k] && frame_word(30) == source_ip[k] && dest_udp == source_port[k])
                        source = k;
                index = reply_next;
                if (source < 0)
                    fail($sformatf("reply sent to %012x %08x:%0d, which sent no command",
                                   frame_mac(0), frame_word(30), dest_udp));
                else if (index >= reply_offset.size())
                    fail("reply with none expected");
                else begin
                    position = compare_payload(42, payload_length, reply_offset[index], reply_length[index]);
                    if (position >= 0)
                        report_mismatch("reply", index, 42, payload_length, reply_offset[index],
                                        reply_length[index], position);
                    else
                        passed = passed + 1;
                end
                if (index < reply_offset.size())
                    reply_next = index + 1;
            end else begin
                fail($sformatf("port 2 datagram from UDP port %0d", source_udp));
            end
        end
    endtask

    task check_out(input integer payload_length);
        integer position;
        integer index;
        begin
            index = out_next;
            if (index < out_offset.size() && out_length[index] < 0) begin
                // resync: take payloads of the cut sweeps until one equals the line after it
                if (index + 1 < out_offset.size() &&
                    compare_payload(42, payload_length, out_offset[index + 1], out_length[index + 1]) < 0) begin
                    passed = passed + 1;
                    out_next = index + 2;
                    note_sweep(payload_length);
                end else if (cut_sweep_payload(index, payload_length))
                    skipped = skipped + 1;
                else
                    fail($sformatf("output payload of %0d bytes, type %0d, while resynchronizing is no part of a cut sweep",
                                   payload_length, frame[42]));
            end else if (index >= out_offset.size()) begin
                fail($sformatf("output payload of %0d bytes with none expected", payload_length));
            end else begin
                position = compare_payload(42, payload_length, out_offset[index], out_length[index]);
                if (position >= 0)
                    report_mismatch("out", index, 42, payload_length, out_offset[index], out_length[index], position);
                else
                    passed = passed + 1;
                out_next = index + 1;
                note_sweep(payload_length);
            end
        end
    endtask

    // A sweep cut by a reset may send any prefix of its payloads, then an abort
    // trailer or nothing, and the sweeps after it start with their headers.
    function reg cut_sweep_payload(input integer group, input integer length);
        integer k;
        integer j;
        begin
            cut_sweep_payload = 1'b0;
            k = maybe_next;
            while (k < maybe_offset.size() && maybe_group[k] < group)
                k = k + 1;
            if (k < maybe_offset.size() && maybe_group[k] == group &&
                compare_payload(42, length, maybe_offset[k], maybe_length[k]) < 0) begin
                cut_sweep_payload = 1'b1;
                maybe_next = k + 1;
            end else if (length == 8 && frame[42] == 8'h03 && frame[43] == 8'h01 &&
                         {frame[45], frame[44]} == maybe_sequence &&
                         {frame[49], frame[48], frame[47], frame[46]} == maybe_data) begin
                cut_sweep_payload = 1'b1;
                while (k < maybe_offset.size() && maybe_group[k] == group && expected_bytes[maybe_offset[k]] != 8'h01)
                    k = k + 1;
                maybe_next = k;
            end else begin
                for (j = k; j < maybe_offset.size() && maybe_group[j] == group && !cut_sweep_payload; j = j + 1)
                    if (expected_bytes[maybe_offset[j]] == 8'h01 &&
                        compare_payload(42, length, maybe_offset[j], maybe_length[j]) < 0) begin
                        cut_sweep_payload = 1'b1;
                        maybe_next = j + 1;
                    end
            end
            if (cut_sweep_payload && frame[42] == 8'h01) begin
                maybe_sequence = {frame[45], frame[44]};
                maybe_data = 0;
            end else if (cut_sweep_payload && frame[42] == 8'h02)
                maybe_data = maybe_data + 1;
        end
    endfunction

    // end of the last frame sent so far on a head port with this sweep number
    function real final_point(input integer port, input integer sweep);
        integer k;
        begin
            final_point = -1.0;
            if (port == 0) begin
                for (k = 0; k < phy0.frame_end.size() && k < head0_sweep.size(); k = k + 1)
                    if (head0_sweep[k] == sweep && phy0.frame_end[k] > final_point)
                        final_point = phy0.frame_end[k];
            end else begin
                for (k = 0; k < phy1.frame_end.size() && k < head1_sweep.size(); k = k + 1)
                    if (head1_sweep[k] == sweep && phy1.frame_end[k] > final_point)
                        final_point = phy1.frame_end[k];
            end
        end
    endfunction

    task note_sweep(input integer payload_length);
        real point;
        real latest;
        begin
            if (payload_length >= 64 && frame[42] == 8'h01) begin
                header_flags = frame[46];
                header_sweep[0] = {frame[53], frame[52]};
                header_sweep[1] = {frame[55], frame[54]};
            end
            if (payload_length == 8 && frame[42] == 8'h03) begin
                latest = -1.0;
                if (!header_flags[2]) begin
                    point = final_point(0, header_sweep[0]);
                    if (point > latest)
                        latest = point;
                end
                if (!header_flags[3]) begin
                    point = final_point(1, header_sweep[1]);
                    if (point > latest)
                        latest = point;
                end
                trailer_sequence.push_back({frame[45], frame[44]});
                trailer_status.push_back(frame[43]);
                trailer_time.push_back($realtime);
                trailer_final_point.push_back(latest);
            end
        end
    endtask

    task check_frame(input integer port);
        begin
            fetch_frame(port);
            if (port == 2 && cut_pending && !frame_good) begin
                cut_frames = cut_frames + 1;
                excused_errors = excused_errors + phy2.errors - phy2_errors_seen;
                $display("[%0.3f ns] port 2 frame cut by a sys reset, %0d bytes", $realtime / 1000.0, frame_length);
            end else if (!frame_good)
                fail($sformatf("port %0d frame damaged on the wire", port));
            else if (frame_length < 14)
                fail($sformatf("port %0d runt frame", port));
            else if (frame_mac(6) != {40'h024c420000, port[7:0]})
                fail($sformatf("port %0d frame from source MAC %012x", port, frame_mac(6)));
            else if (frame[12] == 8'h08 && frame[13] == 8'h06 && frame_length >= 42)
                check_arp(port);
            else if (frame[12] == 8'h08 && frame[13] == 8'h00 && frame_length >= 42)
                check_udp(port);
            else
                fail($sformatf("port %0d frame of type %02x%02x", port, frame[12], frame[13]));
            if (port == 2) begin
                cut_pending = 1'b0;
                phy2_errors_seen = phy2.errors;
            end
        end
    endtask

    always @(phy0.frame_done) check_frame(0);
    always @(phy1.frame_done) check_frame(1);
    always @(phy2.frame_done) check_frame(2);

    task write_latency;
        integer fd;
        integer k;
        real final_head;
        begin
            final_head = phy0.last_frame_end > phy1.last_frame_end ? phy0.last_frame_end : phy1.last_frame_end;
            if (latency_path != "") begin
                fd = $fopen(latency_path, "w");
                if (fd == 0)
                    setup_error({"cannot write ", latency_path});
                else begin
                    $fdisplay(fd, "# final head frame of the case ends at %0.0f ns", final_head / 1000.0);
                    $fdisplay(fd, "# sweep status trailer_ns from_final_head_frame_ns from_own_final_point_ns");
                    for (k = 0; k < trailer_time.size(); k = k + 1)
                        if (trailer_final_point[k] < 0.0)
                            $fdisplay(fd, "%0d %0d %0.0f %0.0f -", trailer_sequence[k], trailer_status[k],
                                      trailer_time[k] / 1000.0, (trailer_time[k] - final_head) / 1000.0);
                        else
                            $fdisplay(fd, "%0d %0d %0.0f %0.0f %0.0f", trailer_sequence[k], trailer_status[k],
                                      trailer_time[k] / 1000.0, (trailer_time[k] - final_head) / 1000.0,
                                      (trailer_time[k] - trailer_final_point[k]) / 1000.0);
                    $fclose(fd);
                end
            end
        end
    endtask

    task finish_run;
        integer missing;
        integer model_errors;
        begin
            write_latency();
            missing = out_remaining() + reply_offset.size() - reply_next + arp_remaining();
            if (missing > 0)
                $display("missing: %0d out, %0d reply, %0d arp", out_remaining(),
                         reply_offset.size() - reply_next, arp_remaining());
            if (skipped > 0)
                $display("took %0d output payloads of cut sweeps while resynchronizing", skipped);
            $display("frames into ports 0 to 2: %0d %0d %0d, out of ports 0 to 2: %0d %0d %0d",
                     phy0.frames_sent, phy1.frames_sent, phy2.frames_sent,
                     phy0.frames_received, phy1.frames_received, phy2.frames_received);
            $display("sdram: %0s, %0d refreshes", sdram_low.initialized() ? "initialized" : "never initialized",
                     sdram_low.refreshes);
            model_errors = phy0.errors + phy1.errors + phy2.errors - excused_errors +
                           sdram_low.violations + sdram_high.violations + pin_contention;
            if (cut_frames > 0)
                $display("%0d frames on port 2 cut by a sys reset", cut_frames);
            if (held_sent < held_armed.size()) begin
                $display("FAIL %0d frames held for a reset release never sent", held_armed.size() - held_sent);
                missing = missing + held_armed.size() - held_sent;
            end
            if (model_errors > 0)
                $display("model checks: %0d PHY errors, %0d SDRAM violations, %0d DQ contentions at the design's pins",
                         phy0.errors + phy1.errors + phy2.errors - excused_errors,
                         sdram_low.violations + sdram_high.violations,
                         pin_contention);
            if (setup_errors > 0)
                $display("%0d errors in the case files", setup_errors);
            failed = failed + missing + model_errors + setup_errors;
            $display("simulated %0.3f ms", $realtime / 1.0e9);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "testbench failed");
            $finish;
        end
    endtask

endmodule

`default_nettype wire
