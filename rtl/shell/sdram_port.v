// SDRAM client port adapter, client domain to sys and back
`default_nettype none

module sdram_port #(
    parameter REQ_LOG2 = 4,
    parameter WDATA_LOG2 = 6,
    parameter RDATA_LOG2 = 6,
    parameter READS = 1,
    parameter WRITES = 1,
    parameter ZERO_WRITES = 0,
    parameter [23:0] ADDR_ZERO = 24'd0,
    parameter [8:0]  LEN_FIXED = 9'd0,
    parameter [8:0]  LEN_VALUE = 9'd0,
    parameter READ_STALLS = 1
) (
    // client domain
    input  wire        clk,
    input  wire        rst,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire        req_write,
    input  wire [23:0] req_addr,
    input  wire [8:0]  req_len,
    input  wire        wdata_valid,
    output wire        wdata_ready,
    input  wire [31:0] wdata,
    output wire        rdata_valid,
    input  wire        rdata_ready,
    output wire [31:0] rdata,
    output wire        wack,

    // sys domain, towards the scheduler
    input  wire        sys_clk,
    input  wire        sys_rst,
    input  wire        sys_root_rst,
    output wire        kill,
    output wire        client_kill,
    output reg  [1:0]  epoch,
    output reg         head_valid,
    output reg         head_write,
    output reg  [1:0]  head_bank,
    output reg  [3:0]  head_bank_onehot,
    output reg  [12:0] head_row,
    output reg  [8:0]  head_col,
    output reg  [8:0]  head_len,
    output reg         head_last,
    output reg         eligible,
    output reg         word_ok,
    output wire [31:0] write_word,
    input  wire        taken,
    input  wire        issue,
    input  wire        issue_copy,
    input  wire        issue_write,
    input  wire        issue_last,
    input  wire        return_valid,
    input  wire [1:0]  return_epoch,
    input  wire [31:0] return_data
);

    localparam RDATA_DEPTH = 1 << RDATA_LOG2;
    localparam CW = RDATA_LOG2 + 1;

    // The return FIFO is never allowed to fill. Four entries are held back
    // because the client's read count reaches sys through its own
    // synchronizer and can run a cycle ahead of the FIFO's pointer.
    localparam [11:0] CREDITS = RDATA_DEPTH - 4;

    function [CW-1:0] gray_to_bin(input [CW-1:0] value);
        integer i;
        begin
            gray_to_bin[CW-1] = value[CW-1];
            for (i = CW - 2; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i + 1] ^ value[i];
        end
    endfunction

    function [5:0] gray6_to_bin(input [5:0] value);
        integer i;
        begin
            gray6_to_bin[5] = value[5];
            for (i = 4; i >= 0; i = i - 1)
                gray6_to_bin[i] = gray6_to_bin[i + 1] ^ value[i];
        end
    endfunction

    // resets seen across
    wire client_rst_at_sys;
    wire sys_rst_at_client;

    cdc_sync #(.WIDTH(1)) client_rst_crossing (
        .clk(sys_clk), .d(rst), .q(client_rst_at_sys)
    );

    cdc_sync #(.WIDTH(1)) sys_rst_crossing (
        .clk(clk), .d(sys_rst), .q(sys_rst_at_client)
    );

    assign kill = sys_rst | client_rst_at_sys;
    assign client_kill = client_rst_at_sys;
    wire client_clear = rst | sys_rst_at_client;

    // epoch
    reg client_rst_seen;

    always @(posedge sys_clk) begin
        client_rst_seen <= client_rst_at_sys;
        if (sys_rst)
            epoch <= 2'd0;
        else if (client_rst_at_sys & ~client_rst_seen)
            epoch <= epoch + 2'd1;
    end

    // Client side registers. Every channel passes a skid buffer in the
    // client's domain, so neither side sees the other's logic in the same
    // cycle. A buffer on the way in stays in reset until its FIFO has opened,
    // which keeps a port from taking a transfer while its crossing is still
    // in reset.
    wire        fifo_req_in_ready;
    reg         req_open;

    always @(posedge clk) begin
        if (client_clear)
            req_open <= 1'b0;
        else
            req_open <= req_open | fifo_req_in_ready;
    end

    // Fields that the port's client never varies are set here rather than
    // taken from the core. A constant from the core would reach the request
    // skid's flip-flops, and the packer would then tie them differently in
    // every variant.
    wire        fixed_write = (READS && WRITES) ? req_write : (WRITES != 0);
    wire [23:0] fixed_addr = req_addr & ~ADDR_ZERO;
    wire [8:0]  fixed_len = (req_len & ~LEN_FIXED) | (LEN_VALUE & LEN_FIXED);

    wire        skid_req_valid;
    wire [33:0] skid_req;

    sdram_skid #(.WIDTH(34)) request_skid (
        .clk(clk), .rst(rst | sys_rst_at_client | ~req_open),
        .in_valid(req_valid), .in_ready(req_ready),
        .in_data({fixed_write, fixed_len, fixed_addr}),
        .out_valid(skid_req_valid), .out_ready(fifo_req_in_ready),
        .out_data(skid_req)
    );

    // Each crossing takes its own copy of the sys reset, as late as sys_rst,
    // because the reset reaches the crossing's read address through its
    // read-valid and the port's own copy is loaded across the whole port.
    // A copy is one flip-flop behind the port's root copy, which is itself
    // one behind the domain reset, so every copy keeps the usual two-cycle
    // lag. Each sits in a kept process to stop synthesis merging them.
    reg request_sys_rst;

    initial request_sys_rst = 1'b1;

    (* keep *)
    always @(posedge sys_clk)
        request_sys_rst <= sys_root_rst;

    // request crossing
    wire        fifo_req_valid;
    wire        fifo_req_ready;
    wire [33:0] fifo_req;

    cdc_fifo #(.WIDTH(34), .DEPTH_LOG2(REQ_LOG2)) request_fifo (
        .wr_clk(clk), .wr_rst(rst),
        .wr_valid(skid_req_valid), .wr_ready(fifo_req_in_ready),
        .wr_data(skid_req),
        .rd_clk(sys_clk), .rd_rst(request_sys_rst),
        .rd_valid(fifo_req_valid), .rd_ready(fifo_req_ready),
        .rd_data(fifo_req)
    );

`ifndef SYNTHESIS
    // Length and level flags found out of step with their counts
    integer length_errors;

    initial length_errors = 0;
