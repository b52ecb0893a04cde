source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/paths_by_unit.tcl
load_stage_corners scan_place
read_flow_constraints
set_wire_rc_estimates
set_dont_use $dont_use_cells

# CLOCK WIRES
# Clock nets run on M5 and above, whose resistance is about a third of the
# platform's default estimate for clock wires.
set_wire_rc -clock -layer M5

# SCAN NETS
# Stitching left the chain nets unbuffered, and the scan controls reach
# every flop. Case analysis would hide the controls from repair, so it is
# lifted while the nets are buffered.
set scan_controls [get_ports {scan_enable scan_mode}]
unset_case_analysis $scan_controls
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_controls

# CLOCK STRUCTURE
# The level's own script places whatever the tree builder must not touch
# (the top's trunk) and names the nets that it builds trees on.
set tree_nets {}
if {$clock_script ne ""} {
    source $::env(FLOW_DIR)/$clock_script
}
# The tree's nets keep the default routing rule. With the builder's
# double-spacing rules on 131 clock nets the slice's detailed routing stalled
# in most runs; a copy with the rules taken off fell to 470 violations after
# its second pass (runs/route_slice.rst).
set tree_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$clock_tree_options]
if {[llength $tree_nets]} {
    lappend tree_args -clk_nets [join $tree_nets " "]
}
clock_tree_synthesis {*}$tree_args
if {[info commands after_clock_tree] ne ""} {
    after_clock_tree
}
hold_spare_cells 1
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which the
# SDC reads once the tree is built.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_clock_stage {name} {
    global out
    estimate_parasitics -placement
    report_clock_skew -digits 1 > $out/${name}_skew.rpt
    report_clock_latency -digits 1 > $out/${name}_latency.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 1 > $out/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/${name}_hold.rpt
    set failing [report_paths_by_unit $out/${name}_units.rpt]
    puts [format "CTS %s worst setup slack %.1f ps TNS %.1f ps worst hold slack %.1f ps failing endpoints %d" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $failing]
    report_design_area
}
report_clock_stage 7_tree

# REPAIR
# Hold margin covers the difference between placement estimates and the
# extracted wires, and the slice's hold margin for flat timing.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
report_clock_stage 7_cts_func
global_connect
save_stage 7_cts_func
