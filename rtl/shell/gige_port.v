// Gigabit port: RGMII, MAC, IPv4/UDP datagrams and ARP replies.
// Receive runs in the RXC domain only as far as the frame checks. Records
// then cross into sys through a small FIFO and are stored whole, so a bad
// frame is dropped without a trace. Transmit, ARP replies and link state
// live in sys, because RXC can stop when the link drops.
`default_nettype none

module gige_port #(
    parameter [15:0] RX_UDP_PORT = 16'd7400,
    parameter RX_OUTPUT_SKID = 0
) (
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,

    input  wire        rx_arst,
    input  wire        sys_clk,
    input  wire        sys_clk90,
    input  wire        sys_rst,

    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,

    output wire        rx_valid,
    input  wire        rx_ready,
    output wire [31:0] rx_data,
    output wire        rx_last,
    output wire [10:0] rx_len,
    output wire [47:0] rx_src_mac,
    output wire [31:0] rx_src_ip,
    output wire [15:0] rx_src_port,

    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [31:0] tx_data,
    input  wire        tx_last,
    input  wire [10:0] tx_len,
    input  wire [47:0] tx_dst_mac,
    input  wire [31:0] tx_dst_ip,
    input  wire [15:0] tx_dst_port,
    input  wire [15:0] tx_src_port,

    output wire        rx_good,
    output wire        rx_error,
    output wire        rx_overflow,
    output reg         link_up
);

    // receive clock domain
    wire       rx_clk;
    wire       rx_rst;
    wire [7:0] rx_byte;
    wire       rx_dv;
    wire       rx_er;

    rgmii_rx rx_pins (
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .clk(rx_clk), .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er)
    );

    reset_sync rx_reset (.clk(rx_clk), .arst(rx_arst), .rst(rx_rst));

    // local reset copies
    wire receive_rst;
    wire crossing_rx_rst;
    wire crossing_sys_rst;
    wire rx_store_rst;
    wire rx_accept_rst;
    wire tx_store_rst;
    wire transmit_rst;
    wire link_rst;

    reset_local #(.ASYNC(1)) receive_reset (.clk(rx_clk), .domain_rst(rx_rst), .rst(receive_rst));
    reset_local #(.ASYNC(1)) crossing_rx_reset (.clk(rx_clk), .domain_rst(rx_rst), .rst(crossing_rx_rst));
    reset_local crossing_sys_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(crossing_sys_rst));
    reset_local rx_store_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(rx_store_rst));
    reset_local rx_accept_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(rx_accept_rst));
    reset_local tx_store_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(tx_store_rst));
    reset_local transmit_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(transmit_rst));
    reset_local link_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(link_rst));

    wire [79:0] rx_address;

    cdc_sync #(.WIDTH(80)) address_sync (.clk(rx_clk), .d({local_mac, local_ip}), .q(rx_address));

    wire        rec_valid;
    wire        rec_ready;
    wire [34:0] rec_data;
    wire        link_status;
    wire        heartbeat;
    wire        activity;

    mac_rx #(.UDP_PORT(RX_UDP_PORT)) receive (
        .clk(rx_clk), .rst(receive_rst),
        .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er),
        .local_mac(rx_address[79:32]), .local_ip(rx_address[31:0]),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
        .link_status(link_status), .heartbeat(heartbeat), .activity(activity)
    );

    // crossing into sys
    wire        sys_rec_valid;
    wire        sys_rec_ready;
    wire [34:0] sys_rec_data;

    cdc_fifo #(.WIDTH(35), .DEPTH_LOG2(4)) rx_crossing (
        .wr_clk(rx_clk), .wr_rst(crossing_rx_rst),
        .wr_valid(rec_valid), .wr_ready(rec_ready), .wr_data(rec_data),
        .rd_clk(sys_clk), .rd_rst(crossing_sys_rst),
        .rd_valid(sys_rec_valid), .rd_ready(sys_rec_ready), .rd_data(sys_rec_data)
    );

    // receive store
    wire        arp_seen;
    wire [47:0] arp_mac;
    wire [31:0] arp_ip;

    wire        store_valid;
    wire        store_ready;
    wire [31:0] store_data;
    wire        store_last;
    wire [10:0] store_len;

    udp_rx_buffer rx_store (
        .clk(sys_clk), .rst(rx_store_rst), .accept_rst(rx_accept_rst),
        .rec_valid(sys_rec_valid), .rec_ready(sys_rec_ready), .rec_data(sys_rec_data),
        .rx_valid(store_valid), .rx_ready(store_ready), .rx_data(store_data), .rx_last(store_last),
        .rx_len(store_len), .rx_src_mac(rx_src_mac), .rx_src_ip(rx_src_ip), .rx_src_port(rx_src_port),
        .rx_good(rx_good), .rx_error(rx_error), .rx_overflow(rx_overflow),
        .arp_seen(arp_seen), .arp_mac(arp_mac), .arp_ip(arp_ip)
    );

    // Receive output. Where the stream leaves the shell, it passes a skid so
    // that valid, data, last, length and the store's ready are all
    // flip-flops. The source fields are loaded as the store reads the next
    // frame's header, which can be while the skid still holds the last words
    // of a frame, so a port that uses them is built without the skid.
    generate
        if (RX_OUTPUT_SKID) begin : rx_output_skid
            // The skid's reset is one cycle ahead of the store's copy, so its
            // valid drops in the same cycle as the store's own did.
            (* keep *) reg output_rst;

            initial output_rst = 1'b1;

            always @(posedge sys_clk)
                output_rst <= sys_rst;

            sdram_skid #(.WIDTH(44)) output_skid (
                .clk(sys_clk), .rst(output_rst),
                .in_valid(store_valid), .in_ready(store_ready),
                .in_data({store_len, store_last, store_data}),
                .out_valid(rx_valid), .out_ready(rx_ready),
                .out_data({rx_len, rx_last, rx_data})
            );
        end else begin : rx_output_direct
            assign rx_valid = store_valid;
            assign store_ready = rx_ready;
            assign rx_data = store_data;
            assign rx_last = store_last;
            assign rx_len = store_len;
        end
    endgenerate

    // transmit
    wire        tq_valid;
    wire        tq_ready;
    wire [35:0] tq_data;
    wire [7:0]  tx_byte;
    wire        tx_en;

    udp_tx_buffer tx_store (
        .clk(sys_clk), .rst(tx_store_rst),
        .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
        .tx_len(tx_len), .tx_dst_mac(tx_dst_mac), .tx_dst_ip(tx_dst_ip),
        .tx_dst_port(tx_dst_port), .tx_src_port(tx_src_port),
        .q_valid(tq_valid), .q_ready(tq_ready), .q_data(tq_data)
    );

    mac_tx transmit (
        .clk(sys_clk), .rst(transmit_rst),
        .local_mac(local_mac), .local_ip(local_ip),
        .q_valid(tq_valid), .q_ready(tq_ready), .q_data(tq_data),
        .arp_seen(arp_seen), .arp_mac(arp_mac), .arp_ip(arp_ip),
        .tx_byte(tx_byte), .tx_en(tx_en)
    );

    rgmii_tx tx_pins (
        .clk(sys_clk), .clk90(sys_clk90), .tx_byte(tx_byte), .tx_en(tx_en),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
    );

    // link state
    wire [2:0] link_sync;

    cdc_sync #(.WIDTH(3)) link_crossing (.clk(sys_clk), .d({link_status, heartbeat, activity}), .q(link_sync));

    // RXC counts as alive while its heartbeat (one toggle per 256 cycles) keeps
    // turning within 1,024 sys cycles. Frames keep the link up for about 0.5 s
    // when the PHY sends no in-band status.
    reg [1:0]  edge_history;
    reg [10:0] alive_timer;
    reg [25:0] activity_timer;

    always @(posedge sys_clk) begin
        if (link_rst) begin
            edge_history <= 2'b00;
            alive_timer <= 11'h7FF;
            activity_timer <= 26'h3FF_FFFF;
            link_up <= 1'b0;
        end else begin
            edge_history <= link_sync[1:0];
            if (link_sync[1] != edge_history[1])
                alive_timer <= 11'd0;
            else if (!alive_timer[10])
                alive_timer <= alive_timer + 11'd1;
            if (link_sync[0] != edge_history[0])
                activity_timer <= 26'd0;
            else if (activity_timer != 26'h3FF_FFFF)
                activity_timer <= activity_timer + 26'd1;
            link_up <= !alive_timer[10] && (link_sync[2] || activity_timer != 26'h3FF_FFFF);
        end
    end

endmodule

`default_nettype wire
