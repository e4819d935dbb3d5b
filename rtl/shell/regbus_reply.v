// Reply datagram builder for the register bus
`default_nettype none

module regbus_reply (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    output reg         busy,

    input  wire [7:0]  opcode,
    input  wire [7:0]  tag,
    input  wire [15:0] count,
    input  wire [31:0] base,
    input  wire [7:0]  status,
    input  wire [7:0]  fail_index,
    input  wire [8:0]  data_words,
    input  wire [8:0]  words_valid,

    output wire [7:0]  ram_address,
    input  wire [31:0] ram_data,

    output wire        reply_valid,
    input  wire        reply_ready,
    output wire [31:0] reply_data,
    output wire        reply_last,
    output reg  [10:0] reply_len
);

    localparam [1:0] KIND_WORD = 2'd0;
    localparam [1:0] KIND_RAM  = 2'd1;
    localparam [1:0] KIND_ZERO = 2'd2;

    // Words are fetched ahead into a small queue, so the RAM address never
    // depends on the ready input. RAM data arrives two cycles after its
    // address, in step with the staged word.
    reg [32:0] queue [0:3];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  queue_count;
    reg        queue_nonempty;

    reg        issuing;
    reg [9:0]  issue_index;
    reg [9:0]  words_left;
    reg        final_word;
    reg [2:0]  header_step;
    reg [8:0]  ram_words_left;
    reg        ram_words_done;
    reg        pending;
    reg [1:0]  pending_kind;
    reg        pending_last;
    reg [31:0] pending_word;
    reg        staged;
    reg [1:0]  staged_kind;
    reg        staged_last;
    reg [31:0] staged_word;

    wire [7:0] data_index = issue_index[7:0] - 8'd3;
    // Words issued and not yet popped, kept as one count so that the issue
    // decision is a single gate.
    reg  [2:0] in_flight;

    wire       issue = issuing & ~in_flight[2];
    wire       pop = reply_valid & reply_ready;

    assign ram_address = data_index;
    assign reply_valid = queue_nonempty;
    assign reply_data = queue[read_pointer][31:0];
    assign reply_last = queue[read_pointer][32];

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            issuing <= 1'b0;
            pending <= 1'b0;
            staged <= 1'b0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queue_count <= 3'd0;
            queue_nonempty <= 1'b0;
            in_flight <= 3'd0;
            reply_len <= 11'd12;
        end else begin
            if (start) begin
                busy <= 1'b1;
                issuing <= 1'b1;
                issue_index <= 10'd0;
                words_left <= {1'b0, data_words} + 10'd3;
                final_word <= 1'b0;
                header_step <= 3'b001;
                ram_words_left <= words_valid;
                ram_words_done <= words_valid == 9'd0;
                reply_len <= 11'd12 + {data_words, 2'b00};
            end

            // issue
            pending <= issue;
            if (issue) begin
                pending_last <= final_word;
                issue_index <= issue_index + 10'd1;
                words_left <= words_left - 10'd1;
                final_word <= words_left == 10'd2;
                header_step <= {header_step[1:0], 1'b0};
                if (final_word)
                    issuing <= 1'b0;
                pending_kind <= KIND_WORD;
                if (header_step[0])
                    pending_word <= {count, tag, opcode | 8'h80};
                else if (header_step[1])
                    pending_word <= base;
                else if (header_step[2])
                    pending_word <= {16'd0, fail_index, status};
                else begin
                    pending_word <= 32'd0;
                    pending_kind <= ram_words_done ? KIND_ZERO : KIND_RAM;
                    if (~ram_words_done) begin
                        ram_words_left <= ram_words_left - 9'd1;
                        ram_words_done <= ram_words_left == 9'd1;
                    end
                end
            end

            staged <= pending;
            staged_kind <= pending_kind;
            staged_last <= pending_last;
            staged_word <= pending_word;

            // queue
            if (staged) begin
                queue[write_pointer] <= {staged_last,
                    (staged_kind == KIND_RAM) ? ram_data : staged_word};
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
                if (reply_last)
                    busy <= 1'b0;
            end
            queue_count <= queue_count + {2'd0, staged} - {2'd0, pop};
            queue_nonempty <= (queue_count + {2'd0, staged} - {2'd0, pop}) != 3'd0;
            in_flight <= in_flight + {2'd0, issue} - {2'd0, pop};
        end
    end

endmodule

`default_nettype wire
