// Context register file behind its BIST multiplexer and clock gates.
module pbc_sram_2p_128x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_enable,
    input  logic        bist_select,

    // FUNCTIONAL PORTS
    input  logic        read_enable,
    input  logic [6:0]  read_row,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_row,
    input  logic [63:0] write_data,

    // BIST PORTS
    input  logic        bist_read_enable,
    input  logic [6:0]  bist_read_row,
    input  logic        bist_write_enable,
    input  logic [6:0]  bist_write_row,
    input  logic [63:0] bist_write_data
);

    logic        ram_read_enable;
    logic [6:0]  ram_read_row;
    logic        ram_write_enable;
    logic [6:0]  ram_write_row;
    logic [63:0] ram_write_data;
    logic        read_clk;
    logic        write_clk;

    // BIST SELECT
    assign ram_read_enable = bist_select ? bist_read_enable : read_enable;
    assign ram_read_row = bist_select ? bist_read_row : read_row;
    assign ram_write_row = bist_select ? bist_write_row : write_row;
    assign ram_write_data = bist_select ? bist_write_data : write_data;

    // Scan capture must not disturb the memory contents
    assign ram_write_enable = (bist_select ? bist_write_enable : write_enable) & ~scan_mode;

    // CLOCK GATES
    pbc_clock_gate #(
        .DRIVE (6)
    ) u_read_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ram_read_enable),
        .test_enable (scan_enable),
        .gated_clk   (read_clk)
    );

    pbc_clock_gate #(
        .DRIVE (4)
    ) u_write_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ram_write_enable),
        .test_enable (scan_enable),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_ram (
        .rclk      (read_clk),
        .ren_in    (ram_read_enable),
        .raddr_in  (ram_read_row),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (ram_write_enable),
        .waddr_in  (ram_write_row),
        .wdata_in  (ram_write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
