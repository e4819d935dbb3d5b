`default_nettype none

// Line buffers and the 64-lane multiply-accumulate array. Lane p computes output
// position p of the current block from bank p of the line buffer, which holds
// the column pair (2p, 2p+1) of every block, or from its left neighbour's odd
// column when kx = 0. One weight a cycle is broadcast to all lanes, and after
// 288 steps the 64 sums are dumped into a shift chain for the requantizer.
module conv_array (
    input  wire               clk,

    input  wire               wr_en,
    input  wire [4:0]         wr_pair,
    input  wire [9:0]         wr_addr,
    input  wire [31:0]        wr_data,
    input  wire               edge_wr_en,
    input  wire [8:0]         edge_wr_addr,
    input  wire [7:0]         edge_wr_data,

    input  wire               step_valid,
    input  wire [9:0]         step_addr,
    input  wire [8:0]         step_edge_addr,
    input  wire               step_left,
    input  wire               step_pad,
    input  wire               step_zero,
    input  wire               step_first,
    input  wire               step_last,
    input  wire [4:0]         step_channel,
    input  wire               step_half,

    input  wire [7:0]         weight_data,

    output wire               dump_valid,
    output wire signed [24:0] dump_acc,
    output wire [4:0]         dump_channel,
    output wire [5:0]         dump_position,
    output wire               dump_half
);

    // control pipeline
    reg        c1_left, c1_pad, c1_zero, c1_first, c1_last, c1_valid, c1_half;
    reg        c2_left, c2_pad, c2_zero, c2_first, c2_last, c2_valid, c2_half;
    reg        c3_first, c3_last, c3_valid, c3_half;
    reg        c4_first, c4_last, c4_valid, c4_half;
    reg        c5_first, c5_last, c5_valid, c5_half;
    reg        c6_first, c6_last, c6_valid, c6_half;
    reg        c7_last, c7_valid, c7_half;
    reg        c8_last, c8_valid, c8_half;
    reg [4:0]  c1_channel, c2_channel, c3_channel, c4_channel, c5_channel, c6_channel, c7_channel, c8_channel;
    reg [8:0]  edge_rd_addr;

    always @(posedge clk) begin
        {c1_left, c1_pad, c1_zero} <= {step_left, step_pad, step_zero};
        {c1_first, c1_last, c1_valid, c1_half} <= {step_first, step_last, step_valid, step_half};
        c1_channel <= step_channel;
        edge_rd_addr <= step_edge_addr;

        {c2_left, c2_pad, c2_zero} <= {c1_left, c1_pad, c1_zero};
        {c2_first, c2_last, c2_valid, c2_half} <= {c1_first, c1_last, c1_valid, c1_half};
        c2_channel <= c1_channel;

        {c3_first, c3_last, c3_valid, c3_half} <= {c2_first, c2_last, c2_valid, c2_half};
        c3_channel <= c2_channel;

        {c4_first, c4_last, c4_valid, c4_half} <= {c3_first, c3_last, c3_valid, c3_half};
        c4_channel <= c3_channel;

        {c5_first, c5_last, c5_valid, c5_half} <= {c4_first, c4_last, c4_valid, c4_half};
        c5_channel <= c4_channel;

        {c6_first, c6_last, c6_valid, c6_half} <= {c5_first, c5_last, c5_valid, c5_half};
        c6_channel <= c5_channel;

        {c7_last, c7_valid, c7_half} <= {c6_last, c6_valid, c6_half};
        c7_channel <= c6_channel;

        {c8_last, c8_valid, c8_half} <= {c7_last, c7_valid, c7_half};
        c8_channel <= c7_channel;
    end

    // dump sequence state
    reg  [6:0] dump_count;
    reg  [5:0] dump_index;
    reg  [4:0] dump_channel_q;
    reg        dump_half_q;

    // the lanes load their chain from the finished sum a cycle after the last step
    wire dump_load = c8_valid & c8_last;
    wire dump_shift = (dump_count != 7'd0);

    // weight tree, one copy per half of the array
    wire [15:0] weight_half;

    conv_fanout #(.WIDTH(8)) lower (.clk(clk), .in(weight_data), .copy(weight_half[7:0]));
    conv_fanout #(.WIDTH(8)) upper (.clk(clk), .in(weight_data), .copy(weight_half[15:8]));

    // eight groups of eight lanes
    /* verilator lint_off UNUSEDSIGNAL */
    // the last group's right-hand bank has no neighbour to feed
    wire [8*9-1:0]  right;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [25*9-1:0] chain;
    reg  [7:0]      edge_held;

    assign right[7:0] = edge_held;
    assign chain[25*8 +: 25] = 25'd0;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            conv_lanes #(.GROUP(g)) lanes (
                .clk(clk),
                .wr_en(wr_en),
                .wr_pair(wr_pair),
                .wr_addr(wr_addr),
                .wr_data(wr_data[16*(g/4) +: 16]),
                .rd_addr(step_addr),
                .select({c2_left, c2_pad, c2_zero}),
                .accumulate({c6_valid, c6_first, c6_last}),
                .shift_next(dump_load | (dump_count > 7'd1)),
                .weight(weight_half[8*(g/4) +: 8]),
                .left_in(right[8*g +: 8]),
                .right_out(right[8*(g+1) +: 8]),
                .chain_in(chain[25*(g+1) +: 25]),
                .chain_out(chain[25*g +: 25])
            );
        end
    endgenerate

    // Column 128b - 1 for lane 0 of block b, in one small memory per row
    // slot. Each is read into its own register and the slot is picked a
    // cycle later, because one 320-entry read mux did not fit in a cycle.
    wire [39:0] edge_parts;
    reg  [2:0]  edge_slot;

    genvar e;
    generate
        for (e = 0; e < 5; e = e + 1) begin : edge_slot_memory
            (* ram_style = "distributed" *) reg [7:0] memory [0:63];
            reg [7:0] part;

            always @(posedge clk) begin
                if (edge_wr_en && edge_wr_addr[8:6] == e)
                    memory[edge_wr_addr[5:0]] <= edge_wr_data;
                part <= memory[edge_rd_addr[5:0]];
            end

            assign edge_parts[8*e +: 8] = part;
        end
    endgenerate

    always @(posedge clk) begin
        edge_slot <= edge_rd_addr[8:6];
        edge_held <= edge_parts[8*edge_slot +: 8];
    end

    // dump sequence
    always @(posedge clk) begin
        if (dump_load) begin
            dump_count <= 7'd64;
            dump_index <= 6'd0;
            dump_channel_q <= c8_channel;
            dump_half_q <= c8_half;
        end else if (dump_shift) begin
            dump_count <= dump_count - 7'd1;
            dump_index <= dump_index + 6'd1;
        end
    end

    assign dump_valid = dump_shift;
    assign dump_acc = chain[24:0];
    assign dump_channel = dump_channel_q;
    assign dump_position = dump_index;
    assign dump_half = dump_half_q;

endmodule

`default_nettype wire
