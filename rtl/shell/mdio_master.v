// Clause 22 MDIO master. MDC runs at the sys clock over 2 x HALF_PERIOD, and
// each frame is shifted out from one 64-bit word: preamble, start, opcode,
// PHY and register address, turnaround and data. MDIO changes as MDC falls
// and read data is sampled just before MDC rises, which leaves a PHY's
// 300 ns clock-to-output delay a whole MDC period.
`default_nettype none

module mdio_master #(
    parameter [7:0] HALF_PERIOD = 8'd32
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output reg         busy,
    output reg  [15:0] read_data,

    output reg         mdc,
    output wire        mdio_o,
    output reg         mdio_oe,
    input  wire        mdio_i
);


    wire mdio_in;
    cdc_sync #(.WIDTH(1)) mdio_sync (.clk(clk), .d(mdio_i), .q(mdio_in));

    reg [7:0]             phase;
    reg [63:0]            frame;
    reg [5:0]             bit_index;
    reg                   reading;

    assign mdio_o = frame[63];

    wire half_end = phase == HALF_PERIOD - 8'd1;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            mdc <= 1'b0;
            mdio_oe <= 1'b0;
            phase <= 8'd0;
            frame <= {64{1'b1}};
            bit_index <= 6'd0;
            reading <= 1'b0;
            read_data <= 16'd0;
        end else if (~busy) begin
            mdc <= 1'b0;
            phase <= 8'd0;
            if (start) begin
                busy <= 1'b1;
                reading <= read;
                bit_index <= 6'd0;
                mdio_oe <= 1'b1;
                frame <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register_address,
                          read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
            end
        end else begin
            phase <= half_end ? 8'd0 : phase + 8'd1;

            // low half ends: sample, then MDC rises
            if (half_end & ~mdc) begin
                mdc <= 1'b1;
                if (reading & (bit_index >= 6'd48))
                    read_data <= {read_data[14:0], mdio_in};
            end

            // high half ends: MDC falls and the next bit goes out
            if (half_end & mdc) begin
                mdc <= 1'b0;
                frame <= {frame[62:0], 1'b1};
                bit_index <= bit_index + 6'd1;
                if (reading & (bit_index == 6'd45))
                    mdio_oe <= 1'b0;
                if (bit_index == 6'd63) begin
                    busy <= 1'b0;
                    mdio_oe <= 1'b0;
                end
            end
        end
    end

endmodule

`default_nettype wire
