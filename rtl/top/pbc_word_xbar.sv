// Word crossbar: request counts, per-bank grants into reserved slots, bank buffers.
module pbc_word_xbar (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    input  logic [7:0]   word_req,
    input  logic [15:0]  word_req_bank,
    output logic [7:0]   word_grant,
    output logic [15:0]  word_grant_bank,

    input  logic [7:0]   word_valid,
    input  logic [231:0] word_addr,
    input  logic [511:0] word_data,

    output logic [3:0]   head_valid,
    output logic [115:0] head_addr,
    output logic [255:0] head_data,
    input  logic [3:0]   pop,

    output logic         idle
);

    // BANK BUFFER DEPTH
    // A slot is reserved when its bank picks (edge P, banks 0 and 1 one edge
    // earlier), then the grant register (P), the slice port (P + 1), the
    // slice input register (P + 2), the word leaves the slice (P + 4), the
    // slice port (P + 5), the crossbar input (P + 6), the buffer (P + 7), the
    // AXI master's payload or skid register frees it (P + 8), and the next
    // pick can use it on P + 9. The master pops on its own registers, not on
    // the port readies, so at full rate it pops in the cycle the word reaches
    // the head and the loop is the same. A bank takes a word every cycle with
    // 9 slots, 10 for banks 0 and 1. Only AXI back-pressure fills them, and
    // reservations stop there.
    localparam int FREE_BITS = 4;

    function automatic logic [FREE_BITS-1:0] bank_depth(input int bank);
        return (bank < 2) ? FREE_BITS'(10) : FREE_BITS'(9);
    endfunction

    // Lowest requesting slot at or after the round-robin pointer
    function automatic logic [7:0] pick(input logic [7:0] request, input logic [7:0] from_pointer);
        logic [7:0] masked;
        logic [7:0] chosen;
        masked = request & from_pointer;
        chosen = (masked != 8'h00) ? masked : request;
        return chosen & ~(chosen - 8'd1);
    endfunction

    // REQUEST COUNTS
    logic [4:0]  waiting [8][4];
    logic [3:0]  waiting_any [8];    // at least one word not granted
    logic [3:0]  picked [8];         // granted this cycle, by bank

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            for (int b = 0; b < 4; b++) begin
                logic arrive;
                arrive = word_req[s] && word_req_bank[2 * s +: 2] == 2'(b);
                if (!rst_n) begin
                    waiting[s][b] <= 5'd0;
                    waiting_any[s][b] <= 1'b0;
                end else begin
                    waiting[s][b] <= waiting[s][b] + {4'd0, arrive} - {4'd0, picked[s][b]};
                    if (arrive) begin
                        waiting_any[s][b] <= 1'b1;
                    end else if (picked[s][b]) begin
                        waiting_any[s][b] <= waiting[s][b] >= 5'd2;
                    end
                end
            end
        end
    end

    // FREE SLOTS
    logic [FREE_BITS-1:0] free [4];
    logic [3:0]           free_any;
    logic [3:0]           reserve;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (!rst_n) begin
                free[b] <= bank_depth(b);
                free_any[b] <= 1'b1;
            end else if (pop[b]) begin
                free[b] <= reserve[b] ? free[b] : free[b] + 1'b1;
                free_any[b] <= 1'b1;
            end else begin
                free[b] <= reserve[b] ? free[b] - 1'b1 : free[b];
                free_any[b] <= reserve[b] ? free[b] >= FREE_BITS'(2) : free_any[b];
            end
        end
    end

    // ARBITER
    // Banks 0 and 1 pick in one cycle, banks 2 and 3 in the next from the
    // slices left over, and all four grants leave together. Each bank's own
    // count and slots are exact, so only the slice exclusion is pipelined.
    logic [7:0] request_bank [4];
    logic [7:0] pointer_mask [4];
    logic [7:0] pick0;
    logic [7:0] pick1;
    logic [7:0] pick2;
    logic [7:0] pick3;
    logic [7:0] early0;
    logic [7:0] early1;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 8; s++) begin
                request_bank[b][s] = waiting_any[s][b];
            end
        end
    end

    assign pick0 = free_any[0] ? pick(request_bank[0], pointer_mask[0]) : 8'h00;
    assign pick1 = free_any[1] ? pick(request_bank[1] & ~pick0, pointer_mask[1]) : 8'h00;
    assign pick2 = free_any[2] ? pick(request_bank[2] & ~(early0 | early1), pointer_mask[2]) : 8'h00;
    assign pick3 = free_any[3] ? pick(request_bank[3] & ~(early0 | early1 | pick2), pointer_mask[3]) : 8'h00;

    assign reserve = {|pick3, |pick2, |pick1, |pick0};

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            picked[s] = {pick3[s], pick2[s], pick1[s], pick0[s]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            early0 <= 8'h00;
            early1 <= 8'h00;
            for (int b = 0; b < 4; b++) begin
                pointer_mask[b] <= 8'hFF;
            end
        end else begin
            early0 <= pick0;
            early1 <= pick1;
            if (|pick0) pointer_mask[0] <= ~(pick0 | (pick0 - 8'd1));
            if (|pick1) pointer_mask[1] <= ~(pick1 | (pick1 - 8'd1));
            if (|pick2) pointer_mask[2] <= ~(pick2 | (pick2 - 8'd1));
            if (|pick3) pointer_mask[3] <= ~(pick3 | (pick3 - 8'd1));
        end
    end

    // GRANT REGISTERS
    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            if (!rst_n) begin
                word_grant[s] <= 1'b0;
            end else begin
                word_grant[s] <= early0[s] | early1[s] | pick2[s] | pick3[s];
            end
            word_grant_bank[2 * s +: 2] <= {pick2[s] | pick3[s], early1[s] | pick3[s]};
        end
    end

    // INPUT REGISTERS
    logic [7:0]   arrived;
    logic [231:0] arrived_addr;
    logic [511:0] arrived_data;

    for (genvar s = 0; s < 8; s++) begin : g_input
        logic        input_clk;
        logic [28:0] addr;
        logic [63:0] data;

        pbc_clock_gate #(
            .DRIVE (2)
        ) u_input_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (word_valid[s]),
            .test_enable (scan_enable),
            .gated_clk   (input_clk)
        );

        always_ff @(posedge input_clk) begin
            addr <= word_addr[29 * s +: 29];
            data <= word_data[64 * s +: 64];
        end

        assign arrived_addr[29 * s +: 29] = addr;
        assign arrived_data[64 * s +: 64] = data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrived <= 8'h00;
        end else begin
            arrived <= word_valid;
        end
    end

    // BANK BUFFERS
    // The word address bits 4:3 are the bank, so the buffer leaves them out.
    logic [3:0] bank_full;
    logic [7:0] bank_select [4];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [90:0] push_data;
        logic [90:0] pop_data;

        always_comb begin
            push_data = '0;
            for (int s = 0; s < 8; s++) begin
                logic [28:0] addr;
                addr = arrived_addr[29 * s +: 29];
                bank_select[b][s] = arrived[s] && addr[4:3] == 2'(b);
                if (bank_select[b][s]) begin
                    push_data = push_data | {arrived_data[64 * s +: 64], addr[28:5], addr[2:0]};
                end
            end
        end

        pbc_bank_fifo #(
            .DEPTH ((b < 2) ? 10 : 9),
            .WIDTH (91)
        ) u_fifo (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_enable (scan_enable),
            .push        (|bank_select[b]),
            .push_data   (push_data),
            .pop         (pop[b]),
            .head_valid  (head_valid[b]),
            .head_data   (pop_data),
            .full        (bank_full[b])
        );

        assign head_data[64 * b +: 64] = pop_data[90:27];
        assign head_addr[29 * b +: 29] = {pop_data[26:3], 2'(b), pop_data[2:0]};
    end

    // IDLE
    // Nothing requested, reserved, buffered or on its way to the banks
    always_comb begin
        idle = ~|arrived & ~|early0 & ~|early1;
        for (int b = 0; b < 4; b++) begin
            idle = idle & (free[b] == bank_depth(b));
            for (int s = 0; s < 8; s++) begin
                idle = idle & ~waiting_any[s][b];
            end
        end
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int s = 0; s < 8; s++) begin
                a_one_grant_per_slice: assert ($countones({early0[s], early1[s], pick2[s], pick3[s]}) <= 1);
            end
            for (int b = 0; b < 4; b++) begin
                a_one_word_per_bank: assert ($countones(bank_select[b]) <= 1);
                a_reserved_slot: assert (!((|bank_select[b]) && bank_full[b]));
                a_free_range: assert (free[b] <= bank_depth(b));
            end
            a_one_grant_per_bank: assert ($countones(pick0) <= 1 && $countones(pick1) <= 1
                                          && $countones(pick2) <= 1 && $countones(pick3) <= 1);
        end
    end

endmodule
