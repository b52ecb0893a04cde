// Memory BIST of the slice: March C- on its five SRAMs at once.
module pbc_mbist (
    input  logic             clk,
    input  logic             rst_n,

    // BIST PINS
    input  logic             mbist_start,
    output logic             mbist_done,
    output logic [4:0]       mbist_fail,

    output logic             bist_select,

    // REGISTER FILES
    output logic             rf_read_enable,
    output logic [6:0]       rf_read_row,
    output logic             rf_write_enable,
    output logic [6:0]       rf_write_row,
    output logic [63:0]      rf_write_data,
    input  logic [3:0][63:0] rf_read_data,

    // HEAD MEMORY
    output logic             head_enable,
    output logic             head_write,
    output logic [7:0]       head_row,
    output logic [63:0]      head_write_data,
    input  logic [63:0]      head_read_data
);

    logic       start;
    logic       rf_running;
    logic       rf_write_value;
    logic       rf_check;
    logic       rf_check_value;
    logic       head_running;
    logic       head_read;
    logic [7:0] head_access_row;
    logic       head_write_enable;
    logic       head_write_value;
    logic       head_check;
    logic       head_check_value;
    logic [4:0] mismatch;

    // INPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= mbist_start;
        end
    end

    // SEQUENCERS
    pbc_mbist_march #(
        .ADDR_BITS (7),
        .TWO_PORT  (1'b1)
    ) u_rf_march (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .running      (rf_running),
        .read_enable  (rf_read_enable),
        .read_row     (rf_read_row),
        .write_enable (rf_write_enable),
        .write_row    (rf_write_row),
        .write_value  (rf_write_value),
        .check        (rf_check),
        .check_value  (rf_check_value)
    );

    pbc_mbist_march #(
        .ADDR_BITS (8),
        .TWO_PORT  (1'b0)
    ) u_head_march (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .running      (head_running),
        .read_enable  (head_read),
        .read_row     (head_access_row),
        .write_enable (head_write_enable),
        .write_row    (),
        .write_value  (head_write_value),
        .check        (head_check),
        .check_value  (head_check_value)
    );

    assign rf_write_data = {64{rf_write_value}};
    assign head_enable = head_read | head_write_enable;
    assign head_write = head_write_enable;
    assign head_row = head_access_row;
    assign head_write_data = {64{head_write_value}};

    // COMPARE
    for (genvar m = 0; m < 4; m++) begin : g_compare
        assign mismatch[m] = rf_check & (rf_read_data[m] != {64{rf_check_value}});
    end

    assign mismatch[4] = head_check & (head_read_data != {64{head_check_value}});

    // STATUS
    // The select is a register so that timing can fix it by case analysis.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_select <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= '0;
        end else if (start) begin
            bist_select <= 1'b1;
            mbist_done <= 1'b0;
            mbist_fail <= '0;
        end else begin
            mbist_fail <= mbist_fail | mismatch;
            if (bist_select && !rf_running && !head_running) begin
                bist_select <= 1'b0;
                mbist_done <= 1'b1;
            end
        end
    end

endmodule
