// Register access bridge from sys into the pillar or conv domain.
// A request crosses on one handshake, the domain strobes its slave and the
// answer returns on a second handshake. While the target domain is in reset
// the access is not sent, and an access caught in flight by a reset of the
// domain completes with the reset result instead of waiting for an answer
// and withdraws its request.
`default_nettype none

module regbus_bridge (
    input  wire        sys_clk,
    input  wire        sys_rst,
    input  wire        start,
    input  wire        write,
    input  wire        bank,
    input  wire [15:0] address,
    input  wire [31:0] write_data,
    input  wire        domain_down,
    output reg         done,
    output reg  [1:0]  result,
    output reg  [31:0] read_data,

    input  wire        dom_clk,
    input  wire        dom_rst,
    output reg         dom_stb,
    output reg         dom_we,
    output reg  [15:0] dom_addr,
    output reg  [31:0] dom_wdata,
    output reg         dom_bank,
    input  wire        dom_ack,
    input  wire [31:0] dom_rdata,
    input  wire        dom_err
);

    localparam RESULT_OK    = 2'd0;
    localparam RESULT_ERROR = 2'd1;
    localparam RESULT_RESET = 2'd2;

    localparam [1:0] SYS_IDLE     = 2'd0;
    localparam [1:0] SYS_REQUEST  = 2'd1;
    localparam [1:0] SYS_RESPONSE = 2'd2;

    // sys side
    reg [1:0]  sys_state;
    reg [49:0] request_word;
    reg        withdraw;

    wire        request_ready;
    wire        response_valid;
    wire [32:0] response_word;

    // The request word is loaded in every idle cycle, the last load being the
    // start, and read data is zero except in the cycle before done. Neither
    // enable then depends on the reset or the crossing's handshake.
    always @(posedge sys_clk) begin
        if (sys_state == SYS_IDLE)
            request_word <= {write, bank, address, write_data};
        read_data <= (sys_state == SYS_RESPONSE && response_valid) ? response_word[31:0] : 32'd0;
    end

    always @(posedge sys_clk) begin
        done <= 1'b0;
        withdraw <= 1'b0;
        if (sys_rst) begin
            withdraw <= 1'b1;
            sys_state <= SYS_IDLE;
            result <= RESULT_OK;
        end else begin
            case (sys_state)
                SYS_IDLE: begin
                    if (start)
                        sys_state <= SYS_REQUEST;
                end

                // The handshake takes the word whenever ready is high, so a
                // late-seen reset must not win over a transfer that moved.
                SYS_REQUEST: begin
                    if (request_ready) begin
                        sys_state <= SYS_RESPONSE;
                    end else if (domain_down) begin
                        result <= RESULT_RESET;
                        done <= 1'b1;
                        sys_state <= SYS_IDLE;
                    end
                end

                SYS_RESPONSE: begin
                    if (response_valid) begin
                        result <= response_word[32] ? RESULT_ERROR : RESULT_OK;
                        done <= 1'b1;
                        sys_state <= SYS_IDLE;
                    end else if (domain_down) begin
                        result <= RESULT_RESET;
                        done <= 1'b1;
                        withdraw <= 1'b1;
                        sys_state <= SYS_IDLE;
                    end
                end

                default: sys_state <= SYS_IDLE;
            endcase
        end
    end

    // crossings
    wire        request_valid_dom;
    wire [49:0] request_word_dom;
    reg         request_take;
    reg         response_send;
    reg  [32:0] response_hold;
    wire        response_ready_dom;

    // A destination reset keeps an undelivered request, so an access given
    // up on a domain reset withdraws its request with a source-side reset,
    // or it would be executed late and answered into the next access.
    // The sys reset reaches the crossing through the same flip-flop, a
    // cycle late, which keeps the reset off the crossing's wide word enable.
    // A request taken in that cycle is withdrawn as if it had been taken
    // just before the reset.
    cdc_handshake #(.WIDTH(50)) request_cross (
        .src_clk(sys_clk),
        .src_rst(withdraw),
        .src_valid(sys_state == SYS_REQUEST),
        .src_ready(request_ready),
        .src_data(request_word),
        .dst_clk(dom_clk),
        .dst_rst(dom_rst),
        .dst_valid(request_valid_dom),
        .dst_ready(request_take),
        .dst_data(request_word_dom)
    );

    cdc_handshake #(.WIDTH(33)) response_cross (
        .src_clk(dom_clk),
        .src_rst(dom_rst),
        .src_valid(response_send),
        .src_ready(response_ready_dom),
        .src_data(response_hold),
        .dst_clk(sys_clk),
        .dst_rst(sys_rst),
        .dst_valid(response_valid),
        .dst_ready(1'b1),
        .dst_data(response_word)
    );

    // domain side
    localparam [1:0] DOM_IDLE = 2'd0;
    localparam [1:0] DOM_WAIT = 2'd1;
    localparam [1:0] DOM_SEND = 2'd2;

    // A slave answers within 16 cycles, so a silent one is answered as a
    // bad address after 31 to keep the bus alive.
    reg [1:0] dom_state;
    reg [4:0] wait_count;

    always @(*) begin
        request_take = (dom_state == DOM_IDLE) & request_valid_dom;
    end

    always @(posedge dom_clk) begin
        dom_stb <= 1'b0;
        if (dom_rst) begin
            dom_state <= DOM_IDLE;
            response_send <= 1'b0;
            wait_count <= 5'd0;
        end else begin
            case (dom_state)
                DOM_IDLE: begin
                    if (request_valid_dom) begin
                        dom_stb <= 1'b1;
                        {dom_we, dom_bank, dom_addr, dom_wdata} <= request_word_dom;
                        wait_count <= 5'd0;
                        dom_state <= DOM_WAIT;
                    end
                end

                DOM_WAIT: begin
                    wait_count <= wait_count + 5'd1;
                    if (dom_ack) begin
                        response_hold <= {dom_err, dom_rdata};
                        response_send <= 1'b1;
                        dom_state <= DOM_SEND;
                    end else if (wait_count == 5'd31) begin
                        response_hold <= {1'b1, 32'd0};
                        response_send <= 1'b1;
                        dom_state <= DOM_SEND;
                    end
                end

                DOM_SEND: begin
                    if (response_ready_dom) begin
                        response_send <= 1'b0;
                        dom_state <= DOM_IDLE;
                    end
                end

                default: dom_state <= DOM_IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
