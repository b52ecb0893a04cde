// Context pipeline and its mutant, each with the block link's tail select.
module ctx_pack_harness (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic [25:0]  buffer_base,
    input  logic         head_valid,
    input  logic [7:0]   head_tile,
    input  logic [17:0]  head_patch,
    input  logic [9:0]   head_first,
    input  logic [9:0]   head_count,
    input  logic [2:0]   head_start,
    input  logic [127:0] ctx_read_data0,
    input  logic [127:0] ctx_read_data1,
    input  logic [17:0]  spare_head,
    input  logic [25:0]  spare_address,
    input  logic         spare_empty,
    input  logic         update_full,
    input  logic         buffer_full
);

    // Flags: head_pop, stall, pipe_idle, link_advance
    logic [3:0]   gold_flags;
    logic [1:0]   gold_read_enable;
    logic [6:0]   gold_read_row;
    logic [1:0]   gold_write_enable;
    logic [6:0]   gold_write_row;
    logic [127:0] gold_write_data;
    logic [7:0]   gold_tile;
    logic         gold_take;
    logic         gold_started;
    logic [17:0]  gold_block;
    logic [25:0]  gold_address;
    logic         gold_emit;
    logic         gold_emit_last;
    logic [2:0]   gold_word;
    logic [63:0]  gold_data;
    logic [17:0]  gold_tail_block;
    logic [25:0]  gold_tail_address;
    logic [3:0]   gate_flags;
    logic [1:0]   gate_read_enable;
    logic [6:0]   gate_read_row;
    logic [1:0]   gate_write_enable;
    logic [6:0]   gate_write_row;
    logic [127:0] gate_write_data;
    logic [7:0]   gate_tile;
    logic         gate_take;
    logic         gate_started;
    logic [17:0]  gate_block;
    logic [25:0]  gate_address;
    logic         gate_emit;
    logic         gate_emit_last;
    logic [2:0]   gate_word;
    logic [63:0]  gate_data;
    logic [17:0]  gate_tail_block;
    logic [25:0]  gate_tail_address;

    gold u_gold (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (scan_enable),
        .buffer_base       (buffer_base),
        .head_valid        (head_valid),
        .head_tile         (head_tile),
        .head_patch        (head_patch),
        .head_first        (head_first),
        .head_count        (head_count),
        .head_start        (head_start),
        .head_pop          (gold_flags[0]),
        .ctx_read_enable   (gold_read_enable),
        .ctx_read_row      (gold_read_row),
        .ctx_read_data0    (ctx_read_data0),
        .ctx_read_data1    (ctx_read_data1),
        .ctx_write_enable  (gold_write_enable),
        .ctx_write_row     (gold_write_row),
        .ctx_write_data    (gold_write_data),
        .link_advance      (gold_flags[3]),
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
        .spare_empty       (spare_empty),
        .update_full       (update_full),
        .buffer_full       (buffer_full),
        .stall             (gold_flags[1]),
        .pipe_idle         (gold_flags[2])
    );

    gate u_gate (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (scan_enable),
        .buffer_base       (buffer_base),
        .head_valid        (head_valid),
        .head_tile         (head_tile),
        .head_patch        (head_patch),
        .head_first        (head_first),
        .head_count        (head_count),
        .head_start        (head_start),
        .head_pop          (gate_flags[0]),
        .ctx_read_enable   (gate_read_enable),
        .ctx_read_row      (gate_read_row),
        .ctx_read_data0    (ctx_read_data0),
        .ctx_read_data1    (ctx_read_data1),
        .ctx_write_enable  (gate_write_enable),
        .ctx_write_row     (gate_write_row),
        .ctx_write_data    (gate_write_data),
        .link_advance      (gate_flags[3]),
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
        .spare_empty       (spare_empty),
        .update_full       (update_full),
        .buffer_full       (buffer_full),
        .stall             (gate_flags[1]),
        .pipe_idle         (gate_flags[2])
    );

    // BLOCK LINK TAIL SELECT
    // The spare head register and the queue flags change only through the
    // compared link outputs, so both copies share them.
    assign gold_tail_block = gold_take ? spare_head : gold_block;
    assign gold_tail_address = gold_take ? spare_address : gold_address;
    assign gate_tail_block = gate_take ? spare_head : gate_block;
    assign gate_tail_address = gate_take ? spare_address : gate_address;

    // PORTS COMPARED
    // Memory inputs count only with their enable, and the link fields only
    // when the entry advances. Scan inputs stay free.
    always @* begin
        assert (gold_flags == gate_flags
                && gold_read_enable == gate_read_enable
                && gold_write_enable == gate_write_enable);
        if (gold_read_enable != 2'b00)
            assert (gold_read_row == gate_read_row);
        if (gold_write_enable != 2'b00)
            assert (gold_write_row == gate_write_row && gold_write_data == gate_write_data);
        if (gold_flags[3])
            assert (gold_tile == gate_tile && gold_take == gate_take && gold_started == gate_started
                    && gold_block == gate_block && gold_address == gate_address
                    && gold_emit == gate_emit && gold_emit_last == gate_emit_last
                    && gold_word == gate_word && gold_data == gate_data);
    end

endmodule
