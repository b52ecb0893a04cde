// Integrated clock gate cells of the kit as a latch and an AND gate.
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
    reg open;
    always @*
        if (!CLK)
            open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
    reg open;
    always @*
        if (!CLK)
            open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
    reg open;
    always @*
        if (!CLK)
            open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
    reg open;
    always @*
        if (!CLK)
            open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
    reg open;
    always @*
        if (!CLK)
            open = ENA | SE;
    assign GCLK = CLK & open;
endmodule
