// Behavioural model of the 128x64 two-port register file with the pins of its LEF.
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in         // 1 writes the bit
);

    logic [63:0] memory [128];
    string       path;

    initial begin
        path = pbc_tb_pkg::plain_path($sformatf("%m"));
    end

    // WRITE PORT
    // Non-blocking, so a read on the same edge returns the old row.
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // READ PORT
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
            if (pbc_tb_pkg::fault_enable && int'(raddr_in) == pbc_tb_pkg::fault_row
                    && pbc_tb_pkg::path_has(path, pbc_tb_pkg::fault_path)) begin
                for (int b = 0; b < 64; b++) begin
                    if (b == pbc_tb_pkg::fault_bit) begin
                        rdata_out[b] <= pbc_tb_pkg::fault_value;
                    end
                end
            end
        end
    end

endmodule
