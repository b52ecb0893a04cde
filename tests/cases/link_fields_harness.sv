// Two block links whose link fields agree only while the link stage advances.
module link_fields_harness (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        alloc_grant,
    input  logic [17:0] alloc_block,
    input  logic        spare_clear,
    input  logic [25:0] buffer_base,
    input  logic        link_advance,
    input  logic [7:0]  gold_tile,
    input  logic        gold_take,
    input  logic        gold_started,
    input  logic [17:0] gold_block,
    input  logic [25:0] gold_address,
    input  logic        gold_emit,
    input  logic        gold_emit_last,
    input  logic [2:0]  gold_word,
    input  logic [63:0] gold_data,
    input  logic [7:0]  free_tile,
    input  logic        free_take,
    input  logic        free_started,
    input  logic [17:0] free_block,
    input  logic [25:0] free_address,
    input  logic        free_emit,
    input  logic        free_emit_last,
    input  logic [2:0]  free_word,
    input  logic [63:0] free_data,
    input  logic [35:0] head_read_data
);

    // The second copy takes its own free fields while the stage holds
    logic [7:0]  gate_tile;
    logic        gate_take;
    logic        gate_started;
    logic [17:0] gate_block;
    logic [25:0] gate_address;
    logic        gate_emit;
    logic        gate_emit_last;
    logic [2:0]  gate_word;
    logic [63:0] gate_data;

    assign gate_tile = link_advance ? gold_tile : free_tile;
    assign gate_take = link_advance ? gold_take : free_take;
    assign gate_started = link_advance ? gold_started : free_started;
    assign gate_block = link_advance ? gold_block : free_block;
    assign gate_address = link_advance ? gold_address : free_address;
    assign gate_emit = link_advance ? gold_emit : free_emit;
    assign gate_emit_last = link_advance ? gold_emit_last : free_emit_last;
    assign gate_word = link_advance ? gold_word : free_word;
    assign gate_data = link_advance ? gold_data : free_data;

    // Flags: alloc_req, spare_empty, update_full, push_valid, head_enable, head_write, link_idle
    logic [6:0]  gold_flags;
    logic [17:0] gold_tail_block;
    logic [25:0] gold_tail_address;
    logic [28:0] gold_push_address;
    logic [63:0] gold_push_data;
    logic [7:0]  gold_head_row;
    logic [63:0] gold_head_write_data;
    logic [6:0]  gate_flags;
    logic [17:0] gate_tail_block;
    logic [25:0] gate_tail_address;
    logic [28:0] gate_push_address;
    logic [63:0] gate_push_data;
    logic [7:0]  gate_head_row;
    logic [63:0] gate_head_write_data;

    gold u_gold (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (1'b0),
        .alloc_req         (gold_flags[0]),
        .alloc_grant       (alloc_grant),
        .alloc_block       (alloc_block),
        .spare_clear       (spare_clear),
        .buffer_base       (buffer_base),
        .link_advance      (link_advance),
        .link_tile         (gold_tile),
        .link_take         (gold_take),
        .link_started      (gold_started),
        .link_block        (gold_block),
        .link_address      (gold_address),
        .link_emit         (gold_emit),
        .link_emit_last    (gold_emit_last),
        .link_word         (gold_word),
        .link_data         (gold_data),
        .link_tail_block   (gold_tail_block),
        .link_tail_address (gold_tail_address),
        .spare_empty       (gold_flags[1]),
        .update_full       (gold_flags[2]),
        .push_valid        (gold_flags[3]),
        .push_address      (gold_push_address),
        .push_data         (gold_push_data),
        .head_enable       (gold_flags[4]),
        .head_write        (gold_flags[5]),
        .head_row          (gold_head_row),
        .head_write_data   (gold_head_write_data),
        .head_read_data    (head_read_data),
        .link_idle         (gold_flags[6])
    );

    gate u_gate (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (1'b0),
        .alloc_req         (gate_flags[0]),
        .alloc_grant       (alloc_grant),
        .alloc_block       (alloc_block),
        .spare_clear       (spare_clear),
        .buffer_base       (buffer_base),
        .link_advance      (link_advance),
        .link_tile         (gate_tile),
        .link_take         (gate_take),
        .link_started      (gate_started),
        .link_block        (gate_block),
        .link_address      (gate_address),
        .link_emit         (gate_emit),
        .link_emit_last    (gate_emit_last),
        .link_word         (gate_word),
        .link_data         (gate_data),
        .link_tail_block   (gate_tail_block),
        .link_tail_address (gate_tail_address),
        .spare_empty       (gate_flags[1]),
        .update_full       (gate_flags[2]),
        .push_valid        (gate_flags[3]),
        .push_address      (gate_push_address),
        .push_data         (gate_push_data),
        .head_enable       (gate_flags[4]),
        .head_write        (gate_flags[5]),
        .head_row          (gate_head_row),
        .head_write_data   (gate_head_write_data),
        .head_read_data    (head_read_data),
        .link_idle         (gate_flags[6])
    );

    // UPDATE QUEUE INVARIANT
    // Every queued head update holds the same fields in both copies. The slots
    // outside the queue may differ, because each reset edge loads them all.
    logic [2:0]        gold_update_read_pointer;
    logic [3:0]        gold_update_count;
    logic [7:0][26:0]  gold_updates;
    logic [7:0][26:0]  gate_updates;

    always @* begin
        for (int i = 0; i < 8; i++)
            if (3'(i - gold_update_read_pointer) < gold_update_count)
                assert (gold_updates[i] == gate_updates[i]);
    end

    // PORTS COMPARED
    // Function mode (scan_enable 0), since an open scan gate loads every queue
    // slot. Head memory and word buffer inputs count only with their enable.
    // The tail fields count when the link stage advances, and also when both
    // copies take a spare, so that the spare head agrees at all times.
    always @* begin
        assert (gold_flags[4:0] == gate_flags[4:0] && gold_flags[6] == gate_flags[6]);
        if (link_advance || (gold_take && gate_take))
            assert (gold_tail_block == gate_tail_block && gold_tail_address == gate_tail_address);
        if (gold_flags[3])
            assert (gold_push_address == gate_push_address && gold_push_data == gate_push_data);
        if (gold_flags[4])
            assert (gold_flags[5] == gate_flags[5] && gold_head_row == gate_head_row);
        if (gold_flags[4] && gold_flags[5])
            assert (gold_head_write_data == gate_head_write_data);
    end

endmodule
