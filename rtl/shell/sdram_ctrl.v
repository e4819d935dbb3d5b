// SDRAM controller with six client ports.
// Requests cross from each client's domain in an sdram_port adapter and wait
// there as the port's head. The scheduler holds two of them: the current one
// issues one column command a cycle into its open row, while the next one,
// picked by port priority, has its bank precharged and activated in idle
// command slots or in one taken from a long burst. A request that runs out
// of write data or read room goes back to its port and is picked again
// later, so no client can hold the scheduler, and rows stay open until
// another request or a refresh needs the bank.
`default_nettype none

module sdram_ctrl #(
    parameter INIT_WAIT = 25000,
    parameter REFRESH_INTERVAL = 950,
    parameter READ_CAPTURE = 4,
    parameter IO_CELLS = 1,
    // per port, port 0 in the low bits: address bits that read as zero,
    // length bits set from LEN_VALUE, and whether the client may stall reads
    parameter [143:0] ADDR_ZERO_OF = 144'd0,
    parameter [53:0]  LEN_FIXED_OF = 54'd0,
    parameter [53:0]  LEN_VALUE_OF = 54'd0,
    parameter [5:0]   READ_STALLS_OF = 6'b111111
) (
    input  wire        sys_clk,
    input  wire        sys_rst,
    input  wire        sdram_clk_phase,

    // port 0, staging writer
    input  wire        p0_clk,
    input  wire        p0_rst,
    input  wire        p0_req_valid,
    output wire        p0_req_ready,
    input  wire        p0_req_write,
    input  wire [23:0] p0_req_addr,
    input  wire [8:0]  p0_req_len,
    input  wire        p0_wdata_valid,
    output wire        p0_wdata_ready,
    input  wire [31:0] p0_wdata,
    output wire        p0_rdata_valid,
    input  wire        p0_rdata_ready,
    output wire [31:0] p0_rdata,
    output wire        p0_wack,

    // port 1, head 0 builder
    input  wire        p1_clk,
    input  wire        p1_rst,
    input  wire        p1_req_valid,
    output wire        p1_req_ready,
    input  wire        p1_req_write,
    input  wire [23:0] p1_req_addr,
    input  wire [8:0]  p1_req_len,
    input  wire        p1_wdata_valid,
    output wire        p1_wdata_ready,
    input  wire [31:0] p1_wdata,
    output wire        p1_rdata_valid,
    input  wire        p1_rdata_ready,
    output wire [31:0] p1_rdata,
    output wire        p1_wack,

    // port 2, head 1 builder
    input  wire        p2_clk,
    input  wire        p2_rst,
    input  wire        p2_req_valid,
    output wire        p2_req_ready,
    input  wire        p2_req_write,
    input  wire [23:0] p2_req_addr,
    input  wire [8:0]  p2_req_len,
    input  wire        p2_wdata_valid,
    output wire        p2_wdata_ready,
    input  wire [31:0] p2_wdata,
    output wire        p2_rdata_valid,
    input  wire        p2_rdata_ready,
    output wire [31:0] p2_rdata,
    output wire        p2_wack,

    // port 3, encoder
    input  wire        p3_clk,
    input  wire        p3_rst,
    input  wire        p3_req_valid,
    output wire        p3_req_ready,
    input  wire        p3_req_write,
    input  wire [23:0] p3_req_addr,
    input  wire [8:0]  p3_req_len,
    input  wire        p3_wdata_valid,
    output wire        p3_wdata_ready,
    input  wire [31:0] p3_wdata,
    output wire        p3_rdata_valid,
    input  wire        p3_rdata_ready,
    output wire [31:0] p3_rdata,
    output wire        p3_wack,

    // port 4, convolution
    input  wire        p4_clk,
    input  wire        p4_rst,
    input  wire        p4_req_valid,
    output wire        p4_req_ready,
    input  wire        p4_req_write,
    input  wire [23:0] p4_req_addr,
    input  wire [8:0]  p4_req_len,
    input  wire        p4_wdata_valid,
    output wire        p4_wdata_ready,
    input  wire [31:0] p4_wdata,
    output wire        p4_rdata_valid,
    input  wire        p4_rdata_ready,
    output wire [31:0] p4_rdata,
    output wire        p4_wack,

    // port 5, clear
    input  wire        p5_clk,
    input  wire        p5_rst,
    input  wire        p5_req_valid,
    output wire        p5_req_ready,
    input  wire        p5_req_write,
    input  wire [23:0] p5_req_addr,
    input  wire [8:0]  p5_req_len,
    input  wire        p5_wdata_valid,
    output wire        p5_wdata_ready,
    input  wire [31:0] p5_wdata,
    output wire        p5_rdata_valid,
    input  wire        p5_rdata_ready,
    output wire [31:0] p5_rdata,
    output wire        p5_wack,

    // pins
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    output wire [31:0] sdram_dq_o,
    output wire [31:0] sdram_dq_oe_n,
    input  wire [31:0] sdram_dq_i
);

    // commands as {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] CMD_NOP   = 4'b0111;
    localparam [3:0] CMD_ACT   = 4'b0011;
    localparam [3:0] CMD_READ  = 4'b0101;
    localparam [3:0] CMD_WRITE = 4'b0100;
    localparam [3:0] CMD_PRE   = 4'b0010;
    localparam [3:0] CMD_REF   = 4'b0001;
    localparam [3:0] CMD_MRS   = 4'b0000;

    // device timing in cycles of 8 ns
    localparam [3:0] T_RCD = 4'd3;
    localparam [3:0] T_RP  = 4'd3;
    localparam [3:0] T_RAS = 4'd6;
    localparam [3:0] T_RC  = 4'd8;
    localparam [3:0] T_WR  = 4'd2;
    localparam [3:0] T_RFC = 4'd9;
    localparam [3:0] T_MRD = 4'd2;

    // A write must leave the data bus idle for one cycle after the last
    // read word, which arrives three cycles after its READ.
    localparam [2:0] T_READ_TO_WRITE = 3'd5;

    // burst length 1, sequential, CAS latency 3
    localparam [12:0] MODE_WORD = 13'h030;

    localparam STARVE_LIMIT = 4'd4;

`ifndef SYNTHESIS
    // Scheduler flags found out of step with what they stand for
    integer flag_errors;

    initial flag_errors = 0;
