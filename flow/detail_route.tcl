source $::env(FLOW_DIR)/load.tcl
load_stage 8_groute

# DETAILED ROUTE
# The guides come from a fresh global route of the repaired database, with
# the same layers and adjustments.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_signal_layer 0.25
global_route -congestion_iterations 100
detailed_route -output_drc $out/9_route_drc.rpt -droute_end_iter 64 -verbose 1

source $::env(FLOW_DIR)/fill.tcl

set violations 0
if {[file exists $out/9_route_drc.rpt]} {
    set report [open $out/9_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "ROUTE detailed route violations $violations"
save_stage 9_route
