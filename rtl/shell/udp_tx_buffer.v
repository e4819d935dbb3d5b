// Transmit datagram store: each packet is written whole before it is sent
`default_nettype none

module udp_tx_buffer (
    input  wire        clk,
    input  wire        rst,

    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [31:0] tx_data,
    input  wire        tx_last,
    input  wire [10:0] tx_len,
    input  wire [47:0] tx_dst_mac,
    input  wire [31:0] tx_dst_ip,
    input  wire [15:0] tx_dst_port,
    input  wire [15:0] tx_src_port,

    output wire        q_valid,
    input  wire        q_ready,
    output wire [35:0] q_data
);

    localparam AW = 9;

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_HEADER1 = 3'd1;
    localparam [2:0] STATE_HEADER2 = 3'd2;
    localparam [2:0] STATE_PAYLOAD = 3'd3;
    localparam [2:0] STATE_CLOSE   = 3'd4;

    reg  [2:0]    state;
    reg  [AW:0]   write_ptr;
    reg  [AW-1:0] packet_base;
    reg  [AW:0]   commit;
    reg  [8:0]    beats;
    reg  [15:0]   src_port;
    reg  [10:0]   length;
    wire [AW:0]   read_ptr;

    // Fill flags are registered, so they lag one write and keep one word spare.
    // A packet must fit in the ring whole (508 payload words), which every
    // payload up to 1,472 bytes does. A longer one would stall the port.
    wire [AW:0] used = write_ptr - read_ptr;
    reg         full;
    reg         room;

    // The limits are decoded from the bits, because Yosys would build a
    // second carry chain for each compare behind the subtraction.
    always @(posedge clk) begin
        full <= used[9] | (&used[8:0]);
        room <= ~(used[9] | ((&used[8:3]) & (used[2] | (used[1] & used[0]))));
    end

    // The ready leaves the reset out so that it stays one gate on flip-flops.
    // A beat taken in the first cycle of a reset is dropped with the rest of
    // its packet, because the ring's write is gated by the reset.
    assign tx_ready = (state == STATE_PAYLOAD) && !full;

    wire beat = tx_valid & tx_ready;

    // Header word 3 carries the beat count, so it is written after the last beat.
    reg          ram_we;
    reg [AW-1:0] ram_addr;
    reg [35:0]   ram_data;

    always @* begin
        ram_we = 1'b0;
        ram_addr = write_ptr[AW-1:0];
        ram_data = {4'd0, tx_data};
        case (state)
            STATE_IDLE: begin
                ram_we = tx_valid && room;
                ram_data = {4'd0, tx_dst_ip};
            end
            STATE_HEADER1: begin
                ram_we = 1'b1;
                ram_data = {4'd0, tx_dst_mac[31:0]};
            end
            STATE_HEADER2: begin
                ram_we = 1'b1;
                ram_data = {4'd0, tx_dst_port, tx_dst_mac[47:32]};
            end
            STATE_PAYLOAD: ram_we = beat;
            STATE_CLOSE: begin
                ram_we = 1'b1;
                ram_addr = packet_base + 9'd3;
                ram_data = {beats, src_port, length};
            end
            default: ;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            write_ptr <= {(AW + 1){1'b0}};
            packet_base <= {AW{1'b0}};
            commit <= {(AW + 1){1'b0}};
            beats <= 9'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (tx_valid && room) begin
                        packet_base <= write_ptr[AW-1:0];
                        write_ptr <= write_ptr + 10'd1;
                        beats <= 9'd0;
                        src_port <= tx_src_port;
                        length <= tx_len;
                        state <= STATE_HEADER1;
                    end
                end
                STATE_HEADER1: begin
                    write_ptr <= write_ptr + 10'd1;
                    state <= STATE_HEADER2;
                end
                STATE_HEADER2: begin
                    write_ptr <= write_ptr + 10'd2;
                    state <= STATE_PAYLOAD;
                end
                STATE_PAYLOAD: begin
                    if (beat) begin
                        write_ptr <= write_ptr + 10'd1;
                        beats <= beats + 9'd1;
                        if (tx_last)
                            state <= STATE_CLOSE;
                    end
                end
                default: begin
                    commit <= write_ptr;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    udp_ring #(.WIDTH(36), .ADDR_BITS(AW)) ring (
        .clk(clk), .rst(rst),
        .wr_en(ram_we), .wr_addr(ram_addr), .wr_data(ram_data),
        .commit(commit), .rd_ptr(read_ptr),
        .q_valid(q_valid), .q_ready(q_ready), .q_data(q_data)
    );

endmodule

`default_nettype wire
