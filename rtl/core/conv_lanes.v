`default_nettype none

// One group of eight array lanes with the four line-buffer RAMs that feed them.
// Every broadcast input is registered once per group, so each weight and
// address register drives eight lanes or four RAMs.
//
// The module keeps its own hierarchy. Flattened, synthesis merges the eight
// groups' identical input registers into one, and the fan-out returns.
(* keep_hierarchy *)
module conv_lanes #(
    parameter GROUP = 0
) (
    input  wire         clk,

    input  wire         wr_en,
    input  wire [4:0]   wr_pair,
    input  wire [9:0]   wr_addr,
    input  wire [15:0]  wr_data,

    input  wire [9:0]   rd_addr,
    input  wire [2:0]   select,
    input  wire [2:0]   accumulate,
    input  wire         shift_next,
    input  wire [7:0]   weight,

    input  wire [7:0]   left_in,
    output wire [7:0]   right_out,
    input  wire [24:0]  chain_in,
    output wire [24:0]  chain_out
);

    // group copies
    reg [7:0]  weight_copy;
    reg [2:0]  select_copy;
    reg [2:0]  accumulate_copy;
    reg        shift_copy;
    reg [9:0]  rd_addr_copy;
    reg        wr_en_copy;
    reg [9:0]  wr_addr_copy;
    reg [15:0] wr_data_copy;
    reg [1:0]  wr_pair_copy;

    always @(posedge clk) begin
        weight_copy <= weight;
        select_copy <= select;
        accumulate_copy <= accumulate;
        shift_copy <= shift_next;
        rd_addr_copy <= rd_addr;
        wr_en_copy <= wr_en && (wr_pair[4:2] == GROUP);
        wr_pair_copy <= wr_pair[1:0];
        wr_addr_copy <= wr_addr;
        wr_data_copy <= wr_data;
    end

    // line buffer banks 8g to 8g+7
    wire [63:0] bank_q;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : pair
            /* verilator lint_off PINCONNECTEMPTY */
            // port A only writes here
            conv_ram #(.WIDTH(16), .DEPTH_LOG2(10)) line (
                .clk(clk),
                .a_en(wr_en_copy && wr_pair_copy == m),
                .a_bytes(2'b11),
                .a_addr(wr_addr_copy),
                .a_wdata(wr_data_copy),
                .a_rdata(),
                .b_read(1'b1),
                .b_hold(1'b1),
                .b_addr(rd_addr_copy),
                .b_rdata(bank_q[16*m +: 16])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    assign right_out = bank_q[63:56];

    // lanes
    wire [63:0]     left_bytes = {bank_q[55:0], left_in};
    wire [25*9-1:0] shadow_chain;
    assign shadow_chain[25*8 +: 25] = chain_in;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : lane
            conv_lane #(.PAD(GROUP == 0 && p == 0)) mac (
                .clk(clk),
                .weight(weight_copy),
                .own(bank_q[8*p +: 8]),
                .left(left_bytes[8*p +: 8]),
                .select(select_copy),
                .accumulate(accumulate_copy),
                .shift(shift_copy),
                .chain_in(shadow_chain[25*(p+1) +: 25]),
                .chain_out(shadow_chain[25*p +: 25])
            );
        end
    endgenerate

    assign chain_out = shadow_chain[24:0];

endmodule

`default_nettype wire
