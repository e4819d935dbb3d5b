// Shell: clocks, resets, gigabit ports, register bus and SDRAM controller
`default_nettype none

module shell (
    // board
    input  wire         clk25,
    input  wire         rst_n,
    output wire [3:0]   led,

    input  wire         rgmii0_rxc,
    input  wire         rgmii0_rx_ctl,
    input  wire [3:0]   rgmii0_rxd,
    output wire         rgmii0_txc,
    output wire         rgmii0_tx_ctl,
    output wire [3:0]   rgmii0_txd,
    input  wire         rgmii1_rxc,
    input  wire         rgmii1_rx_ctl,
    input  wire [3:0]   rgmii1_rxd,
    output wire         rgmii1_txc,
    output wire         rgmii1_tx_ctl,
    output wire [3:0]   rgmii1_txd,
    input  wire         rgmii2_rxc,
    input  wire         rgmii2_rx_ctl,
    input  wire [3:0]   rgmii2_rxd,
    output wire         rgmii2_txc,
    output wire         rgmii2_tx_ctl,
    output wire [3:0]   rgmii2_txd,

    // PHY management
    output wire         mdc,
    output wire [2:0]   phy_rst_n,
    output wire         mdio_o,
    output wire         mdio_oe,
    input  wire         mdio_i,

    // SDRAM
    output wire         sdram_clk,
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [1:0]   sdram_ba,
    output wire [12:0]  sdram_a,
    output wire [3:0]   sdram_dqm,
    output wire [31:0]  sdram_dq_o,
    output wire [31:0]  sdram_dq_oe_n,
    input  wire [31:0]  sdram_dq_i,

    // core clocks and resets
    output wire         sys_clk,
    /* verilator lint_off SYNCASYNCNET */ // sys_rst also asserts every other domain's reset asynchronously
    output wire         sys_rst,
    /* verilator lint_on SYNCASYNCNET */
    output wire         pillar_clk,
    output wire         pillar_rst,
    output wire         conv_clk,
    output wire         conv_rst,

    // head streams (sys)

    output wire         head0_valid,
    input  wire         head0_ready,
    output wire [31:0]  head0_data,
    output wire         head0_last,
    output wire [10:0]  head0_len,
    output wire         head1_valid,
    input  wire         head1_ready,
    output wire [31:0]  head1_data,
    output wire         head1_last,
    output wire [10:0]  head1_len,
    input  wire [1:0]   head_drop,

    // output stream (sys)
    input  wire         out_valid,
    output wire         out_ready,
    input  wire [31:0]  out_data,
    input  wire         out_last,
    input  wire [10:0]  out_len,

    // register slaves (pillar, conv)

    output wire         preg_stb,
    output wire         preg_we,
    output wire [15:0]  preg_addr,
    output wire [31:0]  preg_wdata,
    output wire         preg_bank,
    input  wire         preg_ack,
    input  wire [31:0]  preg_rdata,
    input  wire         preg_err,
    output wire         creg_stb,
    output wire         creg_we,
    output wire [15:0]  creg_addr,
    output wire [31:0]  creg_wdata,
    output wire         creg_bank,
    input  wire         creg_ack,
    input  wire [31:0]  creg_rdata,
    input  wire         creg_err,

    // sweep bank handshake (pillar), accept (conv), done (sys)
    input  wire         open_req,
    output wire         open_ack,
    output wire         open_bank,
    output wire [7:0]   open_commit,
    input  wire         conv_accept,
    input  wire         conv_accept_bank,
    input  wire         sweep_done,
    input  wire         sweep_done_bank,

    // SDRAM client port 0 (sys)
    input  wire         p0_req_valid,
    output wire         p0_req_ready,
    input  wire [23:0]  p0_req_addr,
    input  wire [8:0]   p0_req_len,
    input  wire         p0_wdata_valid,
    output wire         p0_wdata_ready,
    input  wire [31:0]  p0_wdata,
    output wire         p0_wack,

    // SDRAM client port 1 (pillar)
    input  wire         p1_req_valid,
    output wire         p1_req_ready,
    input  wire         p1_req_write,
    input  wire [23:0]  p1_req_addr,
    input  wire [8:0]   p1_req_len,
    input  wire         p1_wdata_valid,
    output wire         p1_wdata_ready,
    input  wire [31:0]  p1_wdata,
    output wire         p1_rdata_valid,
    input  wire         p1_rdata_ready,
    output wire [31:0]  p1_rdata,
    output wire         p1_wack,

    // SDRAM client port 2 (pillar)
    input  wire         p2_req_valid,
    output wire         p2_req_ready,
    input  wire         p2_req_write,
    input  wire [23:0]  p2_req_addr,
    input  wire [8:0]   p2_req_len,
    input  wire         p2_wdata_valid,
    output wire         p2_wdata_ready,
    input  wire [31:0]  p2_wdata,
    output wire         p2_rdata_valid,
    input  wire         p2_rdata_ready,
    output wire [31:0]  p2_rdata,
    output wire         p2_wack,

    // SDRAM client port 3 (pillar)
    input  wire         p3_req_valid,
    output wire         p3_req_ready,
    input  wire         p3_req_write,
    input  wire [23:0]  p3_req_addr,
    input  wire [8:0]   p3_req_len,
    input  wire         p3_wdata_valid,
    output wire         p3_wdata_ready,
    input  wire [31:0]  p3_wdata,
    output wire         p3_rdata_valid,
    output wire [31:0]  p3_rdata,
    output wire         p3_wack,

    // SDRAM client port 4 (conv)
    input  wire         p4_req_valid,
    output wire         p4_req_ready,
    input  wire [23:0]  p4_req_addr,
    input  wire [8:0]   p4_req_len,
    output wire         p4_rdata_valid,
    output wire [31:0]  p4_rdata,

    // SDRAM client port 5 (pillar)
    input  wire         p5_req_valid,
    output wire         p5_req_ready,
    input  wire [23:0]  p5_req_addr,
    input  wire [8:0]   p5_req_len,
    input  wire         p5_wdata_valid,
    output wire         p5_wdata_ready,
    output wire         p5_wack
);

    /* verilator lint_off PINCONNECTEMPTY */ // unused outputs of ports 0 and 1 are left open

    // clocks and resets
    wire sys_clk90;
    wire sdram_clk_phase;
    wire pll_a_locked;
    wire pll_b_locked;
    wire rx0_arst;
    wire rx1_arst;
    wire rx2_arst;
    wire conv_hard_rst;
    wire [5:0] in_reset;
    wire [4:0] soft_reset;
    wire soft_sys_reset;

    // SDRAM clock at 135 degrees and capture at the fourth edge suit the assumed 4.5 ns pad and 0.5 ns board delays.
    clocks #(
        .SDRAM_PHASE(135)
    ) clocks (
        .clk25(clk25),
        .sys_clk(sys_clk),
        .sys_clk90(sys_clk90),
        .sdram_clk_phase(sdram_clk_phase),
        .pll_a_locked(pll_a_locked),
        .pillar_clk(pillar_clk),
        .conv_clk(conv_clk),
        .pll_b_locked(pll_b_locked)
    );

    reset_ctrl reset_ctrl (
        .rst_n(rst_n),
        .pll_a_locked(pll_a_locked),
        .pll_b_locked(pll_b_locked),
        .sys_clk(sys_clk),
        .pillar_clk(pillar_clk),
        .conv_clk(conv_clk),
        .soft_reset(soft_reset),
        .soft_sys_reset(soft_sys_reset),
        .rx0_arst(rx0_arst),
        .rx1_arst(rx1_arst),
        .rx2_arst(rx2_arst),
        .sys_rst(sys_rst),
        .pillar_rst(pillar_rst),
        .conv_rst(conv_rst),
        .conv_hard_rst(conv_hard_rst),
        .in_reset(in_reset)
    );

    // local reset copies for the shell's own units
    wire tx_mux_rst;
    wire mdio_rst;
    wire sdram_sys_rst;
    wire sdram_p0_rst;
    wire sdram_p1_rst;
    wire sdram_p2_rst;
    wire sdram_p3_rst;
    wire sdram_p4_rst;
    wire sdram_p5_rst;

    reset_local tx_mux_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(tx_mux_rst));
    reset_local mdio_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(mdio_rst));
    reset_local sdram_sys_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(sdram_sys_rst));
    reset_local sdram_p0_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(sdram_p0_rst));
    reset_local sdram_p1_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(sdram_p1_rst));
    reset_local sdram_p2_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(sdram_p2_rst));
    reset_local sdram_p3_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(sdram_p3_rst));
    reset_local sdram_p4_reset (.clk(conv_clk), .domain_rst(conv_rst), .rst(sdram_p4_rst));
    reset_local sdram_p5_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(sdram_p5_rst));

    // gigabit ports
    wire [95:0] local_ip;
    wire [2:0]  rx_good;
    wire [2:0]  rx_error;
    wire [2:0]  rx_overflow;
    wire [2:0]  link_up;

    wire        cmd_valid;
    wire        cmd_ready;
    wire [31:0] cmd_data;
    wire        cmd_last;
    wire [10:0] cmd_len;
    wire [47:0] cmd_src_mac;
    wire [31:0] cmd_src_ip;
    wire [15:0] cmd_src_port;

    wire        tx_valid;
    wire        tx_ready;
    wire [31:0] tx_data;
    wire        tx_last;
    wire [10:0] tx_len;
    wire [47:0] tx_dst_mac;
    wire [31:0] tx_dst_ip;
    wire [15:0] tx_dst_port;
    wire [15:0] tx_src_port;

    gige_port #(.RX_UDP_PORT(7400), .RX_OUTPUT_SKID(1)) port0 (
        .rgmii_rxc(rgmii0_rxc),
        .rgmii_rx_ctl(rgmii0_rx_ctl),
        .rgmii_rxd(rgmii0_rxd),
        .rgmii_txc(rgmii0_txc),
        .rgmii_tx_ctl(rgmii0_tx_ctl),
        .rgmii_txd(rgmii0_txd),
        .rx_arst(rx0_arst),
        .sys_clk(sys_clk),
        .sys_clk90(sys_clk90),
        .sys_rst(sys_rst),
        .local_mac(48'h02_4C_42_00_00_00),
        .local_ip(local_ip[31:0]),
        .rx_valid(head0_valid),
        .rx_ready(head0_ready),
        .rx_data(head0_data),
        .rx_last(head0_last),
        .rx_len(head0_len),
        .rx_src_mac(),
        .rx_src_ip(),
        .rx_src_port(),
        .tx_valid(1'b0),
        .tx_ready(),
        .tx_data(32'd0),
        .tx_last(1'b0),
        .tx_len(11'd0),
        .tx_dst_mac(48'd0),
        .tx_dst_ip(32'd0),
        .tx_dst_port(16'd0),
        .tx_src_port(16'd0),
        .rx_good(rx_good[0]),
        .rx_error(rx_error[0]),
        .rx_overflow(rx_overflow[0]),
        .link_up(link_up[0])
    );

    gige_port #(.RX_UDP_PORT(7400), .RX_OUTPUT_SKID(1)) port1 (
        .rgmii_rxc(rgmii1_rxc),
        .rgmii_rx_ctl(rgmii1_rx_ctl),
        .rgmii_rxd(rgmii1_rxd),
        .rgmii_txc(rgmii1_txc),
        .rgmii_tx_ctl(rgmii1_tx_ctl),
        .rgmii_txd(rgmii1_txd),
        .rx_arst(rx1_arst),
        .sys_clk(sys_clk),
        .sys_clk90(sys_clk90),
        .sys_rst(sys_rst),
        .local_mac(48'h02_4C_42_00_00_01),
        .local_ip(local_ip[63:32]),
        .rx_valid(head1_valid),
        .rx_ready(head1_ready),
        .rx_data(head1_data),
        .rx_last(head1_last),
        .rx_len(head1_len),
        .rx_src_mac(),
        .rx_src_ip(),
        .rx_src_port(),
        .tx_valid(1'b0),
        .tx_ready(),
        .tx_data(32'd0),
        .tx_last(1'b0),
        .tx_len(11'd0),
        .tx_dst_mac(48'd0),
        .tx_dst_ip(32'd0),
        .tx_dst_port(16'd0),
        .tx_src_port(16'd0),
        .rx_good(rx_good[1]),
        .rx_error(rx_error[1]),
        .rx_overflow(rx_overflow[1]),
        .link_up(link_up[1])
    );

    gige_port #(.RX_UDP_PORT(7500)) port2 (
        .rgmii_rxc(rgmii2_rxc),
        .rgmii_rx_ctl(rgmii2_rx_ctl),
        .rgmii_rxd(rgmii2_rxd),
        .rgmii_txc(rgmii2_txc),
        .rgmii_tx_ctl(rgmii2_tx_ctl),
        .rgmii_txd(rgmii2_txd),
        .rx_arst(rx2_arst),
        .sys_clk(sys_clk),
        .sys_clk90(sys_clk90),
        .sys_rst(sys_rst),
        .local_mac(48'h02_4C_42_00_00_02),
        .local_ip(local_ip[95:64]),
        .rx_valid(cmd_valid),
        .rx_ready(cmd_ready),
        .rx_data(cmd_data),
        .rx_last(cmd_last),
        .rx_len(cmd_len),
        .rx_src_mac(cmd_src_mac),
        .rx_src_ip(cmd_src_ip),
        .rx_src_port(cmd_src_port),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_data(tx_data),
        .tx_last(tx_last),
        .tx_len(tx_len),
        .tx_dst_mac(tx_dst_mac),
        .tx_dst_ip(tx_dst_ip),
        .tx_dst_port(tx_dst_port),
        .tx_src_port(tx_src_port),
        .rx_good(rx_good[2]),
        .rx_error(rx_error[2]),
        .rx_overflow(rx_overflow[2]),
        .link_up(link_up[2])
    );

    // register bus
    wire        reply_valid;
    wire        reply_ready;
    wire [31:0] reply_data;
    wire        reply_last;
    wire [10:0] reply_len;
    wire [47:0] reply_mac;
    wire [31:0] reply_ip;
    wire [15:0] reply_port;
    wire        output_enable;
    wire [2:0]  phy_reset;
    wire [47:0] dest_mac;
    wire [31:0] dest_ip;
    wire [15:0] dest_port;
    wire        mdio_start;
    wire        mdio_read;
    wire [4:0]  mdio_phy;
    wire [4:0]  mdio_register;
    wire [15:0] mdio_write_data;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;

    regbus regbus (
        .sys_clk(sys_clk),
        .sys_rst(sys_rst),
        .pillar_clk(pillar_clk),
        .pillar_rst(pillar_rst),
        .conv_clk(conv_clk),
        .conv_rst(conv_rst),
        .conv_hard_rst(conv_hard_rst),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_data(cmd_data),
        .cmd_last(cmd_last),
        .cmd_len(cmd_len),
        .cmd_src_mac(cmd_src_mac),
        .cmd_src_ip(cmd_src_ip),
        .cmd_src_port(cmd_src_port),
        .reply_valid(reply_valid),
        .reply_ready(reply_ready),
        .reply_data(reply_data),
        .reply_last(reply_last),
        .reply_len(reply_len),
        .reply_mac(reply_mac),
        .reply_ip(reply_ip),
        .reply_port(reply_port),
        .soft_reset(soft_reset),
        .soft_sys_reset(soft_sys_reset),
        .domain_in_reset(in_reset),
        .link_up(link_up),
        .output_enable(output_enable),
        .phy_reset(phy_reset),
        .dest_mac(dest_mac),
        .dest_ip(dest_ip),
        .dest_port(dest_port),
        .local_ip(local_ip),
        .mdio_start(mdio_start),
        .mdio_read(mdio_read),
        .mdio_phy(mdio_phy),
        .mdio_register(mdio_register),
        .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy),
        .mdio_read_data(mdio_read_data),
        .rx_good(rx_good),
        .rx_error(rx_error),
        .rx_overflow(rx_overflow),
        .head_drop(head_drop),
        .preg_stb(preg_stb),
        .preg_we(preg_we),
        .preg_addr(preg_addr),
        .preg_wdata(preg_wdata),
        .preg_bank(preg_bank),
        .preg_ack(preg_ack),
        .preg_rdata(preg_rdata),
        .preg_err(preg_err),
        .creg_stb(creg_stb),
        .creg_we(creg_we),
        .creg_addr(creg_addr),
        .creg_wdata(creg_wdata),
        .creg_bank(creg_bank),
        .creg_ack(creg_ack),
        .creg_rdata(creg_rdata),
        .creg_err(creg_err),
        .open_req(open_req),
        .open_ack(open_ack),
        .open_bank(open_bank),
        .open_commit(open_commit),
        .conv_accept(conv_accept),
        .conv_accept_bank(conv_accept_bank),
        .sweep_done(sweep_done),
        .sweep_done_bank(sweep_done_bank)
    );

    tx_mux tx_mux (
        .clk(sys_clk),
        .rst(tx_mux_rst),
        .reply_valid(reply_valid),
        .reply_ready(reply_ready),
        .reply_data(reply_data),
        .reply_last(reply_last),
        .reply_len(reply_len),
        .reply_mac(reply_mac),
        .reply_ip(reply_ip),
        .reply_port(reply_port),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_last(out_last),
        .out_len(out_len),
        .output_enable(output_enable),
        .dest_mac(dest_mac),
        .dest_ip(dest_ip),
        .dest_port(dest_port),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_data(tx_data),
        .tx_last(tx_last),
        .tx_len(tx_len),
        .tx_dst_mac(tx_dst_mac),
        .tx_dst_ip(tx_dst_ip),
        .tx_dst_port(tx_dst_port),
        .tx_src_port(tx_src_port)
    );

    mdio_master mdio_master (
        .clk(sys_clk),
        .rst(mdio_rst),
        .start(mdio_start),
        .read(mdio_read),
        .phy(mdio_phy),
        .register_address(mdio_register),
        .write_data(mdio_write_data),
        .busy(mdio_busy),
        .read_data(mdio_read_data),
        .mdc(mdc),
        .mdio_o(mdio_o),
        .mdio_oe(mdio_oe),
        .mdio_i(mdio_i)
    );

    assign phy_rst_n = ~phy_reset;
    assign led = {~sys_rst, link_up};

    // SDRAM controller. Request fields that a port's client never varies
    // are fixed here, port 0 in the low bits (see the port table in the
    // microarchitecture notes).
    sdram_ctrl #(
        .READ_CAPTURE(4),
        .ADDR_ZERO_OF({24'h000000, 24'h0000ff, 24'h000000, 24'hc00000, 24'hc00000, 24'h0000ff}),
        .LEN_FIXED_OF({9'h0ff, 9'h1ff, 9'h000, 9'h000, 9'h000, 9'h001}),
        .LEN_VALUE_OF({9'd0, 9'd256, 9'd0, 9'd0, 9'd0, 9'd0}),
        .READ_STALLS_OF(6'b000110)
    ) sdram_ctrl (
        .sys_clk(sys_clk),
        .sys_rst(sdram_sys_rst),
        .sdram_clk_phase(sdram_clk_phase),
        .p0_clk(sys_clk),
        .p0_rst(sdram_p0_rst),
        .p0_req_valid(p0_req_valid),
        .p0_req_ready(p0_req_ready),
        .p0_req_write(1'b1),
        .p0_req_addr(p0_req_addr),
        .p0_req_len(p0_req_len),
        .p0_wdata_valid(p0_wdata_valid),
        .p0_wdata_ready(p0_wdata_ready),
        .p0_wdata(p0_wdata),
        .p0_rdata_valid(),
        .p0_rdata_ready(1'b1),
        .p0_rdata(),
        .p0_wack(p0_wack),
        .p1_clk(pillar_clk),
        .p1_rst(sdram_p1_rst),
        .p1_req_valid(p1_req_valid),
        .p1_req_ready(p1_req_ready),
        .p1_req_write(p1_req_write),
        .p1_req_addr(p1_req_addr),
        .p1_req_len(p1_req_len),
        .p1_wdata_valid(p1_wdata_valid),
        .p1_wdata_ready(p1_wdata_ready),
        .p1_wdata(p1_wdata),
        .p1_rdata_valid(p1_rdata_valid),
        .p1_rdata_ready(p1_rdata_ready),
        .p1_rdata(p1_rdata),
        .p1_wack(p1_wack),
        .p2_clk(pillar_clk),
        .p2_rst(sdram_p2_rst),
        .p2_req_valid(p2_req_valid),
        .p2_req_ready(p2_req_ready),
        .p2_req_write(p2_req_write),
        .p2_req_addr(p2_req_addr),
        .p2_req_len(p2_req_len),
        .p2_wdata_valid(p2_wdata_valid),
        .p2_wdata_ready(p2_wdata_ready),
        .p2_wdata(p2_wdata),
        .p2_rdata_valid(p2_rdata_valid),
        .p2_rdata_ready(p2_rdata_ready),
        .p2_rdata(p2_rdata),
        .p2_wack(p2_wack),
        .p3_clk(pillar_clk),
        .p3_rst(sdram_p3_rst),
        .p3_req_valid(p3_req_valid),
        .p3_req_ready(p3_req_ready),
        .p3_req_write(p3_req_write),
        .p3_req_addr(p3_req_addr),
        .p3_req_len(p3_req_len),
        .p3_wdata_valid(p3_wdata_valid),
        .p3_wdata_ready(p3_wdata_ready),
        .p3_wdata(p3_wdata),
        .p3_rdata_valid(p3_rdata_valid),
        .p3_rdata_ready(1'b1),
        .p3_rdata(p3_rdata),
        .p3_wack(p3_wack),
        .p4_clk(conv_clk),
        .p4_rst(sdram_p4_rst),
        .p4_req_valid(p4_req_valid),
        .p4_req_ready(p4_req_ready),
        .p4_req_write(1'b0),
        .p4_req_addr(p4_req_addr),
        .p4_req_len(p4_req_len),
        .p4_wdata_valid(1'b0),
        .p4_wdata_ready(),
        .p4_wdata(32'd0),
        .p4_rdata_valid(p4_rdata_valid),
        .p4_rdata_ready(1'b1),
        .p4_rdata(p4_rdata),
        .p4_wack(),
        .p5_clk(pillar_clk),
        .p5_rst(sdram_p5_rst),
        .p5_req_valid(p5_req_valid),
        .p5_req_ready(p5_req_ready),
        .p5_req_write(1'b1),
        .p5_req_addr(p5_req_addr),
        .p5_req_len(p5_req_len),
        .p5_wdata_valid(p5_wdata_valid),
        .p5_wdata_ready(p5_wdata_ready),
        .p5_wdata(32'd0),
        .p5_rdata_valid(),
        .p5_rdata_ready(1'b1),
        .p5_rdata(),
        .p5_wack(p5_wack),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_o(sdram_dq_o),
        .sdram_dq_oe_n(sdram_dq_oe_n),
        .sdram_dq_i(sdram_dq_i)
    );

    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
