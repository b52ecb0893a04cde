# CLOCK
# The tester shifts at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# MODE
# Shift holds scan mode and scan enable high, so every scan flop takes SI
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] pbc_slice.ports.sdc]
