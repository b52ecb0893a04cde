// Hardened compressor slice: 256 tile streams behind one entry lane and one word lane.
module pbc_slice #(
    parameter int WORD_FIFO_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    // SCAN
    input  logic        scan_mode,
    input  logic        scan_enable,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,

    // CONFIGURATION
    input  logic [25:0] cfg_buffer_base,
    input  logic [20:0] cfg_dir_base,

    // ENTRY LANE
    input  logic        entry_valid,
    input  logic [7:0]  entry_tile,
    input  logic [17:0] entry_patch,
    input  logic [9:0]  entry_first,
    input  logic [9:0]  entry_count,
    input  logic [2:0]  entry_start,
    output logic        entry_credit,

    // ALLOCATOR
    output logic        alloc_req,
    input  logic        alloc_grant,
    input  logic [17:0] alloc_block,

    // WORD LANE
    output logic        word_req,
    output logic [1:0]  word_req_bank,
    input  logic        word_grant,
    input  logic [1:0]  word_grant_bank,
    output logic        word_valid,
    output logic [28:0] word_addr,
    output logic [63:0] word_data,

    // FRAME
    input  logic        frame_clear,
    input  logic        frame_flush,
    output logic        frame_busy,

    // MEMORY BIST
    input  logic        mbist_start,
    output logic        mbist_done,
    output logic [4:0]  mbist_fail
);

    localparam int ENTRY_CREDITS = 8;
    localparam int SPARE_DEPTH = 16;
    localparam int UPDATE_DEPTH = 8;

    logic             reset_n;
    logic [25:0]      buffer_base;
    logic [20:0]      dir_base;

    // INGRESS
    logic             head_valid;
    logic [7:0]       head_tile;
    logic [17:0]      head_patch;
    logic [9:0]       head_first;
    logic [9:0]       head_count;
    logic [2:0]       head_start;
    logic             head_pop;
    logic             head_direct;
    logic             queue_empty;

    // CONTEXT PIPELINE
    logic [1:0]       pipe_read_enable;
    logic [6:0]       pipe_read_row;
    logic [1:0]       pipe_write_enable;
    logic [6:0]       pipe_write_row;
    logic [127:0]     pipe_write_data;
    logic             stall;
    logic             pipe_idle;
    logic             link_advance;
    logic [7:0]       link_tile;
    logic             link_take;
    logic             link_started;
    logic [17:0]      link_block;
    logic             link_emit;
    logic             link_emit_last;
    logic [2:0]       link_word;
    logic [63:0]      link_data;
    logic [17:0]      link_tail_block;
    logic [25:0]      link_address;
    logic [25:0]      link_tail_address;

    // BLOCK LINK
    logic             spare_empty;
    logic             update_full;
    logic             spare_clear;
    logic             link_idle;
    logic             link_push_valid;
    logic [28:0]      link_push_address;
    logic [63:0]      link_push_data;
    logic             link_head_enable;
    logic             link_head_write;
    logic [7:0]       link_head_row;
    logic [63:0]      link_head_write_data;

    // WORD BUFFER
    logic             buffer_full;
    logic             buffer_empty;
    logic             push_valid;
    logic [28:0]      push_address;
    logic [63:0]      push_data;

    // FRAME WALKS
    logic             walk_select;
    logic [1:0]       walk_read_enable;
    logic [6:0]       walk_read_row;
    logic [1:0]       walk_write_enable;
    logic [6:0]       walk_write_row;
    logic [127:0]     walk_write_data0;
    logic [127:0]     walk_write_data1;
    logic             walk_head_enable;
    logic             walk_head_write;
    logic [7:0]       walk_head_row;
    logic [63:0]      walk_head_write_data;
    logic             walk_push_valid;
    logic [28:0]      walk_push_address;
    logic [63:0]      walk_push_data;

    // MEMORY PORTS
    logic [1:0]       ctx_read_enable;
    logic [6:0]       ctx_read_row;
    logic [127:0]     ctx_read_data0;
    logic [127:0]     ctx_read_data1;
    logic [1:0]       ctx_write_enable;
    logic [6:0]       ctx_write_row;
    logic [127:0]     ctx_write_data0;
    logic [127:0]     ctx_write_data1;
    logic [3:0][63:0] rf_read_data;
    logic             head_enable;
    logic             head_write;
    logic [7:0]       head_row;
    logic [63:0]      head_write_data;
    logic [63:0]      head_read_data;

    // BIST
    logic             bist_select;
    logic             bist_rf_read_enable;
    logic [6:0]       bist_rf_read_row;
    logic             bist_rf_write_enable;
    logic [6:0]       bist_rf_write_row;
    logic [63:0]      bist_rf_write_data;
    logic             bist_head_enable;
    logic             bist_head_write;
    logic [7:0]       bist_head_row;
    logic [63:0]      bist_head_write_data;

    // CHECKS
    logic [3:0]       checked_direct;
    logic [2:0]       checked_stall;
    logic [3:0][25:0] checked_entry;       // tile and patch

    // INPUT REGISTERS
    always_ff @(posedge clk) begin
        reset_n <= rst_n;
        dir_base <= cfg_dir_base;
    end

    // The base is taken with the spare clear, on the edge that drops the old frame's
    // spares, because their prefetched addresses were formed from the old base.
    always_ff @(posedge clk) begin
        if (spare_clear) begin
            buffer_base <= cfg_buffer_base;
        end
    end

    // Chains are stitched after placement
    assign scan_out = 2'b00;

    // UNITS
    pbc_slice_ingress #(
        .ENTRY_CREDITS (ENTRY_CREDITS)
    ) u_ingress (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_enable  (scan_enable),
        .entry_valid  (entry_valid),
        .entry_tile   (entry_tile),
        .entry_patch  (entry_patch),
        .entry_first  (entry_first),
        .entry_count  (entry_count),
        .entry_start  (entry_start),
        .entry_credit (entry_credit),
        .head_valid   (head_valid),
        .head_tile    (head_tile),
        .head_patch   (head_patch),
        .head_first   (head_first),
        .head_count   (head_count),
        .head_start   (head_start),
        .head_pop     (head_pop),
        .head_direct  (head_direct),
        .queue_empty  (queue_empty)
    );

    pbc_ctx_pipe u_ctx_pipe (
        .clk              (clk),
        .rst_n            (reset_n),
        .scan_enable      (scan_enable),
        .buffer_base      (buffer_base),
        .head_valid       (head_valid),
        .head_tile        (head_tile),
        .head_patch       (head_patch),
        .head_first       (head_first),
        .head_count       (head_count),
        .head_start       (head_start),
        .head_pop         (head_pop),
        .ctx_read_enable  (pipe_read_enable),
        .ctx_read_row     (pipe_read_row),
        .ctx_read_data0   (ctx_read_data0),
        .ctx_read_data1   (ctx_read_data1),
        .ctx_write_enable (pipe_write_enable),
        .ctx_write_row    (pipe_write_row),
        .ctx_write_data   (pipe_write_data),
        .link_advance     (link_advance),
        .link_tile        (link_tile),
        .link_take        (link_take),
        .link_started     (link_started),
        .link_block       (link_block),
        .link_address     (link_address),
        .link_emit        (link_emit),
        .link_emit_last   (link_emit_last),
        .link_word        (link_word),
        .link_data        (link_data),
        .link_tail_block  (link_tail_block),
        .link_tail_address (link_tail_address),
        .spare_empty      (spare_empty),
        .update_full      (update_full),
        .buffer_full      (buffer_full),
        .stall            (stall),
        .pipe_idle        (pipe_idle)
    );

    pbc_block_link #(
        .SPARE_DEPTH  (SPARE_DEPTH),
        .UPDATE_DEPTH (UPDATE_DEPTH)
    ) u_block_link (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_enable     (scan_enable),
        .alloc_req       (alloc_req),
        .alloc_grant     (alloc_grant),
        .alloc_block     (alloc_block),
        .spare_clear     (spare_clear),
        .buffer_base     (buffer_base),
        .link_advance    (link_advance),
        .link_tile       (link_tile),
        .link_take       (link_take),
        .link_started    (link_started),
        .link_block      (link_block),
        .link_address    (link_address),
        .link_emit       (link_emit),
        .link_emit_last  (link_emit_last),
        .link_word       (link_word),
        .link_data       (link_data),
        .link_tail_block (link_tail_block),
        .link_tail_address (link_tail_address),
        .spare_empty     (spare_empty),
        .update_full     (update_full),
        .push_valid      (link_push_valid),
        .push_address    (link_push_address),
        .push_data       (link_push_data),
        .head_enable     (link_head_enable),
        .head_write      (link_head_write),
        .head_row        (link_head_row),
        .head_write_data (link_head_write_data),
        .head_read_data  (head_read_data[35:0]),
        .link_idle       (link_idle)
    );

    pbc_frame_ctl u_frame_ctl (
        .clk                  (clk),
        .rst_n                (reset_n),
        .scan_enable          (scan_enable),
        .frame_clear          (frame_clear),
        .frame_flush          (frame_flush),
        .frame_busy           (frame_busy),
        .buffer_base          (buffer_base),
        .dir_base             (dir_base),
        .drained              (queue_empty & pipe_idle & link_idle),
        .buffer_full          (buffer_full),
        .buffer_empty         (buffer_empty),
        .spare_clear          (spare_clear),
        .walk_select          (walk_select),
        .walk_read_enable     (walk_read_enable),
        .walk_read_row        (walk_read_row),
        .ctx_read_data0       (ctx_read_data0[89:0]),
        .ctx_read_data1       (ctx_read_data1[89:0]),
        .walk_write_enable    (walk_write_enable),
        .walk_write_row       (walk_write_row),
        .walk_write_data0     (walk_write_data0),
        .walk_write_data1     (walk_write_data1),
        .walk_head_enable     (walk_head_enable),
        .walk_head_write      (walk_head_write),
        .walk_head_row        (walk_head_row),
        .walk_head_write_data (walk_head_write_data),
        .head_read_data       (head_read_data[35:0]),
        .walk_push_valid      (walk_push_valid),
        .walk_push_address    (walk_push_address),
        .walk_push_data       (walk_push_data)
    );

    // WORD BUFFER
    assign push_valid = walk_select ? walk_push_valid : link_push_valid;
    assign push_address = walk_select ? walk_push_address : link_push_address;
    assign push_data = walk_select ? walk_push_data : link_push_data;

    pbc_word_buffer #(
        .DEPTH (WORD_FIFO_DEPTH)
    ) u_word_buffer (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_enable     (scan_enable),
        .push_valid      (push_valid),
        .push_address    (push_address),
        .push_data       (push_data),
        .full            (buffer_full),
        .empty           (buffer_empty),
        .word_req        (word_req),
        .word_req_bank   (word_req_bank),
        .word_grant      (word_grant),
        .word_grant_bank (word_grant_bank),
        .word_valid      (word_valid),
        .word_addr       (word_addr),
        .word_data       (word_data)
    );

    pbc_mbist u_mbist (
        .clk             (clk),
        .rst_n           (reset_n),
        .mbist_start     (mbist_start),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail),
        .bist_select     (bist_select),
        .rf_read_enable  (bist_rf_read_enable),
        .rf_read_row     (bist_rf_read_row),
        .rf_write_enable (bist_rf_write_enable),
        .rf_write_row    (bist_rf_write_row),
        .rf_write_data   (bist_rf_write_data),
        .rf_read_data    (rf_read_data),
        .head_enable     (bist_head_enable),
        .head_write      (bist_head_write),
        .head_row        (bist_head_row),
        .head_write_data (bist_head_write_data),
        .head_read_data  (head_read_data)
    );

    // CONTEXT MEMORY PORTS
    // The clear walk writes both pairs in one cycle, the pipeline one pair.
    assign ctx_read_enable = walk_select ? walk_read_enable : pipe_read_enable;
    assign ctx_read_row = walk_select ? walk_read_row : pipe_read_row;
    assign ctx_write_enable = walk_select ? walk_write_enable : pipe_write_enable;
    assign ctx_write_row = walk_select ? walk_write_row : pipe_write_row;
    assign ctx_write_data0 = walk_select ? walk_write_data0 : pipe_write_data;
    assign ctx_write_data1 = walk_select ? walk_write_data1 : pipe_write_data;
    assign ctx_read_data0 = {rf_read_data[1], rf_read_data[0]};
    assign ctx_read_data1 = {rf_read_data[3], rf_read_data[2]};

    for (genvar m = 0; m < 4; m++) begin : g_context
        pbc_sram_2p_128x64 u_sram (
            .clk               (clk),
            .rst_n             (reset_n),
            .scan_mode         (scan_mode),
            .scan_enable       (scan_enable),
            .bist_select       (bist_select),
            .read_enable       (ctx_read_enable[m / 2]),
            .read_row          (ctx_read_row),
            .read_data         (rf_read_data[m]),
            .write_enable      (ctx_write_enable[m / 2]),
            .write_row         (ctx_write_row),
            .write_data        ((m / 2) == 0 ? ctx_write_data0[64 * (m % 2) +: 64] : ctx_write_data1[64 * (m % 2) +: 64]),
            .bist_read_enable  (bist_rf_read_enable),
            .bist_read_row     (bist_rf_read_row),
            .bist_write_enable (bist_rf_write_enable),
            .bist_write_row    (bist_rf_write_row),
            .bist_write_data   (bist_rf_write_data)
        );
    end

    // HEAD MEMORY PORT
    assign head_enable = walk_select ? walk_head_enable : link_head_enable;
    assign head_write = walk_select ? walk_head_write : link_head_write;
    assign head_row = walk_select ? walk_head_row : link_head_row;
    assign head_write_data = walk_select ? walk_head_write_data : link_head_write_data;

    pbc_sram_1p_256x64 u_head_sram (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_mode       (scan_mode),
        .scan_enable     (scan_enable),
        .bist_select     (bist_select),
        .enable          (head_enable),
        .write           (head_write),
        .row             (head_row),
        .write_data      (head_write_data),
        .read_data       (head_read_data),
        .bist_enable     (bist_head_enable),
        .bist_write      (bist_head_write),
        .bist_row        (bist_head_row),
        .bist_write_data (bist_head_write_data)
    );

    // Checks start after a reset of eight cycles
    logic checks_armed;

    pbc_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (reset_n),
        .armed (checks_armed)
    );

    // ASSERTIONS
    // Four cycles of history, kept for the latency check only
    always_ff @(posedge clk) begin
        checked_direct <= reset_n ? {checked_direct[2:0], head_pop & head_direct} : 4'd0;
        checked_stall <= {checked_stall[1:0], stall};
        checked_entry <= {checked_entry[2:0], {head_tile, head_patch}};
    end

    // An entry that bypasses the empty queue and meets no stall writes its context on
    // the fifth edge after it was taken in: slice ingress at edge 5, write at edge 10.
    always_ff @(posedge clk) begin
        if (checks_armed && reset_n && checked_direct[3] && checked_stall[2:0] == 3'd0 && !stall) begin
            a_latency: assert (ctx_write_enable[checked_entry[3][18]] && ctx_write_row == checked_entry[3][25:19]
                               && ctx_write_data0[107:90] == checked_entry[3][17:0]);
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && reset_n && walk_select) begin
            a_walk_quiet: assert (queue_empty && pipe_idle && link_idle);
        end
    end

    always_ff @(posedge clk) begin
        if (checks_armed && reset_n && bist_select) begin
            a_bist_quiet: assert (queue_empty && pipe_idle && !walk_select);
        end
    end

endmodule
