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
    // Events closer than 8 destination cycles can merge in the synchronizer.
    // The check works in real time because the two clocks are unrelated, and
    // fires below 7 periods so that the phase of the counted edges is allowed.
    realtime destination_period;
    realtime last_destination_edge;
    realtime last_event;

    initial begin
        destination_period = 0.0;
        last_destination_edge = 0.0;
        last_event = -1.0e12;
    end

    /* verilator lint_off BLKSEQ */
    always @(posedge dst_clk) begin
        if (last_destination_edge > 0.0)
            destination_period = $realtime - last_destination_edge;
        last_destination_edge = $realtime;
    end

    always @(posedge src_clk) begin
        if (src_pulse & ~src_side_rst) begin
            if (destination_period > 0.0 &&
                $realtime - last_event < 7.0 * destination_period)
                $error("cdc_pulse: events %0.1f destination cycles apart",
                       ($realtime - last_event) / destination_period);
            last_event = $realtime;
        end
    end
    /* verilator lint_on BLKSEQ */
`endif

endmodule

`default_nettype wire
