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

    // A netlist names the memory with an escaped identifier, such as
    // "\g_context[2].u_sram/u_ram ", so the path is read without escapes
    // and with "/" taken as a level, to match the RTL's name too.
    initial begin
        path = plain_path($sformatf("%m"));
    end

    function automatic string plain_path(string text);
        string plain;
        plain = "";
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] == "/") begin
                plain = {plain, "."};
            end else if (text[i] != "\\" && text[i] != " ") begin
                plain = {plain, text.substr(i, i)};
            end
        end
        return plain;
    endfunction

    // The fault's path is a pattern: pieces split by "*" must appear in the
    // instance path in order, so that one pattern names the memory in the
    // RTL and in a netlist whose flattening prefixes the levels' names.
    function automatic int find_from(string text, string part, int from);
        for (int i = from; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                return i + part.len();
            end
        end
        return -1;
    endfunction

    function automatic bit path_has(string text, string pattern);
        int from;
        int start;
        from = 0;
        start = 0;
        for (int i = 0; i <= pattern.len(); i++) begin
            if (i == pattern.len() || pattern[i] == "*") begin
                if (i > start) begin
                    from = find_from(text, pattern.substr(start, i - 1), from);
                end
                if (from < 0) begin
                    return 1'b0;
                end
                start = i + 1;
            end
        end
        return 1'b1;
    endfunction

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
                    && path_has(path, pbc_tb_pkg::fault_path)) begin
                for (int b = 0; b < 64; b++) begin
                    if (b == pbc_tb_pkg::fault_bit) begin
                        rdata_out[b] <= pbc_tb_pkg::fault_value;
                    end
                end
            end
        end
    end

endmodule
