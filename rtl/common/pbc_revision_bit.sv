// Revision bit from a tie-high and tie-low pair that a metal change can swap.
module pbc_revision_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic level
);

    logic tie_high;
    logic tie_low;

    // Both ties are kept through synthesis, the unselected one with its
    // output open, so that a metal change can move the bit to it.
    (* keep *)
    TIEHIx1_ASAP7_75t_R u_tie_high (
        .H (tie_high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_tie_low (
        .L (tie_low)
    );

    assign level = VALUE ? tie_high : tie_low;

endmodule
