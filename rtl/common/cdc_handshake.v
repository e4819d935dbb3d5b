// Four-phase handshake carrying a wide word across clock domains.
// The word is held in the source domain until the acknowledge returns, so
// the destination reads the held register directly. Each side has its own
// reset and tells the other through a down level, as in cdc_fifo. A source
// reset withdraws the request, while a destination reset leaves request and
// acknowledge alone, so a word offered but not taken is delivered once
// afterwards and a word already taken is never offered again.
`default_nettype none

module cdc_handshake #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    output wire             src_ready,
    input  wire [WIDTH-1:0] src_data,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output wire             dst_valid,
    input  wire             dst_ready,
    output wire [WIDTH-1:0] dst_data
);

    // Power-up values let the handshake start from a known state in a
    // four-state simulation. The acknowledge is never cleared by its own
    // side's reset, so it needs one.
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

    // transfer
    reg             request = 1'b0;
    reg [1:0]       acknowledge_sync = 2'b00;
    reg             acknowledge = 1'b0;
    reg [1:0]       request_sync = 2'b00;

    /* verilator lint_on PROCASSINIT */

    // The closed flags are registered copies of the handshake state, a
    // cycle late, which keeps ready and valid one gate deep as in cdc_fifo.

    wire src_flush = src_rst | src_down;
    wire src_open = ~src_rst & ~src_closed;
    wire src_closed_next = src_rst | src_down | src_again | dst_ack_sync[1] | dst_down_sync[1] | src_ack | src_hold;

    always @(posedge src_clk) begin
        dst_down_sync <= {dst_down_sync[0], dst_down};
        src_ack <= dst_down_sync[1];
        src_hold <= src_ack;
        dst_ack_sync <= {dst_ack_sync[0], dst_ack};
        src_closed <= src_closed_next;

        // A reset during the last release waits for it to be seen.
        if (src_down) begin
            if (~src_rst & dst_ack_sync[1])
                src_down <= 1'b0;
        end else if (~dst_ack_sync[1]) begin
            if (src_rst | src_again)
                src_down <= 1'b1;
            src_again <= 1'b0;
        end else if (src_rst) begin
            src_again <= 1'b1;
        end
    end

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

    // source
    reg [WIDTH-1:0] held;
    wire            acknowledge_seen = acknowledge_sync[1];
    wire            request_next = ~src_flush & ((src_valid & src_ready) | (request & ~acknowledge_seen));

    assign src_ready = src_open & ~request & ~acknowledge_seen;

    always @(posedge src_clk) begin
        acknowledge_sync <= {acknowledge_sync[0], acknowledge};
        request <= request_next;
    end

    // The held word follows the source data whenever the side is open and
    // idle, and stops on the cycle after a request. The destination never
    // reads it then. The idle test reads only flip-flops (the request, the
    // synchronized acknowledge and the closed flag), so a wide word's enable
    // is one LUT behind a register and never waits on the valid or the
    // reset. Each group of 16 bits has its own LUT beside its bits.
    localparam GROUPS = (WIDTH + 15) / 16;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : hold
            localparam LOW = 16 * group;
            localparam BITS = (WIDTH - LOW < 16) ? WIDTH - LOW : 16;

            wire idle;

`ifdef SYNTHESIS
            // Yosys merges equal LUTs whatever the wire's attributes, so
            // the copy is a kept LUT4 (true only when A, B and C are low).
            (* keep *)
            LUT4 #(.INIT(16'h0001)) idle_lut (
                .A(request), .B(acknowledge_seen), .C(src_closed), .D(1'b0), .Z(idle)
            );
`else
            assign idle = ~request & ~acknowledge_seen & ~src_closed;
`endif

            always @(posedge src_clk)
                if (idle)
                    held[LOW +: BITS] <= src_data[LOW +: BITS];
        end
    endgenerate

    // destination
    wire request_seen = request_sync[1];

    assign dst_valid = dst_open & request_seen & ~acknowledge;
    assign dst_data = held;

    always @(posedge dst_clk) begin
        request_sync <= {request_sync[0], request};
        if (dst_valid & dst_ready)
            acknowledge <= 1'b1;
        else if (~request_seen)
            acknowledge <= 1'b0;
    end

endmodule

`default_nettype wire
