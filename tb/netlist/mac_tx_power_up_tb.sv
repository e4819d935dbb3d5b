// TX_EN of mac_tx from configuration to its first frame, RTL and synthesized netlist side by side
`timescale 1ns/1ps
`default_nettype none

module mac_tx_power_up_tb;

    // The clock starts late and the reset arrives two edges after it, as the
    // PLL and the local reset copy deliver them in the device.
    localparam real CLOCK_START = 100.0;
    localparam integer OPEN_EDGES = 2;
    localparam integer RESET_EDGES = 16;
    localparam integer IDLE_EDGES = 200;
    localparam integer FRAME_EDGES = 120;
    localparam integer ARP_FRAME_BYTES = 8 + 60 + 4;

    reg        clk = 1'b0;
    reg        rst = 1'b0;
    reg        arp_seen = 1'b0;
    wire [7:0] tx_byte [0:1];
    wire       tx_en [0:1];
    wire       q_ready [0:1];

    mac_tx rtl (
        .clk(clk), .rst(rst),
        .local_mac(48'h02_00_00_00_00_02), .local_ip(32'hC0A8_0102),
        .q_valid(1'b0), .q_ready(q_ready[0]), .q_data(36'd0),
        .arp_seen(arp_seen), .arp_mac(48'h02_00_00_00_00_77), .arp_ip(32'hC0A8_0177),
        .tx_byte(tx_byte[0]), .tx_en(tx_en[0])
    );

    mac_tx_gates gates (
        .clk(clk), .rst(rst),
        .local_mac(48'h02_00_00_00_00_02), .local_ip(32'hC0A8_0102),
        .q_valid(1'b0), .q_ready(q_ready[1]), .q_data(36'd0),
        .arp_seen(arp_seen), .arp_mac(48'h02_00_00_00_00_77), .arp_ip(32'hC0A8_0177),
        .tx_byte(tx_byte[1]), .tx_en(tx_en[1])
    );

    integer passed = 0;
    integer failed = 0;
    integer edges = 0;
    integer frame_bytes [0:1];
    integer view;

    task check(input ok, input [8*64-1:0] what);
        if (ok) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed <= 10)
                $display("FAIL %0.1f ns: %0s", $realtime, what);
        end
    endtask

    // stimulus
    initial begin
        #(CLOCK_START);
        forever #4 clk = ~clk;
    end

    always @(negedge clk) begin
        edges = edges + 1;
        rst = edges > OPEN_EDGES && edges <= OPEN_EDGES + RESET_EDGES;
        arp_seen = edges == OPEN_EDGES + RESET_EDGES + IDLE_EDGES;
    end

    // quiet from configuration until the ARP request
    initial begin
        #1;
        check(tx_en[0] === 1'b0, "RTL TX_EN not low at configuration");
        check(tx_en[1] === 1'b0, "netlist TX_EN not low at configuration");
        while (edges < OPEN_EDGES + RESET_EDGES + IDLE_EDGES) begin
            @(posedge clk);
            #1;
            check(tx_en[0] === 1'b0, "RTL TX_EN not low before the first frame");
            check(tx_en[1] === 1'b0, "netlist TX_EN not low before the first frame");
        end
    end

    // the reply frame, the same on both
    initial begin
        frame_bytes[0] = 0;
        frame_bytes[1] = 0;
        wait (edges == OPEN_EDGES + RESET_EDGES + IDLE_EDGES);
        repeat (FRAME_EDGES) begin
            @(posedge clk);
            #1;
            for (view = 0; view < 2; view = view + 1)
                if (tx_en[view] === 1'b1)
                    frame_bytes[view] = frame_bytes[view] + 1;
            check({tx_en[0], tx_byte[0]} === {tx_en[1], tx_byte[1]}, "netlist output differs from the RTL");
        end
        check(frame_bytes[0] == ARP_FRAME_BYTES, "RTL reply frame has the wrong length");
        check(frame_bytes[1] == ARP_FRAME_BYTES, "netlist reply frame has the wrong length");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "TX_EN is not quiet from configuration");
        $finish;
    end

endmodule

`default_nettype wire
