source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/paths_by_unit.tcl
load_stage_corners 9_route
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set step $::env(ECO_STEP)

proc report_eco_stage {name} {
    global out
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 1 > $out/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${name}_hold.rpt
    set failing [report_paths_by_unit $out/${name}_units.rpt]
    puts [format "ECO %s worst setup slack %.1f ps TNS %.1f ps worst hold slack %.1f ps failing endpoints %d" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $failing]
    return $failing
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
set failing [report_eco_stage 9_eco_before]

# Each net as its pins with their cells' places and masters
proc net_signatures {} {
    global block
    set signatures {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# REPAIR ON EXTRACTED PARASITICS
# Only the cells that the repair adds or resizes move, and only the nets
# whose pins changed are routed again. Every other wire stays as routed.
set eco_setup_margin 5
set eco_hold_margin 5
if {$failing > 0 || [sta::worst_slack_cmd min] < 0} {
    set nets_before [net_signatures]
    set masters_before {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3-$top_signal_layer 0.25
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
                && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets_after [net_signatures]
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    puts "ECO cells free to move: [expr {[llength [$block getInsts]] - [llength $locked]}], nets routed again: $rerouted"

    global_route -end_incremental
    detailed_route -output_drc $out/9_eco_drc.rpt -droute_end_iter 64 -verbose 1

    set fill_cells {}
    foreach vt $vt_tags {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${name}_ASAP7_75t_$vt
        }
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set violations 0
    if {[file exists $out/9_eco_drc.rpt]} {
        set report [open $out/9_eco_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "ECO detailed route violations $violations"
}

# HAND-OFF VIEWS
# Written before any extraction, as in the final stage of a level without
# an ECO.
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [concat {DECAP* FILLER* TAPCELL*}] $out/6_final.v
