// Gigabit PHY seen from the MAC side over RGMII
`timescale 1ps/1ps
`default_nettype none

module rgmii_phy #(
    parameter integer PORT = 0
) (
    input  wire       phy_rst_n,
    output reg        rxc,
    output reg        rx_ctl,
    output reg  [3:0] rxd,
    input  wire       txc,
    input  wire       tx_ctl,
    input  wire [3:0] txd
);

    localparam integer MAX_FRAME = 2048;
    localparam integer GAP_BYTES = 12;
    localparam real T_SETUP = 1000.0;
    localparam real T_HOLD = 1000.0;
    localparam real T_SETTLE = 2.0e6;

    integer errors;
    integer verbose_limit;

    // frames queued towards the FPGA
    longint          frame_time [$];
    int              frame_length [$];
    byte unsigned    frame_bytes [$];
    integer          frames_sent;
    integer          frames_dropped;
    integer          current_length;
    real             last_frame_end;
    real             frame_end [$];
    real             quarter = 2000.0;
    reg              started = 1'b0;

    // frame received from the FPGA
    reg [7:0]        rx_frame [0:MAX_FRAME - 1];
    integer          rx_length;
    reg              rx_good;
    integer          frames_received;
    event            frame_done;

    reg [7:0]        capture [0:MAX_FRAME + 15];
    integer          capture_length;
    reg              in_frame;
    reg              tx_error_seen;
    integer          idle_cycles;
    reg              rise_ctl;
    reg [3:0]        rise_nibble;
    real             tx_changed;
    real             txc_edge;
    reg              txc_known;
    real             first_txc;

    task report(input string message);
        begin
            errors = errors + 1;
            if (errors <= verbose_limit)
                $display("[%0.3f ns] phy%0d: %0s", $realtime / 1000.0, PORT, message);
        end
    endtask

    task set_ppm(input integer ppm);
        quarter = 2000.0 / (1.0 + ppm * 1.0e-6);
    endtask

    task push_byte(input [7:0] value);
        frame_bytes.push_back(value);
    endtask

    task queue_frame(input longint time_ps, input integer length);
        begin
            frame_time.push_back(time_ps);
            frame_length.push_back(length);
        end
    endtask

    task start;
        started = 1'b1;
    endtask

    function integer frames_pending;
        frames_pending = frame_time.size();
    endfunction

    initial begin
        errors = 0;
        verbose_limit = 20;
        frames_sent = 0;
        frames_dropped = 0;
        frames_received = 0;
        last_frame_end = 0.0;
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        rx_length = 0;
        rx_good = 1'b0;
        capture_length = 0;
        in_frame = 1'b0;
        tx_error_seen = 1'b0;
        idle_cycles = GAP_BYTES;
        rise_ctl = 1'b0;
        rise_nibble = 4'h0;
        tx_changed = -1.0e12;
        txc_edge = -1.0e12;
        txc_known = 1'b0;
        first_txc = -1.0;
    end

    // receive direction: one byte a cycle, data edges a quarter period before clock edges
    initial begin : transmit_to_fpga
        real    next_time;
        integer remaining;
        integer gap;
        reg [7:0] value;
        reg       valid;
        reg       link;

        wait (started);
        next_time = $realtime;
        remaining = 0;
        gap = 0;
        forever begin
            link = phy_rst_n === 1'b1;

            // pick this cycle's byte
            if (remaining == 0 && gap == 0 && frame_time.size() > 0 && $realtime >= frame_time[0]) begin
                if (link) begin
                    current_length = frame_length[0];
                    remaining = current_length + 8;
                end else begin
                    $display("[%0.3f ns] phy%0d: frame dropped while the PHY is held in reset",
                             $realtime / 1000.0, PORT);
                    frames_dropped = frames_dropped + 1;
                    frame_end.push_back(-1.0);
                    repeat (frame_length[0]) void'(frame_bytes.pop_front());
                end
                void'(frame_time.pop_front());
                void'(frame_length.pop_front());
            end

            if (remaining > 0) begin
                valid = 1'b1;
                if (remaining > current_length + 1)
                    value = 8'h55;
                else if (remaining == current_length + 1)
                    value = 8'hd5;
                else
                    value = frame_bytes.pop_front();
                remaining = remaining - 1;
                if (remaining == 0) begin
                    gap = GAP_BYTES;
                    frames_sent = frames_sent + 1;
                    last_frame_end = next_time + 4.0 * quarter;
                    frame_end.push_back(last_frame_end);
                end
            end else begin
                valid = 1'b0;
                // in-band status: link up, 1000 Mb/s, full duplex
                value = link ? 8'hdd : 8'h00;
                if (gap > 0)
                    gap = gap - 1;
            end

            // rising half, with no data step when nothing changes
            if (rxd != value[3:0] || rx_ctl != valid) begin
                #(next_time - $realtime);
                rxd = value[3:0];
                rx_ctl = valid;
            end
            next_time = next_time + quarter;
            #(next_time - $realtime);
            if (link)
                rxc = 1'b1;
            next_time = next_time + quarter;

            // falling half
            if (rxd != value[7:4] || rx_ctl != valid) begin
                #(next_time - $realtime);
                rxd = value[7:4];
                rx_ctl = valid;
            end
            next_time = next_time + quarter;
            #(next_time - $realtime);
            rxc = 1'b0;
            next_time = next_time + quarter;
        end
    end

    // transmit direction: TXC is centred in the data
    always @(txd or tx_ctl) begin
        tx_changed = $realtime;
        if (phy_rst_n === 1'b1 && tx_changed - txc_edge < T_HOLD && txc_edge > 0.0)
            report("TXD or TX_CTL changed within the hold time after TXC");
    end

    // edges out of an unknown level at power-up are not checked
    always @(posedge txc) begin
        txc_edge = $realtime;
        if (phy_rst_n === 1'b1 && txc_known && txc_edge - tx_changed < T_SETUP)
            report("TXD or TX_CTL changed within the setup time before TXC rose");
        rise_ctl = tx_ctl;
        rise_nibble = txd;
        txc_known = 1'b1;
        if (first_txc < 0.0)
            first_txc = $realtime;
    end

    always @(negedge txc) begin : falling_edge
        reg [7:0] value;
        reg       enable;
        reg       error;
        txc_edge = $realtime;
        if (phy_rst_n === 1'b1 && txc_known && txc_edge - tx_changed < T_SETUP)
            report("TXD or TX_CTL changed within the setup time before TXC fell");
        value = {txd, rise_nibble};
        enable = rise_ctl;
        error = rise_ctl ^ tx_ctl;
`ifndef VERILATOR
        // unknown levels are tolerated while the MAC leaves reset
        if (first_txc >= 0.0 && $realtime - first_txc > T_SETTLE && ^{rise_ctl, tx_ctl} === 1'bx)
            report("unknown level on TX_CTL");
`endif
        if (enable === 1'b1) begin
            if (!in_frame) begin
                if (idle_cycles < GAP_BYTES)
                    report("inter-frame gap shorter than 12 bytes");
                in_frame = 1'b1;
                capture_length = 0;
                tx_error_seen = 1'b0;
            end
            if (error)
                tx_error_seen = 1'b1;
            if (capture_length < MAX_FRAME + 16)
                capture[capture_length] = value;
            capture_length = capture_length + 1;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                idle_cycles = 0;
                finish_frame();
            end
            idle_cycles = idle_cycles + 1;
        end
    end

    function [31:0] crc_update(input [31:0] crc, input [7:0] value);
        integer bit_index;
        reg [31:0] c;
        begin
            c = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if (c[0] ^ value[bit_index])
                    c = (c >> 1) ^ 32'hedb88320;
                else
                    c = c >> 1;
            crc_update = c;
        end
    endfunction

    task finish_frame;
        integer k;
        integer length;
        reg [31:0] crc;
        reg        good;
        reg        fcs_good;
        begin
            good = 1'b1;
            length = capture_length - 8;
            for (k = 0; k < 7; k = k + 1)
                if (k < capture_length && capture[k] != 8'h55)
                    good = 1'b0;
            if (!good || capture_length < 8 || capture[7] != 8'hd5) begin
                report("bad preamble or SFD");
                good = 1'b0;
            end
            if (tx_error_seen) begin
                report("TX_ER asserted inside a frame");
                good = 1'b0;
            end
            if (length < 64 || length > 1522) begin
                $display("[%0.3f ns] phy%0d: frame of %0d bytes", $realtime / 1000.0, PORT, length);
                report("frame length outside 64 to 1522 bytes");
                good = 1'b0;
            end
            if (length > MAX_FRAME)
                length = MAX_FRAME;
            if (length >= 4) begin
                crc = 32'hffffffff;
                fcs_good = 1'b1;
                for (k = 8; k < length + 4; k = k + 1)
                    crc = crc_update(crc, capture[k]);
                for (k = 0; k < 4; k = k + 1)
                    if (capture[length + 4 + k] != ~crc[8 * k +: 8])
                        fcs_good = 1'b0;
                if (!fcs_good) begin
                    report("bad FCS");
                    good = 1'b0;
                end
            end
            for (k = 0; k < length && k < MAX_FRAME; k = k + 1)
                rx_frame[k] = capture[k + 8];
            rx_length = length < 4 ? 0 : length - 4;
            rx_good = good;
            frames_received = frames_received + 1;
            -> frame_done;
        end
    endtask

endmodule

`default_nettype wire
