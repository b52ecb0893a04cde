// Clock gate for a register group, open while the domain is in reset.
module pbc_clock_gate #(
    parameter int DRIVE = 1             // 1, 2, 4, 6 or 8: cell strength for the load
) (
    input  logic clk,
    input  logic rst_n,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic cell_enable;

    // A synchronous reset reaches gated flops only through an open gate
    assign cell_enable = enable | ~rst_n;

    generate
        if (DRIVE >= 8) begin : g_x8
            ICGx8DC_ASAP7_75t_R u_icg (
                .CLK  (clk),
                .ENA  (cell_enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end else if (DRIVE >= 6) begin : g_x6
            ICGx6p67DC_ASAP7_75t_R u_icg (
                .CLK  (clk),
                .ENA  (cell_enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end else if (DRIVE >= 4) begin : g_x4
            ICGx4_ASAP7_75t_R u_icg (
                .CLK  (clk),
                .ENA  (cell_enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end else if (DRIVE >= 2) begin : g_x2
            ICGx2_ASAP7_75t_R u_icg (
                .CLK  (clk),
                .ENA  (cell_enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end else begin : g_x1
            ICGx1_ASAP7_75t_R u_icg (
                .CLK  (clk),
                .ENA  (cell_enable),
                .SE   (test_enable),
                .GCLK (gated_clk)
            );
        end
    endgenerate

endmodule
