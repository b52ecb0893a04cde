// Delta code of one entry against its tile's previous entry.
module pbc_vlc_encode (
    input  logic [17:0] patch,
    input  logic [9:0]  first,
    input  logic [9:0]  count,
    input  logic [17:0] prev_patch,
    input  logic [9:0]  prev_first,
    input  logic [9:0]  prev_count,
    input  logic        started,
    output logic [39:0] code,
    output logic [5:0]  code_length
);

    logic [17:0] step;                  // patch distance minus one
    logic [10:0] first_delta;
    logic [10:0] count_delta;
    logic        step_small;
    logic        step_tiny;
    logic        first_near;
    logic        count_near;
    logic        range_same;
    logic        use_c0;
    logic        use_c1;
    logic        use_c2;

    // DIFFERENCES
    assign step = patch + ~prev_patch;
    assign first_delta = {1'b0, first} - {1'b0, prev_first};
    assign count_delta = {1'b0, count} - {1'b0, prev_count};

    // CLASS CONDITIONS
    assign step_tiny = step[17:2] == 16'd0;
    assign step_small = step[17:6] == 12'd0;
    assign first_near = (first_delta[10:3] == 8'h00) | (first_delta[10:3] == 8'hFF);
    assign count_near = (count_delta[10:3] == 8'h00) | (count_delta[10:3] == 8'hFF);
    assign range_same = (first == prev_first) & (count == prev_count);

    assign use_c0 = started & step_tiny & range_same;
    assign use_c1 = started & step_small & first_near & count_near;
    assign use_c2 = started & step_small;

    // CODE SELECT
    always_comb begin
        if (use_c0) begin
            code = {36'd0, step[1:0], 2'd0};
            code_length = 6'd4;
        end else if (use_c1) begin
            code = {24'd0, count_delta[3:0], first_delta[3:0], step[5:0], 2'd1};
            code_length = 6'd16;
        end else if (use_c2) begin
            code = {12'd0, count, first, step[5:0], 2'd2};
            code_length = 6'd28;
        end else begin
            code = {count, first, patch, 2'd3};
            code_length = 6'd40;
        end
    end

endmodule
