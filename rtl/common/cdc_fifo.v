// Asynchronous FIFO with Gray-coded pointers and a reset on each side.
// Each side is reset only by its own domain. A side in reset raises a down
// level that the other side sees through two flip-flops, and both sides set
// their pointers to zero, so a reset of either side empties the FIFO. A side
// takes part again only after it has seen the other side's acknowledge of
// its down level come and go, and the other side stays closed until it has
// seen the down level fall, so neither side ever reads a pointer that is
// still on its way to zero. The write pointer takes three flip-flops to the
// read side, one more than the down level, so a write reset's flush reaches
// the read side no later than its zeroed pointer even when the down level's
// synchronizer resolves an edge late.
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

    // Power-up values let the reset handshake start from a known state in a
    // four-state simulation, where it would otherwise wait on itself.
    /* verilator lint_off PROCASSINIT */

    // write side reset handshake
    reg       wr_down = 1'b1;
    reg       wr_again = 1'b0;
    reg [1:0] rd_down_sync = 2'b11;
    reg       wr_ack = 1'b1;
    reg       wr_hold = 1'b1;
    reg [1:0] rd_ack_sync = 2'b11;
    reg       wr_closed = 1'b1;

    // read side reset handshake
    reg       rd_down = 1'b1;
    reg       rd_again = 1'b0;
    reg [1:0] wr_down_sync = 2'b11;
    reg       rd_ack = 1'b1;
    reg       rd_hold = 1'b1;
    reg [1:0] wr_ack_sync = 2'b11;
    reg       rd_closed = 1'b1;

    // A bench can let the first synchronizer flip-flop of each down level
    // keep its old value for one more edge after a change, as a flip-flop
    // that resolves late or a longer route would. Synthesis never sees this,
    // and the synchronizers below take the plain levels there.
`ifndef SYNTHESIS
    reg  late_down = 1'b0;
    reg  rd_down_held = 1'b0;
    reg  wr_down_held = 1'b0;
    wire rd_down_late = late_down & ~rd_down_held & (rd_down != rd_down_sync[0]);
    wire wr_down_late = late_down & ~wr_down_held & (wr_down != wr_down_sync[0]);
    wire rd_down_arriving = rd_down_late ? rd_down_sync[0] : rd_down;
    wire wr_down_arriving = wr_down_late ? wr_down_sync[0] : wr_down;

    always @(posedge wr_clk)
        rd_down_held <= rd_down_late;

    always @(posedge rd_clk)
        wr_down_held <= wr_down_late;
`endif

    /* verilator lint_on PROCASSINIT */

    // The closed flags are registered copies of the handshake state, a
    // cycle late, so that ready and valid stay one gate deep. A side still
    // closes in the cycle of its own reset, and a cycle late on the other
    // side's down level, while its flush already empties the FIFO.

    wire wr_flush = wr_rst | wr_down | rd_down_sync[1];
    wire wr_open = ~wr_rst & ~wr_closed;

    always @(posedge wr_clk) begin
`ifdef SYNTHESIS
        rd_down_sync <= {rd_down_sync[0], rd_down};
`else
        rd_down_sync <= {rd_down_sync[0], rd_down_arriving};
`endif
        wr_ack <= rd_down_sync[1];
        wr_hold <= wr_ack;
        rd_ack_sync <= {rd_ack_sync[0], rd_ack};
        wr_closed <= wr_rst | wr_down | wr_again | rd_ack_sync[1] | rd_down_sync[1] | wr_ack | wr_hold;

        // A reset that comes while the last release is still on its way
        // waits for it, so the read side sees every down level rise.
        if (wr_down) begin
            if (~wr_rst & rd_ack_sync[1])
                wr_down <= 1'b0;
        end else if (~rd_ack_sync[1]) begin
            if (wr_rst | wr_again)
                wr_down <= 1'b1;
            wr_again <= 1'b0;
        end else if (wr_rst) begin
            wr_again <= 1'b1;
        end
    end

    wire rd_flush = rd_rst | rd_down | wr_down_sync[1];
    wire rd_open = ~rd_rst & ~rd_closed;

    always @(posedge rd_clk) begin
`ifdef SYNTHESIS
        wr_down_sync <= {wr_down_sync[0], wr_down};
`else
        wr_down_sync <= {wr_down_sync[0], wr_down_arriving};
`endif
        rd_ack <= wr_down_sync[1];
        rd_hold <= rd_ack;
        wr_ack_sync <= {wr_ack_sync[0], wr_ack};
        rd_closed <= rd_rst | rd_down | rd_again | wr_ack_sync[1] | wr_down_sync[1] | rd_ack | rd_hold;

        if (rd_down) begin
            if (~rd_rst & wr_ack_sync[1])
                rd_down <= 1'b0;
        end else if (~wr_ack_sync[1]) begin
            if (rd_rst | rd_again)
                rd_down <= 1'b1;
            rd_again <= 1'b0;
        end else if (rd_rst) begin
            rd_again <= 1'b1;
        end
    end

    // storage
    // When both sides run on one clock, Yosys would add a bypass for a read
    // of the slot being written. The read side never uses that word: the slot
    // is past the published pointer, and the head word is read again in every
    // cycle until the pointer arrives, so the bypass is left out.
    (* no_rw_check *)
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
    wire push = wr_valid & wr_ready;

    assign wr_ready = wr_open & ~full;

    // The word at the write pointer is written in every cycle that the slot
    // is free and the side is open, and a push only publishes it. This keeps
    // the reset and the valid off the memory write enable. The slot is past
    // the published pointer, so the read side never sees these writes.
    always @(posedge wr_clk) begin
        if (~full & ~wr_closed)
            mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    // the read pointer seen here is a little old, so full is conservative
    always @(posedge wr_clk) begin
        rd_gray_meta <= rd_gray;
        rd_gray_sync <= rd_gray_meta;
        if (wr_flush) begin
            wr_bin <= {PW{1'b0}};
            wr_bin_plus1 <= {{(PW-1){1'b0}}, 1'b1};
            wr_gray <= {PW{1'b0}};
            wr_gray_plus1 <= to_gray({{(PW-1){1'b0}}, 1'b1});
            full <= 1'b1;
        end else begin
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
    reg  [PW-1:0] wr_gray_wait;
    reg  [PW-1:0] wr_gray_sync;
    wire pop = rd_valid & rd_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PW-1:0] rd_bin_next = pop ? rd_bin_plus1 : rd_bin;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rd_valid = rd_open & ~empty;
    assign rd_data = read_word;

    // The read address runs one entry ahead so the word at the head is
    // already registered when rd_valid rises.
    always @(posedge rd_clk) begin
        read_word <= mem[rd_bin_next[DEPTH_LOG2-1:0]];
    end

    // The zeroed pointer of a write reset must not be compared before the
    // flush, or the read side takes the FIFO as holding words it never got.
    always @(posedge rd_clk) begin
        wr_gray_meta <= wr_gray;
        wr_gray_wait <= wr_gray_meta;
        wr_gray_sync <= wr_gray_wait;
        if (rd_flush) begin
            rd_bin <= {PW{1'b0}};
            rd_bin_plus1 <= {{(PW-1){1'b0}}, 1'b1};
            rd_gray <= {PW{1'b0}};
            rd_gray_plus1 <= to_gray({{(PW-1){1'b0}}, 1'b1});
            empty <= 1'b1;
        end else begin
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
