// Word ring in block RAM with a prefetching read side
`default_nettype none

module udp_ring #(
    parameter WIDTH = 32,
    parameter ADDR_BITS = 10
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 wr_en,
    input  wire [ADDR_BITS-1:0] wr_addr,
    input  wire [WIDTH-1:0]     wr_data,

    input  wire [ADDR_BITS:0]   commit,
    output reg  [ADDR_BITS:0]   rd_ptr,

    output wire                 q_valid,
    input  wire                 q_ready,
    output wire [WIDTH-1:0]     q_data
);

    wire [WIDTH-1:0] read_stage;

    // The write is registered once more before the RAM. That is safe because
    // a word is read at the earliest two cycles after it is committed.
    reg                 write_en;
    reg [ADDR_BITS-1:0] write_addr;
    reg [WIDTH-1:0]     write_data;

    always @(posedge clk) begin
        write_en <= wr_en & ~rst;
        write_addr <= wr_addr;
        write_data <= wr_data;
    end

    // The read takes two cycles, the second in the block RAM's output
    // register. Yosys infers the RAM without that register, and its 5 ns
    // clock-to-out would then limit the clock, so the cells are placed by
    // hand. The RAM reads in every cycle and only a read two cycles after
    // an issue is kept. Reads only ever use committed words, so no kept
    // read meets a write.
`ifdef SYNTHESIS
    localparam SLICES = (WIDTH + 17) / 18;

    wire [13:0]           pins_a = {{(10 - ADDR_BITS){1'b0}}, write_addr, 4'b0011};
    wire [13:0]           pins_b = {{(10 - ADDR_BITS){1'b0}}, rd_ptr[ADDR_BITS-1:0], 4'b0000};
    wire [18*SLICES-1:0]  data_in = {{(18 * SLICES - WIDTH){1'b0}}, write_data};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18*SLICES-1:0]  data_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_stage = data_out[WIDTH-1:0];

    genvar slice;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : block_slice
            wire [17:0] a_in = data_in[18 * slice +: 18];
            wire [17:0] b_out;

            assign data_out[18 * slice +: 18] = b_out;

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
                .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_en), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(pins_a[13]), .ADA12(pins_a[12]), .ADA11(pins_a[11]), .ADA10(pins_a[10]),
                .ADA9(pins_a[9]), .ADA8(pins_a[8]), .ADA7(pins_a[7]), .ADA6(pins_a[6]), .ADA5(pins_a[5]),
                .ADA4(pins_a[4]), .ADA3(pins_a[3]), .ADA2(pins_a[2]), .ADA1(pins_a[1]), .ADA0(pins_a[0]),
                .DIA17(a_in[17]), .DIA16(a_in[16]), .DIA15(a_in[15]), .DIA14(a_in[14]), .DIA13(a_in[13]),
                .DIA12(a_in[12]), .DIA11(a_in[11]), .DIA10(a_in[10]), .DIA9(a_in[9]), .DIA8(a_in[8]),
                .DIA7(a_in[7]), .DIA6(a_in[6]), .DIA5(a_in[5]), .DIA4(a_in[4]), .DIA3(a_in[3]),
                .DIA2(a_in[2]), .DIA1(a_in[1]), .DIA0(a_in[0]),
                .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
                .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

                .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(pins_b[13]), .ADB12(pins_b[12]), .ADB11(pins_b[11]), .ADB10(pins_b[10]),
                .ADB9(pins_b[9]), .ADB8(pins_b[8]), .ADB7(pins_b[7]), .ADB6(pins_b[6]), .ADB5(pins_b[5]),
                .ADB4(pins_b[4]), .ADB3(pins_b[3]), .ADB2(pins_b[2]), .ADB1(pins_b[1]), .ADB0(pins_b[0]),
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
    reg [WIDTH-1:0] mem [0:(1 << ADDR_BITS) - 1];
    reg [WIDTH-1:0] read_word;
    reg [WIDTH-1:0] read_out;

    always @(posedge clk) begin
        if (write_en)
            mem[write_addr] <= write_data;
        read_word <= mem[rd_ptr[ADDR_BITS-1:0]];
        read_out <= read_word;
    end

    assign read_stage = read_out;
`endif

    // Issue is decided from registered flags only.
    reg [WIDTH-1:0]   queue [0:3];
    reg [1:0]         queue_head;
    reg [1:0]         queue_tail;
    reg [2:0]         in_flight;
    reg               read_pending;
    reg               stage_pending;
    reg [ADDR_BITS:0] rd_ptr_plus1;
    reg               has_more;

    // The queue's fill is kept as a thermometer (bit k set when more than k
    // words wait), so the consumer's ready reaches each flag through one
    // multiplexer and no adder. It never passes four, the reads in flight.
    reg  [3:0]        queue_fill;
    wire              queue_nonempty = queue_fill[0];

    wire issue = has_more && (in_flight != 3'd4);
    wire pop = q_valid & q_ready;
    wire [3:0] fill_up = {queue_fill[2:0], 1'b1};
    wire [3:0] fill_down = {1'b0, queue_fill[3:1]};

    always @(posedge clk) begin
        if (rst) begin
            rd_ptr <= {(ADDR_BITS + 1){1'b0}};
            rd_ptr_plus1 <= {{ADDR_BITS{1'b0}}, 1'b1};
            has_more <= 1'b0;
            read_pending <= 1'b0;
            stage_pending <= 1'b0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            in_flight <= 3'd0;
            queue_fill <= 4'd0;
        end else begin
            has_more <= issue ? (commit != rd_ptr_plus1) : (commit != rd_ptr);
            read_pending <= issue;
            stage_pending <= read_pending;
            if (issue) begin
                rd_ptr <= rd_ptr_plus1;
                rd_ptr_plus1 <= rd_ptr_plus1 + 1'b1;
            end
            if (stage_pending) begin
                queue[queue_tail] <= read_stage;
                queue_tail <= queue_tail + 2'd1;
            end
            if (pop)
                queue_head <= queue_head + 2'd1;
            in_flight <= in_flight + {2'd0, issue} - {2'd0, pop};
            if (stage_pending & ~pop)
                queue_fill <= fill_up;
            else if (pop & ~stage_pending)
                queue_fill <= fill_down;
        end
    end

    assign q_valid = queue_nonempty;
    assign q_data = queue[queue_head];

endmodule

`default_nettype wire
