`default_nettype none

// Pillar builder of one head. Packets are read from the head's ring, run
// through the front end, and every in-grid point test-and-sets its cell in
// the on-chip bitmap. A new cell takes the next pillar ID and writes its map
// word and record, an old cell reads its ID back from the map, and the point
// then takes the next free place of its pillar from the on-chip counts and is
// written to its slot. Both read-modify-write loops run one point a cycle
// and forward from the three writes that their RAM read cannot see yet.
module builder #(
    parameter HEAD    = 0,
    parameter VARIANT = 0
) (
    input  wire          clk,
    input  wire          rst,

    // work from the assembler
    input  wire          work_valid,
    output wire          work_ready,
    input  wire [1:0]    work_kind,
    input  wire [9:0]    work_slot,
    input  wire [7:0]    work_count,
    input  wire          work_bank,
    output reg           slot_free,

    // end of head sweep
    output reg           done_valid,
    input  wire          done_ready,
    output wire [127:0]  done_data,
    output wire [63:0]   done_drop,

    // encoder side
    input  wire          cnt_rd_set,
    input  wire [12:0]   cnt_rd_addr,
    output wire [5:0]    cnt_rd_data,
    input  wire          bm_rd_set,
    /* verilator lint_off UNUSEDSIGNAL */ // top bit unused below 4,097 words
    input  wire [12:0]   bm_rd_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]   bm_rd_data,
    input  wire          release_pulse,
    input  wire          release_set,
    input  wire          maps_clean,

    // parameters of this head, both banks
    input  wire [431:0]  extrinsics,
    input  wire [191:0]  roi,

    // SDRAM client port
    output reg           req_valid,
    input  wire          req_ready,
    output reg           req_write,
    output reg  [23:0]   req_addr,
    output reg  [8:0]    req_len,
    output wire          wdata_valid,
    input  wire          wdata_ready,
    output wire [31:0]   wdata,
    input  wire          rdata_valid,
    output wire          rdata_ready,
    input  wire [31:0]   rdata,
    input  wire          wack
);

    localparam ROWS  = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam COLS  = (VARIANT == 1) ? 320 : 256;
    localparam WORDS = ROWS * COLS / 32;
    localparam WORD_BITS = (WORDS > 4096) ? 13 : 12;

    localparam POINT_DEPTH_LOG2 = 8;
    localparam QUEUE_DEPTH_LOG2 = 5;
    localparam SLOT_DEPTH_LOG2  = 4;

    localparam [1:0] TAG_RING    = 2'd0;
    localparam [1:0] TAG_DISCARD = 2'd1;
    localparam [1:0] TAG_MAP     = 2'd2;

    localparam [2:0] ST_IDLE   = 3'd0;
    localparam [2:0] ST_RING   = 3'd1;
    localparam [2:0] ST_DRAIN  = 3'd2;
    localparam [2:0] ST_WAIT   = 3'd3;
    localparam [2:0] ST_CLEAR  = 3'd4;
    localparam [2:0] ST_FINISH = 3'd5;
    localparam [2:0] ST_DONE   = 3'd6;

    localparam [23:0] RING_BASE = 24'h040000 * HEAD;

    genvar g;

    // ------------------------------------------------------------------
    // work items and sweep control

    reg  [2:0]  state;
    reg         item_discard;
    reg  [9:0]  item_slot;
    reg  [7:0]  item_count;
    reg         sweep_set;
    reg         sweep_bank;
    reg         sweep_active;
    reg  [1:0]  set_released;
    reg  [12:0] clear_addr;

    reg  [13:0] next_id;
    reg  [31:0] points_received;
    reg  [31:0] points_inside;
    reg  [31:0] dropped_outside;
    reg  [31:0] dropped_full;
    reg  [31:0] dropped_limit;

    wire [23:0] map_base    = 24'h280000 + 24'h040000 * (2 * HEAD + sweep_set);
    wire [23:0] record_base = 24'h380000 + 24'h002000 * (2 * HEAD + sweep_set);
    wire [23:0] slot_base   = 24'h080000 + 24'h080000 * (2 * HEAD + sweep_set);

    wire pipe_idle;
    wire writes_idle;
    wire ring_grant;

    assign work_ready = state == ST_IDLE;
    assign done_data  = {17'd0, dropped_outside, points_inside, points_received,
                         next_id, sweep_set};
    assign done_drop  = {dropped_limit, dropped_full};

    wire next_set = !sweep_set;

    always @(posedge clk) begin
        if (rst) begin
            state        <= ST_IDLE;
            sweep_set    <= 1'b1;
            sweep_active <= 1'b0;
            set_released <= 2'b11;
            done_valid   <= 1'b0;
        end else begin
            if (release_pulse)
                set_released[release_set] <= 1'b1;

            case (state)
                ST_IDLE:
                    if (work_valid)
                        case (work_kind)
                            2'd0, 2'd1: state <= ST_RING;
                            2'd2:       state <= ST_DRAIN;
                            default:    state <= ST_FINISH;
                        endcase

                ST_RING:
                    if (ring_grant)
                        state <= ST_IDLE;

                ST_DRAIN:
                    if (pipe_idle)
                        state <= ST_WAIT;

                ST_WAIT:
                    if (set_released[next_set] && maps_clean) begin
                        sweep_set    <= next_set;
                        sweep_active <= 1'b1;
                        set_released[next_set] <= 1'b0;
                        state        <= ST_CLEAR;
                    end

                ST_CLEAR:
                    if (clear_addr == WORDS - 1)
                        state <= ST_IDLE;

                ST_FINISH:
                    if (pipe_idle && writes_idle) begin
                        done_valid <= 1'b1;
                        state      <= ST_DONE;
                    end

                default:
                    if (done_ready) begin
                        done_valid   <= 1'b0;
                        sweep_active <= 1'b0;
                        state        <= ST_IDLE;
                    end
            endcase
        end
    end

    // work item and clear address
    always @(posedge clk) begin
        if (state == ST_IDLE && work_valid) begin
            item_discard <= work_kind == 2'd1;
            item_slot    <= work_slot;
            item_count   <= work_count;
            if (work_kind == 2'd2)
                sweep_bank <= work_bank;
        end
        clear_addr <= state == ST_CLEAR ? clear_addr + 1'b1 : 13'd0;
    end

    // ------------------------------------------------------------------
    // read return: ring words and map words share the port in request order

    wire [8:0]  tag_in;
    wire        tag_push;
    wire        tag_valid;
    wire [8:0]  tag_head;
    wire [4:0]  tag_count;
    reg  [7:0]  return_word;
    reg  [31:0] low_word;

    wire [1:0]  tag_kind   = tag_head[8:7];
    wire [6:0]  tag_last   = tag_head[6:0];

    // Read data enters through a skid, so the ready to the port is a
    // flip-flop. It costs one cycle on every return.
    wire        read_valid;
    wire        read_ready;
    wire [31:0] read_word;

    port_skid #(.WIDTH(32)) read_skid (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (rdata_valid),
        .in_ready  (rdata_ready),
        .in_data   (rdata),
        .out_valid (read_valid),
        .out_ready (read_ready),
        .out_data  (read_word)
    );

    wire        ring_beat   = read_valid && tag_valid && tag_kind == TAG_RING;
    wire        map_beat;
    wire        ring_last   = ring_beat && return_word == {tag_last, 1'b1};
    wire        discard_pop = tag_valid && tag_kind == TAG_DISCARD;
    wire        tag_pop     = ring_last || map_beat || discard_pop;

    builder_fifo #(.WIDTH(9), .DEPTH_LOG2(4)) tag_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (tag_push),
        .in_data   (tag_in),
        .out_valid (tag_valid),
        .out_ready (tag_pop),
        .out_data  (tag_head),
        .count     (tag_count)
    );

    always @(posedge clk) begin
        if (rst) begin
            return_word <= 8'd0;
            slot_free   <= 1'b0;
        end else begin
            slot_free <= ring_last || discard_pop;
            if (ring_beat)
                return_word <= ring_last ? 8'd0 : return_word + 1'b1;
        end
        if (ring_beat)
            low_word <= read_word;
    end

    // map words
    wire [4:0]  map_data_count;
    wire        map_data_valid;
    wire [13:0] map_data;
    wire        map_data_pop;

    assign map_beat    = read_valid && tag_valid && tag_kind == TAG_MAP &&
                         map_data_count < 5'd16;
    assign read_ready = tag_valid && (tag_kind == TAG_RING ||
                         (tag_kind == TAG_MAP && map_data_count < 5'd16));

    builder_fifo #(.WIDTH(14), .DEPTH_LOG2(4)) map_data_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (map_beat),
        .in_data   ({read_word[31], read_word[12:0]}),
        .out_valid (map_data_valid),
        .out_ready (map_data_pop),
        .out_data  (map_data),
        .count     (map_data_count)
    );

    // ring points, space reserved when the ring read is issued
    wire        point_valid;
    wire [55:0] point_head;
    /* verilator lint_off UNUSEDSIGNAL */ // room is tracked by point_free
    wire [8:0]  point_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        point_pop;
    reg  [8:0]  point_free;

    builder_fifo #(.WIDTH(56), .DEPTH_LOG2(POINT_DEPTH_LOG2)) point_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (ring_beat && return_word[0]),
        .in_data   ({read_word[23:0], low_word}),
        .out_valid (point_valid),
        .out_ready (point_pop),
        .out_data  (point_head),
        .count     (point_count)
    );

    // ------------------------------------------------------------------
    // front end, entered only with room downstream

    // Room is counted from the pop to the exit of each queue, so the gate
    // is a compare against a register.
    /* verilator lint_off UNUSEDSIGNAL */ // room is tracked by the reservations
    wire [5:0] queue_count;
    wire [5:0] cell_queue_count;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [5:0] queue_reserved;
    reg  [5:0] cell_reserved;

    assign point_pop = point_valid && queue_reserved < 6'd31 && cell_reserved < 6'd31;

    wire        fe_valid;
    wire [15:0] fe_vx;
    wire [15:0] fe_vy;
    wire [15:0] fe_vz;
    wire [7:0]  fe_r;
    wire        fe_inside;
    wire        fe_in_grid;
    wire [9:0]  fe_row;
    wire [8:0]  fe_col;

    frontend #(.VARIANT(VARIANT)) point_frontend (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (point_pop),
        .in_x        (point_head[15:0]),
        .in_y        (point_head[31:16]),
        .in_z        (point_head[47:32]),
        .in_r        (point_head[55:48]),
        .in_bank     (sweep_bank),
        .extrinsics  (extrinsics),
        .roi         (roi),
        .out_valid   (fe_valid),
        .out_vx      (fe_vx),
        .out_vy      (fe_vy),
        .out_vz      (fe_vz),
        .out_r       (fe_r),
        .out_inside  (fe_inside),
        .out_in_grid (fe_in_grid),
        .out_row     (fe_row),
        .out_col     (fe_col)
    );

    // ------------------------------------------------------------------
    // cell bitmap test-and-set

    // b0: cell index, bitmap read issued
    reg         b0_valid;
    reg         b0_hit;
    reg  [17:0] b0_cell;
    reg  [9:0]  b0_row;
    reg  [8:0]  b0_col;
    reg  [55:0] b0_point;

    wire [17:0] row_offset = (COLS == 320) ? {fe_row, 8'd0} + {2'b0, fe_row, 6'd0}
                                           : {fe_row, 8'd0};

    always @(posedge clk) begin
        b0_valid <= fe_valid && !rst;
        b0_hit   <= fe_valid && fe_in_grid && !rst;
        b0_cell  <= row_offset + {9'd0, fe_col};
        b0_row   <= fe_row;
        b0_col   <= fe_col;
        b0_point <= {fe_r, fe_vz, fe_vy, fe_vx};
    end

    // b1: bit mask and word sources
    reg         b1_valid;
    reg         b1_hit;
    reg  [17:0] b1_cell;
    reg  [9:0]  b1_row;
    reg  [8:0]  b1_col;
    reg  [55:0] b1_point;
    reg  [31:0] b1_mask;

    always @(posedge clk) begin
        b1_valid <= b0_valid && !rst;
        b1_hit   <= b0_hit && !rst;
        b1_cell  <= b0_cell;
        b1_row   <= b0_row;
        b1_col   <= b0_col;
        b1_point <= b0_point;
        b1_mask  <= 32'd1 << b0_cell[4:0];
    end

    // writes in flight, newest first
    reg         bw_valid;
    reg         bw_point [0:1];
    reg  [12:0] bw_word  [0:1];
    reg  [4:0]  bw_bit;
    reg  [31:0] bw_mask;
    reg  [31:0] bw_data  [0:1];

    reg         b2_valid;
    reg         b2_hit;
    reg  [17:0] b2_cell;
    reg  [9:0]  b2_row;
    reg  [8:0]  b2_col;
    reg  [55:0] b2_point;
    reg  [31:0] b2_mask;

    // The RAM read of a point misses the writes of the three points ahead of
    // it, and the third of those lands on the edge of the read, so a read of
    // the same word then returns nothing usable. Bits are only ever set, so
    // the word is the RAM word, or the third point's written word when they
    // collide, with the masks of the two nearer points ORed in. Every choice
    // is made in b1, and b2 is left with an AND-OR of registers.
    wire [12:0] b1_word = b1_cell[17:5];
    wire        near_one   = b2_hit      && b2_cell[17:5] == b1_word;
    wire        near_two   = bw_point[0] && bw_word[0]    == b1_word;
    wire        collide    = bw_point[1] && bw_word[1]    == b1_word;
    wire        b1_high    = WORDS > 4096 && b1_cell[17];

    reg  [31:0] b2_pending;
    reg         b2_pending_seen;
    reg  [31:0] b2_forward;
    reg         b2_forward_seen;
    reg  [3:0]  b2_source;
    reg  [31:0] b2_test [0:3];

    integer source;

    always @(posedge clk) begin
        b2_valid <= b1_valid && !rst;
        b2_hit   <= b1_hit && !rst;
        b2_cell  <= b1_cell;
        b2_row   <= b1_row;
        b2_col   <= b1_col;
        b2_point <= b1_point;
        b2_mask  <= b1_mask;

        b2_pending      <= !b1_hit ? 32'd0 :
                           b1_mask | (near_one ? b2_mask : 32'd0) | (near_two ? bw_mask : 32'd0);
        b2_pending_seen <= (near_one && b2_cell[4:0] == b1_cell[4:0]) ||
                           (near_two && bw_bit == b1_cell[4:0]);
        b2_forward      <= b1_hit && collide ? bw_data[1] : 32'd0;
        b2_forward_seen <= collide && |(bw_data[1] & b1_mask);

        // sources: set 0 low, set 1 low, set 0 high, set 1 high
        for (source = 0; source < 4; source = source + 1) begin
            b2_source[source] <= b1_hit && !collide && sweep_set == source[0] &&
                                 b1_high == source[1];
            b2_test[source]   <= b1_hit && !collide && sweep_set == source[0] &&
                                 b1_high == source[1] ? b1_mask : 32'd0;
        end
    end

    wire [31:0] bitmap_low  [0:1];
    wire [31:0] bitmap_high [0:1];

    wire [31:0] bitmap_word = (bitmap_low[0]  & {32{b2_source[0]}}) |
                              (bitmap_low[1]  & {32{b2_source[1]}}) |
                              (bitmap_high[0] & {32{b2_source[2]}}) |
                              (bitmap_high[1] & {32{b2_source[3]}}) |
                              b2_forward | b2_pending;
    wire        cell_seen   = |((bitmap_low[0]  & b2_test[0]) | (bitmap_low[1]  & b2_test[1]) |
                                (bitmap_high[0] & b2_test[2]) | (bitmap_high[1] & b2_test[3])) ||
                              b2_forward_seen || b2_pending_seen;
    wire        clearing    = state == ST_CLEAR;

    // A word with no hit in b2 is all zeros, which is what clearing writes.
    always @(posedge clk) begin
        if (rst) begin
            bw_valid    <= 1'b0;
            bw_point[0] <= 1'b0;
            bw_point[1] <= 1'b0;
        end else begin
            bw_valid    <= b2_hit || clearing;
            bw_point[0] <= b2_hit;
            bw_point[1] <= bw_point[0];
        end
        bw_word[0] <= clearing ? clear_addr : b2_cell[17:5];
        bw_bit     <= b2_cell[4:0];
        bw_mask    <= b2_mask;
        bw_data[0] <= bitmap_word;
        bw_word[1] <= bw_word[0];
        bw_data[1] <= bw_data[0];
    end

    // b3: pillar ID for a new cell
    // The ID is taken here rather than in b2, which keeps next_id out of the
    // bitmap test. Points pass b3 in order, so next_id already counts every
    // new cell ahead of this one.
    reg         b3_point_valid;
    reg         b3_hit;
    reg         b3_seen;
    reg  [17:0] b3_cell;
    reg  [9:0]  b3_row;
    reg  [8:0]  b3_col;
    reg  [55:0] b3_point;

    wire id_free = !next_id[13];

    always @(posedge clk) begin
        b3_point_valid <= b2_valid && !rst;
        b3_hit   <= b2_hit && !rst;
        b3_seen  <= cell_seen;
        b3_cell  <= b2_cell;
        b3_row   <= b2_row;
        b3_col   <= b2_col;
        b3_point <= b2_point;
    end

    wire        b3_old   = b3_hit && b3_seen;
    wire        b3_new   = b3_hit && !b3_seen && id_free;
    wire        b3_limit = b3_hit && !b3_seen && !id_free;
    wire [12:0] b3_id    = next_id[12:0];

    wire b3_drop = b3_point_valid && !b3_old && !b3_new;

    // ------------------------------------------------------------------
    // cell requests (map read, or map and record write) and the point queue

    wire        cell_valid;
    wire [50:0] cell_head;
    wire        cell_pop;
    wire        queue_pop;

    always @(posedge clk) begin
        if (rst) begin
            queue_reserved <= 6'd0;
            cell_reserved  <= 6'd0;
        end else begin
            queue_reserved <= queue_reserved + {5'd0, point_pop} - {5'd0, b3_drop}
                            - {5'd0, queue_pop};
            cell_reserved  <= cell_reserved + {5'd0, point_pop} - {5'd0, b3_drop}
                            - {5'd0, cell_pop};
        end
    end

    builder_fifo #(.WIDTH(51), .DEPTH_LOG2(QUEUE_DEPTH_LOG2)) cell_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (b3_old || b3_new),
        .in_data   ({b3_new, b3_id, b3_cell, b3_col, b3_row}),
        .out_valid (cell_valid),
        .out_ready (cell_pop),
        .out_data  (cell_head),
        .count     (cell_queue_count)
    );

    wire        queue_valid;
    wire [69:0] queue_head;

    builder_fifo #(.WIDTH(70), .DEPTH_LOG2(QUEUE_DEPTH_LOG2)) point_queue (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (b3_old || b3_new),
        .in_data   ({b3_new, b3_id, b3_point}),
        .out_valid (queue_valid),
        .out_ready (queue_pop),
        .out_data  (queue_head),
        .count     (queue_count)
    );

    // ------------------------------------------------------------------
    // per-pillar count and cap

    wire        queue_new = queue_head[69];
    wire [4:0]  slot_queue_count;
    wire        slot_room = slot_queue_count < 5'd12;

    assign queue_pop    = queue_valid && (queue_new || map_data_valid) && slot_room;
    assign map_data_pop = queue_pop && !queue_new;

    wire        map_has_id = map_data[13];
    wire [12:0] queue_id   = queue_new ? queue_head[68:56] : map_data[12:0];
    wire        queue_join = queue_pop && (queue_new || map_has_id);
    wire        map_limit  = queue_pop && !queue_new && !map_has_id;

    reg         k0_valid;
    reg         k0_new;
    reg  [12:0] k0_id;
    reg  [55:0] k0_point;

    reg         k1_valid;
    reg         k1_new;
    reg  [12:0] k1_id;
    reg  [55:0] k1_point;

    reg         k2_valid;
    reg  [12:0] k2_id;
    reg  [55:0] k2_point;

    reg         kw_valid [0:1];
    reg  [12:0] kw_id    [0:1];
    reg  [5:0]  kw_count [0:1];

    always @(posedge clk) begin
        k0_valid <= queue_join && !rst;
        k0_new   <= queue_new;
        k0_id    <= queue_id;
        k0_point <= queue_head[55:0];

        k1_valid <= k0_valid && !rst;
        k1_new   <= k0_new;
        k1_id    <= k0_id;
        k1_point <= k0_point;

        k2_valid <= k1_valid && !rst;
        k2_id    <= k1_id;
        k2_point <= k1_point;
    end

    // Same timing as the bitmap: the count read misses the writes of the
    // three points ahead, and the third lands on the edge of the read. The
    // source of the count is chosen in k1. The nearest point is forwarded
    // whether or not it wrote, because its count saturates at 32, and the
    // two further ones only if they wrote. A new pillar takes no source and
    // starts from zero, so the counts never need clearing at a sweep start.
    wire        far_two   = kw_valid[0] && kw_id[0] == k1_id;
    wire        far_three = kw_valid[1] && kw_id[1] == k1_id;

    reg         k2_near;
    reg  [5:0]  k2_forward;
    reg  [1:0]  k2_source;

    always @(posedge clk) begin
        k2_near    <= !k1_new && k2_valid && k2_id == k1_id;
        k2_forward <= k1_new || (k2_valid && k2_id == k1_id) ? 6'd0 :
                      far_two   ? kw_count[0] :
                      far_three ? kw_count[1] : 6'd0;
        k2_source  <= {2{!k1_new && !(k2_valid && k2_id == k1_id) && !far_two && !far_three}} &
                      {sweep_set, !sweep_set};
    end

    wire [5:0] count_set_data [0:1];
    wire [5:0] pillar_count = (kw_count[0] & {6{k2_near}}) | k2_forward |
                              (count_set_data[0] & {6{k2_source[0]}}) |
                              (count_set_data[1] & {6{k2_source[1]}});
    wire       pillar_open  = !pillar_count[5];
    wire [5:0] next_count   = pillar_open ? pillar_count + 1'b1 : pillar_count;

    always @(posedge clk) begin
        if (rst) begin
            kw_valid[0] <= 1'b0;
            kw_valid[1] <= 1'b0;
        end else begin
            kw_valid[0] <= k2_valid && pillar_open;
            kw_valid[1] <= kw_valid[0];
        end
        kw_id[0]    <= k2_id;
        kw_count[0] <= next_count;
        kw_id[1]    <= kw_id[0];
        kw_count[1] <= kw_count[0];
    end

    // k3: slot write
    reg         k3_write;
    reg         k3_full;
    reg  [12:0] k3_id;
    reg  [4:0]  k3_index;
    reg  [55:0] k3_point;

    always @(posedge clk) begin
        k3_write <= k2_valid && pillar_open && !rst;
        k3_full  <= k2_valid && !pillar_open && !rst;
        k3_id    <= k2_id;
        k3_index <= pillar_count[4:0];
        k3_point <= k2_point;
    end

    wire        slot_valid;
    wire [73:0] slot_head;
    wire        slot_pop;

    builder_fifo #(.WIDTH(74), .DEPTH_LOG2(SLOT_DEPTH_LOG2)) slot_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (k3_write),
        .in_data   ({k3_id, k3_index, k3_point}),
        .out_valid (slot_valid),
        .out_ready (slot_pop),
        .out_data  (slot_head),
        .count     (slot_queue_count)
    );

    // ------------------------------------------------------------------
    // port requests: cell traffic first, then slot writes, then ring reads

    reg         cell_second;
    reg  [4:0]  map_reads;
    reg  [19:0] writes_unacked;

    wire [4:0]  write_data_count;
    wire        load_ok    = !req_valid || req_ready;

    // Room is taken one cycle late against one entry less. Each of these
    // queues gains at most one entry a cycle, so the bounds are unchanged
    // and the count compares leave the grant path.
    reg         tag_room;
    reg         write_room;
    reg         map_room;

    always @(posedge clk) begin
        if (rst) begin
            tag_room   <= 1'b0;
            write_room <= 1'b0;
            map_room   <= 1'b0;
        end else begin
            tag_room   <= tag_count < 5'd14;
            write_room <= write_data_count < 5'd14;
            map_room   <= map_reads < 5'd15;
        end
    end

    wire        cell_new   = cell_head[50];
    wire [12:0] cell_id    = cell_head[49:37];
    wire [17:0] cell_index = cell_head[36:19];
    wire [8:0]  cell_col   = cell_head[18:10];
    wire [9:0]  cell_row   = cell_head[9:0];

    wire cell_ok = cell_valid && (cell_new ? write_room
                                           : tag_room && map_room);
    wire slot_ok = slot_valid && write_room;
    // The ring fit is taken one cycle late. Room only grows in between,
    // except through a ring grant, which leaves ST_RING.
    reg  ring_fits;

    always @(posedge clk)
        ring_fits <= state == ST_RING && !rst &&
                     (item_discard || {1'b0, item_count} <= point_free);

    wire ring_ok = state == ST_RING && tag_room && ring_fits;

    wire cell_grant = load_ok && cell_ok;
    wire slot_grant = load_ok && !cell_ok && slot_ok;
    assign ring_grant = load_ok && !cell_ok && !slot_ok && ring_ok;

    wire map_read_grant = cell_grant && !cell_new;
    wire write_grant    = (cell_grant && cell_new) || slot_grant;

    assign cell_pop = cell_grant && (!cell_new || cell_second);
    assign slot_pop = slot_grant;

    assign tag_push = map_read_grant || ring_grant;
    wire [6:0] item_last = item_count[6:0] - 1'b1;

    assign tag_in   = map_read_grant ? {TAG_MAP, 7'd0}
                    : {item_discard ? TAG_DISCARD : TAG_RING, item_last};

    always @(posedge clk) begin
        if (rst) begin
            req_valid   <= 1'b0;
            cell_second <= 1'b0;
        end else begin
            if (cell_grant || slot_grant || (ring_grant && !item_discard))
                req_valid <= 1'b1;
            else if (req_ready)
                req_valid <= 1'b0;
            if (cell_grant && cell_new)
                cell_second <= !cell_second;
        end

        if (cell_grant) begin
            req_write <= cell_new;
            req_len   <= 9'd1;
            req_addr  <= cell_new && cell_second ? record_base | {11'd0, cell_id}
                                                 : map_base | {6'd0, cell_index};
        end else if (slot_grant) begin
            req_write <= 1'b1;
            req_len   <= 9'd2;
            req_addr  <= slot_base | {5'd0, slot_head[73:61], slot_head[60:56], 1'b0};
        end else if (ring_grant) begin
            req_write <= 1'b0;
            req_len   <= {item_count, 1'b0};
            req_addr  <= RING_BASE | {6'd0, item_slot, 8'd0};
        end
    end

    // write data, one entry per request
    wire [64:0] write_entry = slot_grant  ? {1'b1, 8'd0, slot_head[55:0]}
                            : cell_second ? {1'b0, 32'd0, 7'd0, cell_col, 6'd0, cell_row}
                            :               {1'b0, 32'd0, 19'h40000, cell_id};
    wire        write_head_valid;
    wire [64:0] write_head;
    reg         write_second;
    wire        write_ready;
    wire        write_beat = write_head_valid && write_ready;
    wire        write_head_pop = write_beat && (!write_head[64] || write_second);

    builder_fifo #(.WIDTH(65), .DEPTH_LOG2(4)) write_data_fifo (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (write_grant),
        .in_data   (write_entry),
        .out_valid (write_head_valid),
        .out_ready (write_head_pop),
        .out_data  (write_head),
        .count     (write_data_count)
    );

    // write data through an output skid, so the port sees flip-flops only
    port_skid #(.WIDTH(32)) write_skid (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (write_head_valid),
        .in_ready  (write_ready),
        .in_data   (write_second ? write_head[63:32] : write_head[31:0]),
        .out_valid (wdata_valid),
        .out_ready (wdata_ready),
        .out_data  (wdata)
    );

    always @(posedge clk) begin
        if (rst)
            write_second <= 1'b0;
        else if (write_beat)
            write_second <= write_head[64] && !write_second;
    end

    // credits and outstanding work
    always @(posedge clk) begin
        if (rst) begin
            point_free     <= 9'd256;
            map_reads      <= 5'd0;
            writes_unacked <= 20'd0;
        end else begin
            point_free     <= point_free
                            - (ring_grant && !item_discard ? {1'b0, item_count} : 9'd0)
                            + {8'd0, point_pop};
            map_reads      <= map_reads + {4'd0, map_read_grant} - {4'd0, map_data_pop};
            writes_unacked <= writes_unacked + {19'd0, write_grant} - {19'd0, wack};
        end
    end

    assign pipe_idle = point_free == 9'd256 && tag_count == 5'd0 &&
                       queue_reserved == 6'd0 && cell_reserved == 6'd0 &&
                       !k0_valid && !k1_valid && !k2_valid && !k3_write && !k3_full &&
                       slot_queue_count == 5'd0 && !req_valid &&
                       write_data_count == 5'd0 && map_reads == 5'd0;
    assign writes_idle = writes_unacked == 20'd0;

    // ------------------------------------------------------------------
    // sweep counters

    always @(posedge clk) begin
        if (rst || (state == ST_WAIT && set_released[next_set] && maps_clean)) begin
            next_id         <= 14'd0;
            points_received <= 32'd0;
            points_inside   <= 32'd0;
            dropped_outside <= 32'd0;
            dropped_full    <= 32'd0;
            dropped_limit   <= 32'd0;
        end else begin
            if (b3_new)
                next_id <= next_id + 1'b1;
            if (state == ST_IDLE && work_valid && work_kind == 2'd0)
                points_received <= points_received + {24'd0, work_count};
            if (fe_valid && fe_inside)
                points_inside <= points_inside + 1'b1;
            if (fe_valid && fe_inside && !fe_in_grid)
                dropped_outside <= dropped_outside + 1'b1;
            if (k3_full)
                dropped_full <= dropped_full + 1'b1;
            dropped_limit <= dropped_limit + {31'd0, b3_limit} + {31'd0, map_limit};
        end
    end

    // ------------------------------------------------------------------
    // bitmap and count RAMs per set
    // A set that the current sweep does not use belongs to the encoder's
    // read ports.

    reg  [1:0]  bm_rd_set_delay;
    reg  [1:0]  bm_rd_high_delay;
    reg  [1:0]  cnt_rd_set_delay;

    generate
        for (g = 0; g < 2; g = g + 1) begin : sets
            wire ours = sweep_active && sweep_set == g;

            builder_bitmap_ram #(.DEPTH(WORDS), .ADDR_WIDTH(WORD_BITS)) bitmap_ram (
                .clk          (clk),
                .write_enable (ours && bw_valid),
                .write_addr   (bw_word[0][WORD_BITS-1:0]),
                .write_data   (bw_data[0]),
                .read_addr    (ours ? b0_cell[WORD_BITS+4:5] : bm_rd_addr[WORD_BITS-1:0]),
                .read_low     (bitmap_low[g]),
                .read_high    (bitmap_high[g])
            );

            builder_ram #(.WIDTH(6)) count_ram (
                .clk          (clk),
                .write_enable (ours && kw_valid[0]),
                .write_addr   (kw_id[0]),
                .write_data   (kw_count[0]),
                .read_addr    (ours ? k0_id : cnt_rd_addr),
                .read_data    (count_set_data[g])
            );
        end
    endgenerate

    always @(posedge clk) begin
        bm_rd_set_delay  <= {bm_rd_set_delay[0], bm_rd_set};
        bm_rd_high_delay <= {bm_rd_high_delay[0], WORDS > 4096 && bm_rd_addr[12]};
        cnt_rd_set_delay <= {cnt_rd_set_delay[0], cnt_rd_set};
    end

    assign bm_rd_data  = bm_rd_high_delay[1] ? bitmap_high[bm_rd_set_delay[1]]
                                             : bitmap_low[bm_rd_set_delay[1]];
    assign cnt_rd_data = count_set_data[cnt_rd_set_delay[1]];

endmodule

`default_nettype wire
