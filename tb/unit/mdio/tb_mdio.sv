// MDIO master at its shell setting: MDC timing, clause 22 frames on the pin, the read sample point and the release after reads
`timescale 1ns/1ps
`default_nettype none

module tb_mdio;

    // sys at 125 MHz
    reg clk = 0;
    reg rst = 1;
    always #4.0 clk = ~clk;

    // Expected figures, which the self-test overrides to plant a wrong one.
    // A late_delay above 0 replaces the PHY delays of the reads.
    real expect_period = 512.0;
    real window_at     = 496.0;
    real late_delay    = 0.0;

    localparam real PERIOD_MIN = 400.0;
    localparam real PHASE_MIN  = 160.0;
    localparam real ACCESS_NS  = 32800.0;
    localparam real READ_NS    = 33056.0;

    // A PHY may drive until 300 ns after an MDC rise, and its release reaches
    // the FPGA pin up to 20 ns later (the return path of the MDIO budget).
    localparam real RELEASE_MIN = 320.0;
    localparam real RELEASE_GAP = 520.0;

    reg         start = 0;
    reg         read = 0;
    reg  [4:0]  phy = 0;
    reg  [4:0]  register_address = 0;
    reg  [15:0] write_data = 0;

    // Pin with the pull-up. The shared PHY model sees MDC only while
    // use_responder is set, and the bench's own PHY stays quiet then.
    wire mdc, mdio_o, mdio_oe;
    reg  phy_drive = 0;
    reg  phy_value = 1;
    bit  use_responder = 0;
    wire responder_mdc = mdc & use_responder;
    wire responder_pin;
    assign responder_pin = mdio_oe ? mdio_o : 1'bz;
    pullup (responder_pin);
    wire mdio_line = mdio_oe ? mdio_o : phy_drive ? phy_value : responder_pin;

    mdio_responder responder (.mdc(responder_mdc), .mdio(responder_pin));

    // the master as the shell sets it
    wire        shell_busy, shell_mdc, shell_mdio_o, shell_mdio_oe;
    wire [15:0] shell_read_data;

    mdio_master dut (
        .clk(clk), .rst(rst), .start(start), .read(read), .phy(phy),
        .register_address(register_address), .write_data(write_data),
        .busy(shell_busy), .read_data(shell_read_data),
        .mdc(shell_mdc), .mdio_o(shell_mdio_o), .mdio_oe(shell_mdio_oe), .mdio_i(mdio_line)
    );

    // Planted: a master with a 384 ns MDC period, which +fast_mdc puts on the pins instead.
    // It sits in the same build to spare a second compile.
    wire        fast_busy, fast_mdc, fast_mdio_o, fast_mdio_oe;
    wire [15:0] fast_read_data;
    bit         use_fast = 0;

    mdio_master #(.HALF_PERIOD(8'd24)) fast (
        .clk(clk), .rst(rst), .start(start), .read(read), .phy(phy),
        .register_address(register_address), .write_data(write_data),
        .busy(fast_busy), .read_data(fast_read_data),
        .mdc(fast_mdc), .mdio_o(fast_mdio_o), .mdio_oe(fast_mdio_oe), .mdio_i(mdio_line)
    );

    // Planted: a copy of the master that run.sh makes without the low half
    // after a read, which +short_gap puts on the pins.
    wire        short_busy, short_mdc, short_mdio_o, short_mdio_oe;
    wire [15:0] short_read_data;
    bit         use_short = 0;

    mdio_master_short_gap short (
        .clk(clk), .rst(rst), .start(start), .read(read), .phy(phy),
        .register_address(register_address), .write_data(write_data),
        .busy(short_busy), .read_data(short_read_data),
        .mdc(short_mdc), .mdio_o(short_mdio_o), .mdio_oe(short_mdio_oe), .mdio_i(mdio_line)
    );

    wire        busy      = use_fast ? fast_busy : use_short ? short_busy : shell_busy;
    wire [15:0] read_data = use_fast ? fast_read_data : use_short ? short_read_data : shell_read_data;
    assign mdc     = use_fast ? fast_mdc : use_short ? short_mdc : shell_mdc;
    assign mdio_o  = use_fast ? fast_mdio_o : use_short ? short_mdio_o : shell_mdio_o;
    assign mdio_oe = use_fast ? fast_mdio_oe : use_short ? short_mdio_oe : shell_mdio_oe;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) passed++;
        else begin
            failed++;
            if (failed < 40) $display("FAIL %s", what);
        end
    endtask

    // MDC and master output timing, kept per access
    realtime last_rise = -1.0, last_fall = -1.0, last_change = -1.0;
    real     period_min, period_max, high_min, high_max, low_min, low_max;
    real     setup_min, hold_min;
    real     idle_high_min = 1.0e9, idle_low_min = 1.0e9;
    int      rises;
    bit      frame_bit [0:127];
    bit      frame_oe  [0:127];
    int      contention = 0;

    task automatic clear_measures();
        period_min = 1.0e9; period_max = 0.0;
        high_min = 1.0e9; high_max = 0.0;
        low_min = 1.0e9; low_max = 0.0;
        setup_min = 1.0e9; hold_min = 1.0e9;
        rises = 0;
    endtask

    always @(posedge mdc) begin
        if (last_rise >= 0.0 && rises > 0) begin
            period_min = ($realtime - last_rise < period_min) ? $realtime - last_rise : period_min;
            period_max = ($realtime - last_rise > period_max) ? $realtime - last_rise : period_max;
        end
        if (last_fall >= 0.0) begin
            if (rises > 0) begin
                low_min = ($realtime - last_fall < low_min) ? $realtime - last_fall : low_min;
                low_max = ($realtime - last_fall > low_max) ? $realtime - last_fall : low_max;
            end
            if ($realtime - last_fall < idle_low_min) idle_low_min = $realtime - last_fall;
        end
        if (last_change >= 0.0 && $realtime - last_change < setup_min) setup_min = $realtime - last_change;
        if (rises < 128) begin
            frame_bit[rises] = mdio_line;
            frame_oe[rises] = mdio_oe;
        end
        rises++;
        last_rise = $realtime;
    end

    always @(negedge mdc) begin
        if (last_rise >= 0.0) begin
            high_min = ($realtime - last_rise < high_min) ? $realtime - last_rise : high_min;
            high_max = ($realtime - last_rise > high_max) ? $realtime - last_rise : high_max;
            if ($realtime - last_rise < idle_high_min) idle_high_min = $realtime - last_rise;
        end
        last_fall = $realtime;
    end

    // a change of what the master puts on the pin, value or release
    wire [1:0] driven = mdio_oe ? {1'b1, mdio_o} : 2'b00;
    always @(driven) begin
        if (last_rise >= 0.0 && $realtime - last_rise < hold_min) hold_min = $realtime - last_rise;
        last_change = $realtime;
    end

    // the PHY owns the pin from the first turnaround rise to the last data rise of a read
    bit reading = 0;
    always @(posedge clk) if (reading && rises >= 47 && rises <= 63 && mdio_oe) contention++;

    // Two drivers at once, timed to the picosecond at every change of
    // either enable, in any access and between accesses.
    wire     phy_driving = phy_drive | responder.drive;
    int      overlaps = 0;
    realtime overlap_start = 0.0, overlap_ns = 0.0;
    always @(mdio_oe or phy_driving) begin
        if (mdio_oe && phy_driving) begin
            overlaps++;
            overlap_start = $realtime;
        end else if (overlap_start > 0.0) begin
            overlap_ns += $realtime - overlap_start;
            overlap_start = 0.0;
        end
    end

    // Last data rise of a read, the PHY's release and the master's next
    // drive. A negative idle time is the overlap when the master came first.
    realtime last_read_rise = -1.0, phy_release = -1.0, drive_start = -1.0;
    real     idle_at_drive = 0.0;
    bit      release_pending = 0;
    always @(posedge mdc) if (reading && rises == 63) begin
        last_read_rise = $realtime;
        release_pending = 1;
    end
    always @(negedge phy_driving) begin
        if (release_pending && mdio_oe) idle_at_drive = drive_start - $realtime;
        phy_release = $realtime;
        release_pending = 0;
    end
    always @(posedge mdio_oe) begin
        drive_start = $realtime;
        idle_at_drive = release_pending ? 0.0 : $realtime - phy_release;
    end
    real     release_gap_min = 1.0e9, release_gap_max = 0.0, idle_after_phy_min = 1.0e9;
    int      gaps_measured = 0;
    int      last_gap = -1;

    // busy from its rise to its fall
    realtime busy_rise = 0.0, busy_fall = 0.0;
    always @(posedge busy) busy_rise = $realtime;
    always @(negedge busy) busy_fall = $realtime;

    // Clause 22 PHY. It decodes the frame from the pin at each MDC rise and,
    // on a read, drives the second turnaround bit and the data, each a set
    // delay after the rise that launches it. In window mode the bit is right
    // only within 4 ns of window_at after that rise and inverted elsewhere.
    localparam HUNT = 0, START = 1, HEADER = 2, WRITE_BITS = 3, TURNAROUND = 4, READ_BITS = 5;
    int         phy_state = HUNT;
    int         ones = 0;
    int         count = 0;
    reg  [11:0] header = 0;
    reg  [17:0] write_bits = 0;
    reg  [15:0] respond_data = 16'h0000;
    real        phy_delay = 0.0;
    bit         window_mode = 0;
    int         phy_reads = 0, phy_writes = 0;
    reg  [4:0]  seen_phy = 0, seen_register = 0;
    reg  [15:0] seen_data = 0;
    reg  [1:0]  seen_turnaround = 0;

    task automatic launch(input bit value);
        if (!use_responder) fork
            if (window_mode) begin
                #1.0;
                phy_drive = 1; phy_value = !value;
                #(window_at - 5.0);
                phy_value = value;
                #8.0;
                phy_value = !value;
            end else begin
                #(phy_delay);
                phy_drive = 1; phy_value = value;
            end
        join_none
    endtask

    task automatic release_line();
        if (!use_responder) fork
            begin
                #(window_mode ? 1.0 : phy_delay);
                phy_drive = 0;
            end
        join_none
    endtask

    always @(posedge mdc) begin
        case (phy_state)
            HUNT:
                if (mdio_line) ones++;
                else begin
                    if (ones >= 32) phy_state = START;
                    ones = 0;
                end
            START:
                if (mdio_line) begin
                    phy_state = HEADER;
                    count = 0;
                end else phy_state = HUNT;
            HEADER: begin
                header = {header[10:0], mdio_line};
                count++;
                if (count == 12) begin
                    seen_phy = header[9:5];
                    seen_register = header[4:0];
                    count = 0;
                    if (header[11:10] == 2'b10) begin
                        phy_state = TURNAROUND;
                        phy_reads++;
                    end else if (header[11:10] == 2'b01) phy_state = WRITE_BITS;
                    else phy_state = HUNT;
                end
            end
            WRITE_BITS: begin
                write_bits = {write_bits[16:0], mdio_line};
                count++;
                if (count == 18) begin
                    seen_turnaround = write_bits[17:16];
                    seen_data = write_bits[15:0];
                    phy_writes++;
                    phy_state = HUNT;
                end
            end
            TURNAROUND: begin
                launch(1'b0);
                phy_state = READ_BITS;
            end
            READ_BITS: begin
                if (count < 16) launch(respond_data[15 - count]);
                else begin
                    release_line();
                    phy_state = HUNT;
                end
                count++;
            end
            default: phy_state = HUNT;
        endcase
    end

    function automatic bit near(input real value, input real target);
        return value > target - 0.01 && value < target + 0.01;
    endfunction

    function automatic int field(input int first, input int width);
        int value = 0;
        for (int i = 0; i < width; i++) value = (value << 1) | frame_bit[first + i];
        return value;
    endfunction

    function automatic bit all_driven(input int first, input int last);
        for (int i = first; i <= last; i++) if (!frame_oe[i]) return 0;
        return 1;
    endfunction

    function automatic bit none_driven(input int first, input int last);
        for (int i = first; i <= last; i++) if (frame_oe[i]) return 0;
        return 1;
    endfunction

    // one access from start to the fall of busy, with every check of it
    task automatic access(input bit is_read, input [4:0] address, input [4:0] register_number,
                          input [15:0] data, input int gap, input string label);
        realtime begin_time, busy_time;
        reg [15:0] data_at_end;
        int reads_before = phy_reads;
        int writes_before = phy_writes;
        int overlaps_before = overlaps;
        realtime overlap_ns_before = overlap_ns;
        realtime read_rise_before = last_read_rise;
        bit after_read = reading;
        bit back_to_back = last_gap == 0 && gap == 0;
        reg [15:0] held = read_data;
        string name = $sformatf("%s %s phy %0d reg %0d data %h", label, is_read ? "read" : "write",
                                address, register_number, data);

        if (gap > 0) @(negedge clk);
        clear_measures();
        contention = 0;
        reading = is_read;
        respond_data = data;
        start = 1;
        read = is_read;
        phy = address;
        register_address = register_number;
        write_data = is_read ? ~data : data;
        @(negedge clk);
        start = 0;
        begin_time = $realtime;
        while (!busy && $realtime - begin_time < 100.0) @(negedge clk);
        check(busy, {name, ": busy after start"});
        while (busy && $realtime - begin_time < 50000.0) @(negedge clk);
        busy_time = busy_fall - busy_rise;
        data_at_end = read_data;
        repeat (gap) @(negedge clk);
        last_gap = gap;

        // MDC figures
        check(rises == 64, $sformatf("%s: %0d MDC rises, not 32 preamble and 32 frame bits", name, rises));
        check(near(period_min, expect_period) && near(period_max, expect_period),
              $sformatf("%s: MDC period %.1f to %.1f ns, expected %.1f", name, period_min, period_max,
                        expect_period));
        check(period_min >= PERIOD_MIN, $sformatf("%s: MDC period %.1f ns below the clause 22 400 ns",
                                                  name, period_min));
        check(near(high_min, expect_period / 2) && near(high_max, expect_period / 2) &&
              near(low_min, expect_period / 2) && near(low_max, expect_period / 2),
              $sformatf("%s: MDC high %.1f to %.1f ns, low %.1f to %.1f ns, expected half of %.1f",
                        name, high_min, high_max, low_min, low_max, expect_period));
        check(high_min >= PHASE_MIN && low_min >= PHASE_MIN,
              $sformatf("%s: MDC high %.1f ns or low %.1f ns below the clause 22 160 ns",
                        name, high_min, low_min));
        check(setup_min >= expect_period / 2 - 0.01 && hold_min >= expect_period / 2 - 0.01,
              $sformatf("%s: MDIO setup %.1f ns, hold %.1f ns about MDC rises, expected half a period",
                        name, setup_min, hold_min));
        check(busy_time > (is_read ? READ_NS : ACCESS_NS) - 50.0 &&
              busy_time < (is_read ? READ_NS : ACCESS_NS) + 50.0,
              $sformatf("%s: busy for %.1f ns, expected %.1f ns", name, busy_time,
                        is_read ? READ_NS : ACCESS_NS));

        // one driver at a time, from the previous access to the end of this one
        check(overlaps == overlaps_before,
              $sformatf("%s: master drove MDIO for %.1f ns while the PHY drove it, %0d times", name,
                        overlap_ns - overlap_ns_before, overlaps - overlaps_before));
        if (after_read && read_rise_before >= 0.0) begin
            real release_gap = drive_start - read_rise_before;
            real idle = idle_at_drive;
            gaps_measured++;
            release_gap_min = (release_gap < release_gap_min) ? release_gap : release_gap_min;
            release_gap_max = (release_gap > release_gap_max) ? release_gap : release_gap_max;
            idle_after_phy_min = (idle < idle_after_phy_min) ? idle : idle_after_phy_min;
            check(release_gap >= RELEASE_MIN,
                  $sformatf("%s: master drives %.1f ns after the last read rise, below %.1f ns",
                            name, release_gap, RELEASE_MIN));
            if (back_to_back)
                check(near(release_gap, RELEASE_GAP),
                      $sformatf("%s: back to back, master drives %.1f ns after the last read rise, expected %.1f",
                                name, release_gap, RELEASE_GAP));
        end

        // frame on the pin
        check(field(0, 32) == 32'hFFFF_FFFF && all_driven(0, 31),
              $sformatf("%s: preamble %h, driven %0d", name, field(0, 32), all_driven(0, 31)));
        check(field(32, 2) == 2'b01 && all_driven(32, 33),
              $sformatf("%s: start %b", name, field(32, 2)));
        check(field(34, 2) == (is_read ? 2'b10 : 2'b01) && all_driven(34, 35),
              $sformatf("%s: opcode %b", name, field(34, 2)));
        check(field(36, 5) == address && all_driven(36, 40),
              $sformatf("%s: PHY address %0d on the pin", name, field(36, 5)));
        check(field(41, 5) == register_number && all_driven(41, 45),
              $sformatf("%s: register address %0d on the pin", name, field(41, 5)));
        if (is_read) begin
            check(none_driven(46, 63), $sformatf("%s: master drives in the turnaround or data", name));
            check(contention == 0, $sformatf("%s: master drove MDIO in %0d cycles while the PHY owned it",
                                             name, contention));
            if (!window_mode) check(frame_bit[46] == 1'b1 && frame_bit[47] == 1'b0,
                  $sformatf("%s: turnaround %b%b on the pin", name, frame_bit[46], frame_bit[47]));
            check(phy_reads == reads_before + 1 && seen_phy == address && seen_register == register_number,
                  $sformatf("%s: PHY decoded %0d reads, phy %0d reg %0d", name, phy_reads - reads_before,
                            seen_phy, seen_register));
            check(data_at_end == data, $sformatf("%s: read data %h, PHY sent %h (PHY delay %.0f ns%s)",
                                                 name, data_at_end, data, phy_delay,
                                               window_mode ? $sformatf(", window at %.0f ns", window_at) : ""));
        end else begin
            check(field(46, 2) == 2'b10 && all_driven(46, 47),
                  $sformatf("%s: turnaround %b", name, field(46, 2)));
            check(field(48, 16) == data && all_driven(48, 63),
                  $sformatf("%s: data %h on the pin", name, field(48, 16)));
            check(phy_writes == writes_before + 1 && seen_phy == address && seen_register == register_number
                  && seen_turnaround == 2'b10 && seen_data == data,
                  $sformatf("%s: PHY decoded %0d writes, phy %0d reg %0d data %h", name,
                            phy_writes - writes_before, seen_phy, seen_register, seen_data));
            check(data_at_end == held && read_data == held,
                  $sformatf("%s: read data changed from %h to %h", name, held, read_data));
        end
    endtask

    initial begin
        real delays [0:4];
        // The shortest delay is 1 ns rather than 0, so that the bench's own pin
        // samples at the rise never race the PHY.
        delays = '{1.0, 100.0, 200.0, 300.0, 320.0};
        if ($value$plusargs("expect_period=%f", expect_period))
            $display("expected MDC period set to %.1f ns", expect_period);
        if ($value$plusargs("window_at=%f", window_at))
            $display("read window set to %.1f ns after MDC rises", window_at);
        if ($test$plusargs("fast_mdc")) begin
            use_fast = 1;
            $display("pins driven by the master with a 384 ns MDC period");
        end
        if ($test$plusargs("short_gap")) begin
            use_short = 1;
            $display("pins driven by the master copy without the low half after a read");
        end
        if ($value$plusargs("late_delay=%f", late_delay))
            $display("PHY output delay set to %.1f ns", late_delay);

        repeat (10) @(negedge clk);
        rst = 0;
        repeat (20) @(negedge clk);

        // writes
        access(0, 5'd0, 5'd0, 16'hA5C3, 80, "w1");
        access(0, 5'd31, 5'd31, 16'hFFFF, 80, "w2");
        access(0, 5'd21, 5'd10, 16'h0000, 80, "w3");
        access(0, 5'd10, 5'd21, 16'h5A3C, 80, "w4");
        for (int i = 0; i < 4; i++) access(0, 5'($urandom), 5'($urandom), 16'($urandom), 80, "wr");

        // reads over the PHY delays that clause 22 allows, plus the board return path
        for (int d = 0; d < 5; d++) begin
            phy_delay = (late_delay > 0.0) ? late_delay : delays[d];
            access(1, 5'd1, 5'd2, 16'hAAAA, 80, $sformatf("d%0d", int'(phy_delay)));
            access(1, 5'd30, 5'd17, 16'h5555, 80, $sformatf("d%0d", int'(phy_delay)));
            access(1, 5'($urandom), 5'($urandom), 16'($urandom), 80, $sformatf("d%0d", int'(phy_delay)));
        end

        // the last read data stays through a write
        access(0, 5'd4, 5'd4, 16'h1234, 80, "hold");

        // read sample point: the bit is right for 8 ns around the documented instant only
        window_mode = 1;
        access(1, 5'd7, 5'd9, 16'hC35A, 80, "window");
        access(1, 5'd25, 5'd6, 16'h3CA5, 80, "window");
        window_mode = 0;
        phy_delay = 300.0;

        // back to back, each start in the first cycle with busy low
        for (int i = 0; i < 3; i++) access(i[0], 5'd2, 5'(i), 16'h8001 + 16'(i), 0, "b2b");

        // back-to-back reads with the PHY holding every bit for 300 ns, then a write
        for (int i = 0; i < 4; i++)
            access(1, 5'd3, 5'(i + 8), 16'h8000 >> (4 * i) | 16'(i & 1), 0, "b2b read");
        access(0, 5'd3, 5'd12, 16'h7FFE, 0, "b2b read");

        // the same through the shared PHY model, which returns what was written
        use_responder = 1;
        access(0, 5'd9, 5'd3, 16'h6C1E, 80, "model");
        access(0, 5'd17, 5'd4, 16'h93E0, 80, "model");
        access(1, 5'd9, 5'd3, 16'h6C1E, 0, "model b2b");
        access(1, 5'd17, 5'd4, 16'h93E0, 0, "model b2b");
        access(1, 5'd9, 5'd1, 16'h796D, 0, "model b2b");
        access(0, 5'd9, 5'd3, 16'h0001, 0, "model b2b");
        access(1, 5'd9, 5'd3, 16'h0001, 0, "model b2b");
        access(1, 5'd17, 5'd4, 16'h93E0, 80, "model");
        use_responder = 0;
        repeat (80) @(negedge clk);

        // MDC outside the accesses as well
        check(idle_high_min >= PHASE_MIN && idle_low_min >= PHASE_MIN,
              $sformatf("MDC high %.1f ns or low %.1f ns below 160 ns over the whole run",
                        idle_high_min, idle_low_min));
        check(overlaps == 0 && gaps_measured > 0,
              $sformatf("%0d overlaps of master and PHY over the whole run, %0d read releases measured",
                        overlaps, gaps_measured));

        $display("release after reads: %0d measured, master drives %.1f to %.1f ns after the last data rise, %.1f ns at least after the PHY lets go; overlaps %0d, %.1f ns",
                 gaps_measured, release_gap_min, release_gap_max, idle_after_phy_min, overlaps, overlap_ns);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
