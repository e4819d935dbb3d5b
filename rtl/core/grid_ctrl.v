`default_nettype none

// Grid buffer control. Each of the two grid buffers keeps a bitmap of rows that may
// hold non-zero data and moves through free, encoding, in conv and clearing. A buffer
// that conv has finished with is cleared on port 5, only in its marked rows, with
// 256-word zero writes. After reset every row is marked, so both buffers and the four
// cell maps are cleared whole before they are used, except that a buffer conv still
// holds waits until conv lets it go.
module grid_ctrl #(
    parameter VARIANT = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         grid_take,
    output wire         grid_ready,
    output wire         grid_buf,
    input  wire         row_mark,
    input  wire         row_mark_buf,
    input  wire [9:0]   row_mark_row,
    input  wire         handoff,
    input  wire         handoff_buf,
    input  wire [1:0]   conv_held,
    output reg          maps_clean,
    output wire [543:0] grid_rows0,
    output wire [543:0] grid_rows1,
    output wire [1:0]   grid_state0,
    output wire [1:0]   grid_state1,

    output reg          p5_req_valid,
    input  wire         p5_req_ready,
    output reg          p5_req_write,
    output reg  [23:0]  p5_req_addr,
    output reg  [8:0]   p5_req_len,
    output wire         p5_wdata_valid,
    input  wire         p5_wdata_ready,
    output wire [31:0]  p5_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         p5_rdata_valid,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         p5_rdata_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    // Reads are never issued on this port
    input  wire [31:0]  p5_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         p5_wack
);

    localparam ROWS = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam COLS = (VARIANT == 1) ? 320 : 256;
    localparam integer LAST_ROW_REQUEST = COLS * 8 / 256 - 1;
    localparam integer LAST_MAP_REQUEST = ROWS * COLS / 256 - 1;

    localparam [23:0] MAP_BASE = 24'h280000;
    localparam [23:0] GRID_BASE = 24'h400000;
    localparam [23:0] GRID_STRIDE = 24'h140000;
    localparam [23:0] MAP_STRIDE = 24'h040000;

    localparam FREE = 2'd0;
    localparam ENCODING = 2'd1;
    localparam IN_CONV = 2'd2;
    localparam CLEARING = 2'd3;

    localparam [543:0] ALL_ROWS = {{(544 - ROWS){1'b0}}, {ROWS{1'b1}}};

    reg [543:0] rows [0:1];
    reg [1:0]   state [0:1];
    reg [1:0]   conv_seen;

    assign grid_rows0 = rows[0];
    assign grid_rows1 = rows[1];
    assign grid_state0 = state[0];
    assign grid_state1 = state[1];
    assign grid_ready = (state[0] == FREE) | (state[1] == FREE);
    assign grid_buf = (state[0] != FREE);

    assign p5_rdata_ready = 1'b1;

    // Clearing engine
    localparam C_IDLE = 4'd0;
    localparam C_SCAN = 4'd1;
    localparam C_ROW = 4'd2;
    localparam C_MAP = 4'd3;
    localparam C_DRAIN = 4'd4;
    localparam C_TEST = 4'd5;
    localparam C_RELEASE = 4'd6;
    localparam C_LOAD = 4'd7;
    localparam C_PICK = 4'd8;

    reg [3:0]  clear_state;
    integer    buffer, group;
    reg        clear_buffer;
    reg        maps_pending;
    reg [1:0]  map_index;
    reg [9:0]  map_request;
    reg [9:0]  scan_row;
    reg [3:0]  row_request;
    reg [23:0] row_base;
    reg [8:0]  words_left;
    reg [31:0] writes_issued, writes_acked;
    reg        drained;

    wire request_free = (~p5_req_valid | p5_req_ready) & (words_left == 9'd0);

    // Scan window
    // The bitmap bit of the scanned row is picked in registered levels. Each part
    // of 128 rows keeps its own copy of the buffer and row bits 6:5, loaded in
    // every cycle, and its 32-row word is registered from that copy in C_LOAD.
    // C_PICK takes the row's bit out of each word and C_TEST chooses among the
    // five bits, so scan_row never drives a wide mux or the whole bitmap.
    localparam PARTS = 5;
    localparam PAD = PARTS * 128 - 544;

    wire [PARTS*128-1:0] scan_bitmap [0:1];
    wire [31:0]          window [0:PARTS-1];
    reg  [PARTS-1:0]     window_bit;
    integer              part;

    assign scan_bitmap[0] = {{PAD{1'b0}}, rows[0]};
    assign scan_bitmap[1] = {{PAD{1'b0}}, rows[1]};

    genvar g;
    generate
        for (g = 0; g < PARTS; g = g + 1) begin : window_part
            wire [255:0] part_bits = {scan_bitmap[1][g * 128 +: 128], scan_bitmap[0][g * 128 +: 128]};
            reg  [2:0]   select;
            reg  [31:0]  word;

            // Synthesis merges equal flops unless the block itself is kept
            (* keep *)
            always @(posedge clk)
                select <= {clear_buffer, scan_row[6:5]};

            always @(posedge clk)
                word <= part_bits[{select, 5'd0} +: 32];

            assign window[g] = word;
        end
    endgenerate

    wire [7:0]           window_bits = {{(8 - PARTS){1'b0}}, window_bit};
    wire                 row_marked = window_bits[scan_row[9:7]];

    wire [23:0] buffer_base = GRID_BASE + (clear_buffer ? GRID_STRIDE : 24'd0);
    wire [23:0] row_offset = (COLS == 320) ? {3'd0, scan_row, 11'd0} + {5'd0, scan_row, 9'd0}
                                           : {3'd0, scan_row, 11'd0};
    wire issue_row = (clear_state == C_ROW) & request_free;
    wire issue_map = (clear_state == C_MAP) & request_free;

    assign p5_wdata_valid = (words_left != 9'd0);
    assign p5_wdata = 32'd0;

    // Drain test, a cycle old
    // It is only taken in C_DRAIN, where nothing new is issued, so once true it stays true.
    always @(posedge clk)
        drained <= !rst && clear_state == C_DRAIN && words_left == 9'd0 && !p5_req_valid &&
                   writes_issued == writes_acked && !p5_wack;

    // Bitmap release strobes
    // The zeroing of a buffer's 544 bits comes from one kept flop per 68 bits,
    // set in the cycle before C_RELEASE, so the wide clear starts at a register.
    localparam GROUPS = 8;
    localparam GROUP_BITS = 544 / GROUPS;

    wire release_next = clear_state == C_DRAIN && drained && !maps_pending;
    wire [GROUPS-1:0] release_rows [0:1];

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : strobe
            reg [1:0] release_flop;

            // Synthesis merges equal flops unless the block itself is kept
            (* keep *)
            always @(posedge clk)
                release_flop <= (rst ? 2'b00 : {release_next & clear_buffer, release_next & ~clear_buffer});

            assign release_rows[0][g] = release_flop[0];
            assign release_rows[1][g] = release_flop[1];
        end
    endgenerate

    // Row mark strobes
    // A mark is registered here first, as one strobe per buffer and 32 rows and
    // one copy of the row's low bits, so the encoder's registers never reach the
    // bitmap's enables. A mark then lands two cycles after the encoder's event,
    // long before its hand-off. The row bits are shared by every group, because
    // a kept copy per group cost about 850 LUTs and slowed the scan.
    localparam MARK_GROUPS = ROWS / 32;

    wire [MARK_GROUPS-1:0] mark_group [0:1];
    reg  [4:0]             mark_bit;

    always @(posedge clk)
        mark_bit <= row_mark_row[4:0];

    generate
        for (g = 0; g < MARK_GROUPS; g = g + 1) begin : mark
            reg [1:0] mark_flop;

            always @(posedge clk)
                mark_flop <= (rst || !row_mark || row_mark_row[9:5] != g) ? 2'b00
                                                                          : {row_mark_buf, ~row_mark_buf};

            assign mark_group[0][g] = mark_flop[0];
            assign mark_group[1][g] = mark_flop[1];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            clear_state <= C_IDLE;
            clear_buffer <= 1'b0;
            maps_pending <= 1'b1;
            maps_clean <= 1'b0;
            map_index <= 2'd0;
            map_request <= 10'd0;
            scan_row <= 10'd0;
            row_request <= 4'd0;
            row_base <= 24'd0;
            words_left <= 9'd0;
            writes_issued <= 32'd0;
            writes_acked <= 32'd0;
            p5_req_valid <= 1'b0;
            p5_req_write <= 1'b1;
            p5_req_addr <= 24'd0;
            p5_req_len <= 9'd0;
            rows[0] <= ALL_ROWS;
            rows[1] <= ALL_ROWS;

            // Conv is not reset with pillar and may still be reading a buffer.
            // Its take can come up to a few cycles into our reset, and the
            // level is sampled until the reset ends.
            state[0] <= conv_held[0] ? IN_CONV : CLEARING;
            state[1] <= conv_held[1] ? IN_CONV : CLEARING;
            conv_seen <= conv_held;
        end else begin
            if (p5_req_valid && p5_req_ready)
                p5_req_valid <= 1'b0;
            if (p5_wdata_valid && p5_wdata_ready)
                words_left <= words_left - 9'd1;
            if (p5_wack)
                writes_acked <= writes_acked + 32'd1;

            if (issue_row || issue_map) begin
                p5_req_valid <= 1'b1;
                p5_req_write <= 1'b1;
                p5_req_len <= 9'd256;
                words_left <= 9'd256;
                writes_issued <= writes_issued + 32'd1;
            end

            // Buffer hand-over
            if (grid_take && grid_ready)
                state[grid_buf] <= ENCODING;
            // The hand-off always comes before conv can take the sweep, so
            // the buffer is released on the first fall of conv's level after it.
            conv_seen <= conv_seen | conv_held;
            if (handoff && state[handoff_buf] == ENCODING) begin
                state[handoff_buf] <= IN_CONV;
                conv_seen[handoff_buf] <= 1'b0;
            end
            if (state[0] == IN_CONV && conv_seen[0] && !conv_held[0]) begin
                state[0] <= CLEARING;
                conv_seen[0] <= 1'b0;
            end
            if (state[1] == IN_CONV && conv_seen[1] && !conv_held[1]) begin
                state[1] <= CLEARING;
                conv_seen[1] <= 1'b0;
            end
            for (buffer = 0; buffer < 2; buffer = buffer + 1)
                for (group = 0; group < MARK_GROUPS; group = group + 1)
                    if (mark_group[buffer][group])
                        rows[buffer][group * 32 + {27'd0, mark_bit}] <= 1'b1;
            for (buffer = 0; buffer < 2; buffer = buffer + 1)
                for (group = 0; group < GROUPS; group = group + 1)
                    if (release_rows[buffer][group])
                        rows[buffer][group * GROUP_BITS +: GROUP_BITS] <= {GROUP_BITS{1'b0}};

            case (clear_state)
                C_IDLE: begin
                    scan_row <= 10'd0;
                    if (maps_pending) begin
                        map_index <= 2'd0;
                        map_request <= 10'd0;
                        clear_state <= C_MAP;
                    end else if (state[0] == CLEARING) begin
                        clear_buffer <= 1'b0;
                        clear_state <= C_SCAN;
                    end else if (state[1] == CLEARING) begin
                        clear_buffer <= 1'b1;
                        clear_state <= C_SCAN;
                    end
                end
                C_SCAN: begin
                    row_base <= buffer_base + row_offset;
                    row_request <= 4'd0;
                    clear_state <= (scan_row == ROWS) ? C_DRAIN : C_LOAD;
                end
                C_LOAD:
                    clear_state <= C_PICK;
                C_PICK: begin
                    for (part = 0; part < PARTS; part = part + 1)
                        window_bit[part] <= window[part][scan_row[4:0]];
                    clear_state <= C_TEST;
                end
                C_TEST: begin
                    if (row_marked) begin
                        clear_state <= C_ROW;
                    end else begin
                        scan_row <= scan_row + 10'd1;
                        clear_state <= C_SCAN;
                    end
                end
                C_ROW: begin
                    if (issue_row) begin
                        p5_req_addr <= row_base + {12'd0, row_request, 8'd0};
                        row_request <= row_request + 4'd1;
                        if ({28'd0, row_request} == LAST_ROW_REQUEST) begin
                            scan_row <= scan_row + 10'd1;
                            clear_state <= C_SCAN;
                        end
                    end
                end
                C_MAP: begin
                    if (issue_map) begin
                        p5_req_addr <= MAP_BASE + (MAP_STRIDE * map_index) + {6'd0, map_request, 8'd0};
                        if ({22'd0, map_request} == LAST_MAP_REQUEST) begin
                            map_request <= 10'd0;
                            map_index <= map_index + 2'd1;
                            if (map_index == 2'd3)
                                clear_state <= C_DRAIN;
                        end else begin
                            map_request <= map_request + 10'd1;
                        end
                    end
                end
                // The scan only moves forward, so the bitmap is zeroed once
                // at the end, in C_RELEASE, as the buffer goes free.
                C_RELEASE: begin
                    clear_state <= C_IDLE;
                    state[clear_buffer] <= FREE;
                end
                default: begin
                    if (drained) begin
                        if (maps_pending) begin
                            clear_state <= C_IDLE;
                            maps_pending <= 1'b0;
                            maps_clean <= 1'b1;
                        end else begin
                            clear_state <= C_RELEASE;
                        end
                    end
                end
            endcase
        end
    end

endmodule

`default_nettype wire
