`verilator_config

// Reserved fields of the patch record and the APB byte offset are not read
lint_off -rule UNUSEDSIGNAL -file "*/pbc_patch_in.sv" -match "*patch_data*"
lint_off -rule UNUSEDSIGNAL -file "*/pbc_apb_regs.sv" -match "*apb_paddr*"
