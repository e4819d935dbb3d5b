// Clause 22 management slave answering for every PHY address
`timescale 1ps/1ps
`default_nettype none

module mdio_responder #(
    // Every output change, the release after the last data bit included,
    // comes at the end of the clause's 0 to 300 ns clock-to-output window.
    parameter real T_OUTPUT = 300000.0
) (
    input wire mdc,
    inout wire mdio
);

    reg [15:0] registers [0:1023];
    reg        drive;
    reg        drive_value;
    integer    ones;
    integer    bit_count;
    reg [13:0] header;
    reg [15:0] shift;
    reg        reading;

    assign mdio = drive ? drive_value : 1'bz;

    initial begin : setup
        integer k;
        for (k = 0; k < 1024; k = k + 1)
            registers[k] = 16'h0000;
        // status register: link up, autonegotiation complete
        for (k = 0; k < 32; k = k + 1)
            registers[32 * k + 1] = 16'h796d;
        drive = 1'b0;
        drive_value = 1'b1;
        ones = 0;
        bit_count = -1;
        header = 14'd0;
        shift = 16'd0;
        reading = 1'b0;
    end

    always @(posedge mdc) begin : sample
        reg value;
        value = mdio !== 1'b0;

        if (bit_count < 0) begin
            // preamble of at least 32 ones, then start bits 01
            if (value)
                ones = ones + 1;
            else if (ones >= 32)
                bit_count = 0;
            else
                ones = 0;
        end else begin
            bit_count = bit_count + 1;

            // start bit 1, opcode, PHY and register address
            if (bit_count <= 13)
                header = {header[12:0], value};
            if (bit_count == 13) begin
                reading = header[11:10] == 2'b10;
                shift = registers[header[9:0]];
            end

            // turnaround, then data
            if (reading && bit_count >= 14 && bit_count <= 30) begin
                drive <= #(T_OUTPUT) 1'b1;
                if (bit_count == 14)
                    drive_value <= #(T_OUTPUT) 1'b0;
                else begin
                    drive_value <= #(T_OUTPUT) shift[15];
                    shift = {shift[14:0], 1'b0};
                end
            end
            if (!reading && bit_count >= 16)
                shift = {shift[14:0], value};

            if (bit_count == 31) begin
                if (!reading)
                    registers[header[9:0]] = shift;
                if (reading)
                    drive <= #(T_OUTPUT) 1'b0;
                bit_count = -1;
                ones = 0;
            end
        end
    end

endmodule

`default_nettype wire
