// SDRAM load monitor: busy cycles and words per client port, in bins of 100 us
`timescale 1ps/1ps
`default_nettype none

module sdram_monitor;

    localparam integer BIN_CYCLES = 12500;

    // A cycle is charged to the port that holds the controller's current
    // slot, so a random access carries its row opening and its waits, and a
    // cycle with both slots empty counts as idle.
    wire       sys_clk = tb_top.dut.shell_inst.sdram_ctrl.sys_clk;
    wire       sys_rst = tb_top.dut.shell_inst.sdram_ctrl.sys_rst;
    wire       slot_valid = tb_top.dut.shell_inst.sdram_ctrl.cur_valid;
    wire [2:0] slot_port = tb_top.dut.shell_inst.sdram_ctrl.cur_port;
    wire [5:0] issue = tb_top.dut.shell_inst.sdram_ctrl.port_issue;
    wire [5:0] requests = {tb_top.dut.shell_inst.sdram_ctrl.p5_req_valid,
                           tb_top.dut.shell_inst.sdram_ctrl.p4_req_valid,
                           tb_top.dut.shell_inst.sdram_ctrl.p3_req_valid,
                           tb_top.dut.shell_inst.sdram_ctrl.p2_req_valid,
                           tb_top.dut.shell_inst.sdram_ctrl.p1_req_valid,
                           tb_top.dut.shell_inst.sdram_ctrl.p0_req_valid};

    // commands as the parts see them
    wire [3:0] command = {tb_top.memory_cs_n, tb_top.memory_ras_n, tb_top.memory_cas_n, tb_top.memory_we_n};

    string  path;
    integer fd;
    integer cycles;
    integer busy [0:5];
    integer words [0:5];
    integer idle;
    integer activates;
    integer precharges;
    integer refreshes;
    integer columns;
    reg [5:0] seen;
    integer k;

    task clear_bin;
        begin
            cycles = 0;
            idle = 0;
            activates = 0;
            precharges = 0;
            refreshes = 0;
            columns = 0;
            seen = 6'd0;
            for (k = 0; k < 6; k = k + 1) begin
                busy[k] = 0;
                words[k] = 0;
            end
        end
    endtask

    task write_bin;
        begin
            if (fd != 0 && cycles > 0)
                $fdisplay(fd, "%0.0f %0d  %0d %0d %0d %0d %0d %0d  %0d %0d %0d %0d %0d %0d  %0d  %0d %0d %0d %0d  %02x",
                          $realtime / 1000.0, cycles,
                          busy[0], busy[1], busy[2], busy[3], busy[4], busy[5],
                          words[0], words[1], words[2], words[3], words[4], words[5],
                          idle, activates, precharges, refreshes, columns, seen);
            clear_bin();
        end
    endtask

    initial begin
        fd = 0;
        clear_bin();
        if ($value$plusargs("sdram_load=%s", path)) begin
            fd = $fopen(path, "w");
            if (fd == 0)
                $fatal(1, "cannot write %0s", path);
            $fdisplay(fd, "# end_ns cycles  busy p0..p5  words p0..p5  idle  act pre ref column  requests");
        end
    end

    // controller side
    always @(posedge sys_clk) begin
        cycles = cycles + 1;
        if (sys_rst || !slot_valid)
            idle = idle + 1;
        else if (slot_port < 3'd6)
            busy[slot_port] = busy[slot_port] + 1;
        for (k = 0; k < 6; k = k + 1)
            if (issue[k])
                words[k] = words[k] + 1;
        seen = seen | requests;
        if (cycles == BIN_CYCLES)
            write_bin();
    end

    // pin side
    always @(posedge tb_top.memory_clk)
        if (tb_top.memory_cke)
            case (command)
                4'b0011: activates = activates + 1;
                4'b0010: precharges = precharges + 1;
                4'b0001: refreshes = refreshes + 1;
                4'b0101, 4'b0100: columns = columns + 1;
                default: ;
            endcase

    final begin
        write_bin();
        if (fd != 0) begin
            $fdisplay(fd, "end %0.0f", $realtime / 1000.0);
            $fclose(fd);
        end
    end

endmodule

bind tb_top sdram_monitor sdram_load ();

`default_nettype wire
