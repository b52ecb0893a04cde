// Merge of one code into a tile's partial word.
module pbc_word_pack (
    input  logic [39:0] code,
    input  logic [5:0]  code_length,
    input  logic [5:0]  fill,
    input  logic [2:0]  word,

    // PARTIAL WORD: the entry's own, or the one just packed by the entry directly ahead
    input  logic [62:0] own_partial,
    input  logic [62:0] ahead_partial,
    input  logic        use_ahead,

    output logic        emit,
    output logic        emit_last,      // the emitted word is word 7
    output logic [63:0] emit_data,
    output logic [62:0] next_partial,
    output logic [5:0]  next_fill,
    output logic [2:0]  next_word
);

    logic [6:0]   total;
    logic         last_word;
    logic [62:0]  partial;
    logic [102:0] merged;

    // FILL ARITHMETIC
    // Word 7 keeps bits 63:46 for the link, so its code capacity is 46.
    assign last_word = word == 3'd7;
    assign total = {1'b0, fill} + {1'b0, code_length};
    assign emit = last_word ? (total >= 7'd46) : total[6];
    assign emit_last = emit & last_word;

    // MERGE
    // The fill is already the tile's current one, so only the partial word waits for
    // the select.
    assign partial = use_ahead ? ahead_partial : own_partial;
    assign merged = {40'd0, partial} | ({63'd0, code} << fill);

    // SPLIT
    always_comb begin
        if (!emit) begin
            emit_data = {1'b0, merged[62:0]};
            next_partial = merged[62:0];
            next_fill = total[5:0];
            next_word = word;
        end else if (last_word) begin
            emit_data = {18'd0, merged[45:0]};
            next_partial = {6'd0, merged[102:46]};
            next_fill = 6'(total - 7'd46);
            next_word = 3'd0;
        end else begin
            emit_data = merged[63:0];
            next_partial = {24'd0, merged[102:64]};
            next_fill = total[5:0];
            next_word = word + 3'd1;
        end
    end

endmodule
