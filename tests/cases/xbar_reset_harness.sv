// Word crossbar and its mutant side by side under the core's reset rules.
module xbar_reset_harness (
    input logic         clk,
    input logic         rst_n,
    input logic         scan_enable,
    input logic [7:0]   word_req,
    input logic [15:0]  word_req_bank,
    input logic [7:0]   word_valid,
    input logic [231:0] word_addr,
    input logic [511:0] word_data,
    input logic [3:0]   pop
);

    logic [7:0]   gold_grant;
    logic [15:0]  gold_grant_bank;
    logic [3:0]   gold_head_valid;
    logic [115:0] gold_head_addr;
    logic [255:0] gold_head_data;
    logic         gold_idle;
    logic [7:0]   gate_grant;
    logic [15:0]  gate_grant_bank;
    logic [3:0]   gate_head_valid;
    logic [115:0] gate_head_addr;
    logic [255:0] gate_head_data;
    logic         gate_idle;

    gold u_gold (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_enable     (scan_enable),
        .word_req        (word_req),
        .word_req_bank   (word_req_bank),
        .word_grant      (gold_grant),
        .word_grant_bank (gold_grant_bank),
        .word_valid      (word_valid),
        .word_addr       (word_addr),
        .word_data       (word_data),
        .head_valid      (gold_head_valid),
        .head_addr       (gold_head_addr),
        .head_data       (gold_head_data),
        .pop             (pop),
        .idle            (gold_idle)
    );

    gate u_gate (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_enable     (scan_enable),
        .word_req        (word_req),
        .word_req_bank   (word_req_bank),
        .word_grant      (gate_grant),
        .word_grant_bank (gate_grant_bank),
        .word_valid      (word_valid),
        .word_addr       (word_addr),
        .word_data       (word_data),
        .head_valid      (gate_head_valid),
        .head_addr       (gate_head_addr),
        .head_data       (gate_head_data),
        .pop             (pop),
        .idle            (gate_idle)
    );

    // RESET RULES
    // The core reset lasts at least 16 clk edges (rst_n minimum and ABORT).
    // Only 4 are assumed, which covers it. The slice ports clear word_req
    // from the second reset edge on.
    logic [4:0] reset_edges = 5'd0;
    logic       legal = 1'b1;
    logic       legal_now;

    assign legal_now = !(rst_n && reset_edges != 5'd0 && reset_edges < 5'd4)
                     && !(!rst_n && reset_edges != 5'd0 && word_req != 8'h00);

    always @(posedge clk) begin
        if (rst_n)
            reset_edges <= 5'd0;
        else if (reset_edges != 5'd31)
            reset_edges <= reset_edges + 5'd1;
        legal <= legal & legal_now;
    end

    // PORTS COMPARED OUTSIDE RESET
    always @* begin
        if (legal && legal_now && rst_n)
            assert (gold_grant == gate_grant && gold_grant_bank == gate_grant_bank
                    && gold_head_valid == gate_head_valid && gold_head_addr == gate_head_addr
                    && gold_head_data == gate_head_data && gold_idle == gate_idle);
    end

endmodule
