package pbc_bench_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // REGISTER MAP
    localparam logic [11:0] REG_ID           = 12'h000;
    localparam logic [11:0] REG_CTRL         = 12'h004;
    localparam logic [11:0] REG_STATUS       = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
    localparam logic [11:0] REG_TILES        = 12'h014;
    localparam logic [11:0] REG_BUFFER_BASE  = 12'h018;
    localparam logic [11:0] REG_BUFFER_LIMIT = 12'h01C;
    localparam logic [11:0] REG_DIR_BASE     = 12'h020;
    localparam logic [11:0] REG_BLOCKS_USED  = 12'h024;

    localparam logic [31:0] ID_VALUE = 32'h5042_4301;
    localparam logic [31:0] IDCODE_VALUE = 32'h0504_2001;

    localparam logic [31:0] CTRL_START = 32'h1;
    localparam logic [31:0] CTRL_FLUSH = 32'h2;
    localparam logic [31:0] CTRL_ABORT = 32'h4;

    localparam logic [31:0] STATUS_FRAME_OPEN    = 32'h1;
    localparam logic [31:0] STATUS_BUSY          = 32'h2;
    localparam logic [31:0] STATUS_CONFIG_LOADED = 32'h4;

    localparam logic [31:0] IRQ_FLUSH_DONE = 32'h1;
    localparam logic [31:0] IRQ_OVERFLOW   = 32'h2;
    localparam logic [31:0] IRQ_AXI_ERROR  = 32'h4;
    localparam logic [31:0] IRQ_CMD_ERROR  = 32'h8;

    // TAP INSTRUCTIONS
    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS       = 4'b1111;

    // STREAM FORMAT
    localparam int SLICES          = 8;
    localparam int TILES_PER_SLICE = 256;
    localparam int ALL_TILES       = SLICES * TILES_PER_SLICE;
    localparam logic [17:0] NO_BLOCK = 18'h3FFFF;
    localparam int MEMORIES        = 40;
    localparam int SPARE_DEPTH     = 16;

    typedef struct packed {
        logic [17:0] patch;
        logic [9:0]  first;
        logic [9:0]  count;
        logic [1:0]  code_class;
    } entry_t;

    // CHECK ACCOUNTING
    int    error_count = 0;
    string first_error = "";
    int    error_limit = 40;

    function automatic void fail(string message);
        if (error_count == 0)
            first_error = message;
        error_count++;
        if (error_count <= error_limit)
            $display("[%0t] CHECK FAIL: %s", $time, message);
    endfunction

    // PSEUDO-RANDOM SOURCE
    // A private generator keeps the stimulus independent of $urandom seeding.
    class pbc_random;
        int unsigned state;

        function new(int unsigned seed);
            state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
            if (state == 0)
                state = 32'h1234_5678;
            void'(next());
        endfunction

        function int unsigned next();
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            return state;
        endfunction

        function int range(int low, int high);
            if (high <= low)
                return low;
            return low + int'(next() % (high - low + 1));
        endfunction

        function bit chance(int percent);
            return int'(next() % 100) < percent;
        endfunction
    endclass

    // TILE MAPPING
    function automatic int slice_of(int x, int y);
        return (x + 5 * y) & 7;
    endfunction

    function automatic int local_of(int x, int y, int tiles_x);
        int slice;
        int prefix;
        slice = slice_of(x, y);
        prefix = 0;
        for (int i = 0; i < (y & 7); i++)
            prefix += (tiles_x >> 3) + ((((slice - 5 * i) & 7) < (tiles_x & 7)) ? 1 : 0);
        return (y >> 3) * tiles_x + prefix + (x >> 3);
    endfunction

    // Bit of word 0 of the head block at which a tile's stream starts
    function automatic int start_offset(int x, int y);
        return 8 * (((x >> 3) ^ y) % 8);
    endfunction

    // Walk cycles of a box: raster order, a new cycle at the first tile whose slice repeats
    function automatic int walk_cycles(int x0, int y0, int x1, int y1);
        int cycles;
        bit [7:0] used;
        cycles = 1;
        used = '0;
        for (int y = y0; y <= y1; y++)
            for (int x = x0; x <= x1; x++) begin
                if (used[slice_of(x, y)]) begin
                    cycles++;
                    used = '0;
                end
                used[slice_of(x, y)] = 1'b1;
            end
        return cycles;
    endfunction

    // PATCH RECORD
    function automatic logic [127:0] make_patch(int patch, int first, int count,
                                               int x0, int y0, int x1, int y1);
        logic [127:0] record;
        record = '0;
        record[17:0]  = patch[17:0];
        record[41:32] = first[9:0];
        record[51:42] = count[9:0];
        record[69:64] = x0[5:0];
        record[75:70] = y0[5:0];
        record[81:76] = x1[5:0];
        record[87:82] = y1[5:0];
        return record;
    endfunction

    function automatic int patch_tiles(logic [127:0] record);
        return (int'(record[81:76]) - int'(record[69:64]) + 1) *
               (int'(record[87:82]) - int'(record[75:70]) + 1);
    endfunction

    function automatic int patch_walk(logic [127:0] record);
        return walk_cycles(int'(record[69:64]), int'(record[75:70]),
                           int'(record[81:76]), int'(record[87:82]));
    endfunction

    // CODE CLASSES
    function automatic int code_length(int code_class);
        case (code_class)
            0: return 4;
            1: return 16;
            2: return 28;
            default: return 40;
        endcase
    endfunction

    function automatic int pick_class(bit started, int dp, int df, int dc);
        if (started && dp >= 1 && dp <= 4 && df == 0 && dc == 0)
            return 0;
        if (started && dp >= 1 && dp <= 64 && df >= -8 && df <= 7 && dc >= -8 && dc <= 7)
            return 1;
        if (started && dp >= 1 && dp <= 64)
            return 2;
        return 3;
    endfunction

    // AXI SLAVE SETTINGS, one per port
    int          axi_aw_ready_percent [4] = '{100, 100, 100, 100};
    int          axi_w_ready_percent [4] = '{100, 100, 100, 100};
    longint      axi_aw_stall_from [4] = '{0, 0, 0, 0};
    longint      axi_aw_stall_to [4] = '{0, 0, 0, 0};
    longint      axi_w_stall_from [4] = '{0, 0, 0, 0};
    longint      axi_w_stall_to [4] = '{0, 0, 0, 0};
    int          axi_b_latency_min [4] = '{1, 1, 1, 1};
    int          axi_b_latency_max [4] = '{1, 1, 1, 1};
    int          axi_error_percent [4] = '{0, 0, 0, 0};
    int          axi_okay_kind [4] = '{0, 0, 0, 0};      // 0 OKAY, 1 EXOKAY, 2 random mix
    int          axi_aw_toggle [4] = '{-1, -1, -1, -1};  // ready in cycles of this parity, -1 off
    int          axi_w_toggle [4] = '{-1, -1, -1, -1};
    bit          axi_b_hold [4] = '{0, 0, 0, 0};        // responses wait while set

    // AXI SLAVE STATE
    int          axi_outstanding [4] = '{0, 0, 0, 0};   // writes accepted, response not yet sent
    int          axi_half_pending [4] = '{0, 0, 0, 0};  // one half accepted
    int          axi_errors_sent [4] = '{0, 0, 0, 0};
    longint      axi_writes [4] = '{0, 0, 0, 0};
    longint      axi_busy_cycles [4] = '{0, 0, 0, 0};  // cycles with awvalid or wvalid high
    longint      axi_last_response_cycle = 0;
    bit          axi_checks_on = 1'b0;                  // off until a power-on reset has acted
    bit          axi_power_reset = 1'b0;                // L2 side reset with the power-on reset

    // FRAME STATE AS THE BENCH SEES IT
    typedef enum int { FRAME_CLOSED, FRAME_OPEN, FRAME_FLUSHING, FRAME_LOST } frame_state_t;
    frame_state_t frame_state = FRAME_CLOSED;

    longint      cycle = 0;                             // clk cycles since time 0
    real         clk_drive_delay = 0.1;                 // inputs change this long after the clk edge

    // FRAME REFERENCE
    // Expected entries per tile, the memory image of the frame and the stream decoder
    class pbc_frame_model;

        int          frame_tiles_x = 1;
        int          frame_tiles_y = 1;
        logic [25:0] frame_buffer_base = '0;
        logic [17:0] frame_dir_base = '0;
        int          frame_limit = 0;
        int          frame_epoch = 0;
        int          frame_patches = 0;
        int          frame_last_patch = -1;
        bit          flush_issued = 1'b0;

        entry_t      expected [ALL_TILES][$];
        int          tile_column [ALL_TILES];
        int          tile_row [ALL_TILES];
        bit          tile_started [ALL_TILES];
        int          tile_prev_patch [ALL_TILES];
        int          tile_prev_first [ALL_TILES];
        int          tile_prev_count [ALL_TILES];

        longint      stat_entries = 0;
        longint      stat_code_bits = 0;
        longint      stat_class [4] = '{0, 0, 0, 0};

        // Memory image of the current frame, by word address (byte address bits 31:3)
        logic [63:0] image [logic [28:0]];
        bit          region_reported = 1'b0;
        int          debug_dumps = 2;
        bit          block_seen [int];

        // Order of merges per slice, writes per port, and what the decoder read
        int          merge_order [SLICES][$];
        logic [28:0] write_order [4][$];
        int          tile_blocks [ALL_TILES][$];
        int          block_owner [int];
        bit          word_read [logic [28:0]];

        function void begin_frame(int tiles_x, int tiles_y, logic [25:0] buffer_base,
                                            logic [17:0] dir_base, int limit);
            frame_tiles_x = tiles_x;
            frame_tiles_y = tiles_y;
            frame_buffer_base = buffer_base;
            frame_dir_base = dir_base;
            frame_limit = limit;
            frame_epoch++;
            frame_patches = 0;
            frame_last_patch = -1;
            flush_issued = 1'b0;
            for (int t = 0; t < ALL_TILES; t++) begin
                expected[t].delete();
                tile_column[t] = 0;
                tile_row[t] = 0;
                tile_started[t] = 1'b0;
                tile_prev_patch[t] = 0;
                tile_prev_first[t] = 0;
                tile_prev_count[t] = 0;
            end
            for (int y = 0; y < tiles_y; y++)
                for (int x = 0; x < tiles_x; x++) begin
                    tile_column[tile_key(x, y)] = x;
                    tile_row[tile_key(x, y)] = y;
                end
            image.delete();
            for (int slice = 0; slice < SLICES; slice++)
                merge_order[slice].delete();
            for (int port = 0; port < 4; port++)
                write_order[port].delete();
        endfunction

        function int tile_key(int x, int y);
            return slice_of(x, y) * TILES_PER_SLICE + local_of(x, y, frame_tiles_x);
        endfunction

        // Class of the next entry of a tile, without recording it
        function int predict_class(int key, int patch, int first, int count);
            int dp;
            dp = (patch - tile_prev_patch[key]) & 32'h3FFFF;
            return pick_class(tile_started[key], dp, first - tile_prev_first[key],
                              count - tile_prev_count[key]);
        endfunction

        function void accept_patch(logic [127:0] record);
            int patch;
            int first;
            int count;
            int key;
            entry_t entry;
            patch = int'(record[17:0]);
            first = int'(record[41:32]);
            count = int'(record[51:42]);
            if (record[81:76] < record[69:64] || record[87:82] < record[75:70] ||
                int'(record[81:76]) >= frame_tiles_x || int'(record[87:82]) >= frame_tiles_y)
                fail($sformatf("bench sent patch %0d with a box outside the screen", patch));
            if (patch <= frame_last_patch)
                fail($sformatf("bench sent patch %0d after %0d", patch, frame_last_patch));
            frame_last_patch = patch;
            frame_patches++;
            for (int y = int'(record[75:70]); y <= int'(record[87:82]); y++)
                for (int x = int'(record[69:64]); x <= int'(record[81:76]); x++) begin
                    key = tile_key(x, y);
                    merge_order[slice_of(x, y)].push_back(key);
                    entry.patch = patch[17:0];
                    entry.first = first[9:0];
                    entry.count = count[9:0];
                    entry.code_class = 2'(predict_class(key, patch, first, count));
                    expected[key].push_back(entry);
                    tile_started[key] = 1'b1;
                    tile_prev_patch[key] = patch;
                    tile_prev_first[key] = first;
                    tile_prev_count[key] = count;
                    stat_entries++;
                    stat_code_bits += code_length(entry.code_class);
                    stat_class[entry.code_class]++;
                end
        endfunction

        function logic [28:0] block_word_address(int block, int word);
            logic [25:0] block_address;
            block_address = frame_buffer_base + 26'(block);
            return {block_address, word[2:0]};
        endfunction

        function logic [28:0] directory_address(int slice, int local_tile);
            return {frame_dir_base, slice[2:0], local_tile[7:0]};
        endfunction

        // STREAM READER
        int          read_slice;
        int          read_tile;
        int          read_block;
        int          read_word;
        int          read_bit;
        int          read_blocks;
        int          read_end_blocks;
        int          read_end_word;
        int          read_end_bit;
        bit          read_ok;
        bit          read_loaded;
        logic [63:0] read_data;

        function string read_where();
            return $sformatf("slice %0d tile %0d block %0d word %0d bit %0d",
                             read_slice, read_tile, read_block, read_word, read_bit);
        endfunction

        function void read_fetch();
            logic [28:0] address;
            address = block_word_address(read_block, read_word);
            read_loaded = 1'b1;
            word_read[address] = 1'b1;
            if (!image.exists(address)) begin
                fail($sformatf("stream word never written: %s (address 0x%08h)",
                               read_where(), {address, 3'b000}));
                read_ok = 1'b0;
                read_data = '0;
            end else begin
                read_data = image[address];
            end
        endfunction

        function int read_capacity();
            return (read_word == 7) ? 46 : 64;
        endfunction

        function void claim_block(int block);
            if (block == int'(NO_BLOCK) || block >= frame_limit) begin
                fail($sformatf("block %0d outside the region (limit %0d): %s", block, frame_limit,
                               read_where()));
                read_ok = 1'b0;
            end else if (block_seen.exists(block)) begin
                fail($sformatf("block %0d linked twice: %s", block, read_where()));
                read_ok = 1'b0;
            end else begin
                block_seen[block] = 1'b1;
                block_owner[block] = read_slice * TILES_PER_SLICE + read_tile;
                tile_blocks[read_slice * TILES_PER_SLICE + read_tile].push_back(block);
            end
        endfunction

        function void read_next_word();
            int next_block;
            if (read_word == 7) begin
                if (!read_loaded)
                    read_fetch();
                next_block = int'(read_data[63:46]);
                read_blocks++;
                if (read_blocks > read_end_blocks) begin
                    fail($sformatf("stream runs past its %0d blocks: %s", read_end_blocks,
                                   read_where()));
                    read_ok = 1'b0;
                end
                if (read_ok) begin
                    read_block = next_block;
                    claim_block(next_block);
                end
                read_word = 0;
            end else begin
                read_word++;
            end
            read_bit = 0;
            read_loaded = 1'b0;
        endfunction

        function bit read_at_end();
            return read_blocks == read_end_blocks && read_word == read_end_word &&
                   read_bit == read_end_bit;
        endfunction

        // The result is left in a member because Verilator 5.046 returned zero
        // from this function when it had a return value.
        logic [39:0] collected;

        function void read_bits(int width);
            int taken;
            int step;
            logic [63:0] chunk;
            collected = '0;
            taken = 0;
            while (taken < width && read_ok) begin
                if (read_blocks == read_end_blocks &&
                    (read_word > read_end_word ||
                     (read_word == read_end_word && read_bit >= read_end_bit))) begin
                    fail($sformatf("stream ends before the expected entries: %s", read_where()));
                    read_ok = 1'b0;
                end else begin
                    if (!read_loaded)
                        read_fetch();
                    if (read_ok) begin
                        step = read_capacity() - read_bit;
                        if (step > width - taken)
                            step = width - taken;
                        if (read_blocks == read_end_blocks && read_word == read_end_word &&
                            step > read_end_bit - read_bit)
                            step = read_end_bit - read_bit;
                        chunk = (read_data >> read_bit) & ((64'd1 << step) - 64'd1);
                        collected = collected | 40'(chunk << taken);
                        taken += step;
                        read_bit += step;
                        if (read_bit == read_capacity())
                            read_next_word();
                    end
                end
            end
        endfunction

        // Decode one tile's stream from the image and compare it with the expected entries
        function void check_tile(int slice, int local_tile);
            logic [63:0] directory;
            logic [28:0] address;
            int key;
            int head;
            int count;
            int tail_word;
            int tail_bits;
            int prev_patch;
            int prev_first;
            int prev_count;
            int code_class;
            int patch;
            int first;
            int count_value;
            logic [39:0] fields;
            entry_t want;

            key = slice * TILES_PER_SLICE + local_tile;
            address = directory_address(slice, local_tile);
            if (!image.exists(address)) begin
                fail($sformatf("directory entry of slice %0d tile %0d never written", slice, local_tile));
                return;
            end
            directory = image[address];
            word_read[address] = 1'b1;
            head = int'(directory[17:0]);
            count = int'(directory[35:18]);
            tail_word = int'(directory[38:36]);
            tail_bits = int'(directory[45:40]);
            if (directory[39] !== 1'b0 || directory[63:46] !== '0)
                fail($sformatf("directory entry of slice %0d tile %0d has reserved bits set: 0x%016h",
                               slice, local_tile, directory));

            if (expected[key].size() == 0) begin
                if (directory !== {46'd0, NO_BLOCK})
                    fail($sformatf("empty tile slice %0d tile %0d: directory 0x%016h, want head 0x3ffff and zeros",
                                   slice, local_tile, directory));
                return;
            end

            if (head == int'(NO_BLOCK) || count == 0) begin
                fail($sformatf("tile slice %0d tile %0d has %0d entries but directory 0x%016h",
                               slice, local_tile, expected[key].size(), directory));
                return;
            end
            if (tail_word == 7 && tail_bits > 46)
                fail($sformatf("tile slice %0d tile %0d: tail bits %0d in word 7", slice, local_tile,
                               tail_bits));

            read_slice = slice;
            read_tile = local_tile;
            read_block = head;
            read_word = 0;
            read_bit = start_offset(tile_column[key], tile_row[key]);
            read_blocks = 1;
            read_end_blocks = count;
            read_end_word = tail_word;
            read_end_bit = tail_bits;
            read_ok = 1'b1;
            read_loaded = 1'b0;
            claim_block(head);
            if (!read_ok)
                return;

            // Bits ahead of the start offset
            read_fetch();
            if (read_ok && read_bit > 0 && (read_data & ((64'd1 << read_bit) - 64'd1)) != 64'd0)
                fail($sformatf("slice %0d tile %0d: bits below the start offset %0d are not zero: 0x%016h",
                               slice, local_tile, read_bit, read_data));

            prev_patch = 0;
            prev_first = 0;
            prev_count = 0;
            for (int index = 0; index < expected[key].size(); index++) begin
                want = expected[key][index];
                read_bits(2);
                code_class = int'(collected[1:0]);
                if (!read_ok)
                    break;
                read_bits(code_length(code_class) - 2);
                fields = collected;
                if (!read_ok)
                    break;
                case (code_class)
                    0: begin
                        patch = (prev_patch + int'(fields[1:0]) + 1) & 32'h3FFFF;
                        first = prev_first;
                        count_value = prev_count;
                    end
                    1: begin
                        patch = (prev_patch + int'(fields[5:0]) + 1) & 32'h3FFFF;
                        first = prev_first + int'($signed(fields[9:6]));
                        count_value = prev_count + int'($signed(fields[13:10]));
                    end
                    2: begin
                        patch = (prev_patch + int'(fields[5:0]) + 1) & 32'h3FFFF;
                        first = int'(fields[15:6]);
                        count_value = int'(fields[25:16]);
                    end
                    default: begin
                        patch = int'(fields[17:0]);
                        first = int'(fields[27:18]);
                        count_value = int'(fields[37:28]);
                    end
                endcase
                if (code_class != int'(want.code_class) || patch != int'(want.patch) ||
                    first != int'(want.first) || count_value != int'(want.count)) begin
                    fail($sformatf("slice %0d tile %0d entry %0d of %0d: decoded class %0d patch %0d first %0d count %0d, want class %0d patch %0d first %0d count %0d",
                                   slice, local_tile, index, expected[key].size(), code_class, patch,
                                   first, count_value, want.code_class, want.patch, want.first,
                                   want.count));
                    read_ok = 1'b0;
                    if (debug_dumps > 0) begin
                        debug_dumps--;
                        $display("DEBUG directory 0x%016h", directory);
                        for (int w = 0; w < 8; w++)
                            $display("DEBUG head block %0d word %0d: %s 0x%016h", head, w,
                                     image.exists(block_word_address(head, w)) ? "written" : "absent",
                                     image.exists(block_word_address(head, w)) ? image[block_word_address(head, w)] : 64'd0);
                    end
                    break;
                end
                prev_patch = patch;
                prev_first = first;
                prev_count = count_value;
            end

            if (read_ok && !read_at_end())
                fail($sformatf("slice %0d tile %0d: stream continues after its %0d entries (end at block %0d of %0d, word %0d, bit %0d; reader at %s)",
                               slice, local_tile, expected[key].size(), count, count, tail_word,
                               tail_bits, read_where()));

            // Unused bits of a partial last word, and its link field in word 7
            if (read_ok && tail_bits > 0) begin
                if (!read_loaded)
                    read_fetch();
                if (read_ok && tail_word == 7 && read_data[63:46] !== NO_BLOCK)
                    fail($sformatf("slice %0d tile %0d: partial word 7 link is 0x%05h, want all ones",
                                   slice, local_tile, read_data[63:46]));
                if (read_ok && ((read_data >> tail_bits) &
                                ((64'd1 << (read_capacity() - tail_bits)) - 64'd1)) != 64'd0)
                    fail($sformatf("slice %0d tile %0d: unused bits above bit %0d of the partial word are not zero: 0x%016h",
                                   slice, local_tile, tail_bits, read_data));
            end
        endfunction

        function void check_frame(int blocks_used);
            int errors_before;
            errors_before = error_count;
            block_seen.delete();
            block_owner.delete();
            word_read.delete();
            for (int t = 0; t < ALL_TILES; t++)
                tile_blocks[t].delete();
            for (int slice = 0; slice < SLICES; slice++)
                for (int local_tile = 0; local_tile < TILES_PER_SLICE; local_tile++)
                    check_tile(slice, local_tile);
            // Stray words and bank order are judged only on streams that decoded
            if (error_count == errors_before) begin
                check_stray_words();
                check_bank_order();
            end
            foreach (block_seen[block])
                if (block >= blocks_used)
                    fail($sformatf("block %0d is linked but BLOCKS_USED reads %0d", block, blocks_used));
            // Unlinked spares are at most 16 a slice
            if (blocks_used > block_seen.size() + SLICES * SPARE_DEPTH)
                fail($sformatf("BLOCKS_USED %0d but only %0d blocks linked", blocks_used,
                               block_seen.size()));
            $display("[%0t] frame %0d decoded: %0d patches, %0d tiles with entries, %0d blocks linked, %0d errors",
                     $time, frame_epoch, frame_patches, tiles_with_entries(), block_seen.size(),
                     error_count - errors_before);
        endfunction

        // Every written word must belong to a stream or be a directory entry
        function void check_stray_words();
            int strays;
            strays = 0;
            foreach (image[address])
                if (!word_read.exists(address)) begin
                    strays++;
                    if (strays <= 4)
                        fail($sformatf("word 0x%016h written at 0x%08h is in no stream and no directory entry",
                                       image[address], {address, 3'b000}));
                end
            if (strays > 4)
                fail($sformatf("%0d stray words in all", strays));
        endfunction

        // Within one slice and one bank, words must leave in the order in which
        // they entered the slice's word buffer. A word enters when the entry
        // that completes it merges, so the order is rebuilt from the merge
        // order, the code lengths and the decoded blocks. The flush walk then
        // adds each tile's partial word and its directory entry, tile by tile.
        // The ports do not show which of a tile's two flush words enters first,
        // so a pair in one bank may leave in either order.
        logic [28:0] order_want [SLICES][4][$];
        bit          order_pair [SLICES][4][$];

        function void check_bank_order();
            int fill [TILES_PER_SLICE];
            int word [TILES_PER_SLICE];
            int block_index [TILES_PER_SLICE];
            int next_entry [TILES_PER_SLICE];
            int position [SLICES][4];
            bit reported [SLICES][4];
            int key;
            int local_tile;
            int length;
            int capacity;
            int slice;
            int block;
            int index;
            bit partial;
            logic [28:0] address;
            logic [28:0] partial_address;
            logic [28:0] directory_low;

            for (slice = 0; slice < SLICES; slice++) begin
                for (int bank = 0; bank < 4; bank++) begin
                    order_want[slice][bank].delete();
                    order_pair[slice][bank].delete();
                    position[slice][bank] = 0;
                    reported[slice][bank] = 1'b0;
                end
                for (int t = 0; t < TILES_PER_SLICE; t++) begin
                    key = slice * TILES_PER_SLICE + t;
                    fill[t] = start_offset(tile_column[key], tile_row[key]);
                    word[t] = 0;
                    block_index[t] = 0;
                    next_entry[t] = 0;
                end

                // Words completed by merges
                foreach (merge_order[slice][i]) begin
                    key = merge_order[slice][i];
                    local_tile = key % TILES_PER_SLICE;
                    length = code_length(int'(expected[key][next_entry[local_tile]].code_class));
                    next_entry[local_tile]++;
                    capacity = (word[local_tile] == 7) ? 46 : 64;
                    if (fill[local_tile] + length < capacity) begin
                        fill[local_tile] += length;
                    end else begin
                        if (block_index[local_tile] >= tile_blocks[key].size()) begin
                            fail($sformatf("bank order: slice %0d tile %0d fills more blocks than it links",
                                           slice, local_tile));
                            return;
                        end
                        address = block_word_address(tile_blocks[key][block_index[local_tile]],
                                                     word[local_tile]);
                        order_want[slice][address[4:3]].push_back(address);
                        order_pair[slice][address[4:3]].push_back(1'b0);
                        fill[local_tile] += length - capacity;
                        word[local_tile] = (word[local_tile] + 1) % 8;
                        if (word[local_tile] == 0)
                            block_index[local_tile]++;
                    end
                end

                // Flush walk
                for (local_tile = 0; local_tile < TILES_PER_SLICE; local_tile++) begin
                    key = slice * TILES_PER_SLICE + local_tile;
                    partial = 1'b0;
                    if (expected[key].size() > 0 && fill[local_tile] > 0) begin
                        partial = 1'b1;
                        partial_address = block_word_address(tile_blocks[key][block_index[local_tile]],
                                                             word[local_tile]);
                        order_want[slice][partial_address[4:3]].push_back(partial_address);
                        order_pair[slice][partial_address[4:3]].push_back(1'b0);
                    end
                    address = directory_address(slice, local_tile);
                    if (partial && partial_address[4:3] == address[4:3])
                        order_pair[slice][address[4:3]][order_pair[slice][address[4:3]].size() - 1] = 1'b1;
                    order_want[slice][address[4:3]].push_back(address);
                    order_pair[slice][address[4:3]].push_back(1'b0);
                end
            end

            // Writes as each port completed them, split by slice
            directory_low = {frame_dir_base, 11'd0};
            for (int port = 0; port < 4; port++)
                foreach (write_order[port][i]) begin
                    address = write_order[port][i];
                    if (address >= directory_low && address < directory_low + 29'd2048) begin
                        slice = int'(address[10:8]);
                    end else begin
                        block = int'(address[28:3] - frame_buffer_base);
                        if (!block_owner.exists(block))
                            continue;
                        slice = block_owner[block] / TILES_PER_SLICE;
                    end
                    if (reported[slice][port])
                        continue;
                    index = position[slice][port];
                    if (index + 1 < order_want[slice][port].size() && order_pair[slice][port][index] &&
                        order_want[slice][port][index] != address &&
                        order_want[slice][port][index + 1] == address) begin
                        order_want[slice][port][index + 1] = order_want[slice][port][index];
                        order_want[slice][port][index] = address;
                    end
                    if (position[slice][port] >= order_want[slice][port].size() ||
                        order_want[slice][port][position[slice][port]] != address) begin
                        fail($sformatf("bank %0d: write %0d of slice %0d is 0x%08h, want 0x%08h in word buffer order",
                                       port, position[slice][port], slice, {address, 3'b000},
                                       (position[slice][port] < order_want[slice][port].size()) ?
                                       {order_want[slice][port][position[slice][port]], 3'b000} : 32'h0));
                        reported[slice][port] = 1'b1;
                    end
                    position[slice][port]++;
                end
            for (slice = 0; slice < SLICES; slice++)
                for (int port = 0; port < 4; port++)
                    if (!reported[slice][port] && position[slice][port] != order_want[slice][port].size())
                        fail($sformatf("bank %0d: %0d writes of slice %0d, want %0d", port,
                                       position[slice][port], slice, order_want[slice][port].size()));
        endfunction

        // Each bank grants round robin. While a slice waits for a bank, and is
        // granted nothing by the other banks, that bank grants at most
        // bound words to other slices before it grants this one. A bank's
        // writes leave in the order of its grants, so the write order of one
        // port between first and last shows every wait, once every slice that
        // writes there had its words requested before first and no other port
        // wrote in between. Writes from released on count against the word
        // buffer depth.
        function void check_bank_wait(int port, int released, int first, int last, int bound);
            int owner [$];
            int last_write [SLICES];
            int writes [SLICES];
            int waited [SLICES];
            int longest [SLICES];
            int slice;
            int block;
            logic [28:0] address;

            for (int s = 0; s < SLICES; s++) begin
                last_write[s] = -1;
                writes[s] = 0;
                waited[s] = 0;
                longest[s] = 0;
            end
            if (last > write_order[port].size() || first > last) begin
                fail($sformatf("bank wait: port %0d has %0d writes, window %0d to %0d", port,
                               write_order[port].size(), first, last));
                return;
            end
            for (int i = released; i < last; i++) begin
                address = write_order[port][i];
                block = int'(address[28:3] - frame_buffer_base);
                if (!block_owner.exists(block)) begin
                    fail($sformatf("bank wait: write 0x%08h on port %0d is in no decoded block", {address, 3'b000},
                                   port));
                    return;
                end
                slice = block_owner[block] / TILES_PER_SLICE;
                writes[slice]++;
                if (i >= first) begin
                    owner.push_back(slice);
                    last_write[slice] = owner.size() - 1;
                end
            end

            // A slice with a full word buffer could have words requested after the release
            for (int s = 0; s < SLICES; s++)
                if (writes[s] >= 16)
                    fail($sformatf("bank wait: slice %0d wrote %0d words on port %0d after the release, so its word buffer was full",
                                   s, writes[s], port));

            foreach (owner[k]) begin
                slice = owner[k];
                if (waited[slice] > bound)
                    fail($sformatf("bank %0d granted %0d words to other slices while slice %0d waited, at most %0d allowed",
                                   port, waited[slice], slice, bound));
                if (waited[slice] > longest[slice])
                    longest[slice] = waited[slice];
                waited[slice] = 0;
                for (int s = 0; s < SLICES; s++)
                    if (s != slice && last_write[s] > k)
                        waited[s]++;
            end
            $display("bank %0d backlog: %0d writes judged, words per slice %0d %0d %0d %0d %0d %0d %0d %0d, longest wait in grants to others %0d %0d %0d %0d %0d %0d %0d %0d (at most %0d)",
                     port, owner.size(), writes[0], writes[1], writes[2], writes[3], writes[4], writes[5],
                     writes[6], writes[7], longest[0], longest[1], longest[2], longest[3], longest[4],
                     longest[5], longest[6], longest[7], bound);
        endfunction

        function int tiles_with_entries();
            int tiles;
            tiles = 0;
            for (int t = 0; t < ALL_TILES; t++)
                if (expected[t].size() > 0)
                    tiles++;
            return tiles;
        endfunction

        // Record a write whose two halves are both accepted
        function void record_write(int port, int epoch, logic [31:0] address, logic [63:0] data);
            logic [28:0] word_address;
            logic [31:0] buffer_low;
            logic [31:0] buffer_high;
            logic [31:0] directory_low;
            word_address = address[31:3];
            axi_writes[port]++;
            if (epoch != frame_epoch)
                return;
            buffer_low = {frame_buffer_base, 6'd0};
            buffer_high = buffer_low + 32'(frame_limit) * 32'd64;
            directory_low = {frame_dir_base, 14'd0};
            // A flush write already presented when rst_n or ABORT ends the frame is still taken
            if (address >= directory_low && address < directory_low + 32'h4000) begin
                if (!(frame_state == FRAME_FLUSHING || (frame_state == FRAME_LOST && flush_issued)) &&
                    !region_reported) begin
                    fail($sformatf("directory write to 0x%08h before the flush", address));
                    region_reported = 1'b1;
                end
            end else if (!(address >= buffer_low && address < buffer_high) && !region_reported) begin
                region_reported = 1'b1;
                fail($sformatf("port %0d write to 0x%08h outside the buffer region 0x%08h..0x%08h and the directory",
                               port, address, buffer_low, buffer_high));
            end
            if (image.exists(word_address))
                fail($sformatf("port %0d writes 0x%08h a second time in frame %0d", port, address,
                               frame_epoch));
            image[word_address] = data;
            write_order[port].push_back(word_address);
        endfunction

    endclass

    pbc_frame_model model = new();

endpackage
