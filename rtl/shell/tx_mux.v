// Port 2 transmit: register replies ahead of the core's output packets.
// The mux picks a source between packets and loads the packet's length and
// addresses from a registered strobe. Beats leave through a two-word skid
// register, so neither source reaches port 2's transmit store in one
// combinational path. The next packet is picked only once the skid is empty,
// which keeps the length and addresses valid with every beat. The core's
// stream enters through a skid of its own, so the ready returned to the
// core is a flip-flop.
`default_nettype none

module tx_mux (
    input  wire        clk,
    input  wire        rst,

    input  wire        reply_valid,
    output wire        reply_ready,
    input  wire [31:0] reply_data,
    input  wire        reply_last,
    input  wire [10:0] reply_len,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_ip,
    input  wire [15:0] reply_port,

    input  wire        out_valid,
    output wire        out_ready,
    input  wire [31:0] out_data,
    input  wire        out_last,
    input  wire [10:0] out_len,

    input  wire        output_enable,
    input  wire [47:0] dest_mac,
    input  wire [31:0] dest_ip,
    input  wire [15:0] dest_port,

    output reg         tx_valid,
    input  wire        tx_ready,
    output wire [31:0] tx_data,
    output wire        tx_last,
    output reg  [10:0] tx_len,
    output reg  [47:0] tx_dst_mac,
    output reg  [31:0] tx_dst_ip,
    output reg  [15:0] tx_dst_port,
    output reg  [15:0] tx_src_port
);

    localparam [1:0] ST_IDLE    = 2'd0;
    localparam [1:0] ST_REPLY   = 2'd1;
    localparam [1:0] ST_OUTPUT  = 2'd2;
    localparam [1:0] ST_DISCARD = 2'd3;

    reg [1:0] state;
    reg       load_reply;
    reg       load_output;

    // core stream input skid
    wire        core_valid;
    wire        core_ready;
    wire [31:0] core_data;
    wire        core_last;
    wire [10:0] core_len;

    sdram_skid #(.WIDTH(44)) core_skid (
        .clk(clk), .rst(rst),
        .in_valid(out_valid), .in_ready(out_ready),
        .in_data({out_len, out_last, out_data}),
        .out_valid(core_valid), .out_ready(core_ready),
        .out_data({core_len, core_last, core_data})
    );

    // skid register
    reg        spare_valid;
    reg [32:0] spare_word;
    reg [32:0] out_word;

    wire sending_reply = state == ST_REPLY;
    wire sending_output = state == ST_OUTPUT;
    wire skid_ready = ~spare_valid;
    wire in_valid = (sending_reply & reply_valid) | (sending_output & core_valid);
    wire in_take = in_valid & skid_ready;
    wire [32:0] in_word = sending_reply ? {reply_last, reply_data} : {core_last, core_data};
    wire out_move = ~tx_valid | tx_ready;

    assign reply_ready = sending_reply & skid_ready;
    assign core_ready = (sending_output & skid_ready) | (state == ST_DISCARD);
    assign tx_data = out_word[31:0];
    assign tx_last = out_word[32];

    always @(posedge clk) begin
        if (rst) begin
            tx_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (out_move) begin
            tx_valid <= spare_valid | in_take;
            spare_valid <= 1'b0;
        end else if (in_take) begin
            spare_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (skid_ready)
            spare_word <= in_word;
        if (out_move)
            out_word <= spare_valid ? spare_word : in_word;
    end

    // packet selection
    wire skid_empty = ~tx_valid & ~spare_valid;

    always @(posedge clk) begin
        load_reply <= 1'b0;
        load_output <= 1'b0;

        if (rst) begin
            state <= ST_IDLE;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (skid_empty & reply_valid) begin
                        load_reply <= 1'b1;
                        state <= ST_REPLY;
                    end else if (skid_empty & core_valid) begin
                        load_output <= 1'b1;
                        state <= output_enable ? ST_OUTPUT : ST_DISCARD;
                    end
                end

                ST_REPLY: begin
                    if (reply_valid & skid_ready & reply_last)
                        state <= ST_IDLE;
                end

                ST_OUTPUT: begin
                    if (core_valid & skid_ready & core_last)
                        state <= ST_IDLE;
                end

                ST_DISCARD: begin
                    if (core_valid & core_last)
                        state <= ST_IDLE;
                end

                default: state <= ST_IDLE;
            endcase
        end
    end

    // The destination is taken at the start of a packet, so a register
    // write during an output packet applies from the next one.
    always @(posedge clk) begin
        if (load_reply) begin
            tx_len <= reply_len;
            tx_dst_mac <= reply_mac;
            tx_dst_ip <= reply_ip;
            tx_dst_port <= reply_port;
            tx_src_port <= 16'd7500;
        end
        if (load_output) begin
            tx_len <= core_len;
            tx_dst_mac <= dest_mac;
            tx_dst_ip <= dest_ip;
            tx_dst_port <= dest_port;
            tx_src_port <= 16'd7401;
        end
    end

endmodule

`default_nettype wire
