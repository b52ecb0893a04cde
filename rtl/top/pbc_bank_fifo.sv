// Bank buffer of the word crossbar, one clock-gated register per slot.
module pbc_bank_fifo #(
    parameter int DEPTH = 10,
    parameter int WIDTH = 91
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_enable,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic             full
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   stored;
    logic [WIDTH-1:0]        slot [DEPTH];

    // SLOTS
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
        logic             slot_clk;
        logic [WIDTH-1:0] value;

        pbc_clock_gate #(
            .DRIVE (2)
        ) u_slot_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (push && write_pointer == POINTER_BITS'(i)),
            .test_enable (scan_enable),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            value <= push_data;
        end

        assign slot[i] = value;
    end

    // POINTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            head_valid <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(pop);
            if (push) begin
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= stored >= COUNT_BITS'(2);
            end
        end
    end

    assign head_data = slot[read_pointer];
    assign full = stored == COUNT_BITS'(DEPTH);

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            a_no_overflow: assert (!(push && full && !pop));
            a_no_underflow: assert (!(pop && !head_valid));
        end
    end

endmodule
