// Two spine stages of one slice lane: local tile index, then the slice boundary.
module pbc_lane_stage #(
    parameter logic [2:0] SLICE = 3'd0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    input  logic        in_valid,
    input  logic [5:0]  in_row,
    input  logic [2:0]  in_column,      // x >> 3
    input  logic [37:0] stage_fields,   // count, first, patch, after the shared first stage
    input  logic [2:0]  stage_control,  // mbist_start, frame_flush, frame_clear, likewise

    input  logic        table_step,
    input  logic [2:0]  table_index,
    input  logic [6:0]  tiles_x,
    input  logic [63:0] row_base,       // g * tiles_x for each eight-row group

    output logic        entry_valid,
    output logic [7:0]  entry_tile,
    output logic [17:0] entry_patch,
    output logic [9:0]  entry_first,
    output logic [9:0]  entry_count,
    output logic [2:0]  entry_start,
    output logic        frame_clear,
    output logic        frame_flush,
    output logic        mbist_start,

    input  logic        entry_credit,
    output logic        credit_ahead,
    output logic        credit_return
);

    // PREFIX TABLE
    // Filled in eight steps after each configuration load, entry j holding
    // the tiles of this slice in rows 0 to j - 1 of an eight-row group.
    logic        table_clk;
    logic [47:0] prefix_table;
    logic [5:0]  prefix_sum;
    logic [5:0]  step_value;
    logic [2:0]  row_slot;
    logic        extra_tile;

    pbc_clock_gate u_table_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (table_step),
        .test_enable (scan_enable),
        .gated_clk   (table_clk)
    );

    assign row_slot = SLICE - {table_index[0], 2'b00} - table_index;
    assign extra_tile = row_slot < tiles_x[2:0];
    assign step_value = (table_index == 3'd0) ? 6'd0 : prefix_sum;

    always_ff @(posedge table_clk) begin
        if (!rst_n) begin
            prefix_table <= '0;
            prefix_sum <= '0;
        end else begin
            prefix_table <= {step_value, prefix_table[47:6]};
            prefix_sum <= step_value + {2'b00, tiles_x[6:3]} + {5'd0, extra_tile};
        end
    end

    // STAGE 1: LOCAL INDEX
    logic [7:0]  group_base;
    logic [5:0]  row_prefix;
    logic [7:0]  local_tile;
    logic [2:0]  start_offset;

    assign group_base = row_base[8 * in_row[5:3] +: 8];
    assign row_prefix = prefix_table[6 * in_row[2:0] +: 6];
    assign local_tile = group_base + {2'b00, row_prefix} + {5'd0, in_column};

    // Start offset by row within the group and column group, so the eight tiles that a
    // slice owns in an aligned box eight tiles wide start at eight different bytes.
    assign start_offset = in_row[2:0] ^ in_column;

    logic        stage_valid;
    logic [7:0]  stage_tile;
    logic [2:0]  stage_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= in_valid;
        end
        stage_tile <= local_tile;
        stage_start <= start_offset;
    end

    // STAGE 2: SLICE BOUNDARY
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            frame_clear <= 1'b0;
            frame_flush <= 1'b0;
            mbist_start <= 1'b0;
        end else begin
            entry_valid <= stage_valid;
            frame_clear <= stage_control[0];
            frame_flush <= stage_control[1];
            mbist_start <= stage_control[2];
        end
        entry_tile <= stage_tile;
        entry_start <= stage_start;
        {entry_count, entry_first, entry_patch} <= stage_fields;
    end

    // CREDIT RETURN
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_ahead <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            credit_ahead <= entry_credit;
            credit_return <= credit_ahead;
        end
    end

endmodule
