// Stand-in for the device top level that proves the testbench on its own.
// Port 2 echoes every UDP datagram back to its sender with the UDP ports
// swapped, and the SDRAM is initialized and refreshed but otherwise idle.
// The receive buffer crosses from rx to sys without a synchronizer because
// frames in the self-test case are spaced far apart.
`default_nettype none

module lidar_top #(
    parameter VARIANT = 0
) (
    input  wire        clk25,
    input  wire        rst_n,
    output wire [3:0]  led,

    input  wire        rgmii0_rxc,
    input  wire        rgmii0_rx_ctl,
    input  wire [3:0]  rgmii0_rxd,
    output wire        rgmii0_txc,
    output wire        rgmii0_tx_ctl,
    output wire [3:0]  rgmii0_txd,
    input  wire        rgmii1_rxc,
    input  wire        rgmii1_rx_ctl,
    input  wire [3:0]  rgmii1_rxd,
    output wire        rgmii1_txc,
    output wire        rgmii1_tx_ctl,
    output wire [3:0]  rgmii1_txd,
    input  wire        rgmii2_rxc,
    input  wire        rgmii2_rx_ctl,
    input  wire [3:0]  rgmii2_rxd,
    output wire        rgmii2_txc,
    output wire        rgmii2_tx_ctl,
    output wire [3:0]  rgmii2_txd,

    output wire        mdc,
    inout  wire        mdio,
    output wire [2:0]  phy_rst_n,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // clocks: sys 125 MHz, TXC at 90 degrees, SDRAM clock at 180 degrees
    wire sys_clk;
    wire clk90;
    wire clk180;
    wire lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOS_DIV(5), .CLKOS2_DIV(5),
        .CLKOP_CPHASE(4), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(clk25), .CLKFB(sys_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(sys_clk), .CLKOS(clk90), .CLKOS2(clk180), .CLKOS3(), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    reg [2:0] reset_pipe;
    wire      rst = reset_pipe[2];

    always @(posedge sys_clk or negedge rst_n or negedge lock) begin
        if (!rst_n || !lock)
            reset_pipe <= 3'b111;
        else
            reset_pipe <= {reset_pipe[1:0], 1'b0};
    end

    assign led = {lock, rst, 2'b00};
    assign mdc = 1'b0;
    assign mdio = 1'bz;
    assign phy_rst_n = 3'b111;

    // idle transmitters on the head ports
    ODDRX1F txc0_ddr (.SCLK(clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii0_txc));
    ODDRX1F txc1_ddr (.SCLK(clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii1_txc));
    assign rgmii0_tx_ctl = 1'b0;
    assign rgmii0_txd = 4'h0;
    assign rgmii1_tx_ctl = 1'b0;
    assign rgmii1_txd = 4'h0;

    // port 2 receive
    wire [3:0] rise_nibble;
    wire [3:0] fall_nibble;
    wire       rx_dv;
    wire       rx_ctl_fall;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : rx_bit
            IDDRX1F ddr (.D(rgmii2_rxd[i]), .SCLK(rgmii2_rxc), .RST(1'b0),
                          .Q0(rise_nibble[i]), .Q1(fall_nibble[i]));
        end
    endgenerate
    IDDRX1F rx_ctl_ddr (.D(rgmii2_rx_ctl), .SCLK(rgmii2_rxc), .RST(1'b0), .Q0(rx_dv), .Q1(rx_ctl_fall));

    wire [7:0]  rx_byte = {fall_nibble, rise_nibble};
    reg  [7:0]  rx_buffer [0:2047];
    reg         rx_in_frame;
    reg  [10:0] rx_count;
    reg         rx_toggle;

    initial begin
        rx_in_frame = 1'b0;
        rx_count = 11'd0;
        rx_toggle = 1'b0;
    end

    always @(posedge rgmii2_rxc) begin
        if (rx_dv && !rx_in_frame && rx_byte == 8'hd5) begin
            rx_in_frame <= 1'b1;
            rx_count <= 11'd0;
        end else if (rx_dv && rx_in_frame) begin
            rx_buffer[rx_count] <= rx_byte;
            rx_count <= rx_count + 11'd1;
        end else if (!rx_dv && rx_in_frame) begin
            rx_in_frame <= 1'b0;
            rx_toggle <= ~rx_toggle;
        end
    end

    // port 2 transmit
    reg  [2:0]  toggle_sync;
    reg         tx_busy;
    reg  [11:0] tx_index;
    reg  [10:0] tx_payload_length;
    reg  [10:0] tx_body_length;
    reg  [15:0] tx_checksum;
    reg  [31:0] tx_crc;
    reg  [7:0]  tx_byte;
    reg         tx_en;

    // faults planted on request, to see the testbench's checks fail
    reg fault_fcs;
    reg fault_checksum;
    reg fault_unknown;

    initial begin
        fault_fcs = $test$plusargs("fault_fcs");
        fault_checksum = $test$plusargs("fault_checksum");
        fault_unknown = $test$plusargs("fault_unknown");
    end

    wire [15:0] udp_length = {rx_buffer[38], rx_buffer[39]};
    wire [15:0] ip_length = udp_length + 16'd20;
    wire        is_udp = rx_buffer[12] == 8'h08 && rx_buffer[13] == 8'h00 && rx_buffer[23] == 8'd17;

    wire [19:0] checksum_sum = 20'h04500 + {4'h0, ip_length} + 20'h04000 + 20'h04011 + 20'h0c0a8 + 20'h00a0c +
                               {4'h0, rx_buffer[26], rx_buffer[27]} + {4'h0, rx_buffer[28], rx_buffer[29]};
    wire [16:0] checksum_fold = {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};

    function [7:0] frame_byte(input [10:0] n);
        begin
            if (n < 6)
                frame_byte = rx_buffer[n + 6];
            else if (n < 12)
                case (n)
                    11'd6: frame_byte = 8'h02;
                    11'd7: frame_byte = 8'h4c;
                    11'd8: frame_byte = 8'h42;
                    11'd11: frame_byte = 8'h02;
                    default: frame_byte = 8'h00;
                endcase
            else if (n < 42)
                case (n)
                    11'd12: frame_byte = 8'h08;
                    11'd14: frame_byte = 8'h45;
                    11'd16: frame_byte = ip_length[15:8];
                    11'd17: frame_byte = ip_length[7:0];
                    11'd20: frame_byte = 8'h40;
                    11'd22: frame_byte = 8'd64;
                    11'd23: frame_byte = 8'd17;
                    11'd24: frame_byte = tx_checksum[15:8];
                    11'd25: frame_byte = tx_checksum[7:0];
                    11'd26: frame_byte = 8'd192;
                    11'd27: frame_byte = 8'd168;
                    11'd28: frame_byte = 8'd10;
                    11'd29: frame_byte = 8'd12;
                    11'd30: frame_byte = rx_buffer[26];
                    11'd31: frame_byte = rx_buffer[27];
                    11'd32: frame_byte = rx_buffer[28];
                    11'd33: frame_byte = rx_buffer[29];
                    11'd34: frame_byte = rx_buffer[36];
                    11'd35: frame_byte = rx_buffer[37];
                    11'd36: frame_byte = rx_buffer[34];
                    11'd37: frame_byte = rx_buffer[35];
                    11'd38: frame_byte = udp_length[15:8];
                    11'd39: frame_byte = udp_length[7:0];
                    default: frame_byte = 8'h00;
                endcase
            else if (n < 42 + tx_payload_length)
                frame_byte = rx_buffer[n];
            else
                frame_byte = 8'h00;
        end
    endfunction

    function [31:0] crc_next(input [31:0] crc, input [7:0] data);
        integer k;
        reg [31:0] c;
        begin
            c = crc;
            for (k = 0; k < 8; k = k + 1)
                c = (c[0] ^ data[k]) ? (c >> 1) ^ 32'hedb88320 : c >> 1;
            crc_next = c;
        end
    endfunction

    // asynchronous reset, so the DDR cells never sample an unknown enable
    always @(posedge sys_clk or posedge rst) begin
        if (rst) begin
            toggle_sync <= 3'b000;
            tx_busy <= 1'b0;
            tx_index <= 12'd0;
            tx_en <= 1'b0;
            tx_byte <= 8'h00;
            tx_crc <= 32'hffffffff;
            tx_payload_length <= 11'd0;
            tx_body_length <= 11'd0;
            tx_checksum <= 16'd0;
        end else begin
            toggle_sync <= {toggle_sync[1:0], rx_toggle};
            if (!tx_busy) begin
                tx_en <= 1'b0;
                if (toggle_sync[2] != toggle_sync[1] && is_udp) begin
                    tx_busy <= 1'b1;
                    tx_index <= 12'd0;
                    tx_payload_length <= udp_length[10:0] - 11'd8;
                    tx_body_length <= udp_length[10:0] + 11'd34 < 11'd60 ? 11'd60 : udp_length[10:0] + 11'd34;
                    tx_checksum <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]}) ^ {15'd0, fault_checksum};
                    tx_crc <= 32'hffffffff;
                end
            end else begin
                tx_index <= tx_index + 12'd1;
                tx_en <= 1'b1;
                if (tx_index < 7)
                    tx_byte <= 8'h55;
                else if (tx_index == 7)
                    tx_byte <= 8'hd5;
                else if (tx_index < 8 + tx_body_length) begin
                    tx_byte <= frame_byte(tx_index[10:0] - 11'd8);
                    tx_crc <= crc_next(tx_crc, frame_byte(tx_index[10:0] - 11'd8));
                end else if (tx_index < 12 + tx_body_length)
                    tx_byte <= ~tx_crc[8 * (tx_index - 8 - tx_body_length) +: 8] ^ {7'd0, fault_fcs};
                else begin
                    tx_en <= 1'b0;
                    if (tx_index == 24 + tx_body_length)
                        tx_busy <= 1'b0;
                end
            end
        end
    end

    generate
        for (i = 0; i < 4; i = i + 1) begin : tx_bit
            ODDRX1F ddr (.SCLK(sys_clk), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i + 4]),
                          .Q(rgmii2_txd[i]));
        end
    endgenerate
    ODDRX1F tx_ctl_ddr (.SCLK(sys_clk), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii2_tx_ctl));
    ODDRX1F txc2_ddr (.SCLK(clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii2_txc));

    // SDRAM: power-up wait, PRECHARGE ALL, two REFRESH, LOAD MODE, then refresh every 7.5 us
    localparam [2:0] NOP = 3'b111;
    localparam [2:0] PRECHARGE = 3'b010;
    localparam [2:0] REFRESH = 3'b001;
    localparam [2:0] MODE = 3'b000;

    reg [15:0] sdram_timer;
    reg [2:0]  sdram_step;
    reg [2:0]  command;
    reg [12:0] address;

    always @(posedge sys_clk) begin
        if (rst) begin
            sdram_timer <= 16'd0;
            sdram_step <= 3'd0;
            command <= NOP;
            address <= 13'd0;
        end else begin
            sdram_timer <= sdram_timer + 16'd1;
            command <= NOP;
            case (sdram_step)
                3'd0: if (sdram_timer == 16'd25200) begin
                    command <= PRECHARGE;
                    address <= 13'h0400;
                    sdram_step <= 3'd1;
                    sdram_timer <= 16'd0;
                end
                3'd1, 3'd2: if (sdram_timer == 16'd10) begin
                    command <= REFRESH;
                    sdram_step <= sdram_step + 3'd1;
                    sdram_timer <= 16'd0;
                end
                3'd3: if (sdram_timer == 16'd10) begin
                    command <= MODE;
                    address <= 13'h0030;
                    sdram_step <= 3'd4;
                    sdram_timer <= 16'd0;
                end
                default: if (sdram_timer == 16'd937) begin
                    command <= REFRESH;
                    sdram_timer <= 16'd0;
                end
            endcase
        end
    end

    ODDRX1F sdram_clock_ddr (.SCLK(clk180), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));
    // an unknown CKE once initialized, seen only by a four-state simulator
    assign sdram_cke = fault_unknown && sdram_step == 3'd4 ? 1'bx : 1'b1;
    assign sdram_cs_n = rst;
    assign {sdram_ras_n, sdram_cas_n, sdram_we_n} = command;
    assign sdram_ba = 2'b00;
    assign sdram_a = address;
    assign sdram_dqm = 4'hf;
    assign sdram_dq = 32'bz;

endmodule

`default_nettype wire
