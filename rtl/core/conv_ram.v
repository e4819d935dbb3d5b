`default_nettype none

// One DP16KD of the convolution, 8 or 16 bits wide, with its output
// registers in use. Port A writes and reads back, port B reads. Both reads
// take two cycles. Synthesis gets the cell itself because Yosys infers block RAM
// without the output register, which leaves 5 ns of clock-to-out on the read.
module conv_ram #(
    parameter WIDTH = 16,
    parameter DEPTH_LOG2 = 10
) (
    input  wire                  clk,

    input  wire                  a_en,
    input  wire [WIDTH/8-1:0]    a_bytes,
    input  wire [DEPTH_LOG2-1:0] a_addr,
    input  wire [WIDTH-1:0]      a_wdata,
    output wire [WIDTH-1:0]      a_rdata,

    input  wire                  b_read,
    input  wire                  b_hold,
    input  wire [DEPTH_LOG2-1:0] b_addr,
    output wire [WIDTH-1:0]      b_rdata
);

`ifdef SYNTHESIS

    localparam CELL_WIDTH = (WIDTH == 8) ? 9 : 18;

    wire [17:0] a_in;
    wire [13:0] a_pins;
    wire [13:0] b_pins;
    wire [17:0] a_out;
    wire [17:0] b_out;

    // pin use of each width, with the byte enables in the low address pins
    generate
        if (WIDTH == 8) begin : narrow
            assign a_in = {10'd0, a_wdata};
            assign a_pins = {a_addr, 3'b000};
            assign b_pins = {b_addr, 3'b000};
            assign a_rdata = a_out[7:0];
            assign b_rdata = b_out[7:0];
        end else begin : wide
            assign a_in = {1'b0, a_wdata[15:8], 1'b0, a_wdata[7:0]};
            assign a_pins = {a_addr, 2'b00, a_bytes};
            assign b_pins = {b_addr, 4'b0000};
            assign a_rdata = {a_out[16:9], a_out[7:0]};
            assign b_rdata = {b_out[16:9], b_out[7:0]};
        end
    endgenerate

    DP16KD #(
        .DATA_WIDTH_A(CELL_WIDTH),
        .DATA_WIDTH_B(CELL_WIDTH),
        .REGMODE_A("OUTREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("READBEFOREWRITE"),
        .WRITEMODE_B("READBEFOREWRITE"),
        .GSR("DISABLED")
    ) block (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(a_en & (|a_bytes)), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(a_pins[13]), .ADA12(a_pins[12]), .ADA11(a_pins[11]), .ADA10(a_pins[10]),
        .ADA9(a_pins[9]), .ADA8(a_pins[8]), .ADA7(a_pins[7]), .ADA6(a_pins[6]), .ADA5(a_pins[5]),
        .ADA4(a_pins[4]), .ADA3(a_pins[3]), .ADA2(a_pins[2]), .ADA1(a_pins[1]), .ADA0(a_pins[0]),
        .DIA17(a_in[17]), .DIA16(a_in[16]), .DIA15(a_in[15]), .DIA14(a_in[14]), .DIA13(a_in[13]),
        .DIA12(a_in[12]), .DIA11(a_in[11]), .DIA10(a_in[10]), .DIA9(a_in[9]), .DIA8(a_in[8]),
        .DIA7(a_in[7]), .DIA6(a_in[6]), .DIA5(a_in[5]), .DIA4(a_in[4]), .DIA3(a_in[3]),
        .DIA2(a_in[2]), .DIA1(a_in[1]), .DIA0(a_in[0]),
        .DOA17(a_out[17]), .DOA16(a_out[16]), .DOA15(a_out[15]), .DOA14(a_out[14]), .DOA13(a_out[13]),
        .DOA12(a_out[12]), .DOA11(a_out[11]), .DOA10(a_out[10]), .DOA9(a_out[9]), .DOA8(a_out[8]),
        .DOA7(a_out[7]), .DOA6(a_out[6]), .DOA5(a_out[5]), .DOA4(a_out[4]), .DOA3(a_out[3]),
        .DOA2(a_out[2]), .DOA1(a_out[1]), .DOA0(a_out[0]),

        .CLKB(clk), .CEB(b_read), .OCEB(b_hold), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(b_pins[13]), .ADB12(b_pins[12]), .ADB11(b_pins[11]), .ADB10(b_pins[10]),
        .ADB9(b_pins[9]), .ADB8(b_pins[8]), .ADB7(b_pins[7]), .ADB6(b_pins[6]), .ADB5(b_pins[5]),
        .ADB4(b_pins[4]), .ADB3(b_pins[3]), .ADB2(b_pins[2]), .ADB1(b_pins[1]), .ADB0(b_pins[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(b_out[17]), .DOB16(b_out[16]), .DOB15(b_out[15]), .DOB14(b_out[14]), .DOB13(b_out[13]),
        .DOB12(b_out[12]), .DOB11(b_out[11]), .DOB10(b_out[10]), .DOB9(b_out[9]), .DOB8(b_out[8]),
        .DOB7(b_out[7]), .DOB6(b_out[6]), .DOB5(b_out[5]), .DOB4(b_out[4]), .DOB3(b_out[3]),
        .DOB2(b_out[2]), .DOB1(b_out[1]), .DOB0(b_out[0])
    );

`else

    reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2) - 1];
    reg [WIDTH-1:0] a_latch, a_out;
    reg [WIDTH-1:0] b_latch, b_out;

    integer k;
    always @(posedge clk) begin
        for (k = 0; k < WIDTH / 8; k = k + 1)
            if (a_en && a_bytes[k])
                memory[a_addr][8*k +: 8] <= a_wdata[8*k +: 8];
        a_latch <= memory[a_addr];
        a_out <= a_latch;
        if (b_read)
            b_latch <= memory[b_addr];
        if (b_hold)
            b_out <= b_latch;
    end

    assign a_rdata = a_out;
    assign b_rdata = b_out;

`endif

endmodule

`default_nettype wire
