// Convolution weights, biases and requantizer scales of both banks
`default_nettype none

module conv_params (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_stb,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // every table field is 24 bits or narrower
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        reg_bank,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_err,

    input  wire [14:0] weight_addr,
    output wire [7:0]  weight_data,

    input  wire        table_bank,
    input  wire [4:0]  table_channel,
    output reg  [23:0] table_bias,
    output reg  [15:0] table_mult,
    output reg  [5:0]  table_shift,
    output reg  [7:0]  table_zp
);

    localparam [2:0] KIND_WEIGHT = 3'd0;
    localparam [2:0] KIND_BIAS   = 3'd1;
    localparam [2:0] KIND_MULT   = 3'd2;
    localparam [2:0] KIND_SHIFT  = 3'd3;
    localparam [2:0] KIND_ZP     = 3'd4;
    localparam [2:0] KIND_BAD    = 3'd5;

    // address decode
    reg [2:0] decode_kind;
    always @(*) begin
        if (reg_addr[15:14] == 2'b01 && reg_addr[13:0] < 14'd9216)
            decode_kind = KIND_WEIGHT;
        else if (reg_addr[15:5] == 11'h320)
            decode_kind = KIND_BIAS;
        else if (reg_addr[15:5] == 11'h321)
            decode_kind = KIND_MULT;
        else if (reg_addr[15:5] == 11'h322)
            decode_kind = KIND_SHIFT;
        else if (reg_addr == 16'h6460)
            decode_kind = KIND_ZP;
        else
            decode_kind = KIND_BAD;
    end

    reg        access_stb;
    reg [2:0]  access_kind;
    reg [14:0] access_weight_addr;
    reg [5:0]  access_index;
    reg        access_bank;
    reg [23:0] access_wdata;

    // write strobes, one register per table
    reg        weight_write;
    reg        bias_write;
    reg        mult_write;
    reg        shift_write;
    reg        zp_write;

    wire write_next = !rst && reg_stb && reg_we;

    always @(posedge clk) begin
        weight_write <= write_next && (decode_kind == KIND_WEIGHT);
        bias_write <= write_next && (decode_kind == KIND_BIAS);
        mult_write <= write_next && (decode_kind == KIND_MULT);
        shift_write <= write_next && (decode_kind == KIND_SHIFT);
        zp_write <= write_next && (decode_kind == KIND_ZP);
    end

    always @(posedge clk) begin
        access_kind <= decode_kind;
        access_weight_addr <= {1'b0, reg_addr[13:0]} + (reg_bank ? 15'd9216 : 15'd0);
        access_index <= {reg_bank, reg_addr[4:0]};
        access_bank <= reg_bank;
        access_wdata <= reg_wdata[23:0];
        if (rst)
            access_stb <= 1'b0;
        else
            access_stb <= reg_stb;
    end

    // weights in nine 2048-entry block RAMs, port A for registers, port B for the array
    wire [71:0] reg_chunk_q;
    wire [71:0] array_chunk_q;
    reg  [3:0]  reg_chunk, reg_chunk_held;
    reg  [3:0]  array_chunk, array_chunk_held;

    genvar n;
    generate
        for (n = 0; n < 9; n = n + 1) begin : chunk
            // Register writes only reach the bank that no sweep holds, so
            // they never meet an array read of the same address.
            conv_ram #(.WIDTH(8), .DEPTH_LOG2(11)) weights (
                .clk(clk),
                .a_en(weight_write && access_weight_addr[14:11] == n),
                .a_bytes(1'b1),
                .a_addr(access_weight_addr[10:0]),
                .a_wdata(access_wdata[7:0]),
                .a_rdata(reg_chunk_q[8*n +: 8]),
                .b_read(1'b1),
                .b_hold(1'b1),
                .b_addr(weight_addr[10:0]),
                .b_rdata(array_chunk_q[8*n +: 8])
            );
        end
    endgenerate

    always @(posedge clk) begin
        reg_chunk <= access_weight_addr[14:11];
        array_chunk <= weight_addr[14:11];
        reg_chunk_held <= reg_chunk;
        array_chunk_held <= array_chunk;
    end

    reg [7:0] reg_weight_q;
    reg [7:0] array_weight_q;

    always @(posedge clk) begin
        reg_weight_q <= reg_chunk_q[8*reg_chunk_held +: 8];
        array_weight_q <= array_chunk_q[8*array_chunk_held +: 8];
    end

    assign weight_data = array_weight_q;

    // per-channel tables
    reg [23:0] bias_mem [0:63];
    reg [15:0] mult_mem [0:63];
    reg [5:0]  shift_mem [0:63];
    reg [7:0]  zp_bank0;
    reg [7:0]  zp_bank1;

    always @(posedge clk) begin
        if (bias_write)
            bias_mem[access_index] <= access_wdata;
        if (mult_write)
            mult_mem[access_index] <= access_wdata[15:0];
        if (shift_write)
            shift_mem[access_index] <= access_wdata[5:0];
        if (zp_write && !access_bank)
            zp_bank0 <= access_wdata[7:0];
        if (zp_write && access_bank)
            zp_bank1 <= access_wdata[7:0];
    end

    always @(posedge clk) begin
        table_bias <= bias_mem[{table_bank, table_channel}];
        table_mult <= mult_mem[{table_bank, table_channel}];
        table_shift <= shift_mem[{table_bank, table_channel}];
        table_zp <= table_bank ? zp_bank1 : zp_bank0;
    end

    // read data and answer
    reg        answer_stb;
    reg [2:0]  answer_kind;
    reg [23:0] answer_bias;
    reg [15:0] answer_mult;
    reg [5:0]  answer_shift;
    reg [7:0]  answer_zp;
    reg        middle_stb, final_stb;
    reg [2:0]  middle_kind, final_kind;
    reg [31:0] middle_table, final_table;

    // The answer waits for the weight RAM anyway, so the table reads and
    // the choice between them take a cycle each.
    always @(posedge clk) begin
        middle_kind <= answer_kind;
        case (answer_kind)
            KIND_BIAS:  middle_table <= {{8{answer_bias[23]}}, answer_bias};
            KIND_MULT:  middle_table <= {16'd0, answer_mult};
            KIND_SHIFT: middle_table <= {26'd0, answer_shift};
            KIND_ZP:    middle_table <= {24'd0, answer_zp};
            default:    middle_table <= 32'd0;
        endcase
        final_kind <= middle_kind;
        final_table <= middle_table;
        if (rst) begin
            middle_stb <= 1'b0;
            final_stb <= 1'b0;
        end else begin
            middle_stb <= answer_stb;
            final_stb <= middle_stb;
        end
    end

    always @(posedge clk) begin
        answer_kind <= access_kind;
        answer_bias <= bias_mem[access_index];
        answer_mult <= mult_mem[access_index];
        answer_shift <= shift_mem[access_index];
        answer_zp <= access_bank ? zp_bank1 : zp_bank0;
        if (rst)
            answer_stb <= 1'b0;
        else
            answer_stb <= access_stb;
    end

    always @(posedge clk) begin
        reg_ack <= 1'b0;
        reg_err <= 1'b0;
        reg_rdata <= 32'd0;
        if (!rst && final_stb) begin
            reg_ack <= 1'b1;
            reg_err <= (final_kind == KIND_BAD);
            if (final_kind == KIND_WEIGHT)
                reg_rdata <= {{24{reg_weight_q[7]}}, reg_weight_q};
            else
                reg_rdata <= final_table;
        end
    end

endmodule

`default_nettype wire
