// Register bus: executes the command datagrams received on port 2 and
// answers each with one reply. A command is checked from its first eight
// bytes, then its words are executed one at a time against the sys registers
// or through a bridge into pillar or conv, stopping at the first failure.
// Read data is kept in a block RAM until the command ends, because the
// status goes out in the reply ahead of the data.
`default_nettype none

module regbus #(
    parameter SYS_RESET_DELAY_LOG2 = 14,
    parameter RX2_RESET_CYCLES = 128
) (
    input  wire        sys_clk,
    input  wire        sys_rst,
    input  wire        pillar_clk,
    input  wire        pillar_rst,
    input  wire        conv_clk,
    input  wire        conv_rst,
    input  wire        conv_hard_rst,

    // commands from port 2
    input  wire        cmd_valid,
    output wire        cmd_ready,
    input  wire [31:0] cmd_data,
    input  wire        cmd_last,
    input  wire [10:0] cmd_len,
    input  wire [47:0] cmd_src_mac,
    input  wire [31:0] cmd_src_ip,
    input  wire [15:0] cmd_src_port,

    // replies to the transmit mux
    output wire        reply_valid,
    input  wire        reply_ready,
    output wire [31:0] reply_data,
    output wire        reply_last,
    output wire [10:0] reply_len,
    output reg  [47:0] reply_mac,
    output reg  [31:0] reply_ip,
    output reg  [15:0] reply_port,

    // resets
    output reg  [4:0]  soft_reset,
    output reg         soft_sys_reset,
    input  wire [5:0]  domain_in_reset,

    // network and PHY settings
    input  wire [2:0]  link_up,
    output reg         output_enable,
    output reg  [2:0]  phy_reset,
    output wire [47:0] dest_mac,
    output reg  [31:0] dest_ip,
    output reg  [15:0] dest_port,
    output wire [95:0] local_ip,

    output reg         mdio_start,
    output reg         mdio_read,
    output reg  [4:0]  mdio_phy,
    output reg  [4:0]  mdio_register,
    output reg  [15:0] mdio_write_data,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_read_data,

    // receive events of ports 0 to 2 and core drops of ports 0 and 1
    input  wire [2:0]  rx_good,
    input  wire [2:0]  rx_error,
    input  wire [2:0]  rx_overflow,
    input  wire [1:0]  head_drop,

    // pillar register slave
    output wire        preg_stb,
    output wire        preg_we,
    output wire [15:0] preg_addr,
    output wire [31:0] preg_wdata,
    output wire        preg_bank,
    input  wire        preg_ack,
    input  wire [31:0] preg_rdata,
    input  wire        preg_err,

    // conv register slave
    output wire        creg_stb,
    output wire        creg_we,
    output wire [15:0] creg_addr,
    output wire [31:0] creg_wdata,
    output wire        creg_bank,
    input  wire        creg_ack,
    input  wire [31:0] creg_rdata,
    input  wire        creg_err,

    // sweep bank handshake (pillar)
    input  wire        open_req,
    output wire        open_ack,
    output wire        open_bank,
    output wire [7:0]  open_commit,

    input  wire        conv_accept,
    input  wire        conv_accept_bank,
    input  wire        sweep_done,
    input  wire        sweep_done_bank
);

    localparam [7:0] OP_READ   = 8'h01;
    localparam [7:0] OP_WRITE  = 8'h02;
    localparam [7:0] OP_COMMIT = 8'h04;

    localparam [7:0] STATUS_DONE    = 8'd0;
    localparam [7:0] STATUS_LOCKED  = 8'd1;
    localparam [7:0] STATUS_RESET   = 8'd2;
    localparam [7:0] STATUS_ADDRESS = 8'd3;
    localparam [7:0] STATUS_COMMAND = 8'd4;

    localparam [3:0] ST_HEAD0    = 4'd0;
    localparam [3:0] ST_HEAD1    = 4'd1;
    localparam [3:0] ST_CHECK    = 4'd2;
    localparam [3:0] ST_FETCH    = 4'd3;
    localparam [3:0] ST_ACCESS   = 4'd4;
    localparam [3:0] ST_BRIDGE   = 4'd5;
    localparam [3:0] ST_DONE     = 4'd6;
    localparam [3:0] ST_DRAIN    = 4'd7;
    localparam [3:0] ST_REPLY    = 4'd8;
    localparam [3:0] ST_SENDING  = 4'd9;
    localparam [3:0] ST_SETTLE   = 4'd10;
    localparam [3:0] ST_DECODE   = 4'd11;
    localparam [3:0] ST_SELECT   = 4'd12;
    localparam [3:0] ST_VERIFY   = 4'd13;
    localparam [3:0] ST_QUALIFY  = 4'd14;

    // local reset copies
    wire command_rst;
    wire reply_rst;
    wire banks_sys_rst;
    wire banks_conv_rst;
    wire pillar_bridge_sys_rst;
    wire pillar_bridge_dom_rst;
    wire conv_bridge_sys_rst;
    wire conv_bridge_dom_rst;

    reset_local command_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(command_rst));
    reset_local reply_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(reply_rst));
    reset_local banks_sys_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(banks_sys_rst));
    reset_local banks_conv_reset (.clk(conv_clk), .domain_rst(conv_hard_rst), .rst(banks_conv_rst));
    reset_local pillar_bridge_sys_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(pillar_bridge_sys_rst));
    reset_local pillar_bridge_dom_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(pillar_bridge_dom_rst));
    reset_local conv_bridge_sys_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(conv_bridge_sys_rst));
    reset_local conv_bridge_dom_reset (.clk(conv_clk), .domain_rst(conv_rst), .rst(conv_bridge_dom_rst));

    // Domain down levels are registered, a cycle after a SOFT_RESET write,
    // because they reach the bank counts and both bridges. That cycle is the
    // same as a write one cycle later.
    reg pillar_down;
    reg conv_down;
    reg banks_pillar_down;

    // The bank counts get their own copy of the pillar down level, because
    // the bridges and the executor pull the first one across the die. Both
    // copies sit in one kept process, or Yosys would merge them.
    (* keep *)
    always @(posedge sys_clk) begin
        pillar_down <= domain_in_reset[3] | soft_reset[3];
        banks_pillar_down <= domain_in_reset[3] | soft_reset[3];
    end

    always @(posedge sys_clk)
        conv_down <= domain_in_reset[4] | soft_reset[4];

    // banks
    wire       current_bank;
    wire [7:0] commit_number;
    wire [1:0] bank_locked;
    reg        commit;
    wire       write_bank = ~current_bank;
    wire       write_bank_locked = current_bank ? bank_locked[0] : bank_locked[1];

    regbus_banks banks (
        .sys_clk(sys_clk),
        .sys_rst(banks_sys_rst),
        .pillar_clk(pillar_clk),
        .conv_clk(conv_clk),
        .conv_hard_rst(banks_conv_rst),
        .pillar_down(banks_pillar_down),
        .conv_down(conv_down),
        .commit(commit),
        .current_bank(current_bank),
        .commit_number(commit_number),
        .bank_locked(bank_locked),
        .open_req(open_req),
        .open_ack(open_ack),
        .open_bank(open_bank),
        .open_commit(open_commit),
        .conv_accept(conv_accept),
        .conv_accept_bank(conv_accept_bank),
        .sweep_done(sweep_done),
        .sweep_done_bank(sweep_done_bank)
    );

    // command state
    reg [3:0]  state;
    reg [7:0]  opcode;
    reg [7:0]  tag;
    reg [15:0] count;
    reg [31:0] base;
    reg [10:0] length;
    reg [8:0]  length_words;
    reg        packet_done;
    reg [31:0] address;
    reg [8:0]  index;
    reg [31:0] write_data;
    reg [7:0]  status;
    reg [7:0]  fail_index;
    reg [31:0] result_data;
    reg [7:0]  result_status;
    reg [8:0]  settle_count;

    reg  is_read;
    reg  is_write;
    reg  is_commit;

    // length checks, registered in ST_VERIFY
    reg  count_ok;
    reg  length_header_only;
    reg  length_write_ok;
    reg  command_ok;
    wire command_valid =
        (is_read & count_ok & length_header_only) |
        (is_write & count_ok & length_write_ok) |
        (is_commit & length_header_only);

    // address decode, registered in ST_DECODE
    wire address_low = address[31:16] == 16'd0;
    wire decode_sys = address[31:12] == 20'd0;
    wire decode_pillar = address_low & (address[15:12] != 4'd0) & (address[15:14] == 2'b00);
    wire decode_conv = address_low & (address[15:14] == 2'b01);
    wire decode_banked = decode_conv | (decode_pillar & (address[13:12] == 2'b01) &
                                        (address[11:8] != 4'd0) & (address[11:8] <= 4'd4));

    // Reads of ID and GRID go through the pillar bridge to the core's
    // decoder, which holds the variant's constants. Writes to them stay in
    // sys and are ignored like those of any read-only register.
    wire decode_identity = is_read & (address[31:1] == 31'd0);

    reg  in_sys;
    reg  in_pillar;
    reg  in_conv;
    reg  banked;
    reg  refuse_locked;
    reg  target_down;

    // Writable sys registers are decoded a state ahead, so each register's
    // enable comes from one flip-flop.
    reg  [11:0] write_select;
    reg         write_page;

    function [5:0] select_address(input integer which);
        case (which)
            0: select_address = 6'h02;
            1: select_address = 6'h08;
            2: select_address = 6'h09;
            3: select_address = 6'h0A;
            4: select_address = 6'h10;
            5: select_address = 6'h11;
            6: select_address = 6'h12;
            7: select_address = 6'h13;
            8: select_address = 6'h14;
            9: select_address = 6'h15;
            default: select_address = 6'h16;
        endcase
    endfunction
    reg  [31:0] sys_read_word;

    // bridges
    reg         pillar_start;
    reg         conv_start;
    wire        pillar_done;
    wire        conv_done;
    wire [1:0]  pillar_result;
    wire [1:0]  conv_result;
    wire [31:0] pillar_read;
    wire [31:0] conv_read;

    regbus_bridge pillar_bridge (
        .sys_clk(sys_clk),
        .sys_rst(pillar_bridge_sys_rst),
        .start(pillar_start),
        .write(is_write),
        .bank(write_bank),
        .address(address[15:0]),
        .write_data(write_data),
        .domain_down(pillar_down),
        .done(pillar_done),
        .result(pillar_result),
        .read_data(pillar_read),
        .dom_clk(pillar_clk),
        .dom_rst(pillar_bridge_dom_rst),
        .dom_stb(preg_stb),
        .dom_we(preg_we),
        .dom_addr(preg_addr),
        .dom_wdata(preg_wdata),
        .dom_bank(preg_bank),
        .dom_ack(preg_ack),
        .dom_rdata(preg_rdata),
        .dom_err(preg_err)
    );

    regbus_bridge conv_bridge (
        .sys_clk(sys_clk),
        .sys_rst(conv_bridge_sys_rst),
        .start(conv_start),
        .write(is_write),
        .bank(write_bank),
        .address(address[15:0]),
        .write_data(write_data),
        .domain_down(conv_down),
        .done(conv_done),
        .result(conv_result),
        .read_data(conv_read),
        .dom_clk(conv_clk),
        .dom_rst(conv_bridge_dom_rst),
        .dom_stb(creg_stb),
        .dom_we(creg_we),
        .dom_addr(creg_addr),
        .dom_wdata(creg_wdata),
        .dom_bank(creg_bank),
        .dom_ack(creg_ack),
        .dom_rdata(creg_rdata),
        .dom_err(creg_err)
    );

    wire       bridge_done = pillar_done | conv_done;
    wire [1:0] bridge_result = pillar_done ? pillar_result : conv_result;
    wire [31:0] bridge_read = pillar_done ? pillar_read : conv_read;

    // sys registers
    reg [15:0] dest_mac_high;
    reg [31:0] dest_mac_low;
    reg [31:0] local_ip_word [0:2];
    reg [31:0] rx_frames [0:2];
    reg [31:0] rx_errors [0:2];
    reg [31:0] rx_dropped [0:2];
    wire [2:0] link_up_sys;

    assign dest_mac = {dest_mac_high, dest_mac_low};
    assign local_ip = {local_ip_word[2], local_ip_word[1], local_ip_word[0]};

    cdc_sync #(.WIDTH(3)) link_sync (.clk(sys_clk), .d(link_up), .q(link_up_sys));

    // Reads take two registered steps, eight-way on address[2:0] and then
    // on address[5:3], to keep the 22-register mux off the critical path.
    reg  [31:0] sys_register [0:63];
    reg  [31:0] sys_read_group [0:7];
    integer r;
    integer g;
    integer s;

    // The read mux selects with its own copies of the address bits, to keep
    // it off the address register's fan-out. The first step has a one-hot
    // copy of bits 2:0 per group, which follows the address in ST_CHECK and
    // ST_DONE and drives the group's AND-OR directly. Its extra step when a
    // command ends is unused. The second step has one copy of bits 5:3 and
    // of the page test per byte. The copies sit in a kept process, because
    // Yosys would merge them otherwise.
    reg  [63:0] read_columns;
    reg  [11:0] read_groups;
    reg  [3:0]  read_pages;
    reg  [31:0] group_pick [0:7];
    integer copy;
    integer pick;
    integer column;
    integer byte_lane;

    (* keep *)
    always @(posedge sys_clk) begin
        for (copy = 0; copy < 8; copy = copy + 1) begin
            if (state == ST_CHECK)
                read_columns[8 * copy +: 8] <= 8'd1 << base[2:0];
            if (state == ST_DONE)
                read_columns[8 * copy +: 8] <= {read_columns[8 * copy +: 7], read_columns[8 * copy + 7]};
        end
        for (copy = 0; copy < 4; copy = copy + 1)
            if (state == ST_DECODE) begin
                read_groups[3 * copy +: 3] <= address[5:3];
                read_pages[copy] <= address[11:6] == 6'd0;
            end
    end

    always @(*)
        for (pick = 0; pick < 8; pick = pick + 1) begin
            group_pick[pick] = 32'd0;
            for (column = 0; column < 8; column = column + 1)
                if (read_columns[8 * pick + column])
                    group_pick[pick] = group_pick[pick] | sys_register[8 * pick + column];
        end

    // read data path, no reset
    always @(posedge sys_clk) begin
        if (state == ST_DECODE)
            for (g = 0; g < 8; g = g + 1)
                sys_read_group[g] <= group_pick[g];
        if (state == ST_SELECT)
            for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1)
                sys_read_word[8 * byte_lane +: 8] <= read_pages[byte_lane] ?
                    sys_read_group[read_groups[3 * byte_lane +: 3]][8 * byte_lane +: 8] : 8'd0;
    end

    always @(*) begin
        for (r = 0; r < 64; r = r + 1)
            sys_register[r] = 32'd0;
        sys_register[6'h02] = {27'd0, soft_reset};
        sys_register[6'h03] = {13'd0, link_up_sys, 6'd0, bank_locked, 2'd0, domain_in_reset};
        sys_register[6'h04] = {23'd0, current_bank, commit_number};
        sys_register[6'h08] = {31'd0, output_enable};
        sys_register[6'h09] = {29'd0, phy_reset};
        sys_register[6'h0A] = {mdio_busy, 15'd0, mdio_read_data};
        sys_register[6'h10] = {16'd0, dest_mac_high};
        sys_register[6'h11] = dest_mac_low;
        sys_register[6'h12] = dest_ip;
        sys_register[6'h13] = {16'd0, dest_port};
        sys_register[6'h14] = local_ip_word[0];
        sys_register[6'h15] = local_ip_word[1];
        sys_register[6'h16] = local_ip_word[2];
        sys_register[6'h20] = rx_frames[0];
        sys_register[6'h21] = rx_frames[1];
        sys_register[6'h22] = rx_frames[2];
        sys_register[6'h24] = rx_errors[0];
        sys_register[6'h25] = rx_errors[1];
        sys_register[6'h26] = rx_errors[2];
        sys_register[6'h28] = rx_dropped[0];
        sys_register[6'h29] = rx_dropped[1];
        sys_register[6'h2A] = rx_dropped[2];
    end

    // receive counters
    wire [2:0] core_drop = {1'b0, head_drop};
    integer k;
    always @(posedge sys_clk) begin
        for (k = 0; k < 3; k = k + 1) begin
            if (command_rst) begin
                rx_frames[k] <= 32'd0;
                rx_errors[k] <= 32'd0;
                rx_dropped[k] <= 32'd0;
            end else begin
                rx_frames[k] <= rx_frames[k] + {31'd0, rx_good[k]};
                rx_errors[k] <= rx_errors[k] + {31'd0, rx_error[k]};
                rx_dropped[k] <= rx_dropped[k] + {31'd0, rx_overflow[k]} + {31'd0, core_drop[k]};
            end
        end
    end

    // Read data is written during a command and read out after it, so the
    // reply RAM needs no read-during-write bypass.
    reg        ram_write;
    reg [7:0]  ram_write_address;
    reg [31:0] ram_write_data;
    wire [7:0] ram_read_address;
    wire [31:0] ram_read_data;

    regbus_ram reply_ram (
        .clk(sys_clk),
        .write(ram_write),
        .write_address(ram_write_address),
        .write_data(ram_write_data),
        .read_address(ram_read_address),
        .read_data(ram_read_data)
    );

    // reply sender handshake
    reg        reply_start;
    wire       reply_busy;
    reg [8:0]  words_valid;

    // executor
    assign cmd_ready = (state == ST_HEAD0) | (state == ST_HEAD1) |
                       (state == ST_FETCH) | (state == ST_DRAIN);

    reg  [8:0] words_left;
    reg        last_word;

    // sys reset request, held back until its reply has gone out
    reg                           sys_reset_armed;
    reg [SYS_RESET_DELAY_LOG2:0]  sys_reset_delay;
    reg                           sys_reset_due;

    // Command fields are loaded in every cycle that their state waits, and the
    // last load is the beat that moves the state on. Their enables then come
    // from the state alone and never from the port's valid or reset.
    always @(posedge sys_clk) begin
        case (state)
            ST_HEAD0: begin
                opcode <= cmd_data[7:0];
                tag <= cmd_data[15:8];
                count <= cmd_data[31:16];
                base <= 32'd0;
                length <= cmd_len;
                length_words <= cmd_len[10:2] - 9'd2;
                reply_mac <= cmd_src_mac;
                reply_ip <= cmd_src_ip;
                reply_port <= cmd_src_port;
            end
            ST_HEAD1: base <= cmd_data;
            ST_FETCH: write_data <= cmd_data;
            default: ;
        endcase
    end

    always @(posedge sys_clk) begin
        commit <= 1'b0;
        pillar_start <= 1'b0;
        conv_start <= 1'b0;
        mdio_start <= 1'b0;
        ram_write <= 1'b0;
        reply_start <= 1'b0;

        if (command_rst) begin
            state <= ST_HEAD0;
            soft_reset <= 5'd0;
            output_enable <= 1'b0;
            phy_reset <= 3'd0;
            dest_mac_high <= 16'd0;
            dest_mac_low <= 32'd0;
            dest_ip <= 32'd0;
            dest_port <= 16'd0;
            local_ip_word[0] <= 32'hC0A8_0A0A;
            local_ip_word[1] <= 32'hC0A8_0A0B;
            local_ip_word[2] <= 32'hC0A8_0A0C;
            mdio_read <= 1'b0;
            mdio_phy <= 5'd0;
            mdio_register <= 5'd0;
            mdio_write_data <= 16'd0;
            sys_reset_armed <= 1'b0;
            sys_reset_delay <= 0;
            is_read <= 1'b0;
            is_write <= 1'b0;
            is_commit <= 1'b0;
            count_ok <= 1'b0;
        end else begin
            case (state)
                ST_HEAD0: begin
                    if (cmd_valid) begin
                        packet_done <= cmd_last;
                        state <= cmd_last ? ST_VERIFY : ST_HEAD1;
                    end
                end

                ST_HEAD1: begin
                    if (cmd_valid) begin
                        packet_done <= cmd_last;
                        state <= ST_VERIFY;
                    end
                end

                ST_VERIFY: begin
                    is_read <= opcode == OP_READ;
                    is_write <= opcode == OP_WRITE;
                    is_commit <= opcode == OP_COMMIT;
                    count_ok <= (count != 16'd0) & (count <= 16'd256);
                    length_header_only <= length == 11'd8;
                    // 8 + 4N bytes, from the word count taken with the header
                    length_write_ok <= (length[1:0] == 2'b00) & (length[10:3] != 8'd0) &
                                       (count[10:0] == {2'b00, length_words});
                    state <= ST_QUALIFY;
                end

                // the checks are combined a cycle before they steer ST_CHECK
                ST_QUALIFY: begin
                    command_ok <= command_valid;
                    state <= ST_CHECK;
                end

                ST_CHECK: begin
                    address <= base;
                    words_left <= count[8:0];
                    last_word <= count[8:0] == 9'd1;
                    index <= 9'd0;
                    status <= STATUS_DONE;
                    fail_index <= 8'd0;
                    words_valid <= 9'd0;
                    if (~command_ok) begin
                        status <= STATUS_COMMAND;
                        state <= packet_done ? ST_REPLY : ST_DRAIN;
                    end else if (is_read) begin
                        state <= ST_DECODE;
                    end else if (is_write) begin
                        state <= ST_FETCH;
                    end else begin
                        if (write_bank_locked)
                            status <= STATUS_LOCKED;
                        else
                            commit <= 1'b1;
                        state <= packet_done ? ST_REPLY : ST_DRAIN;
                    end
                end

                // a datagram cut short of its length is a bad command
                ST_FETCH: begin
                    if (packet_done) begin
                        status <= STATUS_COMMAND;
                        fail_index <= index[7:0];
                        state <= ST_REPLY;
                    end else if (cmd_valid) begin
                        packet_done <= cmd_last;
                        state <= ST_DECODE;
                    end
                end

                ST_DECODE: begin
                    in_sys <= decode_sys & ~decode_identity;
                    in_pillar <= decode_pillar | decode_identity;
                    in_conv <= decode_conv;
                    banked <= decode_banked;
                    write_page <= decode_sys & is_write & (address[11:6] == 6'd0);
                    state <= ST_SELECT;
                end

                ST_SELECT: begin
                    for (s = 0; s < 12; s = s + 1)
                        write_select[s] <= write_page & (address[5:0] == select_address(s));
                    refuse_locked <= is_write & banked & write_bank_locked;
                    target_down <= in_pillar ? pillar_down : conv_down;
                    state <= ST_ACCESS;
                end

                ST_ACCESS: begin
                    result_data <= 32'd0;
                    result_status <= STATUS_DONE;
                    if (in_sys) begin
                        result_data <= sys_read_word;
                        if (write_select[0]) begin
                            soft_reset <= write_data[4:0];
                            if (write_data[8])
                                sys_reset_armed <= 1'b1;
                        end
                        if (write_select[1])
                            output_enable <= write_data[0];
                        if (write_select[2])
                            phy_reset <= write_data[2:0];
                        if (write_select[3]) begin
                            mdio_write_data <= write_data[15:0];
                            mdio_register <= write_data[20:16];
                            mdio_phy <= write_data[25:21];
                            mdio_read <= write_data[26];
                            mdio_start <= ~mdio_busy;
                        end
                        if (write_select[4])
                            dest_mac_high <= write_data[15:0];
                        if (write_select[5])
                            dest_mac_low <= write_data;
                        if (write_select[6])
                            dest_ip <= write_data;
                        if (write_select[7])
                            dest_port <= write_data[15:0];
                        for (s = 0; s < 3; s = s + 1)
                            if (write_select[8 + s])
                                local_ip_word[s] <= write_data;
                        // An MDIO write waits for the previous access to end
                        // rather than being dropped.
                        settle_count <= 9'd0;
                        if (write_select[0])
                            state <= ST_SETTLE;
                        else if (~(write_select[3] & mdio_busy))
                            state <= ST_DONE;
                    end else if (~in_pillar & ~in_conv) begin
                        result_status <= STATUS_ADDRESS;
                        state <= ST_DONE;
                    end else if (refuse_locked) begin
                        result_status <= STATUS_LOCKED;
                        state <= ST_DONE;
                    end else if (target_down) begin
                        result_status <= STATUS_RESET;
                        state <= ST_DONE;
                    end else begin
                        pillar_start <= in_pillar;
                        conv_start <= in_conv;
                        state <= ST_BRIDGE;
                    end
                end

                ST_BRIDGE: begin
                    if (bridge_done) begin
                        result_data <= bridge_read;
                        case (bridge_result)
                            2'd0: result_status <= STATUS_DONE;
                            2'd1: result_status <= STATUS_ADDRESS;
                            default: result_status <= STATUS_RESET;
                        endcase
                        state <= ST_DONE;
                    end
                end

                ST_DONE: begin
                    if (is_read & (result_status == STATUS_DONE)) begin
                        ram_write <= 1'b1;
                        ram_write_address <= index[7:0];
                        ram_write_data <= result_data;
                        words_valid <= index + 9'd1;
                    end

                    if (result_status != STATUS_DONE) begin
                        status <= result_status;
                        fail_index <= index[7:0];
                        state <= packet_done ? ST_REPLY : ST_DRAIN;
                    end else if (last_word) begin
                        state <= packet_done ? ST_REPLY : ST_DRAIN;
                    end else begin
                        index <= index + 9'd1;
                        words_left <= words_left - 9'd1;
                        last_word <= words_left == 9'd2;
                        address <= address + 32'd1;
                        state <= is_write ? ST_FETCH : ST_DECODE;
                    end
                end

                // A SOFT_RESET write completes once the domains show the new
                // state, so that the next command never meets a domain still
                // on its way out of reset. The rx2 bit clears itself after
                // RX2_RESET_CYCLES, because holding port 2's receiver in reset
                // would lock out the bus for good. A domain that cannot follow,
                // such as one without its PLL, gives up after 511 cycles.
                ST_SETTLE: begin
                    settle_count <= settle_count + 9'd1;
                    if (settle_count == RX2_RESET_CYCLES - 1)
                        soft_reset[2] <= 1'b0;
                    if (((domain_in_reset[4:0] == soft_reset) & ~soft_reset[2]) | (settle_count == 9'd511))
                        state <= ST_DONE;
                end

                ST_DRAIN: begin
                    if (cmd_valid & cmd_last)
                        state <= ST_REPLY;
                end

                ST_REPLY: begin
                    if (~reply_busy) begin
                        reply_start <= 1'b1;
                        state <= ST_SENDING;
                    end
                end

                ST_SENDING: begin
                    if (~reply_start & ~reply_busy)
                        state <= ST_HEAD0;
                end

                default: state <= ST_HEAD0;
            endcase

            // Writing bit 8 of SOFT_RESET resets sys, which would lose the
            // reply, so the pulse waits about 131 us of idle bus after the
            // last reply. Every command ends in a reply, so the registered
            // reply start restarts the wait, and the count runs only while
            // the bus is idle. A clear decoded from the state would join the
            // command reset on the counter's reset input.
            if (reply_start)
                sys_reset_delay <= 0;
            else if (sys_reset_armed & (state == ST_HEAD0))
                sys_reset_delay <= sys_reset_delay + 1'b1;
        end
    end

    // The request leaves through two plain flip-flops, with no reset. The
    // state decode missed timing into the output's reset input, and the
    // extra cycle is lost in the wait. The request ends once the sys reset
    // it caused clears the armed flag.
    wire sys_reset_fire = sys_reset_armed & (state == ST_HEAD0) & sys_reset_delay[SYS_RESET_DELAY_LOG2];

    initial begin
        sys_reset_due = 1'b0;
        soft_sys_reset = 1'b0;
    end

    always @(posedge sys_clk) begin
        sys_reset_due <= sys_reset_fire;
        soft_sys_reset <= sys_reset_due;
    end

    // reply sender
    regbus_reply reply (
        .clk(sys_clk),
        .rst(reply_rst),
        .start(reply_start),
        .busy(reply_busy),
        .opcode(opcode),
        .tag(tag),
        .count(count),
        .base(base),
        .status(status),
        .fail_index(fail_index),
        .data_words((is_read & count_ok) ? count[8:0] : 9'd0),
        .words_valid(words_valid),
        .ram_address(ram_read_address),
        .ram_data(ram_read_data),
        .reply_valid(reply_valid),
        .reply_ready(reply_ready),
        .reply_data(reply_data),
        .reply_last(reply_last),
        .reply_len(reply_len)
    );

endmodule

`default_nettype wire
