// Core: everything that depends on the variant, between the shell's ports
`default_nettype none

module core #(
    parameter VARIANT = 0
) (
    input  wire         sys_clk,
    input  wire         sys_rst,
    input  wire         pillar_clk,
    input  wire         pillar_rst,
    input  wire         conv_clk,
    input  wire         conv_rst,
    input  wire         head0_valid,
    output wire         head0_ready,
    input  wire [31:0]  head0_data,
    input  wire         head0_last,
    input  wire [10:0]  head0_len,
    input  wire         head1_valid,
    output wire         head1_ready,
    input  wire [31:0]  head1_data,
    input  wire         head1_last,
    input  wire [10:0]  head1_len,
    output wire [1:0]   head_drop,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [31:0]  out_data,
    output wire         out_last,
    output wire [10:0]  out_len,
    input  wire         preg_stb,
    input  wire         preg_we,
    input  wire [15:0]  preg_addr,
    input  wire [31:0]  preg_wdata,
    input  wire         preg_bank,
    output wire         preg_ack,
    output wire [31:0]  preg_rdata,
    output wire         preg_err,
    input  wire         creg_stb,
    input  wire         creg_we,
    input  wire [15:0]  creg_addr,
    input  wire [31:0]  creg_wdata,
    input  wire         creg_bank,
    output wire         creg_ack,
    output wire [31:0]  creg_rdata,
    output wire         creg_err,
    output wire         open_req,
    input  wire         open_ack,
    input  wire         open_bank,
    input  wire [7:0]   open_commit,
    output wire         conv_accept,
    output wire         conv_accept_bank,
    output wire         sweep_done,
    output wire         sweep_done_bank,
    output wire         p0_req_valid,
    input  wire         p0_req_ready,
    output wire [23:0]  p0_req_addr,
    output wire [8:0]   p0_req_len,
    output wire         p0_wdata_valid,
    input  wire         p0_wdata_ready,
    output wire [31:0]  p0_wdata,
    input  wire         p0_wack,
    output wire         p1_req_valid,
    input  wire         p1_req_ready,
    output wire         p1_req_write,
    output wire [23:0]  p1_req_addr,
    output wire [8:0]   p1_req_len,
    output wire         p1_wdata_valid,
    input  wire         p1_wdata_ready,
    output wire [31:0]  p1_wdata,
    input  wire         p1_rdata_valid,
    output wire         p1_rdata_ready,
    input  wire [31:0]  p1_rdata,
    input  wire         p1_wack,
    output wire         p2_req_valid,
    input  wire         p2_req_ready,
    output wire         p2_req_write,
    output wire [23:0]  p2_req_addr,
    output wire [8:0]   p2_req_len,
    output wire         p2_wdata_valid,
    input  wire         p2_wdata_ready,
    output wire [31:0]  p2_wdata,
    input  wire         p2_rdata_valid,
    output wire         p2_rdata_ready,
    input  wire [31:0]  p2_rdata,
    input  wire         p2_wack,
    output wire         p3_req_valid,
    input  wire         p3_req_ready,
    output wire         p3_req_write,
    output wire [23:0]  p3_req_addr,
    output wire [8:0]   p3_req_len,
    output wire         p3_wdata_valid,
    input  wire         p3_wdata_ready,
    output wire [31:0]  p3_wdata,
    input  wire         p3_rdata_valid,
    input  wire [31:0]  p3_rdata,
    input  wire         p3_wack,
    output wire         p4_req_valid,
    input  wire         p4_req_ready,
    output wire [23:0]  p4_req_addr,
    output wire [8:0]   p4_req_len,
    input  wire         p4_rdata_valid,
    input  wire [31:0]  p4_rdata,
    output wire         p5_req_valid,
    input  wire         p5_req_ready,
    output wire [23:0]  p5_req_addr,
    output wire [8:0]   p5_req_len,
    output wire         p5_wdata_valid,
    input  wire         p5_wdata_ready,
    input  wire         p5_wack
);

    /* verilator lint_off PINCONNECTEMPTY */ // unit outputs of paths that the shell does not carry are left open

    localparam ROWS = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam COLS = (VARIANT == 1) ? 320 : 256;

    localparam [7:0] VARIANT_CODE = (VARIANT == 1) ? 8'd1 : (VARIANT == 2) ? 8'd2 : 8'd0;

    // staging, sys side of the head rings
    wire        desc0_valid;
    wire        desc0_ready;
    wire [63:0] desc0_data;
    wire [31:0] desc0_ts;
    wire        desc1_valid;
    wire        desc1_ready;
    wire [63:0] desc1_data;
    wire [31:0] desc1_ts;
    wire        slot_free0;
    wire        slot_free1;

    // staging only writes
    wire [1:0] grid_state0;
    wire [1:0] grid_state1;

    wire unused_grid_state = (|grid_state0) | (|grid_state1);

    // local reset copies, one per unit and domain
    wire staging_sys_rst;
    wire staging_pillar_rst;
    wire regdec_rst;
    wire pillar_params_rst;
    wire assembler_rst;
    wire builder0_rst;
    wire builder1_rst;
    wire encoder_rst;
    wire grid_ctrl_rst;
    wire conv_conv_rst;
    wire conv_pillar_rst;
    wire packetizer_sys_rst;
    wire packetizer_conv_rst;

    reset_local staging_sys_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(staging_sys_rst));
    reset_local staging_pillar_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(staging_pillar_rst));
    reset_local regdec_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(regdec_rst));
    reset_local pillar_params_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(pillar_params_rst));
    reset_local assembler_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(assembler_rst));
    reset_local builder0_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(builder0_rst));
    reset_local builder1_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(builder1_rst));
    reset_local encoder_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(encoder_rst));
    reset_local grid_ctrl_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(grid_ctrl_rst));
    reset_local conv_conv_reset (.clk(conv_clk), .domain_rst(conv_rst), .rst(conv_conv_rst));
    reset_local conv_pillar_reset (.clk(pillar_clk), .domain_rst(pillar_rst), .rst(conv_pillar_rst));
    reset_local packetizer_sys_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(packetizer_sys_rst));
    reset_local packetizer_conv_reset (.clk(conv_clk), .domain_rst(conv_rst), .rst(packetizer_conv_rst));

    staging staging_inst (
        .sys_clk(sys_clk), .sys_rst(staging_sys_rst), .pillar_clk(pillar_clk), .pillar_rst(staging_pillar_rst),
        .head0_valid(head0_valid), .head0_ready(head0_ready), .head0_data(head0_data),
        .head0_last(head0_last), .head0_len(head0_len),
        .head1_valid(head1_valid), .head1_ready(head1_ready), .head1_data(head1_data),
        .head1_last(head1_last), .head1_len(head1_len),
        .head_drop(head_drop),
        .p0_req_valid(p0_req_valid), .p0_req_ready(p0_req_ready), .p0_req_write(),
        .p0_req_addr(p0_req_addr), .p0_req_len(p0_req_len),
        .p0_wdata_valid(p0_wdata_valid), .p0_wdata_ready(p0_wdata_ready), .p0_wdata(p0_wdata),
        .p0_wack(p0_wack),
        .desc0_valid(desc0_valid), .desc0_ready(desc0_ready), .desc0_data(desc0_data), .desc0_ts(desc0_ts),
        .desc1_valid(desc1_valid), .desc1_ready(desc1_ready), .desc1_data(desc1_data), .desc1_ts(desc1_ts),
        .slot_free0(slot_free0), .slot_free1(slot_free1)
    );

    // pillar domain registers
    wire [2:0]  unit_stb;
    wire [2:0]  unit_ack;
    wire [95:0] unit_rdata;
    wire [2:0]  unit_err;

    regdec #(
        .IDENTITY({16'h4C42, 8'd1, VARIANT_CODE}),
        .GRID(COLS * 65536 + ROWS)
    ) regdec_inst (
        .clk(pillar_clk), .rst(regdec_rst),
        .reg_stb(preg_stb), .reg_addr(preg_addr),
        .reg_ack(preg_ack), .reg_rdata(preg_rdata), .reg_err(preg_err),
        .unit_stb(unit_stb), .unit_ack(unit_ack), .unit_rdata(unit_rdata), .unit_err(unit_err)
    );

    wire [431:0] extrinsics0;
    wire [431:0] extrinsics1;
    wire [191:0] roi;

    pillar_params pillar_params_inst (
        .clk(pillar_clk), .rst(pillar_params_rst),
        .reg_stb(unit_stb[1]), .reg_we(preg_we), .reg_addr(preg_addr), .reg_wdata(preg_wdata),
        .reg_bank(preg_bank), .reg_ack(unit_ack[1]), .reg_rdata(unit_rdata[63:32]), .reg_err(unit_err[1]),
        .extrinsics0(extrinsics0), .extrinsics1(extrinsics1), .roi(roi)
    );

    // sweep assembly
    wire         work0_valid;
    wire         work0_ready;
    wire [1:0]   work0_kind;
    wire [9:0]   work0_slot;
    wire [7:0]   work0_count;
    wire         work0_bank;
    wire         work1_valid;
    wire         work1_ready;
    wire [1:0]   work1_kind;
    wire [9:0]   work1_slot;
    wire [7:0]   work1_count;
    wire         work1_bank;
    wire         sweep_valid;
    wire         sweep_ready;
    wire [255:0] sweep_data;

    assembler assembler_inst (
        .clk(pillar_clk), .rst(assembler_rst),
        .desc0_valid(desc0_valid), .desc0_ready(desc0_ready), .desc0_data(desc0_data), .desc0_ts(desc0_ts),
        .desc1_valid(desc1_valid), .desc1_ready(desc1_ready), .desc1_data(desc1_data), .desc1_ts(desc1_ts),
        .work0_valid(work0_valid), .work0_ready(work0_ready), .work0_kind(work0_kind),
        .work0_slot(work0_slot), .work0_count(work0_count), .work0_bank(work0_bank),
        .work1_valid(work1_valid), .work1_ready(work1_ready), .work1_kind(work1_kind),
        .work1_slot(work1_slot), .work1_count(work1_count), .work1_bank(work1_bank),
        .sweep_valid(sweep_valid), .sweep_ready(sweep_ready), .sweep_data(sweep_data),
        .open_req(open_req), .open_ack(open_ack), .open_bank(open_bank), .open_commit(open_commit),
        .reg_stb(unit_stb[0]), .reg_we(preg_we), .reg_addr(preg_addr), .reg_wdata(preg_wdata),
        .reg_bank(preg_bank), .reg_ack(unit_ack[0]), .reg_rdata(unit_rdata[31:0]), .reg_err(unit_err[0])
    );

    // pillar builders
    wire         done0_valid;
    wire         done0_ready;
    wire [127:0] done0_data;
    wire [63:0]  done0_drop;
    wire         done1_valid;
    wire         done1_ready;
    wire [127:0] done1_data;
    wire [63:0]  done1_drop;
    wire         cnt0_rd_set;
    wire [12:0]  cnt0_rd_addr;
    wire [5:0]   cnt0_rd_data;
    wire         cnt1_rd_set;
    wire [12:0]  cnt1_rd_addr;
    wire [5:0]   cnt1_rd_data;
    wire         bm0_rd_set;
    wire [12:0]  bm0_rd_addr;
    wire [31:0]  bm0_rd_data;
    wire         bm1_rd_set;
    wire [12:0]  bm1_rd_addr;
    wire [31:0]  bm1_rd_data;
    wire         release0;
    wire         release0_set;
    wire         release1;
    wire         release1_set;
    wire         maps_clean;

    builder #(.HEAD(0), .VARIANT(VARIANT)) builder0 (
        .clk(pillar_clk), .rst(builder0_rst),
        .work_valid(work0_valid), .work_ready(work0_ready), .work_kind(work0_kind),
        .work_slot(work0_slot), .work_count(work0_count), .work_bank(work0_bank),
        .slot_free(slot_free0),
        .done_valid(done0_valid), .done_ready(done0_ready), .done_data(done0_data), .done_drop(done0_drop),
        .cnt_rd_set(cnt0_rd_set), .cnt_rd_addr(cnt0_rd_addr), .cnt_rd_data(cnt0_rd_data),
        .bm_rd_set(bm0_rd_set), .bm_rd_addr(bm0_rd_addr), .bm_rd_data(bm0_rd_data),
        .release_pulse(release0), .release_set(release0_set), .maps_clean(maps_clean),
        .extrinsics(extrinsics0), .roi(roi),
        .req_valid(p1_req_valid), .req_ready(p1_req_ready), .req_write(p1_req_write),
        .req_addr(p1_req_addr), .req_len(p1_req_len),
        .wdata_valid(p1_wdata_valid), .wdata_ready(p1_wdata_ready), .wdata(p1_wdata),
        .rdata_valid(p1_rdata_valid), .rdata_ready(p1_rdata_ready), .rdata(p1_rdata), .wack(p1_wack)
    );

    builder #(.HEAD(1), .VARIANT(VARIANT)) builder1 (
        .clk(pillar_clk), .rst(builder1_rst),
        .work_valid(work1_valid), .work_ready(work1_ready), .work_kind(work1_kind),
        .work_slot(work1_slot), .work_count(work1_count), .work_bank(work1_bank),
        .slot_free(slot_free1),
        .done_valid(done1_valid), .done_ready(done1_ready), .done_data(done1_data), .done_drop(done1_drop),
        .cnt_rd_set(cnt1_rd_set), .cnt_rd_addr(cnt1_rd_addr), .cnt_rd_data(cnt1_rd_data),
        .bm_rd_set(bm1_rd_set), .bm_rd_addr(bm1_rd_addr), .bm_rd_data(bm1_rd_data),
        .release_pulse(release1), .release_set(release1_set), .maps_clean(maps_clean),
        .extrinsics(extrinsics1), .roi(roi),
        .req_valid(p2_req_valid), .req_ready(p2_req_ready), .req_write(p2_req_write),
        .req_addr(p2_req_addr), .req_len(p2_req_len),
        .wdata_valid(p2_wdata_valid), .wdata_ready(p2_wdata_ready), .wdata(p2_wdata),
        .rdata_valid(p2_rdata_valid), .rdata_ready(p2_rdata_ready), .rdata(p2_rdata), .wack(p2_wack)
    );

    // encoder and grid buffers
    wire         grid_take;
    wire         grid_ready;
    wire         grid_buf;
    wire         row_mark;
    wire         row_mark_buf;
    wire [9:0]   row_mark_row;
    wire [543:0] grid_rows0;
    wire [543:0] grid_rows1;
    wire         grid_handoff;
    wire         grid_handoff_buf;
    wire [1:0]   grid_held;
    wire         enc_valid;
    wire         enc_ready;
    wire [1057:0] enc_data;

    encoder #(.VARIANT(VARIANT)) encoder_inst (
        .clk(pillar_clk), .rst(encoder_rst),
        .reg_stb(unit_stb[2]), .reg_we(preg_we), .reg_addr(preg_addr), .reg_wdata(preg_wdata),
        .reg_bank(preg_bank), .reg_ack(unit_ack[2]), .reg_rdata(unit_rdata[95:64]), .reg_err(unit_err[2]),
        .roi_b0(roi[95:0]), .roi_b1(roi[191:96]),
        .sweep_valid(sweep_valid), .sweep_ready(sweep_ready), .sweep_data(sweep_data),
        .done0_valid(done0_valid), .done0_ready(done0_ready), .done0_data(done0_data), .done0_drop(done0_drop),
        .done1_valid(done1_valid), .done1_ready(done1_ready), .done1_data(done1_data), .done1_drop(done1_drop),
        .cnt0_rd_set(cnt0_rd_set), .cnt0_rd_addr(cnt0_rd_addr), .cnt0_rd_data(cnt0_rd_data),
        .cnt1_rd_set(cnt1_rd_set), .cnt1_rd_addr(cnt1_rd_addr), .cnt1_rd_data(cnt1_rd_data),
        .bm0_rd_set(bm0_rd_set), .bm0_rd_addr(bm0_rd_addr), .bm0_rd_data(bm0_rd_data),
        .bm1_rd_set(bm1_rd_set), .bm1_rd_addr(bm1_rd_addr), .bm1_rd_data(bm1_rd_data),
        .release0(release0), .release0_set(release0_set), .release1(release1), .release1_set(release1_set),
        .grid_take(grid_take), .grid_ready(grid_ready), .grid_buf(grid_buf),
        .row_mark(row_mark), .row_mark_buf(row_mark_buf), .row_mark_row(row_mark_row),
        .grid_rows0(grid_rows0), .grid_rows1(grid_rows1),
        .grid_handoff(grid_handoff), .grid_handoff_buf(grid_handoff_buf),
        .p3_req_valid(p3_req_valid), .p3_req_ready(p3_req_ready), .p3_req_write(p3_req_write),
        .p3_req_addr(p3_req_addr), .p3_req_len(p3_req_len),
        .p3_wdata_valid(p3_wdata_valid), .p3_wdata_ready(p3_wdata_ready), .p3_wdata(p3_wdata),
        .p3_rdata_valid(p3_rdata_valid), .p3_rdata_ready(), .p3_rdata(p3_rdata),
        .p3_wack(p3_wack),
        .conv_valid(enc_valid), .conv_ready(enc_ready), .conv_data(enc_data)
    );

    // one level per grid buffer, high while the convolution holds it
    wire [1:0] grid_held_pillar;

    cdc_sync #(.WIDTH(2)) grid_held_sync (
        .clk(pillar_clk), .d(grid_held), .q(grid_held_pillar)
    );

    grid_ctrl #(.VARIANT(VARIANT)) grid_ctrl_inst (
        .clk(pillar_clk), .rst(grid_ctrl_rst),
        .grid_take(grid_take), .grid_ready(grid_ready), .grid_buf(grid_buf),
        .row_mark(row_mark), .row_mark_buf(row_mark_buf), .row_mark_row(row_mark_row),
        .handoff(grid_handoff), .handoff_buf(grid_handoff_buf),
        .conv_held(grid_held_pillar),
        .maps_clean(maps_clean),
        .grid_rows0(grid_rows0), .grid_rows1(grid_rows1),
        .grid_state0(grid_state0), .grid_state1(grid_state1),
        .p5_req_valid(p5_req_valid), .p5_req_ready(p5_req_ready), .p5_req_write(),
        .p5_req_addr(p5_req_addr), .p5_req_len(p5_req_len),
        .p5_wdata_valid(p5_wdata_valid), .p5_wdata_ready(p5_wdata_ready), .p5_wdata(),
        .p5_rdata_valid(1'b0), .p5_rdata_ready(), .p5_rdata(32'd0),
        .p5_wack(p5_wack)
    );

    // convolution and packetizer
    wire         hdr_valid;
    wire         hdr_ready;
    wire [512:0] hdr_data;
    wire         px_valid;
    wire         px_ready;
    wire [31:0]  px_data;
    wire         px_end;

    conv #(.VARIANT(VARIANT)) conv_inst (
        .conv_clk(conv_clk), .conv_rst(conv_conv_rst), .pillar_clk(pillar_clk), .pillar_rst(conv_pillar_rst),
        .enc_valid(enc_valid), .enc_ready(enc_ready), .enc_data(enc_data),
        .grid_held(grid_held),
        .conv_accept(conv_accept), .conv_accept_bank(conv_accept_bank),
        .reg_stb(creg_stb), .reg_we(creg_we), .reg_addr(creg_addr), .reg_wdata(creg_wdata),
        .reg_bank(creg_bank), .reg_ack(creg_ack), .reg_rdata(creg_rdata), .reg_err(creg_err),
        .p4_req_valid(p4_req_valid), .p4_req_ready(p4_req_ready), .p4_req_write(),
        .p4_req_addr(p4_req_addr), .p4_req_len(p4_req_len),
        .p4_wdata_valid(), .p4_wdata_ready(1'b0), .p4_wdata(),
        .p4_rdata_valid(p4_rdata_valid), .p4_rdata_ready(), .p4_rdata(p4_rdata),
        .p4_wack(1'b0),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data),
        .px_valid(px_valid), .px_ready(px_ready), .px_data(px_data), .px_end(px_end)
    );

    packetizer packetizer_inst (
        .sys_clk(sys_clk), .sys_rst(packetizer_sys_rst), .conv_clk(conv_clk), .conv_rst(packetizer_conv_rst),
        .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_data(hdr_data),
        .px_valid(px_valid), .px_ready(px_ready), .px_data(px_data), .px_end(px_end),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
        .out_len(out_len), .sweep_done(sweep_done), .sweep_done_bank(sweep_done_bank)
    );

    /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
