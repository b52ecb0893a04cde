# The final stage of each level: repair on the routed database's extracted
# parasitics, in three sessions (ECO_STEP extract, shift, mission), then the
# hand-off views. Repair on global routes leaves what only the extracted
# wires show: the top's shift hold and slew, and at the slice a 77-load net
# whose fast-corner slew read 266 ps on global routes and 330 ps extracted.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/paths_by_unit.tcl
source $::env(FLOW_DIR)/incremental.tcl
set step $::env(ECO_STEP)
load_stage_corners [dict get {extract 9_route shift 9_route mission 9_eco_shift} $step]
set ::clock_tree_built 1
read_flow_constraints [expr {$step eq "shift" ? "shift" : "func"}]
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# LEVEL SETTINGS
# A level's own ECO script may change the limits below and define
# eco_constraints, called once the SDC is read, and eco_before_repair,
# called ahead of the mission repair.
set eco_clock_slew_limit 50.0
set eco_hold_margin 5
if {[info exists eco_script]} {
    source $::env(FLOW_DIR)/$eco_script
}
if {[info commands eco_constraints] ne ""} {
    eco_constraints $step
}
set block [ord::get_db_block]

# NET NAMES
# The trunk's nets carry the names of the buffers that drive them, which a
# Verilog netlist and a SPEF cannot hold, so they take a suffix before
# anything is extracted or written.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "ECO net $name renamed ${name}_net"
    }
}

proc report_eco_stage {name} {
    global out
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 1 > $out/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${name}_hold.rpt
    set failing [report_paths_by_unit $out/${name}_units.rpt]
    puts [format "ECO %s worst setup slack %.1f ps TNS %.1f ps worst hold slack %.1f ps failing endpoints %d" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $failing]
}

# EXTRACTION
# A session of its own: extraction drops the router's patches, so the
# database that is edited and written never had it run.
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/9_route.spef
    exit
}

# New and resized cells' wires are estimated, every other net is extracted
set_wire_rc_estimates
set_wire_rc -clock -layer M5
foreach corner {slow fast} {
    read_spef -corner $corner $out/9_route.spef
}
report_eco_stage 9_eco_${step}_before

source $::env(FLOW_DIR)/clock_balance.tcl

# REPAIR ON EXTRACTED PARASITICS
# Shift hold first, in its own session because each mode is one SDC, then
# the mission mode's slew, setup and hold. Only the cells that a repair adds
# or resizes move, and only the nets whose pins changed lose their wires.
# The margins cover the few picoseconds between this timing and sign-off's.
set nets_before [net_signatures]
set masters_before [cell_masters]
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_signal_layer 0.25
global_route -start_incremental
if {$step eq "shift"} {
    repair_timing -hold -hold_margin 10 -max_buffer_percent 5
} else {
    hold_clock_nets 1
    if {[info commands eco_before_repair] ne ""} {
        eco_before_repair
    }
    repair_design
    hold_clock_nets 0
    split_slow_clock_loads $eco_clock_slew_limit
    repair_timing -setup -setup_margin 15 -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
}

set free [place_changed_cells $masters_before]
set rerouted [llength [unwire_changed_nets $nets_before]]
global_route -end_incremental
puts "ECO $step: cells free to move $free, nets to route again $rerouted"
if {$step eq "shift"} {
    save_stage 9_eco_shift
    exit
}

# ROUTING AND FILL
detailed_route -output_drc $out/9_eco_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(FLOW_DIR)/fill.tcl

puts "ECO detailed route violations [count_violations $out/9_eco_drc.rpt]"

# HAND-OFF VIEWS
# Written before any extraction, as in the final stage of a level without
# an ECO.
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [concat {DECAP* FILLER* TAPCELL*}] $out/6_final.v
