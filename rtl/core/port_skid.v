// Two-word skid register with the valid, data and ready it drives all from flip-flops
`default_nettype none

module port_skid #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg [WIDTH-1:0] spare_data;
    reg             spare_valid;

    wire accept = in_valid & in_ready;
    wire advance = out_ready | ~out_valid;

    // The spare word follows the input while it is empty, so the input valid
    // stays out of its enable. It only counts once spare_valid is set, and
    // in_ready is low for as long as it is.
    always @(posedge clk) begin
        if (advance)
            out_data <= spare_valid ? spare_data : in_data;
        if (!spare_valid)
            spare_data <= in_data;
    end

    // in_ready is low in reset, so no word is taken then
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (advance)
                out_valid <= spare_valid | accept;
            spare_valid <= ~advance & (spare_valid | accept);
            in_ready <= advance | ~(spare_valid | accept);
        end
    end

endmodule

`default_nettype wire
