`default_nettype none

// Simple dual-port RAM of 8,192 words with a two-cycle registered read
module builder_ram #(
    parameter WIDTH = 6
) (
    input  wire              clk,

    input  wire              write_enable,
    input  wire [12:0]       write_addr,
    input  wire [WIDTH-1:0]  write_data,

    input  wire [12:0]       read_addr,
    output wire [WIDTH-1:0]  read_data
);

    genvar s;
    generate
        for (s = 0; s < WIDTH / 2; s = s + 1) begin : slice
            builder_block_ram #(.WIDTH(2)) block (
                .clk          (clk),
                .write_enable (write_enable),
                .write_addr   (write_addr),
                .write_data   (write_data[2 * s +: 2]),
                .read_addr    (read_addr),
                .read_data    (read_data[2 * s +: 2])
            );
        end
    endgenerate

endmodule

`default_nettype wire
