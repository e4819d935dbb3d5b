// gige_port against a PHY model off the sys clock (+rx_ppm=N, 150 by default), a transmit decoder and a loopback
`timescale 1ns/1fs
`default_nettype none

module tb_gige_port #(
    parameter RX_OUTPUT_SKID = 0
);

    localparam real SYS_PERIOD = 8.0;
    real rx_period = 8.0 * (1.0 - 150.0e-6);
    localparam [47:0] LOCAL_MAC = 48'h02_4C_42_00_00_01;
    localparam [31:0] LOCAL_IP = 32'hC0_A8_0A_0B;
    localparam [15:0] PORT = 16'd7400;
    localparam [47:0] PEER_MAC = 48'h02_00_00_00_01_01;
    localparam [31:0] PEER_IP = 32'hC0_A8_0A_65;

    typedef byte unsigned bytes_t[$];

    // clocks
    logic sys_clk = 0;
    logic sys_clk90 = 0;
    logic sys_rst = 1;
    logic rx_arst = 1;

    always #(SYS_PERIOD / 2) sys_clk = ~sys_clk;
    initial begin
        #(SYS_PERIOD / 4);
        forever #(SYS_PERIOD / 2) sys_clk90 = ~sys_clk90;
    end

    // PHY model pins and loopback
    logic       loopback = 0;
    logic       phy_rxc = 0;
    logic       phy_rx_ctl = 0;
    logic [3:0] phy_rxd = 0;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        rgmii_rxc = loopback ? rgmii_txc : phy_rxc;
    wire        rgmii_rx_ctl = loopback ? rgmii_tx_ctl : phy_rx_ctl;
    wire [3:0]  rgmii_rxd = loopback ? rgmii_txd : phy_rxd;

    // DUT
    logic        rx_ready = 1;
    wire         rx_valid;
    wire  [31:0] rx_data;
    wire         rx_last;
    wire  [10:0] rx_len;
    wire  [47:0] rx_src_mac;
    wire  [31:0] rx_src_ip;
    wire  [15:0] rx_src_port;
    logic        tx_valid = 0;
    wire         tx_ready;
    logic [31:0] tx_data = 0;
    logic        tx_last = 0;
    logic [10:0] tx_len = 0;
    logic [47:0] tx_dst_mac = 0;
    logic [31:0] tx_dst_ip = 0;
    logic [15:0] tx_dst_port = 0;
    logic [15:0] tx_src_port = 0;
    wire         rx_good;
    wire         rx_error;
    wire         rx_overflow;
    wire         link_up;

    gige_port #(.RX_UDP_PORT(PORT), .RX_OUTPUT_SKID(RX_OUTPUT_SKID)) dut (
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .rx_arst(rx_arst), .sys_clk(sys_clk), .sys_clk90(sys_clk90), .sys_rst(sys_rst),
        .local_mac(LOCAL_MAC), .local_ip(LOCAL_IP),
        .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data), .rx_last(rx_last),
        .rx_len(rx_len), .rx_src_mac(rx_src_mac), .rx_src_ip(rx_src_ip), .rx_src_port(rx_src_port),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
        .tx_len(tx_len), .tx_dst_mac(tx_dst_mac), .tx_dst_ip(tx_dst_ip),
        .tx_dst_port(tx_dst_port), .tx_src_port(tx_src_port),
        .rx_good(rx_good), .rx_error(rx_error), .rx_overflow(rx_overflow), .link_up(link_up)
    );

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) passed++;
        else begin
            failed++;
            $display("%t FAIL %s", $realtime, what);
        end
    endfunction

    // frame building
    function automatic bit [31:0] crc32(input bytes_t data);
        bit [31:0] crc = 32'hFFFF_FFFF;
        foreach (data[i]) begin
            crc ^= {24'd0, data[i]};
            for (int k = 0; k < 8; k++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic void put16(ref bytes_t data, input bit [15:0] value);
        data.push_back(value[15:8]);
        data.push_back(value[7:0]);
    endfunction

    function automatic void put32(ref bytes_t data, input bit [31:0] value);
        put16(data, value[31:16]);
        put16(data, value[15:0]);
    endfunction

    function automatic void put48(ref bytes_t data, input bit [47:0] value);
        put16(data, value[47:32]);
        put32(data, value[31:0]);
    endfunction

    function automatic bit [15:0] ip_checksum(input bytes_t data, input int first);
        bit [31:0] sum = 0;
        for (int i = 0; i < 20; i += 2)
            sum += {data[first + i], data[first + i + 1]};
        sum = sum[15:0] + sum[31:16];
        sum = sum[15:0] + sum[31:16];
        return ~sum[15:0];
    endfunction

    function automatic void add_fcs(ref bytes_t frame, input bit pad = 1);
        bit [31:0] fcs;
        while (pad && frame.size() < 60)
            frame.push_back(8'h00);
        fcs = crc32(frame);
        for (int i = 0; i < 4; i++)
            frame.push_back(fcs[8 * i +: 8]);
    endfunction

    // Ethernet, IPv4 and UDP around a payload, before padding and FCS
    function automatic bytes_t udp_frame(input bit [47:0] dst_mac, input bit [47:0] src_mac,
                                         input bit [31:0] src_ip, input bit [31:0] dst_ip,
                                         input bit [15:0] src_port, input bit [15:0] dst_port,
                                         input bytes_t payload);
        bytes_t frame;
        bit [15:0] csum;
        put48(frame, dst_mac);
        put48(frame, src_mac);
        put16(frame, 16'h0800);
        put16(frame, 16'h4500);
        put16(frame, 16'(payload.size() + 28));
        put16(frame, 16'h0000);
        put16(frame, 16'h4000);
        put16(frame, 16'h4011);
        put16(frame, 16'h0000);
        put32(frame, src_ip);
        put32(frame, dst_ip);
        csum = ip_checksum(frame, 14);
        frame[24] = csum[15:8];
        frame[25] = csum[7:0];
        put16(frame, src_port);
        put16(frame, dst_port);
        put16(frame, 16'(payload.size() + 8));
        put16(frame, 16'h0000);
        foreach (payload[i])
            frame.push_back(payload[i]);
        return frame;
    endfunction

    function automatic bytes_t arp_frame(input bit [47:0] dst_mac, input bit [15:0] oper,
                                         input bit [47:0] sha, input bit [31:0] spa,
                                         input bit [47:0] tha, input bit [31:0] tpa);
        bytes_t frame;
        put48(frame, dst_mac);
        put48(frame, sha);
        put16(frame, 16'h0806);
        put16(frame, 16'h0001);
        put16(frame, 16'h0800);
        put16(frame, 16'h0604);
        put16(frame, oper);
        put48(frame, sha);
        put32(frame, spa);
        put48(frame, tha);
        put32(frame, tpa);
        return frame;
    endfunction

    function automatic bytes_t random_payload(input int length);
        bytes_t data;
        for (int i = 0; i < length; i++)
            data.push_back(8'($urandom));
        return data;
    endfunction

    // PHY model: one byte per RXC cycle, in-band status between frames
    typedef struct packed { bit dv; bit er; bit [7:0] data; } rx_symbol_t;
    rx_symbol_t phy_queue[$];
    logic [3:0] inband_status = 4'b1101;
    bit         rxc_stopped = 0;

    initial begin
        rx_symbol_t symbol;
        int ppm;
        if ($value$plusargs("rx_ppm=%d", ppm)) rx_period = 8.0 * (1.0 - real'(ppm) * 1.0e-6);
        #3.1;
        forever begin
            while (rxc_stopped) #(rx_period);
            if (phy_queue.size() != 0) symbol = phy_queue.pop_front();
            else symbol = '{dv: 1'b0, er: 1'b0, data: {inband_status, inband_status}};
            phy_rxd = symbol.data[3:0];
            phy_rx_ctl = symbol.dv;
            #(rx_period / 4) phy_rxc = 1;
            #(rx_period / 4);
            phy_rxd = symbol.data[7:4];
            phy_rx_ctl = symbol.dv ^ symbol.er;
            #(rx_period / 4) phy_rxc = 0;
            #(rx_period / 4);
        end
    end

    // preamble, SFD, the frame, then the minimum gap
    task automatic phy_send(input bytes_t frame, input int error_at = -1);
        for (int i = 0; i < 7; i++)
            phy_queue.push_back('{dv: 1'b1, er: 1'b0, data: 8'h55});
        phy_queue.push_back('{dv: 1'b1, er: 1'b0, data: 8'hD5});
        foreach (frame[i])
            phy_queue.push_back('{dv: 1'b1, er: (i == error_at), data: frame[i]});
        for (int i = 0; i < 12; i++)
            phy_queue.push_back('{dv: 1'b0, er: 1'b0, data: 8'h00});
    endtask

    task automatic phy_drain;
        while (phy_queue.size() != 0)
            @(posedge sys_clk);
        repeat (200) @(posedge sys_clk);
    endtask

    // receive side scoreboard
    typedef struct {
        bytes_t payload;
        bit [47:0] mac;
        bit [31:0] ip;
        bit [15:0] port;
    } datagram_t;

    datagram_t expected_rx[$];
    bytes_t    current_rx;
    int        delivered = 0;
    int        good_events = 0;
    int        error_events = 0;
    int        overflow_events = 0;
    int        ready_percent = 100;
    bit        verbose = 0;

    initial verbose = $test$plusargs("verbose");

    always @(posedge sys_clk) begin
        rx_ready <= ($urandom_range(1, 100) <= ready_percent);
        if (rx_good) good_events++;
        if (rx_error) error_events++;
        if (rx_overflow) overflow_events++;
        if (rx_valid && rx_ready) begin
            for (int i = 0; i < 4; i++)
                current_rx.push_back(rx_data[8 * i +: 8]);
            if (rx_last) begin
                datagram_t want;
                delivered++;
                if (expected_rx.size() == 0) begin
                    check(0, "unexpected datagram delivered");
                end else begin
                    bit same;
                    want = expected_rx.pop_front();
                    same = (rx_len == 11'(want.payload.size())) &&
                           (current_rx.size() == ((want.payload.size() + 3) / 4) * 4 ||
                            (want.payload.size() == 0 && current_rx.size() == 4));
                    for (int i = 0; i < current_rx.size(); i++)
                        if (current_rx[i] != ((i < want.payload.size()) ? want.payload[i] : 8'h00))
                            same = 0;
                    check(same, $sformatf("payload of %0d bytes (got len %0d, %0d bytes)",
                                          want.payload.size(), rx_len, current_rx.size()));
                    // a port with the output skid leaves its source fields unused
                    if (!RX_OUTPUT_SKID)
                        check(rx_src_mac == want.mac && rx_src_ip == want.ip && rx_src_port == want.port,
                              "source address fields");
                end
                if (verbose) $display("%t delivered %0d bytes from port %0d", $realtime, rx_len, rx_src_port);
                current_rx.delete();
            end
        end
    end

    // nothing is offered or taken while sys is in reset
    int reset_leaks = 0;

    always @(posedge sys_clk)
        if (sys_rst && (rx_valid || tx_ready)) reset_leaks++;

    // transmit decoder: low nibble at the TXC rising edge, high nibble at the falling edge
    bytes_t    tx_frames[$];
    bytes_t    tx_current;
    logic [3:0] tx_low;
    logic       tx_en_low;
    int         idle_bytes = 100;
    int         gap_violations = 0;
    int         preamble_errors = 0;
    bit         in_tx_frame = 0;

    always @(posedge rgmii_txc) begin
        tx_low <= rgmii_txd;
        tx_en_low <= rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        if (tx_en_low) begin
            if (!in_tx_frame && idle_bytes < 12) begin
                gap_violations++;
                if (verbose) $display("%t gap of %0d bytes", $realtime, idle_bytes);
            end
            in_tx_frame = 1;
            tx_current.push_back({rgmii_txd, tx_low});
            idle_bytes = 0;
        end else begin
            if (in_tx_frame) begin
                bit good_preamble;
                good_preamble = (tx_current.size() > 8) && (tx_current[7] == 8'hD5);
                for (int i = 0; i < 7 && good_preamble; i++)
                    if (tx_current[i] != 8'h55) good_preamble = 0;
                if (!good_preamble) begin
                    preamble_errors++;
                    if (verbose) $display("%t bad preamble, %0d bytes: %p", $realtime, tx_current.size(), tx_current[0:9]);
                end
                if (tx_current.size() > 8) tx_current = tx_current[8:$];
                tx_frames.push_back(tx_current);
                tx_current.delete();
            end
            in_tx_frame = 0;
            idle_bytes++;
        end
    end

    // transmit source with random idle cycles
    int tx_gap_percent = 30;

    // driven on the falling edge, so the DUT sees every change at the next rising edge
    task automatic send_datagram(input bytes_t payload, input bit [47:0] mac, input bit [31:0] ip,
                                 input bit [15:0] dst_port, input bit [15:0] src_port);
        int words = (payload.size() + 3) / 4;
        bit accepted;
        if (words == 0) words = 1;
        for (int w = 0; w < words; w++) begin
            bit [31:0] value = 0;
            for (int i = 0; i < 4; i++)
                if (4 * w + i < payload.size()) value[8 * i +: 8] = payload[4 * w + i];
            @(negedge sys_clk);
            while ($urandom_range(1, 100) <= tx_gap_percent) @(negedge sys_clk);
            tx_valid = 1;
            tx_data = value;
            tx_last = (w == words - 1);
            tx_len = 11'(payload.size());
            tx_dst_mac = mac;
            tx_dst_ip = ip;
            tx_dst_port = dst_port;
            tx_src_port = src_port;
            do begin
                accepted = tx_ready;
                @(negedge sys_clk);
            end while (!accepted);
            tx_valid = 0;
            tx_data = 32'hDEAD_BEEF;
        end
        tx_len = 11'h7FF;
        tx_src_port = 16'hFFFF;
    endtask

    function automatic bit same_bytes(input bytes_t a, input bytes_t b);
        if (a.size() != b.size()) return 0;
        foreach (a[i]) if (a[i] != b[i]) return 0;
        return 1;
    endfunction

    task automatic expect_tx(input bytes_t frame, input string what);
        bytes_t want = frame;
        int waited = 0;
        add_fcs(want);
        while (tx_frames.size() == 0 && waited < 20000) begin
            @(posedge sys_clk);
            waited++;
        end
        if (tx_frames.size() == 0) begin
            check(0, {what, ": no frame sent"});
        end else begin
            bytes_t got = tx_frames.pop_front();
            if (verbose && !same_bytes(got, want))
                foreach (got[i])
                    if (i < want.size() && got[i] != want[i]) $display("  byte %0d: %02x, expected %02x", i, got[i], want[i]);
            check(same_bytes(got, want), $sformatf("%s: %0d bytes sent, %0d expected", what, got.size(), want.size()));
        end
    endtask

    // sweep of receive cases
    task automatic receive_good(input int length, input bit [15:0] src_port);
        bytes_t payload = random_payload(length);
        bytes_t frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, src_port, PORT, payload);
        datagram_t want;
        add_fcs(frame);
        want.payload = payload;
        want.mac = PEER_MAC;
        want.ip = PEER_IP;
        want.port = src_port;
        expected_rx.push_back(want);
        phy_send(frame);
    endtask

    initial begin
        int base_good;
        int base_error;
        int base_overflow;
        bytes_t frame;
        bytes_t payload;
        int rx_sizes[13] = '{1, 2, 3, 4, 5, 17, 18, 19, 100, 1040, 1472, 0, 8};
        int tx_sizes[7] = '{0, 1, 17, 18, 19, 64, 1472};
        int runt_lengths[5] = '{18, 34, 41, 45, 46};

        $dumpfile("build/gige/tb_gige_port.vcd");
        $dumpvars(0, tb_gige_port);
        #100 rx_arst = 0;
        #50 sys_rst = 0;
        repeat (3000) @(posedge sys_clk);
        check(link_up, "link up from in-band status");

        // good datagrams of several sizes, back to back
        foreach (rx_sizes[i])
            receive_good(rx_sizes[i], 16'(7000 + i));
        phy_drain();
        repeat (1000) @(posedge sys_clk);
        check(delivered == 13 && good_events == 13, $sformatf("13 good datagrams: %0d delivered, %0d events", delivered, good_events));
        check(error_events == 0 && overflow_events == 0, "no error or overflow on good traffic");

        // bad FCS, bad IP checksum, RX_ER, short UDP length: all counted as errors
        base_good = good_events;
        payload = random_payload(64);
        frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
        add_fcs(frame);
        frame[50] ^= 8'h10;
        phy_send(frame);
        frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
        frame[25] ^= 8'h01;
        add_fcs(frame);
        phy_send(frame);
        frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
        add_fcs(frame);
        phy_send(frame, 60);
        frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
        frame[39] -= 8'd4;
        add_fcs(frame);
        phy_send(frame);
        receive_good(33, 16'd7100);
        phy_drain();
        check(error_events == 4, $sformatf("four frames counted as errors: %0d", error_events));
        check(good_events == base_good + 1, "good datagram after the errors");

        // frames for others: other MAC, IP, port, protocol, a fragment; no event
        base_error = error_events;
        base_good = good_events;
        frame = udp_frame(48'h02_00_00_00_09_09, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
        add_fcs(frame);
        phy_send(frame);
        frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP + 1, 7000, PORT, payload);
        add_fcs(frame);
        phy_send(frame);
        frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT + 1, payload);
        add_fcs(frame);
        phy_send(frame);
        frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
        frame[23] = 8'd6;
        {frame[24], frame[25]} = 16'h0000;
        {frame[24], frame[25]} = ip_checksum(frame, 14);
        add_fcs(frame);
        phy_send(frame);
        frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
        frame[20] = 8'h20;
        {frame[24], frame[25]} = 16'h0000;
        {frame[24], frame[25]} = ip_checksum(frame, 14);
        add_fcs(frame);
        phy_send(frame);
        phy_drain();
        check(error_events == base_error && good_events == base_good, "frames for others dropped silently");

        // length limit: 1,522 bytes with the FCS are kept, 1,523 are an error
        begin
            datagram_t want;
            base_error = error_events;
            base_good = good_events;
            payload = random_payload(1472);
            frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
            repeat (4) frame.push_back(8'h00);
            add_fcs(frame);
            want.payload = payload;
            want.mac = PEER_MAC;
            want.ip = PEER_IP;
            want.port = 16'd7000;
            expected_rx.push_back(want);
            phy_send(frame);
            frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
            repeat (5) frame.push_back(8'h00);
            add_fcs(frame);
            phy_send(frame);
            phy_drain();
            check(good_events == base_good + 1 && expected_rx.size() == 0, "frame of 1,522 bytes delivered");
            check(error_events == base_error + 1, $sformatf("frame of 1,523 bytes counted as an error: %0d",
                                                            error_events - base_error));
        end

        // Runts are outside the specification. A datagram cut inside its
        // headers, with a correct FCS, must still never be delivered or upset
        // the frame behind it.
        base_good = good_events;
        foreach (runt_lengths[i]) begin
            frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, random_payload(16));
            frame = frame[0:runt_lengths[i] - 5];
            add_fcs(frame, 0);
            phy_send(frame);
        end
        receive_good(24, 16'd7300);
        phy_drain();
        check(good_events == base_good + 1 && expected_rx.size() == 0, "runts dropped, the datagram behind them kept");

        // ARP request for us, one for another address, and a datagram behind them
        frame = arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, PEER_MAC, PEER_IP, 48'h0, LOCAL_IP);
        add_fcs(frame);
        phy_send(frame);
        frame = arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, PEER_MAC, PEER_IP, 48'h0, LOCAL_IP + 5);
        add_fcs(frame);
        phy_send(frame);
        phy_drain();
        expect_tx(arp_frame(PEER_MAC, 16'd2, LOCAL_MAC, LOCAL_IP, PEER_MAC, PEER_IP), "ARP reply");
        repeat (500) @(posedge sys_clk);
        check(tx_frames.size() == 0, "no reply to an ARP request for another address");

        // transmit: sizes around the padding limit and a full one
        foreach (tx_sizes[i]) begin
            int length = tx_sizes[i];
            payload = random_payload(length);
            fork
                send_datagram(payload, PEER_MAC, PEER_IP, 16'd7600, 16'd7401);
            join_none
            expect_tx(udp_frame(PEER_MAC, LOCAL_MAC, LOCAL_IP, PEER_IP, 16'd7401, 16'd7600, payload),
                      $sformatf("datagram of %0d bytes", length));
        end

        // transmit queue and an ARP reply arriving together
        fork
            begin
                for (int i = 0; i < 4; i++)
                    send_datagram(random_payload(200), PEER_MAC, PEER_IP, 16'd7600, 16'd7401);
            end
            begin
                repeat (100) @(posedge sys_clk);
                frame = arp_frame(LOCAL_MAC, 16'd1, PEER_MAC, PEER_IP, 48'h0, LOCAL_IP);
                add_fcs(frame);
                phy_send(frame);
            end
        join
        repeat (10000) @(posedge sys_clk);
        check(tx_frames.size() == 5, $sformatf("four datagrams and one ARP reply sent: %0d", tx_frames.size()));
        tx_frames.delete();
        check(gap_violations == 0 && preamble_errors == 0, "preamble, SFD and 12-byte gap on every frame");

        // receive stalls long enough to fill the store, then drain
        base_overflow = overflow_events;
        base_good = good_events;
        ready_percent = 0;
        for (int i = 0; i < 5; i++)
            receive_good(1400, 16'(7200 + i));
        phy_drain();
        check(overflow_events - base_overflow == 3, $sformatf("three overflows with a stalled reader: %0d", overflow_events - base_overflow));
        expected_rx = expected_rx[0:1];
        ready_percent = 60;
        repeat (2000) @(posedge sys_clk);
        check(expected_rx.size() == 0, "the two stored datagrams delivered after the stall");
        for (int i = 0; i < 6; i++)
            receive_good($urandom_range(0, 300), 16'(7300 + i));
        phy_drain();
        check(expected_rx.size() == 0, "traffic after the overflow with a slow reader");

        // loopback: our own datagrams back into the receiver
        ready_percent = 100;
        loopback = 1;
        repeat (100) @(posedge sys_clk);
        for (int i = 0; i < 3; i++) begin
            datagram_t want;
            want.payload = random_payload(10 + 300 * i);
            want.mac = LOCAL_MAC;
            want.ip = LOCAL_IP;
            want.port = 16'(7401 + i);
            expected_rx.push_back(want);
            send_datagram(want.payload, LOCAL_MAC, LOCAL_IP, PORT, want.port);
        end
        repeat (5000) @(posedge sys_clk);
        check(expected_rx.size() == 0, "loopback datagrams received");
        tx_frames.delete();
        loopback = 0;

        // receive reset in mid-frame, then traffic again
        base_good = good_events;
        receive_good(1000, 16'd7500);
        repeat (400) @(posedge sys_clk);
        rx_arst = 1;
        repeat (20) @(posedge sys_clk);
        rx_arst = 0;
        phy_drain();
        expected_rx.delete();
        receive_good(100, 16'd7501);
        phy_drain();
        check(expected_rx.size() == 0 && good_events == base_good + 1, "datagram after a receive reset in mid-frame");

        // sys reset in mid-frame, then a datagram and an ARP request
        receive_good(1000, 16'd7600);
        repeat (300) @(posedge sys_clk);
        sys_rst = 1;
        repeat (20) @(posedge sys_clk);
        sys_rst = 0;
        phy_drain();
        expected_rx.delete();
        current_rx.delete();
        base_good = good_events;
        receive_good(200, 16'd7601);
        frame = arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, PEER_MAC, PEER_IP, 48'h0, LOCAL_IP);
        add_fcs(frame);
        phy_send(frame);
        phy_drain();
        check(expected_rx.size() == 0 && good_events == base_good + 1, "datagram after a sys reset in mid-frame");
        expect_tx(arp_frame(PEER_MAC, 16'd2, LOCAL_MAC, LOCAL_IP, PEER_MAC, PEER_IP), "ARP reply after a sys reset");

        // random receive mix with bad frames, a slow reader and transmit traffic at once
        base_good = good_events;
        base_error = error_events;
        ready_percent = 50;
        begin
            bytes_t tx_expected[$];
            int bad_frames = 0;
            int good_frames = 0;
            fork
                for (int i = 0; i < 40; i++) begin
                    if ($urandom_range(0, 4) == 0) begin
                        payload = random_payload($urandom_range(0, 1472));
                        frame = udp_frame(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 7000, PORT, payload);
                        add_fcs(frame);
                        frame[$urandom_range(0, frame.size() - 1)] ^= 8'h01;
                        phy_send(frame);
                        bad_frames++;
                    end else begin
                        receive_good($urandom_range(0, 1472), 16'($urandom));
                        good_frames++;
                    end
                end
                for (int i = 0; i < 12; i++) begin
                    bytes_t data;
                    bytes_t want;
                    data = random_payload($urandom_range(0, 1472));
                    want = udp_frame(PEER_MAC, LOCAL_MAC, LOCAL_IP, PEER_IP, 16'd7401, 16'd7600, data);
                    add_fcs(want);
                    tx_expected.push_back(want);
                    send_datagram(data, PEER_MAC, PEER_IP, 16'd7600, 16'd7401);
                end
            join
            phy_drain();
            repeat (5000) @(posedge sys_clk);
            check(expected_rx.size() == 0 && good_events - base_good == good_frames,
                  $sformatf("random mix: %0d of %0d good datagrams outstanding", expected_rx.size(), good_frames));
            check(error_events - base_error == bad_frames, $sformatf("random mix: %0d errors for %0d bad frames",
                                                                     error_events - base_error, bad_frames));
            check(tx_frames.size() == tx_expected.size(), $sformatf("random mix: %0d of %0d frames sent",
                                                                    tx_frames.size(), tx_expected.size()));
            while (tx_frames.size() != 0 && tx_expected.size() != 0) begin
                bytes_t got;
                bytes_t want;
                got = tx_frames.pop_front();
                want = tx_expected.pop_front();
                check(same_bytes(got, want), $sformatf("random mix: transmit frame of %0d bytes, %0d expected",
                                                       got.size(), want.size()));
            end
        end
        ready_percent = 100;

        // RXC stops with the link, then comes back
        rxc_stopped = 1;
        repeat (3000) @(posedge sys_clk);
        check(!link_up, "link down while RXC is stopped");
        rxc_stopped = 0;
        repeat (3000) @(posedge sys_clk);
        check(link_up, "link up again with RXC");
        receive_good(300, 16'd7502);
        phy_drain();
        check(expected_rx.size() == 0, "datagram after RXC restarts");

        $display("%0d passed, %0d failed", passed, failed);
        check(reset_leaks == 0, $sformatf("no transfer during sys reset: %0d cycles with rx_valid or tx_ready", reset_leaks));
        $dumpflush;
        if (failed != 0) $fatal(1, "gige_port testbench failed");
        $finish;
    end

    initial begin
        #20ms;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
