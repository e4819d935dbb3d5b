// Show-ahead FIFO whose storage reads through a register, so it can map to block RAM
`default_nettype none

module encoder_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    output reg                   out_valid,
    input  wire                  out_ready,
    output reg  [WIDTH-1:0]      out_data,
    output wire [DEPTH_LOG2+1:0] level
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]      storage [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] write_index;
    reg [DEPTH_LOG2-1:0] read_index;
    reg [DEPTH_LOG2:0]   stored;

    wire pop = out_valid & out_ready;
    wire fetch = (stored != 0) & (~out_valid | pop);

    assign level = {1'b0, stored} + {{(DEPTH_LOG2 + 1){1'b0}}, out_valid};

    always @(posedge clk) begin
        if (push)
            storage[write_index] <= push_data;
        if (fetch)
            out_data <= storage[read_index];
    end

    always @(posedge clk) begin
        if (rst) begin
            write_index <= {DEPTH_LOG2{1'b0}};
            read_index <= {DEPTH_LOG2{1'b0}};
            stored <= {(DEPTH_LOG2 + 1){1'b0}};
            out_valid <= 1'b0;
        end else begin
            if (push)
                write_index <= write_index + 1'b1;
            if (fetch)
                read_index <= read_index + 1'b1;
            stored <= stored + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, fetch};
            if (fetch)
                out_valid <= 1'b1;
            else if (pop)
                out_valid <= 1'b0;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && push && stored == DEPTH)
            $error("encoder_fifo: push into a full FIFO");
        if (!rst && out_ready && !out_valid)
            $error("encoder_fifo: pop from an empty FIFO");
    end
`endif

endmodule

`default_nettype wire
