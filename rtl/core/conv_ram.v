`default_nettype none

// One block RAM of the convolution, 8 or 16 bits wide, with its output
// registers in use. Port A writes and reads back, port B reads. Both reads
// take two cycles.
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

    localparam CELL_WIDTH = (WIDTH == 8) ? 9 : 18;
    localparam CELL_DEPTH_LOG2 = (WIDTH == 8) ? 11 : 10;

    wire [CELL_WIDTH-1:0] a_in;
    wire [1:0]            a_lanes;
    /* verilator lint_off UNUSEDSIGNAL */ // parity bits stay low
    wire [CELL_WIDTH-1:0] a_out;
    wire [CELL_WIDTH-1:0] b_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // data and byte lanes of each width
    generate
        if (WIDTH == 8) begin : narrow
            assign a_in = {1'b0, a_wdata};
            assign a_lanes = 2'b00;
            assign a_rdata = a_out[7:0];
            assign b_rdata = b_out[7:0];
        end else begin : wide
            assign a_in = {1'b0, a_wdata[15:8], 1'b0, a_wdata[7:0]};
            assign a_lanes = a_bytes;
            assign a_rdata = {a_out[16:9], a_out[7:0]};
            assign b_rdata = {b_out[16:9], b_out[7:0]};
        end
    endgenerate

    wire [CELL_DEPTH_LOG2-1:0] a_cell_addr = a_addr;
    wire [CELL_DEPTH_LOG2-1:0] b_cell_addr = b_addr;

    block_ram #(
        .WIDTH_A     (CELL_WIDTH),
        .WIDTH_B     (CELL_WIDTH),
        .REGMODE_A   ("OUTREG"),
        .REGMODE_B   ("OUTREG"),
        .WRITEMODE_A ("READBEFOREWRITE"),
        .WRITEMODE_B ("READBEFOREWRITE")
    ) block (
        .a_clk           (clk),
        .a_clock_enable  (1'b1),
        .a_output_enable (1'b1),
        .a_reset         (1'b0),
        .a_write_enable  (a_en & (|a_bytes)),
        .a_byte_enable   (a_lanes),
        .a_address       (a_cell_addr),
        .a_write_data    (a_in),
        .a_read_data     (a_out),

        .b_clk           (clk),
        .b_clock_enable  (b_read),
        .b_output_enable (b_hold),
        .b_reset         (1'b0),
        .b_write_enable  (1'b0),
        .b_byte_enable   (2'b00),
        .b_address       (b_cell_addr),
        .b_write_data    ({CELL_WIDTH{1'b0}}),
        .b_read_data     (b_out)
    );

endmodule

`default_nettype wire
