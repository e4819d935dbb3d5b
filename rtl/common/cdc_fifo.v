// Asynchronous FIFO with Gray-coded pointers and a shared reset.
// Either side's reset clears both sides at once through one asynchronous
// reset, so the pointers never jump while the other side is watching them.
// Each side then leaves reset on its own clock, and the write side waits
// until it has seen the read side leave reset before it accepts data.
`default_nettype none

module cdc_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PW = DEPTH_LOG2 + 1;

    function [PW-1:0] to_gray(input [PW-1:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    // shared reset, released per side
    wire fifo_arst = wr_rst | rd_rst;
    wire wr_side_rst;
    wire rd_side_rst;

    reset_sync wr_reset_sync (.clk(wr_clk), .arst(fifo_arst), .rst(wr_side_rst));
    reset_sync rd_reset_sync (.clk(rd_clk), .arst(fifo_arst), .rst(rd_side_rst));

    // read side release seen by the write side
    reg [1:0] rd_alive_sync;
    always @(posedge wr_clk or posedge fifo_arst) begin
        if (fifo_arst)
            rd_alive_sync <= 2'b00;
        else
            rd_alive_sync <= {rd_alive_sync[0], ~rd_side_rst};
    end

    // storage
    reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [WIDTH-1:0] read_word;

    // pointers of both sides
    reg  [PW-1:0] wr_gray;
    reg  [PW-1:0] rd_gray;

    // write side, with the next pointer values kept ready so that the full
    // flag and the RAM enable never wait for an adder
    // the binary pointers' top bit is only used through the Gray copies
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [PW-1:0] wr_bin;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [PW-1:0] wr_bin_plus1;
    reg  [PW-1:0] wr_gray_plus1;
    reg           full;
    reg  [PW-1:0] rd_gray_meta;
    reg  [PW-1:0] rd_gray_sync;
    wire [PW-1:0] full_pattern = {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]};
    wire wr_open = ~wr_side_rst & rd_alive_sync[1];
    wire push = wr_valid & wr_ready;

    assign wr_ready = wr_open & ~full;

    always @(posedge wr_clk) begin
        if (push)
            mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    // the read pointer seen here is a little old, so full is conservative
    always @(posedge wr_clk or posedge fifo_arst) begin
        if (fifo_arst) begin
            wr_bin <= {PW{1'b0}};
            wr_bin_plus1 <= {{(PW-1){1'b0}}, 1'b1};
            wr_gray <= {PW{1'b0}};
            wr_gray_plus1 <= to_gray({{(PW-1){1'b0}}, 1'b1});
            full <= 1'b0;
            rd_gray_meta <= {PW{1'b0}};
            rd_gray_sync <= {PW{1'b0}};
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            full <= push ? (wr_gray_plus1 == full_pattern) : (wr_gray == full_pattern);
            if (push) begin
                wr_bin <= wr_bin_plus1;
                wr_bin_plus1 <= wr_bin_plus1 + 1'b1;
                wr_gray <= wr_gray_plus1;
                wr_gray_plus1 <= to_gray(wr_bin_plus1 + 1'b1);
            end
        end
    end

    // read side, same scheme
    reg  [PW-1:0] rd_bin;
    reg  [PW-1:0] rd_bin_plus1;
    reg  [PW-1:0] rd_gray_plus1;
    reg           empty;
    reg  [PW-1:0] wr_gray_meta;
    reg  [PW-1:0] wr_gray_sync;
    wire pop = rd_valid & rd_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PW-1:0] rd_bin_next = pop ? rd_bin_plus1 : rd_bin;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rd_valid = ~rd_side_rst & ~empty;
    assign rd_data = read_word;

    // The read address runs one entry ahead so the word at the head is
    // already registered when rd_valid rises.
    always @(posedge rd_clk) begin
        read_word <= mem[rd_bin_next[DEPTH_LOG2-1:0]];
    end

    always @(posedge rd_clk or posedge fifo_arst) begin
        if (fifo_arst) begin
            rd_bin <= {PW{1'b0}};
            rd_bin_plus1 <= {{(PW-1){1'b0}}, 1'b1};
            rd_gray <= {PW{1'b0}};
            rd_gray_plus1 <= to_gray({{(PW-1){1'b0}}, 1'b1});
            empty <= 1'b1;
            wr_gray_meta <= {PW{1'b0}};
            wr_gray_sync <= {PW{1'b0}};
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            empty <= pop ? (rd_gray_plus1 == wr_gray_sync) : (rd_gray == wr_gray_sync);
            if (pop) begin
                rd_bin <= rd_bin_plus1;
                rd_bin_plus1 <= rd_bin_plus1 + 1'b1;
                rd_gray <= rd_gray_plus1;
                rd_gray_plus1 <= to_gray(rd_bin_plus1 + 1'b1);
            end
        end
    end

endmodule

`default_nettype wire
