// March C- sequencer for one memory type, two-port or single-port.
module pbc_mbist_march #(
    parameter int ADDR_BITS = 7,
    parameter bit TWO_PORT = 1'b1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start,
    output logic                 running,
    output logic                 read_enable,
    output logic [ADDR_BITS-1:0] read_row,
    output logic                 write_enable,
    output logic [ADDR_BITS-1:0] write_row,
    output logic                 write_value,
    output logic                 check,          // read data is on the memory output
    output logic                 check_value
);

    localparam logic [ADDR_BITS-1:0] LAST_ROW = '1;

    // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    logic [2:0]           element;
    logic [ADDR_BITS-1:0] row;
    logic                 phase;
    logic                 gap;
    logic                 active;
    logic                 has_read;
    logic                 has_write;
    logic                 read_one;
    logic                 write_one;
    logic                 descending;
    logic                 next_descending;
    logic                 row_done;
    logic                 at_end;
    logic                 issue;
    logic                 read_value;

    assign has_read = element != 3'd0;
    assign has_write = element != 3'd5;
    assign read_one = (element == 3'd2) | (element == 3'd4);
    assign write_one = (element == 3'd1) | (element == 3'd3);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign next_descending = (element == 3'd2) | (element == 3'd3);
    assign at_end = descending ? (row == '0) : (row == LAST_ROW);
    assign issue = active & ~gap;

    // A single port spends a read cycle and a write cycle on each row of a read-write element
    assign row_done = TWO_PORT ? 1'b1 : (~(has_read & has_write) | phase);

    // CURSOR
    // One idle cycle between elements lets the last write land before a read of that row.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            element <= '0;
            row <= '0;
            phase <= 1'b0;
            gap <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            element <= '0;
            row <= '0;
            phase <= 1'b0;
            gap <= 1'b0;
        end else if (active) begin
            if (gap) begin
                gap <= 1'b0;
            end else if (!row_done) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (!at_end) begin
                    row <= descending ? row - 1'b1 : row + 1'b1;
                end else if (element == 3'd5) begin
                    active <= 1'b0;
                end else begin
                    element <= element + 1'b1;
                    row <= next_descending ? LAST_ROW : '0;
                    gap <= 1'b1;
                end
            end
        end
    end

    // MEMORY OPERATIONS
    if (TWO_PORT) begin : g_two_port
        logic                 stage_write;
        logic [ADDR_BITS-1:0] stage_row;
        logic                 stage_value;

        // Writes trail reads by one cycle on the other port
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_enable <= 1'b0;
                stage_write <= 1'b0;
                write_enable <= 1'b0;
            end else begin
                read_enable <= issue & has_read;
                stage_write <= issue & has_write;
                write_enable <= stage_write;
            end
        end

        always_ff @(posedge clk) begin
            read_row <= row;
            read_value <= read_one;
            stage_row <= row;
            stage_value <= write_one;
            write_row <= stage_row;
            write_value <= stage_value;
        end

        assign running = active | read_enable | stage_write | write_enable | check;
    end else begin : g_single_port
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_enable <= 1'b0;
                write_enable <= 1'b0;
            end else begin
                read_enable <= issue & has_read & ~phase;
                write_enable <= issue & has_write & (phase | ~has_read);
            end
        end

        always_ff @(posedge clk) begin
            read_row <= row;
            read_value <= read_one;
            write_value <= write_one;
        end

        assign write_row = read_row;
        assign running = active | read_enable | write_enable | check;
    end

    // COMPARE STROBE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check <= 1'b0;
        end else begin
            check <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        check_value <= read_value;
    end

endmodule
