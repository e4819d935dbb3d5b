// block_ram's behavioural body against its DP16KD branch on the primitive
// model, in every mode that the RTL uses, under random traffic
`timescale 1ns/1ps

// one wrapper in both forms side by side, compared on every edge
module block_ram_pair #(
    parameter integer WIDTH = 18,
    parameter REGMODE_A     = "NOREG",
    parameter REGMODE_B     = "OUTREG",
    parameter WRITEMODE     = "NORMAL",
    parameter integer WORDS = 8,
    parameter integer SEED  = 1
) (
    input  wire clk,
    input  wire run,
    output int  checks,
    output int  mismatches
);
    localparam integer ADDRESS_WIDTH = (WIDTH == 1) ? 14 : (WIDTH == 2) ? 13 : (WIDTH == 4) ? 12 :
                                       (WIDTH == 9) ? 11 : 10;

    logic                     a_clock_enable = 0, a_output_enable = 0, a_reset = 0, a_write_enable = 0;
    logic                     b_clock_enable = 0, b_output_enable = 0, b_reset = 0, b_write_enable = 0;
    logic [ADDRESS_WIDTH-1:0] a_address = '0, b_address = '0;
    logic [WIDTH-1:0]         a_write_data = '0, b_write_data = '0;
    wire  [WIDTH-1:0]         model_a, model_b, cell_a, cell_b;

    // The primitive model writes whole words, so both byte lanes stay on.
    block_ram #(
        .WIDTH_A(WIDTH), .WIDTH_B(WIDTH), .REGMODE_A(REGMODE_A), .REGMODE_B(REGMODE_B),
        .WRITEMODE_A(WRITEMODE), .WRITEMODE_B(WRITEMODE)
    ) model (
        .a_clk(clk), .a_clock_enable(a_clock_enable), .a_output_enable(a_output_enable), .a_reset(a_reset),
        .a_write_enable(a_write_enable), .a_byte_enable(2'b11), .a_address(a_address),
        .a_write_data(a_write_data), .a_read_data(model_a),
        .b_clk(clk), .b_clock_enable(b_clock_enable), .b_output_enable(b_output_enable), .b_reset(b_reset),
        .b_write_enable(b_write_enable), .b_byte_enable(2'b11), .b_address(b_address),
        .b_write_data(b_write_data), .b_read_data(model_b)
    );

    block_ram_cell #(
        .WIDTH_A(WIDTH), .WIDTH_B(WIDTH), .REGMODE_A(REGMODE_A), .REGMODE_B(REGMODE_B),
        .WRITEMODE_A(WRITEMODE), .WRITEMODE_B(WRITEMODE)
    ) device (
        .a_clk(clk), .a_clock_enable(a_clock_enable), .a_output_enable(a_output_enable), .a_reset(a_reset),
        .a_write_enable(a_write_enable), .a_byte_enable(2'b11), .a_address(a_address),
        .a_write_data(a_write_data), .a_read_data(cell_a),
        .b_clk(clk), .b_clock_enable(b_clock_enable), .b_output_enable(b_output_enable), .b_reset(b_reset),
        .b_write_enable(b_write_enable), .b_byte_enable(2'b11), .b_address(b_address),
        .b_write_data(b_write_data), .b_read_data(cell_b)
    );

    initial begin
        checks = 0;
        mismatches = 0;
    end

    // A few words only, so that reads meet writes of the other port often.
    // Both ports never write one word on the same edge, which the device
    // leaves undefined.
    int unsigned state = SEED;

    function automatic int unsigned draw(int unsigned range);
        state = state * 1103515245 + 12345;
        return (state >> 8) % range;
    endfunction

    always @(negedge clk) begin
        logic write_a, write_b;
        logic [ADDRESS_WIDTH-1:0] address_a, address_b;
        write_a = run && draw(2) == 0;
        write_b = run && draw(4) == 0;
        address_a = ADDRESS_WIDTH'(draw(WORDS));
        address_b = ADDRESS_WIDTH'(draw(WORDS));
        if (write_a && write_b && address_a == address_b)
            write_b = 0;
        a_clock_enable <= draw(10) != 0;
        a_output_enable <= draw(4) != 0;
        a_reset <= draw(50) == 0;
        a_write_enable <= write_a;
        a_address <= address_a;
        a_write_data <= WIDTH'(draw(1 << 24));
        b_clock_enable <= draw(10) != 0;
        b_output_enable <= draw(4) != 0;
        b_reset <= draw(50) == 0;
        b_write_enable <= write_b;
        b_address <= address_b;
        b_write_data <= WIDTH'(draw(1 << 24));
    end

    always @(posedge clk) begin
        checks <= checks + 2;
        if (model_a !== cell_a || model_b !== cell_b) begin
            mismatches <= mismatches + 1;
            if (mismatches < 5)
                $display("[%0t] x%0d %s/%s %s: A %h against %h, B %h against %h", $time, WIDTH, REGMODE_A,
                         REGMODE_B, WRITEMODE, model_a, cell_a, model_b, cell_b);
        end
    end
endmodule

module tb_block_ram;
    logic clk = 0;
    logic run = 0;
    always #5 clk = ~clk;

    localparam integer PAIRS = 6;
    int checks [PAIRS];
    int mismatches [PAIRS];

    // the modes of the builder, register bus, rings, packetizer and convolution
    block_ram_pair #(.WIDTH(2),  .REGMODE_A("NOREG"),  .REGMODE_B("OUTREG"), .WRITEMODE("NORMAL"), .SEED(11))
        builder_count (.clk, .run, .checks(checks[0]), .mismatches(mismatches[0]));
    block_ram_pair #(.WIDTH(4),  .REGMODE_A("NOREG"),  .REGMODE_B("OUTREG"), .WRITEMODE("NORMAL"), .SEED(12))
        builder_bitmap (.clk, .run, .checks(checks[1]), .mismatches(mismatches[1]));
    block_ram_pair #(.WIDTH(18), .REGMODE_A("NOREG"),  .REGMODE_B("OUTREG"), .WRITEMODE("NORMAL"), .SEED(13))
        wide (.clk, .run, .checks(checks[2]), .mismatches(mismatches[2]));
    block_ram_pair #(.WIDTH(9),  .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"), .WRITEMODE("READBEFOREWRITE"),
                     .SEED(14))
        conv_narrow (.clk, .run, .checks(checks[3]), .mismatches(mismatches[3]));
    block_ram_pair #(.WIDTH(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"), .WRITEMODE("READBEFOREWRITE"),
                     .SEED(15))
        conv_wide (.clk, .run, .checks(checks[4]), .mismatches(mismatches[4]));
    block_ram_pair #(.WIDTH(1),  .REGMODE_A("OUTREG"), .REGMODE_B("NOREG"),  .WRITEMODE("WRITETHROUGH"),
                     .SEED(16))
        through (.clk, .run, .checks(checks[5]), .mismatches(mismatches[5]));

    initial begin
        int passed, failed;
        repeat (4) @(posedge clk);
        run = 1;
        repeat (20000) @(posedge clk);
        run = 0;
        repeat (4) @(posedge clk);
        passed = 0;
        failed = 0;
        for (int k = 0; k < PAIRS; k++) begin
            passed += checks[k] - 2 * mismatches[k];
            failed += 2 * mismatches[k];
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
