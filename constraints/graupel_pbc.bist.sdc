# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# BIST runs from the TAP with the scan controls low. The slices hold their
# memories on the BIST engines by their own select registers.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] graupel_pbc.mission.sdc]
