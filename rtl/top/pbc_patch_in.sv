// Patch input register at the port, with one spare entry behind it.
module pbc_patch_in (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         patch_valid,
    output logic         patch_ready,
    input  logic [127:0] patch_data,
    input  logic         accept_open,   // frame open after this edge
    input  logic         walk_more,     // walk continues after this edge
    input  logic         walk_long,     // walk continues after the next edge
    input  logic         take,
    output logic         head_valid,
    output logic [61:0]  head_record
);

    logic [61:0] port_record;
    logic [61:0] spare_record;
    logic        spare_valid;
    logic        ready;
    logic        accept;
    logic        head_load;
    logic        spare_load;
    logic        spare_valid_next;
    logic [5:0]  port_dx;
    logic [5:0]  port_dy;
    logic        port_multi;        // walks more than one cycle
    logic        head_multi;
    logic        spare_multi;
    logic        head_free;
    logic        head_wait;
    logic        ready_accept;
    logic        ready_idle;

    // Box, domain range and patch index; reserved bits are not read
    assign port_record = {patch_data[87:64], patch_data[51:32], patch_data[17:0]};

    // Gated so the port is low from the edge the core enters reset, one
    // edge before the register clears
    assign patch_ready = ready & rst_n;

    assign accept = patch_valid & patch_ready;

    // WALK LENGTH
    // The walk length depends on the box size alone. Boxes within 8 x 1,
    // 1 x 8, 3 x 2 or 2 x 3 tiles issue in one cycle.
    assign port_dx = patch_data[81:76] - patch_data[69:64];
    assign port_dy = patch_data[87:82] - patch_data[75:70];
    assign port_multi = ~((port_dx == 6'd0 && port_dy < 6'd8)
                          || (port_dy == 6'd0 && port_dx < 6'd8)
                          || (port_dx < 6'd3 && port_dy < 6'd2)
                          || (port_dx < 6'd2 && port_dy < 6'd3));

    // ENTRY CONTROL
    // The spare entry fills only when the head is held, so the port sees
    // a single mux level in front of either register.
    assign head_load = (take | ~head_valid) & (spare_valid | accept);
    assign spare_load = head_valid & ~take & accept;
    assign spare_valid_next = (spare_valid & ~take) | spare_load;

    // READY
    // patch_ready rises only if a patch taken on the next edge starts its
    // walk on the edge after. Both outcomes of this edge are settled in
    // advance, so the late port inputs only pick one.
    assign head_free = take | ~head_valid;
    assign head_wait = head_free ? spare_valid & (walk_more | spare_multi) : walk_more | head_multi;
    assign ready_accept = accept_open & head_free & ~walk_more;
    assign ready_idle = accept_open & ~walk_long & ~(spare_valid & ~take) & ~head_wait;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (take | ~head_valid) begin
                head_valid <= spare_valid | accept;
            end
            spare_valid <= spare_valid_next;
            ready <= accept ? ready_accept & ~port_multi : ready_idle;
        end
    end

    // DATA
    always_ff @(posedge clk) begin
        if (head_load) begin
            head_record <= spare_valid ? spare_record : port_record;
            head_multi <= spare_valid ? spare_multi : port_multi;
        end
        if (spare_load) begin
            spare_record <= port_record;
            spare_multi <= port_multi;
        end
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n && take) begin
            a_walk_length: assert (walk_more == head_multi);
        end
    end

endmodule
