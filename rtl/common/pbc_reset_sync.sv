// Reset synchronizer: both edges of the external reset pass two stages.
module pbc_reset_sync (
    input  logic clk,
    input  logic scan_mode,
    input  logic rst_n_in,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    // Assertion is synchronized too, because every register downstream has a
    // synchronous reset and must see it on the same edge.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // The tester drives reset directly in scan mode
    assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
