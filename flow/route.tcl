source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/paths_by_unit.tcl
load_stage_corners 7_cts
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc_estimates
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

proc report_route_stage {name} {
    global out
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 1 > $out/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${name}_hold.rpt
    set failing [report_paths_by_unit $out/${name}_units.rpt]
    puts [format "ROUTE %s worst setup slack %.1f ps TNS %.1f ps worst hold slack %.1f ps failing endpoints %d" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $failing]
    report_design_area
}

# LAYERS
# The level's signal layers end at its top routing layer. M2 carries the
# cells' pin access and the rails' vias, so it gives up more of its tracks.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_signal_layer 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $out/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_route_stage 8_groute

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
hold_clock_nets 1
repair_design
hold_clock_nets 0
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $out/8_congestion_repair.rpt
estimate_parasitics -global_routing
report_route_stage 8_repaired
global_connect
save_stage 8_groute
