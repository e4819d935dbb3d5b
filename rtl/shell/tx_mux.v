// Port 2 transmit: register replies ahead of the core's output packets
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

    output wire        tx_valid,
    input  wire        tx_ready,
    output wire [31:0] tx_data,
    output wire        tx_last,
    output wire [10:0] tx_len,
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

    wire sending_reply = state == ST_REPLY;
    wire sending_output = state == ST_OUTPUT;

    assign tx_valid = (sending_reply & reply_valid) | (sending_output & out_valid);
    assign tx_data = sending_reply ? reply_data : out_data;
    assign tx_last = sending_reply ? reply_last : out_last;
    assign tx_len = sending_reply ? reply_len : out_len;

    assign reply_ready = sending_reply & tx_ready;
    assign out_ready = (sending_output & tx_ready) | (state == ST_DISCARD);

    // The destination is taken at the start of a packet, so a register
    // write during an output packet applies from the next one.
    always @(posedge clk) begin
        if (rst) begin
            state <= ST_IDLE;
            tx_dst_mac <= 48'd0;
            tx_dst_ip <= 32'd0;
            tx_dst_port <= 16'd0;
            tx_src_port <= 16'd7500;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (reply_valid) begin
                        tx_dst_mac <= reply_mac;
                        tx_dst_ip <= reply_ip;
                        tx_dst_port <= reply_port;
                        tx_src_port <= 16'd7500;
                        state <= ST_REPLY;
                    end else if (out_valid) begin
                        tx_dst_mac <= dest_mac;
                        tx_dst_ip <= dest_ip;
                        tx_dst_port <= dest_port;
                        tx_src_port <= 16'd7401;
                        state <= output_enable ? ST_OUTPUT : ST_DISCARD;
                    end
                end

                ST_REPLY: begin
                    if (reply_valid & tx_ready & reply_last)
                        state <= ST_IDLE;
                end

                ST_OUTPUT: begin
                    if (out_valid & tx_ready & out_last)
                        state <= ST_IDLE;
                end

                ST_DISCARD: begin
                    if (out_valid & out_last)
                        state <= ST_IDLE;
                end

                default: state <= ST_IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
