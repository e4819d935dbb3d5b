`default_nettype none

// Row bitmap that is loaded once a sweep and then shifts down one row at a
// time. The load and the shift reach its bits through one registered copy per
// 64 bits, because one flop driving several hundred bits did not fit in a
// cycle. The shift comes a cycle ahead as the input of those copies. The load
// comes two cycles ahead, as the conv unit's arm decision, and the bitmap
// keeps its own copy of that decision to feed the chunk copies, so that no
// single flop or gate reaches across all four bitmaps. The current row's bit
// leaves through a flop of its own, which the placer can put beside the user
// instead of beside the wide register, so the bit shows a new row three
// cycles after the take or shift_next.
module conv_bitmap #(
    parameter WIDTH = 256
) (
    input  wire             clk,
    input  wire             arm_next,
    input  wire             shift_next,
    input  wire [WIDTH-1:0] bits_in,
    output reg              current
);

    reg [WIDTH-1:0] bits;

    always @(posedge clk)
        current <= bits[0];

    localparam CHUNKS = (WIDTH + 63) / 64;

    wire armed;

    conv_fanout #(.WIDTH(1)) arm_copy (.clk(clk), .in(arm_next), .copy(armed));

    wire [WIDTH-1:0] shifted = bits >> 1;

    genvar c;
    generate
        for (c = 0; c < CHUNKS; c = c + 1) begin : chunk
            localparam LOW = c * 64;
            localparam SIZE = (LOW + 64 > WIDTH) ? WIDTH - LOW : 64;

            wire load;
            wire shift;

            conv_fanout #(.WIDTH(1)) load_copy (.clk(clk), .in(armed), .copy(load));
            conv_fanout #(.WIDTH(1)) shift_copy (.clk(clk), .in(shift_next), .copy(shift));

            always @(posedge clk) begin
                if (load)
                    bits[LOW +: SIZE] <= bits_in[LOW +: SIZE];
                else if (shift)
                    bits[LOW +: SIZE] <= shifted[LOW +: SIZE];
            end
        end
    endgenerate

endmodule

`default_nettype wire