`endif

    // Write side, left out on a port that carries reads only
    wire        words_in_hand;
    wire        one_if_pop;
    wire        two_if_pop;
    wire        one_if_idle;
    wire        two_if_idle;

    generate
        if (WRITES && ZERO_WRITES) begin : zero_write_path
            // The client's words are taken and dropped. Every write issues
            // zeros from here, one word a sys cycle.
            reg client_open;

            always @(posedge clk)
                client_open <= ~client_clear;

            assign wdata_ready = client_open;
            assign write_word = 32'd0;
            assign words_in_hand = 1'b1;
            assign one_if_pop = 1'b1;
            assign two_if_pop = 1'b1;
            assign one_if_idle = 1'b1;
            assign two_if_idle = 1'b1;

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_zero_side = wdata_valid | (|wdata);
            /* verilator lint_on UNUSEDSIGNAL */
        end else if (WRITES) begin : write_path
            wire        fifo_wdata_in_ready;
            reg         wdata_open;

            always @(posedge clk) begin
                if (client_clear)
                    wdata_open <= 1'b0;
                else
                    wdata_open <= wdata_open | fifo_wdata_in_ready;
            end

            wire        skid_wdata_valid;
            wire [31:0] skid_wdata;

            sdram_skid #(.WIDTH(32)) write_skid (
                .clk(clk), .rst(rst | sys_rst_at_client | ~wdata_open),
                .in_valid(wdata_valid), .in_ready(wdata_ready),
                .in_data(wdata),
                .out_valid(skid_wdata_valid), .out_ready(fifo_wdata_in_ready),
                .out_data(skid_wdata)
            );

            // write data crossing
            reg         write_sys_rst;
            wire        fifo_wdata_valid;
            wire        fifo_wdata_ready;
            wire [31:0] fifo_wdata;

            initial write_sys_rst = 1'b1;

            (* keep *)
            always @(posedge sys_clk)
                write_sys_rst <= sys_root_rst;

            cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(WDATA_LOG2)) write_fifo (
                .wr_clk(clk), .wr_rst(rst),
                .wr_valid(skid_wdata_valid), .wr_ready(fifo_wdata_in_ready),
                .wr_data(skid_wdata),
                .rd_clk(sys_clk), .rd_rst(write_sys_rst),
                .rd_valid(fifo_wdata_valid), .rd_ready(fifo_wdata_ready),
                .rd_data(fifo_wdata)
            );

            // Write prefetch. A word taken from the crossing passes a
            // register before it is written, so the crossing's pop logic does
            // not reach the buffer's write enable. Room is counted with the
            // word on its way in.
            reg [31:0] prefetch [0:15];
            reg [3:0]  prefetch_wr;
            reg [3:0]  prefetch_rd;
            reg [4:0]  prefetch_level;
            reg        level_nonzero;
            reg        level_two;
            reg        level_three;
            reg [4:0]  prefetch_reserved;
            reg        take_open;
            reg        fifo_take_open;
            reg        incoming;
            reg [31:0] incoming_word;

            wire prefetch_take = fifo_wdata_valid & take_open;
            wire prefetch_push = incoming;
            wire prefetch_pop = issue_copy & head_write;
            wire [4:0] prefetch_level_up = prefetch_level + 5'd1;
            wire [4:0] prefetch_level_down = prefetch_level - 5'd1;
            assign fifo_wdata_ready = fifo_take_open;

            // Room for a word from the crossing, kept apart from the count
            // itself because it reaches the crossing's read address, which
            // on port 0 is a block RAM pin with a long setup. The take is
            // counted first and the pop last, so the issue strobe passes one
            // gate. A pop always finds a word reserved, so it always leaves
            // room. The crossing's ready is a copy of its own, because the
            // port's take logic would otherwise pull it away from the FIFO.
            wire [4:0] reserved_taken = prefetch_reserved + {4'd0, prefetch_take};
            wire [4:0] reserved_next = kill ? 5'd0 : prefetch_pop ? reserved_taken - 5'd1 : reserved_taken;
            wire       room_next = kill | prefetch_pop | ~reserved_taken[4];

            (* keep *)
            always @(posedge sys_clk)
                take_open <= room_next;

            (* keep *)
            always @(posedge sys_clk)
                fifo_take_open <= room_next;

            always @(posedge sys_clk) begin
                incoming_word <= fifo_wdata;
                if (prefetch_push)
                    prefetch[prefetch_wr] <= incoming_word;
            end

            always @(posedge sys_clk) begin
                incoming <= ~kill & prefetch_take;
                prefetch_reserved <= reserved_next;
            end

            wire level_up = prefetch_push & ~prefetch_pop;
            wire level_down = prefetch_pop & ~prefetch_push;

            // Words in hand next cycle: one, and two in case that cycle
            // issues from here too. Two are needed unless the request has
            // one word left, which keeps the scheduler's column decision
            // free of its own issue.
            wire one_next = level_up | (level_down ? level_two : level_nonzero);
            wire two_next = level_up ? level_nonzero : level_down ? level_three : level_two;

            assign one_if_pop = prefetch_push ? level_nonzero : level_two;
            assign two_if_pop = prefetch_push ? level_two : level_three;
            assign one_if_idle = prefetch_push | level_nonzero;
            assign two_if_idle = prefetch_push ? level_nonzero : level_two;

            always @(posedge sys_clk) begin
                if (kill) begin
                    prefetch_wr <= 4'd0;
                    prefetch_rd <= 4'd0;
                    prefetch_level <= 5'd0;
                    level_nonzero <= 1'b0;
                    level_two <= 1'b0;
                    level_three <= 1'b0;
                end else begin
                    if (prefetch_push)
                        prefetch_wr <= prefetch_wr + 4'd1;
                    if (prefetch_pop)
                        prefetch_rd <= prefetch_rd + 4'd1;
                    if (level_up)
                        prefetch_level <= prefetch_level_up;
                    else if (level_down)
                        prefetch_level <= prefetch_level_down;
                    level_nonzero <= one_next;
                    level_two <= two_next;
                    level_three <= level_up ? prefetch_level >= 5'd2 : level_down ? prefetch_level >= 5'd4 :
                                   prefetch_level >= 5'd3;
                end
            end

`ifndef SYNTHESIS
            always @(posedge sys_clk) begin
                if (~kill & (level_nonzero != (prefetch_level != 5'd0) || level_two != (prefetch_level >= 5'd2) ||
                             level_three != (prefetch_level >= 5'd3) || take_open != ~prefetch_reserved[4] ||
                             fifo_take_open != take_open)) begin
                    length_errors <= length_errors + 1;
                    $display("%t sdram_port %m: prefetch level flags out of step", $time);
                end
            end
`endif

            assign write_word = prefetch[prefetch_rd];
            assign words_in_hand = {4'd0, prefetch_level} >= head_len || prefetch_level >= 5'd8;
        end else begin : no_write_path
            assign wdata_ready = 1'b0;
            assign write_word = 32'd0;
            assign words_in_hand = 1'b0;
            assign one_if_pop = 1'b0;
            assign two_if_pop = 1'b0;
            assign one_if_idle = 1'b0;
            assign two_if_idle = 1'b0;

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_write_side = wdata_valid | (|wdata);
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    generate
        if (WRITES) begin : ack_path
            // write acknowledgements, counted into the client
            reg  [5:0] ack_count;
            reg  [5:0] ack_gray;
            wire [5:0] ack_gray_at_client;
            reg  [5:0] ack_done;
            reg        ack_pulse;

            always @(posedge sys_clk) begin
                if (kill) begin
                    ack_count <= 6'd0;
                    ack_gray <= 6'd0;
                end else if (issue & head_write & head_last) begin
                    ack_count <= ack_count + 6'd1;
                    ack_gray <= (ack_count + 6'd1) ^ ((ack_count + 6'd1) >> 1);
                end
            end

            cdc_sync #(.WIDTH(6)) ack_crossing (
                .clk(clk), .d(ack_gray), .q(ack_gray_at_client)
            );

            wire [5:0] ack_seen = gray6_to_bin(ack_gray_at_client);

            always @(posedge clk) begin
                if (client_clear) begin
                    ack_done <= 6'd0;
                    ack_pulse <= 1'b0;
                end else begin
                    ack_pulse <= ack_seen != ack_done;
                    if (ack_seen != ack_done)
                        ack_done <= ack_done + 6'd1;
                end
            end

            assign wack = ack_pulse;
        end else begin : no_ack_path
            assign wack = 1'b0;
        end
    endgenerate

    // Read side, left out on a port that carries writes only
    wire [11:0] room;
    wire        room_ok_next;

`ifndef SYNTHESIS
    /* verilator lint_off UNUSEDSIGNAL */
    integer lost_words;
    /* verilator lint_on UNUSEDSIGNAL */

    initial lost_words = 0;
`endif

    generate
        if (READS) begin : read_path
            // Read data crossing. Returns pass two registers here, so the
            // controller's return registers drive nothing but the first, and
            // the second can sit by the FIFO, which is placed near the client
            // and often far from the controller. A word is kept only if no
            // kill was seen in the cycle before it or in either of its own,
            // and the epoch and the FIFO's own reset cover the rest.
            reg        kill_before;
            reg        return_push;
            reg [31:0] return_word;
            reg        carried_push;
            reg [31:0] carried_word;

            always @(posedge sys_clk) begin
                kill_before <= kill;
                return_push <= return_valid & (return_epoch == epoch) & ~kill_before & ~kill;
                return_word <= return_data;
                carried_push <= return_push & ~kill;
                carried_word <= return_word;
            end

            wire        return_ready;
            wire        fifo_rdata_valid;
            wire        fifo_rdata_ready;
            wire [31:0] fifo_rdata;

            reg read_sys_rst;

            initial read_sys_rst = 1'b1;

            (* keep *)
            always @(posedge sys_clk)
                read_sys_rst <= sys_root_rst;

            cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(RDATA_LOG2)) read_fifo (
                .wr_clk(sys_clk), .wr_rst(read_sys_rst),
                .wr_valid(carried_push), .wr_ready(return_ready),
                .wr_data(carried_word),
                .rd_clk(clk), .rd_rst(rst),
                .rd_valid(fifo_rdata_valid), .rd_ready(fifo_rdata_ready),
                .rd_data(fifo_rdata)
            );

            sdram_skid #(.WIDTH(32)) read_skid (
                .clk(clk), .rst(client_clear),
                .in_valid(fifo_rdata_valid), .in_ready(fifo_rdata_ready),
                .in_data(fifo_rdata),
                .out_valid(rdata_valid), .out_ready(READ_STALLS ? rdata_ready : 1'b1),
                .out_data(rdata)
            );

`ifndef SYNTHESIS
            // A word refused while the client's reset is still on its way
            // to sys belongs to the old epoch and is meant to go.
            always @(posedge sys_clk) begin
                if (carried_push & ~return_ready & ~rst) begin
                    lost_words <= lost_words + 1;
                    $display("%t sdram_port %m: read word lost, return FIFO full", $time);
                end
            end
`else
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_return_ready = return_ready;
            /* verilator lint_on UNUSEDSIGNAL */
`endif

            // words taken out of the read FIFO, counted back into sys
            reg  [CW-1:0] taken_count;
            reg  [CW-1:0] taken_gray;
            wire [CW-1:0] taken_gray_at_sys;

            always @(posedge clk) begin
                if (client_clear) begin
                    taken_count <= {CW{1'b0}};
                    taken_gray <= {CW{1'b0}};
                end else if (fifo_rdata_valid & fifo_rdata_ready) begin
                    taken_count <= taken_count + 1'b1;
                    taken_gray <= (taken_count + 1'b1) ^ ((taken_count + 1'b1) >> 1);
                end
            end

            cdc_sync #(.WIDTH(CW)) taken_crossing (
                .clk(sys_clk), .d(taken_gray), .q(taken_gray_at_sys)
            );

            // Read credits. The count of words in flight is registered before
            // it is compared, so it can be one read short, and both checks
            // keep one more word in hand for it.
            reg  [CW-1:0] issued_reads;
            reg  [CW-1:0] taken_at_sys;
            reg  [CW-1:0] outstanding;
            reg  [11:0]   credit_room;

            always @(posedge sys_clk) begin
                if (kill) begin
                    issued_reads <= {CW{1'b0}};
                    taken_at_sys <= {CW{1'b0}};
                    outstanding <= {CW{1'b0}};
                    credit_room <= 12'd0;
                end else begin
                    if (issue & ~head_write)
                        issued_reads <= issued_reads + 1'b1;
                    taken_at_sys <= gray_to_bin(taken_gray_at_sys);
                    outstanding <= issued_reads - taken_at_sys;
                    credit_room <= CREDITS - 12'd1 - {{(12-CW){1'b0}}, outstanding};
                end
            end

            assign room = credit_room;
            assign room_ok_next = {{(12-CW){1'b0}}, outstanding} <= CREDITS - 12'd5;
        end else begin : no_read_path
            assign rdata_valid = 1'b0;
            assign rdata = 32'd0;
            assign room = 12'd0;
            assign room_ok_next = 1'b0;

            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_read_side = rdata_ready | return_valid | (|return_epoch) | (|return_data);
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // head request, with the following one held ready so that the FIFO
    // read never waits on the scheduler's decision
    reg        next_valid;
    reg        next_write;
    reg [8:0]  next_len;
    reg [12:0] next_row;
    reg [1:0]  next_bank;
    reg [3:0]  next_bank_onehot;
    reg [8:0]  next_col;

    // Length plus the three words of slack that the read room check wants,
    // kept beside the length so that the check needs no adder.
    reg [11:0] next_need;
    reg [11:0] head_need;
    reg        next_last;
    reg        next_two;
    reg        head_two;

    // An issue always comes from the slot that holds this port, so it
    // implies taken. The slot's length and kind follow the head's own, so
    // the port reads its own flags rather than the scheduler's, which reach
    // all six ports.
    wire head_done = issue & head_last;
    wire head_load = ~head_valid | head_done;
    // Both crossings may be popped during a kill. What comes out is dropped,
    // and the FIFOs are held empty by the same reset anyway. The pop reads
    // its own copy of next_valid, because the other one enables every
    // request field and the pop reaches the crossing's read address.
    (* keep *) reg next_held;

    assign fifo_req_ready = ~next_held;

    always @(posedge sys_clk) begin
        if (kill) begin
            next_valid <= 1'b0;
            next_held <= 1'b0;
        end else if (fifo_req_ready) begin
            next_valid <= fifo_req_valid;
            next_held <= fifo_req_valid;
        end else if (head_load) begin
            next_valid <= 1'b0;
            next_held <= 1'b0;
        end

        if (kill)
            head_valid <= 1'b0;
        else if (head_load)
            head_valid <= next_valid;
    end

    // The request fields stay out of the kill, which keeps it out of the
    // enables of some seventy flip-flops. They are read only behind the
    // valid flags.
    always @(posedge sys_clk) begin
        if (~next_valid) begin
            next_write <= fifo_req[33];
            next_len <= fifo_req[32:24];
            next_row <= fifo_req[23:11];
            next_bank <= fifo_req[10:9];
            next_bank_onehot <= 4'd1 << fifo_req[10:9];
            next_col <= fifo_req[8:0];
            next_need <= {3'd0, fifo_req[32:24]} + 12'd3;
            next_last <= fifo_req[32:24] <= 9'd1;
            next_two <= fifo_req[32:24] <= 9'd2;
        end

        if (head_load) begin
            head_write <= next_write;
            head_len <= next_len;
            head_row <= next_row;
            head_bank <= next_bank;
            head_bank_onehot <= next_bank_onehot;
            head_col <= next_col;
            head_need <= next_need;
            head_last <= next_last;
            head_two <= next_two;
        end else if (issue) begin
            head_len <= head_len - 9'd1;
            head_col <= head_col + 9'd1;
            head_need <= head_need - 12'd1;
            head_last <= head_two;
            head_two <= head_len <= 9'd3;
        end
    end

`ifndef SYNTHESIS
    // The length flags must follow the length itself
    always @(posedge sys_clk) begin
        if (~kill & head_valid & (head_last != (head_len <= 9'd1) || head_two != (head_len <= 9'd2)) ||
            next_held != next_valid) begin
            length_errors <= length_errors + 1;
            $display("%t sdram_port %m: length flags out of step", $time);
        end
    end

    // The head's own last and write flags must match the slot that issues,
    // and the issue copy must match the issue
    always @(posedge sys_clk) begin
        if (~kill & issue & (head_last != issue_last || head_write != issue_write) || issue_copy != issue) begin
            length_errors <= length_errors + 1;
            $display("%t sdram_port %m: issue out of step with the head", $time);
        end
    end

    // A request of a kind that the port does not carry would wait for ever.
    integer wrong_kind;

    initial wrong_kind = 0;

    always @(posedge sys_clk) begin
        if (~kill & fifo_req_valid & fifo_req_ready & (fifo_req[33] ? WRITES == 0 : READS == 0)) begin
            wrong_kind <= wrong_kind + 1;
            $display("%t sdram_port %m: request of a kind this port does not carry", $time);
        end
    end
`endif

    // Room lags the reads issued by three cycles and both flags below speak
    // for the cycle after next, so each keeps four or five words in hand.
    localparam [11:0] BURST = (RDATA_DEPTH >= 64) ? 12'd16 : RDATA_DEPTH / 4;
    wire oversized = head_need > CREDITS;

    // Word readiness for the scheduler, registered from the next values.
    // Both outcomes of this cycle's issue are worked out first, and the
    // issue copy picks one in the last gate, because the issue arrives late
    // from the scheduler.
    wire load_if_issue = ~head_valid | head_last;
    wire write_if_issue = load_if_issue ? next_write : head_write;
    wire last_if_issue = load_if_issue ? next_last : head_two;
    wire one_if_issue = head_write ? one_if_pop : one_if_idle;
    wire two_if_issue = head_write ? two_if_pop : two_if_idle;
    wire ok_if_issue = write_if_issue ? two_if_issue | (one_if_issue & last_if_issue) : room_ok_next;

    wire write_if_idle = head_valid ? head_write : next_write;
    wire last_if_idle = head_valid ? head_last : next_last;
    wire ok_if_idle = write_if_idle ? two_if_idle | (one_if_idle & last_if_idle) : room_ok_next;

    always @(posedge sys_clk) begin
        if (kill)
            word_ok <= 1'b0;
        else
            word_ok <= issue_copy ? ok_if_issue : ok_if_idle;
    end

    always @(posedge sys_clk) begin
        if (kill) begin
            eligible <= 1'b0;
        end else begin
            if (head_write)
                eligible <= WRITES != 0 && head_valid & ~taken & ~head_done & words_in_hand;
            else
                eligible <= READS != 0 && head_valid & ~taken & ~head_done &
                            (room >= head_need || (oversized && room >= BURST + 12'd3));
        end
    end

endmodule

`default_nettype wire
