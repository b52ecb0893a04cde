// Merge of one code into a tile's partial word.
module pbc_word_pack (
    input  logic [39:0] code,
    input  logic [5:0]  code_length,

    // TAIL STATE: the entry's own, or that of the entry directly ahead
    input  logic [62:0] own_partial,
    input  logic [5:0]  own_fill,
    input  logic [2:0]  own_word,
    input  logic [62:0] ahead_partial,
    input  logic [5:0]  ahead_fill,
    input  logic [2:0]  ahead_word,
    input  logic        use_ahead,

    output logic        emit,
    output logic        emit_last,      // the emitted word is word 7
    output logic [2:0]  emit_word,
    output logic [63:0] emit_data,
    output logic [62:0] next_partial,
    output logic [5:0]  next_fill,
    output logic [2:0]  next_word
);

    logic [6:0]   own_total;
    logic [6:0]   ahead_total;
    logic         own_emit;
    logic         ahead_emit;
    logic [6:0]   total;
    logic         last_word;
    logic [62:0]  partial;
    logic [5:0]   fill;
    logic [102:0] merged;

    // FILL ARITHMETIC
    // Both candidates are summed before the select, so the fill of the entry ahead
    // passes one multiplexer on its way to the split.
    // Word 7 keeps bits 63:46 for the link, so its code capacity is 46.
    assign own_total = {1'b0, own_fill} + {1'b0, code_length};
    assign ahead_total = {1'b0, ahead_fill} + {1'b0, code_length};
    assign own_emit = (own_word == 3'd7) ? (own_total >= 7'd46) : own_total[6];
    assign ahead_emit = (ahead_word == 3'd7) ? (ahead_total >= 7'd46) : ahead_total[6];

    assign emit = use_ahead ? ahead_emit : own_emit;
    assign total = use_ahead ? ahead_total : own_total;
    assign emit_word = use_ahead ? ahead_word : own_word;
    assign last_word = emit_word == 3'd7;
    assign emit_last = emit & last_word;
    assign partial = use_ahead ? ahead_partial : own_partial;
    assign fill = use_ahead ? ahead_fill : own_fill;

    // MERGE
    assign merged = {40'd0, partial} | ({63'd0, code} << fill);

    // SPLIT
    always_comb begin
        if (!emit) begin
            emit_data = {1'b0, merged[62:0]};
            next_partial = merged[62:0];
            next_fill = total[5:0];
            next_word = emit_word;
        end else if (last_word) begin
            emit_data = {18'd0, merged[45:0]};
            next_partial = {6'd0, merged[102:46]};
            next_fill = 6'(total - 7'd46);
            next_word = 3'd0;
        end else begin
            emit_data = merged[63:0];
            next_partial = {24'd0, merged[102:64]};
            next_fill = total[5:0];
            next_word = emit_word + 3'd1;
        end
    end

endmodule
