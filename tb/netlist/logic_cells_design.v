// Adders, comparators, flip-flops of every reset kind and LUT RAM, for checking the logic cell models
`default_nettype none

module logic_cells_design (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] r,
    input  wire [31:0] s,
    output reg  [31:0] sum,
    output reg  [31:0] difference,
    output reg  [2:0]  compare,
    output reg  [15:0] count_async,
    output reg  [15:0] count_sync,
    output reg  [7:0]  falling,
    output wire [7:0]  lut_ram_q,
    output reg  [7:0]  lut_ram_r,
    output reg  [11:0] mixed
);

    // carry chains
    always @(posedge clk) begin
        sum <= r + s;
        difference <= r - s;
        compare <= {r < s, $signed(r[15:0]) > $signed(s[15:0]), r[23:0] == s[23:0]};
    end

    // asynchronous set and reset, enables
    always @(posedge clk or posedge reset)
        if (reset)
            count_async <= 16'hA5C3;
        else if (r[0])
            count_async <= count_async + s[3:0];

    always @(posedge clk)
        if (r[1])
            count_sync <= 16'h5A3C;
        else if (r[2])
            count_sync <= count_sync - 1'b1;

    always @(negedge clk or posedge reset)
        if (reset)
            falling <= 8'd0;
        else
            falling <= falling ^ r[15:8];

    // 16 words of 8 bits, written on the clock and read without it
    reg [7:0] words [0:15];
    always @(posedge clk)
        if (r[3])
            words[r[7:4]] <= s[7:0];
    assign lut_ram_q = words[s[11:8]];

    always @(posedge clk)
        lut_ram_r <= words[r[19:16]];

    // wide logic and a variable shift
    always @(posedge clk)
        mixed <= (r[11:0] & s[23:12]) ^ ({r[31:20]} >> s[29:28]) ^ {12{^s}};

endmodule

`default_nettype wire
