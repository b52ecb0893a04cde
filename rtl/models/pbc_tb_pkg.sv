// Bench controls read by the memory models.
package pbc_tb_pkg;

    // STUCK-AT FAULT
    bit    fault_enable = 1'b0;
    string fault_path = "";             // pattern of the instance path (%m), "*" for any text
    int    fault_row = 0;
    int    fault_bit = 0;
    bit    fault_value = 1'b0;

endpackage
