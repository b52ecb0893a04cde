// Tile context pipeline: read, forward, encode, pack and write back one entry a cycle.
module pbc_ctx_pipe
    import pbc_slice_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic [25:0]  buffer_base,

    // INGRESS HEAD
    input  logic         head_valid,
    input  logic [7:0]   head_tile,
    input  logic [17:0]  head_patch,
    input  logic [9:0]   head_first,
    input  logic [9:0]   head_count,
    input  logic [2:0]   head_start,
    output logic         head_pop,

    // CONTEXT MEMORIES, PAIR BY TILE PARITY
    output logic [1:0]   ctx_read_enable,
    output logic [6:0]   ctx_read_row,
    input  logic [127:0] ctx_read_data0,
    input  logic [127:0] ctx_read_data1,
    output logic [1:0]   ctx_write_enable,
    output logic [6:0]   ctx_write_row,
    output logic [127:0] ctx_write_data,

    // LINK STAGE TO BLOCK LINK
    output logic         link_advance,
    output logic [7:0]   link_tile,
    output logic         link_take,      // a spare block is taken
    output logic         link_started,
    output logic [17:0]  link_block,
    output logic [25:0]  link_address,
    output logic         link_emit,
    output logic         link_emit_last,
    output logic [2:0]   link_word,
    output logic [63:0]  link_data,
    input  logic [17:0]  link_tail_block,
    input  logic [25:0]  link_tail_address,
    input  logic         spare_empty,
    input  logic         update_full,
    input  logic         buffer_full,

    output logic         stall,
    output logic         pipe_idle
);

    logic         advance;

    // LOOKUP STAGE: context read in flight
    logic         lookup_valid;
    logic [7:0]   lookup_tile;
    logic [17:0]  lookup_patch;
    logic [9:0]   lookup_first;
    logic [9:0]   lookup_count;
    logic [2:0]   lookup_start;
    logic [4:1]   lookup_match;         // same tile as the entry n ahead
    logic         lookup_clk;
    logic [7:0]   read_tile;
    logic         read_request;
    context_t     read_context;
    logic [17:0]  forward_patch;
    logic [9:0]   forward_first;
    logic [9:0]   forward_count;
    context_t     encode_context_next;

    // ENCODE STAGE
    logic         encode_valid;
    logic [7:0]   encode_tile;
    logic [17:0]  encode_patch;
    logic [9:0]   encode_first;
    logic [9:0]   encode_count;
    logic [2:0]   encode_start;         // start byte of a tile's first entry
    logic [3:1]   encode_match;
    logic         encode_forwarded;     // an older entry of the tile is in flight
    context_t     encode_context;
    logic         encode_clk;
    logic         encode_started;
    logic [25:0]  encode_address;
    logic [1:0]   encode_class;
    logic [5:0]   encode_length;
    logic [5:0]   encode_step;
    logic [3:0]   encode_first_step;
    logic [3:0]   encode_count_step;

    // PACK STAGE
    logic         pack_valid;
    logic [7:0]   pack_tile;
    logic [17:0]  pack_patch;
    logic [9:0]   pack_first;
    logic [9:0]   pack_count;
    logic         pack_match;
    logic         pack_started;
    logic [1:0]   pack_class;
    logic [5:0]   pack_length;
    logic [5:0]   pack_step;
    logic [3:0]   pack_first_step;
    logic [3:0]   pack_count_step;
    logic [39:0]  pack_code;
    logic [62:0]  pack_partial;
    logic [5:0]   pack_fill;
    logic [2:0]   pack_word;
    logic [17:0]  pack_block;
    logic [25:0]  pack_address;
    logic         pack_clk;
    logic         packed_emit;
    logic         packed_emit_last;
    logic [63:0]  packed_data;
    logic [62:0]  packed_partial;
    logic [5:0]   packed_fill;
    logic [2:0]   packed_word;

    // LINK STAGE
    logic         link_valid;
    logic [17:0]  link_patch;
    logic [9:0]   link_first;
    logic [9:0]   link_count;
    logic         link_match;
    logic [62:0]  link_partial;
    logic [5:0]   link_fill;
    logic [2:0]   link_next_word;
    logic [17:0]  link_own_block;
    logic [25:0]  link_own_address;
    logic         link_clk;
    context_t     write_context;

    // WRITTEN STAGE: the row written last, which a read on the same edge missed
    logic         written_valid;
    logic [7:0]   written_tile;
    context_t     written_context;
    logic [25:0]  written_address;      // buffer base plus tail block
    logic         written_clk;

    // CHECKS
    logic [1:0]   checked_read_enable;
    logic [6:0]   checked_read_row;
    logic         checked_stall;
    logic [7:0]   checked_link_tile;

    // STALL
    // Built from registered flags only, because it holds every stage and the read address.
    assign stall = link_valid & ((link_take & (spare_empty | update_full)) | (link_emit & buffer_full));
    assign advance = ~stall;
    assign head_pop = head_valid & advance;
    assign pipe_idle = ~lookup_valid & ~encode_valid & ~pack_valid & ~link_valid;

    // CONTEXT READ
    // A stalled lookup entry reads its row again, so the data is current when it moves on.
    assign read_tile = stall ? lookup_tile : head_tile;
    assign read_request = stall ? lookup_valid : head_valid;
    assign ctx_read_row = read_tile[7:1];
    assign ctx_read_enable[0] = read_request & ~read_tile[0];
    assign ctx_read_enable[1] = read_request & read_tile[0];

    pbc_clock_gate u_lookup_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (head_pop),
        .test_enable (scan_enable),
        .gated_clk   (lookup_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else if (advance) begin
            lookup_valid <= head_valid;
        end
    end

    always_ff @(posedge lookup_clk) begin
        lookup_tile <= head_tile;
        lookup_patch <= head_patch;
        lookup_first <= head_first;
        lookup_count <= head_count;
        lookup_start <= head_start;
    end

    // MATCHES AGAINST OLDER ENTRIES
    assign lookup_match[1] = encode_valid & (encode_tile == lookup_tile);
    assign lookup_match[2] = pack_valid & (pack_tile == lookup_tile);
    assign lookup_match[3] = link_valid & (link_tile == lookup_tile);
    assign lookup_match[4] = written_valid & (written_tile == lookup_tile);

    // DELTA BASES FROM THE YOUNGEST OLDER ENTRY
    always_comb begin
        forward_patch = written_context.prev_patch;
        forward_first = written_context.prev_first;
        forward_count = written_context.prev_count;
        if (lookup_match[3]) begin
            forward_patch = link_patch;
            forward_first = link_first;
            forward_count = link_count;
        end
        if (lookup_match[2]) begin
            forward_patch = pack_patch;
            forward_first = pack_first;
            forward_count = pack_count;
        end
        if (lookup_match[1]) begin
            forward_patch = encode_patch;
            forward_first = encode_first;
            forward_count = encode_count;
        end
    end

    // READ DATA AND FORWARD
    // Only a two-way select follows the memory, since its read takes a quarter of the cycle.
    assign read_context = lookup_tile[0] ? context_t'(ctx_read_data1) : context_t'(ctx_read_data0);

    always_comb begin
        encode_context_next = lookup_match[4] ? written_context : read_context;
        if (|lookup_match) begin
            encode_context_next.prev_patch = forward_patch;
            encode_context_next.prev_first = forward_first;
            encode_context_next.prev_count = forward_count;
        end
    end

    pbc_clock_gate u_encode_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & lookup_valid),
        .test_enable (scan_enable),
        .gated_clk   (encode_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            encode_valid <= 1'b0;
        end else if (advance) begin
            encode_valid <= lookup_valid;
        end
    end

    always_ff @(posedge encode_clk) begin
        encode_tile <= lookup_tile;
        encode_patch <= lookup_patch;
        encode_first <= lookup_first;
        encode_count <= lookup_count;
        encode_start <= lookup_start;
        encode_match <= lookup_match[3:1];
        encode_forwarded <= |lookup_match;
        encode_context <= encode_context_next;
    end

    // ENCODE
    assign encode_address = buffer_base + {8'd0, encode_context.block};
    assign encode_started = encode_forwarded | (encode_context.block != NO_BLOCK);

    pbc_vlc_encode u_encode (
        .patch             (encode_patch),
        .first             (encode_first),
        .count             (encode_count),
        .prev_patch        (encode_context.prev_patch),
        .prev_first        (encode_context.prev_first),
        .prev_count        (encode_context.prev_count),
        .started           (encode_started),
        .code_class        (encode_class),
        .code_length       (encode_length),
        .step              (encode_step),
        .first_step        (encode_first_step),
        .count_step        (encode_count_step),
        .layout_class      (pack_class),
        .layout_step       (pack_step),
        .layout_first_step (pack_first_step),
        .layout_count_step (pack_count_step),
        .layout_patch      (pack_patch),
        .layout_first      (pack_first),
        .layout_count      (pack_count),
        .code              (pack_code)
    );

    pbc_clock_gate u_pack_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & encode_valid),
        .test_enable (scan_enable),
        .gated_clk   (pack_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pack_valid <= 1'b0;
        end else if (advance) begin
            pack_valid <= encode_valid;
        end
    end

    always_ff @(posedge pack_clk) begin
        pack_tile <= encode_tile;
        pack_patch <= encode_patch;
        pack_first <= encode_first;
        pack_count <= encode_count;
        pack_match <= encode_match[1];
        pack_started <= encode_started;
        pack_class <= encode_class;
        pack_length <= encode_length;
        pack_step <= encode_step;
        pack_first_step <= encode_first_step;
        pack_count_step <= encode_count_step;
        // Fill and word come from the entry directly ahead as it packs, so the pack
        // stage shifts by a registered fill.
        if (encode_match[1]) begin
            pack_fill <= packed_fill;
            pack_word <= packed_word;
        end else if (encode_match[2]) begin
            pack_fill <= link_fill;
            pack_word <= link_next_word;
        end else if (encode_match[3]) begin
            pack_fill <= written_context.fill;
            pack_word <= written_context.word;
        end else begin
            pack_fill <= encode_started ? encode_context.fill : {encode_start, 3'd0};
            pack_word <= encode_context.word;
        end

        // Partial word and block being written by the entry two ahead, or written by the
        // one three ahead; those of the entry directly ahead join in the pack stage.
        if (encode_match[2]) begin
            pack_partial <= link_partial;
            pack_block <= link_tail_block;
            pack_address <= link_tail_address;
        end else if (encode_match[3]) begin
            pack_partial <= written_context.partial;
            pack_block <= written_context.block;
            pack_address <= written_address;
        end else begin
            pack_partial <= encode_context.partial;
            pack_block <= encode_context.block;
            pack_address <= encode_address;
        end
    end

    // PACK
    // The entry directly ahead gives its packed partial word in this cycle. Its block is
    // taken one stage later, from the written stage, so the block needs no select here.
    pbc_word_pack u_pack (
        .code          (pack_code),
        .code_length   (pack_length),
        .fill          (pack_fill),
        .word          (pack_word),
        .own_partial   (pack_partial),
        .ahead_partial (link_partial),
        .use_ahead     (pack_match),
        .emit          (packed_emit),
        .emit_last     (packed_emit_last),
        .emit_data     (packed_data),
        .next_partial  (packed_partial),
        .next_fill     (packed_fill),
        .next_word     (packed_word)
    );

    pbc_clock_gate u_link_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (advance & pack_valid),
        .test_enable (scan_enable),
        .gated_clk   (link_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
        end else if (advance) begin
            link_valid <= pack_valid;
        end
    end

    always_ff @(posedge link_clk) begin
        link_tile <= pack_tile;
        link_patch <= pack_patch;
        link_first <= pack_first;
        link_count <= pack_count;
        link_match <= pack_match;
        link_started <= pack_started;
        link_take <= ~pack_started | packed_emit_last;
        link_emit <= packed_emit;
        link_emit_last <= packed_emit_last;
        link_data <= packed_data;
        link_word <= pack_word;
        link_partial <= packed_partial;
        link_fill <= packed_fill;
        link_next_word <= packed_word;
        link_own_block <= pack_block;
        link_own_address <= pack_address;
    end

    // LINK STAGE BLOCK
    // The entry directly ahead may have taken a block in the cycle it was written.
    assign link_block = link_match ? written_context.block : link_own_block;
    assign link_address = link_match ? written_address : link_own_address;
    assign link_advance = link_valid & advance;

    // WRITE-BACK
    always_comb begin
        write_context.prev_count = link_count;
        write_context.prev_first = link_first;
        write_context.prev_patch = link_patch;
        write_context.block = link_tail_block;
        write_context.word = link_next_word;
        write_context.fill = link_fill;
        write_context.partial = link_partial;
    end

    assign ctx_write_enable[0] = link_advance & ~link_tile[0];
    assign ctx_write_enable[1] = link_advance & link_tile[0];
    assign ctx_write_row = link_tile[7:1];
    assign ctx_write_data = write_context;

    pbc_clock_gate u_written_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (link_advance),
        .test_enable (scan_enable),
        .gated_clk   (written_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written_valid <= 1'b0;
        end else if (advance) begin
            written_valid <= link_valid;
        end
    end

    always_ff @(posedge written_clk) begin
        written_tile <= link_tile;
        written_context <= write_context;
        written_address <= link_tail_address;
    end

    // Checks start after a reset of eight cycles
    logic checks_armed;

    pbc_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && pack_valid) begin
            a_pack_fill: assert (pack_word != 3'd7 || pack_fill < 6'd46);
        end
    end

    // The fill taken early from the entry directly ahead is the one it has packed
    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && pack_valid && pack_match) begin
            a_pack_ahead: assert (pack_fill == link_fill && pack_word == link_next_word);
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && link_valid) begin
            a_link_block: assert (link_started == (link_block != NO_BLOCK));
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && link_advance) begin
            a_write_block: assert (link_tail_block != NO_BLOCK);
        end
    end
    // Last cycle's read and stall, for the checks below only
    always_ff @(posedge clk) begin
        checked_read_enable <= rst_n ? ctx_read_enable : 2'b00;
        checked_read_row <= ctx_read_row;
        checked_stall <= rst_n & stall;
        checked_link_tile <= link_tile;
    end

    // Context data is used only in the cycle after its own read
    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && lookup_valid && advance) begin
            a_read_requested: assert (((checked_read_enable & {lookup_tile[0], ~lookup_tile[0]}) != 2'b00)
                                      && checked_read_row == lookup_tile[7:1]);
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && checked_stall) begin
            a_stall_hold: assert (link_valid && link_tile == checked_link_tile);
        end
    end

endmodule
