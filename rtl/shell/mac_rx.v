// Receive MAC and UDP/ARP filter in the RXC domain.
// Each frame is checked byte by byte as it arrives: FCS, Ethernet, IPv4 and
// UDP headers, or an ARP request for our address. A datagram for us is sent
// on as tagged records (start, payload words, three info words, end with the
// verdict), and the sys side keeps or drops it once the end record arrives.
`default_nettype none

module mac_rx #(
    parameter [15:0] UDP_PORT = 16'd7400
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [7:0]  rx_byte,
    input  wire        rx_dv,
    input  wire        rx_er,

    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,

    output reg         rec_valid,
    input  wire        rec_ready,
    output reg  [34:0] rec_data,

    output reg         link_status,
    output reg         heartbeat,
    output reg         activity
);

    localparam [2:0] TAG_DATA  = 3'd0;
    localparam [2:0] TAG_START = 3'd1;
    localparam [2:0] TAG_INFO0 = 3'd2;
    localparam [2:0] TAG_INFO1 = 3'd3;
    localparam [2:0] TAG_INFO2 = 3'd4;
    localparam [2:0] TAG_END   = 3'd5;

    localparam [1:0] VERDICT_GOOD     = 2'd0;
    localparam [1:0] VERDICT_ARP      = 2'd1;
    localparam [1:0] VERDICT_ERROR    = 2'd2;
    localparam [1:0] VERDICT_OVERFLOW = 2'd3;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [10:0] MAX_FRAME = 11'd1522;

    // frame state
    reg        in_frame;
    reg        skipping;
    reg [10:0] pos;
    reg [7:0]  prev_byte;
    reg        er_seen;

    wire       frame_byte = in_frame & rx_dv;
    wire       frame_end = in_frame & ~rx_dv;

    // CRC
    reg  [31:0] crc;
    wire [31:0] crc_next;

    mac_crc32 crc_step (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

    // header fields
    reg [47:0] dst_mac;
    reg [47:0] peer_mac;
    reg [31:0] peer_ip;
    reg [15:0] peer_port;
    reg [31:0] target_ip;
    reg [15:0] ether_type;
    reg [15:0] ip_len;
    reg [15:0] dst_port;
    reg [15:0] udp_len;
    reg [19:0] csum_acc;
    reg        ip_fixed_ok;
    reg        arp_fixed_ok;

    // registered compares, settled well before they are used
    reg        is_ip;
    reg        is_arp;
    reg        mac_match;
    reg        mac_broadcast;
    reg        ip_match;
    reg        port_match;
    reg [16:0] csum_fold1;
    reg [15:0] csum_fold2;
    reg        csum_ok;
    reg        udp_len_ok;
    reg [16:0] ip_frame_bytes;
    reg        candidate;

    always @(posedge clk) begin
        is_ip <= (ether_type == 16'h0800);
        is_arp <= (ether_type == 16'h0806);
        mac_match <= (dst_mac == local_mac);
        mac_broadcast <= (dst_mac == 48'hFFFF_FFFF_FFFF);
        ip_match <= (target_ip == local_ip);
        port_match <= (dst_port == UDP_PORT);
        csum_fold1 <= {1'b0, csum_acc[15:0]} + {13'd0, csum_acc[19:16]};
        csum_fold2 <= csum_fold1[15:0] + {15'd0, csum_fold1[16]};
        csum_ok <= (csum_fold2 == 16'hFFFF);
        udp_len_ok <= (ip_len >= 16'd28) && (udp_len == ip_len - 16'd20);
        ip_frame_bytes <= {1'b0, ip_len} + 17'd18;
        candidate <= is_ip & mac_match & ip_fixed_ok & ip_match & port_match;
    end

    // payload packing
    reg        started;
    reg        lost;
    reg [10:0] payload_len;
    reg [10:0] payload_left;
    reg [1:0]  lane;
    reg [31:0] word;
    reg        push_word;
    reg        start_due;
    reg        payload_more;

    // One-hot header position, so each field is picked by a flip-flop
    // rather than a compare on the byte counter.
    reg [41:0] at;
    reg        beyond;

    wire payload_byte = frame_byte && beyond && payload_more;
    wire udp_len_usable = (udp_len >= 16'd8) && (udp_len < 16'd2056);

    // frame state, the only part of the parser that takes the reset
    always @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
            skipping <= 1'b0;
            started <= 1'b0;
        end else if (!in_frame) begin
            if (!rx_dv)
                skipping <= 1'b0;
            else if (!skipping && rx_byte == 8'hD5)
                in_frame <= 1'b1;
            else if (rx_byte != 8'h55)
                skipping <= 1'b1;
            started <= 1'b0;
        end else if (frame_end) begin
            in_frame <= 1'b0;
        end else if (at[41] && candidate) begin
            started <= 1'b1;
        end
    end

    // byte parser; outside a frame it holds its start values
    always @(posedge clk) begin
        push_word <= 1'b0;
        start_due <= frame_byte && at[41] && candidate && !rst;

        if (!in_frame) begin
            pos <= 11'd0;
            crc <= 32'hFFFF_FFFF;
            er_seen <= 1'b0;
            csum_acc <= 20'd0;
            ip_fixed_ok <= 1'b1;
            arp_fixed_ok <= 1'b1;
            lane <= 2'd0;
            payload_left <= 11'd0;
            payload_more <= 1'b0;
            at <= 42'd1;
            beyond <= 1'b0;
        end else if (!frame_end) begin
            if (pos != 11'h7FF)
                pos <= pos + 11'd1;
            at <= {at[40:0], 1'b0};
            if (at[41])
                beyond <= 1'b1;
            prev_byte <= rx_byte;
            crc <= crc_next;
            if (rx_er)
                er_seen <= 1'b1;

            // field capture
            if (|at[5:0])
                dst_mac <= {dst_mac[39:0], rx_byte};
            if ((|at[11:6]) || (is_arp && |at[27:22]))
                peer_mac <= {peer_mac[39:0], rx_byte};
            if (at[12] || at[13])
                ether_type <= {ether_type[7:0], rx_byte};
            if (at[16] || at[17])
                ip_len <= {ip_len[7:0], rx_byte};
            if ((is_ip && |at[29:26]) || (is_arp && |at[31:28]))
                peer_ip <= {peer_ip[23:0], rx_byte};
            if ((is_ip && |at[33:30]) || (is_arp && |at[41:38]))
                target_ip <= {target_ip[23:0], rx_byte};
            if (at[34] || at[35])
                peer_port <= {peer_port[7:0], rx_byte};
            if (at[36] || at[37])
                dst_port <= {dst_port[7:0], rx_byte};
            if (at[38] || at[39])
                udp_len <= {udp_len[7:0], rx_byte};

            // IPv4 header checksum, one word on each odd byte
            if (at[15] || at[17] || at[19] || at[21] || at[23] || at[25] || at[27] || at[29] ||
                at[31] || at[33])
                csum_acc <= csum_acc + {4'd0, prev_byte, rx_byte};

            // fixed header bytes
            if (at[14])
                ip_fixed_ok <= ip_fixed_ok & (rx_byte == 8'h45);
            if (at[20])
                ip_fixed_ok <= ip_fixed_ok & (rx_byte[5:0] == 6'd0);
            if (at[21])
                ip_fixed_ok <= ip_fixed_ok & (rx_byte == 8'h00);
            if (at[23])
                ip_fixed_ok <= ip_fixed_ok & (rx_byte == 8'h11);

            if (at[14] || at[17] || at[20])
                arp_fixed_ok <= arp_fixed_ok & (rx_byte == 8'h00);
            if (at[15] || at[21])
                arp_fixed_ok <= arp_fixed_ok & (rx_byte == 8'h01);
            if (at[16])
                arp_fixed_ok <= arp_fixed_ok & (rx_byte == 8'h08);
            if (at[18])
                arp_fixed_ok <= arp_fixed_ok & (rx_byte == 8'h06);
            if (at[19])
                arp_fixed_ok <= arp_fixed_ok & (rx_byte == 8'h04);

            // payload length
            if (at[40]) begin
                payload_len <= udp_len_usable ? udp_len[10:0] - 11'd8 : 11'd0;
                payload_left <= udp_len_usable ? udp_len[10:0] - 11'd8 : 11'd0;
                payload_more <= udp_len_usable && udp_len != 16'd8;
            end

            // pack payload, byte 0 in bits 7:0
            if (payload_byte) begin
                payload_left <= payload_left - 11'd1;
                payload_more <= (payload_left != 11'd1);
                lane <= lane + 2'd1;
                if (lane == 2'd0)
                    word <= {24'd0, rx_byte};
                else
                    word[lane * 8 +: 8] <= rx_byte;
                push_word <= (lane == 2'd3);
            end
        end
    end

    // end of frame, registered first and judged a cycle later
    reg        end_valid;
    reg        end_fcs_ok;
    reg        end_arp;
    reg        end_ip_error;
    reg        end_started;
    reg        end_partial;
    reg [31:0] end_word;

    wire ip_len_bad = !csum_ok || ({6'd0, pos} < ip_frame_bytes) || (ip_len < 16'd20);

    always @(posedge clk) begin
        end_valid <= frame_end && !rst;
        end_fcs_ok <= (crc == CRC_RESIDUE) && !er_seen && (pos <= MAX_FRAME);
        end_arp <= is_arp && arp_fixed_ok && (mac_match || mac_broadcast) && ip_match && (pos >= 11'd46);
        end_ip_error <= is_ip && mac_match && ip_fixed_ok && (ip_len_bad || (candidate && !udp_len_ok));
        end_started <= started;
        end_partial <= started && (lane != 2'd0 || payload_len == 11'd0);
        end_word <= (lane == 2'd0) ? 32'd0 : word;
    end

    reg [2:0] flush;
    reg [1:0] verdict;

    localparam [2:0] FLUSH_IDLE  = 3'd0;
    localparam [2:0] FLUSH_DATA  = 3'd1;
    localparam [2:0] FLUSH_INFO0 = 3'd2;
    localparam [2:0] FLUSH_INFO1 = 3'd3;
    localparam [2:0] FLUSH_INFO2 = 3'd4;
    localparam [2:0] FLUSH_END   = 3'd5;

    // record output
    always @(posedge clk) begin
        rec_valid <= 1'b0;

        if (rst) begin
            flush <= FLUSH_IDLE;
            lost <= 1'b0;
        end else begin
            if (rec_valid && !rec_ready)
                lost <= 1'b1;

            if (end_valid) begin
                if (!end_fcs_ok) begin
                    verdict <= VERDICT_ERROR;
                    flush <= end_started ? FLUSH_DATA : FLUSH_END;
                end else if (end_arp) begin
                    verdict <= VERDICT_ARP;
                    flush <= FLUSH_INFO0;
                end else if (end_ip_error) begin
                    verdict <= VERDICT_ERROR;
                    flush <= end_started ? FLUSH_DATA : FLUSH_END;
                end else if (end_started) begin
                    verdict <= lost ? VERDICT_OVERFLOW : VERDICT_GOOD;
                    flush <= FLUSH_DATA;
                end
            end else begin
                case (flush)
                    FLUSH_DATA: flush <= FLUSH_INFO0;
                    FLUSH_INFO0: flush <= FLUSH_INFO1;
                    FLUSH_INFO1: flush <= FLUSH_INFO2;
                    FLUSH_INFO2: flush <= FLUSH_END;
                    FLUSH_END: flush <= FLUSH_IDLE;
                    default: ;
                endcase
            end

            if (start_due) begin
                rec_valid <= 1'b1;
                rec_data <= {TAG_START, 32'd0};
                lost <= 1'b0;
            end else if (push_word) begin
                rec_valid <= 1'b1;
                rec_data <= {TAG_DATA, word};
            end else begin
                case (flush)
                    FLUSH_DATA: begin
                        rec_valid <= end_partial;
                        rec_data <= {TAG_DATA, end_word};
                    end
                    FLUSH_INFO0: begin
                        rec_valid <= 1'b1;
                        rec_data <= {TAG_INFO0, peer_ip};
                    end
                    FLUSH_INFO1: begin
                        rec_valid <= 1'b1;
                        rec_data <= {TAG_INFO1, peer_mac[31:0]};
                    end
                    FLUSH_INFO2: begin
                        rec_valid <= 1'b1;
                        rec_data <= {TAG_INFO2, (verdict == VERDICT_ARP) ? 16'd0 : peer_port, peer_mac[47:32]};
                    end
                    FLUSH_END: begin
                        rec_valid <= 1'b1;
                        rec_data <= {TAG_END, verdict, 19'd0, payload_len};
                    end
                    default: ;
                endcase
            end
        end
    end

    // link status and activity for the sys side
    reg [7:0] beat_count;

    always @(posedge clk) begin
        if (rst) begin
            link_status <= 1'b0;
            heartbeat <= 1'b0;
            activity <= 1'b0;
            beat_count <= 8'd0;
        end else begin
            beat_count <= beat_count + 8'd1;
            if (beat_count == 8'd0)
                heartbeat <= ~heartbeat;
            if (!rx_dv && !rx_er)
                link_status <= rx_byte[0];
            if (frame_end)
                activity <= ~activity;
        end
    end

endmodule

`default_nettype wire
