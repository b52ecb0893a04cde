# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The top registers every lane beside the slice, so each port is one
# flop-to-flop wire. The slice gives 60% of the period to the outside and
# keeps 40% for its input and output registers and their buffers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set lane_budget [expr {0.6 * $period}]

# ENTRY LANE
set entry_inputs [get_ports {entry_valid entry_tile* entry_patch* entry_first* entry_count* entry_start*}]
set_input_delay {*}$outside -max $lane_budget $entry_inputs
set_input_delay {*}$outside -min 0 $entry_inputs
set_output_delay {*}$outside -max $lane_budget [get_ports entry_credit]
set_output_delay {*}$outside -min 0 [get_ports entry_credit]

# ALLOCATOR
set_input_delay {*}$outside -max $lane_budget [get_ports {alloc_grant alloc_block*}]
set_input_delay {*}$outside -min 0 [get_ports {alloc_grant alloc_block*}]
set_output_delay {*}$outside -max $lane_budget [get_ports alloc_req]
set_output_delay {*}$outside -min 0 [get_ports alloc_req]

# WORD LANE
set word_outputs [get_ports {word_req word_req_bank* word_valid word_addr* word_data*}]
set_input_delay {*}$outside -max $lane_budget [get_ports {word_grant word_grant_bank*}]
set_input_delay {*}$outside -min 0 [get_ports {word_grant word_grant_bank*}]
set_output_delay {*}$outside -max $lane_budget $word_outputs
set_output_delay {*}$outside -min 0 $word_outputs

# CONFIGURATION AND FRAME CONTROL
set control_inputs [get_ports {rst_n cfg_buffer_base* cfg_dir_base* frame_clear frame_flush mbist_start}]
set control_outputs [get_ports {frame_busy mbist_done mbist_fail*}]
set_input_delay {*}$outside -max $lane_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $lane_budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# SCAN
set scan_inputs [get_ports {scan_mode scan_enable scan_in*}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
