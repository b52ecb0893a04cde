# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# MODE
# Mission mode holds the scan controls low, and the BIST select register
# keeps every SRAM on the datapath (QN is the inverted select).
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 1 [get_pins u_mbist/bist_select_reg/QN]

source [file join [file dirname [info script]] pbc_slice.ports.sdc]

# SCAN PORTS OUTSIDE SHIFT
# With scan_enable held low, scan_in reaches only unselected SI pins and
# scan_out is not read. Both keep their 4 ns budgets over five cycles here
# and are timed at the shift clock in shift mode.
set_multicycle_path -setup 5 -from [get_ports scan_in*]
set_multicycle_path -hold 4 -from [get_ports scan_in*]
set_multicycle_path -setup 5 -to [get_ports scan_out*]
set_multicycle_path -hold 4 -to [get_ports scan_out*]
