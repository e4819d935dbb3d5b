// Parameter bank state: current bank, commit number and sweeps in flight.
// Sweeps are counted per bank in sys in two stages, from their open until
// the convolution takes them and from then until their trailer, so that a
// reset of pillar or conv can drop exactly the sweeps it loses. A bank is
// locked while either of its counts is nonzero.
`default_nettype none

module regbus_banks (
    input  wire       sys_clk,
    input  wire       sys_rst,
    input  wire       pillar_clk,
    input  wire       conv_clk,
    input  wire       conv_hard_rst,

    input  wire       pillar_down,
    input  wire       conv_down,
    input  wire       commit,
    output reg        current_bank,
    output reg  [7:0] commit_number,
    output wire [1:0] bank_locked,

    input  wire       open_req,
    output wire       open_ack,
    output wire       open_bank,
    output wire [7:0] open_commit,

    input  wire       conv_accept,
    input  wire       conv_accept_bank,

    input  wire       sweep_done,
    input  wire       sweep_done_bank
);

    // sweep open handshake, sys side
    wire       open_req_sys;
    reg        open_granted;
    reg        open_ack_sys;
    reg        grant_bank;
    reg  [7:0] grant_commit;
    wire       open_take = open_req_sys & ~open_granted & ~pillar_down;

    cdc_sync #(.WIDTH(1)) open_req_sync (.clk(sys_clk), .d(open_req), .q(open_req_sys));

    // The bank and commit number are set a cycle before the acknowledge so
    // that they are settled in pillar by the time it sees the acknowledge.
    always @(posedge sys_clk) begin
        if (sys_rst) begin
            open_granted <= 1'b0;
            open_ack_sys <= 1'b0;
            grant_bank <= 1'b0;
            grant_commit <= 8'd0;
        end else begin
            if (open_take) begin
                open_granted <= 1'b1;
                grant_bank <= current_bank;
                grant_commit <= commit_number;
            end

            if (open_granted & ~open_ack_sys & open_req_sys)
                open_ack_sys <= 1'b1;

            if (open_granted & ~open_req_sys) begin
                open_ack_sys <= 1'b0;
                open_granted <= 1'b0;
            end
        end
    end

    cdc_sync #(.WIDTH(1)) open_ack_sync (.clk(pillar_clk), .d(open_ack_sys), .q(open_ack));
    cdc_sync #(.WIDTH(9)) open_grant_sync (
        .clk(pillar_clk),
        .d({grant_commit, grant_bank}),
        .q({open_commit, open_bank})
    );

    // Accept events cross on a link that a conv soft reset leaves alone, so
    // an accept taken just before the reset still moves its sweep out of the
    // pillar count.
    reg  accept_pending;
    reg  accept_bank_hold;
    wire accept_ready;
    wire accept_sys;
    wire accept_bank_sys;

    always @(posedge conv_clk) begin
        if (conv_hard_rst) begin
            accept_pending <= 1'b0;
            accept_bank_hold <= 1'b0;
        end else if (conv_accept) begin
            accept_pending <= 1'b1;
            accept_bank_hold <= conv_accept_bank;
        end else if (accept_ready) begin
            accept_pending <= 1'b0;
        end
    end

    cdc_handshake #(.WIDTH(1)) accept_cross (
        .src_clk(conv_clk),
        .src_rst(conv_hard_rst),
        .src_valid(accept_pending),
        .src_ready(accept_ready),
        .src_data(accept_bank_hold),
        .dst_clk(sys_clk),
        .dst_rst(sys_rst),
        .dst_valid(accept_sys),
        .dst_ready(1'b1),
        .dst_data(accept_bank_sys)
    );

    // commit
    always @(posedge sys_clk) begin
        if (sys_rst) begin
            current_bank <= 1'b0;
            commit_number <= 8'd0;
        end else if (commit) begin
            current_bank <= ~current_bank;
            commit_number <= commit_number + 8'd1;
        end
    end

    // in-flight counts
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : bank_counts
            reg  [3:0] pillar_count;
            reg  [3:0] conv_count;
            wire pillar_enter = open_take & (current_bank == b);
            wire pillar_leave = accept_sys & (accept_bank_sys == b);
            wire conv_enter = accept_sys & (accept_bank_sys == b) & ~conv_down;
            wire conv_leave = sweep_done & (sweep_done_bank == b);

            always @(posedge sys_clk) begin
                if (sys_rst | pillar_down)
                    pillar_count <= 4'd0;
                else if (pillar_enter & ~pillar_leave & (pillar_count != 4'd15))
                    pillar_count <= pillar_count + 4'd1;
                else if (pillar_leave & ~pillar_enter & (pillar_count != 4'd0))
                    pillar_count <= pillar_count - 4'd1;

                if (sys_rst | conv_down)
                    conv_count <= 4'd0;
                else if (conv_enter & ~conv_leave & (conv_count != 4'd15))
                    conv_count <= conv_count + 4'd1;
                else if (conv_leave & ~conv_enter & (conv_count != 4'd0))
                    conv_count <= conv_count - 4'd1;
            end

            // A lock seen a cycle late is safe: in that cycle only the
            // current bank can gain a sweep, and a commit is checked
            // against the other one.
            reg locked;
            always @(posedge sys_clk)
                locked <= (pillar_count != 4'd0) | (conv_count != 4'd0);

            assign bank_locked[b] = locked;
        end
    endgenerate

endmodule

`default_nettype wire
