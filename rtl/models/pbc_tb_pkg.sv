// Bench controls read by the memory models.
package pbc_tb_pkg;

    // STUCK-AT FAULT
    bit    fault_enable = 1'b0;
    string fault_path = "";             // pattern of the instance path (%m), "*" for any text
    int    fault_row = 0;
    int    fault_bit = 0;
    bit    fault_value = 1'b0;

    // A netlist names a memory with an escaped identifier, such as
    // "\g_context[2].u_sram/u_ram ", so a model reads its path without
    // escapes and with "/" taken as a level, to match the RTL's name too.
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

endpackage
