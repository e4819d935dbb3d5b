`default_nettype none

// Synchronous FIFO with a registered head entry
module builder_fifo #(
    parameter WIDTH      = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  in_valid,
    input  wire [WIDTH-1:0]      in_data,

    output reg                   out_valid,
    input  wire                  out_ready,
    output reg  [WIDTH-1:0]      out_data,

    output reg  [DEPTH_LOG2:0]   count
);

    reg [WIDTH-1:0]      mem [0:(1 << DEPTH_LOG2) - 1];
    reg [DEPTH_LOG2-1:0] write_ptr;
    reg [DEPTH_LOG2-1:0] read_ptr;
    reg [DEPTH_LOG2:0]   stored;

    wire pop  = out_valid && out_ready;
    wire load = stored != 0 && (!out_valid || pop);

    always @(posedge clk) begin
        if (in_valid)
            mem[write_ptr] <= in_data;
        if (load)
            out_data <= mem[read_ptr];
    end

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 0;
            read_ptr  <= 0;
            stored    <= 0;
            count     <= 0;
            out_valid <= 1'b0;
        end else begin
            if (in_valid)
                write_ptr <= write_ptr + 1'b1;
            if (load)
                read_ptr <= read_ptr + 1'b1;
            stored <= stored + {{DEPTH_LOG2{1'b0}}, in_valid} - {{DEPTH_LOG2{1'b0}}, load};
            count  <= count + {{DEPTH_LOG2{1'b0}}, in_valid} - {{DEPTH_LOG2{1'b0}}, pop};
            if (load)
                out_valid <= 1'b1;
            else if (pop)
                out_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
