`default_nettype none

// Registered copy of a broadcast signal for one part of the convolution.
// The module keeps its own hierarchy so that synthesis does not merge the
// copies back into one register.
(* keep_hierarchy *)
module conv_fanout #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output reg  [WIDTH-1:0] copy
);

    always @(posedge clk)
        copy <= in;

endmodule

`default_nettype wire
