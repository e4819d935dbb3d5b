// Single-cycle event crossing by toggle, with a reset on each side as in cdc_fifo
`default_nettype none

module cdc_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    // Power-up values let the reset handshake start from a known state in a
    // four-state simulation, where it would otherwise wait on itself.
    /* verilator lint_off PROCASSINIT */

    // source side reset handshake
    reg       src_down = 1'b1;
    reg       src_again = 1'b0;
    reg [1:0] dst_down_sync = 2'b11;
    reg       src_ack = 1'b1;
    reg       src_hold = 1'b1;
    reg [1:0] dst_ack_sync = 2'b11;
    reg       src_closed = 1'b1;

    // destination side reset handshake
    reg       dst_down = 1'b1;
    reg       dst_again = 1'b0;
    reg [1:0] src_down_sync = 2'b11;
    reg       dst_ack = 1'b1;
    reg       dst_hold = 1'b1;
    reg [1:0] src_ack_sync = 2'b11;
    reg       dst_closed = 1'b1;

    /* verilator lint_on PROCASSINIT */

    // The closed flags are registered copies of the handshake state, a
    // cycle late, which keeps ready and valid one gate deep as in cdc_fifo.

    reg toggle;

    // The toggle is cleared only once the destination has seen the source
    // go down, and the source is released a cycle later, so clearing it
    // never reaches an open destination as an event.
    wire src_open = ~src_rst & ~src_closed;

    always @(posedge src_clk) begin
        dst_down_sync <= {dst_down_sync[0], dst_down};
        src_ack <= dst_down_sync[1];
        src_hold <= src_ack;
        dst_ack_sync <= {dst_ack_sync[0], dst_ack};
        src_closed <= src_rst | src_down | src_again | dst_ack_sync[1] | dst_down_sync[1] | src_ack | src_hold;

        if (src_down) begin
            if (~src_rst & dst_ack_sync[1] & ~toggle)
                src_down <= 1'b0;
        end else if (~dst_ack_sync[1]) begin
            if (src_rst | src_again)
                src_down <= 1'b1;
            src_again <= 1'b0;
        end else if (src_rst) begin
            src_again <= 1'b1;
        end

        if (src_down & dst_ack_sync[1])
            toggle <= 1'b0;
        else if (src_pulse & src_open)
            toggle <= ~toggle;
    end

    // The destination stays closed for at least two cycles after the
    // source's down level falls, which covers the one cycle of skew between
    // that level's synchronizer and the toggle's.
    wire dst_open = ~dst_rst & ~dst_closed;

    always @(posedge dst_clk) begin
        src_down_sync <= {src_down_sync[0], src_down};
        dst_ack <= src_down_sync[1];
        dst_hold <= dst_ack;
        src_ack_sync <= {src_ack_sync[0], src_ack};
        dst_closed <= dst_rst | dst_down | dst_again | src_ack_sync[1] | src_down_sync[1] | dst_ack | dst_hold;

        if (dst_down) begin
            if (~dst_rst & src_ack_sync[1])
                dst_down <= 1'b0;
        end else if (~src_ack_sync[1]) begin
            if (dst_rst | dst_again)
                dst_down <= 1'b1;
            dst_again <= 1'b0;
        end else if (dst_rst) begin
            dst_again <= 1'b1;
        end
    end

    // an edge that arrives while closed is absorbed
    reg [2:0] toggle_sync;

    always @(posedge dst_clk)
        toggle_sync <= {toggle_sync[1:0], toggle};

    assign dst_pulse = dst_open & (toggle_sync[2] ^ toggle_sync[1]);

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
        if (src_pulse & src_open) begin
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
