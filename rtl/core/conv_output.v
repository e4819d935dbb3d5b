`default_nettype none

// Output stage. Requantized results land in a two-half reorder buffer in
// (channel, position) order and leave in (position, channel) order, four
// channels a word. Bias-only rows are sent from a 32-byte table that the
// requantizer fills when the sweep is taken.
module conv_output #(
    parameter OUT_ROWS = 256,
    parameter OUT_POS = 128,
    parameter BLOCKS = 2
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                take,
    input  wire                arm_next,
    input  wire [OUT_ROWS-1:0] skip_rows,
    input  wire                enable,

    input  wire                result_valid,
    input  wire                result_bias,
    input  wire [4:0]          result_channel,
    input  wire [5:0]          result_position,
    input  wire                result_half,
    input  wire [7:0]          result_data,

    output reg  [9:0]          blocks_emitted,

    output wire                px_valid,
    input  wire                px_ready,
    output wire [31:0]         px_data,
    output wire                px_end,
    output reg                 finished
);

    localparam [8:0] LAST_ROW = OUT_ROWS[8:0] - 9'd1;
    localparam [7:0] LAST_POS = OUT_POS[7:0] - 8'd1;

    wire start;

    conv_fanout #(.WIDTH(1)) start_copy (.clk(clk), .in(take), .copy(start));

    // results
    reg [9:0]  blocks_written;
    reg [5:0]  bias_count;
    reg [7:0]  bias_value [0:31];

    wire       result_to_order = result_valid & ~result_bias;
    wire [9:0] result_addr = {result_half, result_position, result_channel[4:2]};

    always @(posedge clk) begin
        if (result_valid && result_bias)
            bias_value[result_channel] <= result_data;
    end

    always @(posedge clk) begin
        if (rst || start) begin
            blocks_written <= 10'd0;
            bias_count <= 6'd0;
        end else begin
            if (result_to_order && result_channel == 5'd31 && result_position == 6'd63)
                blocks_written <= blocks_written + 10'd1;
            if (result_valid && result_bias)
                bias_count <= bias_count + 6'd1;
        end
    end

    // word issue
    localparam [1:0] E_IDLE = 2'd0;
    localparam [1:0] E_ROW  = 2'd1;
    localparam [1:0] E_SEND = 2'd2;
    localparam [1:0] E_END  = 2'd3;

    reg [1:0]          state;
    reg                active;
    wire               skip_current;
    reg [8:0]          row;
    reg [1:0]          block;
    reg                from_bias;
    reg [7:0]          position;
    reg [5:0]          block_position;
    reg [2:0]          word;
    reg [7:0]          last_position;
    reg                skip_shift;
    reg                skip_settle;

    reg        issue_valid, ready_valid;
    reg        issue_bias, ready_bias;
    reg        issue_end, ready_end;
    reg [2:0]  issue_word, ready_word;
    wire [31:0] ready_block;

    reg [32:0] fifo [0:3];
    reg [2:0]  fifo_count;
    reg [1:0]  fifo_head;
    reg [1:0]  fifo_tail;

    wire fifo_pop = px_valid & px_ready;
    wire room = ({1'b0, fifo_count} + {3'd0, issue_valid} + {3'd0, ready_valid}) < 4'd4;
    wire bias_ready = (bias_count == 6'd32);
    wire send = (state == E_SEND) && room;
    wire send_last = send && (word == 3'd7) && (position == last_position);
    wire [7:0] block_base = {block, 6'd0};
    wire [7:0] block_last = (block_base > LAST_POS - 8'd63) ? LAST_POS : block_base + 8'd63;

    // reorder buffer, channels 4k and 4k+1 in the low RAM
    wire [1:0] result_byte = {result_channel[0], ~result_channel[0]};
    wire [9:0] order_addr = {blocks_emitted[0], block_position, word};

    /* verilator lint_off PINCONNECTEMPTY */
    // port A only writes here
    conv_ram #(.WIDTH(16), .DEPTH_LOG2(10)) order_low (
        .clk(clk),
        .a_en(result_to_order && !result_channel[1]),
        .a_bytes(result_byte),
        .a_addr(result_addr),
        .a_wdata({result_data, result_data}),
        .a_rdata(),
        .b_read(1'b1),
        .b_hold(1'b1),
        .b_addr(order_addr),
        .b_rdata(ready_block[15:0])
    );

    conv_ram #(.WIDTH(16), .DEPTH_LOG2(10)) order_high (
        .clk(clk),
        .a_en(result_to_order && result_channel[1]),
        .a_bytes(result_byte),
        .a_addr(result_addr),
        .a_wdata({result_data, result_data}),
        .a_rdata(),
        .b_read(1'b1),
        .b_hold(1'b1),
        .b_addr(order_addr),
        .b_rdata(ready_block[31:16])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire skip_next = send_last && (from_bias || block == BLOCKS - 1);

    conv_bitmap #(.WIDTH(OUT_ROWS)) skip_bitmap (
        .clk(clk),
        .arm_next(arm_next),
        .shift_next(skip_next),
        .bits_in(skip_rows),
        .current(skip_current)
    );

    always @(posedge clk) begin
        if (rst) begin
            state <= E_IDLE;
            active <= 1'b0;
            finished <= 1'b0;
            blocks_emitted <= 10'd0;
            issue_valid <= 1'b0;
            issue_end <= 1'b0;
            skip_shift <= 1'b0;
            skip_settle <= 1'b0;
        end else begin
            issue_valid <= 1'b0;
            issue_end <= 1'b0;
            skip_shift <= skip_next;
            skip_settle <= skip_shift || start;
            issue_bias <= from_bias;
            issue_word <= word;

            case (state)
                E_IDLE: begin
                    if (start) begin
                        active <= 1'b1;
                        finished <= 1'b0;
                        row <= 9'd0;
                        block <= 2'd0;
                        blocks_emitted <= 10'd0;
                    end else if (active && enable && bias_ready) begin
                        state <= E_ROW;
                    end
                end

                E_ROW: begin
                    word <= 3'd0;
                    if (skip_shift || skip_settle) begin
                        state <= E_ROW;
                    end else if (skip_current) begin
                        state <= E_SEND;
                        from_bias <= 1'b1;
                        position <= 8'd0;
                        block_position <= 6'd0;
                        last_position <= LAST_POS;
                    end else if (blocks_emitted != blocks_written) begin
                        state <= E_SEND;
                        from_bias <= 1'b0;
                        position <= block_base;
                        block_position <= 6'd0;
                        last_position <= block_last;
                    end
                end

                E_SEND: begin
                    if (send) begin
                        issue_valid <= 1'b1;
                        word <= word + 3'd1;
                        if (word == 3'd7) begin
                            position <= position + 8'd1;
                            block_position <= block_position + 6'd1;
                        end
                    end
                    if (send_last) begin
                        if (!from_bias)
                            blocks_emitted <= blocks_emitted + 10'd1;
                        if (from_bias || block == BLOCKS - 1) begin
                            block <= 2'd0;
                            row <= row + 9'd1;
                            state <= (row == LAST_ROW) ? E_END : E_ROW;
                        end else begin
                            block <= block + 2'd1;
                            state <= E_ROW;
                        end
                    end
                end

                default: begin
                    if (room) begin
                        issue_valid <= 1'b1;
                        issue_end <= 1'b1;
                        state <= E_IDLE;
                        active <= 1'b0;
                    end
                end
            endcase

            if (fifo_pop && fifo[fifo_head][32])
                finished <= 1'b1;
        end
    end

    // Reorder RAM data comes from the RAM's output register.
    always @(posedge clk) begin
        ready_bias <= issue_bias;
        ready_end <= issue_end;
        ready_word <= issue_word;
        if (rst)
            ready_valid <= 1'b0;
        else
            ready_valid <= issue_valid;
    end

    // output FIFO
    wire [31:0] bias_word = {bias_value[{ready_word, 2'd3}], bias_value[{ready_word, 2'd2}],
                             bias_value[{ready_word, 2'd1}], bias_value[{ready_word, 2'd0}]};
    wire [31:0] ready_data = ready_bias ? bias_word : ready_block;

    always @(posedge clk) begin
        if (ready_valid)
            fifo[fifo_tail] <= {ready_end, ready_end ? 32'd0 : ready_data};
    end

    always @(posedge clk) begin
        if (rst) begin
            fifo_count <= 3'd0;
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
        end else begin
            if (ready_valid)
                fifo_tail <= fifo_tail + 2'd1;
            if (fifo_pop)
                fifo_head <= fifo_head + 2'd1;
            fifo_count <= fifo_count + {2'd0, ready_valid} - {2'd0, fifo_pop};
        end
    end

    assign px_valid = (fifo_count != 3'd0);
    assign px_data = fifo[fifo_head][31:0];
    assign px_end = fifo[fifo_head][32];

endmodule

`default_nettype wire
