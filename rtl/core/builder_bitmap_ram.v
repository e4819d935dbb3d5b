`default_nettype none

// Cell bitmap of one set with a two-cycle registered read. The first 4,096
// words are kept in 4-bit slices, one block RAM each, so that no read mux
// over blocks sits behind the slow unregistered RAM output. Words above
// 4,096 (highway+ only) go to one extra full-width block.
module builder_bitmap_ram #(
    parameter DEPTH      = 4096,
    parameter ADDR_WIDTH = 12
) (
    input  wire                  clk,

    input  wire                  write_enable,
    input  wire [ADDR_WIDTH-1:0] write_addr,
    input  wire [31:0]           write_data,

    input  wire [ADDR_WIDTH-1:0] read_addr,
    output reg  [31:0]           read_data
);

    localparam LOW_DEPTH  = (DEPTH > 4096) ? 4096 : DEPTH;
    localparam HIGH_DEPTH = DEPTH - LOW_DEPTH;

    wire [31:0] low_word;
    wire        write_high;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : slice
            reg [3:0] mem [0:LOW_DEPTH-1];
            reg [3:0] word;

            always @(posedge clk) begin
                if (write_enable && !write_high)
                    mem[write_addr[11:0]] <= write_data[4 * s +: 4];
                word <= mem[read_addr[11:0]];
            end

            assign low_word[4 * s +: 4] = word;
        end

        if (HIGH_DEPTH > 0) begin : high
            reg [31:0] mem [0:HIGH_DEPTH-1];
            reg [31:0] word;
            reg        selected;

            assign write_high = write_addr[ADDR_WIDTH-1];

            always @(posedge clk) begin
                if (write_enable && write_high)
                    mem[write_addr[7:0]] <= write_data;
                word     <= mem[read_addr[7:0]];
                selected <= read_addr[ADDR_WIDTH-1];
                read_data <= selected ? word : low_word;
            end
        end else begin : low_only
            assign write_high = 1'b0;

            always @(posedge clk)
                read_data <= low_word;
        end
    endgenerate

endmodule

`default_nettype wire
