`verilator_config

// Scan chains are stitched after placement, so the RTL leaves the chain inputs open
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/pbc_slice.sv" -match "*scan_in*"

// The single-port sequencer drives one row for its reads and writes
lint_off -rule PINCONNECTEMPTY -file "*rtl/slice/pbc_mbist.sv" -match "*write_row*"
