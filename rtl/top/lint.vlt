`verilator_config

// Reserved fields of the patch record and the APB byte offset are not read
lint_off -rule UNUSEDSIGNAL -file "*/pbc_patch_in.sv" -match "*patch_data*"
lint_off -rule UNUSEDSIGNAL -file "*/pbc_apb_regs.sv" -match "*apb_paddr*"
// OKAY and EXOKAY both count as success
lint_off -rule UNUSEDSIGNAL -file "*/pbc_axi_wr.sv" -match "*bresp*"
// The launch and busy outputs of the handshake sender are optional
lint_off -rule PINCONNECTEMPTY -file "*/pbc_*.sv" -match "*launch*"
lint_off -rule PINCONNECTEMPTY -file "*/pbc_*.sv" -match "*busy*"
