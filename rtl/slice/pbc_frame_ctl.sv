// Clear walk at frame start and flush walk at frame end.
module pbc_frame_ctl
    import pbc_slice_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    // FRAME PINS
    input  logic         frame_clear,
    input  logic         frame_flush,
    output logic         frame_busy,
    input  logic [25:0]  buffer_base,
    input  logic [20:0]  dir_base,

    input  logic         drained,        // ingress, pipeline and head updates idle
    input  logic         buffer_full,
    input  logic         buffer_empty,
    output logic         spare_clear,
    output logic         walk_select,

    // CONTEXT MEMORIES
    output logic [1:0]   walk_read_enable,
    output logic [6:0]   walk_read_row,
    input  logic [89:0]  ctx_read_data0,
    input  logic [89:0]  ctx_read_data1,
    output logic [1:0]   walk_write_enable,
    output logic [6:0]   walk_write_row,
    output logic [127:0] walk_write_data0,
    output logic [127:0] walk_write_data1,

    // HEAD MEMORY
    output logic         walk_head_enable,
    output logic         walk_head_write,
    output logic [7:0]   walk_head_row,
    output logic [63:0]  walk_head_write_data,
    input  logic [35:0]  head_read_data,

    // WORD BUFFER
    output logic         walk_push_valid,
    output logic [28:0]  walk_push_address,
    output logic [63:0]  walk_push_data
);

    typedef enum logic [2:0] {
        IDLE,
        CLEAR,
        FLUSH_WAIT,
        FLUSH_READ,
        FLUSH_HOLD,
        FLUSH_DIRECTORY,
        FLUSH_WORD,
        FINISH
    } state_t;

    state_t       state;
    state_t       state_next;
    logic         clear_request;
    logic         flush_request;
    logic [7:0]   tile;
    logic         tile_last;
    logic         held_clk;
    tail_t        read_tail;
    logic [62:0]  held_partial_bits;
    logic [5:0]   held_fill;
    logic [2:0]   held_word;
    logic [17:0]  held_block;
    logic [25:0]  held_address;         // buffer base plus tail block
    logic [35:0]  held_head;
    logic         held_started;
    logic         held_partial;
    context_t     clear_context;

    // INPUT REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_request <= 1'b0;
            flush_request <= 1'b0;
        end else begin
            clear_request <= frame_clear;
            flush_request <= frame_flush;
        end
    end

    assign spare_clear = clear_request;
    assign tile_last = tile == 8'hFF;

    // SEQUENCE
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (clear_request) begin
                    state_next = CLEAR;
                end else if (flush_request) begin
                    state_next = FLUSH_WAIT;
                end
            end
            CLEAR: begin
                if (tile_last) begin
                    state_next = FINISH;
                end
            end
            FLUSH_WAIT: begin
                if (drained) begin
                    state_next = FLUSH_READ;
                end
            end
            FLUSH_READ: begin
                state_next = FLUSH_HOLD;
            end
            FLUSH_HOLD: begin
                state_next = FLUSH_DIRECTORY;
            end
            FLUSH_DIRECTORY: begin
                if (!buffer_full) begin
                    state_next = FLUSH_WORD;
                end
            end
            FLUSH_WORD: begin
                if ((!held_partial || !buffer_full) && tile_last) begin
                    state_next = FINISH;
                end else if (!held_partial || !buffer_full) begin
                    state_next = FLUSH_READ;
                end
            end
            default: begin
                if (buffer_empty) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            tile <= '0;
            frame_busy <= 1'b0;
            walk_select <= 1'b0;
        end else begin
            state <= state_next;
            frame_busy <= state_next != IDLE;
            walk_select <= (state_next == CLEAR) | (state_next == FLUSH_READ) | (state_next == FLUSH_HOLD)
                         | (state_next == FLUSH_WORD) | (state_next == FLUSH_DIRECTORY);
            if (state == IDLE || state == FLUSH_WAIT) begin
                tile <= '0;
            end else if (state == CLEAR || (state == FLUSH_WORD && (!held_partial || !buffer_full))) begin
                tile <= tile + 1'b1;
            end
        end
    end

    // CLEAR WALK
    // Each register file row holds an even tile in pair 0 and the next odd tile in pair 1.
    always_comb begin
        clear_context = '0;
        clear_context.block = NO_BLOCK;
    end

    assign walk_write_enable = {2{(state == CLEAR) & ~tile[7]}};
    assign walk_write_row = tile[6:0];
    assign walk_write_data0 = clear_context;
    assign walk_write_data1 = clear_context;

    // FLUSH READ
    assign walk_read_enable[0] = (state == FLUSH_READ) & ~tile[0];
    assign walk_read_enable[1] = (state == FLUSH_READ) & tile[0];
    assign walk_read_row = tile[7:1];

    assign walk_head_enable = (state == CLEAR) | (state == FLUSH_READ);
    assign walk_head_write = state == CLEAR;
    assign walk_head_row = tile;
    assign walk_head_write_data = {28'd0, 18'd0, NO_BLOCK};

    assign read_tail = tile[0] ? tail_t'(ctx_read_data1) : tail_t'(ctx_read_data0);

    pbc_clock_gate u_held_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (state == FLUSH_HOLD),
        .test_enable (scan_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_partial_bits <= read_tail.partial;
        held_fill <= read_tail.fill;
        held_word <= read_tail.word;
        held_block <= read_tail.block;
        held_head <= head_read_data;
    end

    // FLUSH PUSHES
    // The directory entry goes first, which leaves a cycle to form the address of the
    // partial word.
    always_ff @(posedge clk) begin
        if (state == FLUSH_DIRECTORY) begin
            held_address <= buffer_base + {8'd0, held_block};
        end
    end

    // Word 7 leaves with the link field all ones, so a reader sees no next block.
    assign held_started = held_block != NO_BLOCK;
    assign held_partial = held_started & (held_fill != 6'd0);
    assign walk_push_valid = ((state == FLUSH_WORD) & held_partial & ~buffer_full)
                           | ((state == FLUSH_DIRECTORY) & ~buffer_full);
    assign walk_push_address = (state == FLUSH_DIRECTORY) ? {dir_base, tile} : {held_address, held_word};

    always_comb begin
        if (state == FLUSH_DIRECTORY) begin
            walk_push_data = {18'd0, held_started ? held_fill : 6'd0, 1'b0,
                              held_started ? held_word : 3'd0, held_head};
        end else if (held_word == 3'd7) begin
            walk_push_data = {NO_BLOCK, held_partial_bits[45:0]};
        end else begin
            walk_push_data = {1'b0, held_partial_bits};
        end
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
        if (checks_armed && rst_n && (clear_request || flush_request)) begin
            a_command_idle: assert (state == IDLE);
        end
    end

endmodule
