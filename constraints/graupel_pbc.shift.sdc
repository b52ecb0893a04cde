# CLOCK
# The tester drives clk, pclk and tck from one 100 MHz clock, so they are
# timed together and the lockup latches carry the skew between the trees.
create_clock -name clk -period 10000 [get_ports {clk pclk tck}]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift holds scan mode and scan enable high: every scan flop takes SI,
# every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# Every port is driven and read by the tester, 4 ns from the shift edge.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set_input_delay {*}$tester -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
