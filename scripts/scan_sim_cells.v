// Zero-delay models of the kit's sequential cells and SRAM for the scan shift bench.

// FLOPS
// Nonblocking updates, so a flop on a gated clock never sees the new value of
// a flop on the ungated clock in the same edge.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK) QN <= ~D;
endmodule

// Repair upsizes the TAP's plain flops
module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output QN;
    input D, CLK;

    DFFHQNx1_ASAP7_75t_R flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output QN;
    input D, CLK;

    DFFHQNx1_ASAP7_75t_R flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

// LATCHES
module DLLx1_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(CLK or D) if (!CLK) Q <= D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open;

    always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// MEMORY
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [63:0] rd_out;
    input [7:0] addr_in;
    input we_in;
    input [63:0] wd_in;
    input clk;
    input ce_in;
    reg [63:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in) memory[addr_in] <= wd_in;
        if (ce_in && !we_in) rd_out <= memory[addr_in];
    end
endmodule
