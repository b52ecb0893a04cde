// Zero-delay four-state models of the kit's sequential cells and the head SRAM for gate-level simulation.

// FOUR-STATE CORES
// The cores behave as the kit's altos_dff, altos_dff_err and altos_latch
// tables, so a state bit stays unknown until it is loaded with a known value
// on a known edge. Updates are nonblocking, so a flop on a gated clock never
// sees the new value of a flop on the ungated clock in the same edge.
module scan_sim_flop (q, clk, d);
    output reg q;
    input clk, d;
    wire clock_unknown;
    reg unknown = 1'b1;                 // clock is x or z
    reg rose_from_low = 1'b0;           // clock went from 0 to unknown, d unchanged since

    // 0 while the clock is known and x otherwise. A gate watches the clock,
    // because a behavioural block woken on both edges of every flop made the
    // simulation three times slower.
    xor (clock_unknown, clk, clk);

    // The clock may settle at time zero before the blocks below wait for it
    initial #0 if (clock_unknown === 1'b0) unknown = 1'b0;

    // A rise from 0 to x takes d here, and the block below turns q to x
    // where it differs from d. The data input must not be z, so cells that
    // take D straight pass it through a buffer.
    always @(posedge clk) begin
        if (!unknown) begin
            q <= d;
            if (clk !== 1'b1)
                rose_from_low = 1'b1;
        end else if (clk === 1'b1) begin
            if (rose_from_low)
                q <= d;
            unknown = 1'b0;
            rose_from_low = 1'b0;
        end else
            rose_from_low = 1'b1;
    end

    always @(posedge clock_unknown) begin
        if (!((d === 1'b0 || d === 1'b1) && q === d))
            q <= 1'bx;
        unknown = 1'b1;
    end

    always @(negedge clock_unknown) begin
        if (clk === 1'b0) begin
            unknown = 1'b0;
            rose_from_low = 1'b0;
        end
    end

    // A data change while the clock is unknown may be captured
    always begin
        wait (unknown);
        @(d or unknown);
        if (unknown) begin
            q <= 1'bx;
            rose_from_low = 1'b0;
        end
    end
endmodule

module scan_sim_latch (q, open, d);
    output reg q;
    input open, d;
    event settled;

    initial #0 -> settled;

    always @(open or d or settled) begin
        if (open === 1'b1)
            q <= d === 1'bz ? 1'bx : d;
        else if (open !== 1'b0 && !((d === 1'b0 || d === 1'b1) && q === d))
            q <= 1'bx;
    end
endmodule

// FLOPS
// Other drive strengths are renamed to these cells in the simulation copy.
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output QN;
    input D, SE, SI, CLK;
    wire next;

    assign next = (SE & ~SI) | (~D & ~SI) | (~D & ~SE);
    scan_sim_flop state (.q(QN), .clk(CLK), .d(next));
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output QN;
    input D, SE, SI, CLK;
    wire next;

    assign next = (SE & ~SI) | (~D & ~SI) | (~D & ~SE);
    scan_sim_flop state (.q(QN), .clk(~CLK), .d(next));
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output QN;
    input D, CLK;

    scan_sim_flop state (.q(QN), .clk(CLK), .d(~D));
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
    output QN;
    input D, CLK;

    scan_sim_flop state (.q(QN), .clk(~CLK), .d(~D));
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
    output Q;
    input D, CLK;
    wire data;

    buf (data, D);
    scan_sim_flop state (.q(Q), .clk(CLK), .d(data));
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
    output Q;
    input D, CLK;
    wire data;

    buf (data, D);
    scan_sim_flop state (.q(Q), .clk(~CLK), .d(data));
endmodule

// LATCHES
module DLLx1_ASAP7_75t_R (Q, D, CLK);
    output Q;
    input D, CLK;

    scan_sim_latch state (.q(Q), .open(~CLK), .d(D));
endmodule

module DHLx1_ASAP7_75t_R (Q, D, CLK);
    output Q;
    input D, CLK;

    scan_sim_latch state (.q(Q), .open(CLK), .d(D));
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    wire gate_open;

    scan_sim_latch state (.q(gate_open), .open(~CLK), .d(ENA | SE));
    assign GCLK = CLK & gate_open;
endmodule

// MEMORY
// An access whose clock edge, enable, write or address is unknown makes the
// read data unknown and corrupts every row it may have written.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [63:0] rd_out;
    input [7:0] addr_in;
    input we_in;
    input [63:0] wd_in;
    input clk;
    input ce_in;
    reg [63:0] memory [0:255];
    reg last_clk;
    reg clean_edge;
    reg may_read;
    reg may_write;
    integer row;

    always @(clk) begin
        if (last_clk !== 1'b1 && clk !== 1'b0) begin
            clean_edge = last_clk === 1'b0 && clk === 1'b1;
            may_read = ce_in !== 1'b0 && we_in !== 1'b1;
            may_write = ce_in !== 1'b0 && we_in !== 1'b0;
            if (clean_edge && ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
                rd_out <= memory[addr_in];
            else if (may_read)
                rd_out <= 64'bx;
            if (clean_edge && ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
                memory[addr_in] <= wd_in;
            else if (may_write && ^addr_in !== 1'bx)
                memory[addr_in] <= 64'bx;
            else if (may_write)
                for (row = 0; row < 256; row = row + 1)
                    memory[row] <= 64'bx;
        end
        last_clk = clk;
    end
endmodule
