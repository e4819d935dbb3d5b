`default_nettype none

// Grid row loader. It walks the input rows of the sweep in order, reads every
// occupied row from SDRAM in 256-word requests into a local FIFO and writes it
// into the row's line-buffer slot, and marks every empty row's slot as zero
// without reading it. A row goes into slot (row + 1) mod 5 once the sequencer
// has finished the last output row that used the slot's previous row.
module conv_loader #(
    parameter ROWS = 512,
    parameter COLS = 256,
    parameter BLOCKS = 2
) (
    input  wire            clk,
    input  wire            rst,

    input  wire            take,
    input  wire            arm_next,
    input  wire            grid_buf,
    input  wire [ROWS-1:0] row_bits,
    input  wire [9:0]      rows_done,
    output reg  [9:0]      rows_loaded,
    output reg  [4:0]      slot_zero,
    output reg             finished,

    output reg             p4_req_valid,
    input  wire            p4_req_ready,
    output wire            p4_req_write,
    output reg  [23:0]     p4_req_addr,
    output wire [8:0]      p4_req_len,
    output wire            p4_wdata_valid,
    input  wire            p4_wdata_ready,
    output wire [31:0]     p4_wdata,
    input  wire            p4_rdata_valid,
    output wire            p4_rdata_ready,
    input  wire [31:0]     p4_rdata,
    input  wire            p4_wack,

    output reg             wr_en,
    output reg  [4:0]      wr_pair,
    output reg  [9:0]      wr_addr,
    output wire [31:0]     wr_data,
    output reg             edge_wr_en,
    output reg  [8:0]      edge_wr_addr,
    output reg  [7:0]      edge_wr_data
);

    // one start copy for the request side and one for the write side
    wire start;
    wire write_start;

    conv_fanout #(.WIDTH(1)) start_copy (.clk(clk), .in(take), .copy(start));
    conv_fanout #(.WIDTH(1)) write_start_copy (.clk(clk), .in(take), .copy(write_start));

    localparam [23:0] ROW_WORDS = COLS * 8;
    localparam [3:0]  ROW_REQUESTS = COLS[8:5];
    localparam [9:0]  ROW_SPAN = BLOCKS * 64;
    localparam [9:0]  LAST_ROW = ROWS - 1;
    localparam [11:0] LAST_WORD = COLS * 8 - 1;

    assign p4_req_write = 1'b0;
    assign p4_req_len = 9'd256;
    assign p4_wdata_valid = 1'b0;
    assign p4_wdata = 32'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    // read-only client, the write side of the port is tied off
    wire unused_write_side = p4_wdata_ready | p4_wack;
    /* verilator lint_on UNUSEDSIGNAL */

    function [2:0] slot_next;
        input [2:0] slot;
        begin
            slot_next = (slot == 3'd4) ? 3'd0 : slot + 3'd1;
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

    // Read data registered at the port. The ready is a flip-flop that is
    // low only in reset, because no constant may cross to the shell.
    reg        read_valid;
    reg [31:0] read_data;
    reg        read_open;

    always @(posedge clk) begin
        read_data <= p4_rdata;
        read_open <= ~rst;
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= p4_rdata_valid & read_open;
    end

    // Receive FIFO, never full because requests reserve their space. Its RAM
    // reads through both registers of the block RAM (ram_valid, fifo_q)
    // before any logic uses the word.
    reg  [9:0]  fifo_wr_ptr;
    reg  [9:0]  fifo_rd_ptr;
    reg         ram_valid;
    wire [31:0] fifo_q;
    reg         fifo_q_valid;
    reg  [9:0]  fifo_reserved;
    wire        fifo_pop;

    wire fifo_empty = (fifo_wr_ptr == fifo_rd_ptr);
    wire fifo_move = ram_valid && (!fifo_q_valid || fifo_pop);
    wire fifo_fetch = !fifo_empty && (!ram_valid || fifo_move);

    assign p4_rdata_ready = read_open;

    // Two 16-bit halves, because we could not confirm which port's enables
    // drive the output registers in the cell's 36-bit mode.
    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : fifo_half
            /* verilator lint_off PINCONNECTEMPTY */
            // port A only writes here
            conv_ram #(.WIDTH(16), .DEPTH_LOG2(10)) fifo_ram (
                .clk(clk),
                .a_en(read_valid),
                .a_bytes(2'b11),
                .a_addr({1'b0, fifo_wr_ptr[8:0]}),
                .a_wdata(read_data[16*h +: 16]),
                .a_rdata(),
                .b_read(fifo_fetch),
                .b_hold(fifo_move),
                .b_addr({1'b0, fifo_rd_ptr[8:0]}),
                .b_rdata(fifo_q[16*h +: 16])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            fifo_wr_ptr <= 10'd0;
            fifo_rd_ptr <= 10'd0;
            ram_valid <= 1'b0;
            fifo_q_valid <= 1'b0;
        end else begin
            if (read_valid)
                fifo_wr_ptr <= fifo_wr_ptr + 10'd1;
            if (fifo_fetch)
                fifo_rd_ptr <= fifo_rd_ptr + 10'd1;
            if (fifo_fetch)
                ram_valid <= 1'b1;
            else if (fifo_move)
                ram_valid <= 1'b0;
            if (fifo_move)
                fifo_q_valid <= 1'b1;
            else if (fifo_pop)
                fifo_q_valid <= 1'b0;
        end
    end

    // Row x may replace its slot's old row once x <= 2 rows_done + 3. The
    // limit and both comparisons are registered, and a comparison is
    // dropped for the cycle after its row changes, so it is never stale.
    reg [10:0] row_limit;
    always @(posedge clk)
        row_limit <= {rows_done, 1'b0} + 11'd3;

    // request issue
    reg            issue_active;
    reg [9:0]      issue_row;
    wire           issue_marked;
    reg [3:0]      issue_count;
    reg [23:0]     issue_row_addr;
    reg            issue_shift;
    reg            issue_settle;
    reg            issue_wait;

    reg  issue_slot_free;
    wire issue_raise = issue_active && !issue_wait && issue_marked && issue_slot_free &&
                       !p4_req_valid && (fifo_reserved <= 10'd256);
    wire issue_row_end = issue_active && !issue_wait &&
                         (!issue_marked || (issue_raise && issue_count == ROW_REQUESTS - 4'd1));

    always @(posedge clk)
        issue_slot_free <= !start && !issue_row_end && ({1'b0, issue_row} <= row_limit);

    always @(posedge clk) begin
        if (rst) begin
            issue_active <= 1'b0;
            issue_shift <= 1'b0;
            issue_settle <= 1'b0;
            issue_wait <= 1'b0;
            p4_req_valid <= 1'b0;
            fifo_reserved <= 10'd0;
        end else begin
            fifo_reserved <= fifo_reserved + (issue_raise ? 10'd256 : 10'd0) - (fifo_pop ? 10'd1 : 10'd0);

            issue_shift <= issue_row_end;
            issue_settle <= issue_shift;
            issue_wait <= issue_row_end || issue_shift || issue_settle || start;

            if (start)
                issue_active <= 1'b1;
            else if (issue_shift)
                issue_active <= (issue_row != LAST_ROW);

            // The port's ready only ends the request. Everything else counts
            // from the raise, so ready reaches no further than this flop.
            if (issue_raise)
                p4_req_valid <= 1'b1;
            else if (p4_req_ready)
                p4_req_valid <= 1'b0;
        end
    end

    // The row advances from the registered row end, while the issue waits,
    // so the row-end test drives no wide enable. The row registers are left
    // out of the reset, because issue_active guards every use and start sets
    // them again.
    always @(posedge clk) begin
        if (start) begin
            issue_row <= 10'd0;
            issue_count <= 4'd0;
            issue_row_addr <= grid_buf ? 24'h540000 : 24'h400000;
        end else if (issue_shift) begin
            issue_row <= issue_row + 10'd1;
            issue_count <= 4'd0;
            issue_row_addr <= issue_row_addr + ROW_WORDS;
        end else if (issue_raise) begin
            issue_count <= issue_count + 4'd1;
        end
    end

    // The bitmap shifts two cycles after the row ends, and its current bit
    // follows a cycle later. The issue waits all three cycles out, and the
    // cycle after a start. The shift copies load from issue_shift, which sits
    // beside them.
    conv_bitmap #(.WIDTH(ROWS)) issue_bitmap (
        .clk(clk),
        .arm_next(arm_next),
        .shift_next(issue_shift),
        .bits_in(row_bits),
        .current(issue_marked)
    );

    // The address follows the count while no request is pending, so its
    // enable is a flop and not the raise decision.
    always @(posedge clk)
        if (!p4_req_valid)
            p4_req_addr <= issue_row_addr + {12'd0, issue_count, 8'd0};

    // line-buffer writes
    reg            write_active;
    reg            write_in_row;
    reg [9:0]      write_row;
    wire           write_marked;
    reg [2:0]      write_slot;
    reg [9:0]      write_base;
    reg [11:0]     write_word;
    reg [1:0]      write_byte;
    reg [31:0]     stage [0:15];
    reg [3:0]      loaded_delay;

    reg        write_slot_free;
    reg        write_shift;
    reg        write_settle;
    wire [8:0] column = write_word[11:3];
    wire [2:0] word_in_cell = write_word[2:0];
    wire [1:0] column_block = column[8:7];
    wire       pair_word = column[1];
    wire [31:0] staged = stage[{column[0], word_in_cell}];
    wire [4:0] channel = {word_in_cell, write_byte};

    assign fifo_pop = write_in_row && fifo_q_valid && (!pair_word || write_byte == 2'd3);

    wire row_words_done = fifo_pop && (write_word == LAST_WORD);
    wire empty_row_done = write_active && !write_in_row && write_slot_free && !write_marked;

    // Same shift and wait as the issue bitmap, with the wait folded into the
    // slot test. The row advances from write_shift.
    always @(posedge clk) begin
        write_shift <= !rst && (row_words_done || empty_row_done);
        write_settle <= write_shift;
        write_slot_free <= !write_start && !row_words_done && !empty_row_done && !write_shift && !write_settle &&
                           ({1'b0, write_row} <= row_limit);
    end

    conv_bitmap #(.WIDTH(ROWS)) write_bitmap (
        .clk(clk),
        .arm_next(arm_next),
        .shift_next(write_shift),
        .bits_in(row_bits),
        .current(write_marked)
    );

    // Row and slot are left out of the reset like the issue row, with
    // write_active guarding them.
    always @(posedge clk) begin
        if (write_start) begin
            write_row <= 10'd0;
            write_slot <= 3'd1;
            write_base <= ROW_SPAN;
        end else if (write_shift) begin
            write_row <= write_row + 10'd1;
            write_slot <= slot_next(write_slot);
            write_base <= slot_base(slot_next(write_slot));
        end
    end

    always @(posedge clk) begin
        if (write_in_row && fifo_q_valid && !pair_word)
            stage[{column[0], word_in_cell}] <= fifo_q;
    end

    // Write data goes out twice, one copy for each half of the array, so
    // that each copy can sit near its four lane groups. The keep attributes
    // stop synthesis from merging the two.
    wire [15:0] write_pair = {fifo_q[8*write_byte +: 8], staged[8*write_byte +: 8]};
    reg  [15:0] wr_data_lower;
    reg  [15:0] wr_data_upper;

    (* keep *)
    always @(posedge clk)
        wr_data_lower <= write_pair;

    (* keep *)
    always @(posedge clk)
        wr_data_upper <= write_pair;

    assign wr_data = {wr_data_upper, wr_data_lower};

    always @(posedge clk) begin
        wr_en <= 1'b0;
        edge_wr_en <= 1'b0;
        wr_pair <= column[6:2];
        wr_addr <= write_base + {2'b00, column_block, channel, column[0]};
        edge_wr_addr <= {write_slot, column_block[0], channel};
        edge_wr_data <= fifo_q[8*write_byte +: 8];
        if (!rst && write_in_row && fifo_q_valid && pair_word) begin
            wr_en <= 1'b1;
            edge_wr_en <= (column[6:0] == 7'd127) && ({1'b0, column_block} + 3'd1 < BLOCKS);
        end
    end

    // The word and byte counts are left out of the reset, because every row
    // sets them to zero on entry and write_in_row guards them.
    always @(posedge clk) begin
        if (write_active && !write_in_row && write_slot_free && write_marked) begin
            write_word <= 12'd0;
            write_byte <= 2'd0;
        end else if (write_in_row && fifo_q_valid) begin
            if (pair_word)
                write_byte <= write_byte + 2'd1;
            if (fifo_pop)
                write_word <= write_word + 12'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_active <= 1'b0;
            write_in_row <= 1'b0;
            rows_loaded <= 10'd0;
            loaded_delay <= 4'd0;
            finished <= 1'b0;
            slot_zero <= 5'b11111;
        end else begin
            // A row counts as loaded a few cycles after its last write, once
            // that write has passed the array's input registers.
            loaded_delay <= {loaded_delay[2:0], row_words_done | empty_row_done};
            if (loaded_delay[3])
                rows_loaded <= rows_loaded + 10'd1;
            finished <= write_active ? 1'b0 : (rows_loaded == ROWS[9:0]);

            if (write_start) begin
                write_active <= 1'b1;
                write_in_row <= 1'b0;
                rows_loaded <= 10'd0;
                loaded_delay <= 4'd0;
                finished <= 1'b0;
                slot_zero <= 5'b11111;
            end else if (write_shift) begin
                write_active <= (write_row != LAST_ROW);
            end else if (write_active && !write_in_row) begin
                if (write_slot_free) begin
                    slot_zero[write_slot] <= !write_marked;
                    if (write_marked)
                        write_in_row <= 1'b1;
                end
            end else if (write_in_row && fifo_q_valid) begin
                if (row_words_done)
                    write_in_row <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
