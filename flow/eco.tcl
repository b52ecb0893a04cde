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

# CLOCK SINK SLEW
# Repair on global routes buffered some long clock wires of the pclk tree,
# whose last stages then reach their sinks at up to 145 ps, and at the slice
# a memory clock gate drives its SRAM's read clock slowly. A buffer ahead of
# the slow loads put one stage more in their path and made them the latest
# of the tree, so a clock net with a sink over the limit (slow corner)
# gets no stage. A net whose loads lie in one 15 um square has its driver
# sized up until its sinks are within the limit. Otherwise each square that
# holds a slow sink, the driver's own square aside, gets a twin of the
# driver at its centre, fed from the driver's inputs.
set eco_clock_sizes {
    {ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}

proc slowest_sink {net} {
    set slowest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
        }
    }
    return $slowest
}

proc size_up_clock_driver {inst net limit} {
    global eco_clock_sizes
    set name [[$inst getMaster] getName]
    foreach sizes $eco_clock_sizes {
        set position [lsearch -exact $sizes $name]
        if {$position < 0} {
            continue
        }
        foreach larger [lrange $sizes [expr {$position + 1}] end] {
            $inst swapMaster [[ord::get_db] findMaster $larger]
            if {[slowest_sink $net] <= $limit} {
                break
            }
        }
        return [[$inst getMaster] getName]
    }
    return ""
}

proc twin_clock_driver {driver iterms index} {
    global block
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $iterms])}]
        set y [expr {$y + $pin_y / double([llength $iterms])}]
    }
    set twin [odb::dbInst_create $block $master clk_slew_twin_$index]
    foreach input [$driver_inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
    }
    set twin_net [odb::dbNet_create $block clk_slew_twin_${index}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
}

proc split_slow_clock_loads {limit} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set slow {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max_rise] > $limit} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend slow [[$iterm getNet] getName] $iterm
        }
    }
    set twins 0
    set sized 0
    dict for {net_name slow_iterms} $slow {
        set net [$block findNet $net_name]
        set driver ""
        set squares {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set square [list [expr {int($x / $dbu / 15)}] [expr {int($y / $dbu / 15)}]]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set driver_square $square
            } else {
                dict lappend squares $square $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set added 0
        if {[dict size $squares] > 1} {
            dict for {square iterms} $squares {
                if {$square eq $driver_square || ![llength [lmap iterm $iterms {expr {$iterm in $slow_iterms ? 1 : [continue]}}]]} {
                    continue
                }
                twin_clock_driver $driver $iterms $twins
                incr twins
                incr added
            }
        }
        if {!$added} {
            set before [[[$driver getInst] getMaster] getName]
            set after [size_up_clock_driver [$driver getInst] $net $limit]
            puts [format "ECO clock net %s: driver %s sized from %s to %s, slowest sink %.1f ps" $net_name \
                [[$driver getInst] getName] $before $after [slowest_sink $net]]
            incr sized
        }
    }
    puts "ECO clock nets with sinks over $limit ps: [dict size $slow], drivers sized: $sized, driver twins added: $twins"
}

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
