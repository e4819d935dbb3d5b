// Local copy of a domain reset for one unit, two flip-flops behind the domain reset
`default_nettype none

module reset_local #(
    parameter ASYNC = 0
) (
    input  wire clk,
    input  wire domain_rst,
    output wire rst
);

    // The keep attributes stop synthesis from merging this copy with the
    // other copies of the same domain reset, which would rebuild the
    // high-fanout net that the copies are there to split. The copy powers up
    // asserted, so a unit never runs unreset in the cycles before the domain
    // reset reaches it.
    (* keep *) reg [1:0] stage;

    initial stage = 2'b11;

    generate
        if (ASYNC) begin : async_assert
            // RXC can stop, so an rx copy asserts without a clock edge.
            (* keep *)
            always @(posedge clk or posedge domain_rst) begin
                if (domain_rst)
                    stage <= 2'b11;
                else
                    stage <= {stage[0], 1'b0};
            end
        end else begin : sync_assert
            (* keep *)
            always @(posedge clk)
                stage <= {stage[0], domain_rst};
        end
    endgenerate

    assign rst = stage[1];

endmodule

`default_nettype wire
