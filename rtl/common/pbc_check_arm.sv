// Arms a unit's assertions once its reset has been held for eight cycles.
module pbc_check_arm (
    input  logic clk,
    input  logic rst_n,
    output logic armed
);

    // From an unknown start the reset chain can show a reset for three cycles
    // at most, and the state before a real reset means nothing.
    logic [3:0] reset_cycles = 4'd0;
    logic       checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            reset_cycles <= 4'd0;
        end else if (reset_cycles != 4'd8) begin
            reset_cycles <= reset_cycles + 4'd1;
        end
        if (reset_cycles == 4'd8) begin
            checks_armed <= 1'b1;
        end
    end

    assign armed = checks_armed;

endmodule
