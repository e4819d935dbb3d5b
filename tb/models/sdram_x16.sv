// Behavioural x16 256 Mbit SDR SDRAM with timing and protocol checks
`timescale 1ps/1ps
`default_nettype none

module sdram_x16 #(
    parameter integer PART = 0
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [1:0]  dqm,
    inout  wire [15:0] dq
);

    // device figures in ps
    localparam real T_RCD = 18000.0;
    localparam real T_RP = 18000.0;
    localparam real T_RAS = 42000.0;
    localparam real T_RAS_MAX = 100.0e6;
    localparam real T_RC = 60000.0;
    localparam real T_RRD = 12000.0;
    localparam real T_WR = 12000.0;
    localparam real T_RFC = 66000.0;
    localparam integer T_MRD_CYCLES = 2;
    localparam real T_AC = 5400.0;
    localparam real T_OH = 2700.0;
    localparam real T_IS = 1500.0;
    localparam real T_IH = 800.0;
    localparam real T_POWER_UP = 200.0e6;
    localparam real T_SETTLE = 2.0e6;
    localparam real T_REFRESH_WINDOW = 64.0e9;
    localparam integer REFRESH_ROWS = 8192;
    localparam real NEVER = -1.0e15;

    // command encodings {ras_n, cas_n, we_n}
    localparam [2:0] CMD_NOP = 3'b111;
    localparam [2:0] CMD_ACTIVE = 3'b011;
    localparam [2:0] CMD_READ = 3'b101;
    localparam [2:0] CMD_WRITE = 3'b100;
    localparam [2:0] CMD_TERMINATE = 3'b110;
    localparam [2:0] CMD_PRECHARGE = 3'b010;
    localparam [2:0] CMD_REFRESH = 3'b001;
    localparam [2:0] CMD_MODE = 3'b000;

    localparam integer INIT_POWER_UP = 0;
    localparam integer INIT_PRECHARGE = 1;
    localparam integer INIT_REFRESH = 2;
    localparam integer INIT_DONE = 3;

    integer violations;
    integer refreshes;
    integer seed = 1;
    integer verbose_limit;
    reg     trace;

    // storage, sparse under Verilator
`ifdef VERILATOR
    logic [15:0] memory [int unsigned];
`else
    reg [15:0] memory [0:(1 << 24) - 1];
    reg        written [0:(1 << 24) - 1];
