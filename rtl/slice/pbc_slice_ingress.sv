// Entry input register and credit queue of the slice.
module pbc_slice_ingress #(
    parameter int ENTRY_CREDITS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    // SLICE PINS
    input  logic        entry_valid,
    input  logic [7:0]  entry_tile,
    input  logic [17:0] entry_patch,
    input  logic [9:0]  entry_first,
    input  logic [9:0]  entry_count,
    input  logic [2:0]  entry_start,
    output logic        entry_credit,

    // QUEUE HEAD
    output logic        head_valid,
    output logic [7:0]  head_tile,
    output logic [17:0] head_patch,
    output logic [9:0]  head_first,
    output logic [9:0]  head_count,
    output logic [2:0]  head_start,
    input  logic        head_pop,
    output logic        head_direct,     // head is the entry taken on the last edge
    output logic        queue_empty
);

    localparam int ENTRY_BITS = 49;
    localparam int POINTER_BITS = $clog2(ENTRY_CREDITS);
    localparam int COUNT_BITS = $clog2(ENTRY_CREDITS + 1);

    logic                    input_valid;
    logic [ENTRY_BITS-1:0]   input_entry;
    logic [ENTRY_CREDITS-1:0][ENTRY_BITS-1:0] store;
    logic [ENTRY_CREDITS-1:0] store_clk;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   stored;
    logic                    store_empty;
    logic                    push;
    logic                    pop_stored;
    logic [ENTRY_BITS-1:0]   head_entry;

    // INPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= entry_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_entry <= {entry_tile, entry_patch, entry_first, entry_count, entry_start};
    end

    // QUEUE
    // The input register bypasses an empty queue, so an entry reads its context on the
    // edge after it arrives.
    assign store_empty = stored == '0;
    assign head_direct = store_empty & input_valid;
    assign head_valid = ~store_empty | input_valid;
    assign head_entry = store_empty ? input_entry : store[read_pointer];
    assign {head_tile, head_patch, head_first, head_count, head_start} = head_entry;
    assign pop_stored = head_pop & ~store_empty;
    assign push = input_valid & ~(head_pop & store_empty);
    assign queue_empty = store_empty & ~input_valid;

    for (genvar i = 0; i < ENTRY_CREDITS; i++) begin : g_store
        pbc_clock_gate u_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (push & (write_pointer == POINTER_BITS'(i))),
            .test_enable (scan_enable),
            .gated_clk   (store_clk[i])
        );

        logic [ENTRY_BITS-1:0] entry;

        always_ff @(posedge store_clk[i]) begin
            entry <= input_entry;
        end

        assign store[i] = entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(ENTRY_CREDITS - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop_stored) begin
                read_pointer <= (read_pointer == POINTER_BITS'(ENTRY_CREDITS - 1)) ? '0 : read_pointer + 1'b1;
            end
            stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(pop_stored);
        end
    end

    // CREDIT RETURN
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_credit <= 1'b0;
        end else begin
            entry_credit <= head_pop;
        end
    end

    // Checks start after a reset of eight cycles
    logic checks_armed;

    pbc_check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (checks_armed && rst_n && push) begin
            a_no_overflow: assert (stored != COUNT_BITS'(ENTRY_CREDITS));
        end
    end

endmodule
