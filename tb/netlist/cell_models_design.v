// Block RAMs and products in the shapes synth_ecp5 maps, for checking the cell models
`default_nettype none

module cell_models_design (
    input  wire               clk,
    input  wire [31:0]        r,
    input  wire [31:0]        s,
    output reg  [35:0]        q36,
    output reg  [17:0]        qa,
    output reg  [17:0]        qb,
    output reg  [8:0]         q9,
    output reg  [3:0]         q4,
    output reg  signed [35:0] p,
    output reg  [31:0]        u,
    output reg  signed [25:0] w
);

    // 36 bits with byte enables
    reg [35:0] m36 [0:511];
    always @(posedge clk) begin
        if (r[0]) m36[r[10:2]][8:0] <= s[8:0];
        if (r[1]) m36[r[10:2]][17:9] <= s[17:9];
        if (r[11]) m36[r[10:2]][26:18] <= s[26:18];
        if (r[12]) m36[r[10:2]][35:27] <= {s[31:27], s[3:0]};
        q36 <= m36[r[21:13]];
    end

    // 18 bits, read before write, second read port
    reg [17:0] m18 [0:1023];
    always @(posedge clk) begin
        if (r[22]) m18[s[9:0]] <= {r[31:23], s[31:23]};
        qa <= m18[s[9:0]];
    end

    always @(posedge clk)
        qb <= m18[s[19:10]];

    // 9 and 4 bits
    reg [8:0] m9 [0:2047];
    always @(posedge clk) begin
        if (r[23]) m9[s[10:0]] <= r[8:0];
        q9 <= m9[s[21:11]];
    end

    reg [3:0] m4 [0:4095];
    always @(posedge clk) begin
        if (r[24]) m4[s[11:0]] <= r[28:25];
        q4 <= m4[{s[31:22], s[1:0]}];
    end

    // signed, unsigned and mixed products
    always @(posedge clk) begin
        p <= $signed(r[17:0]) * $signed(s[17:0]);
        u <= r[31:16] * s[31:16];
        w <= $signed(r[7:0]) * $signed({1'b0, s[16:0]});
    end

endmodule

`default_nettype wire
