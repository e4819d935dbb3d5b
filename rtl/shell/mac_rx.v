// Receive MAC and UDP/ARP filter in the RXC domain.
// Each frame is checked byte by byte as it arrives: FCS, Ethernet, IPv4 and
// UDP headers, or an ARP request for our address. A datagram for us is sent
// on as tagged records (start, payload words, three info words, end with the
// verdict), and the sys side keeps or drops it once the end record arrives.
// The parser runs in two stages. The first tracks the byte position and
// decides every capture a byte ahead into its own flip-flop, and the second
// takes the byte a cycle later under those strobes, so no header decode sits
// in front of a wide enable.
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

    // input register, placed by the parser rather than by the pins
    reg [7:0] byte_in;
    reg       dv_in;
    reg       er_in;
    reg       sfd_in;
    reg       preamble_in;

    always @(posedge clk) begin
        byte_in <= rx_byte;
        dv_in <= rx_dv;
        er_in <= rx_er;
        sfd_in <= (rx_byte == 8'hD5);
        preamble_in <= (rx_byte == 8'h55);
    end

    // stage 1: frame state and byte position
    reg        in_frame;
    reg        skipping;

    wire       frame_byte = in_frame & dv_in;
    wire       frame_end = in_frame & ~dv_in;

    always @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
            skipping <= 1'b0;
        end else if (!in_frame) begin
            if (!dv_in)
                skipping <= 1'b0;
            else if (!skipping && sfd_in)
                in_frame <= 1'b1;
            else if (!preamble_in)
                skipping <= 1'b1;
        end else if (frame_end) begin
            in_frame <= 1'b0;
        end
    end

    // One-hot header position. It only matters on frame bytes, so it returns
    // to byte 0 on any other cycle instead of holding.
    reg [41:0] at;

    always @(posedge clk)
        at <= frame_byte ? {at[40:0], 1'b0} : 42'd1;

    // registered compares, settled well before they are used
    reg        is_ip;
    reg        is_arp;

    // Two copies of the widest capture strobes and three of the byte split
    // their fan-out. The keep attribute stops synthesis from merging them.
    reg [1:0]  take_dst_mac;
    reg [1:0]  take_peer_mac;
    reg [7:0]  byte_q;
    reg [7:0]  byte_field;
    reg [7:0]  byte_payload;

    (* keep *)
    always @(posedge clk) begin
        take_dst_mac <= {2{frame_byte && (|at[5:0])}};
        take_peer_mac <= {2{frame_byte && ((|at[11:6]) || (is_arp && |at[27:22]))}};
        byte_q <= byte_in;
        byte_field <= byte_in;
        byte_payload <= byte_in;
    end

    // capture strobes for stage 2, each decided from the position a byte ahead
    reg        take_ether_type;
    reg        take_ip_len;
    reg        take_peer_ip;
    reg        take_target_ip;
    reg        take_peer_port;
    reg        take_dst_port;
    reg        take_udp_len;
    reg        take_sum;
    reg        take_start;
    reg        ip_fixed_bad;
    reg        arp_fixed_bad;
    reg        step;
    reg        restart;
    reg        end_due;
    reg        er_q;

    // The CRC step is linear, so the byte's share of it is worked out here and
    // stage 2 only adds the share of the old remainder.
    wire [31:0] crc_of_byte;
    reg  [31:0] crc_byte_term;

    mac_crc32 crc_byte (.crc_in(32'd0), .data(byte_in), .crc_out(crc_of_byte));

    always @(posedge clk) begin
        take_ether_type <= frame_byte && (at[12] || at[13]);
        take_ip_len <= frame_byte && (at[16] || at[17]);
        take_peer_ip <= frame_byte && ((is_ip && |at[29:26]) || (is_arp && |at[31:28]));
        take_target_ip <= frame_byte && ((is_ip && |at[33:30]) || (is_arp && |at[41:38]));
        take_peer_port <= frame_byte && (at[34] || at[35]);
        take_dst_port <= frame_byte && (at[36] || at[37]);
        take_udp_len <= frame_byte && (at[38] || at[39]);
        take_sum <= frame_byte && (at[15] || at[17] || at[19] || at[21] || at[23] || at[25] || at[27] ||
                                   at[29] || at[31] || at[33]);
        take_start <= frame_byte && at[41];

        // fixed header bytes
        ip_fixed_bad <= frame_byte && ((at[14] && byte_in != 8'h45) || (at[20] && byte_in[5:0] != 6'd0) ||
                                       (at[21] && byte_in != 8'h00) || (at[23] && byte_in != 8'h11));
        arp_fixed_bad <= frame_byte && (((at[14] || at[17] || at[20]) && byte_in != 8'h00) ||
                                        ((at[15] || at[21]) && byte_in != 8'h01) ||
                                        (at[16] && byte_in != 8'h08) || (at[18] && byte_in != 8'h06) ||
                                        (at[19] && byte_in != 8'h04));

        step <= frame_byte;
        restart <= !in_frame;
        end_due <= frame_end && !rst;
        er_q <= frame_byte && er_in;
        crc_byte_term <= crc_of_byte;
    end

    // stage 2: CRC, length and header fields, a cycle behind stage 1
    reg [10:0] pos;
    reg [7:0]  prev_byte;
    reg        er_seen;
    reg [31:0] crc;
    wire [31:0] crc_shifted;

    mac_crc32 crc_step (.crc_in(crc), .data(8'd0), .crc_out(crc_shifted));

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

    always @(posedge clk) begin
        if (restart) begin
            pos <= 11'd0;
            crc <= 32'hFFFF_FFFF;
            er_seen <= 1'b0;
            csum_acc <= 20'd0;
            ip_fixed_ok <= 1'b1;
            arp_fixed_ok <= 1'b1;
        end else if (step) begin
            if (pos != 11'h7FF)
                pos <= pos + 11'd1;
            prev_byte <= byte_q;
            crc <= crc_shifted ^ crc_byte_term;
            if (er_q)
                er_seen <= 1'b1;
            if (take_sum)
                csum_acc <= csum_acc + {4'd0, prev_byte, byte_q};
            if (ip_fixed_bad)
                ip_fixed_ok <= 1'b0;
            if (arp_fixed_bad)
                arp_fixed_ok <= 1'b0;
        end

        // field capture, MSB first
        if (take_dst_mac[0])
            dst_mac[23:0] <= {dst_mac[15:0], byte_field};
        if (take_dst_mac[1])
            dst_mac[47:24] <= dst_mac[39:16];
        if (take_peer_mac[0])
            peer_mac[23:0] <= {peer_mac[15:0], byte_field};
        if (take_peer_mac[1])
            peer_mac[47:24] <= peer_mac[39:16];
        if (take_ether_type)
            ether_type <= {ether_type[7:0], byte_field};
        if (take_ip_len)
            ip_len <= {ip_len[7:0], byte_field};
        if (take_peer_ip)
            peer_ip <= {peer_ip[23:0], byte_field};
        if (take_target_ip)
            target_ip <= {target_ip[23:0], byte_field};
        if (take_peer_port)
            peer_port <= {peer_port[7:0], byte_field};
        if (take_dst_port)
            dst_port <= {dst_port[7:0], byte_field};
        if (take_udp_len)
            udp_len <= {udp_len[7:0], byte_field};
    end

    // header checks
    reg [5:0]  mac_byte_match;
    reg [5:0]  mac_byte_ones;
    reg [3:0]  ip_byte_match;
    reg        mac_match;
    reg        mac_broadcast;
    reg        ip_match;
    reg        port_match;
    reg [16:0] csum_fold1;
    reg [15:0] csum_fold2;
    reg        csum_ok;
    reg        ip_len_short;
    reg        ip_len_tiny;
    reg [15:0] ip_len_udp;
    reg        udp_len_ok;
    reg [16:0] ip_frame_bytes;
    reg        candidate;
    reg        udp_len_usable;
    reg        udp_len_empty;
    reg [10:0] udp_payload_len;

    integer k;

    always @(posedge clk) begin
        is_ip <= (ether_type == 16'h0800);
        is_arp <= (ether_type == 16'h0806);
        for (k = 0; k < 6; k = k + 1) begin
            mac_byte_match[k] <= (dst_mac[8 * k +: 8] == local_mac[8 * k +: 8]);
            mac_byte_ones[k] <= (dst_mac[8 * k +: 8] == 8'hFF);
        end
        for (k = 0; k < 4; k = k + 1)
            ip_byte_match[k] <= (target_ip[8 * k +: 8] == local_ip[8 * k +: 8]);
        mac_match <= &mac_byte_match;
        mac_broadcast <= &mac_byte_ones;
        ip_match <= &ip_byte_match;
        port_match <= (dst_port == UDP_PORT);
        csum_fold1 <= {1'b0, csum_acc[15:0]} + {13'd0, csum_acc[19:16]};
        csum_fold2 <= csum_fold1[15:0] + {15'd0, csum_fold1[16]};
        csum_ok <= (csum_fold2 == 16'hFFFF);
        ip_len_short <= (ip_len < 16'd28);
        ip_len_tiny <= (ip_len < 16'd20);
        ip_len_udp <= ip_len - 16'd20;
        udp_len_ok <= !ip_len_short && (udp_len == ip_len_udp);
        ip_frame_bytes <= {1'b0, ip_len} + 17'd18;
        candidate <= is_ip & mac_match & ip_fixed_ok & ip_match & port_match;
        udp_len_usable <= (udp_len >= 16'd8) && (udp_len < 16'd2056);
        udp_len_empty <= (udp_len == 16'd8);
        udp_payload_len <= udp_len[10:0] - 11'd8;
    end

    // payload packing, byte 0 in bits 7:0
    reg        started;
    reg        beyond;
    reg [10:0] payload_len;
    reg [10:0] payload_left;
    reg        payload_more;
    reg [3:0]  lane;
    reg [31:0] word;
    reg        push_word;
    reg        start_due;

    wire payload_byte = step && beyond && payload_more;

    always @(posedge clk) begin
        push_word <= payload_byte && lane[3];
        start_due <= take_start && candidate && !rst;

        if (rst || restart)
            started <= 1'b0;
        else if (take_start && candidate)
            started <= 1'b1;

        // The payload length is loaded with the last header byte, from
        // compares registered while udp_len settled.
        if (restart) begin
            beyond <= 1'b0;
            payload_left <= 11'd0;
            payload_more <= 1'b0;
            lane <= 4'b0001;
        end else if (take_start) begin
            beyond <= 1'b1;
            payload_len <= udp_len_usable ? udp_payload_len : 11'd0;
            payload_left <= udp_len_usable ? udp_payload_len : 11'd0;
            payload_more <= udp_len_usable && !udp_len_empty;
        end else if (payload_byte) begin
            payload_left <= payload_left - 11'd1;
            payload_more <= (payload_left != 11'd1);
            lane <= {lane[2:0], lane[3]};
        end

        // A partial last word is zero-filled when the frame ends, so full
        // words never need their upper bytes cleared.
        if (payload_byte && lane[0])
            word[7:0] <= byte_payload;
        if (payload_byte && lane[1])
            word[15:8] <= byte_payload;
        if (payload_byte && lane[2])
            word[23:16] <= byte_payload;
        if (payload_byte && lane[3])
            word[31:24] <= byte_payload;
    end

    // End of frame. The compares are registered every cycle and the checks
    // taken from them once, and the outcome is decided a cycle after that.
    reg [7:0]  crc_nibble_ok;
    reg        pos_over;
    reg        pos_short;
    reg        pos_arp;
    reg        payload_empty;
    reg        end_check;

    integer n;

    always @(posedge clk) begin
        for (n = 0; n < 8; n = n + 1)
            crc_nibble_ok[n] <= (crc[4 * n +: 4] == CRC_RESIDUE[4 * n +: 4]);
        pos_over <= (pos > MAX_FRAME);
        pos_short <= ({6'd0, pos} < ip_frame_bytes);
        pos_arp <= (pos >= 11'd46);
        payload_empty <= (payload_len == 11'd0);
        end_check <= end_due && !rst;
    end

    reg        end_decide;
    reg        end_valid;
    reg        end_fcs_ok;
    reg        end_arp;
    reg        end_ip_error;
    reg        end_started;
    reg        end_partial;
    reg [31:0] end_word;

    wire ip_len_bad = !csum_ok || pos_short || ip_len_tiny;

    // held until the next frame ends, because stage 2 restarts under the records
    always @(posedge clk) begin
        end_decide <= end_check && !rst;
        end_valid <= end_decide && !rst;

        if (end_check) begin
            end_fcs_ok <= (&crc_nibble_ok) && !er_seen && !pos_over;
            end_arp <= is_arp && arp_fixed_ok && (mac_match || mac_broadcast) && ip_match && pos_arp;
            end_ip_error <= is_ip && mac_match && ip_fixed_ok && (ip_len_bad || (candidate && !udp_len_ok));
            end_started <= started;
            end_partial <= started && (!lane[0] || payload_empty);
            end_word[7:0] <= lane[0] ? 8'd0 : word[7:0];
            end_word[15:8] <= (lane[0] || lane[1]) ? 8'd0 : word[15:8];
            end_word[31:16] <= lane[3] ? {8'd0, word[23:16]} : 16'd0;
        end
    end

    // record sequence, one-hot: payload tail, three info words, end
    reg        send_tail;
    reg        send_info0;
    reg        send_info1;
    reg        send_info2;
    reg        send_end;
    reg        lost;
    reg [1:0]  verdict;

    // outcome, decoded from the held checks while end_valid is on its way
    reg        end_error;
    reg        end_reply;
    reg        end_any;

    always @(posedge clk) begin
        end_error <= !end_fcs_ok || (!end_arp && end_ip_error);
        end_reply <= end_fcs_ok && end_arp;
        end_any <= !end_fcs_ok || end_arp || end_ip_error || end_started;
    end

    always @(posedge clk) begin
        if (rst) begin
            send_tail <= 1'b0;
            send_info0 <= 1'b0;
            send_info1 <= 1'b0;
            send_info2 <= 1'b0;
            send_end <= 1'b0;
            lost <= 1'b0;
        end else begin
            if (rec_valid && !rec_ready)
                lost <= 1'b1;
            if (start_due)
                lost <= 1'b0;

            if (end_valid && end_any) begin
                send_tail <= end_started && !end_reply;
                send_info0 <= end_reply;
                send_info1 <= 1'b0;
                send_info2 <= 1'b0;
                send_end <= !end_started && !end_reply;
                verdict <= end_reply ? VERDICT_ARP : end_error ? VERDICT_ERROR :
                           lost ? VERDICT_OVERFLOW : VERDICT_GOOD;
            end else if (!end_valid) begin
                send_tail <= 1'b0;
                send_info0 <= send_tail;
                send_info1 <= send_info0;
                send_info2 <= send_info1;
                send_end <= send_info2;
            end
        end
    end

    // Record output. Its sources never overlap: a frame's start and words
    // come at least 42 bytes after the previous frame's records are out.
    always @(posedge clk) begin
        rec_valid <= !rst && (start_due || push_word || (send_tail && end_partial) || send_info0 ||
                              send_info1 || send_info2 || send_end);
        rec_data[34:32] <= (push_word || send_tail ? TAG_DATA : 3'd0) | (send_info0 ? TAG_INFO0 : 3'd0) | (send_info1 ? TAG_INFO1 : 3'd0) |
                           (send_info2 ? TAG_INFO2 : 3'd0) | (send_end ? TAG_END : 3'd0) |
                           (start_due ? TAG_START : 3'd0);
        rec_data[31:0] <= ({32{push_word}} & word) | ({32{send_tail}} & end_word) |
                          ({32{send_info0}} & peer_ip) | ({32{send_info1}} & peer_mac[31:0]) |
                          ({32{send_info2}} & {(verdict == VERDICT_ARP) ? 16'd0 : peer_port,
                                               peer_mac[47:32]}) |
                          ({32{send_end}} & {verdict, 19'd0, payload_len});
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
            if (!dv_in && !er_in)
                link_status <= byte_in[0];
            if (frame_end)
                activity <= ~activity;
        end
    end

endmodule

`default_nettype wire
