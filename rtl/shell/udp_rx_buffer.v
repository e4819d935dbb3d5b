// Receive frame store in the sys domain.
// Records from the receive MAC are written into a word ring as they come,
// behind four reserved header words, and the frame is committed only when
// its end record says it is good. A dropped frame just rewinds the write
// pointer. The read side replays committed frames as a stream.
`default_nettype none

module udp_rx_buffer (
    input  wire        clk,
    input  wire        rst,
    input  wire        accept_rst,

    input  wire        rec_valid,
    output wire        rec_ready,
    input  wire [34:0] rec_data,

    output wire        rx_valid,
    input  wire        rx_ready,
    output wire [31:0] rx_data,
    output wire        rx_last,
    output reg  [10:0] rx_len,
    output reg  [47:0] rx_src_mac,
    output reg  [31:0] rx_src_ip,
    output reg  [15:0] rx_src_port,

    output reg         rx_good,
    output reg         rx_error,
    output reg         rx_overflow,

    output reg         arp_seen,
    output reg  [47:0] arp_mac,
    output reg  [31:0] arp_ip
);

    localparam [2:0] TAG_DATA  = 3'd0;
    localparam [2:0] TAG_START = 3'd1;
    localparam [2:0] TAG_INFO0 = 3'd2;
    localparam [2:0] TAG_INFO1 = 3'd3;
    localparam [2:0] TAG_INFO2 = 3'd4;
    localparam [2:0] TAG_END   = 3'd5;

    localparam [1:0] VERDICT_GOOD     = 2'd0;
    localparam [1:0] VERDICT_ARP      = 2'd1;
    localparam [1:0] VERDICT_ERROR    = 2'd2;
    localparam [1:0] VERDICT_OVERFLOW = 2'd3;

    localparam AW = 10;

    // The record ready has a reset copy of its own next to the crossing,
    // because the store's reset is spread over the whole ring.
    assign rec_ready = ~accept_rst;

    // records are registered once on arrival, with the tag and verdict decoded
    reg        take;
    reg [31:0] value;
    reg        is_data;
    reg        is_start;
    reg        is_info0;
    reg        is_info1;
    reg        is_info2;
    reg        is_end;
    reg [3:0]  end_verdict;
    reg        end_good;
    reg        end_arp;

    wire rec_end = rec_data[34:32] == TAG_END;

    always @(posedge clk) begin
        take <= rec_valid & rec_ready;
        end_good <= rec_valid & rec_ready & rec_end & (rec_data[31:30] == VERDICT_GOOD);
        end_arp <= rec_valid & rec_ready & rec_end & (rec_data[31:30] == VERDICT_ARP);
        value <= rec_data[31:0];
        is_data <= (rec_data[34:32] == TAG_DATA);
        is_start <= (rec_data[34:32] == TAG_START);
        is_info0 <= (rec_data[34:32] == TAG_INFO0);
        is_info1 <= (rec_data[34:32] == TAG_INFO1);
        is_info2 <= (rec_data[34:32] == TAG_INFO2);
        is_end <= rec_end;
        end_verdict[VERDICT_GOOD] <= (rec_data[31:30] == VERDICT_GOOD);
        end_verdict[VERDICT_ARP] <= (rec_data[31:30] == VERDICT_ARP);
        end_verdict[VERDICT_ERROR] <= (rec_data[31:30] == VERDICT_ERROR);
        end_verdict[VERDICT_OVERFLOW] <= (rec_data[31:30] == VERDICT_OVERFLOW);
    end

    // write side
    reg  [AW:0] write_ptr;
    reg  [AW:0] commit;
    reg         open;
    reg         overflow;
    reg  [2:0]  info_seen;
    reg         frame_complete;
    reg  [31:0] info0;
    reg  [31:0] info1;
    reg  [15:0] info2;
    wire [AW:0] read_ptr;

    // Fill flags are registered, so they lag one write and keep one word spare.
    // They use a registered copy of the read pointer, whose extra lag only
    // frees words a cycle later, because the pointer comes from the far side
    // of the ring.
    reg  [AW:0] read_ptr_seen;
    wire [AW:0] used = write_ptr - read_ptr_seen;
    /* verilator lint_off UNUSEDSIGNAL */ // the room limit needs bits 10:2
    wire [AW:0] committed_used = commit - read_ptr_seen;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        read_ptr_seen <= read_ptr;
    reg         full;
    reg         header_room;

    // 1,023 or more used, and 1,019 or fewer, decoded from the bits so that
    // no compare chain follows the subtraction
    always @(posedge clk) begin
        full <= used[10] | (&used[9:0]);
        header_room <= ~(committed_used[10] | (&committed_used[9:2]));
    end

    // The header words go to the four reserved slots in arrival order.
    reg  [AW-1:0] header_addr;
    wire          writing = take && open && !overflow;
    wire          ram_we = writing && ((is_data && !full) || is_info0 || is_info1 || is_info2 || is_end);
    wire [AW-1:0] ram_addr = is_data ? write_ptr[AW-1:0] : header_addr;

    // The end record's header word carries the payload's beat count next to
    // its length, so the read side loads the count without an adder.
    wire [8:0]  end_beats = (value[10:0] == 11'd0) ? 9'd1 : value[10:2] + {8'd0, value[1:0] != 2'd0};
    wire [31:0] ram_data = is_end ? {12'd0, end_beats, value[10:0]} : value;

    always @(posedge clk) begin
        rx_good <= 1'b0;
        rx_error <= 1'b0;
        rx_overflow <= 1'b0;
        arp_seen <= 1'b0;

        if (rst) begin
            write_ptr <= {(AW + 1){1'b0}};
            open <= 1'b0;
            overflow <= 1'b0;
            info_seen <= 3'd0;
        end else if (take) begin
            // a start inside an open frame abandons it
            if (is_start) begin
                open <= 1'b1;
                overflow <= !header_room;
                info_seen <= 3'd0;
                header_addr <= commit[AW-1:0];
                write_ptr <= commit + 11'd4;
            end

            if (is_data && open && !overflow) begin
                if (full)
                    overflow <= 1'b1;
                else
                    write_ptr <= write_ptr + 11'd1;
            end

            if (is_info0 || is_info1 || is_info2)
                header_addr <= header_addr + 10'd1;
            if (is_info0)
                info_seen[0] <= 1'b1;
            if (is_info1)
                info_seen[1] <= 1'b1;
            if (is_info2)
                info_seen[2] <= 1'b1;

            if (is_end) begin
                open <= 1'b0;
                info_seen <= 3'd0;
                if (end_verdict[VERDICT_GOOD] && frame_complete)
                    rx_good <= 1'b1;
                if (end_verdict[VERDICT_GOOD] && open && (overflow || info_seen != 3'b111))
                    rx_overflow <= 1'b1;
                if (end_verdict[VERDICT_OVERFLOW] && open)
                    rx_overflow <= 1'b1;
                if (end_verdict[VERDICT_ERROR])
                    rx_error <= 1'b1;
                if (end_verdict[VERDICT_ARP])
                    arp_seen <= (info_seen == 3'b111);
            end
        end

        if (rst)
            commit <= {(AW + 1){1'b0}};
        else if (end_good & frame_complete)
            commit <= write_ptr;
    end

    // A frame can commit once it is open, has not overflowed and has all three
    // info records. The flag is kept with its own next-state rules, so that
    // the commit enable is one gate on the end record's strobe.
    always @(posedge clk) begin
        if (rst)
            frame_complete <= 1'b0;
        else if (take) begin
            if (is_start | is_end | (is_data & full))
                frame_complete <= 1'b0;
            if (is_info0 | is_info1 | is_info2)
                frame_complete <= open & !overflow &
                    ((info_seen | {is_info2, is_info1, is_info0}) == 3'b111);
        end
    end

    // header fields, no reset
    always @(posedge clk) begin
        if (take & is_info0)
            info0 <= value;
        if (take & is_info1)
            info1 <= value;
        if (take & is_info2)
            info2 <= value[15:0];
        if (end_arp) begin
            arp_ip <= info0;
            arp_mac <= {info2, info1};
        end
    end

    // read side
    wire        q_valid;
    wire        q_ready;
    wire [31:0] q_data;

    udp_ring #(.WIDTH(32), .ADDR_BITS(AW)) ring (
        .clk(clk), .rst(rst),
        .wr_en(ram_we), .wr_addr(ram_addr), .wr_data(ram_data),
        .commit(commit), .rd_ptr(read_ptr),
        .q_valid(q_valid), .q_ready(q_ready), .q_data(q_data)
    );

    reg [2:0] header_index;
    reg [8:0] beats_left;

    wire in_payload = header_index[2];

    assign q_ready = in_payload ? rx_ready : 1'b1;
    assign rx_valid = in_payload & q_valid & ~rst;
    assign rx_data = q_data;
    assign rx_last = (beats_left == 9'd1);

    // The header words are loaded whenever the queue offers them, so their
    // enables depend neither on the reset nor on the consumer's ready.
    always @(posedge clk) begin
        if (q_valid)
            case (header_index)
                3'd0: rx_src_ip <= q_data;
                3'd1: rx_src_mac[31:0] <= q_data;
                3'd2: {rx_src_port, rx_src_mac[47:32]} <= q_data;
                3'd3: rx_len <= q_data[10:0];
                default: ;
            endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            header_index <= 3'd0;
            beats_left <= 9'd0;
        end else if (q_valid && q_ready) begin
            case (header_index)
                3'd0, 3'd1, 3'd2: ;
                3'd3: beats_left <= q_data[19:11];
                default: beats_left <= beats_left - 9'd1;
            endcase
            if (!in_payload)
                header_index <= header_index + 3'd1;
            else if (beats_left == 9'd1)
                header_index <= 3'd0;
        end
    end

endmodule

`default_nettype wire
