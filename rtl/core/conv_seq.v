`default_nettype none

// Step sequencer of the array. It walks the output rows in order, passes over
// rows that are bias-only, and for every other row runs one 9,216-step block
// per 64 positions, in the order output channel, input channel, ky, kx, which
// is also the order of the weight table. A block starts only when the loader
// holds its three input rows and a half of the reorder buffer is free.
module conv_seq #(
    parameter OUT_ROWS = 256,
    parameter BLOCKS = 2
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                take,
    input  wire                arm_next,
    input  wire [OUT_ROWS-1:0] skip_rows,
    input  wire                bank,
    input  wire [9:0]          rows_loaded,
    input  wire [9:0]          blocks_emitted,
    input  wire [4:0]          slot_zero,
    output reg  [9:0]          rows_done,
    output reg                 finished,

    output wire [14:0]         weight_addr,
    output reg                 step_valid,
    output reg  [9:0]          step_addr,
    output reg  [8:0]          step_edge_addr,
    output reg                 step_left,
    output reg                 step_pad,
    output reg                 step_zero,
    output reg                 step_first,
    output reg                 step_last,
    output reg  [4:0]          step_channel,
    output reg                 step_half
);

    localparam [9:0] ROW_SPAN = BLOCKS * 64;

    localparam [2:0] S_IDLE = 3'd0;
    localparam [2:0] S_PICK = 3'd1;
    localparam [2:0] S_WAIT = 3'd2;
    localparam [2:0] S_RUN  = 3'd3;
    localparam [2:0] S_DONE = 3'd4;

    reg [2:0]          state;
    wire               skip_current;
    reg [8:0]          row;
    reg [1:0]          block;
    reg [9:0]          blocks_started;
    reg                half;
    reg                skip_shift;
    reg                skip_settle;

    reg [1:0]  kx;
    reg [1:0]  ky;
    reg [4:0]  in_channel;
    reg [4:0]  out_channel;
    reg [14:0] weight_ptr;

    // row slots of input rows 2r-1, 2r and 2r+1
    reg [2:0] slot0, slot1, slot2;
    reg [9:0] base0, base1, base2;

    function [2:0] slot_step;
        input [2:0] slot;
        input [2:0] amount;
        reg   [3:0] sum;
        begin
            sum = {1'b0, slot} + {1'b0, amount};
            slot_step = (sum >= 4'd5) ? sum[2:0] - 3'd5 : sum[2:0];
        end
    endfunction

    function [9:0] slot_base;
        input [2:0] slot;
        begin
            case (slot)
                3'd0:    slot_base = 10'd0;
                3'd1:    slot_base = ROW_SPAN;
                3'd2:    slot_base = ROW_SPAN + ROW_SPAN;
                3'd3:    slot_base = ROW_SPAN + ROW_SPAN + ROW_SPAN;
                default: slot_base = {ROW_SPAN[7:0], 2'b00};
            endcase
        end
    endfunction

    wire [2:0] next_slot0 = slot_step(slot0, 3'd2);
    wire [2:0] next_slot1 = slot_step(slot0, 3'd3);
    wire [2:0] next_slot2 = slot_step(slot0, 3'd4);

    wire [9:0]  rows_needed = {row, 1'b0} + 10'd2;
    wire [9:0]  blocks_pending = blocks_started - blocks_emitted;
    reg         block_ready;
    reg         step_end;
    reg         block_end;
    reg         row_end;

    // The last step of an input channel loop is flagged a cycle early, from
    // the step before it. Nothing but kx moves between the two.
    always @(posedge clk) begin
        step_end <= (state == S_RUN) && (kx == 2'd1) && (ky == 2'd2) && (in_channel == 5'd31);
        block_end <= (state == S_RUN) && (kx == 2'd1) && (ky == 2'd2) && (in_channel == 5'd31) &&
                     (out_channel == 5'd31);
        row_end <= (state == S_RUN) && (kx == 2'd1) && (ky == 2'd2) && (in_channel == 5'd31) &&
                   (out_channel == 5'd31) && (block == BLOCKS - 1);
    end

    // Registered a cycle early. Row and block count only change outside
    // the wait state, and the loaded and emitted counts only grow.
    always @(posedge clk)
        block_ready <= (rows_loaded >= rows_needed) && (blocks_pending < 10'd2);

    reg [2:0] ky_slot;
    reg [9:0] ky_base;
    always @(*) begin
        case (ky)
            2'd0:    begin ky_slot = slot0; ky_base = base0; end
            2'd1:    begin ky_slot = slot1; ky_base = base1; end
            default: begin ky_slot = slot2; ky_base = base2; end
        endcase
    end

    wire       block_before = ~block[0];

    // The weight RAM is addressed two cycles ahead of the step registers, to
    // make up for the weight tree in the array. The address of a block's
    // first step is held while we wait for the block.
    wire [14:0] weight_base = bank ? 15'd9216 : 15'd0;

    assign weight_addr = weight_ptr;

    // step issue
    always @(posedge clk) begin
        step_addr <= ky_base + {2'b00, block, in_channel, (kx != 2'd1)};
        step_edge_addr <= {ky_slot, block_before, in_channel};
        step_left <= (kx == 2'd0);
        step_pad <= (kx == 2'd0) && (block == 2'd0);
        step_zero <= slot_zero[ky_slot];
        step_first <= (kx == 2'd0) && (ky == 2'd0) && (in_channel == 5'd0);
        step_last <= step_end;
        step_channel <= out_channel;
        step_half <= half;
        if (rst)
            step_valid <= 1'b0;
        else
            step_valid <= (state == S_RUN);
    end

    // The row changes only on the way into a pick state that waits a cycle
    // for the skip bits, so the end test can be a cycle old.
    wire start;
    reg  row_at_end;

    always @(posedge clk)
        row_at_end <= !start && (row == OUT_ROWS[8:0]);

    wire skip_wait = skip_shift || skip_settle;
    wire row_advance = (state == S_PICK && !skip_wait && !row_at_end && skip_current) ||
                       (state == S_RUN && row_end);
    wire skip_next = !rst && row_advance;

    conv_fanout #(.WIDTH(1)) start_copy (.clk(clk), .in(take), .copy(start));

    conv_bitmap #(.WIDTH(OUT_ROWS)) skip_bitmap (
        .clk(clk),
        .arm_next(arm_next),
        .shift_next(skip_next),
        .bits_in(skip_rows),
        .current(skip_current)
    );

    // The row slots are left out of the reset, because a start loads them
    // again before any step reads them.
    always @(posedge clk) begin
        if (start && (state == S_IDLE || state == S_DONE)) begin
            slot0 <= 3'd0;
            slot1 <= 3'd1;
            slot2 <= 3'd2;
            base0 <= 10'd0;
            base1 <= ROW_SPAN;
            base2 <= ROW_SPAN + ROW_SPAN;
        end else if (row_advance) begin
            slot0 <= next_slot0;
            slot1 <= next_slot1;
            slot2 <= next_slot2;
            base0 <= slot_base(next_slot0);
            base1 <= slot_base(next_slot1);
            base2 <= slot_base(next_slot2);
        end
    end

    // Row and block walk. The skip bits shift a cycle after the row advances,
    // to keep their wide enable registered, and their current bit takes one
    // more cycle. The pick state waits both out, and the cycle after a start.
    always @(posedge clk) begin
        skip_shift <= skip_next;
        skip_settle <= skip_shift || start;

        if (state == S_RUN && !block_end)
            weight_ptr <= weight_ptr + 15'd1;
        else if (state == S_WAIT && block_ready)
            weight_ptr <= weight_base + 15'd1;
        else
            weight_ptr <= weight_base;

        if (rst) begin
            state <= S_IDLE;
            rows_done <= 10'd0;
            finished <= 1'b0;
            blocks_started <= 10'd0;
        end else begin
            case (state)
                S_IDLE, S_DONE: begin
                    if (start) begin
                        state <= S_PICK;
                        row <= 9'd0;
                        block <= 2'd0;
                        rows_done <= 10'd0;
                        blocks_started <= 10'd0;
                        finished <= 1'b0;
                    end
                end

                S_PICK: begin
                    if (skip_wait) begin
                        state <= S_PICK;
                    end else if (row_at_end) begin
                        state <= S_DONE;
                        finished <= 1'b1;
                    end else if (skip_current) begin
                        row <= row + 9'd1;
                        rows_done <= rows_done + 10'd1;
                    end else begin
                        state <= S_WAIT;
                    end
                end

                S_WAIT: begin
                    if (block_ready) begin
                        state <= S_RUN;
                        half <= blocks_started[0];
                        blocks_started <= blocks_started + 10'd1;
                        kx <= 2'd0;
                        ky <= 2'd0;
                        in_channel <= 5'd0;
                        out_channel <= 5'd0;
                    end
                end

                S_RUN: begin
                    if (kx != 2'd2) begin
                        kx <= kx + 2'd1;
                    end else begin
                        kx <= 2'd0;
                        if (ky != 2'd2) begin
                            ky <= ky + 2'd1;
                        end else begin
                            ky <= 2'd0;
                            in_channel <= in_channel + 5'd1;
                            if (in_channel == 5'd31)
                                out_channel <= out_channel + 5'd1;
                        end
                    end

                    if (row_end) begin
                        state <= S_PICK;
                        block <= 2'd0;
                        row <= row + 9'd1;
                        rows_done <= rows_done + 10'd1;
                    end else if (block_end) begin
                        state <= S_WAIT;
                        block <= block + 2'd1;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
