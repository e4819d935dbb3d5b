// Single-cycle event crossing by toggle. Reset works as in cdc_fifo.
`default_nettype none

module cdc_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    wire link_arst = src_rst | dst_rst;
    wire src_side_rst;
    wire dst_side_rst;

    reset_sync src_reset_sync (.clk(src_clk), .arst(link_arst), .rst(src_side_rst));
    reset_sync dst_reset_sync (.clk(dst_clk), .arst(link_arst), .rst(dst_side_rst));

    reg toggle;
    always @(posedge src_clk or posedge link_arst) begin
        if (link_arst)
            toggle <= 1'b0;
        else if (src_pulse & ~src_side_rst)
            toggle <= ~toggle;
    end

    reg [2:0] toggle_sync;
    always @(posedge dst_clk or posedge link_arst) begin
        if (link_arst)
            toggle_sync <= 3'b000;
        else
            toggle_sync <= {toggle_sync[1:0], toggle};
    end

    assign dst_pulse = ~dst_side_rst & (toggle_sync[2] ^ toggle_sync[1]);

`ifndef SYNTHESIS
    // events closer than the synchronizer can resolve would merge
    integer since_last;
    initial since_last = 1000;
    always @(posedge src_clk) begin
        if (src_pulse & ~src_side_rst) begin
            if (since_last < 8)
                $error("cdc_pulse: events %0d source cycles apart", since_last);
            since_last <= 0;
        end else if (since_last < 1000) begin
            since_last <= since_last + 1;
        end
    end
`endif

endmodule

`default_nettype wire
