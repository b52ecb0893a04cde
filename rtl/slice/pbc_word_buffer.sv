// Output word buffer of the slice, drained per bank by crossbar grants.
module pbc_word_buffer #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    // PUSH
    input  logic        push_valid,
    input  logic [28:0] push_address,
    input  logic [63:0] push_data,
    output logic        full,
    output logic        empty,

    // CROSSBAR PINS
    output logic        word_req,
    output logic [1:0]  word_req_bank,
    input  logic        word_grant,
    input  logic [1:0]  word_grant_bank,
    output logic        word_valid,
    output logic [28:0] word_addr,
    output logic [63:0] word_data
);

    localparam int SLOT_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam int SLOT_WIDTH = 93;

    logic                   grant_valid;
    logic [1:0]             grant_bank;

    // SLOTS
    logic [DEPTH-1:0][SLOT_WIDTH-1:0] slot_store;
    logic [DEPTH-1:0]       slot_clk;
    logic [DEPTH-1:0]       slot_used;
    logic [SLOT_BITS-1:0]   free_slot;
    logic [COUNT_BITS-1:0]  used_count;
    logic [COUNT_BITS-1:0]  used_count_next;
    logic [1:0]             push_bank;

    // BANK ORDER QUEUES
    logic [SLOT_BITS-1:0]   bank_queue [4][DEPTH];
    logic [SLOT_BITS-1:0]   bank_write_pointer [4];
    logic [SLOT_BITS-1:0]   bank_read_pointer [4];
    logic [COUNT_BITS-1:0]  bank_count [4];

    // SEND STAGE
    logic                   send_valid;
    logic [SLOT_BITS-1:0]   send_slot;

    // INPUT REGISTERS
    always_ff @(posedge clk) begin
        grant_bank <= word_grant_bank;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
        end else begin
            grant_valid <= word_grant;
        end
    end

    // PUSH
    assign push_bank = push_address[4:3];

    always_comb begin
        free_slot = '0;
        for (int i = DEPTH - 1; i >= 0; i--) begin
            if (!slot_used[i]) begin
                free_slot = SLOT_BITS'(i);
            end
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
        pbc_clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (push_valid & (free_slot == SLOT_BITS'(i))),
            .test_enable (scan_enable),
            .gated_clk   (slot_clk[i])
        );

        logic [SLOT_WIDTH-1:0] slot;

        always_ff @(posedge slot_clk[i]) begin
            slot <= {push_address, push_data};
        end

        assign slot_store[i] = slot;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_req <= 1'b0;
        end else begin
            word_req <= push_valid;
        end
    end

    always_ff @(posedge clk) begin
        word_req_bank <= push_bank;
    end

    // BANK ORDER
    // Checks start after a reset of eight cycles
    logic checks_armed;

    pbc_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic bank_push;
        logic bank_pop;

        assign bank_push = push_valid & (push_bank == 2'(b));
        assign bank_pop = grant_valid & (grant_bank == 2'(b));

        always_ff @(posedge clk) begin
            if (bank_push) begin
                bank_queue[b][bank_write_pointer[b]] <= free_slot;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_write_pointer[b] <= '0;
                bank_read_pointer[b] <= '0;
                bank_count[b] <= '0;
            end else begin
                if (bank_push) begin
                    bank_write_pointer[b] <= (bank_write_pointer[b] == SLOT_BITS'(DEPTH - 1)) ? '0 : bank_write_pointer[b] + 1'b1;
                end
                if (bank_pop) begin
                    bank_read_pointer[b] <= (bank_read_pointer[b] == SLOT_BITS'(DEPTH - 1)) ? '0 : bank_read_pointer[b] + 1'b1;
                end
                bank_count[b] <= bank_count[b] + COUNT_BITS'(bank_push) - COUNT_BITS'(bank_pop);
            end
        end

        always_ff @(posedge clk) begin

            if (checks_armed && rst_n && bank_pop) begin

                a_grant_has_word: assert (bank_count[b] != '0);

            end

        end
    end

    // GRANT TO SEND
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            send_valid <= 1'b0;
        end else begin
            send_valid <= grant_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_valid) begin
            send_slot <= bank_queue[grant_bank][bank_read_pointer[grant_bank]];
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= send_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (send_valid) begin
            {word_addr, word_data} <= slot_store[send_slot];
        end
    end

    // SLOT RELEASE
    assign used_count_next = used_count + COUNT_BITS'(push_valid) - COUNT_BITS'(send_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_used <= '0;
            used_count <= '0;
            full <= 1'b0;
            empty <= 1'b1;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (push_valid && free_slot == SLOT_BITS'(i)) begin
                    slot_used[i] <= 1'b1;
                end else if (send_valid && send_slot == SLOT_BITS'(i)) begin
                    slot_used[i] <= 1'b0;
                end
            end
            used_count <= used_count_next;
            full <= used_count_next == COUNT_BITS'(DEPTH);
            empty <= used_count_next == '0;
        end
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && push_valid) begin
            a_no_overflow: assert (!full);
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && send_valid) begin
            a_send_slot_used: assert (slot_used[send_slot]);
        end
    end

endmodule
