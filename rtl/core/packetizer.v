// Output packetizer: turns the convolution's byte stream into the sweep's
// header packet, 1,032-byte data packets and a trailer. Each data packet is
// collected whole in one half of a block RAM before it is sent, so a reset
// of conv can never leave a packet half sent. When conv is reset in mid-sweep
// the partial packet is dropped and the sweep ends with an aborted trailer.
`default_nettype none

module packetizer (
    input  wire         sys_clk,
    input  wire         sys_rst,
    input  wire         conv_clk,
    input  wire         conv_rst,

    // from the convolution (conv)
    input  wire         hdr_valid,
    output wire         hdr_ready,
    input  wire [512:0] hdr_data,
    input  wire         px_valid,
    output wire         px_ready,
    input  wire [31:0]  px_data,
    input  wire         px_end,

    // to the shell (sys)
    output wire         out_valid,
    input  wire         out_ready,
    output wire [31:0]  out_data,
    output wire         out_last,
    output wire [10:0]  out_len,
    output reg          sweep_done,
    output reg          sweep_done_bank
);

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_HEADER  = 3'd1;
    localparam [2:0] ST_WAIT    = 3'd2;
    localparam [2:0] ST_DATA    = 3'd3;
    localparam [2:0] ST_TRAILER = 3'd4;
    localparam [2:0] ST_START   = 3'd5;
    localparam [2:0] ST_ADVANCE = 3'd6;
    localparam [2:0] ST_COPY    = 3'd7;

    // The pixel crossing's read side takes its own copy of the sys reset, a
    // cycle late, so the reset net stays off the read address. The fill
    // enable is low in that cycle, because the state is already idle.
    /* verilator lint_off PROCASSINIT */
    reg pixel_rst = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always @(posedge sys_clk)
        pixel_rst <= sys_rst;

    // crossings
    wire         header_valid;
    wire [512:0] header_word;
    wire         pixel_valid;
    wire [32:0]  pixel_word;
    wire         pixel_take;
    wire         conv_down;
    reg  [2:0]   state;

    cdc_handshake #(.WIDTH(513)) header_cross (
        .src_clk(conv_clk),
        .src_rst(conv_rst),
        .src_valid(hdr_valid),
        .src_ready(hdr_ready),
        .src_data(hdr_data),
        .dst_clk(sys_clk),
        .dst_rst(sys_rst),
        .dst_valid(header_valid),
        .dst_ready((state == ST_IDLE) & ~conv_down),
        .dst_data(header_word)
    );

    cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) pixel_cross (
        .wr_clk(conv_clk),
        .wr_rst(conv_rst),
        .wr_valid(px_valid),
        .wr_ready(px_ready),
        .wr_data({px_end, px_data}),
        .rd_clk(sys_clk),
        .rd_rst(pixel_rst),
        .rd_valid(pixel_valid),
        .rd_ready(pixel_take),
        .rd_data(pixel_word)
    );

    cdc_sync #(.WIDTH(1)) conv_reset_sync (.clk(sys_clk), .d(conv_rst), .q(conv_down));

    // sweep state
    wire [511:0] header;
    reg [15:0]  sweep_sequence;
    reg [15:0]  positions;
    reg         bank;
    reg         header_load;
    reg         in_header;
    reg         end_seen;
    reg         abort;
    reg         conv_reset_seen;
    reg [31:0]  packets_sent;
    reg [15:0]  row;
    reg [15:0]  position;
    reg         row_end;

    // packet buffers
    reg        fill_buffer;
    reg [7:0]  fill_count;
    reg [1:0]  full;
    reg        send_buffer;
    wire [8:0] buffer_read_address;
    wire [31:0] staged_ram;

    // The fill enable is a cycle late on the state, an abort and a conv
    // reset, which costs at most one word that is dropped anyway. The end
    // mark stops the fill at once, because the enable already takes in the
    // pop of the end mark in the cycle before. A full buffer is seen a
    // cycle late too, which is safe because the half being filled only
    // turns full when the fill moves on to the other half, and the fill
    // pauses for the cycle after each such move. The pause costs one cycle
    // in 256 words.
    //
    // The enable has two kept copies, one for the crossing's read pointer
    // and one for the buffer write and the fill counters, so that neither
    // load waits on a route across both. The last word of a half is marked
    // by a flag per half set with the write before it, so that the full
    // flags take the turn from a flip-flop instead of a count compare.
    reg  fill_enable;
    reg  take_enable;
    reg  [1:0] turn_armed;
    wire filling = (state == ST_COPY) | (state == ST_HEADER) | (state == ST_WAIT) | (state == ST_DATA) | (state == ST_ADVANCE);
    wire fill_pop = fill_enable & pixel_valid;
    wire buffer_write = fill_pop & ~pixel_word[32];
    wire [1:0] turn_write = turn_armed & {2{buffer_write}};
    wire buffer_turn = |turn_write;
    wire end_next = end_seen | (fill_pop & pixel_word[32]);
    wire enable_next = filling & ~end_next & ~abort & ~conv_down & ~buffer_turn & ~full[fill_buffer];
    assign pixel_take = take_enable;

    (* keep *)
    always @(posedge sys_clk) begin
        fill_enable <= enable_next;
        take_enable <= enable_next;
    end

`ifndef SYNTHESIS
    always @(posedge sys_clk)
        if (!sys_rst && buffer_write && full[fill_buffer])
            $error("packetizer: pixel word written into a full buffer half");

    always @(posedge sys_clk)
        if (!sys_rst && turn_armed != ({fill_buffer, !fill_buffer} & {2{fill_count == 8'd255}}))
            $error("packetizer: last-word flag differs from the fill count");
`endif

    wire [8:0] buffer_write_address = {fill_buffer, fill_count};

    // A read takes two cycles, through the block RAM's output register. The
    // filler and the sender never work on the same half, so no read meets a
    // write.
    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : buffer_cell
            wire [15:0] data_in = pixel_word[16 * half +: 16];
            /* verilator lint_off UNUSEDSIGNAL */ // bits 8 and 17 stay low
            wire [17:0] data_out;
            /* verilator lint_on UNUSEDSIGNAL */

            assign staged_ram[16 * half +: 16] = {data_out[16:9], data_out[7:0]};

            /* verilator lint_off PINCONNECTEMPTY */
            block_ram #(
                .WIDTH_A   (18),
                .WIDTH_B   (18),
                .REGMODE_A ("NOREG"),
                .REGMODE_B ("OUTREG")
            ) ram (
                .a_clk           (sys_clk),
                .a_clock_enable  (1'b1),
                .a_output_enable (1'b1),
                .a_reset         (1'b0),
                .a_write_enable  (buffer_write),
                .a_byte_enable   (2'b11),
                .a_address       ({1'b0, buffer_write_address}),
                .a_write_data    ({1'b0, data_in[15:8], 1'b0, data_in[7:0]}),
                .a_read_data     (),

                .b_clk           (sys_clk),
                .b_clock_enable  (1'b1),
                .b_output_enable (1'b1),
                .b_reset         (1'b0),
                .b_write_enable  (1'b0),
                .b_byte_enable   (2'b00),
                .b_address       ({1'b0, buffer_read_address}),
                .b_write_data    (18'd0),
                .b_read_data     (data_out)
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // Words are fetched ahead into a small queue, so the RAM address never
    // depends on the ready input.
    reg [43:0] queue [0:3];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  queue_count;
    reg        queue_nonempty;

    reg        pending;
    reg        pending_from_ram;
    reg        pending_from_header;
    reg [31:0] pending_header;
    reg        pick_header;
    reg        pick_first;
    reg        pick_second;
    reg        pick_count;
    reg        pick_trailer;
    reg        pending_last;
    reg [10:0] pending_len;
    reg [8:0]  issue_index;
    reg        at_first;
    reg        at_second;
    reg        final_word;
    reg        staged;
    reg        staged_from_ram;
    reg [31:0] staged_word;
    reg        staged_last;
    reg [10:0] staged_len;
    reg        trailer_status;

    // Words issued and not yet passed to the output skid, kept as one count so that the issue
    // decision is a single gate on the state and its top bit.
    reg  [2:0] in_flight;

    wire issue = ((state == ST_HEADER) | (state == ST_DATA) | (state == ST_TRAILER)) & ~in_flight[2];
    wire queue_ready;
    wire pop = queue_nonempty & queue_ready;

    assign buffer_read_address = {send_buffer, issue_index[7:0] - 8'd2};

    wire [2:0] queue_count_next = queue_count + {2'd0, staged} - {2'd0, pop};

    // Output register. Every output to the shell comes from a flip-flop, and
    // the shell's ready reaches only this skid, never the queue's pointers.
    // The queue is popped against the skid's registered ready, so the four
    // words in flight still keep one word a cycle going.
    port_skid #(.WIDTH(44)) output_skid (
        .clk(sys_clk),
        .rst(sys_rst),
        .in_valid(queue_nonempty),
        .in_ready(queue_ready),
        .in_data(queue[read_pointer]),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data({out_len, out_last, out_data})
    );

    // The header is copied in ST_COPY, two cycles after it is taken, so the
    // load enable is a plain copy of header_load and no handshake or reset
    // term reaches it. The handshake holds its word far longer than that.
    // The copy then shifts down a word a cycle after each header issue,
    // which saves a 16-way mux. An issue that follows another takes the
    // second word, because the first one's shift has not happened yet. The
    // fields used later are kept apart.
    //
    // Each header word has its own load, shift and change flip-flops, kept,
    // so that no single flip-flop drives all 512 enables and the word's
    // enable needs no LUT. Yosys merges equal bits of one register even in a
    // kept process, hence a block per word.
    wire [511:0] header_shifted = {32'd0, header[511:32]};
    wire         shift_next = in_header & ~in_flight[2];
    genvar word;
    generate
        for (word = 0; word < 16; word = word + 1) begin : header_copy
            reg        load;
            reg        change;
            reg [31:0] value;
            wire [31:0] above = header_shifted[32 * word +: 32];

            // The shift ignores sys_rst. A stray shift in reset is harmless,
            // because every packet loads the copy afresh.
            (* keep *)
            always @(posedge sys_clk) begin
                load <= header_load;
                change <= header_load | shift_next;
            end

            always @(posedge sys_clk)
                if (change)
                    value <= load ? header_word[32 * word +: 32] : above;

            assign header[32 * word +: 32] = value;
        end
    endgenerate

    always @(posedge sys_clk) begin
        if (header_load) begin
            sweep_sequence <= header_word[31:16];
            positions <= header_word[79:64];
            bank <= header_word[512];
        end
    end

    // The issued word's fields are worked out in every cycle and only count
    // in a cycle that issues, so they need no enable. The word is chosen in
    // two steps. The issue cycle registers which field it takes, and the
    // next cycle picks it with an AND-OR. The sequence, position, row,
    // packet count and trailer status only change in states that issue
    // nothing, or a cycle later, so they still hold the issue's values.
    always @(posedge sys_clk) begin
        pending_last <= final_word;
        pending_from_ram <= (state == ST_DATA) && !at_first && !at_second;
        pending_header <= pending_from_header ? header[63:32] : header[31:0];
        pick_header <= (state == ST_HEADER);
        pick_first <= (state == ST_DATA) && at_first;
        pick_second <= (state == ST_DATA) && at_second;
        pick_count <= (state != ST_HEADER) && (state != ST_DATA) && final_word;
        pick_trailer <= (state != ST_HEADER) && (state != ST_DATA) && !final_word;
        case (state)
            ST_HEADER: pending_len <= 11'd64;
            ST_DATA:   pending_len <= 11'd1032;
            default:   pending_len <= 11'd8;
        endcase
    end

    always @(posedge sys_clk) begin
        staged_from_ram <= pending_from_ram;
        staged_last <= pending_last;
        staged_len <= pending_len;
        staged_word <= ({32{pick_header}} & pending_header) |
                       ({32{pick_first}} & {sweep_sequence, 8'h00, 8'h02}) |
                       ({32{pick_second}} & {position, row}) |
                       ({32{pick_count}} & packets_sent) |
                       ({32{pick_trailer}} & {sweep_sequence, 7'd0, trailer_status, 8'h03});
    end

    // position moves once a packet, so the row end is settled long before use
    always @(posedge sys_clk)
        row_end <= position + 16'd32 >= positions;

    always @(posedge sys_clk) begin
        sweep_done <= 1'b0;

        if (sys_rst) begin
            state <= ST_IDLE;
            pending <= 1'b0;
            pending_from_header <= 1'b0;
            staged <= 1'b0;
            in_flight <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queue_count <= 3'd0;
            queue_nonempty <= 1'b0;
            full <= 2'b00;
            fill_buffer <= 1'b0;
            fill_count <= 8'd0;
            turn_armed <= 2'b00;
            send_buffer <= 1'b0;
            end_seen <= 1'b0;
            abort <= 1'b0;
            conv_reset_seen <= 1'b0;
            sweep_done_bank <= 1'b0;
            header_load <= 1'b0;
            in_header <= 1'b0;
        end else begin
            // fill
            if (fill_pop) begin
                if (pixel_word[32]) begin
                    end_seen <= 1'b1;
                    fill_count <= 8'd0;
                    turn_armed <= 2'b00;
                end else begin
                    fill_count <= fill_count + 8'd1;
                    turn_armed <= {fill_buffer, !fill_buffer} & {2{fill_count == 8'd254}};
                    if (buffer_turn)
                        fill_buffer <= ~fill_buffer;
                end
            end
            full <= full | turn_write;

            // conv reset in mid-sweep
            if (conv_down & (state != ST_IDLE)) begin
                conv_reset_seen <= 1'b1;
                if (filling & ~end_seen)
                    abort <= 1'b1;
            end

            pending <= issue;
            in_flight <= in_flight + {2'd0, issue} - {2'd0, pop};
            pending_from_header <= 1'b0;
            header_load <= 1'b0;

            case (state)
                ST_IDLE: begin
                    if (header_valid & ~conv_down) begin
                        header_load <= 1'b1;
                        state <= ST_START;
                    end
                end

                ST_START: begin
                    full <= 2'b00;
                    fill_buffer <= 1'b0;
                    fill_count <= 8'd0;
                    turn_armed <= 2'b00;
                    send_buffer <= 1'b0;
                    end_seen <= 1'b0;
                    abort <= 1'b0;
                    conv_reset_seen <= 1'b0;
                    packets_sent <= 32'd0;
                    row <= 16'd0;
                    position <= 16'd0;
                    issue_index <= 9'd0;
                    at_first <= 1'b1;
                    at_second <= 1'b0;
                    final_word <= 1'b0;
                    state <= ST_COPY;
                end

                ST_COPY: begin
                    in_header <= 1'b1;
                    state <= ST_HEADER;
                end

                ST_HEADER: begin
                    if (issue) begin
                        pending_from_header <= 1'b1;
                        issue_index <= issue_index + 9'd1;
                        at_first <= 1'b0;
                        at_second <= at_first;
                        final_word <= issue_index[3:0] == 4'd14;
                        if (final_word) begin
                            in_header <= 1'b0;
                            state <= ST_WAIT;
                        end
                    end
                end

                // Once the sweep's bytes have all arrived the remaining
                // packets are still sent, even if conv is reset meanwhile.
                ST_WAIT: begin
                    issue_index <= 9'd0;
                    at_first <= 1'b1;
                    at_second <= 1'b0;
                    final_word <= 1'b0;
                    if (full[send_buffer] & ~abort) begin
                        state <= ST_DATA;
                    end else if (end_seen & ~full[send_buffer]) begin
                        trailer_status <= 1'b0;
                        state <= ST_TRAILER;
                    end else if (abort) begin
                        trailer_status <= 1'b1;
                        full <= 2'b00;
                        state <= ST_TRAILER;
                    end
                end

                ST_DATA: begin
                    if (issue) begin
                        final_word <= issue_index == 9'd256;
                        issue_index <= issue_index + 9'd1;
                        at_first <= 1'b0;
                        at_second <= at_first;
                        if (final_word)
                            state <= ST_ADVANCE;
                    end
                end

                // The packet's counters move in a state of their own, so
                // their enables come from the state alone.
                ST_ADVANCE: begin
                    full[send_buffer] <= 1'b0;
                    send_buffer <= ~send_buffer;
                    packets_sent <= packets_sent + 32'd1;
                    if (row_end) begin
                        position <= 16'd0;
                        row <= row + 16'd1;
                    end else begin
                        position <= position + 16'd32;
                    end
                    state <= ST_WAIT;
                end

                // A sweep that conv lost is no longer counted in sys, so it
                // raises no sweep_done.
                ST_TRAILER: begin
                    if (issue) begin
                        final_word <= 1'b1;
                        issue_index <= issue_index + 9'd1;
                        at_first <= 1'b0;
                        at_second <= at_first;
                        if (final_word) begin
                            sweep_done <= ~trailer_status & ~conv_reset_seen & ~conv_down;
                            sweep_done_bank <= bank;
                            state <= ST_IDLE;
                        end
                    end
                end

                default: state <= ST_IDLE;
            endcase

            staged <= pending;

            // queue
            if (staged) begin
                queue[write_pointer] <= {staged_len, staged_last,
                    staged_from_ram ? staged_ram : staged_word};
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            queue_count <= queue_count_next;
            queue_nonempty <= queue_count_next != 3'd0;
        end
    end

endmodule

`default_nettype wire
