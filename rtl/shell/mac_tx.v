// Transmit framer in the sys domain, one byte per cycle.
// It takes either the oldest stored datagram or a pending ARP reply, builds
// the Ethernet, IPv4 and UDP (or ARP) headers around it, pads to 60 bytes,
// appends the FCS and keeps a 12-byte gap. Preamble, SFD and FCS are added in
// a second stage that also runs the CRC.
`default_nettype none

module mac_tx (
    input  wire        clk,
    input  wire        rst,

    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,

    input  wire        q_valid,
    output reg         q_ready,
    input  wire [35:0] q_data,

    input  wire        arp_seen,
    input  wire [47:0] arp_mac,
    input  wire [31:0] arp_ip,

    output reg  [7:0]  tx_byte,
    /* verilator lint_off PROCASSINIT */
    output reg         tx_en = 1'b0
    /* verilator lint_on PROCASSINIT */
);

    localparam [3:0] STATE_IDLE     = 4'd0;
    localparam [3:0] STATE_LOAD0    = 4'd1;
    localparam [3:0] STATE_LOAD1    = 4'd2;
    localparam [3:0] STATE_LOAD2    = 4'd3;
    localparam [3:0] STATE_LOAD3    = 4'd4;
    localparam [3:0] STATE_PREAMBLE = 4'd5;
    localparam [3:0] STATE_FRAME    = 4'd6;
    localparam [3:0] STATE_FCS      = 4'd7;
    localparam [3:0] STATE_GAP      = 4'd8;
    localparam [3:0] STATE_ARP      = 4'd9;

    // pending ARP reply
    reg        arp_pending;
    reg [47:0] arp_pending_mac;
    reg [31:0] arp_pending_ip;
    reg        last_was_arp;

    // current frame
    reg [3:0]   state;
    reg         is_arp;
    reg [47:0]  dst_mac;
    reg [31:0]  dst_ip;
    reg [15:0]  dst_port;
    reg [15:0]  src_port;
    reg [10:0]  length;
    reg [8:0]   beats_left;
    reg         beats_more;
    reg [11:0]  frame_left;
    reg         frame_final;
    reg [10:0]  payload_left;
    reg         payload_more;
    reg [5:0]   header_left;
    reg         in_header;
    wire [335:0] header;
    reg [1:0]   lane;
    reg [23:0]  word;
    reg [3:0]   count;

    // IPv4 lengths and header checksum, settled long before the header is loaded
    reg [15:0] ip_total;
    reg [15:0] udp_total;
    reg [17:0] csum_fixed;
    reg [16:0] csum_local;
    reg [16:0] csum_dest;
    reg [18:0] csum_sum;
    reg [16:0] csum_fold;
    reg [15:0] csum;

    always @(posedge clk) begin
        ip_total <= {5'd0, length} + 16'd28;
        udp_total <= {5'd0, length} + 16'd8;
        csum_fixed <= 18'h4500 + 18'h4000 + 18'h4011 + {2'd0, ip_total};
        csum_local <= {1'b0, local_ip[31:16]} + {1'b0, local_ip[15:0]};
        csum_dest <= {1'b0, dst_ip[31:16]} + {1'b0, dst_ip[15:0]};
        csum_sum <= {1'b0, csum_fixed} + {2'd0, csum_local} + {2'd0, csum_dest};
        csum_fold <= {1'b0, csum_sum[15:0]} + {14'd0, csum_sum[18:16]};
        csum <= ~(csum_fold[15:0] + {15'd0, csum_fold[16]});
    end

    // headers, first byte in the top bits
    wire [335:0] udp_header = {
        dst_mac, local_mac, 16'h0800,
        8'h45, 8'h00, ip_total, 16'h0000, 16'h4000, 8'd64, 8'd17, csum, local_ip, dst_ip,
        src_port, dst_port, udp_total, 16'h0000
    };
    wire [335:0] arp_header = {
        dst_mac, local_mac, 16'h0806,
        16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002, local_mac, local_ip, dst_mac, dst_ip
    };

    // first stage: byte selection
    reg       s1_en;
    reg       s1_data;
    reg       s1_fcs;
    reg [7:0] s1_byte;

    // The store's ready and the framer's own take are registered, decided a
    // cycle ahead from the next state, so the framer's decode stops at these
    // flip-flops and never reaches the ring's pop. Both equal the state
    // decode that they replace in every cycle, so the port behaves as before.
    // A payload take does not look at the store's valid, because the store
    // shows a datagram only once it holds all of it, and its queue is
    // refilled between two takes.
    reg ready_next;
    reg take;

    always @* begin
        case (state)
            STATE_IDLE:  ready_next = q_valid && !(arp_pending && !last_was_arp);
            STATE_LOAD0: ready_next = 1'b1;
            STATE_LOAD1: ready_next = 1'b1;
            STATE_LOAD2: ready_next = 1'b1;
            STATE_LOAD3: ready_next = !q_valid;
            STATE_FRAME: begin
                if (frame_final)
                    ready_next = 1'b0;
                else if (in_header)
                    ready_next = header_left == 6'd0 && payload_more && lane == 2'd0 && beats_more;
                else
                    ready_next = payload_more && lane == 2'd3 && payload_left != 11'd1 && beats_more;
            end
            STATE_FCS:   ready_next = count == 4'd3 && beats_more;
            STATE_GAP:   ready_next = beats_more && !(q_valid && beats_left == 9'd1);
            default:     ready_next = 1'b0;
        endcase
        if (rst)
            ready_next = 1'b0;
    end

    (* keep *)
    always @(posedge clk) begin
        q_ready <= ready_next;
        take <= ready_next;
    end

    // Only the state and the ARP flags are reset, and the reset overrides
    // them at the end of the process. The ready, take and header load flags
    // drop through their next-state decode. The frame registers and the first
    // stage run on through the reset, so the reset enables none of them.
    // The state is idle from the second reset cycle on, which leaves the
    // first stage idle well before the reset ends.
    always @(posedge clk) begin
        s1_en <= 1'b0;
        s1_data <= 1'b0;
        s1_fcs <= 1'b0;
        s1_byte <= 8'h00;

        if (arp_seen && !arp_pending) begin
            arp_pending <= 1'b1;
            arp_pending_mac <= arp_mac;
            arp_pending_ip <= arp_ip;
        end

        case (state)
            STATE_IDLE: begin
                count <= 4'd0;
                lane <= 2'd0;
                // alternate when both wait, so neither starves
                if (arp_pending && (!q_valid || !last_was_arp))
                    state <= STATE_ARP;
                else if (q_valid)
                    state <= STATE_LOAD0;
            end

            STATE_ARP: begin
                is_arp <= 1'b1;
                dst_mac <= arp_pending_mac;
                dst_ip <= arp_pending_ip;
                length <= 11'd0;
                payload_left <= 11'd0;
                beats_left <= 9'd0;
                arp_pending <= 1'b0;
                last_was_arp <= 1'b1;
                state <= STATE_PREAMBLE;
            end

            // Header words from the store. A field is loaded in every cycle
            // that its state waits, so the store's valid stays off the
            // enables, and the last load is the word taken.
            STATE_LOAD0: begin
                is_arp <= 1'b0;
                last_was_arp <= 1'b0;
                dst_ip <= q_data[31:0];
                if (q_valid)
                    state <= STATE_LOAD1;
            end
            STATE_LOAD1: begin
                dst_mac[31:0] <= q_data[31:0];
                if (q_valid)
                    state <= STATE_LOAD2;
            end
            STATE_LOAD2: begin
                {dst_port, dst_mac[47:32]} <= q_data[31:0];
                if (q_valid)
                    state <= STATE_LOAD3;
            end
            STATE_LOAD3: begin
                beats_left <= q_data[35:27];
                src_port <= q_data[26:11];
                length <= q_data[10:0];
                payload_left <= q_data[10:0];
                if (q_valid)
                    state <= STATE_PREAMBLE;
            end

            // The counts' flags are set here rather than from the store's
            // word, to keep its read out of the compares.
            STATE_PREAMBLE: begin
                s1_en <= 1'b1;
                s1_byte <= (count == 4'd7) ? 8'hD5 : 8'h55;
                count <= count + 4'd1;
                header_left <= 6'd41;
                frame_left <= (length < 11'd18) ? 12'd59 : {1'b0, length} + 12'd41;
                payload_more <= (payload_left != 11'd0);
                beats_more <= (beats_left != 9'd0);
                in_header <= 1'b1;
                frame_final <= 1'b0;
                if (count == 4'd7)
                    state <= STATE_FRAME;
            end

            STATE_FRAME: begin
                s1_en <= 1'b1;
                s1_data <= 1'b1;
                frame_left <= frame_left - 12'd1;
                frame_final <= (frame_left == 12'd1);
                if (in_header) begin
                    s1_byte <= header[335:328];
                    header_left <= header_left - 6'd1;
                    in_header <= (header_left != 6'd0);
                end else if (payload_more) begin
                    payload_left <= payload_left - 11'd1;
                    payload_more <= (payload_left != 11'd1);
                    lane <= lane + 2'd1;
                    if (take) begin
                        s1_byte <= q_data[7:0];
                        word <= q_data[31:8];
                        beats_left <= beats_left - 9'd1;
                        beats_more <= (beats_left != 9'd1);
                    end else begin
                        s1_byte <= word[7:0];
                        word <= {8'd0, word[23:8]};
                    end
                end
                count <= 4'd0;
                if (frame_final)
                    state <= STATE_FCS;
            end

            STATE_FCS: begin
                s1_en <= 1'b1;
                s1_fcs <= 1'b1;
                count <= count + 4'd1;
                if (count == 4'd3) begin
                    count <= 4'd0;
                    state <= STATE_GAP;
                end
            end

            // gap, and words of the packet beyond its length are dropped
            default: begin
                if (count != 4'd11)
                    count <= count + 4'd1;
                if (beats_more) begin
                    if (q_valid) begin
                        beats_left <= beats_left - 9'd1;
                        beats_more <= (beats_left != 9'd1);
                    end
                end else if (count == 4'd11) begin
                    state <= STATE_IDLE;
                end
            end
        endcase

        if (rst) begin
            state <= STATE_IDLE;
            arp_pending <= 1'b0;
            last_was_arp <= 1'b0;
        end
    end

    // header shift register
    //
    // The header is loaded in every preamble cycle and shifts in every other
    // cycle, so its 336 bits need no enable. Only its value from the SFD on
    // is used, and the last load, with the SFD, comes six or more cycles
    // after the fields, once the checksum pipeline has settled. The load flag
    // is set a cycle ahead from the next state, and the ARP select is copied a
    // cycle after is_arp, which still leaves it six cycles before the last
    // load. Every seven bytes have their own kept copies in a block of their
    // own, because Yosys merges equal bits of one register even in a kept
    // process.
    wire         preamble_next = !rst && ((state == STATE_ARP) || (state == STATE_LOAD3 && q_valid) ||
                                          (state == STATE_PREAMBLE && count != 4'd7));
    wire [335:0] header_shifted = {header[327:0], 8'h00};

    genvar part;
    generate
        for (part = 0; part < 6; part = part + 1) begin : header_part
            reg        load;
            reg        arp;
            reg [55:0] value;

            (* keep *)
            always @(posedge clk) begin
                load <= preamble_next;
                arp <= is_arp;
            end

            always @(posedge clk)
                if (load)
                    value <= arp ? arp_header[56 * part +: 56] : udp_header[56 * part +: 56];
                else
                    value <= header_shifted[56 * part +: 56];

            assign header[56 * part +: 56] = value;
        end
    endgenerate

    // second stage: CRC, FCS and output
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [2:0]  fcs_sent;
    reg         tail_good;
    /* verilator lint_off PROCASSINIT */
    // power-up values, so that nothing is sent before the first reset
    reg  [1:0]  tail_left = 2'd0;
    reg         tail_on = 1'b0;
    reg         reset_seen = 1'b0;
    reg         frame_open = 1'b0;
    /* verilator lint_on PROCASSINIT */

    mac_crc32 crc_step (.crc_in(crc), .data(s1_byte), .crc_out(crc_next));

    // A reset that cuts a frame ends it here instead of dropping TX_EN at
    // once, because a frame cut anywhere can end in four bytes that pass as
    // its FCS. Before the FCS we send the complement of the FCS so far, and an
    // FCS that has begun is finished. The reset lasts 16 cycles or more, so
    // the tail and a full gap fit inside it. The open flag follows TX_EN and
    // the FCS count as a register of its own, to keep it off the CRC's enable.

    // The transmit reset reaches this unit two cycles after sys_clk starts,
    // and until then the first stage runs from whatever state it powered up
    // in. TX_EN therefore has a power-up value and stays low until the first
    // reset, so that no runt frame leaves the port at configuration.
    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (tail_on) begin
            tx_en <= 1'b1;
            tx_byte <= tail_good ? ~crc[7:0] : crc[7:0];
            crc <= {8'hFF, crc[31:8]};
            tail_left <= tail_left - 2'd1;
            tail_on <= (tail_left != 2'd0);
            frame_open <= (fcs_sent != 3'd4);
        end else if (rst && frame_open) begin
            tx_en <= 1'b1;
            tx_byte <= (fcs_sent != 3'd0) ? ~crc[7:0] : crc[7:0];
            crc <= {8'hFF, crc[31:8]};
            fcs_sent <= 3'd4;
            tail_good <= (fcs_sent != 3'd0);
            tail_left <= (fcs_sent != 3'd0) ? 2'd2 - fcs_sent[1:0] : 2'd2;
            tail_on <= (fcs_sent != 3'd3);
            frame_open <= 1'b0;
        end else if (rst) begin
            tx_en <= 1'b0;
            tx_byte <= 8'h00;
            crc <= 32'hFFFF_FFFF;
            fcs_sent <= 3'd4;
            tail_left <= 2'd0;
            tail_on <= 1'b0;
            frame_open <= 1'b0;
        end else begin
            tx_en <= s1_en && reset_seen;
            frame_open <= s1_en && reset_seen && !(s1_fcs && fcs_sent == 3'd3);
            fcs_sent <= s1_fcs ? fcs_sent + 3'd1 : 3'd0;
            if (s1_fcs) begin
                tx_byte <= ~crc[7:0];
                crc <= {8'hFF, crc[31:8]};
            end else begin
                tx_byte <= s1_byte;
                crc <= s1_data ? crc_next : 32'hFFFF_FFFF;
            end
        end
    end

    // registered decodes against the state
`ifndef SYNTHESIS
    wire take_word = !in_header && payload_more && lane == 2'd0 && beats_more;
    wire ready_decode = (state == STATE_LOAD0) || (state == STATE_LOAD1) || (state == STATE_LOAD2) ||
                        (state == STATE_LOAD3) || (state == STATE_FRAME && take_word) ||
                        (state == STATE_GAP && beats_more);

    always @(posedge clk) begin
        if (reset_seen && (q_ready != ready_decode || take != ready_decode ||
                           header_part[0].load != (state == STATE_PREAMBLE)))
            $error("mac_tx: registered ready or header load differs from the state");
        if (reset_seen && !rst && state == STATE_FRAME && take && !q_valid)
            $error("mac_tx: payload word taken from an empty store");
    end
`endif

endmodule

`default_nettype wire