`endif

    // bank state
    reg        bank_active [0:3];
    reg [12:0] bank_row [0:3];
    real       bank_activated [0:3];
    real       bank_precharged [0:3];
    real       bank_last_write [0:3];
    reg        auto_pending [0:3];
    real       auto_start [0:3];
    real       last_activate;
    real       last_refresh;
    integer    mode_cycle;

    // mode register
    integer    burst_length;
    integer    cas_latency;
    reg        single_write;
    reg        mode_set;

    // burst in progress
    reg        burst_on;
    reg        burst_write;
    reg        burst_auto;
    reg [1:0]  burst_bank;
    reg [12:0] burst_row;
    reg [8:0]  burst_column;
    integer    burst_index;
    integer    burst_count;

    // read output pipeline, indexed by clock count
    reg        pipe_valid [0:15];
    reg [15:0] pipe_data [0:15];
    reg [1:0]  pipe_mask [0:15];

    // init and refresh tracking
    integer    init_state;
    integer    init_refreshes;
    real       first_clock;
    real       refresh_time [0:REFRESH_ROWS - 1];
    integer    refresh_head;
    reg        refresh_late;
    reg        ras_late [0:3];

    integer    cycle;
    reg        cke_previous;
    real       now;
    real       last_edge;
    real       clock_period;
    real       ctrl_changed;
    real       dqm_changed;
    real       dq_changed;
    reg        write_beat_at_edge;

    reg [1:0]  drive_enable;
    reg [15:0] drive_value;
    reg [1:0]  next_enable;
    reg [15:0] next_value;
    event      output_step;

    assign dq[7:0] = drive_enable[0] ? drive_value[7:0] : 8'bz;
    assign dq[15:8] = drive_enable[1] ? drive_value[15:8] : 8'bz;

    task set_seed(input integer value);
        seed = value;
    endtask

    task violation(input string message);
        begin
            violations = violations + 1;
            if (violations <= verbose_limit)
                $display("[%0.3f ns] sdram%0d: %0s", $realtime / 1000.0, PART, message);
            else if (violations == verbose_limit + 1)
                $display("[%0.3f ns] sdram%0d: further violations not shown", $realtime / 1000.0, PART);
        end
    endtask

    // power-up contents, a hash of seed and address so that no fill is needed
    function [15:0] power_up_word(input [23:0] address);
        reg [31:0] x;
        begin
            x = {8'h00, address} * 32'h9e3779b1 ^ seed * 32'h85ebca77 ^ (PART + 1) * 32'hc2b2ae3d;
            x = x ^ (x >> 15);
            x = x * 32'h2c1b3c6d;
            x = x ^ (x >> 12);
            x = x * 32'h297a2d39;
            x = x ^ (x >> 15);
            power_up_word = x[15:0];
        end
    endfunction

    function integer initialized;
        initialized = init_state == INIT_DONE;
    endfunction

    function [15:0] read_word(input [23:0] address);
`ifdef VERILATOR
        if (memory.exists({8'h00, address}))
            read_word = memory[{8'h00, address}];
        else
            read_word = power_up_word(address);
`else
        if (written[address] === 1'b1)
            read_word = memory[address];
        else
            read_word = power_up_word(address);
`endif
    endfunction

    task write_word(input [23:0] address, input [15:0] data, input [1:0] mask);
        reg [15:0] merged;
        begin
            merged = read_word(address);
            if (!mask[0])
                merged[7:0] = data[7:0];
            if (!mask[1])
                merged[15:8] = data[15:8];
`ifdef VERILATOR
            memory[{8'h00, address}] = merged;
`else
            memory[address] = merged;
            written[address] = 1'b1;
`endif
        end
    endtask

    function [8:0] burst_address(input [8:0] start, input integer index);
        if (burst_length == 0)
            burst_address = start + index[8:0];
        else
            burst_address = (start & ~(burst_length[8:0] - 9'd1)) |
                            ((start + index[8:0]) & (burst_length[8:0] - 9'd1));
    endfunction

    initial begin : setup
        integer k;
        violations = 0;
        refreshes = 0;
        verbose_limit = 50;
        trace = $test$plusargs("sdram_trace");
        for (k = 0; k < 4; k = k + 1) begin
            bank_active[k] = 1'b0;
            bank_row[k] = 13'd0;
            bank_activated[k] = NEVER;
            bank_precharged[k] = NEVER;
            bank_last_write[k] = NEVER;
            auto_pending[k] = 1'b0;
            auto_start[k] = 0.0;
            ras_late[k] = 1'b0;
        end
        for (k = 0; k < 16; k = k + 1) begin
            pipe_valid[k] = 1'b0;
            pipe_data[k] = 16'd0;
            pipe_mask[k] = 2'b00;
        end
        last_activate = NEVER;
        last_refresh = NEVER;
        mode_cycle = -100;
        burst_length = 1;
        cas_latency = 3;
        single_write = 1'b0;
        mode_set = 1'b0;
        burst_on = 1'b0;
        burst_write = 1'b0;
        burst_auto = 1'b0;
        burst_bank = 2'd0;
        burst_row = 13'd0;
        burst_column = 9'd0;
        burst_index = 0;
        burst_count = 0;
        init_state = INIT_POWER_UP;
        init_refreshes = 0;
        first_clock = -1.0;
        refresh_head = 0;
        refresh_late = 1'b0;
        cycle = 0;
        cke_previous = 1'b0;
        last_edge = NEVER;
        clock_period = 8000.0;
        ctrl_changed = NEVER;
        dqm_changed = NEVER;
        dq_changed = NEVER;
        write_beat_at_edge = 1'b0;
        drive_enable = 2'b00;
        drive_value = 16'd0;
        next_enable = 2'b00;
        next_value = 16'd0;
    end

    // input setup and hold
    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a) begin
        ctrl_changed = $realtime;
        if (cke_previous && ctrl_changed - last_edge < T_IH)
            violation("tIH, command or address changed after the clock edge");
    end

    always @(dqm) begin
        dqm_changed = $realtime;
        if (cke_previous && dqm_changed - last_edge < T_IH)
            violation("tIH, DQM changed after the clock edge");
    end

    always @(dq) begin
        dq_changed = $realtime;
        if (write_beat_at_edge && dq_changed - last_edge < T_IH)
            violation("tIH, write data changed after the clock edge");
    end

    // clock edge
    always @(posedge clk) begin : edge_step
        reg [2:0] command;
        reg       command_valid;

        now = $realtime;
        cycle = cycle + 1;
        if (first_clock < 0.0)
            first_clock = now;
        else
            clock_period = now - last_edge;

        if (cke_previous) begin
            if (now - ctrl_changed < T_IS)
                violation("tIS, command or address changed before the clock edge");
            if (now - dqm_changed < T_IS)
                violation("tIS, DQM changed before the clock edge");
`ifndef VERILATOR
            // unknown levels are tolerated while the controller leaves reset
            if (now - first_clock > T_SETTLE) begin
                if (^{cke, cs_n} === 1'bx)
                    violation("unknown level on CKE or CS_n");
                else if (cs_n === 1'b0 && ^{ras_n, cas_n, we_n} === 1'bx)
                    violation("unknown command");
                else if (cs_n === 1'b0 && ^ba === 1'bx && ({ras_n, cas_n, we_n} == CMD_ACTIVE ||
                         {ras_n, cas_n, we_n} == CMD_READ || {ras_n, cas_n, we_n} == CMD_WRITE ||
                         ({ras_n, cas_n, we_n} == CMD_PRECHARGE && a[10] === 1'b0)))
                    violation("unknown bank address");
                else if (cs_n === 1'b0 && ^a === 1'bx && ({ras_n, cas_n, we_n} == CMD_ACTIVE ||
                         {ras_n, cas_n, we_n} == CMD_MODE))
                    violation("unknown address");
                else if (cs_n === 1'b0 && ^{a[10], a[8:0]} === 1'bx &&
                         ({ras_n, cas_n, we_n} == CMD_READ || {ras_n, cas_n, we_n} == CMD_WRITE))
                    violation("unknown column address");
                else if (cs_n === 1'b0 && a[10] === 1'bx && {ras_n, cas_n, we_n} == CMD_PRECHARGE)
                    violation("unknown A10 with PRECHARGE");
                if (^dqm === 1'bx && (burst_on || pipe_valid[(cycle + 2) % 16]))
                    violation("unknown DQM during a burst");
            end
`endif
        end

        update_banks();
        check_limits();

        command_valid = cke_previous && cke && cs_n === 1'b0;
        command = {ras_n, cas_n, we_n};
        if (cke_previous && !cke && burst_on)
            violation("CKE low during a burst");

        pipe_mask[(cycle + 2) % 16] = dqm;
        write_beat_at_edge = 1'b0;

        if (command_valid && command != CMD_NOP)
            execute(command);

        if (cke_previous && cke)
            burst_step();

        prepare_output();
        cke_previous = cke;
        last_edge = now;
        -> output_step;
    end

    // read data leaves tAC after the edge before the one that samples it
    always @(output_step) begin : output_timing
        reg [1:0]  enable;
        reg [15:0] value;
        enable = next_enable;
        value = next_value;
        // idle cycles take no extra time steps
        if (enable != 2'b00 || drive_enable != 2'b00) begin
        #(T_OH);
        if (enable != 2'b00) begin
`ifdef VERILATOR
            drive_value = $urandom;
`else
            drive_value = 16'hxxxx;
`endif
            drive_enable = enable;
        end else begin
            drive_enable = 2'b00;
        end
        if (enable != 2'b00) begin
            #(T_AC - T_OH);
            drive_value = value;
            drive_enable = enable;
        end
        end
    end

    task prepare_output;
        integer slot;
        begin
            slot = (cycle + 1) % 16;
            if (pipe_valid[slot] && cke) begin
                next_enable = ~pipe_mask[slot];
                next_value = pipe_data[slot];
            end else begin
                next_enable = 2'b00;
            end

            // a second driver shows as unknown levels, or under Verilator as extra ones
            if (drive_enable != 2'b00 &&
                ((drive_enable[0] && dq[7:0] !== drive_value[7:0]) ||
                 (drive_enable[1] && dq[15:8] !== drive_value[15:8])))
                violation("bus contention on DQ during read data");
            pipe_valid[cycle % 16] = 1'b0;
        end
    endtask

    task update_banks;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1)
                if (auto_pending[k] && now >= auto_start[k]) begin
                    auto_pending[k] = 1'b0;
                    bank_active[k] = 1'b0;
                    bank_precharged[k] = auto_start[k];
                end
        end
    endtask

    task check_limits;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1)
                if (bank_active[k] && !ras_late[k] && now - bank_activated[k] > T_RAS_MAX) begin
                    violation("tRAS maximum, bank open longer than 100 us");
                    ras_late[k] = 1'b1;
                end
            if (init_state == INIT_DONE && !refresh_late &&
                now - refresh_time[refresh_head] > T_REFRESH_WINDOW) begin
                violation("refresh interval, 8192 refreshes not issued within 64 ms");
                refresh_late = 1'b1;
            end
        end
    endtask

    task check_since(input real since, input real limit, input string message);
        if (now - since < limit - 1.0)
            violation(message);
    endtask

    task check_common;
        begin
            check_since(last_refresh, T_RFC, "tRFC, command during refresh");
            if (cycle - mode_cycle < T_MRD_CYCLES)
                violation("tMRD, command too soon after LOAD MODE");
        end
    endtask

    task execute(input [2:0] command);
        integer k;
        reg [1:0] bank;
        begin
            bank = ba;

            // init sequence
            if (init_state == INIT_POWER_UP) begin
                if (now - first_clock < T_POWER_UP)
                    violation("init, command before the 200 us power-up wait");
                init_state = INIT_PRECHARGE;
            end
            if (init_state == INIT_PRECHARGE) begin
                if (command != CMD_PRECHARGE || !a[10])
                    violation("init, first command is not PRECHARGE ALL");
                init_state = INIT_REFRESH;
                init_refreshes = 0;
            end else if (init_state == INIT_REFRESH) begin
                if (command == CMD_REFRESH)
                    init_refreshes = init_refreshes + 1;
                else if (command == CMD_MODE) begin
                    if (init_refreshes < 2)
                        violation("init, LOAD MODE before two REFRESH commands");
                end else if (command != CMD_PRECHARGE)
                    violation("init, command other than REFRESH or LOAD MODE");
            end

            if (trace)
                $display("[%0.3f ns] sdram%0d: command %b bank %0d address %04x", now / 1000.0, PART,
                         command, bank, a);

            case (command)
                CMD_ACTIVE: begin
                    check_common();
                    if (!mode_set)
                        violation("ACTIVE before the mode register is loaded");
                    if (bank_active[bank] || auto_pending[bank])
                        violation("ACTIVE to a bank that is already open");
                    check_since(bank_precharged[bank], T_RP, "tRP, ACTIVE too soon after PRECHARGE");
                    check_since(bank_activated[bank], T_RC, "tRC, ACTIVE to ACTIVE in one bank");
                    check_since(last_activate, T_RRD, "tRRD, ACTIVE to ACTIVE in another bank");
                    bank_active[bank] = 1'b1;
                    bank_row[bank] = a;
                    bank_activated[bank] = now;
                    last_activate = now;
                    ras_late[bank] = 1'b0;
                end

                CMD_READ, CMD_WRITE: begin
                    check_common();
                    if (!bank_active[bank] || auto_pending[bank])
                        violation("READ or WRITE to a bank that is not open");
                    else
                        check_since(bank_activated[bank], T_RCD, "tRCD, READ or WRITE too soon after ACTIVE");
                    if (a[10] && burst_length == 0)
                        violation("auto precharge with a full-page burst");
                    interrupt_burst();
                    if (command == CMD_WRITE)
                        cancel_reads();
                    burst_on = 1'b1;
                    burst_write = command == CMD_WRITE;
                    burst_auto = a[10];
                    burst_bank = bank;
                    burst_row = bank_row[bank];
                    burst_column = a[8:0];
                    burst_index = 0;
                    if (command == CMD_WRITE && single_write)
                        burst_count = 1;
                    else
                        burst_count = burst_length;
                end

                CMD_TERMINATE: begin
                    if (burst_on && burst_auto)
                        violation("BURST TERMINATE of an auto-precharge burst");
                    burst_on = 1'b0;
                end

                CMD_PRECHARGE: begin
                    check_common();
                    for (k = 0; k < 4; k = k + 1)
                        if (a[10] || bank == k[1:0]) begin
                            if (auto_pending[k])
                                violation("PRECHARGE to a bank with auto precharge pending");
                            else if (bank_active[k]) begin
                                check_since(bank_activated[k], T_RAS, "tRAS, PRECHARGE too soon after ACTIVE");
                                check_since(bank_last_write[k], T_WR, "tWR, PRECHARGE too soon after write data");
                                bank_active[k] = 1'b0;
                                bank_precharged[k] = now;
                            end
                            if (burst_on && burst_bank == k[1:0])
                                burst_on = 1'b0;
                        end
                end

                CMD_REFRESH: begin
                    check_common();
                    for (k = 0; k < 4; k = k + 1) begin
                        if (bank_active[k] || auto_pending[k])
                            violation("REFRESH with a bank open");
                        check_since(bank_precharged[k], T_RP, "tRP, REFRESH too soon after PRECHARGE");
                    end
                    if (burst_on)
                        violation("REFRESH during a burst");
                    burst_on = 1'b0;
                    last_refresh = now;
                    refreshes = refreshes + 1;
                    if (init_state == INIT_DONE) begin
                        if (now - refresh_time[refresh_head] > T_REFRESH_WINDOW && !refresh_late)
                            violation("refresh interval, 8192 refreshes not issued within 64 ms");
                        refresh_time[refresh_head] = now;
                        refresh_head = (refresh_head + 1) % REFRESH_ROWS;
                        refresh_late = 1'b0;
                    end
                end

                CMD_MODE: begin
                    check_common();
                    for (k = 0; k < 4; k = k + 1) begin
                        if (bank_active[k] || auto_pending[k])
                            violation("LOAD MODE with a bank open");
                        check_since(bank_precharged[k], T_RP, "tRP, LOAD MODE too soon after PRECHARGE");
                    end
                    if (burst_on)
                        violation("LOAD MODE during a burst");
                    burst_on = 1'b0;
                    load_mode();
                    mode_cycle = cycle;
                    if (init_state == INIT_REFRESH && init_refreshes >= 2) begin
                        init_state = INIT_DONE;
                        for (k = 0; k < REFRESH_ROWS; k = k + 1)
                            refresh_time[k] = now;
                    end
                end

                default: ;
            endcase
        end
    endtask

    task load_mode;
        begin
            case (a[2:0])
                3'd0: burst_length = 1;
                3'd1: burst_length = 2;
                3'd2: burst_length = 4;
                3'd3: burst_length = 8;
                3'd7: burst_length = 0;
                default: violation("LOAD MODE, reserved burst length");
            endcase
            if (a[3])
                violation("LOAD MODE, interleaved bursts are not supported");
            case (a[6:4])
                3'd2: cas_latency = 2;
                3'd3: cas_latency = 3;
                default: violation("LOAD MODE, CAS latency other than 2 or 3");
            endcase
            if (a[8:7] != 2'b00)
                violation("LOAD MODE, reserved operating mode");
            single_write = a[9];
            mode_set = 1'b1;
        end
    endtask

    // a new READ or WRITE cuts the running burst short
    task interrupt_burst;
        begin
            if (burst_on && burst_auto) begin
                auto_pending[burst_bank] = 1'b1;
                if (burst_write)
                    auto_start[burst_bank] = now - clock_period + T_WR;
                else
                    auto_start[burst_bank] = now;
                if (auto_start[burst_bank] < bank_activated[burst_bank] + T_RAS)
                    auto_start[burst_bank] = bank_activated[burst_bank] + T_RAS;
            end
            burst_on = 1'b0;
        end
    endtask

    // read data due at or after a WRITE must already be masked
    task cancel_reads;
        integer k;
        begin
            if (drive_enable != 2'b00)
                violation("bus contention, WRITE while read data is on DQ");
            for (k = 0; k < 16; k = k + 1)
                pipe_valid[k] = 1'b0;
        end
    endtask

    task burst_step;
        reg [23:0] address;
        integer slot;
        begin
            if (burst_on) begin
                address = {burst_bank, burst_row, burst_address(burst_column, burst_index)};
                if (burst_write) begin
                    if (now - dq_changed < T_IS)
                        violation("tIS, write data changed before the clock edge");
                    write_word(address, dq, dqm);
                    if (trace)
                        $display("[%0.3f ns] sdram%0d: write %06x %04x mask %b", now / 1000.0, PART, address, dq, dqm);
                    write_beat_at_edge = 1'b1;
                    bank_last_write[burst_bank] = now;
                end else begin
                    slot = (cycle + cas_latency) % 16;
                    pipe_valid[slot] = 1'b1;
                    pipe_data[slot] = read_word(address);
                    if (trace)
                        $display("[%0.3f ns] sdram%0d: read %06x %04x", now / 1000.0, PART, address, pipe_data[slot]);
                end
                burst_index = burst_index + 1;
                if (burst_count != 0 && burst_index == burst_count) begin
                    burst_on = 1'b0;
                    if (burst_auto) begin
                        auto_pending[burst_bank] = 1'b1;
                        if (burst_write)
                            auto_start[burst_bank] = now + T_WR;
                        else
                            auto_start[burst_bank] = now + clock_period;
                        if (auto_start[burst_bank] < bank_activated[burst_bank] + T_RAS)
                            auto_start[burst_bank] = bank_activated[burst_bank] + T_RAS;
                    end
                end
            end
        end
    endtask

endmodule

`default_nettype wire
