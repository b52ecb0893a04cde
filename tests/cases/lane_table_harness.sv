// Lane stage of slice 1 and its mutant, fed by the core control's index tables.
module lane_table_harness (
    input logic         clk,
    input logic         rst_sync_n,
    input logic         config_request,
    input logic [71:0]  config_data,
    input logic         distributor_idle,
    input logic [7:0]   slice_busy,
    input logic [7:0]   slice_mbist_done,
    input logic         xbar_idle,
    input logic [3:0]   axi_idle,
    input logic         overflow,
    input logic [17:0]  blocks_used,
    input logic         bist_request,
    input logic         flush_done_acknowledge,
    input logic         overflow_acknowledge,
    input logic         cmd_error_acknowledge,
    input logic         blocks_acknowledge,
    input logic         in_valid,
    input logic [5:0]   in_row,
    input logic [2:0]   in_column,
    input logic [37:0]  stage_fields,
    input logic [2:0]   stage_control,
    input logic         entry_credit
);

    // CORE CONTROL, func mode
    logic        core_rst_n;
    logic [6:0]  tiles_x;
    logic        table_step;
    logic [2:0]  table_index;
    logic [63:0] row_base;

    pbc_core_ctl u_core_ctl (
        .clk                    (clk),
        .rst_sync_n             (rst_sync_n),
        .power_on_reset         (1'b0),
        .scan_mode              (1'b0),
        .scan_enable            (1'b0),
        .core_rst_n             (core_rst_n),
        .config_request         (config_request),
        .config_acknowledge     (),
        .config_data            (config_data),
        .distributor_idle       (distributor_idle),
        .slice_busy             (slice_busy),
        .slice_mbist_done       (slice_mbist_done),
        .xbar_idle              (xbar_idle),
        .axi_idle               (axi_idle),
        .overflow               (overflow),
        .blocks_used            (blocks_used),
        .accept_open            (),
        .lane_control           (),
        .alloc_start            (),
        .limit                  (),
        .limit_update           (),
        .tiles_x                (tiles_x),
        .buffer_base            (),
        .dir_base               (),
        .table_step             (table_step),
        .table_index            (table_index),
        .row_base               (row_base),
        .bist_request           (bist_request),
        .bist_run_start         (),
        .bist_run_end           (),
        .status_phase           (),
        .flush_done_request     (),
        .flush_done_acknowledge (flush_done_acknowledge),
        .overflow_request       (),
        .overflow_acknowledge   (overflow_acknowledge),
        .cmd_error_request      (),
        .cmd_error_acknowledge  (cmd_error_acknowledge),
        .blocks_request         (),
        .blocks_acknowledge     (blocks_acknowledge),
        .blocks_hold            ()
    );

    // LANE STAGES
    logic        gold_valid;
    logic [7:0]  gold_tile;
    logic [37:0] gold_fields;
    logic [2:0]  gold_control;
    logic [1:0]  gold_credit;
    logic        gate_valid;
    logic [7:0]  gate_tile;
    logic [37:0] gate_fields;
    logic [2:0]  gate_control;
    logic [1:0]  gate_credit;

    gold u_gold (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_enable   (1'b0),
        .in_valid      (in_valid),
        .in_row        (in_row),
        .in_column     (in_column),
        .stage_fields  (stage_fields),
        .stage_control (stage_control),
        .table_step    (table_step),
        .table_index   (table_index),
        .tiles_x       (tiles_x),
        .row_base      (row_base),
        .entry_valid   (gold_valid),
        .entry_tile    (gold_tile),
        .entry_patch   (gold_fields[17:0]),
        .entry_first   (gold_fields[27:18]),
        .entry_count   (gold_fields[37:28]),
        .frame_clear   (gold_control[0]),
        .frame_flush   (gold_control[1]),
        .mbist_start   (gold_control[2]),
        .entry_credit  (entry_credit),
        .credit_ahead  (gold_credit[0]),
        .credit_return (gold_credit[1])
    );

    gate u_gate (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_enable   (1'b0),
        .in_valid      (in_valid),
        .in_row        (in_row),
        .in_column     (in_column),
        .stage_fields  (stage_fields),
        .stage_control (stage_control),
        .table_step    (table_step),
        .table_index   (table_index),
        .tiles_x       (tiles_x),
        .row_base      (row_base),
        .entry_valid   (gate_valid),
        .entry_tile    (gate_tile),
        .entry_patch   (gate_fields[17:0]),
        .entry_first   (gate_fields[27:18]),
        .entry_count   (gate_fields[37:28]),
        .frame_clear   (gate_control[0]),
        .frame_flush   (gate_control[1]),
        .mbist_start   (gate_control[2]),
        .entry_credit  (entry_credit),
        .credit_ahead  (gate_credit[0]),
        .credit_return (gate_credit[1])
    );

    // RULES
    // TILES.X is 1 to 64, and the distributor issues no entry while the
    // tables fill (the frame opens only after the fill ends).
    logic legal = 1'b1;
    logic legal_now;

    assign legal_now = config_data[68:62] <= 7'd64 && !(in_valid && table_step);

    always @(posedge clk)
        legal <= legal & legal_now;

    // PORTS COMPARED, the tile only with a valid entry
    always @* begin
        if (legal && legal_now)
            assert (gold_valid == gate_valid && (!gold_valid || gold_tile == gate_tile)
                    && gold_fields == gate_fields && gold_control == gate_control
                    && gold_credit == gate_credit);
    end

endmodule
