`default_nettype none

// Extrinsics of both heads and the ROI box, two banks each
module pillar_params (
    input  wire         clk,
    input  wire         rst,

    input  wire         reg_stb,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */ // fields use the low bits only
    input  wire [31:0]  reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         reg_bank,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,
    output reg          reg_err,

    // bank b, word k at [216 b + 18 k +: 18], words R00..R22 then T0..T2
    output wire [431:0] extrinsics0,
    output wire [431:0] extrinsics1,
    // bank b, bound k at [96 b + 16 k +: 16], XMIN XMAX YMIN YMAX ZMIN ZMAX
    output wire [191:0] roi
);

    reg [17:0] head0_table [0:23];
    reg [17:0] head1_table [0:23];
    reg [15:0] roi_table   [0:11];

    // Reads come from a second copy in distributed RAM, indexed by table,
    // bank and word. Muxing the flip-flop tables for the slave instead costs
    // about a thousand LUTs.
    (* ram_style = "distributed" *)
    reg [17:0] readback [0:127];

    integer i;

    // Tables keep their contents through every reset, so they only get a
    // power-up value.
    initial begin
        for (i = 0; i < 24; i = i + 1) begin
            head0_table[i] = 18'd0;
            head1_table[i] = 18'd0;
        end
        for (i = 0; i < 12; i = i + 1)
            roi_table[i] = 16'd0;
        for (i = 0; i < 128; i = i + 1)
            readback[i] = 18'd0;
    end

    // address decode
    wire       in_range  = reg_addr[15:8] == 8'h11;
    wire [3:0] word      = reg_addr[3:0];
    wire       is_head0  = in_range && reg_addr[7:4] == 4'h0 && word < 4'd12;
    wire       is_head1  = in_range && reg_addr[7:4] == 4'h1 && word < 4'd12;
    wire       is_roi    = in_range && reg_addr[7:4] == 4'h2 && word < 4'd6;
    wire       is_table  = is_head0 || is_head1 || is_roi;
    wire [4:0] ext_index = (reg_bank ? 5'd12 : 5'd0) + {1'b0, word};
    wire [3:0] roi_index = (reg_bank ? 4'd6 : 4'd0) + word;
    wire [6:0] rb_index  = {reg_addr[5:4], reg_bank, word};
    wire [17:0] stored   = is_roi ? {{2{reg_wdata[15]}}, reg_wdata[15:0]} : reg_wdata[17:0];

    // Table write strobes
    // A write is decoded into one registered strobe per table word, so the
    // bridge's address ends at these flops instead of at every table enable.
    // The word is written on the edge that raises the ack.
    reg [23:0] head0_write;
    reg [23:0] head1_write;
    reg [11:0] roi_write;
    reg        readback_write;
    reg [6:0]  write_index;
    reg [17:0] write_data;

    wire write = reg_stb && reg_we;

    genvar g;
    generate
        for (g = 0; g < 24; g = g + 1) begin : head_strobe
            always @(posedge clk) begin
                head0_write[g] <= write && is_head0 && ext_index == g;
                head1_write[g] <= write && is_head1 && ext_index == g;
            end
        end
        for (g = 0; g < 12; g = g + 1) begin : roi_strobe
            always @(posedge clk)
                roi_write[g] <= write && is_roi && roi_index == g;
        end
    endgenerate

    always @(posedge clk) begin
        readback_write <= write && is_table;
        write_index <= rb_index;
        write_data <= stored;
    end

    always @(posedge clk) begin
        for (i = 0; i < 24; i = i + 1) begin
            if (head0_write[i])
                head0_table[i] <= write_data;
            if (head1_write[i])
                head1_table[i] <= write_data;
        end
        for (i = 0; i < 12; i = i + 1)
            if (roi_write[i])
                roi_table[i] <= write_data[15:0];
        if (readback_write)
            readback[write_index] <= write_data;
    end

    // Read back, sign-extended
    // The readback index and the read select are registered first, because
    // the bridge's address comes from the shell across the die. This puts
    // every access's answer a cycle later. The index equals address bits
    // that the encoder registers too, so the block is kept, or Yosys would
    // merge the two copies.
    reg       access_valid;
    reg       access_read;
    reg       access_error;
    reg [6:0] read_index;

    (* keep *)
    always @(posedge clk) begin
        access_valid <= reg_stb && !rst;
        access_read  <= reg_stb && !reg_we && is_table;
        access_error <= !is_table;
        read_index   <= rb_index;
    end

    wire [17:0] readback_word = readback[read_index];

    always @(posedge clk) begin
        reg_ack   <= access_valid && !rst;
        reg_err   <= access_error;
        reg_rdata <= access_read ? {{14{readback_word[17]}}, readback_word} : 32'd0;
    end

    generate
        for (g = 0; g < 24; g = g + 1) begin : flatten_extrinsics
            assign extrinsics0[18 * g +: 18] = head0_table[g];
            assign extrinsics1[18 * g +: 18] = head1_table[g];
        end
        for (g = 0; g < 12; g = g + 1) begin : flatten_roi
            assign roi[16 * g +: 16] = roi_table[g];
        end
    endgenerate

endmodule

`default_nettype wire
