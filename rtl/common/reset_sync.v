// Reset synchronizer: asynchronous assertion, release after three clock edges
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    reg [2:0] chain;

    always @(posedge clk or posedge arst) begin
        if (arst)
            chain <= 3'b111;
        else
            chain <= {chain[1:0], 1'b0};
    end

    assign rst = chain[2];

endmodule

`default_nettype wire
