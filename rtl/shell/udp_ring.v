// Word ring in block RAM with a prefetching read side
`default_nettype none

module udp_ring #(
    parameter WIDTH = 32,
    parameter ADDR_BITS = 10
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 wr_en,
    input  wire [ADDR_BITS-1:0] wr_addr,
    input  wire [WIDTH-1:0]     wr_data,

    input  wire [ADDR_BITS:0]   commit,
    output reg  [ADDR_BITS:0]   rd_ptr,

    output wire                 q_valid,
    input  wire                 q_ready,
    output wire [WIDTH-1:0]     q_data
);

    // Reads only ever touch committed words, so no write can collide with them.
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1 << ADDR_BITS) - 1];
    reg [WIDTH-1:0] read_word;
    reg [WIDTH-1:0] read_stage;

    // The write is registered once more before the RAM. That is safe because
    // a word is read at the earliest two cycles after it is committed.
    reg                 write_en;
    reg [ADDR_BITS-1:0] write_addr;
    reg [WIDTH-1:0]     write_data;

    always @(posedge clk) begin
        write_en <= wr_en & ~rst;
        write_addr <= wr_addr;
        write_data <= wr_data;
        if (write_en)
            mem[write_addr] <= write_data;
    end

    // Block RAM output goes straight into a flip-flop, because the RAM has
    // no output register here and its clock-to-output takes most of a cycle.
    // Issue is decided from registered flags only, for the same reason.
    reg [WIDTH-1:0]   queue [0:3];
    reg [1:0]         queue_head;
    reg [1:0]         queue_tail;
    reg [2:0]         in_flight;
    reg [2:0]         queue_count;
    reg               read_pending;
    reg               stage_pending;
    reg [ADDR_BITS:0] rd_ptr_plus1;
    reg               has_more;
    reg               queue_nonempty;

    wire issue = has_more && (in_flight != 3'd4);
    wire pop = q_valid & q_ready;

    always @(posedge clk) begin
        if (issue)
            read_word <= mem[rd_ptr[ADDR_BITS-1:0]];
        read_stage <= read_word;
    end

    always @(posedge clk) begin
        if (rst) begin
            rd_ptr <= {(ADDR_BITS + 1){1'b0}};
            rd_ptr_plus1 <= {{ADDR_BITS{1'b0}}, 1'b1};
            has_more <= 1'b0;
            read_pending <= 1'b0;
            stage_pending <= 1'b0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            in_flight <= 3'd0;
            queue_count <= 3'd0;
            queue_nonempty <= 1'b0;
        end else begin
            has_more <= issue ? (commit != rd_ptr_plus1) : (commit != rd_ptr);
            read_pending <= issue;
            stage_pending <= read_pending;
            if (issue) begin
                rd_ptr <= rd_ptr_plus1;
                rd_ptr_plus1 <= rd_ptr_plus1 + 1'b1;
            end
            if (stage_pending) begin
                queue[queue_tail] <= read_stage;
                queue_tail <= queue_tail + 2'd1;
            end
            if (pop)
                queue_head <= queue_head + 2'd1;
            in_flight <= in_flight + {2'd0, issue} - {2'd0, pop};
            queue_count <= queue_count + {2'd0, stage_pending} - {2'd0, pop};
            queue_nonempty <= (queue_count + {2'd0, stage_pending} - {2'd0, pop}) != 3'd0;
        end
    end

    assign q_valid = queue_nonempty;
    assign q_data = queue[queue_head];

endmodule

`default_nettype wire
