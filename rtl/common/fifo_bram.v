// Single-clock FIFO in block RAM with a push strobe and a stream output.
// The RAM read is registered, so a word takes two cycles from the RAM to
// the output register; that is enough for the slow consumers it serves.
`default_nettype none

module fifo_bram #(
    parameter WIDTH = 20,
    parameter DEPTH_LOG2 = 11
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                push,
    input  wire [WIDTH-1:0]    push_data,
    output reg                 out_valid,
    input  wire                out_ready,
    output reg  [WIDTH-1:0]    out_data,
    output reg  [DEPTH_LOG2:0] level
);

    reg [WIDTH-1:0]      storage [0:(1 << DEPTH_LOG2)-1];
    reg [WIDTH-1:0]      read_word;
    reg [DEPTH_LOG2-1:0] write_index;
    reg [DEPTH_LOG2-1:0] read_index;
    reg [DEPTH_LOG2:0]   stored;
    reg                  reading;

    wire pop = out_valid & out_ready;
    wire fetch = (stored != 0) & ~reading & (~out_valid | pop);

    always @(posedge clk) begin
        if (push)
            storage[write_index] <= push_data;
        if (fetch)
            read_word <= storage[read_index];
    end

    always @(posedge clk) begin
        if (rst) begin
            write_index <= {DEPTH_LOG2{1'b0}};
            read_index <= {DEPTH_LOG2{1'b0}};
            stored <= {(DEPTH_LOG2 + 1){1'b0}};
            level <= {(DEPTH_LOG2 + 1){1'b0}};
            reading <= 1'b0;
            out_valid <= 1'b0;
            out_data <= {WIDTH{1'b0}};
        end else begin
            if (push)
                write_index <= write_index + 1'b1;
            if (fetch)
                read_index <= read_index + 1'b1;
            stored <= stored + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, fetch};
            level <= level + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};
            reading <= fetch;
            if (reading) begin
                out_data <= read_word;
                out_valid <= 1'b1;
            end else if (pop) begin
                out_valid <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && push && level == (1 << DEPTH_LOG2))
            $error("fifo_bram: push into a full FIFO");
    end
`endif

endmodule

`default_nettype wire
