`default_nettype none

// 3x3 stride-2 INT8 convolution of one grid buffer per sweep. The sweep comes
// from the encoder over a handshake, the loader streams its occupied grid rows
// from SDRAM into line buffers, and the array computes 64 output positions of
// a row at a time, one weight per cycle. Output rows over three empty input
// rows are sent as the bias-only row without computing them.
module conv #(
    parameter VARIANT = 0
) (
    input  wire          conv_clk,
    input  wire          conv_rst,
    input  wire          pillar_clk,
    input  wire          pillar_rst,

    input  wire          enc_valid,
    output wire          enc_ready,
    input  wire [1057:0] enc_data,

    output reg  [1:0]    grid_held,

    output reg           conv_accept,
    output reg           conv_accept_bank,

    input  wire          reg_stb,
    input  wire          reg_we,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    input  wire          reg_bank,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata,
    output wire          reg_err,

    output wire          p4_req_valid,
    input  wire          p4_req_ready,
    output wire          p4_req_write,
    output wire [23:0]   p4_req_addr,
    output wire [8:0]    p4_req_len,
    output wire          p4_wdata_valid,
    input  wire          p4_wdata_ready,
    output wire [31:0]   p4_wdata,
    input  wire          p4_rdata_valid,
    output wire          p4_rdata_ready,
    input  wire [31:0]   p4_rdata,
    input  wire          p4_wack,

    output reg           hdr_valid,
    input  wire          hdr_ready,
    output reg  [512:0]  hdr_data,

    output wire          px_valid,
    input  wire          px_ready,
    output wire [31:0]   px_data,
    output wire          px_end
);

    localparam ROWS     = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam COLS     = (VARIANT == 1) ? 320 : 256;
    localparam BLOCKS   = (VARIANT == 1) ? 3 : 2;
    localparam OUT_ROWS = ROWS / 2;
    localparam OUT_POS  = COLS / 2;

    // Reset copies, one per part of the unit. The parameter tables stay on
    // the incoming reset, because the register bridge in front of them sees
    // that reset with the same delay.
    (* keep *) reg control_rst;
    (* keep *) reg loader_rst;
    (* keep *) reg seq_rst;
    (* keep *) reg output_rst;

    initial begin
        control_rst = 1'b1;
        loader_rst = 1'b1;
        seq_rst = 1'b1;
        output_rst = 1'b1;
    end

    (* keep *)
    always @(posedge conv_clk)
        control_rst <= conv_rst;

    (* keep *)
    always @(posedge conv_clk)
        loader_rst <= conv_rst;

    (* keep *)
    always @(posedge conv_clk)
        seq_rst <= conv_rst;

    (* keep *)
    always @(posedge conv_clk)
        output_rst <= conv_rst;

    // sweep handshake from the encoder
    wire          sweep_valid;
    wire          sweep_ready;
    wire [1057:0] sweep_data;

    cdc_handshake #(.WIDTH(1058)) sweep_link (
        .src_clk(pillar_clk),
        .src_rst(pillar_rst),
        .src_valid(enc_valid),
        .src_ready(enc_ready),
        .src_data(enc_data),
        .dst_clk(conv_clk),
        .dst_rst(control_rst),
        .dst_valid(sweep_valid),
        .dst_ready(sweep_ready),
        .dst_data(sweep_data)
    );

    wire [ROWS-1:0] row_bits = sweep_data[514 +: ROWS];

    // an output row is bias-only when rows 2r-1, 2r and 2r+1 are all empty
    wire [OUT_ROWS-1:0] skip_rows;
    genvar r;
    generate
        for (r = 0; r < OUT_ROWS; r = r + 1) begin : skip
            if (r == 0) begin : top_row
                assign skip_rows[r] = ~(row_bits[0] | row_bits[1]);
            end else begin : inner_row
                assign skip_rows[r] = ~(row_bits[2*r-1] | row_bits[2*r] | row_bits[2*r+1]);
            end
        end
    endgenerate

    generate
        if (ROWS < 544) begin : short_grid
            /* verilator lint_off UNUSEDSIGNAL */
            // the encoder sends zeros beyond this variant's grid
            wire unused_bits = ^sweep_data[1057:514+ROWS];
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // sweep state
    reg        busy;
    reg        start;
    reg        bank;
    reg        header_sent;
    reg [5:0]  prime_count;
    reg [4:0]  settle_count;
    reg        settled;

    // Reading survives a reset of conv, so that a sweep cut off by the reset
    // still releases its grid buffer once the reset is over.
    /* verilator lint_off PROCASSINIT */
    // power-up value only, deliberately not cleared by the reset
    reg        reading = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg        reading_buf;

    wire load_finished;
    wire out_finished;
    reg  armed;

    // take and release wait out a reset
    wire take = armed && sweep_valid && !busy && settled && !reading && !control_rst;
    wire busy_next = !control_rst && (take || (busy && (start || !out_finished || reading)));

    // The row bitmaps load a cycle after the take from a strobe that is
    // decided a cycle before it, so that each bitmap can register its own
    // copy. A take therefore needs the handshake's valid for two cycles,
    // which also keeps the word stable under every load.
    wire arm_next = sweep_valid && !busy_next;

    always @(posedge conv_clk)
        armed <= arm_next;

    // The units' finished flags still show the last sweep until start clears them.
    wire release_buffer = reading && settled && !start && (!busy || load_finished);

    assign sweep_ready = take;

    always @(posedge conv_clk) begin
        if (take)
            reading <= 1'b1;
        else if (release_buffer)
            reading <= 1'b0;
    end

    // Grid control follows this level in pillar, so a release that falls
    // in a reset of either side is still seen once the reset is over.
    always @(posedge conv_clk) begin
        if (take)
            reading_buf <= sweep_data[513];
        grid_held <= {reading & reading_buf, reading & ~reading_buf};
    end

    // The header loads from two copies of the take of its own, one for each
    // half of its 513 enables, so that they do not share a flip-flop with
    // start and conv_accept.
    reg header_load_low;
    reg header_load_high;

    (* keep *)
    always @(posedge conv_clk)
        header_load_low <= take;

    (* keep *)
    always @(posedge conv_clk)
        header_load_high <= take;

    always @(posedge conv_clk) begin
        if (header_load_low)
            hdr_data[255:0] <= sweep_data[255:0];
        if (header_load_high)
            hdr_data[512:256] <= sweep_data[512:256];
    end

    // The units latch the sweep a cycle after it is taken, each from its own
    // copies of start, because the row bitmaps make the load about 2,000 bits
    // wide. The handshake holds its word for many cycles after the take.
    always @(posedge conv_clk) begin
        conv_accept <= take;
        start <= take;
        if (take) begin
            conv_accept_bank <= sweep_data[512];
            bank <= sweep_data[512];
        end

        busy <= busy_next;

        if (control_rst) begin
            hdr_valid <= 1'b0;
            header_sent <= 1'b0;
            prime_count <= 6'd32;
            settle_count <= 5'd0;
            settled <= 1'b0;
            conv_accept <= 1'b0;
            start <= 1'b0;
        end else begin
            if (!settled)
                settle_count <= settle_count + 5'd1;
            if (settle_count == 5'd30)
                settled <= 1'b1;

            if (start)
                hdr_valid <= 1'b1;

            if (take) begin
                header_sent <= 1'b0;
                prime_count <= 6'd0;
            end else begin
                if (hdr_valid && hdr_ready) begin
                    hdr_valid <= 1'b0;
                    header_sent <= 1'b1;
                end
                if (!prime_count[5])
                    prime_count <= prime_count + 6'd1;
            end
        end
    end

    // parameters
    wire [14:0] weight_addr;
    wire [7:0]  weight_data;
    wire [4:0]  table_channel;
    wire [23:0] table_bias;
    wire [15:0] table_mult;
    wire [5:0]  table_shift;
    wire [7:0]  table_zp;

    conv_params params (
        .clk(conv_clk),
        .rst(conv_rst),
        .reg_stb(reg_stb),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_bank(reg_bank),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .reg_err(reg_err),
        .weight_addr(weight_addr),
        .weight_data(weight_data),
        .table_bank(bank),
        .table_channel(table_channel),
        .table_bias(table_bias),
        .table_mult(table_mult),
        .table_shift(table_shift),
        .table_zp(table_zp)
    );

    // loader
    wire [9:0]  rows_done;
    wire [9:0]  rows_loaded;
    wire [4:0]  slot_zero;
    wire        wr_en;
    wire [4:0]  wr_pair;
    wire [9:0]  wr_addr;
    wire [31:0] wr_data;
    wire        edge_wr_en;
    wire [8:0]  edge_wr_addr;
    wire [7:0]  edge_wr_data;

    conv_loader #(.ROWS(ROWS), .COLS(COLS), .BLOCKS(BLOCKS)) loader (
        .clk(conv_clk),
        .rst(loader_rst),
        .take(take),
        .arm_next(arm_next),
        .grid_buf(sweep_data[513]),
        .row_bits(row_bits),
        .rows_done(rows_done),
        .rows_loaded(rows_loaded),
        .slot_zero(slot_zero),
        .finished(load_finished),
        .p4_req_valid(p4_req_valid),
        .p4_req_ready(p4_req_ready),
        .p4_req_write(p4_req_write),
        .p4_req_addr(p4_req_addr),
        .p4_req_len(p4_req_len),
        .p4_wdata_valid(p4_wdata_valid),
        .p4_wdata_ready(p4_wdata_ready),
        .p4_wdata(p4_wdata),
        .p4_rdata_valid(p4_rdata_valid),
        .p4_rdata_ready(p4_rdata_ready),
        .p4_rdata(p4_rdata),
        .p4_wack(p4_wack),
        .wr_en(wr_en),
        .wr_pair(wr_pair),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .edge_wr_en(edge_wr_en),
        .edge_wr_addr(edge_wr_addr),
        .edge_wr_data(edge_wr_data)
    );

    // sequencer and array
    wire [9:0] blocks_emitted;
    wire       step_valid;
    wire [9:0] step_addr;
    wire [8:0] step_edge_addr;
    wire       step_left;
    wire       step_pad;
    wire       step_zero;
    wire       step_first;
    wire       step_last;
    wire [4:0] step_channel;
    wire       step_half;

    /* verilator lint_off PINCONNECTEMPTY */
    // the unit tracks the end of a sweep at the output stage
    conv_seq #(.OUT_ROWS(OUT_ROWS), .BLOCKS(BLOCKS)) seq (
        .clk(conv_clk),
        .rst(seq_rst),
        .take(take),
        .arm_next(arm_next),
        .skip_rows(skip_rows),
        .bank(bank),
        .rows_loaded(rows_loaded),
        .blocks_emitted(blocks_emitted),
        .slot_zero(slot_zero),
        .rows_done(rows_done),
        .finished(),
        .weight_addr(weight_addr),
        .step_valid(step_valid),
        .step_addr(step_addr),
        .step_edge_addr(step_edge_addr),
        .step_left(step_left),
        .step_pad(step_pad),
        .step_zero(step_zero),
        .step_first(step_first),
        .step_last(step_last),
        .step_channel(step_channel),
        .step_half(step_half)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    wire               dump_valid;
    wire signed [24:0] dump_acc;
    wire [4:0]         dump_channel;
    wire [5:0]         dump_position;
    wire               dump_half;

    conv_array array (
        .clk(conv_clk),
        .wr_en(wr_en),
        .wr_pair(wr_pair),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .edge_wr_en(edge_wr_en),
        .edge_wr_addr(edge_wr_addr),
        .edge_wr_data(edge_wr_data),
        .step_valid(step_valid),
        .step_addr(step_addr),
        .step_edge_addr(step_edge_addr),
        .step_left(step_left),
        .step_pad(step_pad),
        .step_zero(step_zero),
        .step_first(step_first),
        .step_last(step_last),
        .step_channel(step_channel),
        .step_half(step_half),
        .weight_data(weight_data),
        .dump_valid(dump_valid),
        .dump_acc(dump_acc),
        .dump_channel(dump_channel),
        .dump_position(dump_position),
        .dump_half(dump_half)
    );

    // requantizer, primed with the 32 bias-only values of the sweep
    wire       priming = !prime_count[5];
    wire       result_valid;
    wire       result_bias;
    wire [4:0] result_channel;
    wire [5:0] result_position;
    wire       result_half;
    wire [7:0] result_data;

    conv_requant requant (
        .clk(conv_clk),
        .rst(output_rst),
        .in_valid(priming | dump_valid),
        .in_bias(priming),
        .in_acc(priming ? 25'sd0 : dump_acc),
        .in_channel(priming ? prime_count[4:0] : dump_channel),
        .in_position(dump_position),
        .in_half(dump_half),
        .table_channel(table_channel),
        .table_bias(table_bias),
        .table_mult(table_mult),
        .table_shift(table_shift),
        .table_zp(table_zp),
        .out_valid(result_valid),
        .out_bias(result_bias),
        .out_channel(result_channel),
        .out_position(result_position),
        .out_half(result_half),
        .out_data(result_data)
    );

    conv_output #(.OUT_ROWS(OUT_ROWS), .OUT_POS(OUT_POS), .BLOCKS(BLOCKS)) out (
        .clk(conv_clk),
        .rst(output_rst),
        .take(take),
        .arm_next(arm_next),
        .skip_rows(skip_rows),
        .enable(header_sent),
        .result_valid(result_valid),
        .result_bias(result_bias),
        .result_channel(result_channel),
        .result_position(result_position),
        .result_half(result_half),
        .result_data(result_data),
        .blocks_emitted(blocks_emitted),
        .px_valid(px_valid),
        .px_ready(px_ready),
        .px_data(px_data),
        .px_end(px_end),
        .finished(out_finished)
    );

endmodule

`default_nettype wire
