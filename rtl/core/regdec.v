// Register decoder of the pillar domain: routes each access to the unit that
// owns its address range and answers unowned addresses with an error. It
// also answers the ID and GRID words, which the shell forwards here so that
// the variant's constants stay inside the core.
`default_nettype none

module regdec #(
    parameter [31:0] IDENTITY = 32'd0,
    parameter [31:0] GRID = 32'd0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_stb,
    input  wire [15:0] reg_addr,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         reg_err,

    output wire [2:0]  unit_stb,
    input  wire [2:0]  unit_ack,
    input  wire [95:0] unit_rdata,
    input  wire [2:0]  unit_err
);

    // ID and GRID 0x0000-0x0001, assembler 0x1000-0x10FF, parameters
    // 0x1100-0x11FF, encoder 0x1200-0x14FF
    wire to_identity = reg_addr[15:1] == 15'd0;
    wire to_assembler = reg_addr[15:8] == 8'h10;
    wire to_params = reg_addr[15:8] == 8'h11;
    wire to_encoder = reg_addr[15:8] >= 8'h12 && reg_addr[15:8] <= 8'h14;
    wire owned = to_identity | to_assembler | to_params | to_encoder;

    assign unit_stb = {3{reg_stb}} & {to_encoder, to_params, to_assembler};

    reg unowned;
    reg identity;
    reg identity_grid;

    always @(posedge clk) begin
        if (rst) begin
            unowned <= 1'b0;
            identity <= 1'b0;
            identity_grid <= 1'b0;
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            unowned <= reg_stb & ~owned;
            identity <= reg_stb & to_identity;
            identity_grid <= reg_addr[0];
            reg_ack <= (|unit_ack) | unowned | identity;
            reg_err <= (|(unit_ack & unit_err)) | unowned;
            reg_rdata <= (unit_ack[0] ? unit_rdata[31:0] : 32'd0) |
                         (unit_ack[1] ? unit_rdata[63:32] : 32'd0) |
                         (unit_ack[2] ? unit_rdata[95:64] : 32'd0) |
                         (identity ? (identity_grid ? GRID : IDENTITY) : 32'd0);
        end
    end

endmodule

`default_nettype wire
