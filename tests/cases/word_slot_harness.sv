// Word buffer and a mutant of slot 4's or slot 7's loading, under the crossbar's grant rule.
module word_slot_harness (
    input  logic        clk,
    input  logic        rst_n_in,
    input  logic        push_valid_in,
    input  logic [28:0] push_address_in,
    input  logic [63:0] push_data_in,
    input  logic        word_grant_in,
    input  logic [1:0]  word_grant_bank_in
);

    // INPUT REGISTERS
    // The inputs change only on clk edges, as the slice's flops drive them
    logic        rst_n;
    logic        push_valid;
    logic [28:0] push_address;
    logic [63:0] push_data;
    logic        word_grant;
    logic [1:0]  word_grant_bank;

    always @(posedge clk) begin
        rst_n <= rst_n_in;
        push_valid <= push_valid_in;
        push_address <= push_address_in;
        push_data <= push_data_in;
        word_grant <= word_grant_in;
        word_grant_bank <= word_grant_bank_in;
    end

    // Flags: full, empty, word_req, word_valid
    logic [3:0]  gold_flags;
    logic [1:0]  gold_req_bank;
    logic [28:0] gold_addr;
    logic [63:0] gold_data;
    logic [3:0]  gate_flags;
    logic [1:0]  gate_req_bank;
    logic [28:0] gate_addr;
    logic [63:0] gate_data;

    gold u_gold (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_enable     (1'b0),
        .push_valid      (push_valid),
        .push_address    (push_address),
        .push_data       (push_data),
        .full            (gold_flags[0]),
        .empty           (gold_flags[1]),
        .word_req        (gold_flags[2]),
        .word_req_bank   (gold_req_bank),
        .word_grant      (word_grant),
        .word_grant_bank (word_grant_bank),
        .word_valid      (gold_flags[3]),
        .word_addr       (gold_addr),
        .word_data       (gold_data)
    );

    gate u_gate (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_enable     (1'b0),
        .push_valid      (push_valid),
        .push_address    (push_address),
        .push_data       (push_data),
        .full            (gate_flags[0]),
        .empty           (gate_flags[1]),
        .word_req        (gate_flags[2]),
        .word_req_bank   (gate_req_bank),
        .word_grant      (word_grant),
        .word_grant_bank (word_grant_bank),
        .word_valid      (gate_flags[3]),
        .word_addr       (gate_addr),
        .word_data       (gate_data)
    );

    // RULES
    // Function mode (scan inputs 0). The slice pushes only while the buffer is
    // not full. The crossbar grants a bank only for a word that the buffer has
    // requested for that bank since its reset and that has no grant yet.
    logic [4:0] waiting [4];
    logic       legal = 1'b1;
    logic       legal_now;

    always @(posedge clk)
        for (int b = 0; b < 4; b++)
            if (!rst_n)
                waiting[b] <= 5'd0;
            else
                waiting[b] <= waiting[b] + 5'(gold_flags[2] && gold_req_bank == 2'(b))
                                         - 5'(word_grant && word_grant_bank == 2'(b));

    assign legal_now = !(rst_n && push_valid && gold_flags[0])
                     && !(rst_n && word_grant && waiting[word_grant_bank] == 5'd0);

    always @(posedge clk)
        legal <= legal & legal_now;

    // STATE OF BOTH COPIES
    logic [15:0]   gold_slot_used;
    logic [4:0]    gold_used_count;
    logic          gold_grant_valid;
    logic [1:0]    gold_grant_bank;
    logic          gold_send_valid;
    logic [3:0]    gold_send_slot;
    logic [255:0]  gold_queue;          // bank b at 64b, entry j at 60 - 4j of it
    logic [15:0]   gold_read_pointer;   // bank b at 4b
    logic [15:0]   gold_write_pointer;  // bank b at 4b
    logic [1487:0] gold_slots;
    logic [15:0]   gate_slot_used;
    logic [4:0]    gate_used_count;
    logic          gate_grant_valid;
    logic [1:0]    gate_grant_bank;
    logic          gate_send_valid;
    logic [3:0]    gate_send_slot;
    logic [255:0]  gate_queue;
    logic [15:0]   gate_read_pointer;
    logic [15:0]   gate_write_pointer;
    logic [1487:0] gate_slots;

    // SLOT MONITORS
    // Slot 7 has been loaded by a push since the last reset edge. Slot 4 holds
    // the same word in both copies unless it was free and not pushed on an
    // edge out of reset, where a copy that loads it without a push differs.
    logic       fresh_7 = 1'b0;
    logic       same_4 = 1'b1;
    logic [3:0] free_slot;

    always @* begin
        free_slot = 4'd0;
        for (int i = 15; i >= 0; i--)
            if (!gold_slot_used[i])
                free_slot = 4'(i);
    end

    always @(posedge clk) begin
        if (!rst_n)
            fresh_7 <= 1'b0;
        else if (push_valid && free_slot == 4'd7)
            fresh_7 <= 1'b1;
        if (!rst_n || (push_valid && free_slot == 4'd4))
            same_4 <= 1'b1;
        else if (free_slot == 4'd4)
            same_4 <= 1'b0;
    end

    // INVARIANT
    // The bank queues hold exactly the words that wait for each bank, and
    // together with the send stage they are the used count. A waiting or
    // sending reference to slot 7 comes from a push since the reset, slot 4
    // is referred to once exactly while it is used, and every slot but 4 and
    // 7 holds the same word in both copies.
    logic [5:0]    queued [4];
    logic [6:0]    queued_total;
    logic [63:0]   live;
    logic [255:0]  entry;
    logic          counts_hold;
    logic          control_agrees;
    logic          slots_agree;
    logic          seven_referred;
    logic [6:0]    four_references;

    always @* begin
        queued_total = 7'(gold_send_valid);
        counts_hold = 1'b1;
        for (int b = 0; b < 4; b++) begin
            queued[b] = 6'(waiting[b]) + 6'(gold_flags[2] && gold_req_bank == 2'(b))
                      + 6'(gold_grant_valid && gold_grant_bank == 2'(b));
            queued_total = queued_total + 7'(queued[b]);
            counts_hold = counts_hold && queued[b] <= 6'd16
                          && gold_write_pointer[4 * b +: 4] == 4'(gold_read_pointer[4 * b +: 4] + queued[b][3:0]);
            for (int j = 0; j < 16; j++) begin
                live[16 * b + j] = 6'(4'(j - gold_read_pointer[4 * b +: 4])) < queued[b];
                entry[4 * (16 * b + j) +: 4] = gold_queue[64 * b + 60 - 4 * j +: 4];
            end
        end
        counts_hold = counts_hold && queued_total == 7'(gold_used_count) && gold_used_count <= 5'd16
                      && gold_flags[0] == (gold_used_count == 5'd16);

        control_agrees = gate_slot_used == gold_slot_used && gate_used_count == gold_used_count
                         && gate_grant_valid == gold_grant_valid && gate_grant_bank == gold_grant_bank
                         && gate_send_valid == gold_send_valid && gate_send_slot == gold_send_slot
                         && gate_queue == gold_queue && gate_read_pointer == gold_read_pointer
                         && gate_write_pointer == gold_write_pointer;

        slots_agree = (!fresh_7 || gold_slots[93 * 7 +: 93] == gate_slots[93 * 7 +: 93])
                      && (!same_4 || gold_slots[93 * 4 +: 93] == gate_slots[93 * 4 +: 93]);
        for (int i = 0; i < 16; i++)
            if (i != 4 && i != 7)
                slots_agree = slots_agree && gold_slots[93 * i +: 93] == gate_slots[93 * i +: 93];

        seven_referred = gold_send_valid && gold_send_slot == 4'd7;
        four_references = 7'(gold_send_valid && gold_send_slot == 4'd4);
        for (int p = 0; p < 64; p++) begin
            seven_referred = seven_referred || (live[p] && entry[4 * p +: 4] == 4'd7);
            four_references = four_references + 7'(live[p] && entry[4 * p +: 4] == 4'd4);
        end

        if (legal) begin
            assert (counts_hold && control_agrees);
            assert (slots_agree && (!seven_referred || fresh_7));
            assert (four_references == 7'(gold_slot_used[4]) && (!gold_slot_used[4] || same_4));
        end
    end

    // PORTS COMPARED IN EVERY CYCLE
    always @* begin
        if (legal && legal_now)
            assert (gold_flags == gate_flags && gold_req_bank == gate_req_bank
                    && gold_addr == gate_addr && gold_data == gate_data);
    end

endmodule
