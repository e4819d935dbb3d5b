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
    // register. The RAM reads in every cycle and only a read two cycles
    // after an issue is kept. Reads only ever use committed words, so no
    // kept read meets a write.
    localparam SLICES = (WIDTH + 17) / 18;

    wire [9:0]            ram_write_address = {{(10 - ADDR_BITS){1'b0}}, write_addr};
    wire [9:0]            ram_read_address = {{(10 - ADDR_BITS){1'b0}}, rd_ptr[ADDR_BITS-1:0]};
    wire [18*SLICES-1:0]  data_in = {{(18 * SLICES - WIDTH){1'b0}}, write_data};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18*SLICES-1:0]  data_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_stage = data_out[WIDTH-1:0];

    genvar slice;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : block_slice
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
                .a_write_enable  (write_en),
                .a_byte_enable   (2'b11),
                .a_address       (ram_write_address),
                .a_write_data    (data_in[18 * slice +: 18]),
                .a_read_data     (),

                .b_clk           (clk),
                .b_clock_enable  (1'b1),
                .b_output_enable (1'b1),
                .b_reset         (1'b0),
                .b_write_enable  (1'b0),
                .b_byte_enable   (2'b00),
                .b_address       (ram_read_address),
                .b_write_data    (18'd0),
                .b_read_data     (data_out[18 * slice +: 18])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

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