`endif

    // Local copies of the sys reset, one for the scheduler and a two-level
    // tree for the ports. Each port has a root copy that feeds its own sys
    // copy and its crossings' copies, so sys_rst drives seven loads rather
    // than one per crossing across the die. Every copy stays two cycles
    // behind sys_rst, like the scheduler's.
    wire       scheduler_rst;
    wire [5:0] port_root_rst;
    wire [5:0] port_sys_rst;

    reset_local scheduler_reset (.clk(sys_clk), .domain_rst(sys_rst), .rst(scheduler_rst));

    genvar n;
    generate
        for (n = 0; n < 6; n = n + 1) begin : port_reset
            reg root;
            reg copy;

            initial begin
                root = 1'b1;
                copy = 1'b1;
            end

            (* keep *)
            always @(posedge sys_clk)
                root <= sys_rst;

            (* keep *)
            always @(posedge sys_clk)
                copy <= root;

            assign port_root_rst[n] = root;
            assign port_sys_rst[n] = copy;
        end
    endgenerate

`ifndef SYNTHESIS
    // Flags are compared only after the first reset has reached the
    // scheduler's copy.
    reg  reset_seen;
    wire checking = reset_seen & ~scheduler_rst;

    initial reset_seen = 1'b0;

    always @(posedge sys_clk)
        if (scheduler_rst)
            reset_seen <= 1'b1;
