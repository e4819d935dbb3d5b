// Four-phase handshake carrying a wide word across clock domains.
// The word is captured in the source domain and held until the destination
// has taken it and the acknowledge has returned, so the destination may read
// the held register directly. Reset works as in cdc_fifo.
`default_nettype none

module cdc_handshake #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output wire             dst_valid,
    input  wire             dst_ready,
    output wire [WIDTH-1:0] dst_data
);

    wire link_arst = src_rst | dst_rst;
    wire src_side_rst;
    wire dst_side_rst;

    reset_sync src_reset_sync (.clk(src_clk), .arst(link_arst), .rst(src_side_rst));
    reset_sync dst_reset_sync (.clk(dst_clk), .arst(link_arst), .rst(dst_side_rst));

    reg [1:0] dst_alive_sync;
    always @(posedge src_clk or posedge link_arst) begin
        if (link_arst)
            dst_alive_sync <= 2'b00;
        else
            dst_alive_sync <= {dst_alive_sync[0], ~dst_side_rst};
    end

    reg             acknowledge;
    reg [1:0]       request_sync;

    // source side
    reg             request;
    reg [WIDTH-1:0] held;
    reg [1:0]       ack_sync;
    wire            ack_seen = ack_sync[1];

    assign src_ready = ~src_side_rst & dst_alive_sync[1] & ~request & ~ack_seen;

    always @(posedge src_clk) begin
        if (src_valid & src_ready)
            held <= src_data;
    end

    always @(posedge src_clk or posedge link_arst) begin
        if (link_arst) begin
            request <= 1'b0;
            ack_sync <= 2'b00;
        end else begin
            ack_sync <= {ack_sync[0], acknowledge};
            if (src_valid & src_ready)
                request <= 1'b1;
            else if (ack_seen)
                request <= 1'b0;
        end
    end

    // destination side
    wire      request_seen = request_sync[1];

    assign dst_valid = ~dst_side_rst & request_seen & ~acknowledge;
    assign dst_data = held;

    always @(posedge dst_clk or posedge link_arst) begin
        if (link_arst) begin
            acknowledge <= 1'b0;
            request_sync <= 2'b00;
        end else begin
            request_sync <= {request_sync[0], request};
            if (dst_valid & dst_ready)
                acknowledge <= 1'b1;
            else if (~request_seen)
                acknowledge <= 1'b0;
        end
    end

endmodule

`default_nettype wire
