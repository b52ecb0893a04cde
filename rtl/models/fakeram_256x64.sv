// Behavioural model of the 256x64 single-port SRAM with the pins of its LEF.
module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [256];
    string       path;

    initial begin
        path = pbc_tb_pkg::plain_path($sformatf("%m"));
    end

    // WRITE
    // Non-blocking, so the output of a write cycle is the old row.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // READ
    // An edge without ce_in makes the output unknown, as in the kit's model,
    // so that logic using stale read data fails in simulation.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (pbc_tb_pkg::fault_enable && int'(addr_in) == pbc_tb_pkg::fault_row
                    && pbc_tb_pkg::path_has(path, pbc_tb_pkg::fault_path)) begin
                for (int b = 0; b < 64; b++) begin
                    if (b == pbc_tb_pkg::fault_bit) begin
                        rd_out[b] <= pbc_tb_pkg::fault_value;
                    end
                end
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
