// Box walk: each cycle issues the next tiles in raster order, one per slice lane.
module pbc_distributor (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         head_valid,
    input  logic [61:0]  head_record,
    output logic         take,
    output logic         walk_more,         // walk continues after this edge
    output logic         walk_long,         // walk continues after the next edge

    input  logic [7:0]   credit_return,     // credit reaching the counter this edge
    input  logic [7:0]   credit_ahead,      // credit reaching it on the next edge

    output logic [7:0]   lane_valid,
    output logic [47:0]  lane_row,          // y of each lane's tile
    output logic [23:0]  lane_column,       // x >> 3 of each lane's tile
    output logic [37:0]  lane_fields,       // count, first, patch, common to all lanes

    output logic         idle
);

    function automatic logic [7:0] thermo(input logic [3:0] length);
        logic [7:0] mask;
        for (int t = 0; t < 8; t++) begin
            mask[t] = (4'(t) < length);
        end
        return mask;
    endfunction

    // Rows that fit after a partial first row of a narrow box (width below 8),
    // starting d tiles into a row of w tiles: full rows k, then p tiles of row k + 1.
    function automatic logic [5:0] narrow_plan(input logic [2:0] d, input logic [2:0] w);
        logic [7:0] used;
        logic [7:0] row_mask;
        logic [2:0] start;
        logic [2:0] full_rows;
        logic [2:0] partial;
        logic       stop;
        logic       blocked;
        used = thermo({1'b0, w - d});
        full_rows = 3'd0;
        partial = 3'd0;
        stop = 1'b0;
        for (int i = 1; i < 8; i++) begin
            start = 3'(5 * i) - d;
            row_mask = 8'h00;
            for (int t = 0; t < 8; t++) begin
                if (4'(t) < {1'b0, w}) begin
                    row_mask[3'(start + 3'(t))] = 1'b1;
                end
            end
            if (!stop) begin
                if ((row_mask & used) == 8'h00) begin
                    used = used | row_mask;
                    full_rows = 3'(i);
                end else begin
                    blocked = 1'b0;
                    for (int t = 0; t < 7; t++) begin
                        if (!blocked && 4'(t) < {1'b0, w} && !used[3'(start + 3'(t))]) begin
                            partial = partial + 3'd1;
                        end else begin
                            blocked = 1'b1;
                        end
                    end
                    stop = 1'b1;
                end
            end
        end
        return {full_rows, partial};
    endfunction

    // Rows used by a narrow box's walk in this cycle and the next, as a
    // table of the same inputs as narrow_plan, so the look-ahead does not
    // chain two plans.
    function automatic logic [63:0][3:0] span_table();
        logic [63:0][3:0] spans;
        logic [5:0]       first;
        logic [2:0]       second_rows;
        for (int d = 0; d < 8; d++) begin
            for (int w = 0; w < 8; w++) begin
                first = narrow_plan(3'(d), 3'(w));
                second_rows = 3'(narrow_plan(first[2:0], 3'(w)) >> 3);
                spans[8 * d + w] = {1'b0, first[5:3]} + {1'b0, second_rows} + 4'd1;
            end
        end
        return spans;
    endfunction

    localparam logic [63:0][3:0] NARROW_SPAN = span_table();

    // WALK STATE
    logic        walk_busy;
    logic [5:0]  walk_cx;
    logic [5:0]  walk_cy;
    logic [5:0]  walk_x0;
    logic [6:0]  walk_remaining;    // tiles left in the current row
    logic [6:0]  walk_width;
    logic        walk_wide;         // width of 8 or more
    logic [2:0]  walk_offset;       // (cx - x0) mod 8
    logic [5:0]  walk_rows;         // rows below the current one
    logic [2:0]  walk_slice;        // slice of the current tile
    logic [37:0] walk_fields;

    // current step, from the walk or from a fresh record
    logic [5:0]  head_x0;
    logic [5:0]  head_y0;
    logic [5:0]  head_x1;
    logic [5:0]  head_y1;
    logic [5:0]  head_dx;

    logic [5:0]  cur_cx;
    logic [5:0]  cur_cy;
    logic [5:0]  cur_x0;
    logic [6:0]  cur_remaining;
    logic [6:0]  cur_width;
    logic        cur_wide;
    logic [2:0]  cur_offset;
    logic [5:0]  cur_rows;
    logic [2:0]  cur_slice;
    logic [37:0] cur_fields;

    assign head_x0 = head_record[43:38];
    assign head_y0 = head_record[49:44];
    assign head_x1 = head_record[55:50];
    assign head_y1 = head_record[61:56];
    assign head_dx = head_x1 - head_x0;

    always_comb begin
        if (walk_busy) begin
            cur_cx = walk_cx;
            cur_cy = walk_cy;
            cur_x0 = walk_x0;
            cur_remaining = walk_remaining;
            cur_width = walk_width;
            cur_wide = walk_wide;
            cur_offset = walk_offset;
            cur_rows = walk_rows;
            cur_slice = walk_slice;
            cur_fields = walk_fields;
        end else begin
            cur_cx = head_x0;
            cur_cy = head_y0;
            cur_x0 = head_x0;
            cur_remaining = {1'b0, head_dx} + 7'd1;
            cur_width = {1'b0, head_dx} + 7'd1;
            cur_wide = head_dx >= 6'd7;
            cur_offset = 3'd0;
            cur_rows = head_y1 - head_y0;
            cur_slice = head_x0[2:0] + {head_y0[0], 2'b00} + head_y0[2:0];
            cur_fields = head_record[37:0];
        end
    end

    // PLAN OF THIS CYCLE
    logic        remaining_ge8;
    logic        remaining_gt8;
    logic [5:0]  narrow;
    logic [2:0]  wide_start;
    logic [2:0]  wide_partial;
    logic [2:0]  full_rows;
    logic [2:0]  partial;
    logic [7:0][7:0] mask;
    logic        more;

    assign remaining_ge8 = |cur_remaining[6:3];
    assign remaining_gt8 = remaining_ge8 & (cur_remaining != 7'd8);
    assign narrow = narrow_plan(cur_offset, cur_width[2:0]);

    // A wide row's tail is followed by the next row's head up to slot 0
    assign wide_start = 3'd5 - cur_offset;
    assign wide_partial = (wide_start >= cur_remaining[2:0]) ? 3'd0 - wide_start : 3'd0;

    always_comb begin
        if (remaining_ge8) begin
            full_rows = 3'd0;
            partial = 3'd0;
        end else if (cur_wide) begin
            full_rows = 3'd0;
            partial = wide_partial;
        end else begin
            full_rows = narrow[5:3];
            partial = narrow[2:0];
        end
    end

    always_comb begin
        mask[0] = remaining_ge8 ? 8'hFF : thermo({1'b0, cur_remaining[2:0]});
        for (int i = 1; i < 8; i++) begin
            if (remaining_ge8 || 6'(i) > cur_rows) begin
                mask[i] = 8'h00;
            end else if (3'(i) <= full_rows) begin
                mask[i] = thermo({1'b0, cur_width[2:0]});
            end else if (3'(i) == full_rows + 3'd1) begin
                mask[i] = thermo({1'b0, partial});
            end else begin
                mask[i] = 8'h00;
            end
        end
    end

    assign more = remaining_gt8 | (cur_rows > {3'b000, full_rows});

    // PLAN OF THE NEXT CYCLE
    // Only whether it is the last, so patch_ready can rise one edge before
    // the walk ends and the next patch starts its walk without waiting.
    // Set only when this cycle's plan has more too. A fresh record starts
    // at offset 0 with its whole first row left, which keeps its cone short.
    logic [3:0]  walk_span;
    logic [3:0]  head_span;
    logic [5:0]  head_dy;
    logic [2:0]  walk_start;
    logic [2:0]  walk_partial;
    logic        walk_next;
    logic        head_next;
    logic        more_next;

    assign walk_span = NARROW_SPAN[{walk_offset, walk_width[2:0]}];
    assign walk_start = 3'd5 - walk_offset;
    assign walk_partial = (walk_remaining[6:3] != 4'd0 || walk_start < walk_remaining[2:0]) ? 3'd0 : 3'd0 - walk_start;

    always_comb begin
        if (!walk_wide) begin
            walk_next = walk_rows > {2'b00, walk_span};
        end else if (walk_remaining > 7'd8) begin
            walk_next = (walk_remaining > 7'd16) | (walk_rows != 6'd0);
        end else begin
            walk_next = (walk_rows > 6'd1) | ((walk_rows != 6'd0) & ((walk_width - {4'b0000, walk_partial}) > 7'd8));
        end
    end

    assign head_span = NARROW_SPAN[{3'd0, head_dx[2:0] + 3'd1}];
    assign head_dy = head_y1 - head_y0;

    always_comb begin
        if (head_dx < 6'd7) begin
            head_next = head_dy > {2'b00, head_span};
        end else if (head_dx >= 6'd8) begin
            head_next = (head_dx >= 6'd16) | (head_dy != 6'd0);
        end else begin
            head_next = head_dy > 6'd1;
        end
    end

    assign more_next = walk_busy ? walk_next : head_next;

    // CREDITS
    // The counters are a packed vector. As an unpacked array, synthesis took
    // them for a memory and merged the eight lanes into two 16-bit words, so
    // no netlist register kept the name of a lane's credit bit.
    logic [7:0][3:0] credit;        // 0 to 8 credits a lane
    logic [7:0] lane_ok;
    logic       plan_valid;
    logic       allow;
    logic       advance;

    // A new plan reaches the lanes two edges from now; count the plan ahead
    // of it as using every lane and both return stages as arrived.
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            lane_ok[s] = ({1'b0, credit[s]} + {4'd0, credit_return[s]} + {4'd0, credit_ahead[s]})
                         > {4'd0, plan_valid};
        end
    end

    assign allow = &lane_ok;
    assign advance = allow & (walk_busy | head_valid);
    assign take = advance & ~walk_busy;
    assign walk_more = advance ? more : walk_busy;
    assign walk_long = advance ? more_next : walk_busy;

    // WALK UPDATE
    logic [2:0] next_rows;          // rows finished in this cycle, mod 8

    assign next_rows = full_rows + 3'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_busy <= 1'b0;
        end else if (advance) begin
            walk_busy <= more;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            walk_x0 <= cur_x0;
            walk_width <= cur_width;
            walk_wide <= cur_wide;
            walk_fields <= cur_fields;
            if (remaining_gt8) begin
                walk_cx <= cur_cx + 6'd8;
                walk_cy <= cur_cy;
                walk_remaining <= cur_remaining - 7'd8;
                walk_offset <= cur_offset;
                walk_rows <= cur_rows;
                walk_slice <= cur_slice;
            end else begin
                walk_cx <= cur_x0 + {3'b000, partial};
                walk_cy <= cur_cy + {3'b000, full_rows} + 6'd1;
                walk_remaining <= cur_width - {4'b0000, partial};
                walk_offset <= partial;
                walk_rows <= cur_rows - {3'b000, full_rows} - 6'd1;
                walk_slice <= cur_slice - cur_offset + {next_rows[0], 2'b00} + next_rows + partial;
            end
        end
    end

    // PLAN REGISTER
    logic [5:0]  plan_cx;
    logic [5:0]  plan_cy;
    logic [5:0]  plan_x0;
    logic [2:0]  plan_slice;
    logic [2:0]  plan_skew;         // (offset - slice) mod 8
    logic [7:0][7:0] plan_mask;
    logic [37:0] plan_fields;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            plan_valid <= 1'b0;
        end else begin
            plan_valid <= advance;
        end
    end

    always_ff @(posedge clk) begin
        plan_cx <= cur_cx;
        plan_cy <= cur_cy;
        plan_x0 <= cur_x0;
        plan_slice <= cur_slice;
        plan_skew <= cur_offset - cur_slice;
        plan_mask <= mask;
        plan_fields <= cur_fields;
    end

    // LANE SELECT
    // Lane s takes slot (s - slice) of the first row, or position
    // (s - 5i + skew) mod 8 of row i; the masks make at most one of them hit.
    logic [7:0]  hit_any;
    logic [5:0]  next_row [8];
    logic [2:0]  next_column [8];

    always_comb begin
        for (int s = 0; s < 8; s++) begin
            logic [2:0] first_slot;
            logic [2:0] position;
            logic [2:0] row_select;
            logic [2:0] column_select;
            logic       first_hit;
            logic       row_hit;
            logic [5:0] base;
            logic [2:0] offset;
            logic       carry;
            logic [7:0] row_mask;
            first_slot = 3'(s) - plan_slice;
            row_mask = plan_mask[0];
            first_hit = row_mask[first_slot];
            row_hit = 1'b0;
            row_select = 3'd0;
            column_select = 3'd0;
            for (int i = 1; i < 8; i++) begin
                position = 3'(s) - 3'(5 * i) + plan_skew;
                row_mask = plan_mask[i];
                if (row_mask[position]) begin
                    row_hit = 1'b1;
                    row_select = row_select | 3'(i);
                    column_select = column_select | position;
                end
            end
            base = first_hit ? plan_cx : plan_x0;
            offset = first_hit ? first_slot : column_select;
            carry = ({1'b0, base[2:0]} + {1'b0, offset}) >= 4'd8;
            hit_any[s] = first_hit | row_hit;
            next_row[s] = plan_cy + {3'b000, row_select};
            next_column[s] = base[5:3] + {2'b00, carry};
        end
    end

    // LANE REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 8'h00;
        end else begin
            lane_valid <= hit_any & {8{plan_valid}};
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            lane_row[6 * s +: 6] <= next_row[s];
            lane_column[3 * s +: 3] <= next_column[s];
        end
        lane_fields <= plan_fields;
    end

    // CREDIT COUNTERS
    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            if (!rst_n) begin
                credit[s] <= 4'd8;
            end else begin
                credit[s] <= credit[s] - {3'b000, hit_any[s] & plan_valid} + {3'b000, credit_return[s]};
            end
        end
    end

    // Registered, so it reaches the frame control a cycle late
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= ~head_valid & ~walk_busy & ~plan_valid & ~|lane_valid;
        end
    end

    // ASSERTIONS
    logic        single_walk;
    logic [12:0] box_tiles;
    logic        more_expected;

    always_ff @(posedge clk) begin
        single_walk <= take & ~more;
        box_tiles <= 13'(cur_width) * 13'(cur_rows + 6'd1);
        if (advance) begin
            more_expected <= more_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            // A one-cycle walk issues every tile of its box at once
            if (plan_valid && single_walk) begin
                a_one_cycle_box: assert (13'($countones(hit_any)) == box_tiles);
            end
            // The look-ahead of the cycle before matches this cycle's plan
            if (advance && walk_busy) begin
                a_next_plan: assert (more == more_expected);
            end
            if (advance) begin
                a_next_within: assert (more || !more_next);
            end
            for (int s = 0; s < 8; s++) begin
                a_credit_range: assert (credit[s] <= 4'd8);
            end
        end
    end

endmodule
