`default_nettype none

// Reply data RAM of the register bus, 256 words of 32 bits, with one write
// port and one read port. A read takes two cycles. Synthesis gets two DP16KD
// cells with their output registers in use, because Yosys infers block RAM
// without them and the 5 ns clock-to-out would then limit the sys clock.
module regbus_ram (
    input  wire        clk,

    input  wire        write,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,

    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);

`ifdef SYNTHESIS

    wire [13:0] a_pins = {2'b00, write_address, 4'b0011};
    wire [13:0] b_pins = {2'b00, read_address, 4'b0000};

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : cell
            wire [15:0] data_in = write_data[16 * half +: 16];
            wire [17:0] a_in = {1'b0, data_in[15:8], 1'b0, data_in[7:0]};
            wire [17:0] b_out;

            assign read_data[16 * half +: 16] = {b_out[16:9], b_out[7:0]};

            DP16KD #(
                .DATA_WIDTH_A(18),
                .DATA_WIDTH_B(18),
                .REGMODE_A("NOREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .ASYNC_RESET_RELEASE("SYNC"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) block (
                .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(a_pins[13]), .ADA12(a_pins[12]), .ADA11(a_pins[11]), .ADA10(a_pins[10]),
                .ADA9(a_pins[9]), .ADA8(a_pins[8]), .ADA7(a_pins[7]), .ADA6(a_pins[6]), .ADA5(a_pins[5]),
                .ADA4(a_pins[4]), .ADA3(a_pins[3]), .ADA2(a_pins[2]), .ADA1(a_pins[1]), .ADA0(a_pins[0]),
                .DIA17(a_in[17]), .DIA16(a_in[16]), .DIA15(a_in[15]), .DIA14(a_in[14]), .DIA13(a_in[13]),
                .DIA12(a_in[12]), .DIA11(a_in[11]), .DIA10(a_in[10]), .DIA9(a_in[9]), .DIA8(a_in[8]),
                .DIA7(a_in[7]), .DIA6(a_in[6]), .DIA5(a_in[5]), .DIA4(a_in[4]), .DIA3(a_in[3]),
                .DIA2(a_in[2]), .DIA1(a_in[1]), .DIA0(a_in[0]),
                .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
                .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

                .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(b_pins[13]), .ADB12(b_pins[12]), .ADB11(b_pins[11]), .ADB10(b_pins[10]),
                .ADB9(b_pins[9]), .ADB8(b_pins[8]), .ADB7(b_pins[7]), .ADB6(b_pins[6]), .ADB5(b_pins[5]),
                .ADB4(b_pins[4]), .ADB3(b_pins[3]), .ADB2(b_pins[2]), .ADB1(b_pins[1]), .ADB0(b_pins[0]),
                .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
                .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
                .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                .DOB17(b_out[17]), .DOB16(b_out[16]), .DOB15(b_out[15]), .DOB14(b_out[14]),
                .DOB13(b_out[13]), .DOB12(b_out[12]), .DOB11(b_out[11]), .DOB10(b_out[10]),
                .DOB9(b_out[9]), .DOB8(b_out[8]), .DOB7(b_out[7]), .DOB6(b_out[6]), .DOB5(b_out[5]),
                .DOB4(b_out[4]), .DOB3(b_out[3]), .DOB2(b_out[2]), .DOB1(b_out[1]), .DOB0(b_out[0])
            );
        end
    endgenerate

`else

    reg [31:0] memory [0:255];
    reg [31:0] latch;
    reg [31:0] out;

    always @(posedge clk) begin
        if (write)
            memory[write_address] <= write_data;
        latch <= memory[read_address];
        out <= latch;
    end

    assign read_data = out;

`endif

endmodule

`default_nettype wire
