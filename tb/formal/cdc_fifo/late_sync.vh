    // Late synchronizers, pasted into a copy of cdc_fifo by run.sh --skew.
    // At the first edge after its source changes, each synchronizer's first
    // flip-flop may take the value the source held before that change, one
    // bit at a time, as a flip-flop that resolves late or a longer route
    // would. By the next edge it always has the new value.
    reg           wr_phase = 1'b0;
    reg           rd_phase = 1'b0;
    reg           wr_phase_seen = 1'b0;
    reg           rd_phase_seen = 1'b0;
    // The old values are used only after an edge of their own side, which
    // loads them, so they need no power-up value.
    reg           wr_down_before;
    reg           wr_ack_before;
    reg  [PW-1:0] wr_gray_before;
    reg           rd_down_before;
    reg           rd_ack_before;
    reg  [PW-1:0] rd_gray_before;

    always @(posedge wr_clk) begin
        wr_phase <= ~wr_phase;
        wr_down_before <= wr_down;
        wr_ack_before <= wr_ack;
        wr_gray_before <= wr_gray;
        rd_phase_seen <= rd_phase;
    end

    always @(posedge rd_clk) begin
        rd_phase <= ~rd_phase;
        rd_down_before <= rd_down;
        rd_ack_before <= rd_ack;
        rd_gray_before <= rd_gray;
        wr_phase_seen <= wr_phase;
    end

    // a write edge since the last read edge, and the other way round
    wire          wr_moved = wr_phase != wr_phase_seen;
    wire          rd_moved = rd_phase != rd_phase_seen;
    wire [PW+1:0] wr_late = $anyseq;
    wire [PW+1:0] rd_late = $anyseq;
    wire [PW+1:0] wr_late_bits = wr_moved ? wr_late : {(PW+2){1'b0}};
    wire [PW+1:0] rd_late_bits = rd_moved ? rd_late : {(PW+2){1'b0}};

    wire          wr_down_skewed = wr_late_bits[PW+1] ? wr_down_before : wr_down;
    wire          wr_ack_skewed = wr_late_bits[PW] ? wr_ack_before : wr_ack;
    wire [PW-1:0] wr_gray_skewed = (wr_late_bits[PW-1:0] & wr_gray_before) | (~wr_late_bits[PW-1:0] & wr_gray);
    wire          rd_down_skewed = rd_late_bits[PW+1] ? rd_down_before : rd_down;
    wire          rd_ack_skewed = rd_late_bits[PW] ? rd_ack_before : rd_ack;
    wire [PW-1:0] rd_gray_skewed = (rd_late_bits[PW-1:0] & rd_gray_before) | (~rd_late_bits[PW-1:0] & rd_gray);
