`default_nettype none
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off UNUSEDSIGNAL */
// Open FIFO levels and unused record fields are expected here.

// Pillar encoder. For each closed system sweep it waits for the builders' done
// records and a clean grid buffer, loads the sweep's weights, and walks head 0's
// pillars and then head 1's unjoined pillars, reading records, maps and point
// slots ahead of the datapath on port 3. Points run through the 32 lanes four
// cycles each, every pillar is requantized and written to the grid as 8 words,
// used map words are cleared, and the finished sweep goes to conv with its header.
module encoder #(
    parameter VARIANT = 0
) (
    input  wire          clk,
    input  wire          rst,

    input  wire          reg_stb,
    input  wire          reg_we,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    input  wire          reg_bank,
    output reg           reg_ack,
    output reg  [31:0]   reg_rdata,
    output reg           reg_err,

    input  wire [95:0]   roi_b0,
    input  wire [95:0]   roi_b1,

    input  wire          sweep_valid,
    output wire          sweep_ready,
    input  wire [255:0]  sweep_data,

    input  wire          done0_valid,
    output wire          done0_ready,
    input  wire [127:0]  done0_data,
    input  wire [63:0]   done0_drop,
    input  wire          done1_valid,
    output wire          done1_ready,
    input  wire [127:0]  done1_data,
    input  wire [63:0]   done1_drop,

    output wire          cnt0_rd_set,
    output wire [12:0]   cnt0_rd_addr,
    input  wire [5:0]    cnt0_rd_data,
    output wire          cnt1_rd_set,
    output wire [12:0]   cnt1_rd_addr,
    input  wire [5:0]    cnt1_rd_data,
    output wire          bm0_rd_set,
    output wire [12:0]   bm0_rd_addr,
    input  wire [31:0]   bm0_rd_data,
    output wire          bm1_rd_set,
    output wire [12:0]   bm1_rd_addr,
    input  wire [31:0]   bm1_rd_data,

    output reg           release0,
    output wire          release0_set,
    output reg           release1,
    output wire          release1_set,

    output reg           grid_take,
    input  wire          grid_ready,
    input  wire          grid_buf,
    output reg           row_mark,
    output wire          row_mark_buf,
    output reg  [9:0]    row_mark_row,
    input  wire [543:0]  grid_rows0,
    input  wire [543:0]  grid_rows1,
    output wire          grid_handoff,
    output wire          grid_handoff_buf,

    output wire          p3_req_valid,
    input  wire          p3_req_ready,
    output wire          p3_req_write,
    output wire [23:0]   p3_req_addr,
    output wire [8:0]    p3_req_len,
    output wire          p3_wdata_valid,
    input  wire          p3_wdata_ready,
    output wire [31:0]   p3_wdata,
    input  wire          p3_rdata_valid,
    output wire          p3_rdata_ready,
    input  wire [31:0]   p3_rdata,
    input  wire          p3_wack,

    output reg           conv_valid,
    input  wire          conv_ready,
    output wire [1057:0] conv_data
);

    localparam ROWS = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam COLS = (VARIANT == 1) ? 320 : 256;
    localparam BITMAP_WORDS = ROWS * COLS / 32;
    localparam OUT_ROWS = ROWS / 2;
    localparam OUT_POSITIONS = COLS / 2;

    localparam [23:0] SLOT_BASE = 24'h080000;
    localparam [23:0] MAP_BASE = 24'h280000;
    localparam [23:0] RECORD_BASE = 24'h380000;
    localparam [23:0] GRID_BASE = 24'h400000;

    localparam MAX_PILLARS = 8192;
    localparam PILLARS_IN_FLIGHT = 16;
    localparam POINT_CREDITS = 128;
    localparam RESULT_CREDITS = 32;
    localparam RECORD_CREDITS = 16;
    localparam MAP_CREDITS = 16;

    localparam KIND_RECORD = 2'd0;
    localparam KIND_MAP = 2'd1;
    localparam KIND_SLOT = 2'd2;

    function [17:0] cell_index;
        input [9:0] row;
        input [8:0] col;
        begin
            if (COLS == 320)
                cell_index = {row, 8'd0} + {2'd0, row, 6'd0} + {9'd0, col};
            else
                cell_index = {row, 8'd0} + {9'd0, col};
        end
    endfunction

    //------------------------------------------------------------------
    // Parameter tables, both banks
    //------------------------------------------------------------------

    reg [7:0]  weight_mem [0:1023];
    reg [23:0] bias_mem [0:63];
    reg [15:0] mult_mem [0:63];
    reg [5:0]  shift_mem [0:63];
    reg [7:0]  zero_point [0:1];

    // Register access stage
    // The bridge's address flops sit in the shell, across the die from the
    // tables, so every access is registered here before it reaches the decode
    // and the table ports. The block is kept because the parameter unit
    // registers some of the same address bits, and Yosys would merge the
    // copies into one far flop.
    reg        access_stb;
    reg        access_we;
    reg [15:0] access_addr;
    reg [31:0] access_wdata;
    reg        access_bank;

    (* keep *)
    always @(posedge clk) begin
        access_stb <= reg_stb;
        access_we <= reg_we;
        access_addr <= reg_addr;
        access_wdata <= reg_wdata;
        access_bank <= reg_bank;
    end

    wire [15:0] reg_offset = access_addr - 16'h1200;
    wire reg_in_weight = access_addr >= 16'h1200 && access_addr < 16'h1320;
    wire reg_in_bias = access_addr[15:5] == 11'b0001_0100_000;
    wire reg_in_mult = access_addr[15:5] == 11'b0001_0100_001;
    wire reg_in_shift = access_addr[15:5] == 11'b0001_0100_010;
    wire reg_in_zp = access_addr == 16'h1460;
    wire reg_legal = reg_in_weight | reg_in_bias | reg_in_mult | reg_in_shift | reg_in_zp;
    wire reg_read = access_stb & ~access_we;

    reg        setup_active;
    reg [8:0]  setup_weight_index;
    reg [5:0]  setup_param_index;
    reg        sweep_bank;

    wire [9:0] weight_read_addr = reg_read ? {access_bank, reg_offset[8:0]}
                                           : {sweep_bank, setup_weight_index};
    wire [5:0] param_read_addr = reg_read ? {access_bank, access_addr[4:0]}
                                          : {sweep_bank, setup_param_index[4:0]};
    reg [7:0]  weight_read_data;
    reg [23:0] bias_read_data;
    reg [15:0] mult_read_data;
    reg [5:0]  shift_read_data;

    always @(posedge clk) begin
        if (access_stb && access_we && reg_legal) begin
            if (reg_in_weight)
                weight_mem[{access_bank, reg_offset[8:0]}] <= access_wdata[7:0];
            if (reg_in_bias)
                bias_mem[{access_bank, access_addr[4:0]}] <= access_wdata[23:0];
            if (reg_in_mult)
                mult_mem[{access_bank, access_addr[4:0]}] <= access_wdata[15:0];
            if (reg_in_shift)
                shift_mem[{access_bank, access_addr[4:0]}] <= access_wdata[5:0];
            if (reg_in_zp)
                zero_point[access_bank] <= access_wdata[7:0];
        end
        weight_read_data <= weight_mem[weight_read_addr];
        bias_read_data <= bias_mem[param_read_addr];
        mult_read_data <= mult_mem[param_read_addr];
        shift_read_data <= shift_mem[param_read_addr];
    end

    // The weight table's block RAM has no output register in this flow, so its
    // data is registered once before any logic sees it.
    reg [7:0] weight_out;

    always @(posedge clk)
        weight_out <= weight_read_data;

    // Register answers: writes in two cycles, reads in four
    reg        read_pending;
    reg        read_answer;
    reg        read_is_weight;
    reg [2:0]  read_field;
    reg [7:0]  read_zp;
    reg [31:0] read_value;

    always @(posedge clk) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 32'd0;
            read_pending <= 1'b0;
            read_answer <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            read_pending <= 1'b0;
            read_answer <= read_pending;
            if (access_stb && (access_we || !reg_legal)) begin
                reg_ack <= 1'b1;
                reg_err <= ~reg_legal;
                reg_rdata <= 32'd0;
            end else if (reg_read) begin
                read_pending <= 1'b1;
                read_field <= {reg_in_zp, reg_in_shift | reg_in_mult, reg_in_bias | reg_in_mult};
                read_zp <= zero_point[access_bank];
            end
            // The parameter tables' read data changes after one cycle, so it is held here
            if (read_pending) begin
                read_is_weight <= (read_field == 3'b000);
                case (read_field)
                    3'b001: read_value <= {{8{bias_read_data[23]}}, bias_read_data};
                    3'b011: read_value <= {16'd0, mult_read_data};
                    3'b010: read_value <= {26'd0, shift_read_data};
                    default: read_value <= {24'd0, read_zp};
                endcase
            end
            if (read_answer) begin
                reg_ack <= 1'b1;
                reg_rdata <= read_is_weight ? {{24{weight_out[7]}}, weight_out} : read_value;
            end
        end
    end

    //------------------------------------------------------------------
    // Sweep control
    //------------------------------------------------------------------

    localparam M_INIT = 3'd0;
    localparam M_IDLE = 3'd1;
    localparam M_DONE = 3'd2;
    localparam M_GRID = 3'd3;
    localparam M_SETUP = 3'd4;
    localparam M_WALK = 3'd5;
    localparam M_FINISH = 3'd6;
    localparam M_HANDOFF = 3'd7;

    reg [2:0]   main_state;
    reg [255:0] sweep;
    reg [127:0] done0, done1;
    reg [63:0]  drop0, drop1;
    reg         have_done0, have_done1;
    reg         grid_index;
    reg [12:0]  init_index;

    wire present0 = sweep[25];
    wire present1 = sweep[26];
    wire short_sweep = sweep[29];
    wire set0 = done0[0];
    wire set1 = done1[0];
    wire [13:0] pillars0 = present0 ? done0[14:1] : 14'd0;
    wire [13:0] pillars1 = present1 ? done1[14:1] : 14'd0;

    // Head sizes for the walk's end tests
    // Both heads can bring 8,192 pillars, so the total needs fifteen bits. The done
    // records settle long before the walk starts, so these copies are never late.
    reg  [13:0] pillars0_last;
    reg  [14:0] pillars_total;

    always @(posedge clk) begin
        pillars0_last <= pillars0 - 14'd1;
        pillars_total <= {1'b0, pillars0} + {1'b0, pillars1};
    end

    // ROI corner of the sweep's bank
    // The bank choice is registered, because sweep_bank sits beside the hand-off
    // while the lane issue is elsewhere. The walk starts hundreds of cycles after
    // the bank is taken, so the held corner is always current by then.
    reg signed [15:0] roi_xmin, roi_ymin;

    always @(posedge clk) begin
        roi_xmin <= sweep_bank ? roi_b1[15:0] : roi_b0[15:0];
        roi_ymin <= sweep_bank ? roi_b1[47:32] : roi_b0[47:32];
    end

    assign sweep_ready = (main_state == M_IDLE);
    assign done0_ready = (main_state == M_DONE) & present0 & ~have_done0;
    assign done1_ready = (main_state == M_DONE) & present1 & ~have_done1;
    assign release0_set = set0;
    assign release1_set = set1;

    reg  setup_done, scan_done, walk_start;
    wire walk_done;

    always @(posedge clk) begin
        if (rst) begin
            main_state <= M_INIT;
            init_index <= 13'd0;
            have_done0 <= 1'b0;
            have_done1 <= 1'b0;
            grid_take <= 1'b0;
            release0 <= 1'b0;
            release1 <= 1'b0;
            walk_start <= 1'b0;
            grid_index <= 1'b0;
        end else begin
            grid_take <= 1'b0;
            release0 <= 1'b0;
            release1 <= 1'b0;
            walk_start <= 1'b0;
            case (main_state)
                M_INIT: begin
                    init_index <= init_index + 13'd1;
                    if (init_index == 13'h1fff)
                        main_state <= M_IDLE;
                end
                M_IDLE: begin
                    have_done0 <= 1'b0;
                    have_done1 <= 1'b0;
                    if (sweep_valid)
                        main_state <= M_DONE;
                end
                M_DONE: begin
                    if (done0_valid && done0_ready)
                        have_done0 <= 1'b1;
                    if (done1_valid && done1_ready)
                        have_done1 <= 1'b1;
                    if ((have_done0 || !present0) && (have_done1 || !present1))
                        main_state <= M_GRID;
                end
                M_GRID: begin
                    if (grid_ready && !grid_take) begin
                        grid_take <= 1'b1;
                        grid_index <= grid_buf;
                        main_state <= M_SETUP;
                    end
                end
                M_SETUP: begin
                    if (setup_done && scan_done) begin
                        walk_start <= 1'b1;
                        main_state <= M_WALK;
                    end
                end
                M_WALK: begin
                    if (walk_done && !walk_start)
                        main_state <= M_FINISH;
                end
                M_FINISH: begin
                    release0 <= present0;
                    release1 <= present1;
                    main_state <= M_HANDOFF;
                end
                default: begin
                    if (conv_valid && conv_ready)
                        main_state <= M_IDLE;
                end
            endcase
        end
    end

    // Bank and its hand-off copy
    // The copy that goes to conv is kept apart, so that conv's side of the die
    // does not pull the table and ROI selects there. Both blocks are kept,
    // because synthesis merges the two equal flops otherwise.
    reg handoff_bank;

    (* keep *)
    always @(posedge clk)
        if (rst)
            sweep_bank <= 1'b0;
        else if (main_state == M_IDLE && sweep_valid)
            sweep_bank <= sweep_data[16];

    (* keep *)
    always @(posedge clk)
        if (rst)
            handoff_bank <= 1'b0;
        else if (main_state == M_IDLE && sweep_valid)
            handoff_bank <= sweep_data[16];

    // Sweep and done records
    // An absent head's record is cleared when the sweep is taken, so that the
    // header sums need no gating. Clears come before loads to fit the flip-flops'
    // own reset and enable.
    wire take_sweep = (main_state == M_IDLE) & sweep_valid;

    localparam [255:0] HEAD0_FIELDS = (256'hffff << 30) | (256'hffffffff << 62) |
                                      (256'hffff << 126) | (256'hffff << 158);
    localparam [255:0] HEAD1_FIELDS = (256'hffff << 46) | (256'hffffffff << 94) |
                                      (256'hffff << 142) | (256'hffff << 174);
    localparam [255:0] COMMON_FIELDS = ~(HEAD0_FIELDS | HEAD1_FIELDS);

    // A head's own header fields are zeroed through the flip-flops' reset when it is absent
    integer bit_index;
    always @(posedge clk) begin
        for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin
            if (COMMON_FIELDS[bit_index]) begin
                if (rst)
                    sweep[bit_index] <= 1'b0;
                else if (take_sweep)
                    sweep[bit_index] <= sweep_data[bit_index];
            end else if (HEAD0_FIELDS[bit_index]) begin
                if (rst || (take_sweep && !sweep_data[25]))
                    sweep[bit_index] <= 1'b0;
                else if (take_sweep)
                    sweep[bit_index] <= sweep_data[bit_index];
            end else begin
                if (rst || (take_sweep && !sweep_data[26]))
                    sweep[bit_index] <= 1'b0;
                else if (take_sweep)
                    sweep[bit_index] <= sweep_data[bit_index];
            end
        end

        if (rst || take_sweep) begin
            done0 <= 128'd0;
            drop0 <= 64'd0;
        end else if (done0_valid && done0_ready) begin
            done0 <= done0_data;
            drop0 <= done0_drop;
        end

        if (rst || take_sweep) begin
            done1 <= 128'd0;
            drop1 <= 64'd0;
        end else if (done1_valid && done1_ready) begin
            done1 <= done1_data;
            drop1 <= done1_drop;
        end
    end

    //------------------------------------------------------------------
    // Setup: lane weights and the occupied-cell count
    //------------------------------------------------------------------

    reg        weight_issued, param_issued;
    reg [4:0]  weight_issued_channel, param_load_channel;
    reg [3:0]  weight_issued_k;
    reg        weight_taken;
    reg [4:0]  weight_taken_channel;
    reg [3:0]  weight_taken_k;
    reg [4:0]  setup_channel;
    reg [3:0]  setup_k;
    reg [7:0]  sweep_zero_point;
    reg [7:0]  raw_weight [0:8];
    reg        factors_ready;
    reg [4:0]  factors_channel;
    reg        factors_load;
    reg [89:0] factors;
    reg [3:0]  factor_step;
    reg        factor_busy;
    reg [4:0]  factor_channel_held;
    wire [3:0] factor_index = factors_load ? 4'd0 : factor_step;

    // Folded weights of the decomposed form, one channel at a time
    function [9:0] widen;
        input [7:0] w;
        widen = {{2{w[7]}}, w};
    endfunction

    always @(posedge clk) begin
        weight_taken_k <= weight_issued_k;
        weight_taken_channel <= weight_issued_channel;
        if (weight_taken)
            raw_weight[weight_taken_k] <= weight_out;
        factors_load <= factors_ready;
        if (rst) begin
            factor_busy <= 1'b0;
            factor_step <= 4'd0;
        end else if (factors_load) begin
            factor_busy <= 1'b1;
            factor_step <= 4'd1;
            factor_channel_held <= factors_channel;
        end else if (factor_busy) begin
            factor_step <= factor_step + 4'd1;
            if (factor_step == 4'd8)
                factor_busy <= 1'b0;
        end
        if (weight_taken && weight_taken_k == 4'd8)
            factors_channel <= weight_taken_channel;
        if (factors_ready) begin
            factors <= {
                -widen(raw_weight[8]), -widen(raw_weight[7]), -widen(raw_weight[6]),
                -widen(raw_weight[5]), -widen(raw_weight[4]), widen(raw_weight[3]),
                widen(raw_weight[2]) + widen(raw_weight[6]),
                widen(raw_weight[1]) + widen(raw_weight[5]) + widen(raw_weight[8]),
                widen(raw_weight[0]) + widen(raw_weight[4]) + widen(raw_weight[7])};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            setup_active <= 1'b0;
            setup_done <= 1'b0;
            weight_issued <= 1'b0;
            weight_taken <= 1'b0;
            param_issued <= 1'b0;
            factors_ready <= 1'b0;
        end else begin
            weight_issued <= 1'b0;
            weight_taken <= weight_issued;
            param_issued <= 1'b0;
            factors_ready <= weight_taken & (weight_taken_k == 4'd8);
            if (main_state == M_GRID && grid_ready && !grid_take) begin
                setup_active <= 1'b1;
                setup_done <= 1'b0;
                setup_weight_index <= 9'd0;
                setup_param_index <= 6'd0;
                setup_channel <= 5'd0;
                setup_k <= 4'd0;
                sweep_zero_point <= zero_point[sweep_bank];
            end else if (setup_active && !reg_read) begin
                // Register reads take the table ports, so setup waits a cycle for them
                if (setup_weight_index < 9'd288) begin
                    weight_issued <= 1'b1;
                    weight_issued_channel <= setup_channel;
                    weight_issued_k <= setup_k;
                    setup_weight_index <= setup_weight_index + 9'd1;
                    if (setup_k == 4'd8) begin
                        setup_k <= 4'd0;
                        setup_channel <= setup_channel + 5'd1;
                    end else begin
                        setup_k <= setup_k + 4'd1;
                    end
                end
                if (setup_param_index < 6'd32) begin
                    param_issued <= 1'b1;
                    param_load_channel <= setup_param_index[4:0];
                    setup_param_index <= setup_param_index + 6'd1;
                end
                if (setup_weight_index == 9'd288 && setup_param_index == 6'd32 &&
                    !weight_issued && !weight_taken && !factors_ready && !factors_load &&
                    !factor_busy) begin
                    setup_active <= 1'b0;
                    setup_done <= 1'b1;
                end
            end else if (main_state != M_SETUP) begin
                setup_done <= 1'b0;
            end
        end
    end

    // Bitmap scan
    reg         scan_active;
    reg [12:0]  scan_index;
    reg [3:0]   scan_valid;
    reg [31:0]  scan_word;
    reg [5:0]   scan_count;
    reg [17:0]  occupied_cells;

    function [5:0] popcount32;
        input [31:0] w;
        integer b;
        begin
            popcount32 = 6'd0;
            for (b = 0; b < 32; b = b + 1)
                popcount32 = popcount32 + {5'd0, w[b]};
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            scan_active <= 1'b0;
            scan_done <= 1'b0;
            scan_valid <= 4'd0;
        end else begin
            scan_valid <= {scan_valid[2:0], scan_active};
            if (main_state == M_GRID && grid_ready && !grid_take) begin
                scan_active <= 1'b1;
                scan_done <= 1'b0;
                scan_index <= 13'd0;
                occupied_cells <= 18'd0;
            end else if (scan_active) begin
                scan_index <= scan_index + 13'd1;
                if (scan_index == BITMAP_WORDS - 1)
                    scan_active <= 1'b0;
            end
            if (scan_valid[1])
                scan_word <= (present0 ? bm0_rd_data : 32'd0) | (present1 ? bm1_rd_data : 32'd0);
            scan_count <= popcount32(scan_word);
            if (scan_valid[3])
                occupied_cells <= occupied_cells + {12'd0, scan_count};
            if (!scan_active && scan_valid == 4'b1000)
                scan_done <= 1'b1;
            else if (main_state != M_SETUP && main_state != M_GRID)
                scan_done <= 1'b0;
        end
    end

    //------------------------------------------------------------------
    // Port 3 request arbiter and write data
    //------------------------------------------------------------------

    wire        record_request;
    wire [23:0] record_request_addr;
    wire        map_request;
    wire [23:0] map_request_addr;
    wire        slot_request;
    wire [23:0] slot_request_addr;
    wire [6:0]  slot_request_len;
    wire        scatter_request;
    wire [23:0] scatter_request_addr;
    wire        clear_request;
    wire [23:0] clear_request_addr;
    wire        clear_urgent;

    reg  [4:0]  write_words_left;
    reg         write_from_result;
    wire        write_valid;
    wire        write_ready;

    // Request queue
    // A grant is registered before it joins the queue, and the grant check counts
    // every held request, so the choice never reaches the port registers' enables.
    localparam REQUEST_DEPTH = 4;

    reg         staged_valid;
    reg         staged_write;
    reg  [23:0] staged_addr;
    reg  [8:0]  staged_len;
    reg  [2:0]  requests_held;
    wire        request_slot_free = (requests_held < REQUEST_DEPTH);
    reg         writer_idle;

    // Choices are made on the requests alone and qualified by the free request
    // slot afterwards, which keeps the slot logic out of the address select.
    wire pick_scatter = writer_idle & scatter_request;
    wire pick_clear_urgent = writer_idle & clear_request & clear_urgent & ~scatter_request;
    wire write_first = pick_scatter | pick_clear_urgent;
    wire pick_slot = ~write_first & slot_request;
    wire pick_map = ~write_first & ~slot_request & map_request;
    wire pick_record = ~write_first & ~slot_request & ~map_request & record_request;
    wire pick_clear = pick_clear_urgent |
                      (writer_idle & ~scatter_request & ~slot_request & ~map_request &
                       ~record_request & clear_request);

    wire grant_scatter = request_slot_free & pick_scatter;
    wire grant_slot = request_slot_free & pick_slot;
    wire grant_map = request_slot_free & pick_map;
    wire grant_record = request_slot_free & pick_record;
    wire grant_clear = request_slot_free & pick_clear;
    wire grant_read = grant_slot | grant_map | grant_record;
    wire grant_any = grant_read | grant_scatter | grant_clear;

    wire        grant_write = pick_scatter | pick_clear;
    wire [23:0] grant_addr = ({24{pick_scatter}} & scatter_request_addr) |
                             ({24{pick_clear}} & clear_request_addr) |
                             ({24{pick_slot}} & slot_request_addr) |
                             ({24{pick_map}} & map_request_addr) |
                             ({24{pick_record}} & record_request_addr);
    wire [8:0]  grant_len = pick_scatter ? 9'd8 : pick_slot ? {2'd0, slot_request_len} : 9'd1;

    always @(posedge clk) begin
        staged_valid <= ~rst & grant_any;
        staged_write <= grant_write;
        staged_addr <= grant_addr;
        staged_len <= grant_len;
    end

    wire request_taken = p3_req_valid & p3_req_ready;

    encoder_fifo #(.WIDTH(34), .DEPTH_LOG2(2)) request_fifo (
        .clk(clk), .rst(rst),
        .push(staged_valid), .push_data({staged_write, staged_len, staged_addr}),
        .out_valid(p3_req_valid), .out_ready(request_taken),
        .out_data({p3_req_write, p3_req_len, p3_req_addr}), .level());

    reg [9:0]  writes_open;

    always @(posedge clk) begin
        if (rst) begin
            requests_held <= 3'd0;
            write_words_left <= 5'd0;
            writer_idle <= 1'b1;
            write_from_result <= 1'b0;
            writes_open <= 10'd0;
        end else begin
            requests_held <= requests_held + {2'd0, grant_any} - {2'd0, request_taken};

            if (grant_scatter) begin
                write_words_left <= 5'd8;
                writer_idle <= 1'b0;
                write_from_result <= 1'b1;
            end else if (grant_clear) begin
                write_words_left <= 5'd1;
                writer_idle <= 1'b0;
                write_from_result <= 1'b0;
            end else if (write_valid && write_ready) begin
                write_words_left <= write_words_left - 5'd1;
                if (write_words_left == 5'd1)
                    writer_idle <= 1'b1;
            end

            // Open writes are bounded by the port's request queue, far below 1,024
            writes_open <= writes_open + {9'd0, grant_scatter | grant_clear} - {9'd0, p3_wack};
        end
    end

    // Write data skid
    // Result words pass through two registers and then the port skid on their
    // way to port 3. The result FIFO is popped only against a registered room
    // flag, so the skid's ready reaches this small buffer alone and never the
    // FIFO's block RAM side.
    wire        result_head_valid;
    wire [31:0] result_head;
    reg  [31:0] skid_data [0:1];
    reg         skid_write_index, skid_read_index;
    reg  [1:0]  skid_count;
    reg         skid_room;
    wire        skid_valid = (skid_count != 2'd0);
    wire        result_pop = result_head_valid & skid_room;

    assign write_valid = ~writer_idle & (~write_from_result | skid_valid);
    wire [31:0] write_word = write_from_result ? skid_data[skid_read_index] : 32'd0;
    wire skid_pop = write_valid & write_ready & write_from_result;

    // port skid, valid, data and ready all from flip-flops
    port_skid #(.WIDTH(32)) port_write_skid (
        .clk(clk),
        .rst(rst),
        .in_valid(write_valid),
        .in_ready(write_ready),
        .in_data(write_word),
        .out_valid(p3_wdata_valid),
        .out_ready(p3_wdata_ready),
        .out_data(p3_wdata)
    );

    wire [1:0] skid_count_next = skid_count + {1'b0, result_pop} - {1'b0, skid_pop};

    always @(posedge clk) begin
        if (result_pop)
            skid_data[skid_write_index] <= result_head;
        if (rst) begin
            skid_write_index <= 1'b0;
            skid_read_index <= 1'b0;
            skid_count <= 2'd0;
            skid_room <= 1'b0;
        end else begin
            if (result_pop)
                skid_write_index <= ~skid_write_index;
            if (skid_pop)
                skid_read_index <= ~skid_read_index;
            skid_count <= skid_count_next;
            skid_room <= (skid_count_next != 2'd2);
        end
    end

    //------------------------------------------------------------------
    // Read returns
    //------------------------------------------------------------------

    wire       tag_valid;
    wire [8:0] tag_head;
    reg  [6:0] tag_words;
    wire [1:0] tag_kind = tag_head[8:7];
    wire [6:0] tag_len = tag_head[6:0];

    // Every read is issued only against space reserved for its data, so returns
    // never stall. The ready is still a flip-flop, low only in reset, because
    // no constant may cross to the shell.
    reg read_open;

    always @(posedge clk)
        read_open <= ~rst;

    assign p3_rdata_ready = read_open;
    wire read_beat = p3_rdata_valid & read_open;
    wire tag_done = read_beat & (tag_words == tag_len - 7'd1);

    encoder_fifo #(.WIDTH(9), .DEPTH_LOG2(6)) tag_fifo (
        .clk(clk), .rst(rst),
        .push(grant_read),
        .push_data(grant_slot ? {KIND_SLOT, slot_request_len} :
                   grant_map ? {KIND_MAP, 7'd1} : {KIND_RECORD, 7'd1}),
        .out_valid(tag_valid), .out_ready(tag_done), .out_data(tag_head), .level());

    always @(posedge clk) begin
        if (rst)
            tag_words <= 7'd0;
        else if (read_beat)
            tag_words <= tag_done ? 7'd0 : tag_words + 7'd1;
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && read_beat && !tag_valid)
            $error("encoder: read data without a request");
    end
`endif

    wire        record_valid;
    wire [31:0] record_head;
    wire        record_pop;

    wire        map_valid;
    wire [31:0] map_head;
    wire        map_pop;


    encoder_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) record_fifo (
        .clk(clk), .rst(rst),
        .push(read_beat && tag_kind == KIND_RECORD), .push_data(p3_rdata),
        .out_valid(record_valid), .out_ready(record_pop), .out_data(record_head),
        .level());

    encoder_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) map_fifo (
        .clk(clk), .rst(rst),
        .push(read_beat && tag_kind == KIND_MAP), .push_data(p3_rdata),
        .out_valid(map_valid), .out_ready(map_pop), .out_data(map_head),
        .level());

    // Point assembly and coordinate sums
    reg  [31:0] point_low;
    reg         point_half;
    wire        point_push = read_beat & (tag_kind == KIND_SLOT) & point_half;
    wire [55:0] point_word = {p3_rdata[23:0], point_low};

    wire        pillar_desc_valid;
    wire [24:0] pillar_desc;
    reg  [5:0]  points_seen;
    reg  signed [20:0] sum_x, sum_y, sum_z;
    wire        pillar_complete = point_push & (points_seen + 6'd1 == pillar_desc[24:19]);
    wire signed [20:0] next_sum_x = sum_x + {{5{point_low[15]}}, point_low[15:0]};
    wire signed [20:0] next_sum_y = sum_y + {{5{point_low[31]}}, point_low[31:16]};
    wire signed [20:0] next_sum_z = sum_z + {{5{p3_rdata[15]}}, p3_rdata[15:0]};

    always @(posedge clk) begin
        if (rst) begin
            point_half <= 1'b0;
            points_seen <= 6'd0;
            sum_x <= 21'd0;
            sum_y <= 21'd0;
            sum_z <= 21'd0;
        end else if (read_beat && tag_kind == KIND_SLOT) begin
            point_half <= ~point_half;
            if (!point_half)
                point_low <= p3_rdata;
            if (point_push) begin
                if (pillar_complete) begin
                    points_seen <= 6'd0;
                    sum_x <= 21'd0;
                    sum_y <= 21'd0;
                    sum_z <= 21'd0;
                end else begin
                    points_seen <= points_seen + 6'd1;
                    sum_x <= next_sum_x;
                    sum_y <= next_sum_y;
                    sum_z <= next_sum_z;
                end
            end
        end
    end

    wire        point_valid;
    wire [55:0] point_head;
    wire        point_pop;

    encoder_fifo #(.WIDTH(56), .DEPTH_LOG2(7)) point_fifo (
        .clk(clk), .rst(rst),
        .push(point_push), .push_data(point_word),
        .out_valid(point_valid), .out_ready(point_pop), .out_data(point_head), .level());

    wire        desc_push;
    wire [24:0] desc_data;

    encoder_fifo #(.WIDTH(25), .DEPTH_LOG2(4)) desc_fifo (
        .clk(clk), .rst(rst),
        .push(desc_push), .push_data(desc_data),
        .out_valid(pillar_desc_valid), .out_ready(pillar_complete), .out_data(pillar_desc),
        .level());

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && point_push && !pillar_desc_valid)
            $error("encoder: point data without a pillar");
    end
