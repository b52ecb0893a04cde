// Graupel-PBC top: distributor, lanes, allocator, crossbar, AXI, APB, TAP and eight slices.
module graupel_pbc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         tck,
    input  logic         trst_n,

    // TAP
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,

    // SCAN
    input  logic         scan_mode,
    input  logic         scan_enable,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // PATCH INPUT
    input  logic         patch_valid,
    output logic         patch_ready,
    input  logic [127:0] patch_data,

    // AXI WRITE, ONE PORT PER BANK
    output logic         axi0_awvalid,
    input  logic         axi0_awready,
    output logic [31:0]  axi0_awaddr,
    output logic         axi0_wvalid,
    input  logic         axi0_wready,
    output logic [63:0]  axi0_wdata,
    input  logic         axi0_bvalid,
    output logic         axi0_bready,
    input  logic [1:0]   axi0_bresp,

    output logic         axi1_awvalid,
    input  logic         axi1_awready,
    output logic [31:0]  axi1_awaddr,
    output logic         axi1_wvalid,
    input  logic         axi1_wready,
    output logic [63:0]  axi1_wdata,
    input  logic         axi1_bvalid,
    output logic         axi1_bready,
    input  logic [1:0]   axi1_bresp,

    output logic         axi2_awvalid,
    input  logic         axi2_awready,
    output logic [31:0]  axi2_awaddr,
    output logic         axi2_wvalid,
    input  logic         axi2_wready,
    output logic [63:0]  axi2_wdata,
    input  logic         axi2_bvalid,
    output logic         axi2_bready,
    input  logic [1:0]   axi2_bresp,

    output logic         axi3_awvalid,
    input  logic         axi3_awready,
    output logic [31:0]  axi3_awaddr,
    output logic         axi3_wvalid,
    input  logic         axi3_wready,
    output logic [63:0]  axi3_wdata,
    input  logic         axi3_bvalid,
    output logic         axi3_bready,
    input  logic [1:0]   axi3_bresp,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         apb_irq
);

    // RESETS
    logic rst_sync_n;
    logic apb_rst_n;
    logic tap_rst_n;
    logic core_rst_n;
    logic presetn_clk;
    logic power_on_reset;

    pbc_reset_sync u_reset_core (
        .clk       (clk),
        .scan_mode (scan_mode),
        .rst_n_in  (rst_n),
        .rst_n_out (rst_sync_n)
    );

    pbc_reset_sync u_reset_apb (
        .clk       (pclk),
        .scan_mode (scan_mode),
        .rst_n_in  (presetn),
        .rst_n_out (apb_rst_n)
    );

    pbc_reset_sync u_reset_tap (
        .clk       (tck),
        .scan_mode (scan_mode),
        .rst_n_in  (trst_n),
        .rst_n_out (tap_rst_n)
    );

    // A power-on reset is rst_n and presetn asserted together
    pbc_sync u_sync_presetn (
        .clk      (clk),
        .async_in (presetn),
        .sync_out (presetn_clk)
    );

    always_ff @(posedge clk) begin
        power_on_reset <= ~rst_sync_n & ~presetn_clk;
    end

    // CORE CONTROL
    logic         config_request;
    logic         config_acknowledge;
    logic [71:0]  config_data;
    logic         distributor_idle;
    logic [7:0]   slice_busy;
    logic [7:0]   slice_mbist_done;
    logic [39:0]  slice_mbist_fail;
    logic         xbar_idle;
    logic [3:0]   axi_idle;
    logic         overflow;
    logic [17:0]  blocks_used;
    logic         accept_open;
    logic [2:0]   lane_control;
    logic         alloc_start;
    logic [17:0]  limit;
    logic         limit_update;
    logic [6:0]   tiles_x;
    logic [25:0]  buffer_base;
    logic [17:0]  dir_base;
    logic         table_step;
    logic [2:0]   table_index;
    logic [63:0]  row_base;
    logic         bist_request;
    logic         bist_run_start;
    logic         bist_run_end;
    logic [2:0]   status_phase;
    logic         flush_done_request;
    logic         flush_done_acknowledge;
    logic         overflow_request;
    logic         overflow_acknowledge;
    logic         cmd_error_request;
    logic         cmd_error_acknowledge;
    logic         blocks_request;
    logic         blocks_acknowledge;
    logic [17:0]  blocks_hold;

    pbc_core_ctl u_core_ctl (
        .clk                    (clk),
        .rst_sync_n             (rst_sync_n),
        .power_on_reset         (power_on_reset),
        .scan_mode              (scan_mode),
        .scan_enable            (scan_enable),
        .core_rst_n             (core_rst_n),
        .config_request         (config_request),
        .config_acknowledge     (config_acknowledge),
        .config_data            (config_data),
        .distributor_idle       (distributor_idle),
        .slice_busy             (slice_busy),
        .slice_mbist_done       (slice_mbist_done),
        .xbar_idle              (xbar_idle),
        .axi_idle               (axi_idle),
        .overflow               (overflow),
        .blocks_used            (blocks_used),
        .accept_open            (accept_open),
        .lane_control           (lane_control),
        .alloc_start            (alloc_start),
        .limit                  (limit),
        .limit_update           (limit_update),
        .tiles_x                (tiles_x),
        .buffer_base            (buffer_base),
        .dir_base               (dir_base),
        .table_step             (table_step),
        .table_index            (table_index),
        .row_base               (row_base),
        .bist_request           (bist_request),
        .bist_run_start         (bist_run_start),
        .bist_run_end           (bist_run_end),
        .status_phase           (status_phase),
        .flush_done_request     (flush_done_request),
        .flush_done_acknowledge (flush_done_acknowledge),
        .overflow_request       (overflow_request),
        .overflow_acknowledge   (overflow_acknowledge),
        .cmd_error_request      (cmd_error_request),
        .cmd_error_acknowledge  (cmd_error_acknowledge),
        .blocks_request         (blocks_request),
        .blocks_acknowledge     (blocks_acknowledge),
        .blocks_hold            (blocks_hold)
    );

    // PATCH INPUT AND DISTRIBUTOR
    logic         head_valid;
    logic [61:0]  head_record;
    logic         take;
    logic         walk_more;
    logic         walk_long;
    logic [7:0]   credit_return;
    logic [7:0]   credit_ahead;
    logic [7:0]   lane_valid;
    logic [47:0]  lane_row;
    logic [23:0]  lane_column;
    logic [37:0]  lane_fields;

    pbc_patch_in u_patch_in (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .patch_valid (patch_valid),
        .patch_ready (patch_ready),
        .patch_data  (patch_data),
        .accept_open (accept_open),
        .walk_more   (walk_more),
        .walk_long   (walk_long),
        .take        (take),
        .head_valid  (head_valid),
        .head_record (head_record)
    );

    pbc_distributor u_distributor (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .head_valid    (head_valid),
        .head_record   (head_record),
        .take          (take),
        .walk_more     (walk_more),
        .walk_long     (walk_long),
        .credit_return (credit_return),
        .credit_ahead  (credit_ahead),
        .lane_valid    (lane_valid),
        .lane_row      (lane_row),
        .lane_column   (lane_column),
        .lane_fields   (lane_fields),
        .idle          (distributor_idle)
    );

    // ALLOCATOR
    logic [7:0]   alloc_request;
    logic [7:0]   alloc_grant;
    logic [143:0] alloc_block;

    pbc_allocator u_allocator (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .request      (alloc_request),
        .frame_start  (alloc_start),
        .limit        (limit),
        .limit_update (limit_update),
        .grant        (alloc_grant),
        .grant_block  (alloc_block),
        .overflow     (overflow),
        .blocks_used  (blocks_used)
    );

    // WORD CROSSBAR
    logic [7:0]   word_req;
    logic [15:0]  word_req_bank;
    logic [7:0]   word_grant;
    logic [15:0]  word_grant_bank;
    logic [7:0]   word_valid;
    logic [231:0] word_addr;
    logic [511:0] word_data;
    logic [3:0]   bank_valid;
    logic [115:0] bank_addr;
    logic [255:0] bank_data;
    logic [3:0]   bank_pop;

    pbc_word_xbar u_word_xbar (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_enable     (scan_enable),
        .word_req        (word_req),
        .word_req_bank   (word_req_bank),
        .word_grant      (word_grant),
        .word_grant_bank (word_grant_bank),
        .word_valid      (word_valid),
        .word_addr       (word_addr),
        .word_data       (word_data),
        .head_valid      (bank_valid),
        .head_addr       (bank_addr),
        .head_data       (bank_data),
        .pop             (bank_pop),
        .idle            (xbar_idle)
    );

    // SHARED FIRST LANE STAGE
    // Patch fields and frame pulses are the same for every lane, so one
    // register in the middle of the spine serves all eight.
    logic [37:0] stage_fields;
    logic [2:0]  stage_control;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            stage_control <= 3'b000;
        end else begin
            stage_control <= lane_control;
        end
        stage_fields <= lane_fields;
    end

    // SLICES
    logic [7:0] slice_entry_valid;
    logic [17:0] slice_entry_patch [8];

    for (genvar s = 0; s < 8; s++) begin : g_slice
        logic        entry_valid;
        logic [7:0]  entry_tile;
        logic [17:0] entry_patch;
        logic [9:0]  entry_first;
        logic [9:0]  entry_count;
        logic [2:0]  entry_start;
        logic        entry_credit;
        logic        frame_clear;
        logic        frame_flush;
        logic        mbist_start;
        logic        slice_rst_n;
        logic        grant;
        logic [17:0] block;
        logic        slice_word_grant;
        logic [1:0]  slice_word_grant_bank;
        logic        request;
        logic        slice_word_req;
        logic [1:0]  slice_word_req_bank;
        logic        slice_word_valid;
        logic [28:0] slice_word_addr;
        logic [63:0] slice_word_data;
        logic        frame_busy;
        logic        mbist_done;
        logic [4:0]  mbist_fail;

        pbc_lane_stage #(
            .SLICE (3'(s))
        ) u_lane (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .scan_enable   (scan_enable),
            .in_valid      (lane_valid[s]),
            .in_row        (lane_row[6 * s +: 6]),
            .in_column     (lane_column[3 * s +: 3]),
            .stage_fields  (stage_fields),
            .stage_control (stage_control),
            .table_step    (table_step),
            .table_index   (table_index),
            .tiles_x       (tiles_x),
            .row_base      (row_base),
            .entry_valid   (entry_valid),
            .entry_tile    (entry_tile),
            .entry_patch   (entry_patch),
            .entry_first   (entry_first),
            .entry_count   (entry_count),
            .entry_start   (entry_start),
            .frame_clear   (frame_clear),
            .frame_flush   (frame_flush),
            .mbist_start   (mbist_start),
            .entry_credit  (entry_credit),
            .credit_ahead  (credit_ahead[s]),
            .credit_return (credit_return[s])
        );

        pbc_slice_port u_port (
            .clk                (clk),
            .rst_n              (core_rst_n),
            .scan_enable        (scan_enable),
            .grant_in           (alloc_grant[s]),
            .block_in           (alloc_block[18 * s +: 18]),
            .word_grant_in      (word_grant[s]),
            .word_grant_bank_in (word_grant_bank[2 * s +: 2]),
            .slice_rst_n        (slice_rst_n),
            .alloc_grant        (grant),
            .alloc_block        (block),
            .word_grant         (slice_word_grant),
            .word_grant_bank    (slice_word_grant_bank),
            .alloc_req          (request),
            .word_req           (slice_word_req),
            .word_req_bank      (slice_word_req_bank),
            .word_valid         (slice_word_valid),
            .word_addr          (slice_word_addr),
            .word_data          (slice_word_data),
            .frame_busy         (frame_busy),
            .mbist_done         (mbist_done),
            .mbist_fail         (mbist_fail),
            .request_out        (alloc_request[s]),
            .word_req_out       (word_req[s]),
            .word_req_bank_out  (word_req_bank[2 * s +: 2]),
            .word_valid_out     (word_valid[s]),
            .word_addr_out      (word_addr[29 * s +: 29]),
            .word_data_out      (word_data[64 * s +: 64]),
            .busy_out           (slice_busy[s]),
            .mbist_done_out     (slice_mbist_done[s]),
            .mbist_fail_out     (slice_mbist_fail[5 * s +: 5])
        );

        pbc_slice u_slice (
            .clk             (clk),
            .rst_n           (slice_rst_n),
            .scan_mode       (scan_mode),
            .scan_enable     (scan_enable),
            .scan_in         (scan_in[2 * s +: 2]),
            .scan_out        (scan_out[2 * s +: 2]),
            .cfg_buffer_base (buffer_base),
            .cfg_dir_base    ({dir_base, 3'(s)}),
            .entry_valid     (entry_valid),
            .entry_tile      (entry_tile),
            .entry_patch     (entry_patch),
            .entry_first     (entry_first),
            .entry_count     (entry_count),
            .entry_start     (entry_start),
            .entry_credit    (entry_credit),
            .alloc_req       (request),
            .alloc_grant     (grant),
            .alloc_block     (block),
            .word_req        (slice_word_req),
            .word_req_bank   (slice_word_req_bank),
            .word_grant      (slice_word_grant),
            .word_grant_bank (slice_word_grant_bank),
            .word_valid      (slice_word_valid),
            .word_addr       (slice_word_addr),
            .word_data       (slice_word_data),
            .frame_clear     (frame_clear),
            .frame_flush     (frame_flush),
            .frame_busy      (frame_busy),
            .mbist_start     (mbist_start),
            .mbist_done      (mbist_done),
            .mbist_fail      (mbist_fail)
        );

        assign slice_entry_valid[s] = entry_valid;
        assign slice_entry_patch[s] = entry_patch;
    end

    // AXI MASTERS
    logic [3:0]   awvalid;
    logic [3:0]   awready;
    logic [127:0] awaddr;
    logic [3:0]   wvalid;
    logic [3:0]   wready;
    logic [255:0] wdata;
    logic [3:0]   bvalid;
    logic [3:0]   bready;
    logic [7:0]   bresp;
    logic [3:0]   axi_error_request;
    logic [3:0]   axi_error_acknowledge;

    for (genvar b = 0; b < 4; b++) begin : g_axi
        pbc_axi_wr #(
            .BANK (2'(b))
        ) u_axi (
            .clk               (clk),
            .power_on_reset    (power_on_reset),
            .rst_n             (core_rst_n),
            .head_valid        (bank_valid[b]),
            .head_addr         (bank_addr[29 * b +: 29]),
            .head_data         (bank_data[64 * b +: 64]),
            .pop               (bank_pop[b]),
            .awvalid           (awvalid[b]),
            .awready           (awready[b]),
            .awaddr            (awaddr[32 * b +: 32]),
            .wvalid            (wvalid[b]),
            .wready            (wready[b]),
            .wdata             (wdata[64 * b +: 64]),
            .bvalid            (bvalid[b]),
            .bready            (bready[b]),
            .bresp             (bresp[2 * b +: 2]),
            .idle              (axi_idle[b]),
            .error_request     (axi_error_request[b]),
            .error_acknowledge (axi_error_acknowledge[b])
        );
    end

    assign axi0_awvalid = awvalid[0];
    assign axi0_awaddr = awaddr[31:0];
    assign axi0_wvalid = wvalid[0];
    assign axi0_wdata = wdata[63:0];
    assign axi0_bready = bready[0];
    assign axi1_awvalid = awvalid[1];
    assign axi1_awaddr = awaddr[63:32];
    assign axi1_wvalid = wvalid[1];
    assign axi1_wdata = wdata[127:64];
    assign axi1_bready = bready[1];
    assign axi2_awvalid = awvalid[2];
    assign axi2_awaddr = awaddr[95:64];
    assign axi2_wvalid = wvalid[2];
    assign axi2_wdata = wdata[191:128];
    assign axi2_bready = bready[2];
    assign axi3_awvalid = awvalid[3];
    assign axi3_awaddr = awaddr[127:96];
    assign axi3_wvalid = wvalid[3];
    assign axi3_wdata = wdata[255:192];
    assign axi3_bready = bready[3];

    assign awready = {axi3_awready, axi2_awready, axi1_awready, axi0_awready};
    assign wready = {axi3_wready, axi2_wready, axi1_wready, axi0_wready};
    assign bvalid = {axi3_bvalid, axi2_bvalid, axi1_bvalid, axi0_bvalid};
    assign bresp = {axi3_bresp, axi2_bresp, axi1_bresp, axi0_bresp};

    // APB REGISTERS
    pbc_apb_regs u_apb_regs (
        .pclk                   (pclk),
        .rst_n                  (apb_rst_n),
        .scan_enable            (scan_enable),
        .apb_psel               (apb_psel),
        .apb_penable            (apb_penable),
        .apb_pwrite             (apb_pwrite),
        .apb_paddr              (apb_paddr),
        .apb_pwdata             (apb_pwdata),
        .apb_prdata             (apb_prdata),
        .apb_pready             (apb_pready),
        .apb_pslverr            (apb_pslverr),
        .apb_irq                (apb_irq),
        .config_request         (config_request),
        .config_acknowledge     (config_acknowledge),
        .config_data            (config_data),
        .core_status_phase      (status_phase),
        .flush_done_request     (flush_done_request),
        .flush_done_acknowledge (flush_done_acknowledge),
        .overflow_request       (overflow_request),
        .overflow_acknowledge   (overflow_acknowledge),
        .cmd_error_request      (cmd_error_request),
        .cmd_error_acknowledge  (cmd_error_acknowledge),
        .axi_error_request      (axi_error_request),
        .axi_error_acknowledge  (axi_error_acknowledge),
        .blocks_request         (blocks_request),
        .blocks_acknowledge     (blocks_acknowledge),
        .blocks_hold            (blocks_hold)
    );

    // TAP AND BIST CONTROL
    logic [40:0] tap_status;
    logic        tap_start;

    pbc_tap u_tap (
        .tck          (tck),
        .rst_n        (tap_rst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .mbist_status (tap_status),
        .mbist_start  (tap_start)
    );

    pbc_mbist_ctl u_mbist_ctl (
        .tck            (tck),
        .tap_rst_n      (tap_rst_n),
        .tap_start      (tap_start),
        .tap_status     (tap_status),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .power_on_reset (power_on_reset),
        .run_request    (bist_request),
        .run_start      (bist_run_start),
        .run_end        (bist_run_end),
        .slice_fail     (slice_mbist_fail)
    );

    // ASSERTIONS
    // A patch that walks in one cycle, taken on edge 1, sits in the lane
    // register after edge 2 and at the slice inputs after edge 4, so the
    // slice ingress register takes it on edge 5.
    logic        single_plan;
    logic        single_lane;
    logic        single_stage;
    logic        single_slice;
    logic [7:0]  expect_stage;
    logic [7:0]  expect_slice;
    logic [17:0] patch_stage;
    logic [17:0] patch_slice;
    logic        accepted_free;
    logic [17:0] accepted_patch;
    // The checks start once a power-on reset has lasted eight cycles: from an
    // unknown start the synchronizers and the reset register can show a reset
    // for three cycles at most, and the state before a real one means nothing.
    logic        checks_armed;

    pbc_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (~power_on_reset),
        .armed (checks_armed)
    );

    always_ff @(posedge clk) begin
        single_plan <= take & ~walk_more;
        single_lane <= single_plan;
        single_stage <= single_lane;
        single_slice <= single_stage;
        expect_stage <= lane_valid;
        expect_slice <= expect_stage;
        patch_stage <= lane_fields[17:0];
        patch_slice <= patch_stage;
        accepted_free <= patch_valid & patch_ready & (~head_valid | take);
        accepted_patch <= patch_data[17:0];
        if (checks_armed && core_rst_n) begin
            a_accept_to_head: assert (!accepted_free || (head_valid && head_record[17:0] == accepted_patch));
            if (single_slice) begin
                a_patch_at_slices: assert (slice_entry_valid == expect_slice);
                for (int s = 0; s < 8; s++) begin
                    a_patch_index: assert (!expect_slice[s] || slice_entry_patch[s] == patch_slice);
                end
            end
        end
    end

endmodule
