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
    logic [POINTER_BITS-1:0] write_next;
    logic [POINTER_BITS-1:0] read_next;
    logic [COUNT_BITS-1:0]   stored_push;
    logic [COUNT_BITS-1:0]   stored_pop;
    logic                    valid_pop;

    assign write_next = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    assign read_next = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    assign stored_push = push ? stored + 1'b1 : stored;
    assign stored_pop = push ? stored : stored - 1'b1;
    assign valid_pop = push | (stored >= COUNT_BITS'(2));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            head_valid <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_next;
            end
            if (pop) begin
                read_pointer <= read_next;
                stored <= stored_pop;
                head_valid <= valid_pop;
            end else begin
                stored <= stored_push;
                head_valid <= head_valid | push;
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
