// Properties of cdc_fifo under free clocks, resets and traffic
`default_nettype none

// Two data bits are enough because data never steers the FIFO, and they
// leave two values for the untracked pushes. DEPTH_LOG2 = 2 is the smallest
// depth at which the full pattern keeps a low part next to the two inverted
// top bits, and the rest of the pointer logic is the same at any depth.
module cdc_fifo_formal #(
    parameter WIDTH = 2,
    parameter DEPTH_LOG2 = 2,
    parameter SETTLE = 16
) (
    input wire             wr_clk,
    input wire             wr_rst,
    input wire             wr_valid,
    input wire [WIDTH-1:0] wr_data,

    input wire             rd_clk,
    input wire             rd_rst,
    input wire             rd_ready
);

    wire             wr_ready;
    wire             rd_valid;
    wire [WIDTH-1:0] rd_data;

    cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data)
    );

    wire push = wr_valid & wr_ready;
    wire pop = rd_valid & rd_ready;

    // Clocks run free under multiclock, one solver step per half period at
    // most. A clock stays low for exactly one step and no step leaves both
    // clocks high, so every second step has a rising edge of one clock or
    // both, in any order. Longer low phases would only add idle steps.
    reg       past_valid = 1'b0;
    reg       wr_clk_last = 1'b0;
    reg       rd_clk_last = 1'b0;
    reg       wr_rst_last, wr_valid_last, rd_rst_last, rd_ready_last;
    reg       push_last, pop_last;
    reg [WIDTH-1:0] wr_data_last;

    always @($global_clock) begin
        past_valid <= 1'b1;
        wr_clk_last <= wr_clk;
        rd_clk_last <= rd_clk;
        wr_rst_last <= wr_rst;
        wr_valid_last <= wr_valid;
        wr_data_last <= wr_data;
        rd_rst_last <= rd_rst;
        rd_ready_last <= rd_ready;
        push_last <= push;
        pop_last <= pop;
    end

    wire wr_edge = past_valid & ~wr_clk_last & wr_clk;
    wire rd_edge = past_valid & ~rd_clk_last & rd_clk;

    // Each side's inputs change only just after its own rising edge, as if
    // driven by registers of that domain.
    always @* begin
        if (past_valid && !wr_clk_last)
            assume(wr_clk);
        if (past_valid && !rd_clk_last)
            assume(rd_clk);
        if (past_valid)
            assume(!(wr_clk_last && wr_clk && rd_clk_last && rd_clk));
        if (past_valid && !wr_edge)
            assume(wr_rst == wr_rst_last && wr_valid == wr_valid_last && wr_data == wr_data_last);
        if (past_valid && !rd_edge)
            assume(rd_rst == rd_rst_last && rd_ready == rd_ready_last);
    end

    // ready and valid during a side's own reset
    always @* begin
        assert(!(wr_rst && wr_ready));
        assert(!(rd_rst && rd_valid));
    end

`ifdef WARM_START
    // The warm start begins with both sides open and the FIFO empty, at an
    // arbitrary pointer value, which saves the power-up handshake and puts a
    // pointer wrap within reach. The script sets the handshake flags and
    // connects these probes to the pointers.
    localparam PW = DEPTH_LOG2 + 1;

    function [PW-1:0] to_gray(input [PW-1:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    (* keep *) wire [PW-1:0] probe_wr_bin, probe_wr_bin_plus1, probe_wr_gray, probe_wr_gray_plus1;
    (* keep *) wire [PW-1:0] probe_rd_gray_meta, probe_rd_gray_sync;
    (* keep *) wire [PW-1:0] probe_rd_bin, probe_rd_bin_plus1, probe_rd_gray, probe_rd_gray_plus1;
    (* keep *) wire [PW-1:0] probe_wr_gray_meta, probe_wr_gray_wait, probe_wr_gray_sync;
    (* anyconst *) reg [PW-1:0] start;

    always @*
        if ($initstate) begin
            assume(probe_wr_bin == start && probe_rd_bin == start);
            assume(probe_wr_bin_plus1 == start + 1'b1 && probe_rd_bin_plus1 == start + 1'b1);
            assume(probe_wr_gray == to_gray(start) && probe_rd_gray == to_gray(start));
            assume(probe_wr_gray_plus1 == to_gray(start + 1'b1) && probe_rd_gray_plus1 == to_gray(start + 1'b1));
            assume(probe_rd_gray_meta == to_gray(start) && probe_rd_gray_sync == to_gray(start));
            assume(probe_wr_gray_meta == to_gray(start) && probe_wr_gray_wait == to_gray(start));
            assume(probe_wr_gray_sync == to_gray(start));
        end
`endif

    // tracked words
    // Data never steers the FIFO's control, so it is enough to follow two
    // arbitrary pushes and give them values that no other push carries.
    // Every other data value, including what the memory picks up between
    // pushes, stays free.
    (* anyconst *) reg [WIDTH-1:0] first_value;
    (* anyconst *) reg [WIDTH-1:0] second_value;

    wire push_first = push && wr_data == first_value;
    wire push_second = push && wr_data == second_value;
    wire first_shown = rd_valid && rd_data == first_value;
    wire second_shown = rd_valid && rd_data == second_value;

    reg first_pushed = 1'b0;
    reg second_pushed = 1'b0;

    always @(posedge wr_clk) begin
        if (push_first)
            first_pushed <= 1'b1;
        if (push_second)
            second_pushed <= 1'b1;
    end

    always @* begin
        assume(first_value != second_value);
        assume(!(push_first && first_pushed));
        assume(!(push_second && (second_pushed || !first_pushed)));
    end

    reg first_popped = 1'b0;
    reg second_popped = 1'b0;

    always @(posedge rd_clk) begin
        if (pop && rd_data == first_value)
            first_popped <= 1'b1;
        if (pop && rd_data == second_value)
            second_popped <= 1'b1;
    end

    // Rounds since a reset input was last high, from power-up, which starts
    // like a reset of both sides. A round ends when each clock has risen at
    // least once in it. A held-back reset can empty the FIFO several rounds
    // after its input has fallen, and counting the edges of each clock
    // alone does not bound that, because one clock can run far ahead while
    // the handshake waits for the other.
`ifdef WARM_START
    localparam [4:0] QUIET_START = SETTLE;
`else
    localparam [4:0] QUIET_START = 5'd0;
`endif
    reg [4:0] rounds = QUIET_START;
    reg       round_wr = 1'b0;
    reg       round_rd = 1'b0;

    always @($global_clock) begin
        if (wr_rst || rd_rst) begin
            rounds <= 5'd0;
            round_wr <= 1'b0;
            round_rd <= 1'b0;
        end else if ((round_wr || wr_edge) && (round_rd || rd_edge)) begin
            if (rounds != SETTLE)
                rounds <= rounds + 1'b1;
            round_wr <= 1'b0;
            round_rd <= 1'b0;
        end else begin
            round_wr <= round_wr || wr_edge;
            round_rd <= round_rd || rd_edge;
        end
    end

    wire settled = rounds == SETTLE;

    // A read reset in or after a word's push cycle drops the word. A write
    // reset after the push drops it too, but the read side may still deliver
    // it at its next three edges, before it has seen the reset. A down level
    // that resolves an edge late adds one edge.
`ifdef LATE_EDGE
    localparam [2:0] WINDOW = 3'd4;
`else
    localparam [2:0] WINDOW = 3'd3;
`endif
    reg       first_settled = 1'b0;
    reg       first_reset_since = 1'b0;
    reg       first_read_reset = 1'b0;
    reg       first_write_reset = 1'b0;
    reg       second_read_reset = 1'b0;
    reg       second_write_reset = 1'b0;
    reg [2:0] first_window = 3'd0;
    reg [2:0] second_window = 3'd0;

    always @(posedge wr_clk) begin
        if (push_first)
            first_settled <= settled;
        if (wr_rst && first_pushed)
            first_write_reset <= 1'b1;
        if (wr_rst && second_pushed)
            second_write_reset <= 1'b1;
    end

    always @(posedge rd_clk) begin
        if (first_write_reset && first_window != WINDOW)
            first_window <= first_window + 1'b1;
        if (second_write_reset && second_window != WINDOW)
            second_window <= second_window + 1'b1;
    end

    always @($global_clock) begin
        if ((wr_rst || rd_rst) && (first_pushed || push_first))
            first_reset_since <= 1'b1;
        if (rd_rst && (first_pushed || push_first))
            first_read_reset <= 1'b1;
        if (rd_rst && (second_pushed || push_second))
            second_read_reset <= 1'b1;
    end

    // data, order and loss
    always @* begin
        if (first_shown) begin
            order_first_pushed: assert(first_pushed);
            order_first_once: assert(!first_popped);
            order_first_ahead: assert(!second_popped);
            assert(!first_read_reset);
            assert(first_window != WINDOW);
        end
        if (second_shown) begin
            order_second_pushed: assert(second_pushed);
            order_second_once: assert(!second_popped);
            assert(!second_read_reset);
            assert(second_window != WINDOW);
            if (first_settled && !first_reset_since)
                loss_first: assert(first_popped);
        end
    end

    // Words held, as an upper bound. A read reset empties the FIFO at once.
    // A write reset moves the words held to stale, which the read side may
    // still pop at its next three edges, ahead of anything newer. These
    // counts follow the edges one step late, which only delays a check to
    // the next step of the same read cycle.
    reg [3:0] held = 4'd0;
    reg [3:0] stale = 4'd0;
    reg [2:0] stale_edges = 3'd0;

    wire       pushed_now = wr_edge && push_last;
    wire       popped_now = rd_edge && pop_last;
    wire       stale_pop = popped_now && stale != 4'd0;
    wire       held_pop = popped_now && stale == 4'd0 && held != 4'd0;
    wire [3:0] held_next = held + (pushed_now && held != 4'd15) - held_pop;
    wire [3:0] stale_next = stale - stale_pop;

    always @($global_clock) begin
        if (rd_rst) begin
            held <= 4'd0;
            stale <= 4'd0;
        end else if (wr_edge && wr_rst_last) begin
            held <= 4'd0;
            stale <= stale_next + held;
            if (held != 4'd0)
                stale_edges <= 3'd0;
        end else begin
            held <= held_next;
            stale <= stale_next;
            if (rd_edge && stale != 4'd0) begin
                stale_edges <= stale_edges + 1'b1;
                if (stale_edges == WINDOW - 1'b1)
                    stale <= 4'd0;
            end
        end
    end

    always @*
        if (rd_valid)
            assert(held != 4'd0 || stale != 4'd0);

`ifdef GUARD_SHADOW
    // The slots where a memory written without the open-side guard would
    // differ from the real one, and the read side's view of them. Control
    // never reads the memory and the free data can always make such a word
    // differ, so the guard is redundant exactly when no differing word is
    // ever shown. The script connects the probes.
    (* keep *) wire                  probe_full;
    (* keep *) wire                  probe_wr_closed;
    (* keep *) wire [DEPTH_LOG2:0]   probe_guard_wr_bin;
    (* keep *) wire [DEPTH_LOG2:0]   probe_guard_rd_bin;
    (* keep *) wire [DEPTH_LOG2:0]   probe_guard_rd_bin_plus1;

    reg [(1 << DEPTH_LOG2)-1:0] differs = 0;
    reg                         shown_differs = 1'b0;
    wire [DEPTH_LOG2:0]         read_address = pop ? probe_guard_rd_bin_plus1 : probe_guard_rd_bin;

    reg closed_write = 1'b0;
    reg first_after_closed_write = 1'b0;

    always @(posedge wr_clk) begin
        if (~probe_full)
            differs[probe_guard_wr_bin[DEPTH_LOG2-1:0]] <= probe_wr_closed;
        if (~probe_full && probe_wr_closed)
            closed_write <= 1'b1;
        if (push_first && closed_write)
            first_after_closed_write <= 1'b1;
    end

    always @(posedge rd_clk)
        shown_differs <= differs[read_address[DEPTH_LOG2-1:0]];

    always @*
        if (rd_valid)
            guard_check: assert(!shown_differs);

    always @* begin
        cover(shown_differs && !rd_rst);
        cover(first_popped && first_after_closed_write);
    end
`endif

    // reachability
`ifdef WARM_START
    always @* begin
        cover(first_popped && second_popped && first_settled);
        cover(wr_valid && !wr_ready && !wr_rst && held == 4'd4);
        cover(first_shown && first_window != 3'd0);
    end
`else
    always @*
        cover(first_popped);
`endif

endmodule

`default_nettype wire
