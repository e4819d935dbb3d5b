`default_nettype none

// Simple dual-port RAM with a two-cycle registered read
module builder_ram #(
    parameter WIDTH      = 32,
    parameter DEPTH      = 8192,
    parameter ADDR_WIDTH = 13
) (
    input  wire                  clk,

    input  wire                  write_enable,
    input  wire [ADDR_WIDTH-1:0] write_addr,
    input  wire [WIDTH-1:0]      write_data,

    input  wire [ADDR_WIDTH-1:0] read_addr,
    output reg  [WIDTH-1:0]      read_data
);

    reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [WIDTH-1:0] read_word;

    always @(posedge clk) begin
        if (write_enable)
            mem[write_addr] <= write_data;
        read_word <= mem[read_addr];
        read_data <= read_word;
    end

endmodule

`default_nettype wire
