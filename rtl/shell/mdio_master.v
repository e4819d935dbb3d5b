// Clause 22 MDIO master. MDC runs at the sys clock over 2 x HALF_PERIOD, and
// each frame is shifted out from one 64-bit word: preamble, start, opcode,
// PHY and register address, turnaround and data. MDIO changes as MDC falls
// and read data is sampled just before MDC rises, which leaves a PHY's
// 300 ns clock-to-output delay a whole MDC period. The pins are driven from
// plain copies of the internal clock and data, a cycle behind them.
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

    /* verilator lint_off PROCASSINIT */
    output reg         mdc = 1'b0,
    output reg         mdio_o = 1'b1,
    output reg         mdio_oe = 1'b0,
    /* verilator lint_on PROCASSINIT */
    input  wire        mdio_i
);

    wire mdio_in;
    cdc_sync #(.WIDTH(1)) mdio_sync (.clk(clk), .d(mdio_i), .q(mdio_in));

    reg [7:0]             phase;
    reg [63:0]            frame;
    reg [5:0]             bit_index;
    reg                   reading;
    reg                   clock_high;
    reg                   drive;
    reg                   settle;

    // registered a cycle ahead, as phase reaches HALF_PERIOD - 1
    reg                   half_end;

    // The frame shifts on a strobe of its own, registered a cycle ahead of
    // the falling edge, because clock_high also drives the MDC pin copy and
    // is placed by the pins, far from the 64 frame bits.
    wire                  half_end_next = (HALF_PERIOD == 8'd1) | (~half_end & (phase == HALF_PERIOD - 8'd2));
    wire                  clock_high_next = clock_high ^ half_end;
    reg                   shift_due;

    // The pin copies have no enable and no reset, so they can be placed next
    // to the pins, away from the counter. Read data is sampled a cycle after
    // the internal clock rises, in step with MDC at the pin.
    always @(posedge clk) begin
        mdc <= clock_high;
        mdio_o <= frame[63];
        mdio_oe <= drive;
    end

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            clock_high <= 1'b0;
            drive <= 1'b0;
            phase <= 8'd0;
            half_end <= HALF_PERIOD == 8'd1;
            frame <= {64{1'b1}};
            bit_index <= 6'd0;
            reading <= 1'b0;
            settle <= 1'b0;
            read_data <= 16'd0;
            shift_due <= 1'b0;
        end else if (~busy) begin
            clock_high <= 1'b0;
            phase <= 8'd0;
            half_end <= HALF_PERIOD == 8'd1;
            shift_due <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                reading <= read;
                bit_index <= 6'd0;
                drive <= 1'b1;
                frame <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register_address,
                          read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
            end
        end else begin
            phase <= half_end ? 8'd0 : phase + 8'd1;
            half_end <= half_end_next;
            shift_due <= half_end_next & clock_high_next;

            // low half ends: MDC rises and read data is sampled
            if (half_end & ~clock_high & ~settle)
                clock_high <= 1'b1;
            if (half_end & ~clock_high & settle) begin
                busy <= 1'b0;
                settle <= 1'b0;
            end
            if (clock_high & (phase == 8'd0) & reading & (bit_index >= 6'd48))
                read_data <= {read_data[14:0], mdio_in};

            // high half ends: MDC falls and the next bit goes out
            if (shift_due)
                frame <= {frame[62:0], 1'b1};
            if (half_end & clock_high) begin
                clock_high <= 1'b0;
                bit_index <= bit_index + 6'd1;
                if (reading & (bit_index == 6'd45))
                    drive <= 1'b0;
                // A PHY may hold the last data bit until 300 ns after the
                // last rise, so a read ends with one more low half, MDIO
                // released. The next frame then drives no earlier than
                // 2 x HALF_PERIOD + 1 cycles (520 ns) after that rise.
                if (bit_index == 6'd63) begin
                    busy <= reading;
                    settle <= reading;
                    drive <= 1'b0;
                end
            end
        end
    end

endmodule

`default_nettype wire
