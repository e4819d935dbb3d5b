`default_nettype none

// Point front end of one head. A head point is rotated and translated into
// the vehicle frame with the Q14 extrinsics of the point's bank, tested
// against the inclusive ROI box and binned into a grid cell taken from the
// ROI lower corner. The pipeline has a fixed latency of seven cycles and
// never stalls, so the caller decides when a point may enter.
module frontend #(
    parameter VARIANT = 0
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         in_valid,
    input  wire [15:0]  in_x,
    input  wire [15:0]  in_y,
    input  wire [15:0]  in_z,
    input  wire [7:0]   in_r,
    input  wire         in_bank,

    input  wire [431:0] extrinsics,
    input  wire [191:0] roi,

    output reg          out_valid,
    output reg  [15:0]  out_vx,
    output reg  [15:0]  out_vy,
    output reg  [15:0]  out_vz,
    output reg  [7:0]   out_r,
    output reg          out_inside,
    output reg          out_in_grid,
    output reg  [9:0]   out_row,
    output reg  [8:0]   out_col
);

    localparam ROWS = (VARIANT == 1) ? 320 : (VARIANT == 2) ? 544 : 512;
    localparam COLS = (VARIANT == 1) ? 320 : 256;

    localparam signed [23:0] ROW_LIMIT = ROWS * 32;
    localparam signed [23:0] COL_LIMIT = COLS * 32;

    genvar g, k;

    // input and bank select
    reg               s0_valid;
    reg        [7:0]  s0_r;
    reg               s0_bank;
    reg signed [15:0] s0_p [0:2];
    reg signed [17:0] s0_rot [0:8];

    always @(posedge clk) begin
        s0_valid <= in_valid && !rst;
        s0_r     <= in_r;
        s0_bank  <= in_bank;
        s0_p[0]  <= in_x;
        s0_p[1]  <= in_y;
        s0_p[2]  <= in_z;
    end

    generate
        for (g = 0; g < 9; g = g + 1) begin : rotation
            always @(posedge clk)
                s0_rot[g] <= extrinsics[216 * in_bank + 18 * g +: 18];
        end
    endgenerate

    // sideband through the arithmetic stages
    reg        [3:0]  side_valid;
    reg        [7:0]  side_r [0:3];
    reg        [3:0]  side_bank;

    always @(posedge clk) begin
        side_valid <= rst ? 4'd0 : {side_valid[2:0], s0_valid};
        side_bank  <= {side_bank[2:0], s0_bank};
        side_r[0]  <= s0_r;
        side_r[1]  <= side_r[0];
        side_r[2]  <= side_r[1];
        side_r[3]  <= side_r[2];
    end

    // per axis: products, rounded sum split over two stages, translation
    reg        [68:0] s4_flat;

    generate
        for (g = 0; g < 3; g = g + 1) begin : axis
            reg signed [33:0] product [0:2];
            reg signed [34:0] left;
            reg signed [34:0] right;
            /* verilator lint_off UNUSEDSIGNAL */ // fraction bits drop at the shift
            reg signed [35:0] sum;
            /* verilator lint_on UNUSEDSIGNAL */

            wire [17:0]        t      = extrinsics[216 * side_bank[2] + 18 * (9 + g) +: 18];
            wire signed [22:0] offset = {{5{t[17]}}, t};
            wire signed [22:0] scaled = {sum[35], sum[35:14]};

            for (k = 0; k < 3; k = k + 1) begin : term
                always @(posedge clk)
                    product[k] <= s0_rot[3 * g + k] * s0_p[k];
            end

            always @(posedge clk) begin
                left    <= product[0] + product[1];
                right   <= product[2] + 35'sd8192;
                sum     <= left + right;
                s4_flat[23 * g +: 23] <= scaled + offset;
            end
        end
    endgenerate

    wire signed [22:0] s4_v [0:2];

    assign s4_v[0] = s4_flat[22:0];
    assign s4_v[1] = s4_flat[45:23];
    assign s4_v[2] = s4_flat[68:46];

    wire              s4_valid = side_valid[3];
    wire       [7:0]  s4_r     = side_r[3];
    wire              s4_bank  = side_bank[3];

    // ROI test and offsets from the lower corner
    reg               s5_valid;
    reg signed [22:0] s5_v [0:2];
    reg        [7:0]  s5_r;
    reg        [5:0]  s5_bound_ok;
    reg signed [23:0] s5_dx;
    reg signed [23:0] s5_dy;

    wire signed [22:0] bound [0:5];

    generate
        for (g = 0; g < 6; g = g + 1) begin : roi_bounds
            wire [15:0] b = roi[96 * s4_bank + 16 * g +: 16];

            assign bound[g] = {{7{b[15]}}, b};
        end
    endgenerate

    always @(posedge clk) begin
        s5_valid <= s4_valid && !rst;
        s5_r     <= s4_r;
        s5_v[0]  <= s4_v[0];
        s5_v[1]  <= s4_v[1];
        s5_v[2]  <= s4_v[2];
        s5_bound_ok <= {s4_v[2] <= bound[5], s4_v[2] >= bound[4],
                        s4_v[1] <= bound[3], s4_v[1] >= bound[2],
                        s4_v[0] <= bound[1], s4_v[0] >= bound[0]};
        s5_dx <= {s4_v[0][22], s4_v[0]} - {bound[0][22], bound[0]};
        s5_dy <= {s4_v[1][22], s4_v[1]} - {bound[2][22], bound[2]};
    end

    // grid index
    wire in_roi = &s5_bound_ok;

    always @(posedge clk) begin
        out_valid   <= s5_valid && !rst;
        out_vx      <= s5_v[0][15:0];
        out_vy      <= s5_v[1][15:0];
        out_vz      <= s5_v[2][15:0];
        out_r       <= s5_r;
        out_inside  <= in_roi;
        out_in_grid <= in_roi && s5_dx < ROW_LIMIT && s5_dy < COL_LIMIT;
        out_row     <= s5_dx[14:5];
        out_col     <= s5_dy[13:5];
    end

endmodule

`default_nettype wire
