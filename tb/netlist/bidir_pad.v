// Bidirectional pad for the netlist testbench, without the library's test for a floating enable
`default_nettype none

module netlist_bidir_pad (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

`default_nettype wire