`endif

    // client side, packed by port
    wire [5:0]   client_clk = {p5_clk, p4_clk, p3_clk, p2_clk, p1_clk, p0_clk};
    wire [5:0]   client_rst = {p5_rst, p4_rst, p3_rst, p2_rst, p1_rst, p0_rst};
    wire [5:0]   client_req_valid = {p5_req_valid, p4_req_valid, p3_req_valid,
                                     p2_req_valid, p1_req_valid, p0_req_valid};
    wire [5:0]   client_req_write = {p5_req_write, p4_req_write, p3_req_write,
                                     p2_req_write, p1_req_write, p0_req_write};
    wire [143:0] client_req_addr = {p5_req_addr, p4_req_addr, p3_req_addr,
                                    p2_req_addr, p1_req_addr, p0_req_addr};
    wire [53:0]  client_req_len = {p5_req_len, p4_req_len, p3_req_len,
                                   p2_req_len, p1_req_len, p0_req_len};
    wire [5:0]   client_wdata_valid = {p5_wdata_valid, p4_wdata_valid, p3_wdata_valid,
                                       p2_wdata_valid, p1_wdata_valid, p0_wdata_valid};
    wire [191:0] client_wdata = {p5_wdata, p4_wdata, p3_wdata, p2_wdata, p1_wdata, p0_wdata};
    wire [5:0]   client_rdata_ready = {p5_rdata_ready, p4_rdata_ready, p3_rdata_ready,
                                       p2_rdata_ready, p1_rdata_ready, p0_rdata_ready};
    wire [5:0]   client_req_ready;
    wire [5:0]   client_wdata_ready;
    wire [5:0]   client_rdata_valid;
    wire [191:0] client_rdata;
    wire [5:0]   client_wack;

    assign {p5_req_ready, p4_req_ready, p3_req_ready,
            p2_req_ready, p1_req_ready, p0_req_ready} = client_req_ready;
    assign {p5_wdata_ready, p4_wdata_ready, p3_wdata_ready,
            p2_wdata_ready, p1_wdata_ready, p0_wdata_ready} = client_wdata_ready;
    assign {p5_rdata_valid, p4_rdata_valid, p3_rdata_valid,
            p2_rdata_valid, p1_rdata_valid, p0_rdata_valid} = client_rdata_valid;
    assign {p5_rdata, p4_rdata, p3_rdata, p2_rdata, p1_rdata, p0_rdata} = client_rdata;
    assign {p5_wack, p4_wack, p3_wack, p2_wack, p1_wack, p0_wack} = client_wack;

    // FIFO sizes per port, as log2 of the depth: request, write data, read data
    localparam [23:0] REQ_LOG2_OF   = {4'd4, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4};
    localparam [23:0] WDATA_LOG2_OF = {4'd9, 4'd4, 4'd4, 4'd4, 4'd4, 4'd9};
    localparam [23:0] RDATA_LOG2_OF = {4'd4, 4'd9, 4'd9, 4'd9, 4'd9, 4'd5};

    // Staging and clear only write and the convolution only reads, so those
    // ports are built without the other direction.
    localparam [5:0] READS_OF  = 6'b011110;
    localparam [5:0] WRITES_OF = 6'b101111;

    // Clear data is always zero, so the clear port makes its words here
    // and its client's words never cross.
    localparam [5:0] ZERO_WRITES_OF = 6'b100000;

    // port adapters
    wire [5:0]   port_kill;
    wire [5:0]   port_client_kill;
    wire [11:0]  port_epoch;
    wire [5:0]   head_valid;
    wire [5:0]   head_write;
    wire [11:0]  head_bank;
    wire [23:0]  head_bank_onehot;
    wire [77:0]  head_row;
    wire [53:0]  head_col;
    wire [53:0]  head_len;
    wire [5:0]   head_last;
    wire [5:0]   port_eligible;
    wire [5:0]   port_word_ok;
    wire [191:0] port_write_word;
    wire [5:0]   port_taken;
    wire [5:0]   port_issue;
    wire [5:0]   port_issue_copy;
    wire [5:0]   port_return;

    reg          cur_write;
    reg          cur_last;
    reg  [31:0]  read_word;
    reg  [1:0]   return_epoch;

    generate
        for (n = 0; n < 6; n = n + 1) begin : port
            sdram_port #(
                .REQ_LOG2(REQ_LOG2_OF[4*n +: 4]),
                .WDATA_LOG2(WDATA_LOG2_OF[4*n +: 4]),
                .RDATA_LOG2(RDATA_LOG2_OF[4*n +: 4]),
                .READS(READS_OF[n]),
                .WRITES(WRITES_OF[n]),
                .ZERO_WRITES(ZERO_WRITES_OF[n]),
                .ADDR_ZERO(ADDR_ZERO_OF[24*n +: 24]),
                .LEN_FIXED(LEN_FIXED_OF[9*n +: 9]),
                .LEN_VALUE(LEN_VALUE_OF[9*n +: 9]),
                .READ_STALLS(READ_STALLS_OF[n])
            ) adapter (
                .clk(client_clk[n]),
                .rst(client_rst[n]),
                .req_valid(client_req_valid[n]),
                .req_ready(client_req_ready[n]),
                .req_write(client_req_write[n]),
                .req_addr(client_req_addr[24*n +: 24]),
                .req_len(client_req_len[9*n +: 9]),
                .wdata_valid(client_wdata_valid[n]),
                .wdata_ready(client_wdata_ready[n]),
                .wdata(client_wdata[32*n +: 32]),
                .rdata_valid(client_rdata_valid[n]),
                .rdata_ready(client_rdata_ready[n]),
                .rdata(client_rdata[32*n +: 32]),
                .wack(client_wack[n]),
                .sys_clk(sys_clk),
                .sys_rst(port_sys_rst[n]),
                .sys_root_rst(port_root_rst[n]),
                .kill(port_kill[n]),
                .client_kill(port_client_kill[n]),
                .epoch(port_epoch[2*n +: 2]),
                .head_valid(head_valid[n]),
                .head_write(head_write[n]),
                .head_bank(head_bank[2*n +: 2]),
                .head_bank_onehot(head_bank_onehot[4*n +: 4]),
                .head_row(head_row[13*n +: 13]),
                .head_col(head_col[9*n +: 9]),
                .head_len(head_len[9*n +: 9]),
                .head_last(head_last[n]),
                .eligible(port_eligible[n]),
                .word_ok(port_word_ok[n]),
                .write_word(port_write_word[32*n +: 32]),
                .taken(port_taken[n]),
                .issue(port_issue[n]),
                .issue_copy(port_issue_copy[n]),
                .issue_write(cur_write),
                .issue_last(cur_last),
                .return_valid(port_return[n]),
                .return_epoch(return_epoch),
                .return_data(read_word)
            );
        end
    endgenerate

    // bank state
    reg  [3:0]  bank_open;
    reg  [12:0] bank_row [0:3];
    reg  [3:0]  wait_act [0:3];
    reg  [3:0]  wait_pre [0:3];
    reg  [1:0]  wait_col [0:3];
    reg  [2:0]  wait_write;
    reg         write_wait_over;
    reg  [3:0]  write_bank;

    reg  [3:0] act_free;
    reg  [3:0] pre_free;
    reg  [3:0] act_soon;
    reg  [3:0] pre_soon;
    wire [3:0] act_free_d;
    wire [3:0] pre_free_d;

    wire [3:0] bank_open_next;

    genvar b;

    // row status of each port's head, one cycle old
    reg [5:0] col_ready;
    reg [5:0] head_other;
    reg [5:0] head_closed;

    // slots
    reg         cur_valid;
    reg  [2:0]  cur_port;
    reg  [1:0]  cur_bank;
    reg  [12:0] cur_row;
    reg  [8:0]  cur_col;
    reg  [8:0]  cur_len;
    reg  [1:0]  cur_stall;

    reg  [5:0]  cur_onehot;
    reg  [5:0]  kill_seen;
    reg         cur_killed;
    reg         nxt_killed;
    reg         go;
    reg         prep;
    reg         nxt_wanted;
    reg         prep_act;
    reg         prep_from_cur;
    reg  [3:0]  prep_bank_onehot;
    wire [1:0]  prep_bank;
    wire [12:0] prep_row;
    reg  [3:0]  cur_bank_onehot;
    reg  [3:0]  nxt_bank_onehot;
    reg         slots_share_bank;

    reg         nxt_valid;
    reg  [5:0]  nxt_onehot;
    reg  [2:0]  nxt_port;
    reg         nxt_write;
    reg  [1:0]  nxt_bank;
    reg  [12:0] nxt_row;
    reg  [8:0]  nxt_col;
    reg  [8:0]  nxt_len;

    generate
        for (n = 0; n < 6; n = n + 1) begin : taken_flags
            assign port_taken[n] = (cur_valid & cur_onehot[n]) | (nxt_valid & nxt_onehot[n]);
        end
    endgenerate

    // sequencer states
    localparam [2:0] S_WAIT = 3'd0;
    localparam [2:0] S_PRECHARGE = 3'd1;
    localparam [2:0] S_REFRESH_1 = 3'd2;
    localparam [2:0] S_REFRESH_2 = 3'd3;
    localparam [2:0] S_MODE = 3'd4;
    localparam [2:0] S_RUN = 3'd5;

    reg [2:0]  state;
    reg [14:0] init_count;
    reg        powered;
    reg        cke;

    initial begin
        powered = 1'b0;
        cke = 1'b0;
    end
    reg [9:0]  refresh_count;
    reg        normal;
    reg        refresh_due;

    // The refresh and init decisions read registered summaries of the banks
    // and of the sequencer state rather than the bank flags themselves.
    reg  all_act_free;
    reg  all_pre_free;
    reg  any_open;
    reg  run_due;
    reg  in_precharge;
    reg  in_refresh;
    reg  in_mode;
    reg  in_run;

    // current slot. A killed port is dropped from its slot a cycle late,
    // which keeps the reset out of the command decision. The port ignores
    // that cycle's issue itself.
    wire cur_live = cur_valid;
    wire cur_dead = cur_valid & cur_killed;
    wire cur_row_ready = |(cur_onehot & col_ready);
    wire cur_word_ready = |(cur_onehot & port_word_ok);
    wire cur_blocked = cur_live & cur_row_ready & ~cur_word_ready;
    wire nxt_live = nxt_valid;
    wire nxt_dead = nxt_valid & nxt_killed;

    // Every command is chosen a cycle ahead and held in a register, so no
    // decision feeds the bank state or the ports in the cycle it is made.
    wire do_column = go;
    wire do_prep = prep;

    // Each refresh or init command is barred in the cycle after it, when its
    // effect on the free flags is not yet seen.
    reg  do_pre_all;
    reg  do_ref;
    reg  do_mode;
    wire idle = ~do_pre_all & ~do_ref & ~do_mode;
    wire pre_all_next = idle & ((run_due & any_open & all_pre_free) | in_precharge);
    wire ref_next = idle & all_act_free & ((run_due & ~any_open) | in_refresh);
    wire mode_next = idle & all_act_free & in_mode;
    wire do_refresh = do_ref & (state == S_RUN);

    // Column issue per port, registered on its own so that the ports do not
    // hang off the one go flip-flop. It always equals go & cur_onehot, and
    // only the port reads it, so it can be placed there.
    reg [5:0] issue_vector;
    reg [5:0] issue_copy_vector;

    assign port_issue = issue_vector;
    assign port_issue_copy = issue_copy_vector;

    // slot movement
    wire cur_finish = do_column & cur_last;
    wire cur_suspend = cur_stall == 2'd3;
    wire cur_free = ~cur_live | cur_dead | cur_finish | cur_suspend;
    wire promote = cur_free & nxt_live & ~nxt_dead;

    // The next slot's free flag is registered from the slot's next valid and
    // kill flags, because it enables the pick and some forty field loads.
    reg  nxt_open;
    wire nxt_free = nxt_open;

    // Choice for the next cycle, for the slots as they will be then. A row
    // found ready stays ready for its request, because only that request's
    // slot may close the bank, and a row that has just become ready is used
    // a cycle late. Row status is one cycle old, so a bank touched by the
    // command now leaving is left alone for a cycle. Refresh and init
    // commands are left out here, because none of them is issued in a cycle
    // where normal_next can be high.
    //
    // A precharge or activate is never chosen in the cycle after another,
    // so the bank that the command now leaving touches needs no check here.
    // That also covers tRRD.
    wire [3:0] act_free_next = act_soon;
    wire [3:0] pre_free_next = pre_soon & ~write_bank;
    wire write_ok = ~(go & ~cur_write) & write_wait_over;
    wire normal_next = normal;

    wire cur_stays = cur_live & ~cur_free;
    wire cur_pre_next = cur_stays & |(cur_onehot & head_other) & |(cur_bank_onehot & pre_free_next);
    wire cur_act_next = cur_stays & |(cur_onehot & head_closed) & |(cur_bank_onehot & act_free_next);
    wire go_cur = cur_stays & cur_row_ready & cur_word_ready & (~cur_write | write_ok);

    wire nxt_ok = nxt_live & ~nxt_dead & (promote | ~cur_valid | ~slots_share_bank);
    wire nxt_pre_next = nxt_ok & |(nxt_onehot & head_other) & |(nxt_bank_onehot & pre_free_next);
    wire nxt_act_next = nxt_ok & |(nxt_onehot & head_closed) & |(nxt_bank_onehot & act_free_next);
    wire go_nxt = ~nxt_dead & |(nxt_onehot & col_ready) & |(nxt_onehot & port_word_ok) &
                  (~nxt_write | write_ok);

    // The next slot may take one cycle out of a long burst for its own
    // precharge or activate. The claim rests on row readiness and on the
    // next slot's wish of a cycle before, which keeps the port word checks
    // and the bank timers off the path to go. A claim whose wish has gone
    // meanwhile leaves one slot empty.
    wire go_any = promote ? go_nxt : go_cur;
    wire row_any = promote ? |(nxt_onehot & col_ready) : cur_stays & cur_row_ready;
    wire cur_wants = cur_pre_next | cur_act_next;
    wire nxt_wants = nxt_pre_next | nxt_act_next;
    wire steal_next = row_any & ~promote & nxt_wanted & ~prep & (cur_len[8:2] != 7'd0);
    wire go_next = normal_next & go_any & ~steal_next;
    wire prep_next = normal_next & ~prep & (cur_wants | (nxt_wants & (~row_any | steal_next)));

    // pick: starving ports first, then convolution, the builders, staging
    // and encoder in rotation, and clear last. The choice is made from
    // registered candidates and loaded a cycle later. That is safe because
    // a port outside the slots only gains eligibility, only the pick puts a
    // port into a slot, and a port killed in between leaves its slot again
    // a cycle after the load.
    reg  [3:0] wait_count [0:5];
    reg  [3:0] above;
    reg  [3:0] above_after_pick;
    reg  [5:0] candidate;
    reg  [5:0] urgent;
    reg  [3:0] upper;
    reg  [2:0] choice;
    reg  [5:0] choice_onehot;
    reg        choice_valid;
    reg  [5:0] choice_rivals;

    wire do_pick;

    function [5:0] lowest(input [5:0] bits);
        integer i;
        reg seen;
        begin
            seen = 1'b0;
            for (i = 0; i < 6; i = i + 1) begin
                lowest[i] = bits[i] & ~seen;
                seen = seen | bits[i];
            end
        end
    endfunction

    // Candidates are registered together with the starving ones among them
    // and with those of ports 0 to 3 at or above the rotation, so the pick
    // below is a priority choice between registers.
    wire [5:0] candidate_next;
    // The rotation is kept as the mask of ports at or above it, and the
    // mask that a pick of the present choice leaves is made with the choice.
    wire [3:0] above_next = scheduler_rst ? 4'b1111 : (do_pick & ~choice[2]) ? above_after_pick : above;

    generate
        for (n = 0; n < 6; n = n + 1) begin : starve_flags
            assign candidate_next[n] = port_eligible[n] & ~port_taken[n] & ~port_kill[n] &
                                       ~(do_pick & choice_onehot[n]);

            always @(posedge sys_clk) begin
                kill_seen[n] <= port_kill[n];
                candidate[n] <= candidate_next[n];
                urgent[n] <= candidate_next[n] & (wait_count[n] >= STARVE_LIMIT);
            end
        end
    endgenerate

    always @(posedge sys_clk)
        upper <= candidate_next[3:0] & above_next;

    wire [5:0] middle_pick = lowest({2'b00, |upper ? upper : candidate[3:0]});
    reg  [5:0] best_onehot;

    always @(*) begin
        if (|urgent)
            best_onehot = lowest(urgent);
        else if (candidate[4])
            best_onehot = 6'b010000;
        else if (|candidate[3:0])
            best_onehot = middle_pick;
        else
            best_onehot = {candidate[5], 5'd0};
    end

    wire [2:0] best = {best_onehot[4] | best_onehot[5], best_onehot[2] | best_onehot[3],
                       best_onehot[1] | best_onehot[3] | best_onehot[5]};

    assign do_pick = nxt_free & choice_valid;

    // The chosen bank comes one-hot from the ports and is selected by the
    // one-hot choice, which saves the decoder on the path from the heads.
    reg [3:0] chosen_bank_onehot;
    reg [5:0] choice_for_bank;
    integer   port_index;

    always @(*) begin
        chosen_bank_onehot = 4'd0;
        for (port_index = 0; port_index < 6; port_index = port_index + 1)
            chosen_bank_onehot = chosen_bank_onehot |
                                 ({4{choice_for_bank[port_index]}} & head_bank_onehot[4*port_index +: 4]);
    end

    // The choice steers 34 bits of head fields into the next slot, so it
    // is kept in three copies, one for the row, one for the column and one
    // for the length. The bank select has its own one-hot copy. Yosys merges equal flip-flops even when the register
    // carries keep, so the attribute sits on the always block.
    reg [2:0] choice_for_row;
    reg [2:0] choice_for_column;
    reg [2:0] choice_for_length;

    // Ports 0 to 3 that lie below the choice, which is the rotation mask
    // that picking it leaves. Taken from the candidate sets rather than from
    // the encoded choice, which saves the adder and the shift.
    wire [3:0] below_best;

    assign below_best[0] = 1'b0;

    generate
        for (n = 1; n < 4; n = n + 1) begin : below_flags
            assign below_best[n] = |urgent ? |urgent[n-1:0] :
                                   ~candidate[4] & (|upper ? |upper[n-1:0] : |candidate[n-1:0]);
        end
    endgenerate

    always @(posedge sys_clk) begin
        if (scheduler_rst | do_pick)
            choice_valid <= 1'b0;
        else
            choice_valid <= |candidate;
    end

    // The choice fields load in every cycle, a pick included, because they
    // are read only behind choice_valid, which a pick clears. That keeps
    // do_pick out of some forty enables.
    always @(posedge sys_clk) begin
        choice <= best;
        above_after_pick <= below_best;
        choice_onehot <= best_onehot;
        choice_rivals <= candidate;
    end

    (* keep *)
    always @(posedge sys_clk) begin
        choice_for_row <= best;
        choice_for_column <= best;
        choice_for_length <= best;
        choice_for_bank <= best_onehot;
    end

    always @(posedge sys_clk)
        above <= above_next;

`ifndef SYNTHESIS
    always @(posedge sys_clk) begin
        if (checking & ((best_onehot & (best_onehot - 6'd1)) != 6'd0 || (best_onehot & ~candidate) != 6'd0 ||
                        (urgent != 6'd0 && (best_onehot & urgent) == 6'd0) ||
                        (candidate != 6'd0 && best_onehot == 6'd0))) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: pick %b from candidates %b", $time, best_onehot, candidate);
        end
        if (checking & choice_valid & ~choice[2] & (above_after_pick != 4'b1111 << ({1'b0, choice[1:0]} + 3'd1))) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: rotation mask of the choice out of step", $time);
        end
    end
`endif

    generate
        for (n = 0; n < 6; n = n + 1) begin : waits
            always @(posedge sys_clk) begin
                if (scheduler_rst | kill_seen[n] | (do_pick & choice_onehot[n]))
                    wait_count[n] <= 4'd0;
                else if (do_pick & choice_rivals[n] & (wait_count[n] != 4'd15))
                    wait_count[n] <= wait_count[n] + 4'd1;
            end
        end
    endgenerate

    // slot registers
    always @(posedge sys_clk) begin
        if (scheduler_rst) begin
            cur_valid <= 1'b0;
            nxt_valid <= 1'b0;
            cur_stall <= 2'd0;
        end else begin
            if (promote)
                cur_valid <= 1'b1;
            else if (cur_free)
                cur_valid <= 1'b0;

            if (promote | ~cur_blocked)
                cur_stall <= 2'd0;
            else
                cur_stall <= cur_stall + 2'd1;

            if (do_pick)
                nxt_valid <= 1'b1;
            else if (promote | nxt_dead)
                nxt_valid <= 1'b0;
        end
    end

    wire nxt_valid_next = ~scheduler_rst & (do_pick | (nxt_valid & ~promote & ~nxt_dead));
    wire nxt_killed_next = do_pick ? |(choice_onehot & port_client_kill) : |(nxt_onehot & port_client_kill);

    always @(posedge sys_clk)
        nxt_open <= ~nxt_valid_next | nxt_killed_next;

    // The slot fields stay out of reset, so that the reset does not join
    // promote and do_pick in the enables of some ninety flip-flops. A field
    // is read only while its slot is valid, so each slot loads whenever it
    // is free, and the enables need not wait for the other slot.
    always @(posedge sys_clk) begin
        if (cur_free) begin
            cur_onehot <= nxt_onehot;
            cur_port <= nxt_port;
            cur_write <= nxt_write;
            cur_bank <= nxt_bank;
            cur_bank_onehot <= nxt_bank_onehot;
            cur_row <= nxt_row;
        end

        if (cur_free | do_column) begin
            if (cur_free) begin
                cur_col <= nxt_col;
                cur_len <= nxt_len;
                cur_last <= nxt_len == 9'd1;
            end else begin
                cur_col <= cur_col + 9'd1;
                cur_len <= cur_len - 9'd1;
                cur_last <= cur_len == 9'd2;
            end
        end

        // Loaded whenever the slot is free, which keeps these enables off
        // the do_pick net. Without a valid choice the slot stays empty.
        if (nxt_free) begin
            nxt_onehot <= choice_onehot;
            nxt_port <= choice;
            nxt_write <= head_write[choice];
            nxt_bank <= head_bank[2*choice +: 2];
            nxt_bank_onehot <= chosen_bank_onehot;
            nxt_row <= head_row[13*choice_for_row +: 13];
            nxt_col <= head_col[9*choice_for_column +: 9];
            nxt_len <= head_len[9*choice_for_length +: 9];
        end
    end

    // Column issue per port, the same as go_next for the slot that holds
    // the port, but built from that port's own row and word flags. A port's
    // flags then reach only its own issue and go, not the five others.
    wire       cur_write_ok = ~cur_write | write_ok;
    wire       nxt_write_ok = ~nxt_write | write_ok;
    wire       steal_wish = nxt_wanted & ~prep & (cur_len[8:2] != 7'd0);
    wire [5:0] issue_next;

    generate
        for (n = 0; n < 6; n = n + 1) begin : issue_flags
            assign issue_next[n] = normal_next & col_ready[n] & port_word_ok[n] &
                                   (promote ? nxt_onehot[n] & nxt_write_ok :
                                              cur_onehot[n] & cur_stays & cur_write_ok & ~steal_wish);
        end
    endgenerate

    // Column issue per port and the bank of a write, registered like go
    always @(posedge sys_clk) begin
        if (scheduler_rst) begin
            issue_vector <= 6'd0;
            write_bank <= 4'd0;
        end else begin
            issue_vector <= issue_next;
            write_bank <= {4{go_next}} & (promote ? {4{nxt_write}} & nxt_bank_onehot : {4{cur_write}} & cur_bank_onehot);
        end
    end

    // A second copy of the issue vector for each port's write prefetch and
    // word flag, which sit apart from the request fields that the first
    // copy enables. The process is kept so that the copies are not merged,
    // and its reset is a gate on the data because Yosys drops the keep of a
    // flip-flop that it turns into one with a synchronous reset.
    wire [5:0] issue_copy_next = issue_next & {6{~scheduler_rst}};

    (* keep *)
    always @(posedge sys_clk)
        issue_copy_vector <= issue_copy_next;

    // Whether the two slots are on one bank, set as the next slot loads.
    // It is read only while both slots are valid, and the current slot
    // keeps its fields for as long as the next one is valid.
    always @(posedge sys_clk) begin
        if (nxt_free)
            slots_share_bank <= |(chosen_bank_onehot & cur_bank_onehot);
    end

`ifndef SYNTHESIS
    always @(posedge sys_clk) begin
        if (checking & (issue_vector != ({6{go}} & cur_onehot))) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: issue vector out of step", $time);
        end
        if (checking & ({3'd0, do_pre_all} + {3'd0, do_ref} + {3'd0, do_mode} + {3'd0, do_prep} > 4'd1)) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: two commands chosen for one cycle", $time);
        end
        if (checking & (write_bank != ({4{go & cur_write}} & cur_bank_onehot) ||
                        write_wait_over != (wait_write <= 3'd1))) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: write flags out of step", $time);
        end
        if (checking & nxt_valid & cur_valid & (slots_share_bank != (nxt_bank_onehot == cur_bank_onehot))) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: shared bank flag out of step", $time);
        end
        if (checking & (nxt_open != (~nxt_valid | nxt_killed))) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: next slot's free flag out of step", $time);
        end
        if (checking & nxt_valid & (nxt_bank_onehot != (4'd1 << nxt_bank))) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: next slot's bank flags out of step", $time);
        end
    end
`endif

    // Kill flags of the slots, registered against the ports they will hold.
    // They take the client resets alone, straight from their synchronizers,
    // because a sys reset empties both slots through scheduler_rst anyway.
    always @(posedge sys_clk) begin
        cur_killed <= promote ? |(nxt_onehot & port_client_kill) : |(cur_onehot & port_client_kill);
        nxt_killed <= nxt_killed_next;
    end

    // Head row status, one cycle old. The row compare is registered first as
    // two halves per bank, of eight and five bits, because every bank row
    // bit reaches all six ports. The head's bank is folded into the high
    // half, so at most one bank can match. A head changed, or a bank
    // touched, in this cycle or the one before leaves the status unknown.
    //
    // The bank side is registered a cycle early, and each port registers it
    // for its own head's bank only. A bank left alone in the cycle before
    // still has the open flag it had then, and its column timer has counted
    // down by one. What remains after the register is whether the head's
    // bank is touched now, which needs only the one-hot banks.
    reg        touch_all;
    wire [3:0] bank_touched;
    wire [3:0] open_col_next;
    wire [3:0] open_next;
    wire [3:0] closed_next;
    reg  [3:0] open_steady;
    reg  [3:0] open_col_steady;
    reg  [3:0] closed_steady;
    wire [3:0] bank_col_ok;
    wire [3:0] bank_open_ok;
    wire [3:0] bank_closed_ok;

    always @(posedge sys_clk) begin
        if (scheduler_rst)
            touch_all <= 1'b0;
        else
            touch_all <= pre_all_next | ref_next;
    end

    generate
        for (b = 0; b < 4; b = b + 1) begin : touch_flags
            assign bank_touched[b] = touch_all | (do_prep & prep_bank_onehot[b]);
            assign bank_col_ok[b] = open_col_steady[b] & ~bank_touched[b];
            assign bank_open_ok[b] = open_steady[b] & ~bank_touched[b];
            assign bank_closed_ok[b] = closed_steady[b] & ~bank_touched[b];
            assign open_col_next[b] = bank_open[b] & (wait_col[b] <= 2'd2) & ~bank_touched[b];
            assign open_next[b] = bank_open[b] & ~bank_touched[b];
            assign closed_next[b] = ~bank_open[b] & ~bank_touched[b];

            always @(posedge sys_clk) begin
                open_col_steady[b] <= open_col_next[b];
                open_steady[b] <= open_next[b];
                closed_steady[b] <= closed_next[b];
            end
        end
        for (n = 0; n < 6; n = n + 1) begin : status
            wire [12:0] row = head_row[13*n +: 13];
            wire [3:0]  bank_onehot = head_bank_onehot[4*n +: 4];
            wire        head_changing = ~head_valid[n] | (issue_vector[n] & head_last[n]);
            reg  [3:0]  row_low;
            reg  [3:0]  row_high;
            reg  [3:0]  bank_seen;
            reg         head_changed;
            reg         seen_col_ok;
            reg         seen_open;
            reg         seen_closed;
            wire        steady = ~head_changing & ~head_changed;
            wire        row_hit = |(row_low & row_high);

            // own copy of touch_all, to keep its fan-out short
            reg         touch_here;
            wire        head_touched = touch_here | (do_prep & |(prep_bank_onehot & bank_seen));

            (* keep *)
            always @(posedge sys_clk) begin
                if (scheduler_rst)
                    touch_here <= 1'b0;
                else
                    touch_here <= pre_all_next | ref_next;
            end

            for (b = 0; b < 4; b = b + 1) begin : match
                always @(posedge sys_clk) begin
                    row_low[b] <= row[7:0] == bank_row[b][7:0];
                    row_high[b] <= bank_onehot[b] & (row[12:8] == bank_row[b][12:8]);
                end
            end

            always @(posedge sys_clk) begin
                bank_seen <= bank_onehot;
                head_changed <= head_changing;
                seen_col_ok <= |(bank_onehot & open_col_next);
                seen_open <= |(bank_onehot & open_next);
                seen_closed <= |(bank_onehot & closed_next);
                col_ready[n] <= steady & ~head_touched & seen_col_ok & row_hit;
                head_other[n] <= steady & ~head_touched & seen_open & ~row_hit;
                head_closed[n] <= steady & ~head_touched & seen_closed;
            end
        end
    endgenerate

`ifndef SYNTHESIS
    reg [3:0] bank_touched_before;

    always @(posedge sys_clk)
        bank_touched_before <= bank_touched;

    generate
        for (b = 0; b < 4; b = b + 1) begin : status_check
            wire quiet = ~bank_touched[b] & ~bank_touched_before[b];

            always @(posedge sys_clk) begin
                if (checking & (bank_touched[b] != (do_pre_all | do_ref | (do_prep & prep_bank_onehot[b])) ||
                                bank_col_ok[b] != (quiet & bank_open[b] & (wait_col[b] <= 2'd1)) ||
                                bank_open_ok[b] != (quiet & bank_open[b]) ||
                                bank_closed_ok[b] != (quiet & ~bank_open[b]))) begin
                    flag_errors <= flag_errors + 1;
                    $display("%t sdram_ctrl: bank %0d status flags out of step", $time, b);
                end
            end
        end
    endgenerate
`endif

    // bank timers
    function [3:0] at_least(input [3:0] count, input [3:0] floor);
        at_least = (count > floor) ? count : floor;
    endfunction

    generate
        for (b = 0; b < 4; b = b + 1) begin : timers
            // commands on this bank, from one-hot registers
            wire close = do_pre_all | (do_prep & ~prep_act & prep_bank_onehot[b]);
            wire open = do_prep & prep_act & prep_bank_onehot[b];
            wire written = write_bank[b];

            // free flags speak for the next cycle
            assign act_free_d[b] = (wait_act[b] <= 4'd1) & ~bank_touched[b] & ~do_mode;
            assign pre_free_d[b] = (wait_pre[b] <= 4'd1) & ~open & ~written;
            assign bank_open_next[b] = ~close & (open | bank_open[b]);

            always @(posedge sys_clk) begin
                if (scheduler_rst) begin
                    act_free[b] <= 1'b1;
                    pre_free[b] <= 1'b1;
                end else begin
                    act_free[b] <= act_free_d[b];
                    pre_free[b] <= pre_free_d[b];
                end
            end

            // The soon flags hold when the timer will be at most 1 in the
            // next cycle, which the scheduler reads instead of the timer.
            always @(posedge sys_clk) begin
                if (scheduler_rst) begin
                    bank_open[b] <= 1'b0;
                    wait_act[b] <= 4'd0;
                    wait_pre[b] <= 4'd0;
                    wait_col[b] <= 2'd0;
                    act_soon[b] <= 1'b1;
                    pre_soon[b] <= 1'b1;
                end else if (do_ref) begin
                    wait_act[b] <= T_RFC - 4'd1;
                    act_soon[b] <= T_RFC <= 4'd2;
                    pre_soon[b] <= wait_pre[b] <= 4'd1;
                end else if (do_mode) begin
                    wait_act[b] <= T_MRD - 4'd1;
                    act_soon[b] <= T_MRD <= 4'd2;
                    pre_soon[b] <= wait_pre[b] <= 4'd1;
                end else if (close) begin
                    bank_open[b] <= 1'b0;
                    wait_act[b] <= at_least(wait_act[b] - {3'd0, wait_act[b] != 4'd0}, T_RP - 4'd1);
                    act_soon[b] <= T_RP <= 4'd2 && wait_act[b] <= 4'd2;
                    pre_soon[b] <= wait_pre[b] <= 4'd1;
                end else if (open) begin
                    bank_open[b] <= 1'b1;
                    wait_act[b] <= T_RC - 4'd1;
                    wait_pre[b] <= T_RAS - 4'd1;
                    wait_col[b] <= T_RCD[1:0] - 2'd1;
                    act_soon[b] <= T_RC <= 4'd2;
                    pre_soon[b] <= T_RAS <= 4'd2;
                end else begin
                    if (wait_act[b] != 4'd0)
                        wait_act[b] <= wait_act[b] - 4'd1;
                    if (written)
                        wait_pre[b] <= at_least(wait_pre[b] - {3'd0, wait_pre[b] != 4'd0}, T_WR - 4'd1);
                    else if (wait_pre[b] != 4'd0)
                        wait_pre[b] <= wait_pre[b] - 4'd1;
                    if (wait_col[b] != 2'd0)
                        wait_col[b] <= wait_col[b] - 2'd1;
                    act_soon[b] <= wait_act[b] <= 4'd2;
                    pre_soon[b] <= wait_pre[b] <= 4'd2 && (T_WR <= 4'd2 || ~written);
                end
            end

            // The row is loaded apart from the chain above, with the activate
            // alone as its enable. No other command can come in that cycle.
            always @(posedge sys_clk) begin
                if (open)
                    bank_row[b] <= prep_row;
            end

`ifndef SYNTHESIS
            always @(posedge sys_clk) begin
                if (checking & (act_soon[b] != (wait_act[b] <= 4'd1) || pre_soon[b] != (wait_pre[b] <= 4'd1))) begin
                    flag_errors <= flag_errors + 1;
                    $display("%t sdram_ctrl: bank %0d soon flags out of step with the timers", $time, b);
                end
            end
`endif
        end
    endgenerate

    always @(posedge sys_clk) begin
        if (scheduler_rst) begin
            all_act_free <= 1'b1;
            all_pre_free <= 1'b1;
            any_open <= 1'b0;
        end else begin
            all_act_free <= &act_free_d;
            all_pre_free <= &pre_free_d;
            any_open <= |bank_open_next;
        end
    end

    always @(posedge sys_clk) begin
        if (scheduler_rst) begin
            wait_write <= 3'd0;
            write_wait_over <= 1'b1;
            go <= 1'b0;
            prep <= 1'b0;
            nxt_wanted <= 1'b0;
            do_pre_all <= 1'b0;
            do_ref <= 1'b0;
            do_mode <= 1'b0;
        end else begin
            nxt_wanted <= nxt_wants;
            do_pre_all <= pre_all_next;
            do_ref <= ref_next;
            do_mode <= mode_next;
            go <= go_next;
            prep <= prep_next;
            if (do_column & ~cur_write)
                wait_write <= T_READ_TO_WRITE - 3'd1;
            else if (wait_write != 3'd0)
                wait_write <= wait_write - 3'd1;
            write_wait_over <= (do_column & ~cur_write) ? T_READ_TO_WRITE <= 3'd2 : wait_write <= 3'd2;
        end
    end

    always @(posedge sys_clk) begin
        prep_act <= cur_wants ? cur_act_next : nxt_act_next;
        prep_from_cur <= cur_wants;
        prep_bank_onehot <= cur_wants ? cur_bank_onehot : nxt_bank_onehot;
    end

    // The row and bank of a precharge or activate are taken from its slot
    // after the register, which keeps fifteen loads off cur_wants. The slot
    // that asked keeps its fields in the next cycle, because it neither
    // moves nor reloads while it asks.
    assign prep_bank = prep_from_cur ? cur_bank : nxt_bank;
    assign prep_row = prep_from_cur ? cur_row : nxt_row;

`ifndef SYNTHESIS
    reg [12:0] prep_row_asked;

    always @(posedge sys_clk)
        prep_row_asked <= cur_wants ? cur_row : nxt_row;

    always @(posedge sys_clk) begin
        if (checking & do_prep & (prep_bank_onehot != (4'd1 << prep_bank) || prep_row != prep_row_asked)) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: precharge or activate bank out of step", $time);
        end
    end
`endif

    // init and refresh
    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            S_WAIT: if (init_count == 15'd0 | powered) state_next = S_PRECHARGE;
            S_PRECHARGE: if (do_pre_all) state_next = S_REFRESH_1;
            S_REFRESH_1: if (do_ref) state_next = S_REFRESH_2;
            S_REFRESH_2: if (do_ref) state_next = S_MODE;
            S_MODE: if (do_mode) state_next = S_RUN;
            default: ;
        endcase
    end

    always @(posedge sys_clk) begin
        if (scheduler_rst) begin
            state <= S_WAIT;
            in_precharge <= 1'b0;
            in_refresh <= 1'b0;
            in_mode <= 1'b0;
            in_run <= 1'b0;
            init_count <= INIT_WAIT[14:0];
            refresh_count <= REFRESH_INTERVAL[9:0];
            refresh_due <= 1'b0;
        end else begin
            state <= state_next;
            in_precharge <= state_next == S_PRECHARGE;
            in_refresh <= (state_next == S_REFRESH_1) | (state_next == S_REFRESH_2);
            in_mode <= state_next == S_MODE;
            in_run <= state_next == S_RUN;
            if (state == S_WAIT)
                init_count <= init_count - 15'd1;

            // The reload comes from the registered run flag and the refresh
            // command, not from a decode of the state, so the counter's reset
            // input sees no state compare. Outside S_RUN the count is held at
            // its reload, so an init refresh needs no state term.
            if (~in_run | do_ref)
                refresh_count <= REFRESH_INTERVAL[9:0];
            else if (refresh_count != 10'd0)
                refresh_count <= refresh_count - 10'd1;

            if (do_refresh)
                refresh_due <= 1'b0;
            else if (state == S_RUN & refresh_count == 10'd0)
                refresh_due <= 1'b1;
        end
    end

    // Normal commands may be chosen: running, no refresh due or about to
    // fall due. Registered from the next values of the three.
    wire run_next = (state == S_RUN) | ((state == S_MODE) & do_mode);
    wire due_next = ~do_refresh & (refresh_due | ((state == S_RUN) & (refresh_count == 10'd0)));
    wire count_left_next = (state != S_RUN) | do_refresh | (refresh_count >= 10'd2);

    always @(posedge sys_clk) begin
        if (scheduler_rst) begin
            normal <= 1'b0;
            run_due <= 1'b0;
        end else begin
            normal <= run_next & ~due_next & count_left_next;
            run_due <= run_next & due_next;
        end
    end

`ifndef SYNTHESIS
    always @(posedge sys_clk) begin
        if (checking & (normal != ((state == S_RUN) & ~refresh_due & (refresh_count != 10'd0)))) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: normal flag out of step", $time);
        end
        if (checking & (run_due != ((state == S_RUN) & refresh_due) || in_precharge != (state == S_PRECHARGE) ||
                        in_refresh != ((state == S_REFRESH_1) | (state == S_REFRESH_2)) ||
                        in_mode != (state == S_MODE) || in_run != (state == S_RUN))) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: sequencer flags out of step", $time);
        end
        if (checking & (all_act_free != &act_free || all_pre_free != &pre_free || any_open != |bank_open)) begin
            flag_errors <= flag_errors + 1;
            $display("%t sdram_ctrl: bank summary flags out of step", $time);
        end
    end
`endif

    // The power-up wait is only needed once. After a later reset of sys the
    // banks may be open, so the restart precharges at once to stay inside
    // the 100 us limit on an open row.
    always @(posedge sys_clk) begin
        if (do_mode)
            powered <= 1'b1;
    end

    // CKE rises only once the command register holds NOP, because every
    // register powers up at 0, which on the pins reads as LOAD MODE.
    always @(posedge sys_clk) begin
        if (scheduler_rst)
            cke <= 1'b1;
    end

    // command register
    reg  [3:0]  cmd;
    reg  [1:0]  cmd_ba;
    reg  [12:0] cmd_a;
    reg  [31:0] cmd_dq;
    reg         cmd_dq_oe;
    reg         cmd_dqm;
    wire [31:0] cur_write_word = port_write_word[32*cur_port +: 32];

    always @(posedge sys_clk) begin
        if (scheduler_rst) begin
            cmd <= CMD_NOP;
            cmd_ba <= 2'd0;
            cmd_a <= 13'h0000;
            cmd_dq_oe <= 1'b0;
            cmd_dqm <= 1'b1;
        end else begin
            cmd_dq_oe <= do_column & cur_write;
            if (do_mode)
                cmd_dqm <= 1'b0;

            if (do_pre_all) begin
                cmd <= CMD_PRE;
                cmd_a <= 13'h0400;
            end else if (do_ref) begin
                cmd <= CMD_REF;
            end else if (do_mode) begin
                cmd <= CMD_MRS;
                cmd_ba <= 2'd0;
                cmd_a <= MODE_WORD;
            end else if (do_prep) begin
                cmd <= prep_act ? CMD_ACT : CMD_PRE;
                cmd_ba <= prep_bank;
                cmd_a <= prep_act ? prep_row : 13'h0000;
            end else if (do_column) begin
                cmd <= cur_write ? CMD_WRITE : CMD_READ;
                cmd_ba <= cur_bank;
                cmd_a <= {4'd0, cur_col};
            end else begin
                cmd <= CMD_NOP;
            end
        end

        if (do_column & cur_write)
            cmd_dq <= cur_write_word;
    end

    // Read returns. A word reaches the input registers READ_CAPTURE edges
    // after its READ leaves the output registers, which is four with the
    // SDRAM clock lagging sys by 135 degrees.
    localparam TAG_DEPTH = READ_CAPTURE + 2;

    integer             stage;
    reg [TAG_DEPTH-1:0] tag_valid;
    reg [2:0]           tag_port [0:TAG_DEPTH-1];
    reg [1:0]           tag_epoch [0:TAG_DEPTH-1];
    wire [31:0]         captured_word;

    always @(posedge sys_clk) begin
        if (scheduler_rst)
            tag_valid <= {TAG_DEPTH{1'b0}};
        else
            tag_valid <= {tag_valid[TAG_DEPTH-2:0], do_column & ~cur_write};
        tag_port[0] <= cur_port;
        tag_epoch[0] <= port_epoch[2*cur_port +: 2];
        for (stage = 1; stage < TAG_DEPTH; stage = stage + 1) begin
            tag_port[stage] <= tag_port[stage - 1];
            tag_epoch[stage] <= tag_epoch[stage - 1];
        end
        read_word <= captured_word;
        return_epoch <= tag_epoch[TAG_DEPTH-1];
    end

    reg [5:0] return_hit;

    generate
        for (n = 0; n < 6; n = n + 1) begin : returns
            always @(posedge sys_clk)
                return_hit[n] <= tag_valid[TAG_DEPTH-1] & (tag_port[TAG_DEPTH-1] == n);
        end
    endgenerate

    assign port_return = return_hit;

    // I/O registers
    wire [56:0] pin_d = {cke, cmd, cmd_ba, cmd_a, {4{cmd_dqm}}, cmd_dq, cmd_dq_oe};
    wire [56:1] pin_q;

    // The out-of-context build sets IO_CELLS to 0 and gets fabric
    // flip-flops instead, because nextpnr packs I/O registers only next to a
    // pad. The pin-side timing is then not measured.
    generate
        if (IO_CELLS) begin : io_cells
            for (n = 1; n < 57; n = n + 1) begin : out_reg
                OFS1P3DX out_ff (.D(pin_d[n]), .SP(1'b1), .SCLK(sys_clk), .CD(1'b0), .Q(pin_q[n]));
            end
            for (n = 0; n < 32; n = n + 1) begin : in_reg
                IFS1P3DX in_ff (.D(sdram_dq_i[n]), .SP(1'b1), .SCLK(sys_clk), .CD(1'b0), .Q(captured_word[n]));
            end

            ODDRX1F clock_out (.D0(1'b1), .D1(1'b0), .SCLK(sdram_clk_phase), .RST(1'b0), .Q(sdram_clk));
        end else begin : fabric_cells
            reg [56:1] out_q;
            reg [31:0] in_q;

            always @(posedge sys_clk) begin
                out_q <= pin_d[56:1];
                in_q <= sdram_dq_i;
            end

            assign pin_q[56:1] = out_q;
            assign captured_word = in_q;
            assign sdram_clk = sdram_clk_phase;
        end
    endgenerate

    // One output enable register per DQ pad. Each holds the low-active
    // enable, because nextpnr packs a register into the pad's IOLOGIC only
    // when it drives the buffer's T input directly, and it powers up set so
    // that no pad drives before the first write.
    wire [31:0] dq_oe_n_q;

    generate
        if (IO_CELLS) begin : enable_cells
            for (n = 0; n < 32; n = n + 1) begin : enable_reg
                OFS1P3BX enable_ff (.D(~pin_d[0]), .SP(1'b1), .SCLK(sys_clk), .PD(1'b0), .Q(dq_oe_n_q[n]));
            end
        end else begin : enable_fabric
            reg [31:0] enable_q;

            initial enable_q = {32{1'b1}};

            always @(posedge sys_clk)
                enable_q <= {32{~pin_d[0]}};

            assign dq_oe_n_q = enable_q;
        end
    endgenerate

    assign sdram_dq_oe_n = dq_oe_n_q;

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_a, sdram_dqm, sdram_dq_o} = pin_q[56:1];

endmodule

`default_nettype wire
