`default_nettype none

// Cell bitmap of one set with a two-cycle registered read. The first 4,096
// words are kept in 4-bit slices, one block RAM each. Words above 4,096
// (highway+ only) go to a pair of 16-bit blocks, and the two halves come out
// separately so that the caller can fold the choice into its own select.
module builder_bitmap_ram #(
    parameter DEPTH      = 4096,
    parameter ADDR_WIDTH = 12
) (
    input  wire                  clk,

    input  wire                  write_enable,
    input  wire [ADDR_WIDTH-1:0] write_addr,
    input  wire [31:0]           write_data,

    /* verilator lint_off UNUSEDSIGNAL */ // the caller picks low or high
    input  wire [ADDR_WIDTH-1:0] read_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]           read_low,
    output wire [31:0]           read_high
);

    localparam HIGH_DEPTH = (DEPTH > 4096) ? DEPTH - 4096 : 0;

    wire write_high = HIGH_DEPTH > 0 && write_addr[ADDR_WIDTH-1];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : slice
            builder_block_ram #(.WIDTH(4)) block (
                .clk          (clk),
                .write_enable (write_enable && !write_high),
                .write_addr   (write_addr[11:0]),
                .write_data   (write_data[4 * s +: 4]),
                .read_addr    (read_addr[11:0]),
                .read_data    (read_low[4 * s +: 4])
            );
        end

        if (HIGH_DEPTH > 0) begin : high
            for (s = 0; s < 2; s = s + 1) begin : half
                /* verilator lint_off UNUSEDSIGNAL */ // parity bits
                wire [17:0] word;
                /* verilator lint_on UNUSEDSIGNAL */

                builder_block_ram #(.WIDTH(18)) block (
                    .clk          (clk),
                    .write_enable (write_enable && write_high),
                    .write_addr   ({2'b00, write_addr[7:0]}),
                    .write_data   ({2'b00, write_data[16 * s +: 16]}),
                    .read_addr    ({2'b00, read_addr[7:0]}),
                    .read_data    (word)
                );

                assign read_high[16 * s +: 16] = word[15:0];
            end
        end else begin : low_only
            assign read_high = 32'd0;
        end
    endgenerate

endmodule

`default_nettype wire
