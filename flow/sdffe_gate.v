// Gives a flop with reset ahead of enable an enable that reset also asserts.
(* techmap_celltype = "$sdffe" *)
module sdffe_gate #(
    parameter WIDTH = 1,
    parameter CLK_POLARITY = 1'b1,
    parameter EN_POLARITY = 1'b1,
    parameter SRST_POLARITY = 1'b1,
    parameter SRST_VALUE = 0
) (
    input CLK,
    input SRST,
    input EN,
    input [WIDTH-1:0] D,
    output [WIDTH-1:0] Q
);

    wire enable = (EN == EN_POLARITY) | (SRST == SRST_POLARITY);

    \$sdffce #(
        .WIDTH(WIDTH),
        .CLK_POLARITY(CLK_POLARITY),
        .EN_POLARITY(1'b1),
        .SRST_POLARITY(SRST_POLARITY),
        .SRST_VALUE(SRST_VALUE)
    ) _TECHMAP_REPLACE_ (
        .CLK(CLK),
        .SRST(SRST),
        .EN(enable),
        .D(D),
        .Q(Q)
    );

endmodule
