// Head memory behind its BIST multiplexer and clock gate.
module pbc_sram_1p_256x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_enable,
    input  logic        bist_select,

    // FUNCTIONAL PORT
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  row,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,

    // BIST PORT
    input  logic        bist_enable,
    input  logic        bist_write,
    input  logic [7:0]  bist_row,
    input  logic [63:0] bist_write_data
);

    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_row;
    logic [63:0] ram_write_data;
    logic        ram_clk;

    // BIST SELECT
    assign ram_enable = bist_select ? bist_enable : enable;
    assign ram_row = bist_select ? bist_row : row;
    assign ram_write_data = bist_select ? bist_write_data : write_data;

    // Scan capture must not disturb the memory contents
    assign ram_write = (bist_select ? bist_write : write) & ~scan_mode;

    // CLOCK GATE
    pbc_clock_gate #(
        .DRIVE (8)
    ) u_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (ram_enable),
        .test_enable (scan_enable),
        .gated_clk   (ram_clk)
    );

    fakeram_256x64 u_ram (
        .clk     (ram_clk),
        .ce_in   (ram_enable),
        .we_in   (ram_write),
        .addr_in (ram_row),
        .wd_in   (ram_write_data),
        .rd_out  (read_data)
    );

endmodule
