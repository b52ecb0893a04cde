source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/paths_by_unit.tcl
load_stage_corners 7_cts_func
set ::clock_tree_built 1
read_flow_constraints shift
set_wire_rc_estimates
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SHIFT HOLD
# In shift all clocks are one 100 MHz tester clock, and the chain wires from
# flop to flop and across the lockup latches get their hold repair here.
# Setup has nine tenths of the period to spare.
puts [format "SHIFT before repair worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/7_cts_shift_hold.rpt
puts [format "SHIFT after repair worst setup slack %.1f ps worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_connect
save_stage 7_cts
