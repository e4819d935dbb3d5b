// Head packet staging into the SDRAM rings.
// Each datagram from a head is checked on its 16-byte header, given the next
// free slot of that head's ring and written there with one request on port 0.
// Its descriptor waits in a small queue until the write is acknowledged and
// then crosses into the pillar domain. Freed slots come back the same way, and
// a pillar reset seen here empties both rings and discards what is in flight.
`default_nettype none

module staging (
    input  wire        sys_clk,
    input  wire        sys_rst,
    input  wire        pillar_clk,
    input  wire        pillar_rst,

    input  wire        head0_valid,
    output wire        head0_ready,
    input  wire [31:0] head0_data,
    input  wire        head0_last,
    input  wire [10:0] head0_len,
    input  wire        head1_valid,
    output wire        head1_ready,
    input  wire [31:0] head1_data,
    input  wire        head1_last,
    input  wire [10:0] head1_len,
    output reg  [1:0]  head_drop,

    output wire        p0_req_valid,
    input  wire        p0_req_ready,
    output wire        p0_req_write,
    output reg  [23:0] p0_req_addr,
    output reg  [8:0]  p0_req_len,
    output wire        p0_wdata_valid,
    input  wire        p0_wdata_ready,
    output wire [31:0] p0_wdata,
    input  wire        p0_wack,

    output wire        desc0_valid,
    input  wire        desc0_ready,
    output wire [63:0] desc0_data,
    output wire [31:0] desc0_ts,
    output wire        desc1_valid,
    input  wire        desc1_ready,
    output wire [63:0] desc1_data,
    output wire [31:0] desc1_ts,
    input  wire        slot_free0,
    input  wire        slot_free1
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_HEADER = 3'd1;
    localparam [2:0] STATE_CHECK  = 3'd2;
    localparam [2:0] STATE_DATA   = 3'd3;
    localparam [2:0] STATE_SKIP   = 3'd4;
    localparam [2:0] STATE_DECIDE = 3'd5;

    // pillar reset as seen from sys
    wire pillar_held;

    cdc_sync #(.WIDTH(1)) pillar_reset_sync (.clk(sys_clk), .d(pillar_rst), .q(pillar_held));

    // Local reset copies. The sys reset input only reaches the head ready
    // flip-flops and these copies. Every group is reset from its own
    // registered copy, a cycle later, so that no single net spans the head
    // side, the queues, the rings, the crossings and the SDRAM port. The
    // pillar level is registered once more for each user in the same way.
    // Every copy changes in the same cycle. Yosys merges equal flip-flops
    // unless their process carries the keep attribute.
    /* verilator lint_off PROCASSINIT */
    reg skid_rst = 1'b1;
    reg intake_rst = 1'b1;
    reg queue_rst = 1'b1;
    reg ring_clear = 1'b1;
    reg free_rst = 1'b1;
    reg desc0_rst = 1'b1;
    reg desc1_rst = 1'b1;
    /* verilator lint_on PROCASSINIT */
    reg pillar_held_intake;
    reg pillar_held_queue;

    (* keep *)
    always @(posedge sys_clk) begin
        skid_rst <= sys_rst;
        intake_rst <= sys_rst;
        queue_rst <= sys_rst;
        ring_clear <= sys_rst | pillar_held;
        free_rst <= sys_rst;
        desc0_rst <= sys_rst;
        desc1_rst <= sys_rst;
        pillar_held_intake <= pillar_held;
        pillar_held_queue <= pillar_held;
    end

    // selected head stream
    reg  [2:0]  state;
    reg         head;
    reg         prefer;
    reg  [1:0]  header_word;
    reg         saw_last;

    // Each head stream enters through a two-word skid register, so the
    // ready to the receive buffer comes from a flip-flop and the intake sees
    // registered words. This keeps the SDRAM port's ready and the receive
    // buffer's valid and reset from meeting in one combinational path.
    // The length travels with every word.
    //
    // The ready flip-flop carries no reset term at its output. It falls in
    // the second cycle of a sys reset and rises in the second cycle after
    // it. The receive buffer is reset in the same cycle as this unit and
    // offers nothing meanwhile, so no word passes in the first reset cycle.
    wire [43:0] head_word [0:1];
    reg  [43:0] held_word [0:1];
    reg  [43:0] spare_word [0:1];
    reg  [1:0]  held_valid;
    reg  [1:0]  spare_valid;
    reg  [1:0]  head_open;
    integer     h;
    wire [1:0]  head_valid = {head1_valid, head0_valid};
    wire [1:0]  head_accept = head_valid & head_open;
    wire [1:0]  head_take;

    assign head_word[0] = {head0_len, head0_last, head0_data};
    assign head_word[1] = {head1_len, head1_last, head1_data};
    assign head0_ready = head_open[0];
    assign head1_ready = head_open[1];

    // head ready, the inverse of the next spare flag
    always @(posedge sys_clk)
        for (h = 0; h < 2; h = h + 1)
            head_open[h] <= !sys_rst && (head_take[h] ||
                                         !(spare_valid[h] || (held_valid[h] && head_accept[h])));

    always @(posedge sys_clk) begin
        for (h = 0; h < 2; h = h + 1) begin
            if (!spare_valid[h])
                spare_word[h] <= head_word[h];
            if (head_take[h] || !held_valid[h])
                held_word[h] <= spare_valid[h] ? spare_word[h] : head_word[h];

            if (skid_rst) begin
                held_valid[h] <= 1'b0;
                spare_valid[h] <= 1'b0;
            end else begin
                if (head_take[h] || !held_valid[h])
                    held_valid[h] <= spare_valid[h] | head_accept[h];
                if (head_take[h])
                    spare_valid[h] <= 1'b0;
                else if (held_valid[h] && head_accept[h])
                    spare_valid[h] <= 1'b1;
            end
        end
    end

    wire [43:0] in_word = held_word[head];
    wire [31:0] in_data = in_word[31:0];
    wire        in_last = in_word[32];
    wire [10:0] in_len = in_word[43:33];

    reg  [8:0]  words_left;
    reg         words_more;
    reg         zero_fill;

    // The intake takes a head word in HEADER and SKIP, and in DATA while
    // head words are still wanted and the write skid takes data. Both
    // conditions are kept per head in flags updated with the state, so that
    // the write skid's ready reaches a head skid enable through one LUT.
    reg  [1:0]  pass_head;
    reg  [1:0]  data_head;
    reg         padding;
    reg         last_word;
    wire        write_ready;

    assign head_take = held_valid & (pass_head | (data_head & {2{write_ready}}));

    wire [1:0] held_last = {held_word[1][32], held_word[0][32]};
    wire       pass_beat = |(held_valid & pass_head);
    wire       data_beat = |(held_valid & data_head) & write_ready;
    wire       data_end = |(held_valid & data_head & held_last) & write_ready;

    // SDRAM port 0. The request valid comes from an intake register alone.
    // It can stay up for the first two cycles of a sys reset, which is
    // harmless because the port's own reset copy is asserted in the same
    // cycle as this unit's input and the port takes nothing while it is in
    // reset.
    reg request_valid;

    assign p0_req_valid = request_valid;
    assign p0_req_write = 1'b1;

    // write data through an output skid, so the port sees flip-flops only
    wire        write_valid = padding || |(held_valid & data_head);
    wire [31:0] write_word = zero_fill ? 32'd0 : in_data;

    port_skid #(.WIDTH(32)) write_skid (
        .clk(sys_clk),
        .rst(intake_rst),
        .in_valid(write_valid),
        .in_ready(write_ready),
        .in_data(write_word),
        .out_valid(p0_wdata_valid),
        .out_ready(p0_wdata_ready),
        .out_data(p0_wdata)
    );

    // header fields
    reg [15:0] magic_version;
    reg        last_flag;
    reg [15:0] sweep;
    reg [15:0] index;
    reg [15:0] count;
    reg [10:0] length;
    reg [31:0] timestamp;

    // rings: slot counters with a wrap bit
    reg  [10:0] ring_head [0:1];
    reg  [10:0] ring_tail [0:1];
    reg  [1:0]  ring_full;

    // descriptor queues, one per head, in request order
    reg  [66:0] queue0 [0:7];
    reg  [66:0] queue1 [0:7];
    reg  [3:0]  queue_write [0:1];
    reg  [3:0]  queue_ack [0:1];
    reg  [3:0]  queue_read [0:1];
    reg  [7:0]  stale [0:1];
    wire [3:0]  queued0 = queue_write[0] - queue_read[0];
    wire [3:0]  queued1 = queue_write[1] - queue_read[1];
    reg  [1:0]  queue_full;

    // Fill flags are registered. Each lags by a cycle, which is safe because
    // the intake takes at least four cycles from one allocation to the next.
    always @(posedge sys_clk) begin
        ring_full[0] <= (ring_head[0] == {~ring_tail[0][10], ring_tail[0][9:0]});
        ring_full[1] <= (ring_head[1] == {~ring_tail[1][10], ring_tail[1][9:0]});
        queue_full <= {queued1 == 4'd8, queued0 == 4'd8};
    end

    // The verdict selects the fill flags with its own copy of head, a cycle
    // late, so that it stays beside the verdict instead of following head's
    // wide fan-out. head changes only when the intake leaves IDLE, at least
    // four cycles before CHECK, so the copy equals head in CHECK and DECIDE.
    reg head_verdict;
    (* keep *)
    always @(posedge sys_clk)
        head_verdict <= head;

    wire ring_full_verdict = head_verdict ? ring_full[1] : ring_full[0];
    wire room_verdict = head_verdict ? !ring_full[1] && !queue_full[1] : !ring_full[0] && !queue_full[0];

    // head of each write acknowledgement, in request order
    reg  [15:0] ack_order;
    reg  [4:0]  order_write;
    reg  [4:0]  order_read;

    // header check, one register for all fields
    reg  well_formed;

    // The timestamp word always comes between the last checked field and the check.
    always @(posedge sys_clk)
        well_formed <= (magic_version == 16'h014C) && (index[15:10] == 6'd0) &&
                       (count != 16'd0) && (count <= 16'd128) &&
                       (length == {count[7:0], 3'd0} + 11'd16);

    // The request takes the slot from a registered copy, so that the ring
    // counters stay beside their adders instead of following the request
    // address towards port 0. head and both ring heads are steady from the
    // cycle before DECIDE, where the copy is read, and a ring clear clears
    // the copy with them.
    wire [9:0] slot = head ? ring_head[1][9:0] : ring_head[0][9:0];
    reg  [9:0] slot_request;

    always @(posedge sys_clk)
        slot_request <= ring_clear ? 10'd0 : slot;
    reg        refuse;
    reg        accept;
    reg        push_strobe;
    reg  [1:0] intake_drop;

    // intake
    always @(posedge sys_clk) begin
        intake_drop <= 2'b00;

        if (intake_rst) begin
            state <= STATE_IDLE;
            head <= 1'b0;
            prefer <= 1'b0;
            request_valid <= 1'b0;
            words_left <= 9'd0;
            words_more <= 1'b0;
            zero_fill <= 1'b0;
            pass_head <= 2'b00;
            data_head <= 2'b00;
            padding <= 1'b0;
            last_word <= 1'b0;
            push_strobe <= 1'b0;
        end else begin
            if (request_valid && p0_req_ready)
                request_valid <= 1'b0;

            // accept in DECIDE, decoded a cycle early
            push_strobe <= (state == STATE_CHECK) && well_formed && room_verdict && !pillar_held_intake;

            case (state)
                STATE_IDLE: begin
                    header_word <= 2'd0;
                    saw_last <= 1'b0;
                    zero_fill <= 1'b0;
                    if (held_valid[0] && (!held_valid[1] || !prefer)) begin
                        head <= 1'b0;
                        prefer <= 1'b1;
                        pass_head <= 2'b01;
                        state <= STATE_HEADER;
                    end else if (held_valid[1]) begin
                        head <= 1'b1;
                        prefer <= 1'b0;
                        pass_head <= 2'b10;
                        state <= STATE_HEADER;
                    end
                end

                STATE_HEADER: begin
                    if (pass_beat) begin
                        header_word <= header_word + 2'd1;
                        saw_last <= in_last;
                        if (in_last && header_word != 2'd3) begin
                            intake_drop[head] <= 1'b1;
                            pass_head <= 2'b00;
                            state <= STATE_IDLE;
                        end else if (header_word == 2'd3) begin
                            pass_head <= 2'b00;
                            state <= STATE_CHECK;
                        end
                    end
                end

                // The verdict is registered and acted on in the next cycle. A full
                // descriptor queue holds the packet back rather than dropping it.
                STATE_CHECK:
                    state <= STATE_DECIDE;

                STATE_DECIDE: begin
                    if (accept) begin
                        request_valid <= 1'b1;
                        words_left <= {count[7:0], 1'b0};
                        words_more <= 1'b1;
                        last_word <= 1'b0;
                        data_head[head] <= 1'b1;
                        state <= STATE_DATA;
                    end else if (refuse) begin
                        intake_drop[head] <= 1'b1;
                        pass_head[head] <= !saw_last;
                        state <= saw_last ? STATE_IDLE : STATE_SKIP;
                    end else begin
                        state <= STATE_CHECK;
                    end
                end

                // A stream that ends early is padded with zeros, so the request
                // still gets every word it asked for. The state leaves DATA
                // only once the request flag has cleared, which keeps the
                // port's request ready off the state.
                STATE_DATA: begin
                    if (write_valid && write_ready) begin
                        words_left <= words_left - 9'd1;
                        words_more <= !last_word;
                        last_word <= (words_left == 9'd2);
                    end
                    if (data_end)
                        saw_last <= 1'b1;
                    if (data_end && !last_word) begin
                        zero_fill <= 1'b1;
                        padding <= 1'b1;
                    end
                    if (data_end || (data_beat && last_word))
                        data_head <= 2'b00;
                    if (padding && write_ready && last_word)
                        padding <= 1'b0;
                    if (!words_more && !request_valid) begin
                        pass_head[head] <= !saw_last;
                        state <= saw_last ? STATE_IDLE : STATE_SKIP;
                    end
                end

                default: begin
                    if (pass_beat && in_last) begin
                        pass_head <= 2'b00;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // registered decodes against the state
`ifndef SYNTHESIS
    wire [1:0] head_select = {head, !head};
    wire       passing = (state == STATE_HEADER) || (state == STATE_SKIP);
    wire       data_open = (state == STATE_DATA) && words_more && !zero_fill;

    always @(posedge sys_clk)
        if (!intake_rst && (pass_head != (head_select & {2{passing}}) ||
                            data_head != (head_select & {2{data_open}}) ||
                            (data_open && last_word != (words_left == 9'd1)) ||
                            padding != ((state == STATE_DATA) && words_more && zero_fill) ||
                            push_strobe != ((state == STATE_DECIDE) && accept)))
            $error("staging: registered ready decode differs from the state");

    // the verdict's copy of head equals head wherever it is read
    always @(posedge sys_clk)
        if (!intake_rst && (state == STATE_CHECK || state == STATE_DECIDE) && head_verdict != head)
            $error("staging: the verdict's copy of head differs from head");

    // the request's copy of the slot equals the slot where it is read
    always @(posedge sys_clk)
        if (!intake_rst && state == STATE_DECIDE && slot_request != slot)
            $error("staging: the request's copy of the slot differs from the slot");
`endif

    // Header fields, the verdict and the request are datapath and stay out of
    // the reset. A header word is loaded in every cycle that its state is
    // waiting, not only on the beat, because the last load before the state
    // moves on is the beat itself. This keeps the reset and the handshake off
    // the enables of these registers.
    always @(posedge sys_clk) begin
        if (state == STATE_HEADER)
            case (header_word)
                2'd0: {last_flag, magic_version} <= {in_data[24], in_data[15:0]};
                2'd1: {index, sweep} <= in_data;
                2'd2: {length, count} <= {in_len, in_data[15:0]};
                default: timestamp <= in_data;
            endcase

        if (state == STATE_CHECK) begin
            refuse <= !well_formed || ring_full_verdict || pillar_held_intake;
            accept <= well_formed && room_verdict && !pillar_held_intake;
        end

        // no request is outstanding while the intake decides
        if (state == STATE_DECIDE) begin
            p0_req_addr <= {5'd0, head, slot_request, 8'd0};
            p0_req_len <= {count[7:0], 1'b0};
        end
    end

    // descriptor queues and acknowledgements
    wire        push_entry = push_strobe;
    wire [66:0] new_entry = {timestamp, last_flag, count[7:0], index[9:0], sweep};
    reg  [7:0]  pushed [0:1];

    // Acknowledgements are matched to their head one cycle after they arrive,
    // into one strobe per head.
    reg  [1:0]  acked;

    wire        fifo0_ready;
    wire        fifo1_ready;
    wire [66:0] entry0 = queue0[queue_read[0][2:0]];
    wire [66:0] entry1 = queue1[queue_read[1][2:0]];
    wire        ready0 = (queue_read[0] != queue_ack[0]);
    wire        ready1 = (queue_read[1] != queue_ack[1]);
    wire        stale0 = stale[0][queue_read[0][2:0]];
    wire        stale1 = stale[1][queue_read[1][2:0]];

    // Each head looks at its queue head in one cycle and acts on it in the
    // next, with the output register filled only while empty. The peak rate
    // is one descriptor per three cycles, far above one per packet.
    reg  [1:0]  look;
    reg  [1:0]  seen_ready;
    reg  [1:0]  seen_stale;
    reg  [66:0] out_entry0;
    reg  [66:0] out_entry1;
    reg  [1:0]  out_valid;

    // A stale entry is dropped only when intake is not dropping on the same
    // head in this cycle, so every drop keeps its own pulse.
    wire discard0 = look[0] && seen_ready[0] && seen_stale[0] && !intake_drop[0];
    wire discard1 = look[1] && seen_ready[1] && seen_stale[1] && !intake_drop[1];
    wire load0 = look[0] && seen_ready[0] && !seen_stale[0];
    wire load1 = look[1] && seen_ready[1] && !seen_stale[1];

    always @(posedge sys_clk) begin
        if (!look[0] && !out_valid[0]) begin
            seen_ready[0] <= ready0;
            seen_stale[0] <= stale0;
            out_entry0 <= entry0;
        end
        if (!look[1] && !out_valid[1]) begin
            seen_ready[1] <= ready1;
            seen_stale[1] <= stale1;
            out_entry1 <= entry1;
        end

        // a descriptor not yet across when pillar resets is lost with the crossing
        if (queue_rst) begin
            look <= 2'b00;
            out_valid <= 2'b00;
        end else begin
            look[0] <= !look[0] && !out_valid[0];
            look[1] <= !look[1] && !out_valid[1];
            if (pillar_held_queue)
                out_valid <= 2'b00;
            else begin
                if (load0)
                    out_valid[0] <= 1'b1;
                else if (fifo0_ready)
                    out_valid[0] <= 1'b0;
                if (load1)
                    out_valid[1] <= 1'b1;
                else if (fifo1_ready)
                    out_valid[1] <= 1'b0;
            end
        end
    end

    always @(posedge sys_clk) begin
        if (push_entry && !head)
            queue0[queue_write[0][2:0]] <= new_entry;
        if (push_entry && head)
            queue1[queue_write[1][2:0]] <= new_entry;
    end

    always @(posedge sys_clk) begin
        head_drop <= intake_drop | {discard1, discard0};

        if (queue_rst) begin
            queue_write[0] <= 4'd0;
            queue_write[1] <= 4'd0;
            queue_ack[0] <= 4'd0;
            queue_ack[1] <= 4'd0;
            queue_read[0] <= 4'd0;
            queue_read[1] <= 4'd0;
            stale[0] <= 8'd0;
            stale[1] <= 8'd0;
            order_write <= 5'd0;
            order_read <= 5'd0;
            acked <= 2'b00;
            head_drop <= 2'b00;
            pushed[0] <= 8'd0;
            pushed[1] <= 8'd0;
        end else begin
            // The stale bit of a new entry is cleared a cycle late, from a
            // registered one-hot mask, which is harmless because its
            // acknowledgement cannot come that soon.
            pushed[0] <= (push_entry && !head) ? 8'd1 << queue_write[0][2:0] : 8'd0;
            pushed[1] <= (push_entry && head) ? 8'd1 << queue_write[1][2:0] : 8'd0;
            stale[0] <= stale[0] & ~pushed[0];
            stale[1] <= stale[1] & ~pushed[1];

            if (push_entry) begin
                queue_write[head] <= queue_write[head] + 4'd1;
                ack_order[order_write[3:0]] <= head;
                order_write <= order_write + 5'd1;
            end

            acked[0] <= p0_wack && order_read != order_write && !ack_order[order_read[3:0]];
            acked[1] <= p0_wack && order_read != order_write && ack_order[order_read[3:0]];
            if (p0_wack && order_read != order_write)
                order_read <= order_read + 5'd1;
            if (acked[0])
                queue_ack[0] <= queue_ack[0] + 4'd1;
            if (acked[1])
                queue_ack[1] <= queue_ack[1] + 4'd1;

            if (load0 || discard0)
                queue_read[0] <= queue_read[0] + 4'd1;
            if (load1 || discard1)
                queue_read[1] <= queue_read[1] + 4'd1;

            // everything queued before a pillar reset is discarded
            if (pillar_held_queue) begin
                stale[0] <= 8'hFF;
                stale[1] <= 8'hFF;
            end
        end
    end

    // freed slots from the pillar domain
    wire       free_valid;
    wire [1:0] free_bits;

    always @(posedge sys_clk) begin
        if (ring_clear) begin
            ring_head[0] <= 11'd0;
            ring_head[1] <= 11'd0;
            ring_tail[0] <= 11'd0;
            ring_tail[1] <= 11'd0;
        end else begin
            if (push_entry)
                ring_head[head] <= ring_head[head] + 11'd1;
            if (free_valid && free_bits[0] && ring_tail[0] != ring_head[0])
                ring_tail[0] <= ring_tail[0] + 11'd1;
            if (free_valid && free_bits[1] && ring_tail[1] != ring_head[1])
                ring_tail[1] <= ring_tail[1] + 11'd1;
        end
    end

    // Slot frees are counted in the pillar domain and sent over one per head
    // per FIFO entry, so none is lost while the FIFO is briefly busy.
    reg  [10:0] free_count0;
    reg  [10:0] free_count1;
    wire        free_push_ready;
    wire        free_push = (free_count0 != 11'd0) || (free_count1 != 11'd0);
    wire [1:0]  free_push_bits = {free_count1 != 11'd0, free_count0 != 11'd0};
    wire        free_taken = free_push & free_push_ready;

    always @(posedge pillar_clk) begin
        if (pillar_rst) begin
            free_count0 <= 11'd0;
            free_count1 <= 11'd0;
        end else begin
            free_count0 <= free_count0 + {10'd0, slot_free0} - {10'd0, free_taken & free_push_bits[0]};
            free_count1 <= free_count1 + {10'd0, slot_free1} - {10'd0, free_taken & free_push_bits[1]};
        end
    end

    cdc_fifo #(.WIDTH(2), .DEPTH_LOG2(3)) free_crossing (
        .wr_clk(pillar_clk), .wr_rst(pillar_rst),
        .wr_valid(free_push), .wr_ready(free_push_ready), .wr_data(free_push_bits),
        .rd_clk(sys_clk), .rd_rst(free_rst),
        .rd_valid(free_valid), .rd_ready(1'b1), .rd_data(free_bits)
    );

    // descriptors into the pillar domain
    wire [66:0] out0;
    wire [66:0] out1;

    cdc_fifo #(.WIDTH(67), .DEPTH_LOG2(4)) desc0_crossing (
        .wr_clk(sys_clk), .wr_rst(desc0_rst),
        .wr_valid(out_valid[0]), .wr_ready(fifo0_ready), .wr_data(out_entry0),
        .rd_clk(pillar_clk), .rd_rst(pillar_rst),
        .rd_valid(desc0_valid), .rd_ready(desc0_ready), .rd_data(out0)
    );

    cdc_fifo #(.WIDTH(67), .DEPTH_LOG2(4)) desc1_crossing (
        .wr_clk(sys_clk), .wr_rst(desc1_rst),
        .wr_valid(out_valid[1]), .wr_ready(fifo1_ready), .wr_data(out_entry1),
        .rd_clk(pillar_clk), .rd_rst(pillar_rst),
        .rd_valid(desc1_valid), .rd_ready(desc1_ready), .rd_data(out1)
    );

    assign desc0_data = {29'd0, out0[34:0]};
    assign desc0_ts = out0[66:35];
    assign desc1_data = {29'd0, out1[34:0]};
    assign desc1_ts = out1[66:35];

endmodule

`default_nettype wire
