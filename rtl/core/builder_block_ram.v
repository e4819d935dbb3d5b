`default_nettype none

// One block RAM, written on port A and read on port B through the output register
module builder_block_ram #(
    parameter WIDTH      = 4,
    parameter ADDR_WIDTH = (WIDTH == 1) ? 14 : (WIDTH == 2) ? 13 : (WIDTH == 4) ? 12 : (WIDTH == 9) ? 11 : 10
) (
    input  wire                    clk,

    input  wire                    write_enable,
    input  wire [ADDR_WIDTH-1:0]   write_addr,
    input  wire [WIDTH-1:0]        write_data,

    input  wire [ADDR_WIDTH-1:0]   read_addr,
    output wire [WIDTH-1:0]        read_data
);

    /* verilator lint_off PINCONNECTEMPTY */
    block_ram #(
        .WIDTH_A   (WIDTH),
        .WIDTH_B   (WIDTH),
        .REGMODE_A ("NOREG"),
        .REGMODE_B ("OUTREG")
    ) block (
        .a_clk           (clk),
        .a_clock_enable  (1'b1),
        .a_output_enable (1'b1),
        .a_reset         (1'b0),
        .a_write_enable  (write_enable),
        .a_byte_enable   (2'b11),
        .a_address       (write_addr),
        .a_write_data    (write_data),
        .a_read_data     (),

        .b_clk           (clk),
        .b_clock_enable  (1'b1),
        .b_output_enable (1'b1),
        .b_reset         (1'b0),
        .b_write_enable  (1'b0),
        .b_byte_enable   (2'b00),
        .b_address       (read_addr),
        .b_write_data    ({WIDTH{1'b0}}),
        .b_read_data     (read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
