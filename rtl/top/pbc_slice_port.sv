// Registers beside one slice for its allocator, word, status and reset signals.
module pbc_slice_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    // from the top
    input  logic        grant_in,
    input  logic [17:0] block_in,
    input  logic        word_grant_in,
    input  logic [1:0]  word_grant_bank_in,

    // to the slice
    output logic        slice_rst_n,
    output logic        alloc_grant,
    output logic [17:0] alloc_block,
    output logic        word_grant,
    output logic [1:0]  word_grant_bank,

    // from the slice
    input  logic        alloc_req,
    input  logic        word_req,
    input  logic [1:0]  word_req_bank,
    input  logic        word_valid,
    input  logic [28:0] word_addr,
    input  logic [63:0] word_data,
    input  logic        frame_busy,
    input  logic        mbist_done,
    input  logic [4:0]  mbist_fail,

    // to the top
    output logic        request_out,
    output logic        word_req_out,
    output logic [1:0]  word_req_bank_out,
    output logic        word_valid_out,
    output logic [28:0] word_addr_out,
    output logic [63:0] word_data_out,
    output logic        busy_out,
    output logic        mbist_done_out,
    output logic [4:0]  mbist_fail_out
);

    // RESET STAGE
    always_ff @(posedge clk) begin
        slice_rst_n <= rst_n;
    end

    // TOWARD THE SLICE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_grant <= 1'b0;
            word_grant <= 1'b0;
        end else begin
            alloc_grant <= grant_in;
            word_grant <= word_grant_in;
        end
        alloc_block <= block_in;
        word_grant_bank <= word_grant_bank_in;
    end

    // FROM THE SLICE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_out <= 1'b0;
            word_req_out <= 1'b0;
            word_valid_out <= 1'b0;
            busy_out <= 1'b0;
            mbist_done_out <= 1'b0;
            mbist_fail_out <= 5'd0;
        end else begin
            request_out <= alloc_req;
            word_req_out <= word_req;
            word_valid_out <= word_valid;
            busy_out <= frame_busy;
            mbist_done_out <= mbist_done;
            mbist_fail_out <= mbist_fail;
        end
        word_req_bank_out <= word_req_bank;
    end

    // WORD CAPTURE
    logic word_clk;

    pbc_clock_gate #(
        .DRIVE (2)
    ) u_word_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (word_valid),
        .test_enable (scan_enable),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_addr_out <= word_addr;
        word_data_out <= word_data;
    end

endmodule
