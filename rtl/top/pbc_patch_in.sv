// Patch input register at the port, with one spare entry behind it.
module pbc_patch_in (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         patch_valid,
    output logic         patch_ready,
    input  logic [127:0] patch_data,
    input  logic         accept_open,   // frame open after this edge
    input  logic         walk_more,     // walk continues after this edge
    input  logic         take,
    output logic         head_valid,
    output logic [61:0]  head_record
);

    logic [61:0] port_record;
    logic [61:0] spare_record;
    logic        spare_valid;
    logic        accept;
    logic        head_load;
    logic        spare_load;
    logic        spare_valid_next;

    // Box, domain range and patch index; reserved bits are not read
    assign port_record = {patch_data[87:64], patch_data[51:32], patch_data[17:0]};

    assign accept = patch_valid & patch_ready;

    // ENTRY CONTROL
    // The spare entry fills only when the head is held, so the port sees
    // a single mux level in front of either register.
    assign head_load = (take | ~head_valid) & (spare_valid | accept);
    assign spare_load = head_valid & ~take & accept;
    assign spare_valid_next = (spare_valid & ~take) | spare_load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            patch_ready <= 1'b0;
        end else begin
            if (take | ~head_valid) begin
                head_valid <= spare_valid | accept;
            end
            spare_valid <= spare_valid_next;
            patch_ready <= accept_open & ~walk_more & ~spare_valid_next;
        end
    end

    // DATA
    always_ff @(posedge clk) begin
        if (head_load) begin
            head_record <= spare_valid ? spare_record : port_record;
        end
        if (spare_load) begin
            spare_record <= port_record;
        end
    end

endmodule
