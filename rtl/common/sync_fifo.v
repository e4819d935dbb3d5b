// Single-clock FIFO with a push strobe and a registered-head stream output
`default_nettype none

module sync_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    output wire                  out_valid,
    input  wire                  out_ready,
    output wire [WIDTH-1:0]      out_data,
    output reg  [DEPTH_LOG2:0]   level
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]      storage [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] write_index;
    reg [DEPTH_LOG2-1:0] read_index;

    wire pop = out_valid & out_ready;

    assign out_valid = (level != 0);
    assign out_data = storage[read_index];

    always @(posedge clk) begin
        if (push)
            storage[write_index] <= push_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_index <= {DEPTH_LOG2{1'b0}};
            read_index <= {DEPTH_LOG2{1'b0}};
            level <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (push)
                write_index <= write_index + 1'b1;
            if (pop)
                read_index <= read_index + 1'b1;
            level <= level + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && push && !pop && level == DEPTH)
            $error("sync_fifo: push into a full FIFO");
    end
`endif

endmodule

`default_nettype wire
