// Delta code of one entry against its tile's previous entry.
module pbc_vlc_encode (
    // CHOICE, IN THE ENCODE STAGE
    input  logic [17:0] patch,
    input  logic [9:0]  first,
    input  logic [9:0]  count,
    input  logic [17:0] prev_patch,
    input  logic [9:0]  prev_first,
    input  logic [9:0]  prev_count,
    input  logic        started,
    output logic [1:0]  code_class,
    output logic [5:0]  code_length,
    output logic [5:0]  step,            // patch distance minus one, low bits
    output logic [3:0]  first_step,
    output logic [3:0]  count_step,

    // LAYOUT, IN THE PACK STAGE
    input  logic [1:0]  layout_class,
    input  logic [5:0]  layout_step,
    input  logic [3:0]  layout_first_step,
    input  logic [3:0]  layout_count_step,
    input  logic [17:0] layout_patch,
    input  logic [9:0]  layout_first,
    input  logic [9:0]  layout_count,
    output logic [39:0] code
);

    logic [17:0] distance;              // patch distance minus one
    logic [10:0] first_delta;
    logic [10:0] count_delta;
    logic        distance_tiny;
    logic        distance_small;
    logic        first_near;
    logic        count_near;
    logic        range_same;

    // DIFFERENCES
    assign distance = patch + ~prev_patch;
    assign first_delta = {1'b0, first} - {1'b0, prev_first};
    assign count_delta = {1'b0, count} - {1'b0, prev_count};

    // CLASS CONDITIONS
    assign distance_tiny = distance[17:2] == 16'd0;
    assign distance_small = distance[17:6] == 12'd0;
    assign first_near = (first_delta[10:3] == 8'h00) | (first_delta[10:3] == 8'hFF);
    assign count_near = (count_delta[10:3] == 8'h00) | (count_delta[10:3] == 8'hFF);
    assign range_same = (first == prev_first) & (count == prev_count);

    // CHOICE
    // Only the class and the short fields are registered; the code is laid out from them
    // and the entry one stage later, so the 40-bit select stays out of the subtract path.
    always_comb begin
        if (started & distance_tiny & range_same) begin
            code_class = 2'd0;
            code_length = 6'd4;
        end else if (started & distance_small & first_near & count_near) begin
            code_class = 2'd1;
            code_length = 6'd16;
        end else if (started & distance_small) begin
            code_class = 2'd2;
            code_length = 6'd28;
        end else begin
            code_class = 2'd3;
            code_length = 6'd40;
        end
    end

    assign step = distance[5:0];
    assign first_step = first_delta[3:0];
    assign count_step = count_delta[3:0];

    // LAYOUT
    always_comb begin
        case (layout_class)
            2'd0: code = {36'd0, layout_step[1:0], 2'd0};
            2'd1: code = {24'd0, layout_count_step, layout_first_step, layout_step, 2'd1};
            2'd2: code = {12'd0, layout_count, layout_first, layout_step, 2'd2};
            default: code = {layout_count, layout_first, layout_patch, 2'd3};
        endcase
    end

endmodule
