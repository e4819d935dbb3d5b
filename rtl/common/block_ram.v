`default_nettype none

// One DP16KD with both ports and their output registers. Synthesis gets the
// cell itself, because Yosys 0.69 infers block RAM without the output
// register and the read then leaves 5.05 ns of clock-to-out. Simulation gets a
// behavioural body that follows the cell as the RTL uses it, with the same
// latency, write modes and enables, on equal port widths.
module block_ram #(
    parameter integer WIDTH_A = 18,
    parameter integer WIDTH_B = 18,
    parameter REGMODE_A       = "NOREG",
    parameter REGMODE_B       = "NOREG",
    parameter WRITEMODE_A     = "NORMAL",
    parameter WRITEMODE_B     = "NORMAL",
    parameter RESETMODE       = "SYNC",
    parameter integer ADDRESS_WIDTH_A = (WIDTH_A == 1) ? 14 : (WIDTH_A == 2) ? 13 : (WIDTH_A == 4) ? 12 :
                                        (WIDTH_A == 9) ? 11 : 10,
    parameter integer ADDRESS_WIDTH_B = (WIDTH_B == 1) ? 14 : (WIDTH_B == 2) ? 13 : (WIDTH_B == 4) ? 12 :
                                        (WIDTH_B == 9) ? 11 : 10
) (
    input  wire                       a_clk,
    input  wire                       a_clock_enable,
    input  wire                       a_output_enable,
    input  wire                       a_reset,
    input  wire                       a_write_enable,
    /* verilator lint_off UNUSEDSIGNAL */ // byte enables exist in the x18 mode only
    input  wire [1:0]                 a_byte_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [ADDRESS_WIDTH_A-1:0] a_address,
    input  wire [WIDTH_A-1:0]         a_write_data,
    output wire [WIDTH_A-1:0]         a_read_data,

    input  wire                       b_clk,
    input  wire                       b_clock_enable,
    input  wire                       b_output_enable,
    input  wire                       b_reset,
    input  wire                       b_write_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]                 b_byte_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [ADDRESS_WIDTH_B-1:0] b_address,
    input  wire [WIDTH_B-1:0]         b_write_data,
    output wire [WIDTH_B-1:0]         b_read_data
);

`ifdef SYNTHESIS

    // address pins, with the byte enables in the two lowest in the x18 mode
    wire [13:0] pins_a;
    wire [13:0] pins_b;

    generate
        if (WIDTH_A == 18) begin : bytes_a
            assign pins_a = {a_address, 2'b00, a_byte_enable};
        end else begin : word_a
            assign pins_a = a_address << (14 - ADDRESS_WIDTH_A);
        end
        if (WIDTH_B == 18) begin : bytes_b
            assign pins_b = {b_address, 2'b00, b_byte_enable};
        end else begin : word_b
            assign pins_b = b_address << (14 - ADDRESS_WIDTH_B);
        end
    endgenerate

    wire [17:0] data_in_a = {{(18 - WIDTH_A){1'b0}}, a_write_data};
    wire [17:0] data_in_b = {{(18 - WIDTH_B){1'b0}}, b_write_data};
    wire [17:0] data_out_a;
    wire [17:0] data_out_b;

    assign a_read_data = data_out_a[WIDTH_A-1:0];
    assign b_read_data = data_out_b[WIDTH_B-1:0];

    DP16KD #(
        .DATA_WIDTH_A        (WIDTH_A),
        .DATA_WIDTH_B        (WIDTH_B),
        .REGMODE_A           (REGMODE_A),
        .REGMODE_B           (REGMODE_B),
        .RESETMODE           (RESETMODE),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         (WRITEMODE_A),
        .WRITEMODE_B         (WRITEMODE_B),
        .GSR                 ("DISABLED")
    ) block (
        .CLKA  (a_clk),         .CEA   (a_clock_enable), .OCEA  (a_output_enable),
        .WEA   (a_write_enable), .RSTA (a_reset),
        .CSA2  (1'b0),          .CSA1  (1'b0),          .CSA0  (1'b0),
        .ADA13 (pins_a[13]),    .ADA12 (pins_a[12]),    .ADA11 (pins_a[11]),
        .ADA10 (pins_a[10]),    .ADA9  (pins_a[9]),     .ADA8  (pins_a[8]),
        .ADA7  (pins_a[7]),     .ADA6  (pins_a[6]),     .ADA5  (pins_a[5]),
        .ADA4  (pins_a[4]),     .ADA3  (pins_a[3]),     .ADA2  (pins_a[2]),
        .ADA1  (pins_a[1]),     .ADA0  (pins_a[0]),
        .DIA17 (data_in_a[17]), .DIA16 (data_in_a[16]), .DIA15 (data_in_a[15]),
        .DIA14 (data_in_a[14]), .DIA13 (data_in_a[13]), .DIA12 (data_in_a[12]),
        .DIA11 (data_in_a[11]), .DIA10 (data_in_a[10]), .DIA9  (data_in_a[9]),
        .DIA8  (data_in_a[8]),  .DIA7  (data_in_a[7]),  .DIA6  (data_in_a[6]),
        .DIA5  (data_in_a[5]),  .DIA4  (data_in_a[4]),  .DIA3  (data_in_a[3]),
        .DIA2  (data_in_a[2]),  .DIA1  (data_in_a[1]),  .DIA0  (data_in_a[0]),
        .DOA17 (data_out_a[17]), .DOA16 (data_out_a[16]), .DOA15 (data_out_a[15]),
        .DOA14 (data_out_a[14]), .DOA13 (data_out_a[13]), .DOA12 (data_out_a[12]),
        .DOA11 (data_out_a[11]), .DOA10 (data_out_a[10]), .DOA9  (data_out_a[9]),
        .DOA8  (data_out_a[8]),  .DOA7  (data_out_a[7]),  .DOA6  (data_out_a[6]),
        .DOA5  (data_out_a[5]),  .DOA4  (data_out_a[4]),  .DOA3  (data_out_a[3]),
        .DOA2  (data_out_a[2]),  .DOA1  (data_out_a[1]),  .DOA0  (data_out_a[0]),

        .CLKB  (b_clk),         .CEB   (b_clock_enable), .OCEB  (b_output_enable),
        .WEB   (b_write_enable), .RSTB (b_reset),
        .CSB2  (1'b0),          .CSB1  (1'b0),          .CSB0  (1'b0),
        .ADB13 (pins_b[13]),    .ADB12 (pins_b[12]),    .ADB11 (pins_b[11]),
        .ADB10 (pins_b[10]),    .ADB9  (pins_b[9]),     .ADB8  (pins_b[8]),
        .ADB7  (pins_b[7]),     .ADB6  (pins_b[6]),     .ADB5  (pins_b[5]),
        .ADB4  (pins_b[4]),     .ADB3  (pins_b[3]),     .ADB2  (pins_b[2]),
        .ADB1  (pins_b[1]),     .ADB0  (pins_b[0]),
        .DIB17 (data_in_b[17]), .DIB16 (data_in_b[16]), .DIB15 (data_in_b[15]),
        .DIB14 (data_in_b[14]), .DIB13 (data_in_b[13]), .DIB12 (data_in_b[12]),
        .DIB11 (data_in_b[11]), .DIB10 (data_in_b[10]), .DIB9  (data_in_b[9]),
        .DIB8  (data_in_b[8]),  .DIB7  (data_in_b[7]),  .DIB6  (data_in_b[6]),
        .DIB5  (data_in_b[5]),  .DIB4  (data_in_b[4]),  .DIB3  (data_in_b[3]),
        .DIB2  (data_in_b[2]),  .DIB1  (data_in_b[1]),  .DIB0  (data_in_b[0]),
        .DOB17 (data_out_b[17]), .DOB16 (data_out_b[16]), .DOB15 (data_out_b[15]),
        .DOB14 (data_out_b[14]), .DOB13 (data_out_b[13]), .DOB12 (data_out_b[12]),
        .DOB11 (data_out_b[11]), .DOB10 (data_out_b[10]), .DOB9  (data_out_b[9]),
        .DOB8  (data_out_b[8]),  .DOB7  (data_out_b[7]),  .DOB6  (data_out_b[6]),
        .DOB5  (data_out_b[5]),  .DOB4  (data_out_b[4]),  .DOB3  (data_out_b[3]),
        .DOB2  (data_out_b[2]),  .DOB1  (data_out_b[1]),  .DOB0  (data_out_b[0])
    );

`else

    // mode strings compare at their own lengths
    /* verilator lint_off WIDTHEXPAND */
    localparam OUTPUT_A  = REGMODE_A == "OUTREG";
    localparam OUTPUT_B  = REGMODE_B == "OUTREG";
    localparam THROUGH_A = WRITEMODE_A == "WRITETHROUGH";
    localparam THROUGH_B = WRITEMODE_B == "WRITETHROUGH";
    localparam NORMAL_A  = WRITEMODE_A == "NORMAL";
    localparam NORMAL_B  = WRITEMODE_B == "NORMAL";
    localparam MODELLED  = WIDTH_A == WIDTH_B && RESETMODE == "SYNC";
    /* verilator lint_on WIDTHEXPAND */

    // x18 byte lanes are bits 8:0 and 17:9
    wire [WIDTH_A-1:0] mask_a;
    wire [WIDTH_A-1:0] mask_b;

    generate
        if (WIDTH_A == 18) begin : lanes
            assign mask_a = {{9{a_byte_enable[1]}}, {9{a_byte_enable[0]}}};
            assign mask_b = {{9{b_byte_enable[1]}}, {9{b_byte_enable[0]}}};
        end else begin : whole
            assign mask_a = {WIDTH_A{1'b1}};
            assign mask_b = {WIDTH_A{1'b1}};
        end
    endgenerate

    /* verilator lint_off MULTIDRIVEN */ // each port writes from its own clock
    reg [WIDTH_A-1:0] memory [0:(1 << ADDRESS_WIDTH_A) - 1];
    /* verilator lint_on MULTIDRIVEN */
    reg [WIDTH_A-1:0] latch_a;
    reg [WIDTH_A-1:0] latch_b;
    reg [WIDTH_A-1:0] register_a;
    reg [WIDTH_A-1:0] register_b;

    assign a_read_data = OUTPUT_A ? register_a : latch_a;
    assign b_read_data = OUTPUT_B ? register_b : latch_b;

    // Configuration clears the array and the output registers.
    integer k;
    initial begin
        if (!MODELLED)
            $error("block_ram: unequal port widths or asynchronous reset are not modelled");
        for (k = 0; k < (1 << ADDRESS_WIDTH_A); k = k + 1)
            memory[k] = {WIDTH_A{1'b0}};
        latch_a = {WIDTH_A{1'b0}};
        latch_b = {WIDTH_A{1'b0}};
        register_a = {WIDTH_A{1'b0}};
        register_b = {WIDTH_A{1'b0}};
    end

    // A read that meets a write of the other port to the same word on the
    // same edge returns the inverse of the old word. The device leaves that
    // read undefined, so any use of its data shows up as a mismatch.
    wire writes_a = a_clock_enable & a_write_enable;
    wire writes_b = b_clock_enable & b_write_enable;
    wire [WIDTH_A-1:0] word_a = memory[a_address];
    wire [WIDTH_A-1:0] word_b = memory[b_address];
    wire collides_a = writes_b && b_address == a_address;
    wire collides_b = writes_a && a_address == b_address;

    // port A
    always @(posedge a_clk) begin
        if (a_clock_enable) begin
            if (a_reset)
                latch_a <= {WIDTH_A{1'b0}};
            else if (a_write_enable && THROUGH_A)
                latch_a <= a_write_data;
            else if (!(a_write_enable && NORMAL_A))
                latch_a <= collides_a ? ~word_a : word_a;
        end
        if (a_reset)
            register_a <= {WIDTH_A{1'b0}};
        else if (a_output_enable)
            register_a <= latch_a;
        if (writes_a)
            memory[a_address] <= (word_a & ~mask_a) | (a_write_data & mask_a);
    end

    // port B
    always @(posedge b_clk) begin
        if (b_clock_enable) begin
            if (b_reset)
                latch_b <= {WIDTH_A{1'b0}};
            else if (b_write_enable && THROUGH_B)
                latch_b <= b_write_data;
            else if (!(b_write_enable && NORMAL_B))
                latch_b <= collides_b ? ~word_b : word_b;
        end
        if (b_reset)
            register_b <= {WIDTH_A{1'b0}};
        else if (b_output_enable)
            register_b <= latch_b;
        if (writes_b)
            memory[b_address] <= (word_b & ~mask_b) | (b_write_data & mask_b);
    end

`endif

endmodule

`default_nettype wire
