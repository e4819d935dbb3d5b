`default_nettype none

// Reply data RAM of the register bus, 256 words of 32 bits, with one write
// port and one read port. A read takes two cycles, the second in the block
// RAM's output register, so the 5 ns clock-to-out stays off the sys clock.
module regbus_ram (
    input  wire        clk,

    input  wire        write,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,

    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : slice
            wire [15:0] data_in = write_data[16 * half +: 16];
            /* verilator lint_off UNUSEDSIGNAL */ // bits 8 and 17 stay low
            wire [17:0] data_out;
            /* verilator lint_on UNUSEDSIGNAL */

            assign read_data[16 * half +: 16] = {data_out[16:9], data_out[7:0]};

            /* verilator lint_off PINCONNECTEMPTY */
            block_ram #(
                .WIDTH_A   (18),
                .WIDTH_B   (18),
                .REGMODE_A ("NOREG"),
                .REGMODE_B ("OUTREG")
            ) ram (
                .a_clk           (clk),
                .a_clock_enable  (1'b1),
                .a_output_enable (1'b1),
                .a_reset         (1'b0),
                .a_write_enable  (write),
                .a_byte_enable   (2'b11),
                .a_address       ({2'b00, write_address}),
                .a_write_data    ({1'b0, data_in[15:8], 1'b0, data_in[7:0]}),
                .a_read_data     (),

                .b_clk           (clk),
                .b_clock_enable  (1'b1),
                .b_output_enable (1'b1),
                .b_reset         (1'b0),
                .b_write_enable  (1'b0),
                .b_byte_enable   (2'b00),
                .b_address       ({2'b00, read_address}),
                .b_write_data    (18'd0),
                .b_read_data     (data_out)
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

endmodule

`default_nettype wire
