# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at each domain's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set tap [at_mean_arrival tck]

# PATCH INPUT
set_input_delay {*}$core -max 450 [get_ports {patch_valid patch_data*}]
set_input_delay {*}$core -min 0 [get_ports {patch_valid patch_data*}]
set_output_delay {*}$core -max 450 [get_ports patch_ready]
set_output_delay {*}$core -min 0 [get_ports patch_ready]

# AXI WRITE PORTS
set axi_inputs [get_ports {axi*_awready axi*_wready axi*_bvalid axi*_bresp*}]
set axi_outputs [get_ports {axi*_awvalid axi*_awaddr* axi*_wvalid axi*_wdata* axi*_bready}]
set_input_delay {*}$core -max 500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TAP
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# SCAN
set scan_inputs [get_ports {scan_mode scan_enable scan_in*}]
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# With scan_enable held low, scan_in reaches only unselected SI pins and
# scan_out is not read. Both keep their 4 ns budgets over five cycles here
# and are timed at the shift clock in shift mode.
set_multicycle_path -setup 5 -from [get_ports scan_in*]
set_multicycle_path -hold 4 -from [get_ports scan_in*]
set_multicycle_path -setup 5 -to [get_ports scan_out*]
set_multicycle_path -hold 4 -to [get_ports scan_out*]

# Some chains begin on a pclk or tck flop, where the clock crossings' one
# core period would outrank the multicycle. The scan inputs keep their five
# core periods into every domain instead, which still holds the 4 ns budget.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]

# RESETS
# Each reset port is asynchronous and enters its domain through a reset
# synchronizer. It is launched at its domain's clock edge and bounded to one
# period of that domain in place of a budget, with no hold check.
# rst_n into clk
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn into pclk, and into clk through pbc_sync for the power-on condition
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# trst_n into tck
set_input_delay {*}$tap 0 [get_ports trst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
# clk, pclk and tck are asynchronous. Every crossing passes a two-flop
# synchronizer or carries data held stable under a synchronized request, so
# each direction is bounded to one core period, which keeps data ahead of
# its request, and hold is not checked across it.
# clk to pclk: event requests, configuration acknowledge, status levels, BLOCKS_USED snapshot
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk: configuration request and data, event acknowledges
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to tck: BIST start acknowledge, done and fail bits
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# tck to clk: BIST start request
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