`endif

    // Centroids
    wire        sums_valid;
    wire [87:0] sums_head;
    wire        divider_ready;

    encoder_fifo #(.WIDTH(88), .DEPTH_LOG2(4)) sums_fifo (
        .clk(clk), .rst(rst),
        .push(pillar_complete),
        .push_data({pillar_desc, next_sum_z, next_sum_y, next_sum_x}),
        .out_valid(sums_valid), .out_ready(sums_valid & divider_ready), .out_data(sums_head),
        .level());

    wire        centroid_out_valid;
    wire        centroid_out_ready;
    wire [15:0] centroid_out_x, centroid_out_y, centroid_out_z;
    wire [5:0]  centroid_out_count;
    wire [18:0] centroid_out_tag;

    encoder_divider #(.TAG_WIDTH(19)) divider (
        .clk(clk), .rst(rst),
        .in_valid(sums_valid), .in_ready(divider_ready),
        .in_sum_x(sums_head[20:0]), .in_sum_y(sums_head[41:21]), .in_sum_z(sums_head[62:42]),
        .in_count(sums_head[87:82]), .in_tag(sums_head[81:63]),
        .out_valid(centroid_out_valid), .out_ready(centroid_out_ready),
        .out_x(centroid_out_x), .out_y(centroid_out_y), .out_z(centroid_out_z),
        .out_count(centroid_out_count), .out_tag(centroid_out_tag));

    wire        centroid_valid;
    wire [72:0] centroid_head;
    wire        centroid_pop;
    wire [5:0]  centroid_level;

    // The room flag is registered and keeps a spare entry, because it can be a cycle late
    reg centroid_room;

    always @(posedge clk)
        centroid_room <= ~rst & (centroid_level < 6'd15);

    assign centroid_out_ready = centroid_room;

    encoder_fifo #(.WIDTH(73), .DEPTH_LOG2(4)) centroid_fifo (
        .clk(clk), .rst(rst),
        .push(centroid_out_valid & centroid_out_ready),
        .push_data({centroid_out_count, centroid_out_tag, centroid_out_z, centroid_out_y,
                    centroid_out_x}),
        .out_valid(centroid_valid), .out_ready(centroid_pop), .out_data(centroid_head),
        .level(centroid_level));

    //------------------------------------------------------------------
    // Walk: record prefetch
    //------------------------------------------------------------------

    reg         walking;
    reg         fetch_phase;
    reg [13:0]  fetch_id;
    reg [4:0]   records_reserved;
    wire        fetch_set = fetch_phase ? set1 : set0;

    // Room flags are registered and keep one spare entry, because each may be a cycle late.
    reg         record_room;
    reg [14:0]  records_left;
    reg         records_pending;
    assign record_request = walking & record_room & records_pending;
    assign record_request_addr = RECORD_BASE + {9'd0, fetch_phase, fetch_set, 13'd0} +
                                 {11'd0, fetch_id[12:0]};

    always @(posedge clk) begin
        if (rst) begin
            walking <= 1'b0;
            fetch_phase <= 1'b0;
            fetch_id <= 14'd0;
            records_reserved <= 5'd0;
            record_room <= 1'b0;
            records_left <= 15'd0;
            records_pending <= 1'b0;
        end else begin
            record_room <= (records_reserved < RECORD_CREDITS - 1);
            if (walk_start) begin
                walking <= 1'b1;
                fetch_phase <= (pillars0 == 14'd0);
                fetch_id <= 14'd0;
                records_left <= {1'b0, pillars0} + {1'b0, pillars1};
                records_pending <= (pillars0 != 14'd0) || (pillars1 != 14'd0);
            end else if (walk_done) begin
                walking <= 1'b0;
            end
            if (grant_record) begin
                records_left <= records_left - 15'd1;
                records_pending <= (records_left != 15'd1);
                if (!fetch_phase && fetch_id == pillars0_last) begin
                    fetch_phase <= 1'b1;
                    fetch_id <= 14'd0;
                end else begin
                    fetch_id <= fetch_id + 14'd1;
                end
            end
            records_reserved <= records_reserved + {4'd0, grant_record} - {4'd0, record_pop};
        end
    end

    //------------------------------------------------------------------
    // Walk: lookup stage (cell, counts, head 1 bitmap, map read, clears)
    //------------------------------------------------------------------

    localparam L_TAKE = 3'd0;
    localparam L_ADDR = 3'd1;
    localparam L_WAIT = 3'd2;
    localparam L_DATA = 3'd3;
    localparam L_MAP = 3'd4;
    localparam L_CLEAR_OWN = 3'd5;
    localparam L_CLEAR_OTHER = 3'd6;

    reg [2:0]  lookup_state;
    reg        lookup_phase;
    reg [13:0] lookup_id;
    reg [14:0] lookup_items;
    reg [9:0]  lookup_row;
    reg [8:0]  lookup_col;
    reg [17:0] lookup_cell;
    reg [5:0]  lookup_count;
    reg        need_map;
    reg        clear_other;
    reg        lookup_joined;
    reg [13:0] joins_pushed;
    reg        join_push;
    reg [39:0] join_push_data;
    reg        clear_push;
    reg [23:0] clear_push_data;
    reg [4:0]  map_reserved;
    wire [5:0] join_level;
    wire [7:0] clear_level;
    wire       join_idle;

    // Joined marks of head 1 pillars, one write port shared by the three users
    reg        joined_mem [0:8191];
    reg        joined_out;
    reg        join_mark_pending;
    wire       joined_set = (join_mark_pending);
    reg [12:0] join_mark_id;
    wire       l_advance_ok;
    wire       joined_clear = (lookup_state == L_MAP) & lookup_phase & lookup_joined & l_advance_ok;
    wire       joined_write = (main_state == M_INIT) | joined_set | joined_clear;
    wire [12:0] joined_write_addr = (main_state == M_INIT) ? init_index :
                                    joined_set ? join_mark_id : lookup_id[12:0];

    always @(posedge clk) begin
        if (joined_write)
            joined_mem[joined_write_addr] <= joined_set & (main_state != M_INIT);
        joined_out <= joined_mem[lookup_id[12:0]];
    end

    // Head 1's second phase starts only once the join stage has finished the first,
    // because both use the head 1 count port and the joined marks. The idle flag is
    // registered, which is safe because the join queue cannot fill while the lookup
    // waits here, and its last push already clears the flag.
    reg  lookup_first;
    reg  join_idle_held;
    wire lookup_barrier = lookup_phase & lookup_first & ~join_idle_held;

    always @(posedge clk)
        join_idle_held <= join_idle;

    assign record_pop = (lookup_state == L_TAKE) & record_valid & walking & ~lookup_barrier;

    assign cnt0_rd_set = set0;
    assign cnt0_rd_addr = lookup_id[12:0];
    assign bm0_rd_set = set0;
    assign bm0_rd_addr = scan_index;
    assign bm1_rd_set = set1;
    assign bm1_rd_addr = scan_active ? scan_index : lookup_cell[17:5];

    reg  lookup_room;
    reg  map_room;
    assign map_request = (lookup_state == L_MAP) & need_map & lookup_room & map_room;
    assign map_request_addr = MAP_BASE + {4'd0, 1'b1, set1, 18'd0} + {6'd0, lookup_cell};
    assign l_advance_ok = (~need_map | grant_map) & lookup_room;

    always @(posedge clk) begin
        if (rst) begin
            map_reserved <= 5'd0;
            map_room <= 1'b0;
            lookup_room <= 1'b0;
        end else begin
            map_reserved <= map_reserved + {4'd0, grant_map} - {4'd0, map_pop};
            map_room <= (map_reserved < MAP_CREDITS - 1);
            lookup_room <= (join_level < 6'd13) & (clear_level < 8'd61);
        end
    end

    wire lookup_next = ((lookup_state == L_CLEAR_OWN) & ~clear_other) |
                       (lookup_state == L_CLEAR_OTHER);

    always @(posedge clk) begin
        if (rst) begin
            lookup_state <= L_TAKE;
            lookup_phase <= 1'b0;
            lookup_id <= 14'd0;
            lookup_first <= 1'b1;
            lookup_items <= 15'd0;
            joins_pushed <= 14'd0;
            join_push <= 1'b0;
            clear_push <= 1'b0;
        end else begin
            join_push <= 1'b0;
            clear_push <= 1'b0;
            if (walk_start) begin
                lookup_state <= L_TAKE;
                lookup_phase <= (pillars0 == 14'd0);
                lookup_id <= 14'd0;
                lookup_first <= 1'b1;
                lookup_items <= 15'd0;
                joins_pushed <= 14'd0;
            end else begin
                case (lookup_state)
                    L_TAKE: begin
                        if (record_pop) begin
                            lookup_row <= record_head[9:0];
                            lookup_col <= record_head[24:16];
                            lookup_cell <= cell_index(record_head[9:0], record_head[24:16]);
                            lookup_state <= L_ADDR;
                        end
                    end
                    L_ADDR: lookup_state <= L_WAIT;
                    L_WAIT: lookup_state <= L_DATA;
                    L_DATA: begin
                        lookup_count <= lookup_phase ? cnt1_rd_data : cnt0_rd_data;
                        need_map <= ~lookup_phase & present1 & ~short_sweep &
                                    bm1_rd_data[lookup_cell[4:0]];
                        clear_other <= ~lookup_phase & present1 & bm1_rd_data[lookup_cell[4:0]];
                        lookup_joined <= joined_out;
                        lookup_state <= L_MAP;
                    end
                    L_MAP: begin
                        if (l_advance_ok) begin
                            if (!short_sweep && !(lookup_phase && lookup_joined)) begin
                                join_push <= 1'b1;
                                join_push_data <= {lookup_phase, need_map, lookup_count,
                                                   lookup_col, lookup_row, lookup_id[12:0]};
                                joins_pushed <= joins_pushed + 14'd1;
                            end
                            lookup_state <= L_CLEAR_OWN;
                        end
                    end
                    L_CLEAR_OWN: begin
                        // A joined head 1 pillar's map word was cleared in the first phase
                        if (!(lookup_phase && lookup_joined)) begin
                            clear_push <= 1'b1;
                            clear_push_data <= MAP_BASE + {4'd0, lookup_phase,
                                                           lookup_phase ? set1 : set0, 18'd0} +
                                               {6'd0, lookup_cell};
                        end
                        if (clear_other)
                            lookup_state <= L_CLEAR_OTHER;
                    end
                    default: begin
                        clear_push <= 1'b1;
                        clear_push_data <= MAP_BASE + {4'd0, 1'b1, set1, 18'd0} + {6'd0, lookup_cell};
                    end
                endcase
                if (lookup_next) begin
                    lookup_state <= L_TAKE;
                    lookup_items <= lookup_items + 15'd1;
                    if (!lookup_phase && lookup_id == pillars0_last) begin
                        lookup_phase <= 1'b1;
                        lookup_id <= 14'd0;
                        lookup_first <= 1'b1;
                    end else begin
                        lookup_id <= lookup_id + 14'd1;
                        lookup_first <= 1'b0;
                    end
                end
            end
        end
    end

    wire lookup_finished = (lookup_items == pillars_total);

    // Clear queue
    wire        clear_valid;
    wire [23:0] clear_head;

    encoder_fifo #(.WIDTH(24), .DEPTH_LOG2(6)) clear_fifo (
        .clk(clk), .rst(rst),
        .push(clear_push), .push_data(clear_push_data),
        .out_valid(clear_valid), .out_ready(grant_clear), .out_data(clear_head),
        .level(clear_level));

    assign clear_request = clear_valid;
    assign clear_request_addr = clear_head;
    reg clear_urgent_flag;
    always @(posedge clk)
        clear_urgent_flag <= (clear_level > 8'd40);
    assign clear_urgent = clear_urgent_flag;

    //------------------------------------------------------------------
    // Walk: join stage (head 1 pillar of the cell, caps, slot reads)
    //------------------------------------------------------------------

    wire        join_valid;
    wire [39:0] join_head;

    localparam J_TAKE = 3'd0;
    localparam J_MAP = 3'd1;
    localparam J_COUNT = 3'd2;
    localparam J_WAIT = 3'd3;
    localparam J_DECIDE = 3'd4;
    localparam J_SLOT0 = 3'd5;
    localparam J_SLOT1 = 3'd6;
    localparam J_COUNT2 = 3'd7;

    reg [2:0]  join_state;
    reg        join_phase;
    reg [5:0]  join_count0;
    reg [8:0]  join_col;
    reg [9:0]  join_row;
    reg [12:0] join_id;
    reg [12:0] join_id1;
    reg [5:0]  join_take1;
    reg [13:0] pillars_encoded;
    reg [31:0] join_full_drops;
    reg [31:0] join_limit_drops;
    reg [8:0]  points_reserved;
    reg [4:0]  pillars_reserved;
    wire       join_pop = (join_state == J_TAKE) & join_valid;

    encoder_fifo #(.WIDTH(40), .DEPTH_LOG2(4)) join_fifo (
        .clk(clk), .rst(rst),
        .push(join_push), .push_data(join_push_data),
        .out_valid(join_valid), .out_ready(join_pop), .out_data(join_head),
        .level(join_level));

    assign join_idle = (join_state == J_TAKE) & (join_level == 6'd0) & ~join_push;
    assign map_pop = (join_state == J_MAP) & map_valid;
    assign cnt1_rd_set = set1;
    assign cnt1_rd_addr = (join_state == J_COUNT || join_state == J_COUNT2 || join_state == J_WAIT)
                          ? join_id1 : lookup_id[12:0];

    // The pillar's point count and the credit room it leaves are registered ahead of the decision
    reg  [6:0] join_points;
    reg  [7:0] join_room;
    wire [6:0] join_sum1 = {1'b0, join_count0} + {1'b0, cnt1_rd_data};
    wire       join_space = (points_reserved <= {1'b0, join_room}) &&
                            (pillars_reserved < PILLARS_IN_FLIGHT);
    wire       encode_room = (pillars_encoded < MAX_PILLARS);
    wire       join_encode = (join_state == J_DECIDE) & (join_points != 7'd0) & encode_room;

    assign desc_push = join_encode & join_space;
    assign desc_data = {join_points[5:0], join_col, join_row};

    assign slot_request = (join_state == J_SLOT0) | (join_state == J_SLOT1);
    assign slot_request_addr = (join_state == J_SLOT0)
        ? SLOT_BASE + {3'd0, 1'b0, set0, 19'd0} + {5'd0, join_id, 6'd0}
        : SLOT_BASE + {3'd0, 1'b1, set1, 19'd0} + {5'd0, join_phase ? join_id : join_id1, 6'd0};
    assign slot_request_len = (join_state == J_SLOT0) ? {join_count0, 1'b0} : {join_take1, 1'b0};

    wire [5:0] room_after0 = 6'd32 - join_count0;

    always @(posedge clk) begin
        if (rst) begin
            join_state <= J_TAKE;
            pillars_encoded <= 14'd0;
            join_full_drops <= 32'd0;
            join_limit_drops <= 32'd0;
            join_mark_pending <= 1'b0;
        end else if (walk_start) begin
            join_state <= J_TAKE;
            pillars_encoded <= 14'd0;
            join_full_drops <= 32'd0;
            join_limit_drops <= 32'd0;
            join_mark_pending <= 1'b0;
        end else begin
            join_mark_pending <= 1'b0;
            case (join_state)
                J_TAKE: begin
                    if (join_valid) begin
                        join_phase <= join_head[39];
                        join_col <= join_head[31:23];
                        join_row <= join_head[22:13];
                        join_id <= join_head[12:0];
                        join_points <= {1'b0, join_head[37:32]};
                        join_room <= POINT_CREDITS[7:0] - {2'd0, join_head[37:32]};
                        if (join_head[39]) begin
                            join_count0 <= 6'd0;
                            join_take1 <= join_head[37:32];
                        end else begin
                            join_count0 <= join_head[37:32];
                            join_take1 <= 6'd0;
                        end
                        join_state <= join_head[38] ? J_MAP : J_DECIDE;
                    end
                end
                J_MAP: begin
                    if (map_valid) begin
                        join_id1 <= map_head[12:0];
                        join_state <= map_head[31] ? J_COUNT : J_DECIDE;
                    end
                end
                J_COUNT: join_state <= J_COUNT2;
                J_COUNT2: join_state <= J_WAIT;
                J_WAIT: begin
                    join_state <= J_DECIDE;
                    join_mark_pending <= 1'b1;
                    join_mark_id <= join_id1;
                    if (cnt1_rd_data > room_after0) begin
                        join_take1 <= room_after0;
                        join_points <= 7'd32;
                        join_room <= POINT_CREDITS[7:0] - 8'd32;
                        join_full_drops <= join_full_drops + {26'd0, cnt1_rd_data - room_after0};
                    end else begin
                        join_take1 <= cnt1_rd_data;
                        join_points <= join_sum1;
                        join_room <= POINT_CREDITS[7:0] - {1'b0, join_sum1};
                    end
                end
                J_DECIDE: begin
                    if (!encode_room || join_points == 7'd0) begin
                        join_limit_drops <= join_limit_drops + {25'd0, join_points};
                        join_state <= J_TAKE;
                    end else if (join_space) begin
                        pillars_encoded <= pillars_encoded + 14'd1;
                        join_state <= (join_count0 != 6'd0) ? J_SLOT0 : J_SLOT1;
                    end
                end
                J_SLOT0: begin
                    if (grant_slot)
                        join_state <= (join_take1 != 6'd0) ? J_SLOT1 : J_TAKE;
                end
                J_SLOT1: begin
                    if (grant_slot)
                        join_state <= J_TAKE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            points_reserved <= 9'd0;
            pillars_reserved <= 5'd0;
        end else begin
            points_reserved <= points_reserved + (desc_push ? {2'd0, join_points} : 9'd0) -
                               {8'd0, point_pop};
            pillars_reserved <= pillars_reserved + {4'd0, desc_push} - {4'd0, centroid_pop};
        end
    end

    //------------------------------------------------------------------
    // Lane issue
    //------------------------------------------------------------------

    localparam I_IDLE = 2'd0;
    localparam I_TERM = 2'd1;
    localparam I_POINT = 2'd2;

    reg  [1:0]  issue_state;
    reg  [2:0]  issue_step;
    reg  [5:0]  issue_left;
    reg  [5:0]  issue_count;
    reg  signed [17:0] issue_cx, issue_cy, issue_cz, issue_px, issue_py;
    reg  [5:0]  results_reserved;
    reg         op_valid;
    reg  [3:0]  op_code;
    reg  signed [17:0] op_operand;
    reg         op_first, op_last;
    wire        scatter_done_pillar;

    // A pillar's credit comes back a cycle after its last scatter word, which only
    // delays the next start and keeps the write handshake out of the count.
    reg  scatter_done_held;

    always @(posedge clk)
        scatter_done_held <= ~rst & scatter_done_pillar;

    wire issue_can_start = centroid_valid & (results_reserved < RESULT_CREDITS);
    wire issue_ending = (issue_state == I_POINT) & (issue_step == 3'd3) & (issue_left == 6'd1);
    assign centroid_pop = issue_can_start & ((issue_state == I_IDLE) | issue_ending);
    assign point_pop = (issue_state == I_POINT) & (issue_step == 3'd3);

    wire [9:0] centroid_row = centroid_head[57:48];
    wire [8:0] centroid_col = centroid_head[66:58];

    always @(posedge clk) begin
        if (rst) begin
            issue_state <= I_IDLE;
            results_reserved <= 6'd0;
            op_valid <= 1'b0;
        end else begin
            op_valid <= 1'b0;
            results_reserved <= results_reserved + {5'd0, centroid_pop} - {5'd0, scatter_done_held};

            if (issue_state == I_TERM) begin
                op_valid <= 1'b1;
                op_code <= 4'd4 + {1'b0, issue_step};
                op_first <= 1'b0;
                op_last <= 1'b0;
                case (issue_step)
                    3'd0: op_operand <= issue_cx;
                    3'd1: op_operand <= issue_cy;
                    3'd2: op_operand <= issue_cz;
                    3'd3: op_operand <= issue_px;
                    default: op_operand <= issue_py;
                endcase
                if (issue_step == 3'd4) begin
                    issue_step <= 3'd0;
                    issue_left <= issue_count;
                    issue_state <= I_POINT;
                end else begin
                    issue_step <= issue_step + 3'd1;
                end
            end else if (issue_state == I_POINT) begin
                op_valid <= 1'b1;
                op_code <= {1'b0, issue_step};
                op_first <= (issue_left == issue_count);
                op_last <= (issue_left == 6'd1);
                case (issue_step)
                    3'd0: op_operand <= {{2{point_head[15]}}, point_head[15:0]};
                    3'd1: op_operand <= {{2{point_head[31]}}, point_head[31:16]};
                    3'd2: op_operand <= {{2{point_head[47]}}, point_head[47:32]};
                    default: op_operand <= {10'd0, point_head[55:48]};
                endcase
                if (issue_step == 3'd3) begin
                    issue_step <= 3'd0;
                    issue_left <= issue_left - 6'd1;
                    if (issue_left == 6'd1)
                        issue_state <= I_IDLE;
                end else begin
                    issue_step <= issue_step + 3'd1;
                end
            end

            if (centroid_pop) begin
                issue_state <= I_TERM;
                issue_step <= 3'd0;
                issue_count <= centroid_head[72:67];
                issue_cx <= {{2{centroid_head[15]}}, centroid_head[15:0]};
                issue_cy <= {{2{centroid_head[31]}}, centroid_head[31:16]};
                issue_cz <= {{2{centroid_head[47]}}, centroid_head[47:32]};
                issue_px <= {{2{roi_xmin[15]}}, roi_xmin} + {3'd0, centroid_row, 5'd16};
                issue_py <= {{2{roi_ymin[15]}}, roi_ymin} + {4'd0, centroid_col, 5'd16};
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && issue_state == I_POINT && !point_valid)
            $error("encoder: lane issue ran ahead of the point data");
    end
`endif

    // Cells of pillars in the lanes, in issue order
    wire        cell_valid;
    wire [18:0] cell_head;

    encoder_fifo #(.WIDTH(19), .DEPTH_LOG2(5)) cell_fifo (
        .clk(clk), .rst(rst),
        .push(centroid_pop), .push_data({centroid_col, centroid_row}),
        .out_valid(cell_valid), .out_ready(grant_scatter), .out_data(cell_head), .level());

    wire        lanes_result_valid;
    wire [31:0] lanes_result_word;

    encoder_lanes lanes (
        .clk(clk), .rst(rst),
        .load_factor(factors_load | factor_busy),
        .load_channel(factors_load ? factors_channel : factor_channel_held),
        .load_index(factor_index), .load_factor_value(factors[10 * factor_index +: 10]),
        .load_param(param_issued), .load_param_channel(param_load_channel),
        .load_bias(bias_read_data), .load_mult(mult_read_data), .load_shift(shift_read_data),
        .zero_point(sweep_zero_point),
        .op_valid(op_valid), .op_code(op_code), .op_operand(op_operand),
        .op_first(op_first), .op_last(op_last),
        .result_valid(lanes_result_valid), .result_word(lanes_result_word),
        .busy());

    wire [9:0] result_level;

    encoder_fifo #(.WIDTH(32), .DEPTH_LOG2(8)) result_fifo (
        .clk(clk), .rst(rst),
        .push(lanes_result_valid), .push_data(lanes_result_word),
        .out_valid(result_head_valid), .out_ready(result_pop), .out_data(result_head),
        .level(result_level));

    //------------------------------------------------------------------
    // Scatter
    //------------------------------------------------------------------

    wire [17:0] scatter_cell = cell_index(cell_head[9:0], cell_head[18:10]);
    // A late flag is harmless here, since a granted scatter holds the writer for eight words
    reg results_ready;
    always @(posedge clk)
        results_ready <= (result_level + {8'd0, skid_count} >= 10'd8);
    assign scatter_request = cell_valid & results_ready;
    assign scatter_request_addr = GRID_BASE + (grid_index ? 24'h140000 : 24'h000000) +
                                  {3'd0, scatter_cell, 3'd0};
    assign row_mark_buf = grid_index;

    reg [13:0] pillars_scattered;
    reg [2:0]  scatter_words;
    assign scatter_done_pillar = result_pop & (scatter_words == 3'd7);

    always @(posedge clk) begin
        if (rst) begin
            row_mark <= 1'b0;
            row_mark_row <= 10'd0;
            pillars_scattered <= 14'd0;
            scatter_words <= 3'd0;
        end else begin
            row_mark <= grant_scatter;
            if (grant_scatter)
                row_mark_row <= cell_head[9:0];
            if (result_pop)
                scatter_words <= scatter_words + 3'd1;
            if (walk_start)
                pillars_scattered <= 14'd0;
            else if (grant_scatter)
                pillars_scattered <= pillars_scattered + 14'd1;
        end
    end

    assign walk_done = walking & lookup_finished & join_idle &
                       (pillars_scattered == pillars_encoded) & writer_idle &
                       (clear_level == 8'd0) & ~clear_push & (requests_held == 3'd0) &
                       (writes_open == 10'd0);

    //------------------------------------------------------------------
    // Sweep header and hand-off
    //------------------------------------------------------------------

    // The header sums are registered in three steps, and the hand-off is
    // offered three cycles after the walk has finished, when all inputs are
    // final, so the sums never reach the crossing in one cycle.
    reg [31:0] received;
    reg [31:0] inside_roi;
    reg [31:0] outside_grid;
    reg [31:0] builder_full;
    reg [31:0] builder_limit;
    reg [13:0] encoded;
    reg [31:0] kept;
    reg [31:0] dropped_full;
    reg [17:0] dropped_pillars_full;
    reg [31:0] dropped_limit;
    reg [15:0] dropped_pillars;

    always @(posedge clk) begin
        received <= done0[46:15] + done1[46:15];
        inside_roi <= done0[78:47] + done1[78:47];
        outside_grid <= done0[110:79] + done1[110:79];
        builder_full <= drop0[31:0] + drop1[31:0];
        builder_limit <= drop0[63:32] + drop1[63:32];
        encoded <= short_sweep ? 14'd0 : pillars_encoded;

        kept <= inside_roi - outside_grid - builder_full - builder_limit;
        dropped_full <= builder_full + (short_sweep ? 32'd0 : join_full_drops);
        dropped_pillars_full <= occupied_cells - {4'd0, encoded};

        dropped_limit <= builder_limit + (short_sweep ? kept : join_limit_drops);
        dropped_pillars <= (dropped_pillars_full > 18'd65535) ? 16'hffff : dropped_pillars_full[15:0];
    end
    wire [7:0]  header_flags = {3'd0, short_sweep, ~present1, ~present0, sweep[28], sweep[27]};

    wire [511:0] header = {
        64'd0,
        sweep[205:190],
        sweep[189:174],
        sweep[173:158],
        sweep[157:142],
        sweep[141:126],
        dropped_pillars,
        dropped_limit,
        dropped_full,
        outside_grid,
        inside_roi,
        received,
        sweep[125:94],
        sweep[93:62],
        {2'd0, encoded},
        sweep[61:46],
        sweep[45:30],
        OUT_POSITIONS[15:0],
        OUT_ROWS[15:0],
        sweep[24:17],
        header_flags,
        sweep[15:0],
        8'd1,
        8'h01
    };

    // Everything in the hand-off word is held still until conv takes it.
    assign conv_data = {grid_index ? grid_rows1 : grid_rows0, grid_index, handoff_bank, header};

    reg [2:0] finish_delay;

    always @(posedge clk) begin
        if (rst) begin
            finish_delay <= 3'd0;
            conv_valid <= 1'b0;
        end else begin
            finish_delay <= {finish_delay[1:0], main_state == M_FINISH};
            if (finish_delay[2])
                conv_valid <= 1'b1;
            else if (conv_valid && conv_ready)
                conv_valid <= 1'b0;
        end
    end

    assign grid_handoff = conv_valid & conv_ready;
    assign grid_handoff_buf = grid_index;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on PINCONNECTEMPTY */

`default_nettype wire
