// Sweep assembler: turns both heads' packet descriptors into head sweeps and
// pairs those into system sweeps. Every descriptor becomes one work item for
// its head's builder (packet or discard, so ring slots are freed in order),
// framed by head sweep start and end items. System sweeps live in a table of
// up to two open entries, close oldest first, and go to the encoder as
// records. All times are microseconds of the pillar clock.
`default_nettype none

module assembler #(
    parameter CLOCKS_PER_US = 70
) (
    input  wire         clk,
    input  wire         rst,

    // descriptors from staging
    input  wire         desc0_valid,
    output wire         desc0_ready,
    input  wire [63:0]  desc0_data,
    input  wire [31:0]  desc0_ts,
    input  wire         desc1_valid,
    output wire         desc1_ready,
    input  wire [63:0]  desc1_data,
    input  wire [31:0]  desc1_ts,

    // builder work
    output wire         work0_valid,
    input  wire         work0_ready,
    output wire [1:0]   work0_kind,
    output wire [9:0]   work0_slot,
    output wire [7:0]   work0_count,
    output wire         work0_bank,
    output wire         work1_valid,
    input  wire         work1_ready,
    output wire [1:0]   work1_kind,
    output wire [9:0]   work1_slot,
    output wire [7:0]   work1_count,
    output wire         work1_bank,

    // sweep records to the encoder
    output wire         sweep_valid,
    input  wire         sweep_ready,
    output wire [255:0] sweep_data,

    // parameter bank handshake with the shell
    output reg          open_req,
    input  wire         open_ack,
    input  wire         open_bank,
    input  wire [7:0]   open_commit,

    // register slave
    input  wire         reg_stb,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    input  wire         reg_bank,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,
    output reg          reg_err
);

    localparam [1:0] WORK_PACKET = 2'd0;
    localparam [1:0] WORK_DISCARD = 2'd1;
    localparam [1:0] WORK_START = 2'd2;
    localparam [1:0] WORK_END = 2'd3;

    // timer registers
    reg [31:0] lost_timeout;
    reg [31:0] join_window;
    reg [31:0] min_close_gap;

    always @(posedge clk) begin
        reg_ack <= 1'b0;
        reg_err <= 1'b0;
        reg_rdata <= 32'd0;
        if (rst) begin
            lost_timeout <= 32'd2000;
            join_window <= 32'd51000;
            min_close_gap <= 32'd46000;
        end else if (reg_stb) begin
            reg_ack <= 1'b1;
            case (reg_addr)
                16'h1000: begin
                    if (reg_we) lost_timeout <= reg_wdata;
                    reg_rdata <= lost_timeout;
                end
                16'h1001: begin
                    if (reg_we) join_window <= reg_wdata;
                    reg_rdata <= join_window;
                end
                16'h1002: begin
                    if (reg_we) min_close_gap <= reg_wdata;
                    reg_rdata <= min_close_gap;
                end
                default: reg_err <= 1'b1;
            endcase
        end
    end

    wire unused_reg = reg_bank;

    // microsecond time base
    reg [6:0]  prescale;
    reg [31:0] now;

    always @(posedge clk) begin
        if (rst) begin
            prescale <= 7'd0;
            now <= 32'd0;
        end else if (prescale == CLOCKS_PER_US - 1) begin
            prescale <= 7'd0;
            now <= now + 1'b1;
        end else begin
            prescale <= prescale + 1'b1;
        end
    end

    // work queues, one per head
    reg  [1:0]  work_push;
    reg  [19:0] work_word;
    wire [1:0]  work_room;
    wire [19:0] work_out0;
    wire [19:0] work_out1;
    wire [11:0] work_level0;
    wire [11:0] work_level1;

    // Each queue holds more items than the ring has slots, so a builder that
    // waits never holds the assembler up and arrival times stay exact.
    fifo_bram #(.WIDTH(20), .DEPTH_LOG2(11)) queue0 (
        .clk(clk), .rst(rst),
        .push(work_push[0]), .push_data(work_word),
        .out_valid(work0_valid), .out_ready(work0_ready), .out_data(work_out0),
        .level(work_level0)
    );

    fifo_bram #(.WIDTH(20), .DEPTH_LOG2(11)) queue1 (
        .clk(clk), .rst(rst),
        .push(work_push[1]), .push_data(work_word),
        .out_valid(work1_valid), .out_ready(work1_ready), .out_data(work_out1),
        .level(work_level1)
    );

    // a descriptor may need three items, and pushes land a cycle late
    assign work_room[0] = (work_level0 <= 12'd2040);
    assign work_room[1] = (work_level1 <= 12'd2040);

    assign work0_kind = work_out0[19:18];
    assign work0_bank = work_out0[17];
    assign work0_count = work_out0[17:10];
    assign work0_slot = work_out0[9:0];
    assign work1_kind = work_out1[19:18];
    assign work1_bank = work_out1[17];
    assign work1_count = work_out1[17:10];
    assign work1_slot = work_out1[9:0];

    // head state
    reg        active [0:1];
    reg [15:0] active_number [0:1];
    reg        ended_valid [0:1];
    reg [15:0] ended_number [0:1];
    reg        skip_valid [0:1];
    reg [15:0] skip_number [0:1];
    reg [31:0] last_arrival [0:1];
    reg        head_lost [0:1];
    reg [9:0]  slot [0:1];
    reg [15:0] received [0:1];
    reg [9:0]  highest_index [0:1];
    reg [15:0] discarded [0:1];
    reg        member_of [0:1];

    // system sweep table, entry 0 is the oldest
    reg        entry_valid [0:1];
    reg [15:0] entry_sequence [0:1];
    reg        entry_bank [0:1];
    reg [7:0]  entry_commit [0:1];
    reg [31:0] entry_opened [0:1];
    reg        entry_opener [0:1];
    reg        entry_has [0:1][0:1];
    reg        entry_ended [0:1][0:1];
    reg        entry_lost [0:1][0:1];
    reg [15:0] entry_number [0:1][0:1];
    reg [31:0] entry_stamp [0:1][0:1];
    reg [15:0] entry_missing [0:1][0:1];

    reg [15:0] next_sequence;
    reg        restart_pending;
    reg        closed_before;
    reg [31:0] last_close;

    // record queue to the encoder
    reg          record_push;
    reg  [255:0] record_word;
    wire [2:0]   record_level;

    sync_fifo #(.WIDTH(256), .DEPTH_LOG2(2)) records (
        .clk(clk), .rst(rst),
        .push(record_push), .push_data(record_word),
        .out_valid(sweep_valid), .out_ready(sweep_ready), .out_data(sweep_data),
        .level(record_level)
    );

    // descriptor fields of the head being served
    reg         head;
    /* verilator lint_off UNUSEDSIGNAL */
    // bits 63:35 are reserved
    wire [63:0] desc_data = head ? desc1_data : desc0_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] desc_ts_in = head ? desc1_ts : desc0_ts;

    // The descriptor stays on its port until it is taken, so we copy its
    // fields in S_MATCH and compare them there, a cycle before S_PACKET.
    reg  [31:0] desc_ts;
    reg  [15:0] desc_number;
    reg  [9:0]  desc_index;
    reg  [7:0]  desc_count;
    reg         desc_last;
    reg         match_active;
    reg         match_ended;
    reg         index_higher;

    reg take;
    assign desc0_ready = take & ~head;
    assign desc1_ready = take & head;

    // Timer comparisons are pipelined over two cycles, so they lag their
    // inputs. Every write to a time stamp or timer register restarts the
    // settle count, and no decision that reads a comparison is taken until
    // it runs out; the count also covers the lag of the comparisons on now.
    reg [31:0] entry_age [0:1];
    reg [31:0] gap_since_close;
    reg [31:0] silence [0:1];
    reg        in_window [0:1];
    reg        gap_short;
    reg        silent [0:1];
    reg [1:0]  settle;
    wire       settled = (settle == 2'd0);
    reg        timer_write;

    always @(posedge clk) begin
        entry_age[0] <= now - entry_opened[0];
        entry_age[1] <= now - entry_opened[1];
        gap_since_close <= now - last_close;
        silence[0] <= now - last_arrival[0];
        silence[1] <= now - last_arrival[1];
        in_window[0] <= entry_age[0] < join_window;
        in_window[1] <= entry_age[1] < join_window;
        gap_short <= gap_since_close < min_close_gap;
        silent[0] <= silence[0] >= lost_timeout;
        silent[1] <= silence[1] >= lost_timeout;
    end

    always @(posedge clk) begin
        if (rst || timer_write || (reg_stb && reg_we))
            settle <= 2'd2;
        else if (!settled)
            settle <= settle - 2'd1;
    end

    // head sweep join target for a start on head h
    function join_target_ok;
        input target;
        input for_head;
        begin
            join_target_ok = entry_valid[target] && !entry_has[target][for_head] &&
                             entry_opener[target] != for_head && in_window[target];
        end
    endfunction

    // Join decisions, a cycle ahead
    // S_START reads these registered tests instead of the table, which keeps
    // the table's own enables out of the test's logic. They are always
    // current there, because the head is chosen at least two cycles before,
    // entry_has changes at least three cycles before, and every other input
    // changes only under the settle count that S_START waits for.
    reg join_first;
    reg join_second;

    always @(posedge clk) begin
        join_first <= join_target_ok(1'b0, head);
        join_second <= join_target_ok(1'b1, head);
    end

    localparam [3:0] S_IDLE = 4'd0;
    localparam [3:0] S_PACKET = 4'd1;
    localparam [3:0] S_START = 4'd2;
    localparam [3:0] S_OPEN = 4'd3;
    localparam [3:0] S_OPEN_DONE = 4'd4;
    localparam [3:0] S_JOINED = 4'd5;
    localparam [3:0] S_CLOSE = 4'd6;
    localparam [3:0] S_FORCE = 4'd7;
    localparam [3:0] S_MATCH = 4'd8;

    reg [3:0] state;
    reg       start_pending;

    integer h;
    integer e;

    // retire a head's active sweep into its table entry
    task end_head_sweep;
        input which;
        input by_timeout;
        begin
            active[which] <= 1'b0;
            ended_valid[which] <= 1'b1;
            ended_number[which] <= active_number[which];
            if (by_timeout) head_lost[which] <= 1'b1;
            for (e = 0; e < 2; e = e + 1) begin
                if (entry_valid[e] && entry_has[e][which] && !entry_ended[e][which] &&
                    member_of[which] == e[0]) begin
                    entry_ended[e][which] <= 1'b1;
                    entry_lost[e][which] <= by_timeout;
                    entry_missing[e][which] <= {6'd0, highest_index[which]} + 16'd1 - received[which];
                end
            end
        end
    endtask

    always @(posedge clk) begin
        take <= 1'b0;
        timer_write <= 1'b0;
        work_push[0] <= 1'b0;
        work_push[1] <= 1'b0;
        record_push <= 1'b0;

        // The table's data fields and the heads' sweep numbers take no reset.
        // They are read only behind their valid flags, and a sweep open writes
        // every field of its entry, so only the control state is reset, at the
        // end of this block, and rst stays out of the data fields' enables.
        begin : sweep_control
            case (state)
                S_IDLE: begin
                    // lost heads first, then closes, then descriptors
                    if (!settled || timer_write) begin
                        state <= S_IDLE;
                    end else if (active[0] && silent[0] && work_room[0]) begin
                        end_head_sweep(0, 1'b1);
                        work_word <= {WORK_END, 18'd0};
                        work_push[0] <= 1'b1;
                    end else if (active[1] && silent[1] && work_room[1]) begin
                        end_head_sweep(1, 1'b1);
                        work_word <= {WORK_END, 18'd0};
                        work_push[1] <= 1'b1;
                    end else if (entry_valid[0] && record_level < 3'd3 &&
                                 (!entry_has[0][0] || entry_ended[0][0]) &&
                                 (!entry_has[0][1] || entry_ended[0][1]) &&
                                 ((entry_has[0][0] && entry_has[0][1]) ||
                                  !in_window[0] ||
                                  (entry_has[0][0] ? head_lost[1] : head_lost[0]))) begin
                        state <= S_CLOSE;
                    end else if (take) begin
                        // the last descriptor's beat moves in this cycle
                        state <= S_IDLE;
                    end else if (desc0_valid && work_room[0] && (!desc1_valid || head)) begin
                        head <= 1'b0;
                        state <= S_MATCH;
                    end else if (desc1_valid && work_room[1]) begin
                        head <= 1'b1;
                        state <= S_MATCH;
                    end else if (desc0_valid && work_room[0]) begin
                        head <= 1'b0;
                        state <= S_MATCH;
                    end
                end

                S_MATCH: begin
                    desc_ts <= desc_ts_in;
                    desc_number <= desc_data[15:0];
                    desc_index <= desc_data[25:16];
                    desc_count <= desc_data[33:26];
                    desc_last <= desc_data[34];
                    match_active <= active[head] && desc_data[15:0] == active_number[head];
                    match_ended <= (ended_valid[head] && desc_data[15:0] == ended_number[head]) ||
                                   (skip_valid[head] && desc_data[15:0] == skip_number[head]);
                    index_higher <= desc_data[25:16] > highest_index[head];
                    state <= S_PACKET;
                end

                S_PACKET: begin
                    last_arrival[head] <= now;
                    timer_write <= 1'b1;
                    if (match_active) begin
                        received[head] <= received[head] + 1'b1;
                        if (index_higher) highest_index[head] <= desc_index;
                        work_word <= {WORK_PACKET, desc_count, slot[head]};
                        work_push[head] <= 1'b1;
                        slot[head] <= slot[head] + 1'b1;
                        take <= 1'b1;
                        state <= desc_last ? S_JOINED : S_IDLE;
                    end else if (match_ended) begin
                        discarded[head] <= discarded[head] + 1'b1;
                        work_word <= {WORK_DISCARD, desc_count, slot[head]};
                        work_push[head] <= 1'b1;
                        slot[head] <= slot[head] + 1'b1;
                        take <= 1'b1;
                        state <= S_IDLE;
                    end else begin
                        // another sweep number ends the active sweep
                        if (active[head]) begin
                            end_head_sweep(head, 1'b0);
                            work_word <= {WORK_END, 18'd0};
                            work_push[head] <= 1'b1;
                        end
                        if (desc_index <= 10'd16) begin
                            state <= S_START;
                        end else begin
                            skip_valid[head] <= 1'b1;
                            skip_number[head] <= desc_number;
                            state <= S_MATCH;
                        end
                    end
                end

                S_START: begin
                    // join the oldest open sweep of the other head inside the window
                    if (!settled || timer_write) begin
                        state <= S_START;
                    end else if (join_first) begin
                        entry_has[0][head] <= 1'b1;
                        entry_number[0][head] <= desc_number;
                        entry_stamp[0][head] <= desc_ts;
                        member_of[head] <= 1'b0;
                        work_word <= {WORK_START, entry_bank[0], 17'd0};
                        work_push[head] <= 1'b1;
                        state <= S_OPEN_DONE;
                    end else if (join_second) begin
                        entry_has[1][head] <= 1'b1;
                        entry_number[1][head] <= desc_number;
                        entry_stamp[1][head] <= desc_ts;
                        member_of[head] <= 1'b1;
                        work_word <= {WORK_START, entry_bank[1], 17'd0};
                        work_push[head] <= 1'b1;
                        state <= S_OPEN_DONE;
                    end else if (entry_valid[1]) begin
                        state <= S_FORCE;
                    end else begin
                        open_req <= 1'b1;
                        state <= S_OPEN;
                    end
                end

                S_OPEN: begin
                    if (open_ack && open_req) begin
                        open_req <= 1'b0;
                        e = entry_valid[0] ? 1 : 0;
                        entry_valid[e] <= 1'b1;
                        entry_sequence[e] <= next_sequence;
                        entry_bank[e] <= open_bank;
                        entry_commit[e] <= open_commit;
                        entry_opened[e] <= now;
                        timer_write <= 1'b1;
                        entry_opener[e] <= head;
                        entry_has[e][head] <= 1'b1;
                        entry_has[e][~head] <= 1'b0;
                        entry_ended[e][0] <= 1'b0;
                        entry_ended[e][1] <= 1'b0;
                        entry_lost[e][0] <= 1'b0;
                        entry_lost[e][1] <= 1'b0;
                        entry_number[e][head] <= desc_number;
                        entry_stamp[e][head] <= desc_ts;
                        entry_number[e][~head] <= 16'd0;
                        entry_stamp[e][~head] <= 32'd0;
                        entry_missing[e][0] <= 16'd0;
                        entry_missing[e][1] <= 16'd0;
                        member_of[head] <= e[0];
                        next_sequence <= next_sequence + 1'b1;
                        work_word <= {WORK_START, open_bank, 17'd0};
                        work_push[head] <= 1'b1;
                        state <= S_OPEN_DONE;
                    end
                end

                S_OPEN_DONE: begin
                    // the new head sweep takes the packet that started it
                    if (!open_ack) begin
                        active[head] <= 1'b1;
                        active_number[head] <= desc_number;
                        head_lost[head] <= 1'b0;
                        received[head] <= 16'd0;
                        highest_index[head] <= 10'd0;
                        state <= S_MATCH;
                    end
                end

                S_JOINED: begin
                    // last flag: end after the packet
                    end_head_sweep(head, 1'b0);
                    work_word <= {WORK_END, 18'd0};
                    work_push[head] <= 1'b1;
                    state <= S_IDLE;
                end

                S_FORCE: begin
                    // a third sweep would open: close the oldest now
                    for (h = 0; h < 2; h = h + 1) begin
                        if (entry_has[0][h] && !entry_ended[0][h] && member_of[h] == 1'b0 && active[h]) begin
                            active[h] <= 1'b0;
                            ended_valid[h] <= 1'b1;
                            ended_number[h] <= active_number[h];
                            entry_ended[0][h] <= 1'b1;
                            entry_missing[0][h] <= {6'd0, highest_index[h]} + 16'd1 - received[h];
                            work_word <= {WORK_END, 18'd0};
                            work_push[h] <= 1'b1;
                        end
                    end
                    if (record_level < 3'd3) state <= S_CLOSE;
                end

                S_CLOSE: if (settled && !timer_write) begin
                    timer_write <= 1'b1;
                    record_word <= 256'd0;
                    record_word[15:0] <= entry_sequence[0];
                    record_word[16] <= entry_bank[0];
                    record_word[24:17] <= entry_commit[0];
                    record_word[25] <= entry_has[0][0];
                    record_word[26] <= entry_has[0][1];
                    record_word[27] <= entry_has[0][0] & entry_lost[0][0];
                    record_word[28] <= entry_has[0][1] & entry_lost[0][1];
                    record_word[29] <= closed_before && gap_short &&
                                       (!entry_has[0][0] || entry_lost[0][0]) &&
                                       (!entry_has[0][1] || entry_lost[0][1]);
                    record_word[45:30] <= entry_number[0][0];
                    record_word[61:46] <= entry_number[0][1];
                    record_word[93:62] <= entry_stamp[0][0];
                    record_word[125:94] <= entry_stamp[0][1];
                    record_word[141:126] <= entry_missing[0][0];
                    record_word[157:142] <= entry_missing[0][1];
                    record_word[173:158] <= entry_has[0][0] ? discarded[0] : 16'd0;
                    record_word[189:174] <= entry_has[0][1] ? discarded[1] : 16'd0;
                    record_word[205:190] <= {15'd0, restart_pending};
                    record_push <= 1'b1;
                    restart_pending <= 1'b0;
                    closed_before <= 1'b1;
                    last_close <= now;
                    if (entry_has[0][0]) discarded[0] <= 16'd0;
                    if (entry_has[0][1]) discarded[1] <= 16'd0;

                    // shift the table
                    entry_valid[0] <= entry_valid[1];
                    entry_sequence[0] <= entry_sequence[1];
                    entry_bank[0] <= entry_bank[1];
                    entry_commit[0] <= entry_commit[1];
                    entry_opened[0] <= entry_opened[1];
                    entry_opener[0] <= entry_opener[1];
                    entry_valid[1] <= 1'b0;
                    for (h = 0; h < 2; h = h + 1) begin
                        entry_has[0][h] <= entry_has[1][h];
                        entry_ended[0][h] <= entry_ended[1][h];
                        entry_lost[0][h] <= entry_lost[1][h];
                        entry_number[0][h] <= entry_number[1][h];
                        entry_stamp[0][h] <= entry_stamp[1][h];
                        entry_missing[0][h] <= entry_missing[1][h];
                        entry_has[1][h] <= 1'b0;
                        if (member_of[h] == 1'b1) member_of[h] <= 1'b0;
                    end

                    // a forced close resumes the start that caused it
                    state <= start_pending ? S_START : S_IDLE;
                end

                default: state <= S_IDLE;
            endcase
        end

        if (rst) begin
            take <= 1'b0;
            timer_write <= 1'b0;
            work_push[0] <= 1'b0;
            work_push[1] <= 1'b0;
            record_push <= 1'b0;
            state <= S_IDLE;
            head <= 1'b0;
            open_req <= 1'b0;
            next_sequence <= 16'd0;
            restart_pending <= 1'b1;
            closed_before <= 1'b0;
            last_close <= 32'd0;
            for (h = 0; h < 2; h = h + 1) begin
                active[h] <= 1'b0;
                ended_valid[h] <= 1'b0;
                skip_valid[h] <= 1'b0;
                head_lost[h] <= 1'b0;
                slot[h] <= 10'd0;
                received[h] <= 16'd0;
                highest_index[h] <= 10'd0;
                discarded[h] <= 16'd0;
                member_of[h] <= 1'b0;
                entry_valid[h] <= 1'b0;
                for (e = 0; e < 2; e = e + 1) begin
                    entry_has[h][e] <= 1'b0;
                    entry_ended[h][e] <= 1'b0;
                    entry_lost[h][e] <= 1'b0;
                end
            end
        end
    end

`ifndef SYNTHESIS
    // The join tests must not have changed since they were registered. The
    // window comparison is left out, because it follows the clock by design.
    reg [1:0] join_static;

    always @(posedge clk) begin
        join_static[0] <= entry_valid[0] && !entry_has[0][head] && entry_opener[0] != head;
        join_static[1] <= entry_valid[1] && !entry_has[1][head] && entry_opener[1] != head;
        if (!rst && state == S_START && settled && !timer_write &&
            (join_static[0] != (entry_valid[0] && !entry_has[0][head] && entry_opener[0] != head) ||
             join_static[1] != (entry_valid[1] && !entry_has[1][head] && entry_opener[1] != head)))
            $error("assembler: join decision taken from a stale test");
    end
`endif

    // S_CLOSE reached from S_FORCE continues with the pending start
    always @(posedge clk) begin
        if (rst)
            start_pending <= 1'b0;
        else if (state == S_FORCE)
            start_pending <= 1'b1;
        else if (state == S_START || state == S_IDLE)
            start_pending <= 1'b0;
    end

endmodule

`default_nettype wire
