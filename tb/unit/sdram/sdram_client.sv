// Random client of one SDRAM port with its own shadow memory
`timescale 1ps/1ps

module sdram_client #(
    parameter int PORT = 0,
    parameter bit READS = 1'b1,
    parameter bit WRITES = 1'b1,
    parameter bit ZEROS = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [2:0]  mode,
    input  logic        enable,

    output logic        req_valid,
    input  logic        req_ready,
    output logic        req_write,
    output logic [23:0] req_addr,
    output logic [8:0]  req_len,
    output logic        wdata_valid,
    input  logic        wdata_ready,
    output logic [31:0] wdata,
    input  logic        rdata_valid,
    output logic        rdata_ready,
    input  logic [31:0] rdata,
    input  logic        wack
);

    // modes
    localparam logic [2:0] MODE_RANDOM = 3'd0;
    localparam logic [2:0] MODE_ROWS = 3'd1;
    localparam logic [2:0] MODE_SHORT = 3'd2;
    localparam logic [2:0] MODE_OCTETS = 3'd3;
    localparam logic [2:0] MODE_PACKETS = 3'd4;
    localparam logic [2:0] MODE_MISSES = 3'd5;

    typedef struct {
        logic [23:0] addr;
        int          len;
    } span_t;

    logic [31:0] shadow [int unsigned];
    logic [56:0] expected [$];
    logic [31:0] send [$];
    span_t       unacked [$];

    int reads_checked = 0;
    int read_errors = 0;
    int unexpected = 0;
    int writes_acked = 0;
    int requests = 0;
    int resets_seen = 0;
    int after_reset_ok = 0;
    int after_reset_pending = 0;
    int probe_left = 0;

    int          probe_ack_wait = 0;
    logic [23:0] row_cursor = 24'h400000 + 24'(PORT) * 24'h008000;
    logic        in_reset_before = 1'b0;
    int          first_after_reset = 0;
    logic [23:0] probe_addr;

    initial begin
        req_valid = 1'b0;
        wdata_valid = 1'b0;
        rdata_ready = 1'b0;
        req_write = 1'b0;
        req_addr = '0;
        req_len = '0;
        wdata = '0;
    end

    // Every port owns rows 16 PORT to 16 PORT + 15 of every bank, so ports
    // meet in banks without sharing a word.
    function automatic logic [23:0] random_addr(int len);
        logic [12:0] row;
        logic [1:0]  bank;
        logic [8:0]  col;
        row = 13'(16 * PORT + $urandom_range(0, 3));
        bank = 2'($urandom_range(0, 3));
        col = 9'($urandom_range(0, 512 - len));
        return {row, bank, col};
    endfunction

    // Single words in bank 0 that step through the port's rows, so every
    // request finds another row open in its bank.
    logic [1:0] miss_row = 2'd0;

    function automatic logic [23:0] miss_addr();
        miss_row = miss_row + 2'd1;
        return {13'(16 * PORT + miss_row), 2'd0, 9'($urandom_range(0, 511))};
    endfunction

    // What the SDRAM model holds at a port address, for words that this
    // port cannot read back or never wrote.
    function automatic logic [31:0] stored_word(logic [23:0] addr);
        logic [23:0] model_addr;
        model_addr = {addr[10:9], addr[23:11], addr[8:0]};
        return {tb_sdram.memory_high.read_word(model_addr), tb_sdram.memory_low.read_word(model_addr)};
    endfunction

    task automatic make_request(input logic write, input logic [23:0] addr, input int len);
        req_write <= write;
        req_addr <= addr;
        req_len <= 9'(len);
        req_valid <= 1'b1;
        requests++;
        if (write) begin
            for (int k = 0; k < len; k++) begin
                logic [31:0] word;
                word = ZEROS ? 32'd0 : $urandom;
                shadow[32'(addr) + k] = word;
                send.push_back(word);
            end
            unacked.push_back('{addr, len});
        end else begin
            for (int k = 0; k < len; k++) begin
                if (shadow.exists(32'(addr) + k))
                    expected.push_back({1'b1, addr + 24'(k), shadow[32'(addr) + k]});
                else if (!WRITES)
                    expected.push_back({1'b1, addr + 24'(k), stored_word(addr + 24'(k))});
                else
                    expected.push_back({1'b0, addr + 24'(k), 32'd0});
            end
        end
    endtask

    task automatic new_request;
        int len;
        logic write;
        if (!READS && mode == MODE_ROWS)
            return;
        case (mode)
            MODE_ROWS: begin
                make_request(1'b0, row_cursor, 256);
                row_cursor = row_cursor + 24'd256;
                if (row_cursor >= 24'h400000 + 24'(PORT) * 24'h008000 + 24'h004000)
                    row_cursor = 24'h400000 + 24'(PORT) * 24'h008000;
            end
            MODE_SHORT: begin
                len = $urandom_range(1, 2);
                write = WRITES && (!READS || $urandom_range(0, 1) == 1);
                make_request(write, random_addr(len), len);
            end
            MODE_OCTETS: begin
                make_request(WRITES, random_addr(8), 8);
            end
            MODE_PACKETS: begin
                make_request(WRITES, random_addr(256) & 24'hffff00, 256);
            end
            MODE_MISSES: begin
                write = WRITES && (!READS || $urandom_range(0, 1) == 1);
                make_request(write, miss_addr(), 1);
            end
            default: begin
                case ($urandom_range(0, 3))
                    0: len = $urandom_range(1, 256);
                    1: len = $urandom_range(1, 16);
                    default: len = $urandom_range(1, 2);
                endcase
                write = WRITES && (!READS || $urandom_range(0, 1) == 1);
                make_request(write, random_addr(len), len);
            end
        endcase
    endtask

    // forget what a reset may have cut short
    task automatic drop_all;
        foreach (unacked[k])
            for (int w = 0; w < unacked[k].len; w++)
                shadow.delete(32'(unacked[k].addr) + w);
        unacked.delete();
        expected.delete();
        probe_left = 0;
        probe_ack_wait = 0;
        first_after_reset = 0;
        send.delete();
    endtask

    always @(posedge clk) begin
        if (rst) begin
            if (!in_reset_before) begin
                resets_seen++;
                drop_all();
            end
            in_reset_before <= 1'b1;
            if (in_reset_before && (rdata_valid | wack)) begin
                $display("%t port %0d: activity during reset (rdata_valid %b, wack %b)", $time, PORT, rdata_valid, wack);
                unexpected++;
            end
            req_valid <= 1'b0;
            wdata_valid <= 1'b0;
            rdata_ready <= 1'b0;
        end else begin
            // requests
            if (req_valid & req_ready)
                req_valid <= 1'b0;
            if (in_reset_before & enable & (resets_seen > 0)) begin
                // first cycle after the reset: write then read back
                probe_addr = random_addr(4);
                after_reset_pending++;
                if (!WRITES) begin
                    make_request(1'b0, probe_addr, 4);
                    probe_left = 4;
                    first_after_reset = 1;
                end else begin
                    make_request(1'b1, probe_addr, 4);
                    first_after_reset = READS ? 2 : 1;
                    probe_ack_wait = !READS;
                end
            end else if (first_after_reset == 2 && req_valid & req_ready) begin
                make_request(1'b0, probe_addr, 4);
                probe_left = 4;
                first_after_reset = 1;
            end else if ((!req_valid || req_ready) && enable && first_after_reset == 0 &&
                         $urandom_range(0, 7) != 0) begin
                new_request();
            end else if (first_after_reset == 1 && req_valid & req_ready) begin
                first_after_reset = 0;
            end
            in_reset_before <= 1'b0;

            // write data, sometimes ahead of its request and sometimes late
            if (wdata_valid & wdata_ready)
                void'(send.pop_front());
            if (wdata_valid & ~wdata_ready) begin
                wdata_valid <= 1'b1;
            end else if (send.size() > 0 && $urandom_range(0, 9) != 0) begin
                wdata_valid <= 1'b1;
                wdata <= send[0];
            end else begin
                wdata_valid <= 1'b0;
            end

            // read data
            if (rdata_valid & rdata_ready) begin
                if (expected.size() == 0) begin
                    $display("%t port %0d: read data with no read pending", $time, PORT);
                    unexpected++;
                end else begin
                    logic [56:0] want;
                    want = expected.pop_front();
                    if (want[56]) begin
                        reads_checked++;
                        if (want[31:0] !== rdata) begin
                            read_errors++;
                            if (read_errors <= 10)
                                $display("%t port %0d: read %h at %h, expected %h", $time, PORT, rdata, want[55:32], want[31:0]);
                        end
                    end
                    if (probe_left > 0) begin
                        if (want[56] && want[31:0] === rdata)
                            probe_left--;
                        else
                            probe_left = 0;
                        if (probe_left == 0 && want[56] && want[31:0] === rdata)
                            after_reset_ok++;
                    end
                end
            end
            rdata_ready <= (mode == MODE_ROWS) ? 1'b1 : ($urandom_range(0, 7) != 0);

            // acknowledgements
            if (wack) begin
                if (unacked.size() == 0) begin
                    $display("%t port %0d: acknowledgement with no write pending", $time, PORT);
                    unexpected++;
                end else begin
                    if (probe_ack_wait != 0 && unacked[0].addr == probe_addr) begin
                        after_reset_ok++;
                        probe_ack_wait = 0;
                    end
                    void'(unacked.pop_front());
                    writes_acked++;
                end
            end
        end
    end

    // A port that cannot read back has its words checked in the model
    task automatic check_memory;
        foreach (shadow[a]) begin
            logic [31:0] found;
            found = stored_word(a[23:0]);
            reads_checked++;
            if (found !== shadow[a]) begin
                read_errors++;
                if (read_errors <= 10)
                    $display("port %0d: memory holds %h at %h, expected %h", PORT, found, a[23:0], shadow[a]);
            end
        end
    endtask

    function automatic int busy();
        return (expected.size() != 0 || unacked.size() != 0 || req_valid) ? 1 : 0;
    endfunction

endmodule
